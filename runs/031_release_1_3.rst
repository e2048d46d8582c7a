.. ---------------------------------------------------------------
.. 031_release_1_3.rst  Release 1.3 built and signed off
.. ---------------------------------------------------------------

=====================================
Run 31: release 1.3, the mended RTL
=====================================

Release 1.3 carries the mends of the record port, the soft reset, the frame end, the overflow
count, the labeler's holds on alternating teeth and the tail term in its RTL, and is laid out
through the whole flow with the settings that run 30 found. A clean clone of commit 825d977
beside the lock folder, with an empty build folder, ran ``make finish`` from 05:08 to 05:26 UTC.
The clone was then brought to commit b4f326c, which changes documents only, so every stage kept
its inputs, and ran from 05:29 UTC ``make signoff SIGNOFF_FLAGS=--record OWN_CHECKS="bus-plan
handoff-check handoff-reports"``, with ``make -k checks floorplan-check`` beside it, which are
the other own checks of ``make signoff``. Other jobs shared the machine (15 cores): CI at
commit b4f326c and the dense-field study of specification section 9.1.

1 Layout
========

The stages repeated try h of run 30 exactly (the same figures at every stage).

.. table:: Stage figures, slow corner, the flow's own extraction after routing

   ============ ============ ============ =============================================
   Stage        Setup (ns)   Hold (ns)    Note
   ============ ============ ============ =============================================
   synthesis    -2.44        n/a          1,079 failing endpoints, 50,454 logic cells
   clock tree   +0.14        n/a          placement parasitics
   routing      +0.10        +0.08        overflow of the first global route 1,241
   routed eco   +0.21        +0.08        0 router faults, 0 antenna nets
   ============ ============ ============ =============================================

The final layout has 71,958 placed cells and 1,208,476 um2 of standard cells, 56.29% of the core
with the macros. Of those cells 24,400 come from synthesis, 9,469 are scan flops, 16,352 were
remapped and 11,842 added by repair, 3,080 are hold cells, 2,699 build the clock tree and 224 are
the late-clock delay cells of the region table's write data.

2 Sign-off
==========

The sign-off command's lines for the checks that failed and for some that passed::

   FAIL  electrical   17 of 19 items passed, 211 s
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst _054234_/Y 301.9 fF
                (at most 300), load_slew73676/X 301.7 fF (at most 300)
   FAIL  slack        41 of 42 items passed, 218 s
           fail setup/func/slow_1p08V_125C: -0.024335 ns (at least 0),
                u_core.u_region_path.u_labeler.op_kind[0]$_DFFE_PN0P_/Q to
                u_core.u_region_path.u_labeler.cache[60]$_DFF_PN0_/D; 1 of 19726 endpoints miss
   PASS  clocks       16 of 16 items passed, 319 s
           note: 2840 listed registers are not held to the mean arrival
   PASS  crossings    15 of 15 items passed, 110 s
   PASS  gatesim      24 of 24 items passed, 714 s
   PASS  rtl          7 of 7 items passed, 2540 s
   PASS  lvs          25 of 25 items passed, 2701 s
   FAIL  drc          3 of 4 items passed, 2900 s
           fail rule/M2Fil.h: 1 of 'Min. Metal2 and Metal2:filler coverage ratio for any
                800.0 x 800.0 um2 chip area [%]: 25.00' at (2800.00, 1200.00) in minivet
   FAIL  goals        9 of 13 items passed, 0 s
           fail setup_slack_ns: -0.024335 (at least 0.1)
           fail utilisation_pct: 56.292 (at most 53) [open: ...]
           fail cell_area_um2: 1.2085e+06 (at most 9.72e+05) [open: ...]
           fail placed_cells: 71958 (at most 65000) [open: ...]
   PASS  faults       32 of 32 items passed, 245 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL minivet (not signed off): 26 passed; failed: drc, slack, electrical, goals;
   not applicable: frozen, rebuilt, levels, record

The other 26 checks passed, among them bench 17 of 17, coverage (98.5% of lines, 97.3% of
branches), mutants (26 of 30 and 14 of 20), faults 32 of 32, gatesim 24 of 24, equiv 6 of 6,
rtl 7 of 7, lvs 25 of 25, crossings 15 of 15, clocks 16 of 16, power (69.84 mW on the workload,
19.52 mW in the clock network) and ir (0.56% on the worst rail). Hold is met by +0.086 ns at the
fast corner and setup in shift by +0.835 ns.

The slack check fails on one endpoint by 24 ps, a path from the labeler's operation register
through the high-fanout select of the entry cache into ``cache[60]``, on which the flow's own
extraction read +0.21 ns. The electrical check fails on two drivers whose loads the sign-off
extraction reads 1.7 and 1.9 fF over their 300 fF limit, which the flow read under it. Neither
can be listed as pending. On try h's routes, the routed repair stage with its setup margin raised
from 0.20 to 0.35 ns, and again with 0.45 ns and a first round of slew and load repair at a 3%
margin, each stopped the layout tool with its internal error (tools/README.rst, section 4). A scripted swap of the four drivers on the
routed database (a larger buffer and inverter on the cache path, larger drivers on the two
loads), with only their nets routed again, read -0.74 ns and, with smaller swaps that kept every
cell in place, -0.26 ns in the flow's own extraction, because the nets routed again came out
longer, so it was not taken into the flow.

The density marker lies in the 800 um window over the two region-table memories, which the
Metal2 fill leaves free, and channel B between them; run 29's layout passed the same rule. It was
found in this run and not worked on.

3 Own checks
============

.. table:: Own checks of run 31

   ====================================== ===============================================================
   Check                                  Result
   ====================================== ===============================================================
   equivalence, RTL to synthesized        EQUIVALENT in 80 s
   equivalence, synthesized to placed     EQUIVALENT in 2 s, 14 lockup latches bypassed
   reset check, RTL and netlist           pass, 0 unknown outputs in 5,010 samples each
   scan check                             pass, 8 chains of 1,183 and 1,184 flops
   floorplan and scan check               OPEN on its listed miss, 54.6% of the core after placement
                                          against 53 +- 0.5%
   bus plan                               20 of 20 buses
   hand-off check                         16 of 16
   hand-off reports                       written; the summary repeats the sign-off slack
   ====================================== ===============================================================

4 Outcome
=========

Release 1.3 is not signed off. Its RTL mends pass every bench run on the RTL and on both
netlists, every own check passes but the floorplan check's listed miss, and the layout misses
setup by 24 ps on one endpoint, the load limit by under 2 fF on two pins, and one Metal2 density
window. ``runs/signoff.csv`` holds this run's figures for ``minivet``. CI at commit b4f326c
(``make ci`` with an empty HOME and its own build folder, 12 minutes beside this run) passed every
step, the floorplan check ending OPEN on its listed miss.
