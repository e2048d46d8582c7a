.. ---------------------------------------------------------------
.. 016_release_1_1_layout.rst  Release 1.1 area, power and timing work
.. ---------------------------------------------------------------

===================================================
Run 16: release 1.1 layout work against release 1.0
===================================================

Release 1.0 met timing through the layout's repairs and late clocks. Its synthesized logic of
807,232 um2 grew to 1,241,823 um2 of standard cells by the end of the flow, and its clock
network drew 29.1 of 81.95 mW. This record takes a clean build of ffd3e35 (release 1.0) as the
baseline, reads where the cells and the power go, and follows each change that release 1.1 made,
with the runs that were judged and dropped. All builds ran the committed flow at its pinned
thread counts, and each figure names the build that made it.

1 Baseline
==========

A clean build of ffd3e35 gave the final DEF of run 15. The cell breakdown of that DEF, with the
power report of ``signoff run --only power`` on it, is below (``make`` runs the breakdown after
each layout stage since commit 47f62c4).

.. table:: Release 1.0 final layout by class

   ========================== ======= ============ ===========
   Class                      Cells   Area (um2)   Added (um2)
   ========================== ======= ============ ===========
   logic from synthesis       30,389  282,783      0
   scan flops                 9,087   578,541      131,900
   resized logic              1,693   19,527       7,379
   repair buffers             14,497  126,814      126,814
   remapped logic             10,007  95,878       95,878
   hold cells                 1,878   23,228       23,228
   clock tree                 2,309   54,082       54,082
   late-clock delay cells     810     19,078       19,078
   scan enable tree           2,754   19,496       19,496
   tie cells                  3,025   21,954       21,947
   lockups, antenna diodes    16      441          441
   standard cells, no fill    76,465  1,241,823    500,243
   ========================== ======= ============ ===========

The power on the workload was 81.95 mW: clock network 29.13, sequential 37.91, combinational
2.75, macros 6.96 and pads 5.20 mW.

Synthesis reported 2,339 failing endpoints and -2.48 ns worst slack with wires estimated from
fanout. The worst were the divider's remainder paths, but placement met them: of the 1,705 ends
that failed after placement with ideal clocks, none lay in the divider. 627 ended in the labeler
and 138 in the region-table inputs, all from one column register of the peak detection
(``u_nms.col_sol``) through 56 gates, and 600 started at ``scan_en``::

    wdata_q[2] <- u_nms.col_sol   slack -1158 ps  logic 6409  buffers 2511  wire 1165  gates 56
    record_hold <- scan_en        slack -1089 ps
    linked_now  <- u_nms.col_sol  slack  -709 ps  logic 6757  buffers 1809  wire 1102  gates 56

The layout constraints timed ``scan_en`` against the 10 ns functional clock with 5 ns of input
delay, so the repair built a 2,318-buffer tree for a static input and repaired every scan-enable
pin. The read registers of line buffers 0 to 3 were clocked 1.66 to 1.74 ns after their memory,
because one gate drove all four buffers and its tree spanned the macro column. The late clocks
took 807 ``sg13g2_buf_8`` cells, up to six in a chain on a leaf net.

2 Changes that were tried
=========================

1. ``scan_en`` timed over one 40 ns shift period with the tester's 5 to 15 ns of input delay.
   No setup repair then started at ``scan_en``, and the scan enable tree fell from 2,754 to about
   2,400 cells.
2. One read gate for each line buffer. The read registers followed their memory clock by 0.19
   to 0.63 ns, against 1.66 to 1.74 ns.
3. Clock gates on storage written a word at a time: 32 pixel FIFO entries, 24 response FIFO
   entries and the SPI offset, pending and active sets, 1,142 bits in all. Synthesis fell from
   48,828 to 46,167 logic cells and from 807,232 to 785,398 um2, and the sequential power from
   37.9 to 33.5 mW.
4. Late clocks on one ``sg13g2_dlygate4sd3_1`` a leaf net (175 cells against 807 buffers), then
   with an ``sg13g2_buf_4`` behind it for the clock slew.
5. Tree buffers up to 300 um apart, and the tree and global-route repairs aimed at the 0.10 ns
   setup margin.

3 Builds that were judged and dropped
=====================================

Each was judged at the stage named, on the working tree of its time.

.. table:: Dropped builds

   ======================================= ========== ===================================================
   Build                                   Stage      Result
   ======================================= ========== ===================================================
   synthesis at high effort                placement  logic 5,000 um2 smaller, but placement TNS -901 ns
                                                      against -82 at medium effort
   clock buffers of size 4 and 8           tree       core tree latency 6.2 ns
   repair price 1.2, area and power        route      -0.97 ns after the routed repair
   weight, slack spent on area
   placement area price 0.3                route      placement added 51,000 um2 instead of 94,600, but
                                                      the route stage ended at -2.55 ns
   tree skew limit 0.40 ns                 tree       core tree latency 4.0 to 4.4 ns
   routed repair for any gain, more rounds route      no change (-0.084 ns), the third round undone
   synthesis with 1.0 ns of extra margin   placement  17,000 um2 more logic, placement TNS -153 ns
   clock gating by synthesis               synthesis  no register was gated (no enable it could time)
   storage clock gates in the RTL (pixel   sign-off   46,167 logic cells, 71.76 mW on the workload with
   and response FIFO entries, SPI sets)    checks     23.41 mW in the clock network; on two of three
                                                      layouts the gate-level workload lost 8,174 pixels
                                                      at the pixel FIFO, and the mutant draw of that RTL
                                                      caught 25 of 30 and 13 of 20; taken out (684638e)
   tree buffers 300 um apart, tree repair  route      with the storage gates: tree 2.9 ns, +0.02 ns after
   to the 0.10 ns margin                              the flow; without them: -1.63 ns after routing
   ======================================= ========== ===================================================

4 Result
========

The table gives the flow and sign-off figures of the builds that reached the end of the flow.
Sign-off checks were run with ``--only`` on their final DEFs.

.. table:: Builds that reached the final stage

   ========================== ========= ========= ========= ========= ====================================
   Build                      Cells     Area um2  Power mW  Clock mW  Result
   ========================== ========= ========= ========= ========= ====================================
   release 1.0 (baseline)     76,465    1,241,823 81.95     29.13     signed off (run 15)
   changes 1, 2, 4            69,389    1,167,220 75.17     22.53     setup +0.11 ns after the flow; slew
                                                                      3.0 ns on two data pins and 163 ps
                                                                      on late-clock pins
   changes 1 to 4             75,184    1,228,674 71.76     23.41     setup -0.03 ns after the flow
   changes 1 to 5             73,257    1,209,212 n/a       n/a       gate-level workload lost 8,174
                                                                      pixels; clock slew 159 ps
   changes 1, 2, 4 with the   n/a       n/a       n/a       n/a       -0.90 ns after routing; the routed
   buffer                                                             repair for any gain stopped the
                                                                      layout tool (internal error)
   changes 1, 2, release 1.0  75,598    1,225,125 81.27     28.55     setup +0.067 ns at sign-off; slew
   late clocks                                                        2.7 ns on eight data pins
   ========================== ========= ========= ========= ========= ====================================

The slew misses sit on nets that the routed repair leaves alone (it runs without its design
rounds, which stopped the router on one netlist in release 1.0), and the setup misses on the
labeler's column step. None of these layouts passed, so commit 8d9943f returns the RTL,
constraints and flow to release 1.0, and the targets stay open with release 1.0's figures in
the pending list. The labeler's column step is the cause behind the repair area, the hold cells
and the late clocks alike; a register station there is the change that the targets need.
