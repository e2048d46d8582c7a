.. ---------------------------------------------------------------
.. 008_clean_signoff.rst  Whole sign-off of the filled and sealed chip
.. ---------------------------------------------------------------

=================================================
Run 8: make signoff from a clean checkout, fixed
=================================================

Commit 5c65a11 was cloned into an empty folder and built with ``make signoff
SIGNOFF_FLAGS=--record``, as in run 7. It holds the fixes for every item that run 7 failed or
left open, except the two record latency cases of requirement 5. The clock tree and routing
stages gave the same database as in runs 6 and 7, and the routed repair stage then added the
shift clock branches and routed the TopMetal1 fault again. The run took 103.4 minutes on 15
cores: 17 for the flow (13 of them for the GDS and its fill), 85 for the sign-off command, 81 of
them in the rule decks, and 2 for the own checks.

Fixes
=====

.. list-table:: Items of run 7 and their fixes
   :header-rows: 1

   * - Item of run 7
     - Fix
     - Result in this run
   * - port_skew/shift/slow/clk, 1.75 ns against 1.2
     - The clk inputs of the pixel and record clock muxes take a buffer branch of their own from the clk pad, ending in a ``sg13g2_dlygate4sd2_1``, added in the routed repair stage (``flow/eco.tcl``)
     - 0.71 ns at the slow corner, 0.46 typical, 0.33 fast
   * - rules/Metal_Spacing/TopMetal1 and DRC TM1.b on ``net7125``
     - The second routing pass of that stage puts an obstruction 3 um around each TopMetal1 fault of the router while it routes the faulty nets again
     - router faults 0, routing 6 of 6, no TM1.b marker
   * - DRC M1Fil.h to M5Fil.h, six 800 um windows under 25%
     - An own Metal1 to Metal5 fill (``scripts/fill_metal.py``, 2 um and 1 um squares at 0.5 um spacing, over the memories on Metal5 only) replaces the kit's coarse pattern, whose TopMetal fill stays
     - 0 density markers. On the layout of run 6 with this fill, an own script read 30% on Metal2 in the worst of five sampled 800 um windows, where the kit's fill had left 22%
   * - mutants/all, 25 of 30
     - The testbench run ``capture`` finishes a record on clk in capture mode, which catches the record clock mux input stuck high
     - 26 of 30, 17 of 20 in control logic
   * - pending rows for the reset crossing and the bus plan
     - Rows taken out. The bus plan lets every bus use TopMetal1 between the core straps
     - crossings 12 of 12, bus plan 20 of 20

Trials before this run
======================

The port skew in shift was first mended in the clock tree stage, by the same clock branches
built right after the tree. That moved every later stage, and the labeler's writes into the
region table, which had closed at +0.012 ns in run 6, missed again. The trials below were each
checked with ``signoff run --only slack`` (and ``clocks`` where shown) on their routed DEF.

.. table:: Trials on the shift clock branches and the region-table writes

   ============================================= ============== ========== ===================
   Trial                                         Setup, func    Endpoints  Shift port skew
   ============================================= ============== ========== ===================
   Branches built in the clock tree stage        -0.261 ns      9          pass
   Same, repair on routes for any gain           -0.369 ns      44         not run
   Same, scan_en bounded to 40 ns in the flow    -0.331 ns      3          not run
   Same, repair aimed at +0.25 ns                -0.272 ns      49         not run
   Region-table clock behind a delay cell        -0.34 ns (*)   not run    not run
   Branches added in the routed repair stage     +0.012 ns      0          0.73 ns (**)
   Same, with a delay cell at each mux           +0.012 ns      0          0.71 ns
   ============================================= ============== ========== ===================

(*) The router's own figure. The later macro clock raised the hold need of the table inputs by
about as much as it gave their setup, and hold repair put 1.2 ns of delay cells on a data input
that also carried the critical setup path, so the trial was dropped unsigned. (**) Shift hold
then missed, as said below.

The router's own slack stays 0.2 to 0.3 ns more optimistic than sign-off's on these paths,
because sign-off's slow corner takes 12% more wire capacitance. Its repair on extracted routes
also makes no useful round, because its worst paths are the ``frame_irq`` output (-0.97 ns in
its view, +0.22 ns at sign-off, from the bond pad's 1.6 pF that its extraction adds to the clk
port) and the ``scan_en`` tree. Neither was changed in this run.

The branches went into the routed repair stage instead, where they change no functional clock
and touch only their own nets. Without the delay cells the pixel pointer crossings missed shift
hold by 0.012 ns at the fast corner (15 endpoints).

Verdict
=======

The command ended in SIGNOFF PASS, with every check that applies passed::

    PASS  crossings    12 of 12 items passed
    PASS  routing      6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          25 of 25 items passed
    PASS  drc          3 of 3 items passed
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
          note: not counted: 1087 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    PASS  faults       17 of 17 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS minivet: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The worst slack of each mode over the three corners is listed below.

.. table:: Worst slack by mode

   ====== ========================================= =========================================
   Mode   Setup                                     Hold
   ====== ========================================= =========================================
   func   +0.012 ns, slow, labeler to ``u_rt_1``    +0.056 ns, fast, background history
   shift  +0.237 ns, slow, ``rec_clk`` output       +0.056 ns, fast, background history
   ====== ========================================= =========================================

The own checks that ``make signoff`` runs after the command passed again: both equivalence proofs
(60 s and 2 s), the four-state reset check on the RTL and the netlist (5,010 samples, none
unknown), and the scan shift through all eight chains with 0 mismatches. The bus plan check,
run by hand on the final DEF, matched all 20 buses.

Figures
=======

The figures of the run, as the command wrote them to ``runs/signoff.csv``, are listed below
with those of run 7.

.. table:: Figures of runs 7 and 8

   ============================== ================== ==================
   Figure                         Run 7              Run 8
   ============================== ================== ==================
   Setup slack, func, slow        +0.012 ns          +0.012 ns
   Hold slack, worst              +0.056 ns          +0.056 ns
   Port skew, shift, slow         1.75 ns            0.71 ns
   Static IR drop, VDD and VSS    0.48%, 0.60%       0.48%, 0.60%
   Power, workload, typical       69.5 mW            69.7 mW
   Cell area                      1.003 mm2          1.004 mm2
   Wire length                    3.450 m            3.456 m
   DRC markers counted            8                  0
   LVS items passed               25 of 25           25 of 25
   Mutants caught, all modules    25 of 30           26 of 30
   Lines and branches covered     98.2%, 96.5%       98.2%, 96.5%
   ============================== ================== ==================

Hand-off views
==============

``make handoff`` in the same folder then wrote the hand-off views from the final database in
41 s: the GDS, a LEF abstract, Liberty views and SPEF at the slow and fast corners, each corner
in a session of its own, the netlist and both SDC files. They were not read back by any check.

Not checked
===========

- The kit's extra rule deck was not run (``[decks] extra_rules = false``, as a release run does
  for over 10,000 cells).
- The fill's own spacing of 0.5 um between fill squares holds the rule of 0.42 um of the
  kit's full deck, which the main deck does not check; it rests on the script's construction.
- The two record latency cases of requirement 5 stay open in ``signoff/pending``.
