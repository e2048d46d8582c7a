.. ---------------------------------------------------------------
.. 029_release_1_2.rst  Release 1.2: the tail-term ECO signed off
.. ---------------------------------------------------------------

=========================================
Run 29: release 1.2, the tail-term ECO
=========================================

Release 1.2 is release 1.1 with the tail-term fix of design review finding 8.6 taken into its
final database as a functional ECO (specification sections 3.2 and 9.7). A clean clone of commit
996ffdf beside the lock folder, with an empty build folder, ran ``make signoff
SIGNOFF_FLAGS=--record`` from 12:07 to 16:25 UTC: release 1.1 from the RTL to the sealed and
filled GDS and its sign-off, the project's own checks on it, then the ECO stages on release 1.1's
final database and the sign-off of ``signoff/minivet_eco1.toml``, with coverage and mutants on
the bench without the listed misses, and the own checks on the ECO database. Other runs shared
the machine (15 cores): the CI run and the equivalence runs of section 6.

1 The fault and its case
========================

A merge joined in a cycle without a column, right after a scan run ends, took that run's
provisional peak term a second time and could clear a record's blend flag. The fix takes the
tail term only with a column (``eco/rtl.patch``: ``tail_here`` gains ``col_valid``). The bench
case ``merge_tail`` runs first in the bench run of ``reuse``, so that the labeler's gaps fall as
in the random field that found the fault.

.. table:: ``merge_tail``

   =================================== ============================================================
   Design                              Result
   =================================== ============================================================
   release 1.1 RTL                     FAIL: one record's blend flag clear (run 27)
   release 1.2 RTL                     pass (sign-off bench, run ``merge_tail,reuse,...``)
   release 1.2 synthesized netlist     pass (sign-off gatesim, ``synth/``)
   release 1.2 routed netlist          pass (sign-off gatesim, ``final/``)
   =================================== ============================================================

The planted fault ``tail_in_idle_cycle`` takes the fix out again, and the bench catches it (faults
27 of 27).

2 The patch
===========

The patch stage (``make eco-logic``, ``scripts/eco_patch.py``) simulates the netlist of release
1.1's final database and the netlist synthesized from the patched RTL on 4,096 random vectors and
finds 7 endpoints with other values, all in the labeler's cache entry. Two forms were tried on it.

.. table:: Patch forms

   ============================ ================================= ===================================
   Figure                       Cone copy (``cone``)              Single gate (``single-gate``,
                                                                  committed)
   ============================ ================================= ===================================
   endpoints with other logic   7                                 7
   cells added                  330 copied, 750 after layout      1
   cells removed                37                                0
   nets rerouted                1,758                             3
   TopMetal1                    29 nets changed                   unchanged
   func setup, slow corner      -0.64 ns                          +0.184 ns (sign-off)
   ============================ ================================= ===================================

The cone copy brings in the labeler step's logic as synthesis rebuilt it around the new term;
its figures come from a layout of the patch stage before the stage's fixes below, and miss the
ECO bounds many times over. The single-gate form tries each of the 5,847 nets in the fanin of
the 7 endpoints with four two-input gates and every other net as second input, keeps the
choices whose simulation matches the new netlist at every endpoint, and takes the one with most
setup slack on its paths (``build/minivet_eco1/patch/gate_choices.rpt``):

::

    net          signal       kind   slack_n arrival_n arrival_g  score
    _002365_     _001809_     n|~g     0.813     6.889     3.981  0.813
    _002365_     net32108     n|~g     0.813     6.889     4.293  0.813
    net40491     _001809_     n|~g     3.305     4.024     3.981  3.305
    net40491     net32108     n|~g     3.305     4.024     4.293  3.036
    chosen: n|~g on net40491 with _001809_, score 3.305 ns

``_001809_`` is the column-valid term. The gate is an ``sg13g2_nand2b_1`` (``eco1_cell_1``) in a
free site beside the loads of ``net40491``, with every release cell locked. The router joined its
three nets on Metal2 to Metal5 (TopMetal1 given no guide capacity) with no router fault and no antenna violation, and the repair on
the routes was not needed, since the patch's paths kept their margins. Three behaviours of the
layout tool shaped the stage (``tools/README.rst``, section 4).

