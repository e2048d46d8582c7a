.. ---------------------------------------------------------------
.. 006_timing_closure.rst  Routed timing closure in both modes
.. ---------------------------------------------------------------

=====================================
Run 6: timing closure after routing
=====================================

The full sign-off run of run 4 failed five groups of timing items. They were repaired in the clock-tree, routing and routed
repair stages, and the sign-off command was run again with only the
``slack``, ``clocks`` and ``electrical`` checks on the new routed DEF.

Failing items
=============

Run 4 reported these lines::

    fail setup/func/slow_1p08V_125C: -0.39978 ns (at least 0), u_core.u_region_path.u_labeler.current_known$_DFFE_PN0P_/Q to u_core.u_region_path.u_region_table.u_rt_1.u_mem/A_DIN[59]; 20 of 17498 endpoints miss
    fail output_setup/func/slow_1p08V_125C: -1.8953 ns (at least 0), u_core.u_spi_regs.frame_irq$_DFF_PN0_/Q to frame_irq
    fail hold/func/slow_1p08V_125C: -0.63514 ns (at least 0), pix_data[6] to u_core.u_pixel_path.u_pix_if.data_q[6]$_DFF_P_/D; 22 of 17452 endpoints miss
    fail hold/func/typ_1p20V_25C: -0.41102 ns (at least 0), spi_mosi to u_core.u_spi_regs.u_spi_slave.shift_in[0]$_DFF_PN0_/D
    fail hold/shift/slow_1p08V_125C: -1.1074 ns (at least 0), ...u_fifo.rd_gray[5]$_DFFE_PN0P_/Q to ...gen_pointer_sync[5].u_rd_sync.meta$_DFF_PN0_/D; 29 of 16803 endpoints miss
    fail port_skew/shift/slow_1p08V_125C/clk: 1.471 ns (at most 1.2), u_core.u_pixel_path.u_pix_if.lost_gray[0]$_DFFE_PN0P_/CLK at 4.27, mean 2.799

Frame interrupt
===============

The ``frame_irq`` pad takes 4.2 ns into the 8 pF board load, and its
register was clocked at 2.74 ns through the full core tree, so the path
needed 7.6 ns against a budget of 5.7 ns. A stronger pad is no faster at
that load. After the tree is built, the register is now placed beside the
``frame_irq`` pad and its clock pin is moved to a branch of its own from
the core side of the clk pad, four ``sg13g2_buf_16`` cells over 1,427 um.
The clock then reaches the register at 0.853 ns at the slow corner::

    0.309 ^ u_pad_clk.u_pad/p2c (sg13g2_IOPadIn)
    0.465 ^ irq_clkbuf20083/X (sg13g2_buf_16)
    0.853 ^ u_core.u_spi_regs.frame_irq$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
    5.455 ^ frame_irq (out)
    0.245   slack (MET)

The register's own inputs lose the same 1.9 ns. Its data input keeps
4.98 ns of setup slack and its scan input 6.03 ns at the slow corner.

Input hold
==========

The pixel and SPI capture registers take their data straight from the
input pad, and repair after the tree left those pad nets alone. A delay
cell (``sg13g2_dlygate4sd3_1``) now follows each pixel and SPI data input
pad, and the later hold repairs pad the rest of each path. The pixel paths
now carry more delay than hold needs (4.4 ns of hold slack on
``data_q[6]`` at the slow corner), because the router's timing sees 0.9 ns
more port delay than sign-off does. Their setup keeps 0.42 ns at the slow
corner. The pixel clock insertion was not reduced and stays at 2.3 ns at the
slow corner.

Shift mode hold
===============

In scan shift every clock mux selects clk, so the pointer synchronizers and
other crossings become one-clock paths between the core tree and the pixel
and SPI trees. The routing stage now loads the shift constraints as a second
mode, with slow and fast scenes of its own, and repairs hold once more after
the functional repair on the global routes. That repair added 302 hold
buffers. The routed repair keeps both modes loaded.

Region table write data
=======================

The worst setup path, from the labeler into the data inputs of ``u_rt_1``,
ended in a ``sg13g2_nand2_1`` that drove 0.16 pF of wire in 1.22 ns. The
repair on extracted routes is now given a higher price of area for period,
so that it sizes such drivers up. In this run it made no round at all,
because the router's own timing read -1.37 ns at the pads, which sign-off
does not see, and the target looked out of reach. The group met after the
repairs on the tree and the global routes alone. Its worst path now runs
from ``u_nms.col_label[1]`` to ``u_rt_1`` ``A_DIN[23]`` with +0.012 ns, and
carries a 0.69 ns hold delay cell, so the margin is thin.

