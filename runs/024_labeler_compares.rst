.. ---------------------------------------------------------------
.. 024_labeler_compares.rst  Labeler step restructured at synthesis
.. ---------------------------------------------------------------

=============================================
Run 24: the labeler's step restructured logic
=============================================

Synthesis of release 1.1 reports 902 failing endpoints at -1.74 ns, 637 of them from the
labeler's ``current_known`` through the column step (run 19). This run rewrote the step's logic
in a scratch checkout without changing its cycle behaviour, and judged each change at synthesis
on five seeds, since single synthesis figures moved by up to 0.4 ns between small edits. The
change was not committed.

1 Changes
=========

1. Every label that the step compares carries a one-hot record of the register it came from,
   and one precomputed matrix compares every pair, so the slot, upper-entry and cache matches
   are one-hot and need no compare after the root is chosen.
2. The right touch is computed for each outcome of the left touch (none, hit, merge, load), and
   the left touch's outcome selects one. This gave the largest gain, from 646 to 212 failing
   endpoints.
3. The closure's peak sums for the upper entry and the slots, and the cache peak sum for each
   possible cache content, are precomputed.
4. The column station keeps its first entry in place and a left-neighbour register of its own,
   so neither pointer drives a mux. The peak detection compares each neighbour in parallel, the
   divider's trial subtractions use carry select, and each line buffer has its own copy of the
   ``half`` flag.

2 Result
========

.. table:: Synthesis of release 1.1 against the restructured step (seed 0)

   ============================= ============ ============
   Figure                        Release 1.1  Restructured
   ============================= ============ ============
   worst slack                   -1.744 ns    -1.078 ns
   failing endpoints             902          167
   total negative slack          -773.8 ns    -40.9 ns
   logic cells                   49,146       51,548
   logic area, um2               822,511      851,940
   mean of seeds 0 to 4          n/a          -1.10 ns, 288
   ============================= ============ ============

The failing endpoints meet the aim of fewer than 200, and the worst slack misses -0.5 ns. The
worst path runs from the station's ``scan_step`` through the tail test, a 12-bit add of the
above run's peak term, a 9-bit add and clamp and a 20-way choice into
``u_region_table.wdata_q[103]``. Next come ``open_link`` through the frame-end search, and
``current_root`` through the step's completion into the station.

The bench passed every run with the figures of release 1.1 and the planted faults 26 of 26. The
mutant draw of the new RTL caught 24 of 30, against a bar of 26, and 15 of 20; six survivors lie
in the new logic, among them a stuck pair of the compare matrix and a stuck bit of the station's
link pass-through, and no case was written for them. Equivalence with release 1.1 was proved for
the peak detection and the divider. The labeler alone is not equivalent at its own ports, since
its fold sums rely on the station giving a foreground fold column, and the station differs while
no entry is valid, at memory pins whose write enable is low. The whole-chip proof with those
pins gated was not decided within 19 minutes.

The change is kept out: it adds 2,402 logic cells and 29,429 um2 before any layout, misses the
mutant bar, and its equivalence is not proved. A stage split at the column boundary, with the
touch outcomes and roots registered and the closure and new-label parts a cycle later, is the
change left to reach -0.5 ns. It needs a reviewed specification with hazard rows for a closure
test and a touch on one root in adjacent columns.
