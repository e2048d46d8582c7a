# Minivet-SDP

Minivet-SDP is a streak-mode star detector for the star trackers of agile satellites, built as a
full chip in IHP SG13G2 at 100 MHz. It takes the 12-bit pixel stream of a 2,048 x 2,048 star
camera, correlates every pixel along the streak that the gyro rate predicts, labels the connected
regions of the thresholded response and sends one 64-bit record for each region (flux, size,
blend flag and the streak-midpoint centroid in 1/16 pixel) on an 8-bit source-synchronous port.
The host sets the kernel and the threshold over SPI. The chip is one flat level, `minivet`, with
twelve SRAM macros, about 50,000 logic cells and a 72-pad ring.

<img src="doc/img/layout_routed.png" width="360" alt="Routed layout of minivet, run 31">

## Status

**The design is not signed off.** Run 31 built release 1.3 from a clean checkout of commit
b4f326c and gave SIGNOFF FAIL, with 26 checks passed and slack, electrical, drc and goals
failed. The project calls the design signed off only when one run gives SIGNOFF PASS and the
project's own checks pass, and no release has done so since release 1.0.

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.3, the RTL mends of the record port, soft reset, frame end, overflow count, alternating teeth and tail term, laid out anew | b4f326c | 31 | SIGNOFF FAIL, with 26 checks passed and slack, electrical, drc and goals failed |
| 1.2, a functional ECO on release 1.1 | 996ffdf | 29 | SIGNOFF OPEN, on the eight rows of its two listed misses: not signed off |
| 1.1, the labeler's column step and storage clock gates | 14cb141 | 25, again 28 and 29 | SIGNOFF OPEN, on three area goals: not signed off |
| 1.0 | ffd3e35 | 15 | SIGNOFF PASS as a release |

Releases are named by commit, and each stays buildable from its commit. The ECO stages that made
release 1.2 (`eco/`, `scripts/eco_patch.py`, `scripts/eco_design.py`, `flow/patch.tcl`,
`flow/eco_config.mk`, `flow/eco_picture.tcl` and `signoff/minivet_eco1*.toml`) are not part of
the build any more; they run at commit c8f96af with `make signoff`.

Release 1.3 carries in its RTL the mends that releases 1.1 and 1.2 lacked, and was laid out
anew through the whole flow:

- The record port counts a record as in the port until its last byte has left, also while the
  next one waits in the hand-off register, so STATUS.frame_done rises only after the frame's last
  record (case `done_after_last`). A soft reset lets the record on the port finish, starts no
  queued record, and counts the finished one in RECORD_COUNT (`reset_in_flow`, `reset_count`).
- The core side ends a frame once it sees `pix_fv` low through a three-flop synchronizer and has
  read every entry ahead of the frame end, so a pixel clock that stops right after the frame end
  no longer holds the last row's records and the interrupt (`frame_stop`, `fifo_stop`).
- OVERFLOW_COUNT loads on a synchronized copy of the drop signal, so the soft reset's assertion,
  which is not timed to `pix_clk`, cannot load part of the count. The reset crossing entry of the
  sign-off configuration now names the reset synchronizers alone.
- The labeler keeps the link before the last one and puts a displaced cache entry into its upper
  entry, so alternating teeth lose no pixel (`alternating_teeth`, `bar_comb`,
  `alternation_linked`, `alternation_unlinked`; specification section 9.2), and the tail term is
  taken only with a column (`merge_tail`).

Each of these cases fails on release 1.1's RTL and passes on release 1.3's, and each mend has a
planted fault that the bench catches.

Run 31 built release 1.3 from a clean checkout beside the lock folder with `make signoff
SIGNOFF_FLAGS=--record` (runs/031_release_1_3.rst; the layout's settings come from run 30,
runs/030_mended_layout.rst). The sign-off command failed four checks:

- slack: setup at the slow corner misses by 24 ps on one of 19,726 endpoints, a path from the
  labeler's operation register through the entry cache's select into `cache[60]`, on which the
  flow's own extraction read +0.21 ns;
- electrical: two drivers carry 301.7 and 301.9 fF against their limit of 300 fF, which the flow
  read under the limit;
- drc: the Metal2 fill covers less than 25% of one 800 um window, at (2800, 1200) um over the two
  region-table memories;
- goals: setup under the goal of +0.10 ns, and the three area goals that `signoff/pending` lists
  (56.29% utilization against 53%, 1,208,476 um2 of standard cells against 972,000, 71,958
  placed cells against 65,000).

Every other check passed: bench 17 of 17, coverage, mutants, faults 32 of 32, gatesim 24 of 24 on
both netlists, equiv, rtl, lvs, crossings, clocks, power and ir. Of the own checks, both
equivalence proofs (the RTL proof in 80 s), the reset check, the scan check, the bus plan (20 of
20) and the hand-off check (16 of 16) passed, and the floorplan check ended OPEN on its listed
miss. Raising the routed repair's margin stopped the layout tool with its internal error, and a
scripted swap of the four drivers on the routed database made the flow's own slack worse, so the
last 24 ps and 2 fF are open (runs/031_release_1_3.rst, section 2).

Open and weak:

- The sign-off command's slack, electrical, drc and goals checks on release 1.3, as above.
- Requirement 5 in dense random fields (specification section 9.1): up to a foreground density
  of 0.30 no pixel is lost and every record leaves within 63 cycles of its closure pixel (997 fields); at 0.35 one field of 1,000
  loses pixels, and from 0.40 on requirement 5 is not met (29 of 1,000 fields lose pixels and 5
  more leave a record late), run 31's dense-field study on the RTL of release 1.3.
- The floorplan check holds the placed chip to 53% of the core and is open on its listed miss
  (`signoff/pending`): 54.6% of the core after placement.
