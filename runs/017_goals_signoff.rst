.. ---------------------------------------------------------------
.. 017_goals_signoff.rst  Sign-off with the release 1.1 goals
.. ---------------------------------------------------------------

=================================================
Run 17: sign-off of commit 91a25a1 with 1.1 goals
=================================================

Commit 91a25a1 was cloned beside the lock folder into an empty build folder and built with
``make signoff SIGNOFF_FLAGS=--record``. Its RTL, constraints and flow are those of release 1.0
(run 16 gives the reason), and it adds the release 1.1 goals, the three new cases in the
``reuse`` bench run, the planted fault ``slot_retired_by_root`` and the cell breakdown. The final
DEF is byte for byte that of a clean build of ffd3e35 (run 15). The whole run took 54 minutes on
15 cores: 10 for the flow, the rest for the sign-off command and the project's checks.

1 Verdict
=========

The sign-off command gave SIGNOFF OPEN: 29 checks passed, and the goals check is open with
exactly the five items that the pending list gives::

    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          25 of 25 items passed
    PASS  drc          3 of 3 items passed
    OPEN  goals        8 of 13 items passed
          fail utilisation_pct: 56.757 (at most 53)
          fail cell_area_um2: 1.2418e+06 (at most 9.72e+05)
          fail placed_cells: 76465 (at most 65000)
          fail power_mw: 81.954 (at most 74)
          fail clock_power_mw: 29.134 (at most 23)
    PASS  faults       26 of 26 items passed
    SIGNOFF OPEN minivet (not signed off): 29 passed; open: goals

The project's checks passed: both equivalence proofs, the reset check on the RTL and the netlist
(5,010 samples, none unknown), the scan check (8 chains of 1,136 flops, 0 mismatches), the bus
plan (20 of 20 buses on the final DEF) and the hand-off check (16 of 16). The record file
``runs/signoff.csv`` was written again with the same figures.

2 Figures
=========

The table gives the main figures, which equal those of run 15.

.. table:: Run 17 figures

   ================================ ==================
   Figure                           Value
   ================================ ==================
   func setup, slow corner          +0.132 ns
   hold, fast corner                +0.099 ns
   coverage, lines and branches     97.7%, 96.8%
   mutants, all and control         26 of 30, 14 of 20
   record latency, worst isolated   52 cycles
   standard cells, no fill          76,465
   standard-cell area               1,241,823 um2
   core utilization                 56.76%
   power on the workload            81.95 mW
   clock network power              29.13 mW
   ================================ ==================

A release run was not made: the release bars allow no open item, and five goals are open.
