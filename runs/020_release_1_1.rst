.. ---------------------------------------------------------------
.. 020_release_1_1.rst  Sign-off of release 1.1
.. ---------------------------------------------------------------

===============================
Run 20: sign-off of release 1.1
===============================

Release 1.1 is the RTL with the labeler's three stages (commit 987a02d), built without late
clocks and with one tie cell for each group of memory pins (run 19). This run signed it off
from a clean clone of main beside the lock folder, with ``make signoff SIGNOFF_FLAGS=--record``,
which rebuilt the chip from the RTL to the sealed and filled GDS, ran the whole sign-off command
and then the project's own checks. Release 1.1 has goals that it does not meet, so the release
bars, which allow no open item, were not applied.

1 First attempt
===============

The first run, of commit 20cccf6, ended SIGNOFF FAIL: every check passed but the goals, where
the func setup slack of +0.019 ns missed the goal of +0.10 ns besides the five pending items.
The worst paths ran from the labeler's ``current_known`` into the region-table input registers
(``wdata_q``), which the routed repair's own extraction had shown at +0.11 ns::

    0.0188  current_known -> u_region_table.wdata_q[58]   func, slow_1p08V_125C
    0.0646  current_known -> u_region_table.wdata_q[86]
    0.0675  current_known -> u_region_table.wdata_q[84]

The routed repair now aims at 0.20 ns (commit abc98f1, ``ECO_SETUP_SLACK_MARGIN``), twice the
margin that sign-off is to show, because its extraction read these paths 0.09 ns better. On the
same routed database that gave +0.21 ns in the flow and +0.176 ns at sign-off. The own checks of
the first attempt all passed.

2 Run of record
===============

The second run, of commit abc98f1, reused the stages whose inputs had not changed (synthesis
to the tree) and rebuilt routing, the routed repair and the final stage. It took 52 minutes on 15 cores.

- Verdict SIGNOFF OPEN: 29 checks passed, the goals check open on exactly the five pending
  items, and frozen, rebuilt, levels and record not applicable. The run wrote its figures to
  ``runs/signoff.csv``.
- Setup +0.176 ns (func, slow corner), shift setup +1.604 ns, hold +0.102 ns at the fast
  corner.
- Bench 17 of 17, gatesim 24 of 24, coverage 97.8% of lines and 96.8% of branches,
  mutants 26 of 30 and 14 of 20, faults 26 of 26, LVS 25 of 25, DRC 3 of 3 with 0 markers,
  IR drop 0.58%.
- Own checks: both equivalence proofs, the four-state reset check on the RTL and the netlist,
  scan shift through 8 chains of 1,179 or 1,180 flops with 0 mismatches, bus plan 20 of 20 and
  the hand-off check 16 of 16 on the views rebuilt from this database.

The table compares the final layouts of run 15 (release 1.0) and this run.

.. table:: Release 1.0 against release 1.1

   ================================= ============= =============
   Figure                            Run 15 (1.0)  Run 20 (1.1)
   ================================= ============= =============
   logic from synthesis, cells       30,389        33,954
   logic from synthesis, um2         282,783       312,899
   scan flops, cells                 9,087         9,432
   scan flops, um2                   578,541       599,353
   repair buffers, cells             14,497        12,438
   repair buffers, um2               126,814       99,767
   remapped logic, cells             10,007        5,290
   remapped logic, um2               95,878        50,809
   hold cells, cells                 1,878         1,612
   hold cells, um2                   23,228        22,500
   clock tree, cells                 2,309         2,430
   clock tree, um2                   54,082        56,914
   late-clock delay cells, cells     810           2
   late-clock delay cells, um2       19,078        29
   scan enable tree, cells           2,754         3,193
   scan enable tree, um2             19,496        22,194
   tie cells, cells                  3,025         466
   tie cells, um2                    21,954        3,382
   standard cells, no fill           76,465        69,955
   standard-cell area, um2           1,241,823     1,180,750
   utilization after routing         56.76%        55.91%
   power on the workload, mW         81.95         77.78
   clock network, mW                 29.13         23.19
   sequential, mW                    37.91         39.30
   combinational, mW                 2.75          3.13
   macros, mW                        6.96          6.96
   pads, mW                          5.20          5.20
   func setup, slow corner, ns       +0.132        +0.176
   hold, fast corner, ns             +0.099        +0.102
   logic cells at synthesis          48,828        49,146
   record latency, workload          52            53
   record latency, last row          64            66
   ================================= ============= =============

The two late-clock delay cells left are those of the shift clock branch at the clock muxes,
which release 1.0 had as well. Of the five goals, none is met. The scan flops (599,353 um2) and
the logic from synthesis (312,899 um2) take most of the 972,000 um2 that the area goal allows,
and the labeler's step, still one cycle, leaves 902 endpoints failing at synthesis for the
layout to repair. The clock network misses its goal by 0.19 mW.
