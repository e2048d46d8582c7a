.. ---------------------------------------------------------------
.. 018_column_step.rst  Timing of the labeler's column step
.. ---------------------------------------------------------------

=================================================
Run 18: the labeler's column step on release 1.0
=================================================

The labeler takes one column a cycle from the column registers of the peak detection
(``u_nms.col_*``, in channel A). Its column view, evaluation, completion, region sums and table
requests form one combinational step that ends in the region-table inputs
(``u_region_table.wdata_q``), the cache and upper entry, and the label maps (``free_map``,
``open_map``, ``linked_now``, ``linked_before``). The same step gives ``hold``, which returns as
``advance`` to the enables of the whole pipeline behind it. This record measures where the time
of that step goes, on a clean build of main at commit c4af812 (release 1.0 RTL).

The build was read at synthesis, placement and the clock tree stage. Timing was taken with the
flow's corner views and placement estimates at the slow corner, without derate, by scratch
scripts (not committed) run through the flow's make settings at 4 threads. The tree stage's
database holds the result of its setup repair, so the start of that repair was rebuilt by
running the tree stage's script, cut before its setup repair, on the placed database. It
reproduced the first row of the stage's repair log exactly (-0.803 ns, -410.9 ns, 1,921 ends,
worst at ``wdata_q[18]``).

1 Failing endpoints
===================

Synthesis listed 2,339 failing endpoints at -2.48 ns, each with its worst startpoint. The worst
are the divider's (``u_record_out.u_divide_*``), 60 ends from -2.48 to -0.13 ns, started inside
the divider or at the record flux. All the others but 21 start at one column register,
``u_nms.col_label[6]``, and reach -1.97 ns. The table gives the endpoints by group, with the same
grouping for the setup list after placement (ideal clocks) and at the start of the tree's
repair.

.. table:: Failing setup endpoints by end group

   ========================================== ========== ========== ==========
   End group                                  Synthesis  Placement  Tree start
   ========================================== ========== ========== ==========
   label maps (free, open, linked)            1,016      436        844
   cache and upper entry                      256        151        225
   region-table inputs                        139        235        134
   run sums (``run_flux``, moments, count)    114        6          71
   other labeler registers                    100        42         49
   record queue and control                   168        332        162
   ``u_nms``, through ``advance``             299        126        272
   ``u_resp_buf``, through ``advance``        172        109        149
   response memory write enables              4          2          4
   divider                                    60         165        0
   pixel path (lane sums)                     11         98         10
   all                                        2,339      1,702      1,920
   of these started at ``scan_en``            0          591        0
   worst slack (ns)                           -2.48      -1.16      -0.80
   ========================================== ========== ========== ==========

At synthesis 466 registers are reached through ``hold`` from ``col_label[6]``, 294 in ``u_nms``
and 172 in ``u_resp_buf``. The 4 write enables of the response memories take the write-back
valid, which is the labeler's ``finish`` and the complement of ``hold``, so 470 endpoints in all
wait on the labeler's decision. The cone of each of these registers in the synthesized netlist
holds the labeler's ``wait_state``, which reaches them only through ``hold``. Five more ``u_nms``
ends have their worst start inside ``u_nms`` (``resp_1`` into the moment products,
``first_1``).

After placement the divider meets its own paths, and its 165 ends all start at ``scan_en``, which
the placement constraints time with 5 ns of input delay. At the start of the tree's repair 417 of
the 425 ends behind ``advance`` start at ``u_labeler.fetch_slot``, so there the labeler's own
prefetch state reaches ``hold`` later than the column does.

2 Worst paths at placement and after the tree
=============================================

The worst paths from the column registers into the region-table inputs and into the link flags
were reported with their fanout, load, slew and input pins. Each stage is split into cell delay
and wire delay, where the wire delay is the arrival at a cell input less its driver's output. A
repair buffer is a cell that the repair inserted (``rebuffer``, ``fanout``, ``split`` and the
like), and every other cell is a logic gate. The first table is for ``wdata_q``.

.. table:: Worst column path into the region-table inputs (ns)

   ================================ ================== ================== ==================
   Figure                           Placement          Tree start         After the tree
   ================================ ================== ================== ==================
   start register                   ``col_sol``        ``col_sol``        ``col_label[7]``
   end register                     ``wdata_q[2]``     ``wdata_q[18]``    ``wdata_q[103]``
   slack                            -1.158             -0.803             +0.256
   clock to output                  0.399              0.426              0.416
   logic gates (count)              7.190 (56)         7.219 (55)         7.021 (55)
   repair buffers (count)           2.590 (16)         2.475 (16)         1.822 (21)
   wire                             0.300              0.337              0.203
   data path                        10.479             10.457             9.462
   wire and repair buffers          2.89 (28%)         2.81 (27%)         2.03 (21%)
   length along the path, span (um) 3,052, 942         3,360, 1,122       2,527, 1,478
   ================================ ================== ================== ==================

