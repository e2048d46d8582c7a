.. ---------------------------------------------------------------
.. 027_alternation_eco.rst  Alternating teeth and the release 1.2 ECO
.. ---------------------------------------------------------------

=================================================
Run 27: alternating teeth and the release 1.2 ECO
=================================================

The design review left one weakness of the last-link register open: when the teeth of two combs
whose roots were linked away alternate in one row, the labeler would read or follow a link at
every tooth. This run draws that case, runs it on release 1.1, finds the causes of the loss,
tries the fix as a patch of the RTL and tries the patch as an ECO on release 1.1's final
database. Release 1.1's RTL and scripts were not changed.

1 The failing case
==================

Two combs that hang from above cannot alternate in one row, because their connections above it
would cross, and two crossing 8-connected paths touch. The drawable form is a comb under a
zigzag whose root a run left of it links away at the first tooth, with a lone pixel between each
two teeth in the label row, which the scan row joins to the comb. Each tooth of the comb then
arrives with its linked label while the last link holds the link just made for the lone pixel
beside it. The reference model writes three cases (``model/more_cases.py`` in ``eco/test.patch``),
all at a 90 MHz pixel clock with the minimum blanking of 8 pixel clocks:

- ``alternation_linked``: 101 teeth at every fourth column, W = 512, the comb's root linked away;
- ``alternation_unlinked``: the same without the run that links the root away, so no tooth needs
  a link;
- ``alternating_links``: 7 teeth at every fourth column and 4 at every eighth, W = 256, short
  enough to pass on release 1.1.

They were simulated in four states on the RTL of release 1.1 (commit 14cb141) with the bench of
``tb/``, in a copy whose error limit was raised so that the whole case ran, and with a probe that
counts the labeler's hold cycles by row and reads the pixel FIFO's lost count.

.. table:: The cases on release 1.1

   ======================== ============ ============ =============== ==================== ========
   Case                     Hold cycles  Longest hold OVERFLOW_COUNT  Records              Bench
   ======================== ============ ============ =============== ==================== ========
   ``alternation_linked``   454          8            997 (0x3E5)     32 wrong, 1 expected FAIL
   ``alternation_unlinked`` 373          3            671 (0x29F)     30 wrong, 1 expected FAIL
   ``alternating_links``    60           5            0               2 of 2, 53 cycles    PASS
   ======================== ============ ============ =============== ==================== ========

The lost pixels split the comb into many regions, so no record of the failing cases matches and
their latency was not measured. The holds come in two rows. In the row where the lone pixels
first appear, each new label takes the cache and writes the comb's dirty entry back, which drops
its slot copy, and the next tooth writes the new label back and waits for a read of the comb: 3
cycles at each tooth (165 cycles in that row). In the row that joins them, each tooth follows the
comb's link, which the last link no longer holds: 223 cycles with the link, 142 without it. A
second link register can remove only the difference, and without any link release 1.1 still
loses 671 pixels. The weakness as the review stated it therefore does not decide the outcome: the
entry cache does, for every drawable image in which one region's runs alternate with others.

2 The patch
===========

The patch of ``eco/rtl.patch`` changes only the labeler and its link ports. The link before the
last one is kept in a prior entry, and the upper entry takes the cache's displaced dirty entry,
with a swap on the next touch (specification sections 3.2, 3.3 and 9.2). With the upper entry
alone, ``alternation_linked`` still lost 91 pixels. The patched RTL was simulated in the same way.

.. table:: The cases on the patched RTL

   ======================== ============ ============ =============== ==================== ========
   Case                     Hold cycles  Longest hold OVERFLOW_COUNT  Records              Bench
   ======================== ============ ============ =============== ==================== ========
   ``alternation_linked``   115          1            0               1 of 1, 51 cycles    PASS
   ``alternation_unlinked`` 115          1            0               1 of 1, 51 cycles    PASS
   ``alternating_links``    9            1            0               2 of 2, 53 cycles    PASS
   ======================== ============ ============ =============== ==================== ========

