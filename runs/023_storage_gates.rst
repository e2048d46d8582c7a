.. ---------------------------------------------------------------
.. 023_storage_gates.rst  Storage clock gates and the lost pixels
.. ---------------------------------------------------------------

===============================================
Run 23: storage clock gates and the lost pixels
===============================================

Run 16 gated the storage that is written a word at a time and took the gates out again, because
the gate-level workload lost 8,174 pixels at the pixel FIFO on two of three layouts of one
netlist while the RTL passed. This run finds the cause, fixes it in the flow, and builds the
gated RTL of commit bf5f954 with the flow of commit b2ce200 in scratch checkouts, with the pinned
thread counts.

1 Cause of the lost pixels
==========================

The tree stage moves each clock gate to a tap of the core tree whose arrival leads the core
registers by the delay of the gated tree. It collected the taps from the timing fanout of
``clk``, which runs through the clock gates and the test muxes as well, so a gate could be moved
onto the output of another gate. A gate behind another gate clocks its registers only when both
enables are high, and the FIFO entry enables are one-hot, so such an entry is never written. The
final netlist of a run 16 layout (``exp_t2``) holds 9 pixel FIFO gates behind another entry's
gate::

    g_entry[30].u_entry_gate.u_cell (.CLK(clknet_0__001145_), ...)
    sg13g2_buf_16 clkbuf_0__001145_     input: the GCLK of g_entry[2]

The pairs were 2 to 30, 16 to 31, 18 to 3 to 7, 19 to 4, 1 to 5, 17 to 6, 0 to 8 and 31 to 9.
Which nets lie within reach of a gate changes with the placement, so only some layouts lost
pixels. Connecting the gate of entry 30 to the gated clock of entry 2 in a passing gate-level
model reproduced the loss: at the first write of entry 30 (pixel clock edge at 40,645.338 ns)
the gate's latch is open but no gated edge arrives, entry 30 keeps its start value, reads back
with its end-of-line, start and end-of-frame bits set, and the run ends with 337 lost pixels and
none of its 12 records.

The timing checks could not show it. Timing follows the clock through the CLK to GCLK arc of
each gate, so the registers behind two gates are timed against a real clock and meet timing.
Nothing in timing knows that the two enables are never high together, and the enable checks of
an integrated gate come from its cell view, so the constraints had no hole. The equivalence of
the final netlist with the synthesized one, which compares the clock of every register, would
have found it, and it was not run on those layouts.

2 Fix and build
===============

The taps now come from a walk of each tree through buffers and inverters alone, and a gate moves
only within the tree that clocks it: the core tree, or the tree behind the pixel clock mux for
the pixel FIFO gates. No gate of the final netlist sits behind another. Two more faults of the
first build were mended before the build of record:

- The new pixel FIFO placement changed the domain order of the scan stitch, and a chain went
  from the pixel domain straight into the SPI domain. Sign-off in func timed that link as a path
  between two unrelated clocks, -1.19 ns at placement and -3.25 ns after the tree. The stitch
  now keeps the core domain second, so each link has the core clock on one side.
- The slew and load repair of the routing stage stopped the layout tool with an internal error
  in a round after an undone round (``buf/sites.rs``), as it had in the routed repair stage of
  run 22. It now runs as one round of its own (commit e20d881).

With ``scan_en`` timed in shift, every scan register is a port register there, and the gated
pixel FIFO words ended 1.44 ns after the mean arrival against 1.2 ns allowed::

    fail port_skew/shift/slow_1p08V_125C/clk: 1.4413 ns (at most 1.2),
         u_core.u_pixel_path.u_pix_if.u_fifo.g_entry[26].word[4]$_DFF_P_/CLK at 4.695, mean 3.253

Their only port path in shift is ``scan_en``, with 19.9 ns of setup slack, so they are listed as
clocked apart beside the line-buffer read registers. The pixel FIFO crossing entry was renamed
for the per-entry registers.

3 Result
========

.. table:: Run 22, build B against the gated RTL

   ================================== ============ ============
   Figure                             Run 22 B     Run 23
   ================================== ============ ============
   logic cells at synthesis           49,146       45,985
   failing endpoints at synthesis     902          969
   repair buffers, cells              12,556       11,753
   remapped logic, cells              4,619        5,925
   hold cells                         1,584        3,079
   clock tree, cells                  2,420        2,544
   standard cells, no fill            68,352       66,799
   standard-cell area, um2            1,153,336    1,145,708
   utilization after routing          55.52%       55.42%
   power on the workload              73.14 mW     66.86 mW
   sequential power                   39.16 mW     34.90 mW
   clock network                      18.74 mW     16.80 mW
   setup at sign-off                  +0.074 ns    +0.185 ns
   hold at sign-off                   +0.105 ns    +0.100 ns
   ================================== ============ ============

On this layout sign-off passed bench, structure, crossings, equivalence, gate-level simulation
(24 of 24, 32,768 pixels, no overflow), slack, clocks, electrical, power, IR, routing and the
placement and grid checks. The goals of power and of the clock network are met, and setup meets
its +0.10 ns goal. Mutants of this RTL caught 26 of 30 and 14 of 20 in a scratch run, and the
planted faults 26 of 26.

Hold cells doubled. A trace of each hold cell to the register pins that it feeds puts them in
front of registers clocked later than the registers that launch into them: 380 before the
record serializer (``u_record_out.shift`` and ``rec_data_q``), whose divided clock arrived at
6.3 ns at the tree stage against a core mean of 3.1 ns, 129 before the SPI shift register, and most of the rest on the
scan paths of shift into the gated FIFO words, the SPI register sets and the line-buffer read
registers. Only 10 sit on the ``scan_en`` tree. The placed-cell goal of 65,000 is missed by
1,799 cells.
