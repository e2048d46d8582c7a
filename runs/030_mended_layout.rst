.. ---------------------------------------------------------------
.. 030_mended_layout.rst  Layout of the mended RTL and its closure
.. ---------------------------------------------------------------

=============================================
Run 30: layout of the mended RTL, and closure
=============================================

The RTL of commit 711e9ad carries five mends: the record port's idle test and the soft reset's
record count, the frame end without a further pixel clock edge, the overflow count loaded on a
synchronized drop, the labeler's prior link entry and upper entry for alternating teeth, and the
tail term taken only with a column. This run laid it out with release 1.1's flow settings, found
why setup failed after routing, and tried the settings below, each from the saved database of the
stage that it changes. All tries ran with 8 threads on one machine of 15 cores, beside each
other.

1 The miss
==========

Synthesis reports the labeler 2.44 ns short at the slow corner, against 1.70 ns for release
1.1's RTL on the same machine (1,079 failing endpoints against 969). After the clock tree the
layout estimated +0.13 ns, but global routing overflowed and detailed routing ended at -1.48 ns
(-417 ns in all). The sign-off command's slack check on that final layout read:

::

   fail setup/func/slow_1p08V_125C: -1.678 ns (at least 0), u_core.u_region_path.u_region_table.rdata[127]$_DFF_P_/Q
        to u_core.u_region_path.u_labeler.cache[124]$_DFF_PN0_/D; 651 of 19727 endpoints miss, by 473.4 ns in all

The layout tool's report of failing paths put the time of the worst ends in wires and buffers,
not in logic. The path from the table's read data into the cache ran 2.8 mm for 0.69 mm of
distance (8 gates, 14 buffers, 3.6 ns of wire), and the paths from the column station's read
pointer into the labeler ran 2.2 to 2.4 mm with detours of 3 to 14 times their distance. The
congestion report placed the overflow in channel B and above the upper region-table memory,
where the region path sits, with the labeler's slot entries and the table's address, write and
read buses among the nets. Release 1.1's RTL on the same settings left 206 tracks of overflow and
closed at +0.22 ns.

2 The tries
===========

.. table:: Tries from the saved stages

   ===== ================================================== ============ ========== ===========
   Try   Change against release 1.1's settings              Overflow     Setup      Total
                                                            (tracks)     (ns)       (ns)
   ===== ================================================== ============ ========== ===========
   a     none                                               4,390        -1.48      -417
   b     placement density 0.55                             5,966        stopped    stopped
   c     placement density 0.50                             4,362        stopped    stopped
   d     global-route adjustments 0.45, 0.35 and 0.10       1,740        -1.27      -127
         (0.65, 0.50, 0.15 before)
   e     d, with the lower region-table memory moved down   5,997        -1.44      -531
         to the south row (channel B 546 um high)
   f     d, with the region-table input registers clocked   1,605        -1.53      -392
         0.5 ns after the core tree's mean
   g     d, with high repair effort, wide spacing for long  1,126        -0.18      -0.50
         late nets and routed repair rounds that keep any
         gain
   g1    g without the routed repair rounds that keep any   1,126        -1.39      -155
         gain
   g2    g, with the clock gates free to take a tap up to   1,368        -1.03      -185
         1,200 um away (400 before)
   g3    g2, with the write data registers of h             1,095        -0.65      -2.05
   h     g, with the region table's write data registers    1,241        +0.106     0.00
         clocked 0.3 ns after the core registers' mean
   ===== ================================================== ============ ========== ===========

Overflow is that of the first global route after the clock tree, setup and total are the routing
stage's own figures after its repair. Setup moved by up to 0.6 ns between tries that differ in
settings that should matter little (g, g2 and the routed repair stage of g with a margin of
0.4 ns, which ended at -0.18 ns against -0.10 ns with 0.2), so each try was judged on its own
figures and no setting was kept on one run's gain alone where its cause was not seen. A lower placement density spread the cells but did not
lower the overflow, so tries b and c were stopped at global route. Moving the memory doubled
channel B but lengthened the table's buses and raised the overflow; its routed repair stopped on
the layout tool's internal error in the buffer sites (tools/README.rst). Clocking the table's
input registers later cost more on the paths out of them than it gained. Try g is taken into the
flow (commits 2a04552 and 399b778).

On try g's final layout the sign-off command's slack check read -0.192 ns on 4 endpoints, all
paths from the column station's read pointer into the region table's write data registers, and
its clocks check failed the port skew of shift (1.319 ns against 1.2) on the 239 window and sum
registers of kernel lane 1. The write data registers start only the paths into the memory, which
have about 5 ns in hand, so try h clocks them 0.3 ns late (commit 825d977). Lane 1's step gate
drives a tree of 2.37 ns, and the nearest tap of the core tree within 400 um of the gate is
1.5 ns later than the gate's target. Its registers start and end no port path in func, so they
are listed as clocked apart, as the FIFO words are (commit beb696c), and the clocks check then
passed, 16 of 16. Try g2 let the gates reach earlier taps, but it cost setup elsewhere and was
not kept. TABLE_CLOCK_SKEW had stopped the clock tree stage, because
the mean arrival of the core tree that it needs had been lost when the clock gates moved into
their own trees; commit 399b778 restores it.

3 Result
========

Try g's routed repair stage and its sign-off figures are given in the record of the release run
that follows (run 31), which built the same settings from a clean checkout.