The patch committed also carries two fixes that the review and the random fields of section 3
called for. No bench run got more holds or a later record than on the prior link alone. The latency run went
from 49 to 25 hold cycles, the exhaustion run from 124 to 33 and the reuse run from 242 to 130.
The sign-off command on the patched copy (``signoff/minivet_eco1.toml``, ``--only
lock,design,bench,coverage,mutants,faults``) gave:

::

    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed        (98.3% of lines, 96.9% of branches)
    PASS  mutants      2 of 2 items passed        (26 of 30 and 14 of 20, 1 more equivalent in each)
    PASS  faults       29 of 29 items passed

These are the figures of the committed patch (commit 9adac08). Six of the ten surviving mutants
are of the kinds that specification section 10 lists for release 1.1. Four lie in the labeler's
changed logic and were reasoned through only: two change whether the kept label holds the upper
entry against a displacement (``seen_label``), and one whether a load marks the cache dirty,
which cost or save a table access and change no record; the fourth acts on ``v_label`` alone in
a merge, the kind that section 10 already gives, where the last link turns the label back into
the root.

Synthesis with the release's settings gives 49,781 logic cells against 45,985 for release 1.1
(47,193 with the prior link alone) and 1,054 failing endpoints against 969.

3 Review and random fields
==========================

A fresh review of the patch, which read only the requirements, the specification and the patch,
gave one serious finding, two moderate and two minor (design review, section 8). The serious one,
a take of a label in the cycle of a new link that left the label's old link in the prior entry,
was fixed in the patch. Random fields of 128 x 16 pixels, three frames each at 30, 35 and 40%
foreground and a second set at 15 to 38%, were then written by the reference model and run on
release 1.1 and on the patch.

.. table:: Random fields

   ================================ ======= ================= ===============================
   Set                              Fields  Release 1.1 pass  Patch pass
   ================================ ======= ================= ===============================
   seeds 1 to 30                    30      28                30
   seeds 31 to 1,030                1,000   915               989
   densities 0.15 to 0.28           194     193               194
   densities 0.32 to 0.38           200     188               200
   ================================ ======= ================= ===============================

No field that passes on release 1.1 fails on the patch. The first version of the patch failed
seed 19: a merge joined in a cycle without a column, right after a scan run ended, took the stale
station entry's provisional term a second time and cleared a region's blend flag. The fault is
release 1.1's own: it fails seeds 685, 135 and 160 of the two sets the same way, where its holds
put a gap of the pixel clock after such a merge. The patch now takes the term only with a column.
The case ``merge_tail`` (seed 685, first in its bench run so that the gaps fall as in the search)
fails on release 1.1 and on the patch without the fix, and the fault ``tail_in_idle_cycle``
takes the fix out. The 11 fields of 1,000 that fail on both lose pixels or leave an isolated
record 81 to 93 cycles after its closure pixel at 40% foreground; release 1.1 also leaves one 93
cycles late in seeds 11 and 16.

4 The ECO
=========

``make eco-patch`` takes the patched netlist into release 1.1's final database. The netlist of
that database and the new netlist are simulated on 4,096 random vectors with equal values at
every register, macro and pad output. Registers whose flop kind synthesis changed are paired by
their names without the kind; without that pairing the full patch had 804 endpoints and 10,445
cells. Against its own netlist the database gives an empty patch.

.. table:: Patches

   ================================== ================ ================
   Figure                             prior link only  prior link and
                                                       upper entry
   ================================== ================ ================
   endpoints with other logic         109              148, committed 155
   cells copied, registers added      713, 17          1,102, 28; 1,487, 28
   cells removed, registers renamed   197, 0           223, 144; 253, 144
   nets touched, of them rerouted     3,064, 241       3,772, 914; 4,314, 1,042
   ================================== ================ ================

