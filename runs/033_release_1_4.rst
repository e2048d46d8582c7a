.. ---------------------------------------------------------------
.. 033_release_1_4.rst  Release 1.4 built and signed off
.. ---------------------------------------------------------------

=====================================================
Run 33: release 1.4, release 1.3 with the close stage
=====================================================

Release 1.4 is release 1.3's RTL, constraints and flow settings with the two changes that run 32
found: the stage ``close`` after the routed repair (five drivers resized, one of them moved) and
the Metal2 fill of the free area. A clean clone of commit 6b22845, with an empty build folder,
ran ``make finish`` from 07:58 to 08:12 UTC. The clone was then brought to commit bc3f05b, which
changes ``tools/README.rst`` only, so every stage kept its inputs, and ran from 08:12 UTC ``make
signoff SIGNOFF_FLAGS=--record OWN_CHECKS="bus-plan handoff-check handoff-reports"``, with ``make
-k checks floorplan-check`` beside it, which are the other own checks of ``make signoff``. The
sign-off command ended at 08:56 UTC. CI at commit bc3f05b and the density try of run 32 shared the
machine (15 cores).

1 Layout
========

Every stage up to the routed repair wrote the same database as run 31 (the DEF of the routed
repair stage is byte for byte run 31's), and the close stage wrote the same database as try b of
run 32.

.. table:: Stage figures, slow corner, the flow's own extraction after routing

   ============ ============ ============ ==============================================
   Stage        Setup (ns)   Hold (ns)    Note
   ============ ============ ============ ==============================================
   synthesis    -2.44        n/a          1,079 failing endpoints, 50,454 logic cells
   clock tree   +0.14        +0.05        placement parasitics
   routing      +0.10        +0.08        as run 31
   routed eco   +0.21        +0.08        as run 31
   close        +0.18        +0.08        8 nets routed again, 0 router violations,
                                          0 antenna nets, 21 s
   ============ ============ ============ ==============================================

The final layout has 71,959 placed cells (one antenna diode more than run 31) and 1,208,508 um2
of standard cells, 56.29% of the core with the macros.

2 Sign-off
==========

The sign-off command's lines for the checks that decide the verdict and for some others::

   PASS  electrical   19 of 19 items passed, 174 s
   PASS  slack        42 of 42 items passed, 180 s
   PASS  clocks       16 of 16 items passed, 286 s
   PASS  gatesim      24 of 24 items passed, 521 s
   PASS  power        5 of 5 items passed, 550 s
   PASS  mutants      2 of 2 items passed, 1164 s
   PASS  rtl          7 of 7 items passed, 1844 s
   PASS  lvs          25 of 25 items passed, 2192 s
   PASS  drc          3 of 3 items passed, 2322 s
   OPEN  goals        10 of 13 items passed, 0 s
           fail utilisation_pct: 56.293 (at most 53) [open: ...]
           fail cell_area_um2: 1.2085e+06 (at most 9.72e+05) [open: ...]
           fail placed_cells: 71959 (at most 65000) [open: ...]
   PASS  faults       32 of 32 items passed, 230 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN minivet (not signed off): 29 passed; open: goals; not applicable: frozen,
   rebuilt, levels, record

Setup at the slow corner is +0.136 ns in func (``read_pointer`` to ``wdata_q[118]``) and +0.831
ns in shift; hold is +0.086 ns at the fast corner. The goal of +0.10 ns setup passes. Every
other check passed: bench 17 of 17, coverage (98.5% of lines, 97.3% of branches), mutants (26 of
30 and 14 of 20), equiv 6 of 6, crossings 15 of 15, power 69.84 mW on the workload with 19.53 mW
in the clock network, ir 0.56% (6.70 mV) on VSS, routing with 0 router violations and 4.99 m of
wire, clocks with a port skew of 0.914 ns in shift and a clock slew of 114 ps.

3 Own checks
============

.. table:: Own checks of run 33

   ====================================== ===============================================================
   Check                                  Result
   ====================================== ===============================================================
   equivalence, RTL to synthesized        EQUIVALENT in 56 s
   equivalence, synthesized to placed     EQUIVALENT in 1 s, 14 lockup latches bypassed
   reset check, RTL and netlist           pass, 0 unknown outputs in 5,010 samples each
   scan check                             pass, 8 chains of 1,183 and 1,184 flops
   floorplan and scan check               OPEN on its listed miss in ``signoff/pending``, 54.6% of
                                          the core after placement against 53 +- 0.5%
   bus plan                               20 of 20 buses
   hand-off check                         16 of 16
   hand-off reports                       written; the summary repeats the sign-off slack
   ====================================== ===============================================================

4 Outcome
=========

Release 1.4 closes the slack, electrical and drc checks and the setup goal that release 1.3
missed. It is not signed off: the verdict is SIGNOFF OPEN on the three area goals that
``signoff/pending`` lists (56.29% utilization against 53%, 1,208,508 um2 of standard cells
against 972,000, 71,959 placed cells against 65,000), and the floorplan check is open on its
listed utilization. ``runs/signoff.csv`` holds this run's figures for ``minivet``. CI at commit
bc3f05b (``make ci CI_THREADS=4`` with an empty HOME and its own build folder, 08:19 to 08:29 UTC
beside this run) passed every step, the floorplan check ending OPEN on its listed miss.
