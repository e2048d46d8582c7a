# Minivet-SDP

Minivet-SDP is a streak-mode star detector for the star trackers of agile satellites, built as a
full chip in IHP SG13G2 at 100 MHz. It takes the 12-bit pixel stream of a 2,048 x 2,048 star
camera, correlates every pixel along the streak that the gyro rate predicts, labels the connected
regions of the thresholded response and sends one 64-bit record for each region (flux, size,
blend flag and the streak-midpoint centroid in 1/16 pixel) on an 8-bit source-synchronous port.
The host sets the kernel and the threshold over SPI. The chip is one flat level, `minivet`, with
twelve SRAM macros, about 50,000 logic cells and a 72-pad ring.

<img src="doc/img/layout_routed.png" width="360" alt="Routed layout of minivet, run 35">

## Status

**The design is not signed off.** Run 35 built release 1.5 at commit b74d14d and gave SIGNOFF
OPEN: 29 checks passed, and the goals check is open on the three area goals that
`signoff/pending` lists. Slack, electrical, drc, lvs and the setup goal pass. Of the kit's rules
that the sign-off command leaves out on this chip, the TopMetal2 wide-line space passes and the
extra deck and recommended rules on windows of the GDS end OPEN, on the pad cells'
recommended rules that the known issues list (see below). The project calls the design signed
off only when one run gives SIGNOFF PASS and the project's own checks pass, and no release has
done so since release 1.0.

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.5, release 1.4 with the TopMetal2 gap and the Metal2 fill mended | b74d14d | 35 | SIGNOFF OPEN, on three area goals: not signed off |
| 1.4, release 1.3's RTL with the close stage and the Metal2 fill | bc3f05b | 33 | SIGNOFF OPEN, on three area goals: not signed off; its layout breaks the kit's fill and wide-line rules (run 34) |
| 1.3, the RTL mends of the record port, soft reset, frame end, overflow count, alternating teeth and tail term, laid out anew | b4f326c | 31 | SIGNOFF FAIL, with 26 checks passed and slack, electrical, drc and goals failed |
| 1.2, a functional ECO on release 1.1 | 996ffdf | 29 | SIGNOFF OPEN, on the eight rows of its two listed misses: not signed off |
| 1.1, the labeler's column step and storage clock gates | 14cb141 | 25, again 28 and 29 | SIGNOFF OPEN, on three area goals: not signed off |
| 1.0 | ffd3e35 | 15 | SIGNOFF PASS as a release |

Releases are named by commit, and each stays buildable from its commit. The ECO stages that made
release 1.2 (`eco/`, `scripts/eco_patch.py`, `scripts/eco_design.py`, `flow/patch.tcl`,
`flow/eco_config.mk`, `flow/eco_picture.tcl` and `signoff/minivet_eco1*.toml`) are not part of
the build any more; they run at commit c8f96af with `make signoff`.

Release 1.5 carries the RTL of release 1.3, with these mends:

- The record port counts a record as in the port until its last byte has left, also while the
  next one waits in the hand-off register, so STATUS.frame_done rises only after the frame's last
  record (case `done_after_last`). A soft reset lets the record on the port finish, starts no
  queued record, and counts the finished one in RECORD_COUNT (`reset_in_flow`, `reset_count`).
- The core side ends a frame once it sees `pix_fv` low through a three-flop synchronizer and has
  read every entry ahead of the frame end, so a pixel clock that stops right after the frame end
  no longer holds the last row's records and the interrupt (`frame_stop`, `fifo_stop`).
- OVERFLOW_COUNT loads on a synchronized copy of the drop signal, so the soft reset's assertion,
  which is not timed to `pix_clk`, cannot load part of the count. The reset crossing entry of the
  sign-off configuration names the reset synchronizers alone.
- The labeler keeps the link before the last one and puts a displaced cache entry into its upper
  entry, so alternating teeth lose no pixel (`alternating_teeth`, `bar_comb`,
  `alternation_linked`, `alternation_unlinked`; specification section 9.2), and the tail term is
  taken only with a column (`merge_tail`).

Each of these cases fails on release 1.1's RTL and passes on release 1.5's, and each mend has a
planted fault that the bench catches.

Its layout is release 1.3's through the routed repair, then:

