.. ---------------------------------------------------------------
.. 015_release.rst  Release run of the signed-off chip
.. ---------------------------------------------------------------

================================
Run 15: release run, Release 1.0
================================

Commit ffd3e35 was cloned beside the lock folder into an empty build folder and built with
``make signoff SIGNOFF_FLAGS=--release``. It differs from the commit of run 14 in the GatPoly
fill of ``scripts/fill_activ.py``, the figures of run 14 in ``runs/signoff.csv`` and documents.
The flow gave a final DEF byte for byte equal to that of run 14, and the final stage laid 83,596
GatPoly fill squares (1.207 mm2, 10.4% of the die) over the Activ fill. The flow took 26
minutes on 15 cores and the sign-off command 94.

1 Verdict
=========

The sign-off command passed every check as a release::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        5 of 5 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          25 of 25 items passed
    PASS  drc          3 of 3 items passed
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: not counted: 1087 markers inside black boxes, where a bond pad meets its I/O cell
    PASS  goals        6 of 6 items passed
    PASS  faults       25 of 25 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS minivet: 31 passed; not applicable: frozen, rebuilt, levels

The lines of structure, crossings, equiv, placement, macros, grid, antenna, parasitics, corners,
sdc, constrained and exceptions, all passed, are left out above. The density deck measured
25.10% of GatPoly (at least 15%) and 40.91% of Activ (35% to 55%) over the die.

2 Figures
=========

The record check compared the run's main figures with those of run 14 and passed all 21. The
figures are listed below.

.. table:: Figures of run 15

   ================================== ========================================================
   Figure                             Value
   ================================== ========================================================
   Setup slack, func, slow            +0.132 ns, ``u_labeler.upper_label[4]`` to
                                      ``u_region_table.wdata_q[19]``
   Setup slack, shift, slow           +1.532 ns, ``rec_clk`` output
   Hold slack, worst                  +0.099 ns, fast, ``u_record_out.free_label[5]`` to
                                      ``u_queue.count[4]`` (scan input)
   Static IR drop, VDD and VSS        0.61%, 0.66%
   Power, workload, typical           81.95 mW
   Logic cells, cell area             48,828, 1.242 mm2
   Utilization after routing          56.8%
   Record latency on the RTL          52 cycles, 64 in the last searched row
   Coverage, lines and branches       96.8%, 95.5%
   Mutants caught                     26 of 30, 14 of 20 in control logic
   ================================== ========================================================

3 Own checks and hand-off
=========================

The own checks that ``make signoff`` runs after the command passed, and ``make signoff`` ended
with exit 0 after 123 minutes::

    equiv rtl_synth: exit 0 after 112 s         (RTL against the synthesized netlist)
    equiv synth_layout: exit 0 after 1 s        (synthesized against the placed netlist)
    reset check: rtl passed
    reset check: netlist passed
    scan check: 8 chains, lengths 1136, 1136, 1136, 1136, 1136, 1136, 1136, 1136
    scan check: PASS                            (0 mismatches in every chain)
    bus plan: 20 of 20 buses match on routed DEF build/minivet/final/minivet.def
    handoff-check: 16 passed, 0 failed

``make handoff`` then wrote the views and reports in 44 s. Its summary names the sign-off run with
the verdict PASS. Its port and clock reports equal those of run 14, and its drop and power report
differs only in the verdict and the GDS that it names.

4 Not checked
=============

The kit's extra rule deck is left out of a release of over 10,000 cells. Timing with crosstalk
and a board-level simulation were not run. The power and drop rest on one simulated workload at
the typical corner.
