.. ---------------------------------------------------------------
.. 025_release_1_1_gated.rst  Sign-off of release 1.1 with clock gates
.. ---------------------------------------------------------------

===================================================
Run 25: sign-off of release 1.1 with storage gates
===================================================

This run signed off commit 14cb141 from a clean clone of main beside the lock folder, with
``make signoff SIGNOFF_FLAGS=--record``. That commit adds to run 20 the changes of runs 22 and
23: ``scan_en`` held at 0 in the layout and timed over a shift period in shift, the slew and
load repair on routed wire in one round of its own, sized clock leaf drivers, the storage clock
gates and the flow fixes that they needed. The build took 10 minutes, the sign-off command 44
and the project's own checks about 6. Its figures equal those of run 23, built from the same
files in a scratch checkout.

1 Verdict
=========

- SIGNOFF OPEN: 29 checks passed, the goals check open on exactly the three area items of
  ``signoff/pending``, and frozen, rebuilt, levels and record not applicable. The figures went
  to ``runs/signoff.csv``.
- Setup +0.185 ns (func, slow corner), shift setup +1.341 ns, hold +0.100 ns. Power 66.86 mW
  on the workload, 16.80 mW of it in the clock network. IR drop 0.49%.
- Bench 17 of 17, gatesim 24 of 24, coverage 97.8% of lines and 96.8% of branches, mutants
  26 of 30 and 14 of 20 (one more of each draw proved equivalent), faults 26 of 26, LVS 25 of
  25, DRC 3 of 3 with no marker.
- Own checks: both equivalence proofs, the four-state reset check on the RTL and the netlist,
  scan shift through 8 chains of 1,179 or 1,180 flops with 0 mismatches, bus plan 20 of 20 and
  the hand-off check 16 of 16 on views rebuilt from this database.

Of the goals, power (74 mW), clock network (23 mW) and setup (+0.10 ns) are met. Utilization,
cell area and placed cells are missed.

2 Against releases 1.0 and 1.1 of run 20
========================================

.. table:: Runs 15, 20 and 25

   ================================= ============= ============= =============
   Figure                            Run 15 (1.0)  Run 20        Run 25
   ================================= ============= ============= =============
   logic cells at synthesis          48,828        49,146        45,985
   failing endpoints at synthesis    2,339         902           969
   logic from synthesis, cells       30,389        33,954        30,601
   scan flops, cells                 9,087         9,432         9,432
   scan flops, um2                   578,541       599,353       599,215
   repair buffers, cells             14,497        12,438        11,753
   remapped logic, cells             10,007        5,290         5,925
   hold cells                        1,878         1,612         3,079
   clock tree, cells                 2,309         2,430         2,544
   clock tree, um2                   54,082        56,914        46,614
   late-clock delay cells            810           2             3
   scan enable tree, cells           2,754         3,193         1,991
   tie cells                         3,025         466           473
   standard cells, no fill           76,465        69,955        66,799
   standard-cell area, um2           1,241,823     1,180,750     1,145,708
   utilization after routing         56.76%        55.91%        55.42%
   power on the workload, mW         81.95         77.78         66.86
   clock network, mW                 29.13         23.19         16.80
   sequential, mW                    37.91         39.30         34.90
   combinational, mW                 2.75          3.13          3.01
   func setup, slow corner, ns       +0.132        +0.176        +0.185
   hold, fast corner, ns             +0.099        +0.102        +0.100
   record latency, workload          52            53            53
   record latency, last row          64            66            66
   ================================= ============= ============= =============

3 What limits the open goals
============================

The scan flops (599,215 um2) and the synthesized logic (285,512 um2) take 884,727 um2 of the
972,000 um2 that the area goal allows, and the repair buffers, remapped logic, hold cells and the
clock tree add 232,659 um2. The repair follows from the labeler's step, still one cycle, which
synthesis reports at 969 failing endpoints. Run 24 rewrote its logic without a new stage and
reached 167 endpoints, at 2,402 more logic cells and a mutant draw under its bar, so a stage
split with a reviewed specification is the change left. Hold cells doubled against run 20.
They sit in front of registers clocked later than those that launch into them: the record
serializer behind the divided clock, and on the scan paths of shift the gated FIFO words, the
SPI register sets and the line-buffer read registers (run 23).

4 Not run
=========

The kit's extra rule deck, timing with crosstalk and a board-level simulation were not run, as
in run 20.