- The stage `close` (`flow/close.tcl`, `flow/close_edits.tcl`) resizes five drivers of nets
  that cross the upper region-table memory and moves one of them, the cache select's buffer, to
  the side of its loads, so that the path from the labeler's operation register into the entry
  cache crosses the memory once instead of three times. Every other cell stays in place, and only
  the eight nets of these cells are routed again. The edits name cells of the layout that this
  flow builds, and the stage stops if one is missing or has another master.
- Metal2 takes its free area as fill, cut into pieces of at most 4.5 um (`scripts/fill_metal.py`),
  so that the 800 um window over the region-table memories reaches 33% coverage against the 25%
  minimum; the other metals keep their fill squares. Where the opening of the free area leaves a
  neck under the kit's fill width of 1.0 um or a gap under its fill space of 0.42 um, that part is
  cut out again, on the 5 nm drawing grid.
- The final stage moves one TopMetal2 line of each pair of the two supplies that lie 4 um apart,
  the inner ring line toward the core and the upper strap upward, with its TopVia2 arrays, to 6
  um from the other (`flow/top_metal2_gap.tcl`): the kit's recommended rule TM2.bR asks for 5.0 um
  beside a line wider than 5.0 um over a run of more than 50 um. It does so on the routed
  database, where only TopMetal2, which carries no signal, and the via arrays on the same
  TopMetal1 lines change; the power stage's grid keeps 4 um, since any change there gave another
  layout than the closed one (run 34).

