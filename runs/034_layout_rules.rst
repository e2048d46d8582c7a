.. ---------------------------------------------------------------
.. 034_layout_rules.rst  The kit's fill and wide-line rules on release 1.4
.. ---------------------------------------------------------------

=============================================================
Run 34: the kit's fill and wide-line rules on release 1.4
=============================================================

Release 1.4 (run 33) passed the sign-off command's drc, which on a chip of over 10,000 cells runs
the kit's main rules without their recommended part and leaves out the extra deck. This run read
release 1.4's layout against the kit's extra deck and recommended rules, found the causes of what
they report, and tried the mends on copies of the build. It ran on 2026-12-25 from 05:59 UTC, on
a new machine of 15 cores with an empty build folder.

1 Release 1.4 rebuilt
=====================

``make finish`` at commit a048eef rebuilt release 1.4 from 05:59 to 06:20 UTC. Every stage up to
the close stage wrote the DEF of run 33. The Metal2 fill of commit a048eef was then run again by
its own script (``git show a048eef:scripts/fill_metal.py``) on the sealed GDS of that build, with
the Activ fill after it, so that the GDS checked below is release 1.4's.

2 The kit's decks on windows of release 1.4's GDS
=================================================

The windows are cut by ``scripts/kit_drc_windows.py`` (grid of 6, windows of 568 um with 20 um of
overlap; a marker counts in the window whose own part holds its centre). Two windows were run:
the one holding the points where a Metal2 fill fault had been reported (row 2, column 0) and one
on the south edge (row 0, column 2), 15 minutes each at three parts of each deck.

.. table:: Markers counted in the two windows, release 1.4

   ======================= ========= ======================================================
   Rule                    Markers   Where and why
   ======================= ========= ======================================================
   M2Fil.a1                32        necks under 1.0 um where the opening of the free area
                                     joined two parts that meet across a corner
   M2Fil.b                 18        Metal2 fill pieces closer than 0.42 um, the same cause
   Pad.fR_M2 to Pad.fR_TM2 56 and 56 exit length where each of the kit's bond pads meets
                                     its I/O cell
   Pad.d1R                 4 and 4   the I/O cell's Activ 8.14 um from the bond pad's
                                     opening, against 11.2 um recommended
   Pad.kR                  276       TopVia2 under the opening, inside the kit's bond pad
   Seal.n                  1 and 1   the passivation ring around the seal ring, cut by the
                                     window; not judged in windows
   ======================= ========= ======================================================

No TM2.bR marker came from the decks there, and the kit's main deck run on the whole GDS with its
TopMetal2 table alone (``run_drc.py --table=topmetal2``, 270 s) gave none either, although the
grid has two ring lines of 10 um and 27 pairs of 8 um straps 4 um apart on TopMetal2 over runs of
2,700 um. The deck checks the rule as a separation between TopMetal2 and its own part wider than
5 um, with shielding, and on a window of this GDS that separation found the pairs of two wide
lines only with shielding off (9 edge pairs against 1). ``scripts/check_top_metal2.py`` checks the
rule itself on the whole GDS in 5 s and found the 29 pairs, 4.00 um apart.

3 The TopMetal2 gap in the power stage: tries
=============================================

Each try ran ``make place`` in a build folder of its own, and its placement was compared with run
33's component by component (62,949 components).

.. table:: Tries of a wider TopMetal2 gap in the power stage

   ==== ================================================ ============================================
   Try  Setting                                          Placement against run 33
   ==== ================================================ ============================================
   t1   TopMetal2 straps 6 um apart, ring as before      the same
   t2   ring spacing 6 um on both layers                 57,797 components moved
   t3   ring spacing 4 um on TopMetal1, 6 on TopMetal2   58,179 moved: the ring generator lengthens the
                                                         TopMetal1 ring and 27 straps by 2 um each end
   t4   ring widths 10 and 5 um, spacings 4 and 14 um    57,551 moved: the TopMetal1 inner ring changes
   t5   straps 6 um apart and the inner TopMetal2 ring   the same; but the tree stage then wrote another
        moved 2 um toward the core after the generator   design (3,975,437 against 3,974,845 um2), and
                                                         the close stage stopped: no cell
                                                         ``rebuffer74252``
   ==== ================================================ ============================================

So any change of the grid in the power stage, TopMetal2 and its via arrays alone included, gives a
layout other than the one that was closed, and the close stage's edits no longer apply.

4 The TopMetal2 gap in the final stage
======================================

``flow/top_metal2_gap.tcl``, run by the final stage on the close stage's database, moves one line
of each pair that the rule takes to 6 um from the other: the inner ring line toward the core and
the upper strap upward, each with the TopVia2 arrays on it. It moved 29 lines and 798 via arrays.
The DEF differs from run 33's in those TopMetal2 lines and via arrays alone, and
``check_top_metal2.py`` passes on its GDS.

5 The Metal2 fill
=================

``scripts/fill_metal.py`` now cuts out each width or space fault of the opened fill, as the box
of the fault grown by 0.5 um, and opens the pieces again until none is left. On release 1.4's
routed layout: 223,507 pieces of 3.577 mm2 (before 223,736 and 3.580 mm2), with no fault in
KLayout's own width and space checks.

The first GDS with that fill (commit a76a497) was given to ``make signoff SIGNOFF_FLAGS=--record``
from 07:25 UTC. Slack, electrical, ir, routing, gatesim, mutants and rtl passed, and drc failed on
``rule/metal2_filler_Offgrid``, 1,278 markers: the boxes cut around faults took the coordinates of
the faults' edges, which the checks project off the 5 nm grid. The windows run beside it (12 of 36
before they were stopped) showed the same rule in every window with Metal2 fill, and two faults of
the window check itself: the decks report a marker in the cell that holds it, in that cell's
coordinates, which the check had read as the die's (commit b74d14d places them through the
report's cell references); and markers inside the kit's memories (off-grid Metal1 pin shapes in the
bit-line drivers) and bond pads (Pad.kR), which the sign-off command reads as black boxes, are now
printed and not counted. The cut boxes now widen to the drawing grid (commit 29095d7): 223,507
pieces of 3.577 mm2 with no vertex off the grid. Run 35 signs off that layout.
