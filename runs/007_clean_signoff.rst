.. ---------------------------------------------------------------
.. 007_clean_signoff.rst  make signoff from a clean checkout
.. ---------------------------------------------------------------

==========================================
Run 7: make signoff from a clean checkout
==========================================

Commit 23c55d7 was cloned into an empty folder and built with ``make signoff
SIGNOFF_FLAGS=--record``, which runs the flow from synthesis to the sealed and filled GDS, the
whole sign-off command in ``func`` and ``shift`` at the three corners, and the project's own
checks. The layout is that of run 6, since every stage is repeatable with its thread count
pinned: the routed repair stage gave the same slack (-1.20 ns in the router's own view) and the
same single router fault. The run took 105.5 minutes on 15 cores shared with other jobs: 27 for
the flow (21 of them for the GDS and its fill), 72 for the sign-off command and 6 for the own
checks. The kit's extra rule deck was left out, as a release run does for over 10,000 cells.

Verdict
=======

The command ended in SIGNOFF FAIL, with 24 checks passed::

    FAIL  crossings    12 of 13 items passed
          fail pending/reset/rst_n: nothing fails under the pending row ...: remove the row
    OPEN  clocks       15 of 16 items passed
          fail port_skew/shift/slow_1p08V_125C/clk: 1.7545 ns (at most 1.2) ... 153 of 3565 port registers over
    OPEN  routing      5 of 6 items passed
          fail rules/Metal_Spacing/TopMetal1: 1 ...: net7125 at 1815.380 1538.460 um
    OPEN  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught
    FAIL  drc          3 of 9 items passed
          fail rule/M1Fil.h: 1 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio
               for any 800.0 x 800.0 um2 chip area [%]: 25.00' at (2400.00, 800.00)
          fail rule/M2Fil.h ... M4Fil.h: 1 each at (2400.00, 1200.00)
          fail rule/M5Fil.h: 2 at (2400.00, 1200.00) and (2400.00, 1600.00)
          fail rule/TM1.b: 2 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 um' at (1815.38, 1538.46)
    PASS  lvs          25 of 25 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF FAIL minivet (not signed off): 24 passed; failed: crossings, drc; open: mutants, routing, clocks

The own checks that ``make signoff`` runs after the command all passed: both equivalence proofs
(64 s and 2 s), the four-state reset check on the RTL and the netlist, and the scan shift through
all eight chains (1048 to 1049 flops each, 256 or 257 bits compared per chain, 0 mismatches).

Figures
=======

The run wrote its figures to ``runs/signoff.csv`` (``--record``). The main ones are listed below.

.. table:: Figures of run 7

   ============================== ==================
   Figure                         Value
   ============================== ==================
   Setup slack, func, slow        +0.012 ns
   Hold slack, worst mode/corner  +0.056 ns
   Port skew, shift, slow         1.75 ns (limit 1.2)
   Static IR drop                 VDD 0.48%, VSS 0.60%
   Power, workload, typical       69.5 mW
   Cell area                      1.003 mm2
   Wire length                    3.45 m
   Die area                       11,628,100 um2
   Record latency (workload)      51 cycles
   DRC markers counted            8 (6 density windows, 2 TM1.b)
   LVS                            25 of 25 items
   ============================== ==================

Diagnosis
=========

- The reset crossing had been listed as pending until a layout with the synchronizer-aware scan
  stitch was checked. It passes now, so the pending row fails as obsolete.
- The density windows lie in the east half of the die, over the labeler, channel B and the
  region-table macros. The kit's metal fill places 1 um squares at a pitch of 2.5 to 3 um where
  its 3.5 um pattern does not fit, which leaves the standard-cell area between the macros at 15
  to 27% on Metal1 to Metal5. The macros themselves are at 37 to 49%.
- The TM1.b markers are the same-net notch on ``net7125`` that the router reported.
- Port skew in shift and the mutant score were known from run 6.

The fixes went into run 8: an own metal fill with finer squares after the kit's, an obstruction
around the TopMetal1 fault for the second routing pass of the ECO stage, clock branches for the
pixel and record muxes in shift, a capture-mode testbench run for the record clock mux, and the
pending rows taken out.