Run 35 built release 1.5 with `make signoff SIGNOFF_FLAGS=--record` (runs/035_release_1_5.rst;
the faults were found and the mends tried in run 34, runs/034_layout_rules.rst, and run 33 made
release 1.4, runs/033_release_1_4.rst). Setup is +0.136 ns at the slow corner, hold +0.086 ns at
the fast corner, no pin is over its load or slew limit, and the sign-off command's DRC, density
rules included, is clean. The goals check is open on the area goals (56.29% utilization against 53%,
1,208,508 um2 of standard cells against 972,000, 71,959 placed cells against 65,000). Every other
check passed, and of the own checks both equivalence proofs (the RTL proof in 58 s), the reset
check, the scan check, the bus plan (20 of 20), the TopMetal2 wide-line check and the hand-off
check (16 of 16) passed; the floorplan check ended OPEN on its listed miss, and the kit's rules on
windows ended OPEN on the known issues below (36 of 36 windows, 1,139 markers of
seven rules, all of them the pad cells' recommended rules).

## Known issues

These are misses that the sign-off command does not show, listed in `known_issues` by the name
that the project's own checks give them, with their cause. They are not in `signoff/pending`.

- `minivet:drc:rule/Pad.fR_M2` to `Pad.fR_TM2`: 670 markers on Metal2 and 72, 72, 72, 72 and
  129 on Metal3 to TopMetal2 (run 35). The kit recommends 7.0 um of exit metal where a bond pad
  meets its I/O cell; the pad ring abuts the kit's bond pad to the kit's I/O cell, as the kit's
  cells are drawn. The sign-off command's drc notes these markers and does not count them.
- `minivet:drc:rule/Pad.d1R`: 52 markers (run 35), and 24 more inside the I/O cells. The kit
  recommends 11.2 um from a pad opening to Activ inside the chip; the I/O cell's Activ lies 8.14
  um from the opening of the bond pad abutted to it.

The TopMetal2 wide-line space (`minivet:drc:rule/TM2.bR`) and the Metal2 fill rules
(`M2Fil.a1`, `M2Fil.b`), which release 1.4 broke, are met in release 1.5 and are not known
issues.

Open and weak:

- The three area goals of the sign-off command and the floorplan check's utilization
  (`signoff/pending`): the scan flops alone take 601,844 um2 of the 972,000 um2 that 53% of the
  core leaves, and the repair of the labeler's one-cycle step adds 16,352 remapped cells.
- Requirement 5 in dense random fields (specification section 9.1): up to a foreground density
  of 0.30 no pixel is lost and every record leaves within 63 cycles of its closure pixel (997 fields); at 0.35 one field of 1,000
  loses pixels, and from 0.40 on requirement 5 is not met (29 of 1,000 fields lose pixels and 5
  more leave a record late), run 31's dense-field study on the RTL of releases 1.3 and 1.4.
- The close stage's edits are tied to one layout: any change upstream of it changes cell names,
  and the stage then stops until its edits are chosen again. It repeats the set-up and report
  blocks of the routed repair stage (the `duplicates` tool lists them).
- The flow's extraction reads nets over 25 fF 3 to 5% under sign-off's (run 32), since its layer
  factors were fitted on short nets; raising them made the routing stage's repair stop the layout
  tool with its internal error, so the flow keeps them.
- The layout tool's repair is sensitive at this design's margins: settings that should matter
  little moved routed setup by up to 0.6 ns in run 30, and raising the routed repair stage's
  margin stopped the tool with an internal error (tools/README.rst, section 4).
- The labeler's step is still one cycle: synthesis reports 1,079 failing endpoints at -2.44 ns,
  and the layout's repair has to close them. The labeler's registers lie above, between and below
  the two region-table memories, and its long nets cross them.
- The crossing check does not follow a reset's assertion into the registers that it clears, so
  the overflow count's synchronizer rests on reasoning (specification section 3.1); no simulation
  of the RTL can show the fault that it mends.
- Kernel lane 1's step gate drives a clock tree of 2.37 ns, and its registers end 1.3 ns after
  the core registers; the lane registers are listed as clocked apart for the port skew of shift,
  since their only port path there is `scan_en`.
- Ten mutants of the sign-off draw survive the bench (4 of 30 and 6 of 20, runs 31 and 33). The
  specification (section 10) gives a reason for each survivor of the earlier draws; these
  survivors were not checked against that list. `through_link` is written twice, in
  `rtl/column_station.sv` and `rtl/nms.sv`. The review of the labeler stages left one item open,
  a bound on the backlog of holds in front of a closure pixel (doc/design_review.rst, finding
  7.7).
- The kit's extra deck and recommended rules run on 36 windows of the GDS, not on the whole die
  (`make kit-drc`, 2 h 13 min in run 35 at 6 windows of one thread, beside the sign-off command and CI). There,
  Seal.n, which needs the whole passivation ring, is not judged, the density rules are left to the
  sign-off command, and markers inside the kit's own memory, pad, bond pad, corner and filler
  layouts are printed and not counted, as the sign-off command reads those as black boxes.
- The kit's main deck checks TM2.bR with shielding and finds no pair of two wide lines: it gave no
  marker on release 1.4, whose grid broke the rule 29 times. `scripts/check_top_metal2.py`
  (`make top-metal2-check`) checks that rule on the whole GDS instead.
- The TopMetal2 gap is made in the final stage, on the routed database; the databases of the
  power to close stages keep 4 um between the supplies' TopMetal2 lines.
- Timing with crosstalk and a board-level simulation were not run.
- The timing models of the record port, `rst_n` and the scan inputs carry the limits listed in
  doc/integration.rst, section 10.

## Targets and results

The table gives the specification's targets and the release goals against the figures of run 35
(commit b74d14d), from `make signoff SIGNOFF_FLAGS=--record` with `make kit-drc` beside it.

| Target | Specification | Release 1.5 (run 35) | Met |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C, mode func | 10 ns, slack >= 0 | +0.136 ns (station read pointer into the table's write data) | yes |
| Scan shift at 25 MHz, setup | slack >= 0 | +0.831 ns | yes |
| Hold, every corner, modes func and shift | slack >= 0 | +0.086 ns (fast corner) | yes |
| Slew and load limits | none over | none over, 19 of 19 electrical items | yes |
| Clocks, port-register skew | limits of the specification | 16 of 16 clock items, with the lane registers listed as clocked apart | yes |
| Clock domain crossings | every crossing has a listed scheme | 15 of 15 | yes |
| Sustained workload, 2048 x 16 strip at 90 MHz | 32,768 pixels, 0 overflows | 32,768, 0, on the RTL and both netlists | yes |
| Record latency, isolated records | 80 core cycles | 53 (workload), 66 last searched row | yes |
| Alternating teeth at a 90 MHz pixel clock (specification section 9.2) | no pixel lost | none lost, 24 to 101 teeth, the worst record after 53 cycles | yes |
| Record port, soft reset, frame end and RECORD_COUNT cases | the interface description | every case passes on the RTL and both netlists (gatesim 24 of 24) | yes |
| Static IR drop per rail | 3% | 0.56% worst rail (VSS, 6.70 mV) | yes |
| LVS | clean | 25 of 25 items | yes |
| DRC, main, back-end and density rules | clean | 3 of 3 items, 0 markers counted | yes |
| The kit's extra deck and recommended rules, on 36 windows (own check) | clean | no marker outside the known issues; 1,139 markers of the pad cells' recommended rules Pad.fR and Pad.d1R, listed | no, known issues |
| TopMetal2 wide-line space TM2.bR, whole GDS (own check) | 5.0 um beside a line over 5.0 um | no pair under 5.0 um; the supplies' lines are 6 um apart | yes |
| Cells | about 49,000 logic cells (sign-off limit 60,000 cells) | 50,454 logic cells after synthesis | yes |
| Die | square, at most 11,628,100 um2, seal ring, fill | 3,410 um a side, sealed and filled | yes |
| Bus plan on the final DEF | every bus | 20 of 20 | yes |
| Equivalence | RTL to synthesized to routed proved | both own proofs (the RTL proof in 58 s), and the sign-off command's equiv and rtl checks (6 of 6, 7 of 7) | yes |
| Mutants and coverage | 85% and 70% of the draws; 90% | 26 of 30 and 14 of 20; 98.5% of lines, 97.3% of branches | yes |
| Planted faults | every one caught | 32 of 32 | yes |
| Floorplan check: utilization after placement | 53.0 +- 0.5% | 54.6% | no, open |
| Goal: core utilization after routing | at most 53.0% | 56.29% | no, open |
| Goal: standard-cell area | at most 972,000 um2 | 1,208,508 um2 | no, open |
| Goal: placed cells | at most 65,000 | 71,959 | no, open |
| Goal: power on the workload, typical corner | at most 74 mW | 69.84 mW | yes |
| Goal: clock network power | at most 23 mW | 19.53 mW | yes |
| Goal: func setup and hold after the flow | at least +0.10 ns, at least 0 | +0.136 ns, +0.086 ns (fast corner) | yes |

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, and the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with the
IHP SG13G2 kit in `$PDK_ROOT` and its OpenROAD platform in `$FLOW_HOME`. Open tools do the rest:
OpenROAD for pictures, KLayout for the GDS and its fill, Verilator for the testbench and Python 3
with NumPy for the reference model and the scripts.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command on the lock, the design, the testbench, coverage and mutants, then
the flow through placement, the equivalence of the RTL with the synthesized netlist and of that
with the placed one, the four-state reset check, the early sign-off check on the placed DEF and
the floorplan and scan check. Every step runs, and the command fails at the end if one failed.
The floorplan and scan check ends OPEN, not FAIL, on its listed miss. At commit b74d14d, from
a clean clone with an empty build folder and an empty HOME on run 35's machine, `make ci
CI_THREADS=4` (which `.ci/run` calls after its package installs) passed every step in 11 minutes,
beside run 35's window check.

`make signoff` rebuilds the chip from a clean checkout to a sealed, filled GDS, runs the whole
sign-off command on `signoff/minivet.toml` and then the project's own checks: both equivalence
proofs, the reset check on the RTL and the netlist, the scan check through all eight chains, the
floorplan and scan check, the bus plan, the TopMetal2 wide-line check, the kit's extra deck and
recommended rules on windows of the GDS (`make kit-drc`, which ends OPEN while only the known
issues have markers), the hand-off views read back and the hand-off reports.
`make handoff` writes the views and reports into `build/minivet/handoff`. Make `build/` a link to
a folder outside the checkout (for example under /var/cache) before a long run.

Releases 1.0 (commit ffd3e35), 1.1 (commit 14cb141), 1.3 (commit b4f326c), 1.4 (commit
bc3f05b) and 1.5 (commit b74d14d) build from their commits with `make signoff`, and release 1.2 from commit c8f96af,
where `make signoff` builds release 1.1 and then the ECO.

## Contents

| Folder | Content |
|---|---|
| `doc/` | specification (`plan.rst`), interface description, bus plan, pad list, review table, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/` | chip testbench, its cases (written by the model), planted faults, reset and scan benches |
| `model/` | bit-exact reference model, case generator and dense-field runner |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/`, `scripts/` | layout stages, pad table, scan insertion, fill, checks |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `known_issues` | misses that the sign-off command does not show, by the names of the own checks |
| `eco/` | release 1.2's ECO patches and planted faults, run at commit c8f96af |
| `runs/` | a record of every layout and sign-off run, and the recorded sign-off figures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
