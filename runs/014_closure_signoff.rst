.. ---------------------------------------------------------------
.. 014_closure_signoff.rst  Clean build with the last-link register and closure fixes
.. ---------------------------------------------------------------

=================================================================
Run 14: clean build of the last-link register and closure fixes
=================================================================

Commit 408493e was cloned beside the lock folder into an empty build folder and built with
``make signoff SIGNOFF_FLAGS=--record``. It holds the last-link register of the labeler (review
finding 6.1) and four changes of the flow, and its pending list is empty. The run took 116
minutes on 15 cores: 26 for the flow (13 of them for the GDS and its fill), 84 for the sign-off
command, whose rule decks ended after 81, and 6 for the own checks. The sign-off
command failed one rule of the density deck and passed every other check.

1 Cause and fix
===============

Run 13 missed func setup at the slow corner by 2.47 ns, on a labeler net that the router sent
780 um round the TopMetal1 obstructions of channel B, and shift setup by 0.315 ns on the
``rec_clk`` output. Its clock tree database was routed again with each change in turn (scratch
runs, not committed), and the router's path report gave the causes below.

- The obstructions covered the channels up to the 12 um halo, where the pin access of the
  macros leaves no room for a crossing to come down. They now stop 60 um from the edges of each
  channel and strip (``TOPMETAL_LANDING``). The same database then routed without the detour and
  read -0.21 ns before repair.
- The remaining misses all started at ``u_nms.col_label`` and ended in the labeler's link flags,
  entry cache, the record queue count and the region-table inputs, after 6.5 to 7.2 ns of logic
  and 1.0 ns of wire. The capture clocks arrived 0.28 to 0.39 ns before the launch clock. The
  region-table inputs now get their clock 0.6 ns after the core registers' mean arrival (0.3
  before), the link flags 0.4 ns and the queue count 0.3 ns (specification section 9.6).
- The ``rec_clk`` register stood 1 mm from its pad behind a ``sg13g2_buf_1``, whose 0.97 ns edge
  cost the pad 0.5 ns. Registers that drive an output pad alone are now placed beside their pad
  before global placement.
- The repairs price area low (``REPAIR_AREA_PER_PERIOD = 20``), since the core has more than
  twice the cells' area free. High effort was tried and read 1.2 ns worse after routing.

The last-link register was built with these changes in a scratch tree first. Its routed timing
in the flow was +0.113 ns of setup and +0.103 ns of hold, and the sign-off command's slack and
electrical checks passed on that DEF. The clean build gave the same routed figures.

2 Verdict
=========

The checks of the sign-off command are listed below as the run printed them::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  crossings    12 of 12 items passed
    PASS  grid         11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      12 of 12 items passed
    PASS  macros       11 of 11 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          24 of 24 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        5 of 5 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          25 of 25 items passed
    FAIL  drc          3 of 4 items passed
          fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.' at (1705.00, 1705.00) in minivet
    PASS  goals        6 of 6 items passed
    PASS  faults       25 of 25 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL minivet (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, record

The density deck measured 14.71% of GatPoly over the die, all of it in the cells. The kit's own
Activ and GatPoly fill is left out of the flow because it had not ended after 27 minutes on this
die, and the project's own fill drew Activ alone. The fill script now lays a GatPoly square over
each Activ fill square (commit 90f4c16), which adds 1.207 mm2 of GatPoly, about 10.4% of the die.
Run 15 takes the same database with that fill.

The worst slack of each mode over the three corners is listed below.

.. table:: Worst slack by mode, run 14

   ====== ============================================== ==============================================
   Mode   Setup                                          Hold
   ====== ============================================== ==============================================
   func   +0.132 ns, slow, ``u_labeler.upper_label[4]``  +0.099 ns, fast, ``u_record_out.free_label[5]``
          to ``u_region_table.wdata_q[19]``              to ``u_queue.count[4]`` (scan input)
   shift  +1.532 ns, slow, ``rec_clk`` output            +0.099 ns, fast, the same path
   ====== ============================================== ==============================================

3 Own checks
============

The own checks of ``make signoff`` passed on the final database::

    equiv rtl_synth: exit 0 after 94 s         (RTL against the synthesized netlist, mode replace)
    equiv synth_layout: exit 0 after 1 s       (synthesized against the placed netlist, mode strict)
    reset check: rtl passed
    reset check: netlist passed
    scan check: 8 chains, lengths 1136, 1136, 1136, 1136, 1136, 1136, 1136, 1136
    scan chain 0: length 1136, 256 bits compared, 0 mismatches    (and so on for chains 1 to 7)
    bus plan: 20 of 20 buses match on routed DEF build/minivet/final/minivet.def
    handoff-check: 16 passed, 0 failed

``make handoff`` then wrote the views and reports in 40 s.

4 Against runs 8 and 13
=======================

The main figures of the three clean builds are listed below.

.. table:: Figures of runs 8, 13 and 14

   ================================== ================ ================ ================
   Figure                             Run 8            Run 13           Run 14
   ================================== ================ ================ ================
   Commit                             5c65a11          01d8291          408493e
   Setup slack, func, slow            +0.012 ns        -2.473 ns        +0.132 ns
   Setup slack, shift, slow           +0.237 ns        -0.315 ns        +1.532 ns
   Hold slack, worst                  +0.056 ns        met              +0.099 ns
   Electrical items                   all              9 of 19          19 of 19
   Bench items                        pass (*)         16 of 17         17 of 17
   Record latency, RTL (cycles)       not held         64 (last row)    64 (last row), 52
   Logic cells                        about 43,000     48,258           48,828
   Cell area                          1.004 mm2        not read         1.242 mm2
   Utilization after routing          53%              not read         56.8%
   Static IR drop, VDD and VSS        0.48%, 0.60%     0.54%, 0.64%     0.61%, 0.66%
   Power, workload, typical           69.7 mW          not read         81.95 mW
   Clock network power                not read         not read         29.1 mW
   DRC markers counted                0                not finished     1 (GFil.g)
   LVS items passed                   25 of 25         25 of 25         25 of 25
   Faults caught                      17 of 17         not finished     25 of 25
   ================================== ================ ================ ================

(*) With the last searched row held to W + 100 cycles and without the comb run, which run 9
found to miss on that RTL.

The late clock groups cost 498 delay buffers on the region-table inputs, 303 on the link flags
and 6 on the queue count. Hold repair after the tree inserted 965 buffers, 863 more on global
routes and 52 in the routed repair stage. The clock network takes 29.1 mW of the 81.95 mW.

5 Not checked
=============

The kit's extra rule deck was left out, as in every whole run (``decks.extra_rules`` is false
above 10,000 cells). Timing with crosstalk and a board-level simulation were not run. The power
and drop rest on one simulated workload at the typical corner.
