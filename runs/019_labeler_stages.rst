.. ---------------------------------------------------------------
.. 019_labeler_stages.rst  Layouts of the registered labeler step
.. ---------------------------------------------------------------

==================================================
Run 19: layouts of the labeler with its new stages
==================================================

Run 18 found that the labeler's column step, not the distance between the channels, sets the
timing of release 1.0: 1,921 endpoints failed when the tree's repair started. This run builds
the RTL of commit 987a02d, which puts a column station in front of the step and feeds the label
maps and the frame-end closure from registers (specification section 3.3), and judges each
change at synthesis, at the start of the tree's repair and after routing. All builds ran the
committed flow at its pinned thread counts in scratch checkouts. Builds A and B ran an earlier
state of the same RTL, before the station passed waiting labels through the last link and
before the open-label search applied the last cycle; C and D ran the RTL of 987a02d.

1 Steps on the RTL
==================

Each step was judged on synthesis, whose summary counts the failing endpoints, and on the tree
stage cut just before its setup repair, which reports the failing endpoints that the repair
starts from.

.. table:: Failing endpoints after each RTL step

   ================================================ ============= ============= ===============
   Step                                             Synthesis     Tree start    Worst at start
   ================================================ ============= ============= ===============
   release 1.0 (run 18)                             2,339         1,921         -0.80 ns
   column decode and spare entry                    2,100         1,584         -1.65 ns
   slots from their registers, maps a cycle late,   1,357         798           -1.59 ns
   record queue storage from its count
   two-entry station, ready from its count,         847           391           -1.09 ns
   own search for open labels
   RTL of 987a02d                                   902           280 to 286    n/a
   ================================================ ============= ============= ===============

The column decode alone gained 0.35 ns at synthesis, as run 18 predicted: the step starts at the
labeler's own state (``current_known``, the slot and upper labels) and its 56 gates stay. What
removed the failing endpoints was taking the wide registers off the end of the step. The label
maps (1,016 endpoints) now take their updates from the open-map registers. The hold reached the
upstream pipeline and the station's output entry, and now reaches only the station's read
pointer and count. The arrival of a prefetched entry had passed straight from the macro's read
data into the step, and now waits a cycle in its slot register. The bench on the first station
RTL showed a second fault: with the lookahead one to two columns longer, the prefetch lost
a slot claim whenever the slot's previous label was retired in the same cycle, and the
``exhaustion`` case lost 611 pixels. Release 1.0 had the same fault at a lower rate (section 3.3
of the specification).

Synthesis still reports 902 failing endpoints at -1.74 ns, 637 of them from ``current_known``
through the step into the cache, the upper entry and the region-table inputs. The goal of
-0.5 ns and fewer than 200 endpoints at synthesis is missed: the step is one cycle by design,
and splitting it is the remaining change. After placement the same paths are repaired within
the tree stage.

2 Layouts
=========

.. table:: Builds of the new RTL

   ===== ====================================== ========= ========== ======== =========== ===========
   Build Settings                               Tree      Late-clock Routed   Routed      Cells,
                                                start     cells      setup    hold        area (um2)
   ===== ====================================== ========= ========== ======== =========== ===========
   A     late clocks of release 1.0             507       871        +0.17    +0.10       67,844 at
                                                                                          the tree
   B     no late clocks                         308       0          +0.15    +0.12       67,594 at
                                                                                          the tree
   C     no late clocks, RTL of 987a02d         286       0          +0.15    +0.11       73,003,
                                                                                          1,202,548
   D     as C, one tie cell for each group of   280       0          +0.11    +0.10       69,910,
         up to 8 memory pins                                                              1,180,028
   ===== ====================================== ========= ========== ======== =========== ===========

Routed figures are after the routed repair, at the slow corner with extracted parasitics in the
flow. Without the late clocks the tree's repair starts from fewer endpoints, because the
table registers no longer wait for a late clock that the new paths do not need, and the 871
delay buffers (20,544 um2) are gone.

Nearly every one of the 3,022 tie cells served one test, mask or unused data pin of a memory.
The placement's repair gives every tied pin a tie cell of its own and splits any group again.
``flow/tie_groups.tcl`` groups the pins of one level along each memory edge, up to the fanout
limit of 8 and within 40 um, keeps the first pin's tie cell and holds the group net, so that
later repairs leave it. Build D has 466 tie cells (3,382 um2) for 454 groups, against 3,022
(21,932 um2), and routed with no fault and no antenna violation.

.. table:: Build D after the final stage, against release 1.0 (run 16, section 1)

   ========================== ======= ============ ======= ============
   Class                      Cells   Area (um2)   Cells   Area (um2)
                              D       D            1.0     1.0
   ========================== ======= ============ ======= ============
   scan flops                 9,432   599,345      9,087   578,541
   repair buffers             12,438  99,741       14,497  126,814
   hold cells                 1,578   22,254       1,878   23,228
   clock tree                 2,421   56,506       2,309   54,082
   late-clock delay cells     0       0            810     19,078
   scan enable tree           3,193   22,194       2,754   19,496
   tie cells                  466     3,382        3,025   21,954
   standard cells, no fill    69,921  1,180,465    76,465  1,241,823
   ========================== ======= ============ ======= ============

The repair and flop rows of D are from its routed database; the total is its final one. The
utilization is 55.90% against 56.76%. The station adds 345 scan flops (2 entries of decoded
columns) against the labeler's run and left-column registers that it replaced.

3 Sign-off checks on build D
============================

``signoff run --only timing,layout,logic`` on the final DEF of build D passed every check that
finished in the session's scratch run: slack 42 of 42, electrical 19 of 19, clocks 16 of 16,
sdc, constrained, exceptions, corners, parasitics, equiv, structure, crossings, placement,
macros, grid, antenna and power. The run of record is run 20.

4 Not done
==========

- ``scan_en`` is still timed as a free input at placement and with no delay after the tree. Its
  tree grew from 2,754 to 3,193 cells, and placement reports -1.26 ns on it.
- The storage clock gates of run 16 were not tried again: the loss of 8,174 pixels at the pixel
  FIFO on the gate-level workload is not explained yet.
- The clock tree (2,421 cells) and the hold cells were not planned anew.