Wiring repair
=============

With no round of repair on the extracted routes, the antenna faults of the
last detailed route stayed (104 nets), and one TopMetal1 spacing fault
was left on ``net7125``. A new stage ``eco`` repairs antennas on the routed
database and routes again, and then strips the wires of the nets named in
the router's fault report, repairs antennas again and routes a second time.
This brought the antenna nets from 104 to 0. The spacing fault on
``net7125`` came back at the same place both times.

Port skew
=========

The port skew check holds every port register to the mean clock arrival,
so the early ``frame_irq`` register now fails it in both modes (2.458 ns at
the slow corner against 0.5 ns). It is a deliberate offset for pin timing.
With the register listed under ``[[timing.offset]]`` in a copy of the
sign-off configuration, the only item left was the shift mode one::

    fail port_skew/shift/slow_1p08V_125C/clk: 1.7545 ns (at most 1.2), u_core.u_pixel_path.u_pix_if.lost_gray[7]$_DFFE_PN0P_/CLK at 5.159, mean 3.405; 153 of 3565 port registers over

The pixel and SPI muxes take clk from leaves of the core tree, so in shift
their trees end up to 1.75 ns after the core registers. A trial moved each
mux's clk input to the core tree net that leads the core registers by the
mux and its tree (the closest net within 1,200 um, at 2.49 ns). The shift
hold repair then changed, and functional setup at the slow corner fell to
-0.687 ns on 436 endpoints (``u_nms.col_sol`` into ``u_rt_1``), so the trial
was dropped and its clocks check was not waited for.

Results
=======

The sign-off figures before and after are listed below. Those of this run are from the DEF written by the ``eco`` stage.

.. table:: Sign-off timing before and after

   ==================================== ============ ============
   Item                                 Run 4        Run 6
   ==================================== ============ ============
   setup/func/slow                      -0.400 ns    +0.012 ns
   output_setup/func/slow (frame_irq)   -1.895 ns    +0.245 ns
   hold/func/slow                       -0.635 ns    +0.226 ns
   hold/func/typ                        -0.411 ns    +0.124 ns
   hold/func/fast                       -0.302 ns    +0.056 ns
   hold/shift/slow                      -1.107 ns    +0.226 ns
   hold/shift/typ                       -0.753 ns    +0.124 ns
   hold/shift/fast                      -0.571 ns    +0.056 ns
   port_skew/func/slow/clk              pass         2.458 ns
   port_skew/shift/slow/clk             1.471 ns     2.606 ns
   slack items passed                   34 of 42     42 of 42
   electrical items passed              19 of 19     19 of 19
   Router faults                        0            1
   Antenna nets                         0            0
   ==================================== ============ ============

Open items
==========

- The port skew check fails on the ``frame_irq`` register in every mode
  until it is listed under ``[[timing.offset]]`` in the sign-off
  configuration, which this run did not change.
- The port skew in shift mode is not balanced (1.75 ns against 1.2 ns).
- The pixel clock insertion stays at 2.3 ns, above the 0.85 ns of the plan.
- One TopMetal1 spacing fault on ``net7125`` is left after the routed repair.
- The router's timing does not match sign-off at the pads (0.9 ns more port
  delay on ``pix_data``), which makes the flow's own slack reports
  pessimistic and the input hold delay longer than needed.
- The final stage (GDS, fill) was not run on this database, and DRC, LVS,
  antenna and IR checks of the sign-off command were not run on it.

Layout checks and GDS
=====================

The layout checks of the sign-off command on the DEF after the ECO stage gave::

    PASS  placement    3 of 3 items passed
    PASS  grid         11 of 11 items passed
    PASS  antenna      1 of 1 items passed
    PASS  macros       11 of 11 items passed
    FAIL  routing      4 of 6 items passed
          fail rules/Metal_Spacing/TopMetal1: 1 ... net7125 at 1815.380 1538.460 um
          fail top_layer: 34 nets above TopMetal1: clk on TopMetal2 ...

The 34 nets are the signal port pins on the bond pads, which the finish stage moves down to
TopMetal1, so that item holds only for the DEF before finishing. The spacing marker on
``net7125`` is open. The finish stage then streamed, sealed and filled the GDS of this layout.
DRC, LVS and the rest of the sign-off command were not run on it.