- The layout tool's repair is sensitive at this design's margins: settings that should matter
  little moved routed setup by up to 0.6 ns in run 30, and raising the routed repair stage's
  margin stopped the tool with an internal error (tools/README.rst, section 4).
- The labeler's step is still one cycle: synthesis reports 1,079 failing endpoints at -2.44 ns,
  and the layout's repair has to close them.
- The crossing check does not follow a reset's assertion into the registers that it clears, so
  the overflow count's synchronizer rests on reasoning (specification section 3.1); no simulation
  of the RTL can show the fault that it mends.
- Kernel lane 1's step gate drives a clock tree of 2.37 ns, and its registers end 1.3 ns after
  the core registers; the lane registers are listed as clocked apart for the port skew of shift,
  since their only port path there is `scan_en`.
- Ten mutants of run 31's draw survive the bench (4 of 30 and 6 of 20). The specification
  (section 10) gives a reason for each survivor of the earlier draws; run 31's survivors were not
  checked against that list. The review of the labeler stages left one
  item open, a bound on the backlog of holds in front of a closure pixel (doc/design_review.rst,
  finding 7.7).
- The kit's extra rule deck, timing with crosstalk and a board-level simulation were not run.
- The timing models of the record port, `rst_n` and the scan inputs carry the limits listed in
  doc/integration.rst, section 10.

## Targets and results

The table gives the specification's targets and the release goals against the figures of run 31
(commit b4f326c), from `make signoff SIGNOFF_FLAGS=--record` on a clean checkout.

| Target | Specification | Release 1.3 (run 31) | Met |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C, mode func | 10 ns, slack >= 0 | -0.024 ns, 1 of 19,726 endpoints (labeler opcode into the entry cache) | no, open |
| Scan shift at 25 MHz, setup | slack >= 0 | +0.835 ns | yes |
| Hold, every corner, modes func and shift | slack >= 0 | +0.086 ns (fast corner) | yes |
| Slew and load limits | none over | 2 pins 1.7 and 1.9 fF over their 300 fF limit, in func and shift; 17 of 19 electrical items | no, open |
| Clocks, port-register skew | limits of the specification | 16 of 16 clock items, with the lane registers listed as clocked apart | yes |
| Clock domain crossings | every crossing has a listed scheme | 15 of 15 | yes |
| Sustained workload, 2048 x 16 strip at 90 MHz | 32,768 pixels, 0 overflows | 32,768, 0, on the RTL and both netlists | yes |
| Record latency, isolated records | 80 core cycles | 53 (workload), 66 last searched row | yes |
| Alternating teeth at a 90 MHz pixel clock (specification section 9.2) | no pixel lost | none lost, 24 to 101 teeth, the worst record after 53 cycles | yes |
| Record port, soft reset, frame end and RECORD_COUNT cases | the interface description | every case passes on the RTL and both netlists (gatesim 24 of 24) | yes |
| Static IR drop per rail | 3% | 0.56% worst rail (VSS, 6.70 mV) | yes |
| LVS | clean | 25 of 25 items | yes |
| DRC, main, back-end and density rules | clean | 3 of 4 items: one Metal2 density window under 25% | no, open |
| Cells | about 49,000 logic cells (sign-off limit 60,000 cells) | 50,454 logic cells after synthesis | yes |
| Die | square, at most 11,628,100 um2, seal ring, fill | 3,410 um a side, sealed and filled | yes |
| Bus plan on the final DEF | every bus | 20 of 20 | yes |
| Equivalence | RTL to synthesized to routed proved | both own proofs (the RTL proof in 80 s), and the sign-off command's equiv and rtl checks (6 of 6, 7 of 7) | yes |
| Mutants and coverage | 85% and 70% of the draws; 90% | 26 of 30 and 14 of 20; 98.5% of lines, 97.3% of branches | yes |
| Planted faults | every one caught | 32 of 32 | yes |
| Floorplan check: utilization after placement | 53.0 +- 0.5% | 54.6% | no, open |
| Goal: core utilization after routing | at most 53.0% | 56.29% | no, open |
| Goal: standard-cell area | at most 972,000 um2 | 1,208,476 um2 | no, open |
| Goal: placed cells | at most 65,000 | 71,958 | no, open |
| Goal: power on the workload, typical corner | at most 74 mW | 69.84 mW | yes |
| Goal: clock network power | at most 23 mW | 19.52 mW | yes |
| Goal: func setup and hold after the flow | at least +0.10 ns, at least 0 | -0.024 ns, +0.086 ns (fast corner) | no, open |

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
The floorplan and scan check ends OPEN, not FAIL, on its listed miss. At commit b4f326c, from
an empty build folder and an empty HOME on run 31's machine, `make ci` (which `.ci/run` calls
after its package installs) passed every step in 12 minutes, beside run 31.

`make signoff` rebuilds the chip from a clean checkout to a sealed, filled GDS, runs the whole
sign-off command on `signoff/minivet.toml` and then the project's own checks: both equivalence
proofs, the reset check on the RTL and the netlist, the scan check through all eight chains, the
floorplan and scan check, the bus plan, the hand-off views read back and the hand-off reports.
`make handoff` writes the views and reports into `build/minivet/handoff`. Make `build/` a link to
a folder outside the checkout (for example under /var/cache) before a long run.

Releases 1.0 (commit ffd3e35) and 1.1 (commit 14cb141) build from their commits with `make
signoff`, and release 1.2 from commit c8f96af, where `make signoff` builds release 1.1 and then
the ECO.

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
| `eco/` | release 1.2's ECO patches and planted faults, run at commit c8f96af |
| `runs/` | a record of every layout and sign-off run, and the recorded sign-off figures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