The path into the link flags shares its first 32 gates, up to 5.8 ns, with that path.

.. table:: Worst column path into the link flags (ns)

   ================================ ===================== ===================== =====================
   Figure                           Placement             Tree start            After the tree
   ================================ ===================== ===================== =====================
   start register                   ``col_sol``           ``col_sol``           ``col_label[7]``
   end register                     ``linked_now[28]``    ``linked_now[28]``    ``linked_now[101]``
   slack                            -0.709                -0.551                +0.143
   clock to output                  0.399                 0.426                 0.416
   logic gates (count)              7.484 (55)            7.475 (55)            7.268 (58)
   repair buffers (count)           1.982 (19)            1.984 (19)            1.530 (18)
   wire                             0.196                 0.203                 0.190
   data path                        10.061                10.088                9.404
   wire and repair buffers          2.18 (22%)            2.19 (22%)            1.72 (18%)
   length along the path, span (um) 2,380, 1,604          2,380, 1,604          2,342, 1,577
   ================================ ===================== ===================== =====================

At placement the gates and the clock to output take 7.59 ns into ``wdata_q[2]``, which must
arrive by 9.32 ns, so the gates alone would meet it by 1.73 ns. Wire and repair buffers add
2.89 ns. At the start of the tree's repair the table inputs are clocked 0.21 ns after
``col_sol`` (their late clock) with 0.15 ns of pessimism removed, and the link flags 0.03 ns
after it. The layout tool's own failing-path list splits the placement path as 6.41 ns logic,
2.51 ns buffers and 1.16 ns wire (run 16). It puts 0.86 ns of cell delay under wire, which the
pin-to-pin split here leaves with the driving cells.

The lines below come from the placement report of ``wdata_q[2]``. They show the path leaving
channel A, the gate where the labeler's state joins (section 3) and the entry into channel B::

     2    0.026    0.124    0.399    0.399 ^ u_core.u_region_path.u_nms.col_sol$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)
                   0.161    0.067    0.608 ^ rebuffer5340/A (sg13g2_inv_1)
                   0.088    0.011    1.246 v _042998_/A (sg13g2_nand2_2)
                   0.078    0.001    1.336 ^ _043000_/A (sg13g2_nand3_1)
                   0.295    0.096   10.323 ^ rebuffer17631/A (sg13g2_inv_8)
                   0.110    0.024   10.479 v u_core.u_region_path.u_region_table.wdata_q[2]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                    -1.158   slack (VIOLATED)

Channel A lies between RESP_E and RESP_O (y 2,147 to 2,427 um) and channel B between RT0 and
RT1 (y 981 to 1,263 um), in the east column (x 2,200 to 2,985 um). The places of the placement
paths are given below as box centres in um, with the arrival where it applies.

.. table:: Places on the placement paths

   ======================= ================================ ================================
   Point                   Into ``wdata_q[2]``              Into ``linked_now[28]``
   ======================= ================================ ================================
   start, ``col_sol``      2,218, 2,168 (channel A)         2,218, 2,168 (channel A)
   leaves channel A        ``rebuffer5340`` 2,183, 1,779,   ``rebuffer5340`` 2,183, 1,779,
                           0.61 ns                          0.61 ns
   first cell in channel B ``rebuffer17631`` 2,541, 1,238,  ``_053720_`` 2,232, 1,215,
                           10.32 ns                         8.97 ns
   end                     2,226, 1,234 (channel B)         2,328, 675 (south of RT1)
   ======================= ================================ ================================

The distance is not crossed in one stretch. The path leaves channel A after one gate, over a
410 um wire south along the west side of RESP_O, and reaches the gap between RESP_O and RT0
(y 1,381 to 1,761 um) at 1.25 ns. That way out takes 0.85 ns (4 buffers 0.70 ns, wire 0.08 ns,
one gate). The other 55 gates stay in the gap, or in the strip just west of the macro column,
beside the labeler's state registers (cache, upper entry, run sums and roots, y 1,430 to
1,940 um). From the last of them two buffers carry the path 597 um and 319 um into channel B in
its last 0.50 ns. The two crossings thus take 1.28 ns of buffers and wire, and the other
1.61 ns (10 buffers and the short wires) split loads among the gates between the channels. The
label maps are placed around the west end of channel B and RT1 (x 1,857 to 2,453 um, y 637 to
1,253 um), so the link-flag path crosses RT1 through two buffers before the update gates of the
map.

3 Column-only part of the path
==============================