.. figure:: ../doc/img/eco_cells.png
   :width: 420

   The labeler around ``eco1_cell_1``, drawn from release 1.2's final DEF by ``make
   eco-picture`` (``flow/eco_picture.tcl``, run 29's build): the yellow frame marks the gate, and
   the nets that it touches are highlighted.

3 Bounds and frozen figures
===========================

The bounds of specification section 9.7 stand in ``signoff/minivet_eco1.toml`` as goals, and the
``[frozen]`` items compare release 1.2's final DEF with release 1.1's. Both checks passed:

::

    PASS  frozen       8 of 8 items passed
            ports, pins, pin_order, outline, placement, clock_tree,
            layer/TopMetal1, layer/TopMetal2: 0 changes each
    PASS  goals        15 of 15 items passed
            cells_added 1 (at most 3), cells_removed 0 (at most 0),
            cells_moved 0 (at most 0), nets_rerouted 3 (at most 5),
            setup_slack_ns 0.18449 (at least 0.1), hold_slack_ns 0.099794 (at least 0),
            power_mw 66.865 (at most 74), clock_power_mw 16.799 (at most 23),
            bench_max_record_latency_max 66 (at most 80)

The three rerouted nets are the gated net ``net40491``, the gate's output ``eco1_net_1`` and the
column-valid net ``_001809_`` (``build/minivet_eco1/patch/touched_nets.txt``). The sign-off also
counted 0 resized cells and 0 router violations.

4 Timing and power, before and after
====================================

.. table:: Release 1.1 and release 1.2, sign-off figures of run 29

   ================================= ============== ==============
   Figure                            Release 1.1    Release 1.2
   ================================= ============== ==============
   func setup, slow corner           +0.184513 ns   +0.184492 ns
   func hold, fast corner            +0.099794 ns   +0.099794 ns
   shift setup, slow corner          +1.340966 ns   +1.340874 ns
   power on the workload             66.8645 mW     66.8646 mW
   clock network power               16.7992 mW     16.7993 mW
   placed cells                      66,799         66,800
   standard-cell area                1,145,708 um2  1,145,717 um2
   wire length                       4,343,302 um   4,343,493 um
   vias                              533,264        533,276
   IR drop, worst rail               0.49%          0.49%
   ================================= ============== ==============

The worst paths through the new gate, from OpenSTA on release 1.2's final netlist with the sign-off
run's parasitics and constraints of mode func:

::

    setup, slow corner: slack +3.080 ns
      u_labeler.tail_pending/Q -> remap41486 (inv) -> eco1_cell_1/Y (nand2b, 0.249 ns)
      -> remap41487 (or2) -> ... 36 cells ... -> u_region_table.wdata_q[102]/D
    hold, fast corner: slack +0.846 ns
      u_station.count[0]/Q -> _040105_ (or2) -> eco1_cell_1/Y (0.069 ns)
      -> remap41487 -> _043853_ -> _043854_ -> _077069_ -> _077072_ -> u_labeler.cache_dirty/D

The gate adds 0.25 ns to a path that had more than 3 ns to spare; the chip's worst paths are
release 1.1's and did not change.

5 Sign-off
==========

::

    release 1.1, signoff/minivet.toml (clean build of commit 996ffdf)
    OPEN  goals        10 of 13 items passed
            fail utilisation_pct: 55.417 (at most 53) [open: ...]
            fail cell_area_um2: 1.1457e+06 (at most 9.72e+05) [open: ...]
            fail placed_cells: 66799 (at most 65000) [open: ...]
    SIGNOFF OPEN minivet (not signed off): 29 passed; open: goals;
      not applicable: frozen, rebuilt, levels, record

    release 1.2, signoff/minivet_eco1.toml
    OPEN  bench        15 of 17 items passed        (alternation_linked, alternation_unlinked)
    OPEN  coverage     1 of 2 items passed          (stops on the failing run)
    OPEN  mutants      0 of 1 items passed          (stops on the failing run)
    PASS  equiv        6 of 6 items passed
    PASS  frozen       8 of 8 items passed
    OPEN  gatesim      20 of 24 items passed        (the two cases on synth/ and final/)
    PASS  rtl          7 of 7 items passed
    PASS  lvs          25 of 25 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        15 of 15 items passed
    PASS  faults       27 of 27 items passed
    SIGNOFF OPEN minivet_eco1 (not signed off): 27 passed; open: bench, coverage,
      mutants, gatesim; not applicable: rebuilt, levels, record

Every open item of release 1.2 is one of the eight rows of ``signoff/pending`` for the two listed
misses, which lose 997 and 671 pixels (specification section 9.2). ``--record`` wrote 19 figures
of release 1.2 to ``runs/signoff.csv`` and left release 1.1's 19 unchanged.

Coverage and mutants need every bench run to pass, so ``make eco-judged`` judges them on the
bench without the two listed-miss runs. In the release run it failed, because the pending rows
of coverage and mutants applied to it too and nothing failed under them ("remove the row").
Commit aaf29f5 gives the judged run a configuration of its own name
(``signoff/minivet_eco1_judged.toml``, which includes the ECO's), and ``make eco-judged`` then ran
on the release run's build:

::

    signoff 1.6d: minivet_eco1_judged (block, ihp-sg13g2)
    PASS  coverage     3 of 3 items passed      lines 97.764% (1574 of 1610), branches 96.785%
    PASS  mutants      2 of 2 items passed      all 26 of 30, control 14 of 20, 1 more
                                                proved equivalent in each
    SIGNOFF PARTIAL minivet_eco1_judged (not signed off): 2 passed

The ten survivors are the mutants of release 1.1 that specification section 10 gives (two
labeler lines one lower, for the patch).

6 Own checks
============

The own checks on release 1.2's database, run by ``make signoff`` itself, all passed: the proof
of the patched RTL against its synthesized netlist (80 s) and of that netlist against the final
one (4 s, 17 lockup latches bypassed), the four-state reset check on the RTL and the final netlist
(5,010 samples, 0 unknown), the scan check of 8 chains with 0 mismatches, the bus plan (20 of 20),
the floorplan and scan check and the hand-off check (16 of 16 on the views of release 1.2).

On release 1.1's database the proof of the RTL against the synthesized netlist ended undecided
(``INCONCLUSIVE``, exit 2, after 1,043 s), and ``make`` then skipped the reset and scan checks
behind it. The bus plan (20 of 20) and the hand-off check (16 of 16) passed. Commits f6334f4 and
6b3ea83 make the equivalence check run both of its proofs and the own checks run on after a
failing one, and ``make -k checks`` at commit 14a3db7 on the same build then gave: RTL proof
undecided again (1,073 s), the synthesized against the placed netlist proved (2 s), the reset
check passed on the RTL and the netlist and the scan check passed with 0 mismatches in 8 chains.
The same RTL proof of the same netlist had passed in runs 14, 15, 25 and 28 on earlier machines,
and passed once on this machine in eleven tries ("Minivet-SDP flow tools", section 4), so release 1.1's own
RTL proof is open on this machine; the sign-off command's ``equiv`` and ``rtl`` checks of release
1.1 passed in this run.

7 Outcome
=========

Release 1.2 is signed off as the issue asks it: SIGNOFF OPEN with only the rows of its two listed
misses, every other check passed, ``merge_tail`` failing on release 1.1 and passing on the ECO's
RTL, synthesized and routed netlists, one gate, three nets, no moved or removed cell and no change
to the frozen layers. Release 1.1 stays OPEN on exactly its three area goals.

Open: the two listed misses; release 1.1's own RTL proof on this machine; ``make signoff``
exited 2 in this run, for that proof and for the judged run's pending rows, which commit aaf29f5
mends. The whole run took 4 h 17 min with other runs on the machine: release 1.1's build 21
minutes, its sign-off 74, its own checks about 20, the ECO stages 25, the ECO's sign-off 95
and its own checks about 18.