The patch stage was improved between layouts, each step for a cause read in the one before it.
Layouts A and B placed each new cell at the centre of its nets and moved it to the nearest free
site: 176 cells of the small patch and 450 of the full one went more than 12 rows, up to 258 and
420 um. From layout C on, a global placement of the new cells alone, with the release's cells
fixed, spreads them first, and only 14 cells go that far. Layouts A to D let the repair on the
routes place release cells again, which the frozen placement forbids; from layout E on every
release cell stays locked to the end.

.. table:: Layouts of the patch stage (func, slow corner, after the repair on the routes)

   ====== ================ ============================================== ========= ========== =========
   Layout Patch            Stage                                          Setup     TNS        Hold
   ====== ================ ============================================== ========= ========== =========
   A      prior link       centres, no repair before routing              -3.37 ns  -32.89 ns  +0.10 ns
   B      prior link       centres, repair before routing                 +0.17 ns  0.00       +0.10 ns
   B'     full             as B                                           -1.65 ns  -286.05 ns +0.10 ns
   C      full             as B, release cells not held from sizing       -1.29 ns  -288.39 ns +0.10 ns
   D      full             global placement of the new cells              -0.73 ns  -108.47 ns +0.10 ns
   E      full             as D, release cells locked to the end, repair  -0.70 ns  -64.67 ns  +0.10 ns
                           before routing to +0.40 ns
   F      full             as E, release drivers of touched nets sized    -0.68 ns  -76.50 ns  +0.10 ns
   G      prior link       as E (the committed stage)                     0.00 ns   0.00       +0.10 ns
   H      full, committed  as E                                           -1.56 ns  -226.37 ns +0.10 ns
   ====== ================ ============================================== ========= ========== =========

Every layout routed with no router fault and no antenna violation. In layouts E and F the worst
path runs from the labeler's ``current_known`` register to the region-table address register
through release cells only, 9.91 ns of logic, where a release net rerouted round the new cells
now loads an inverter with 0.20 pF (0.49 ns). The stage's repair kept -0.70 ns and stopped with
the clocks that miss out of its reach. The stage committed is that of layout E; layout F's sizing
of release cells was not kept. Layouts B' to F used the patch before the two fixes of section 3.
With them (layout H) the worst path runs from the station's read pointer into the labeler's cache
register through 28 new cells of the step's logic, and setup misses by 1.56 ns.

.. figure:: ../doc/img/eco_patch_layout.png
   :width: 560

   Placement of layout H around the labeler and the station, drawn by ``scripts/patch_plot.py``
   from the start and patched DEFs: release cells in grey, the 2,491 cells that the patch stage
   added in red (fillers aside). No release cell moved.

The whole flow was also tried on the patched RTL, in a scratch build with release 1.1's scripts
and settings. Placement and the tree gave +0.05 ns (release 1.1: +0.14 ns), routing -0.65 ns,
and then the routing stage's repair of slew and load on the routes stopped the layout tool with
its internal error at ``buf/sites.rs`` in the first round, before any round had been undone. That
build went no further.

5 Outcome
=========

Release 1.2 was not built. The prior link alone routes with the release's cells locked at 0.00 ns,
under the ECO's goal of +0.10 ns, and leaves the failing case losing pixels; the change that
removes the loss misses setup by 0.70 to 1.56 ns as an ECO on the frozen placement, the
committed patch by 1.56 ns. Its logic lies in the labeler's single-cycle step, which synthesis
already misses by 2.44 ns on the committed patch (1.70 ns on release 1.1) and which the release's
own placement and repair close, so the change needs a release through the whole flow, where the layout tool's repair on the
routes must first get past its internal error. The patch, its cases and faults, the patch stage and the ECO configuration are
committed, and CI runs the patched bench. Gate-level simulation, equivalence, DRC, LVS and the
frozen check were not run on any ECO layout.