Each gate of the worst paths was looked up in the synthesized netlist by name, and the
registers in its transitive fan-in were collected. A gate is column-only when those registers
are all in ``u_nms`` or are the labeler's stream registers (``left_*``, ``run_flux``,
``run_moment_x``, ``run_moment_y``, ``run_count``, ``run_peaks``). Any other register of the
labeler or the region table makes it a labeler-state gate. The table gives the first gate of each
path that depends on labeler state, with its arrival after the launch clock.

.. table:: Where the labeler's state joins the path

   ============================================= ============ ========== ==================
   Path                                          First gate   Arrival    Column-only gates
   ============================================= ============ ========== ==================
   ``col_sol`` to ``wdata_q[2]``, placement      ``_043000_`` 1.34 ns    2 of 56
   ``col_sol`` to ``linked_now[28]``, placement  ``_043000_`` 1.34 ns    2 of 55
   ``col_sol`` to ``wdata_q[18]``, tree start    ``_043000_`` 1.36 ns    2 of 55
   ``col_label[7]`` to ``wdata_q[103]``, after   ``_042714_`` 0.99 ns    3 of 55
   the tree
   ``col_label[7]`` to ``wdata_q[34]``,          ``_042866_`` 0.78 ns    4 of 65
   synthesized netlist with gate loads alone
   ============================================= ============ ========== ==================

On the placement path into ``wdata_q[2]`` the first state register is ``merge_held`` at
1.34 ns, the test that stops a column needing the cache after a merge. The roots and the cache
label (``current_root``, ``next_root``, ``cache_label``, ``cache_valid``) join at 2.29 to
2.41 ns, the prefetch slots, the upper entry and the table's read register at 2.63 ns,
``wait_state`` and ``run_kind`` at 2.97 ns, the cache entry at 4.40 ns, the free-label search
at 6.07 ns and ``above_peaks`` at 7.59 ns. The record queue count (``close_full``) joins at
8.30 ns. On the link-flag path the label maps themselves join at 9.83 ns. The column-only inputs
of the ``wdata_q[2]`` path are ``col_sol``, ``col_label``, ``col_label_next``, ``col_resp``,
``col_fg_next``, ``col_column``, ``col_row_tag``, ``col_end``, ``col_valid``, ``left_fg``,
``left_label`` and ``run_flux``.

The column stream alone therefore decides at most the first 1.34 ns of the 10.48 ns, which is
0.94 ns after the column register's clock to output and includes the way out of channel A. The
other 9.14 ns run from the labeler's own state. A register station that took the whole
column-only part would still leave those 9.14 ns behind its own clock to output, about 9.5 ns
against the 9.32 ns required at placement (an estimate, with the cells where they are placed).

4 Flops by unit
===============

The placed DEF holds 9,087 scan flops of 577,170 um2, the figure of the stage's cell breakdown.
On release 1.0's final layout, where the repairs have resized some of them, they take
578,541 um2 (run 16). Their split by unit at placement is below.

.. table:: Scan flops of the placed netlist

   ================================== ======= ============
   Unit                               Flops   Area (um2)
   ================================== ======= ============
   ``u_pixel_path.u_pix_if``          645     40,960
   ``u_pixel_path.u_bg_sub``          780     49,533
   ``u_pixel_path.u_linebuf``         381     24,206
   ``u_pixel_path.u_line_ctrl``       81      5,144
   ``u_pixel_path.u_lane_0`` to ``8`` 2,484   157,744
   ``u_pixel_path.u_kernel_sum``      296     18,797
   ``u_resp_buf``                     538     34,165
   ``u_nms``                          299     19,028
   ``u_labeler``                      2,092   132,905
   ``u_region_table``                 269     17,083
   ``u_record_out``                   691     43,883
   ``u_spi_regs``                     517     32,832
   others (reset control, record      14      891
   clock)
   all                                9,087   577,170
   ================================== ======= ============

The labeler's 2,092 flops are the label maps (1,016), the prefetch slot entries (384), the
cache and upper entry (256), the held merge sums (106), the run sums (114) and 216 others.
Besides these, the SPI slave keeps one set-reset scan flop from synthesis, the record clock
divider one flop without scan, and the chains 15 lockup latches.

5 Not covered
=============

The copy of the build holds route, ECO and final folders from an earlier build, dated before its
synthesis, so no figure here comes from them and the routed paths were not analysed. The
synthesis estimate's own path was not traced gate by gate, since its report holds only the
divider's paths. The synthesized netlist was timed instead with gate loads alone. After the
tree's repair, 5 gates of the ``wdata_q[103]`` path and 10 of the ``linked_now[101]`` path are
remapped cells that the synthesized netlist does not hold, so their fan-in was not traced. The
cone analysis covers the worst paths only, not every failing end. The placement stage's own
report, with the kit's wire values and 5% derate, reads -0.97 ns, against -1.16 ns with the
tree stage's estimates used here.
