# Minivet-SDP

Minivet-SDP is a streak-mode star detector for the star trackers of agile satellites, built as a
full chip in IHP SG13G2 at 100 MHz. It takes the 12-bit pixel stream of a 2,048 x 2,048 star
camera, correlates every pixel along the streak that the gyro rate predicts, labels the connected
regions of the thresholded response and sends one 64-bit record for each region (flux, size,
blend flag and the streak-midpoint centroid in 1/16 pixel) on an 8-bit source-synchronous port.
The host sets the kernel and the threshold over SPI. The chip is one flat level, `minivet`, with
twelve SRAM macros, about 49,000 logic cells and a 72-pad ring.

<img src="doc/img/layout_routed.png" width="360" alt="Routed layout of minivet, run 25">

## Status

**Release 1.2 signed off with its two listed misses open; release 1.1 signed off with three area goals open; release
1.0 stays signed off.** Releases are named by commit, and each stays buildable from its commit.

| Release | Commit | Signed off by | Verdict |
|---|---|---|---|
| 1.2, a functional ECO on release 1.1 | 996ffdf | run 29 | SIGNOFF OPEN on the two listed misses below, every other check passed |
| 1.1, the labeler's column step and storage clock gates | 14cb141 | run 25, again by runs 28 and 29 | SIGNOFF OPEN on exactly the three area goals below, every other check passed |
| 1.0 | ffd3e35 | run 15 | SIGNOFF PASS as a release |

Release 1.2 is release 1.1 with one fault fixed: a merge joined in a cycle without a column,
right after a scan run ends, took that run's provisional peak term a second time and could clear
a record's blend flag (design review finding 8.6). The fix is one term of the labeler
(`eco/rtl.patch`: the tail term is taken only with a column). It was taken into release 1.1's
final database as an ECO by a scripted stage: the patch script finds the term in the routed
netlist by its function and adds one gate where the path has most slack, which the router joins
with every release cell locked and only Metal2 to Metal5 open. Release 1.2 differs from release
1.1 by 1 added cell, 0 removed or moved, and 3 rerouted nets, with TopMetal1 and TopMetal2, the
ports, the placement and the clock tree unchanged. Its bench case `merge_tail` fails on release
1.1 and passes on release 1.2.

Run 29 built both releases from a clean checkout of commit 996ffdf beside the lock folder
with `make signoff SIGNOFF_FLAGS=--record` (4 h 17 min on a shared machine in all) and signed off each configuration,
with the project's own checks on both databases:

- release 1.1 (`signoff/minivet.toml`): SIGNOFF OPEN, 29 checks passed and the goals check open on exactly the three area goals of `signoff/pending`; `--record` left `runs/signoff.csv` unchanged. Of the own checks, the proof of the RTL against the synthesized netlist was left undecided by the equivalence checker on this machine ("Minivet-SDP flow tools", section 4); the bus plan (20 of 20) and the hand-off check (16 of 16) passed, and the proof of the synthesized against the placed netlist, the reset check on the RTL and the netlist and the scan check of 8 chains, which the run skipped behind the undecided proof, passed on the same build afterwards (runs/029_release_1_2.rst, section 6).
- release 1.2 (`signoff/minivet_eco1.toml`): SIGNOFF OPEN, 27 checks passed, and bench, coverage, mutants and gatesim open only on the eight pending rows of the two listed misses; frozen 8 of 8 items with 0 changes, goals 15 of 15, faults 27 of 27. Every own check passed: both equivalence proofs (the RTL proof in 80 s), the reset check on the RTL and the netlist, the scan check of 8 chains with 0 mismatches, the bus plan (20 of 20), the floorplan and scan check and the hand-off check (16 of 16).

The change that removes the loss of alternating teeth (a prior link entry and an upper entry
for the cache's displaced entry, held in commit 4e9dbc3) misses setup by 1.56 ns as an ECO (run
27). It is not in release 1.2 and waits for a release through the whole flow.

Open and weak:

- Release 1.2's listed misses (`signoff/pending`): a region whose runs alternate in a row with
  those of other regions costs 3 cycles at each change, and a comb linked away among them also
  follows its link at each tooth. 101 such teeth at every fourth column at a 90 MHz pixel clock
  lose 671 pixels (`alternation_unlinked`) and 997 (`alternation_linked`), in releases 1.1 and
  1.2 alike; 24 teeth lose none (specification section 9.2). The two cases stand in a bench run
  of their own, which fails, so the bench and the gate-level simulations of the synthesized and
  the routed netlists are open on them, and coverage and mutants, which stop on a failing run,
  are judged on the bench without them (97.8% of lines and 96.8% of branches, 26 of 30 and 14 of
  20 mutants, one more proved equivalent in each; `make eco-judged` on run 29's build at commit
  aaf29f5).
- The project's own proof of release 1.1's RTL against its synthesized netlist was left undecided
  by the equivalence checker on run 29's machine in ten of eleven tries, with the inputs that runs
  14, 15, 25 and 28 proved on earlier machines; one try proved it ("Minivet-SDP flow tools", section 4).
  The check stays in and fails where the proof is undecided, in `make signoff` and in CI. The
  sign-off command's own equiv and rtl checks pass on both releases.
- Release 1.1 goals missed, and kept by release 1.2 as its layout: core utilization 55.42%
  against 53.0%, 1,145,708 um2 of standard cells against 972,000 and 66,799 placed cells against
  65,000 (66,800 in release 1.2). The scan flops and the synthesized logic alone take 884,727 um2.
- Requirement 5 in dense random fields (specification section 9.1): up to a foreground density
  of 0.30 no pixel is lost and every record leaves within 69 cycles of its closure pixel (997
  fields); from 0.35 on, the labeler's holds delay closures and lose pixels (8 of 1,000 fields
  lose pixels and 3 leave a record late at 0.35, 183 and 45 at 0.40), in releases 1.1 and 1.2
  alike. The late records wait in the labeler, not behind other records on the record port.
- `frame_done` and `rec_busy` with two records in the port: in releases 1.1 and 1.2 the port's
  idle test compares the handed-off and sent toggles, which are equal again while one record is
  sent and the next one waits, so `frame_done` can rise and `rec_busy` fall up to one record time
  early, and a soft reset then cuts the record on the port. A soft reset that begins as a
  record's last byte leaves also loses that record's count in RECORD_COUNT. The RTL after
  release 1.2 mends both, with the bench cases done_after_last, reset_in_flow and
  reset_count; neither release's layout has the mend.
- The labeler's step is still one cycle: synthesis reports 969 failing endpoints at about
  -1.7 ns against the aim of -0.5 ns and 200, and the layout's repair closes them. Restructuring
  its logic without a new stage (run 24) reached 167 endpoints but -1.08 ns, with 2,402 more
  logic cells and a mutant draw under its bar, and was kept out.
- One read gate for each line buffer (run 26) took two layouts to 65,062 and 65,084 cells, 62
  and 84 over the goal, but both failed the pixel port-register skew (0.500 and 0.510 ns against
  0.5), so it is not in release 1.1.
- Hold cells doubled to 3,079 in release 1.1. They sit in front of registers clocked later than
  those that feed them: the record serializer behind the divided clock, and on the scan paths of
  shift the gated FIFO words, the SPI register sets and the line-buffer read registers (run 23).
- Margins that run 25 left small: the pixel port registers lie within 0.448 ns of their mean
  against 0.5, the shift port skew is 1.09 ns against 1.2 and the clock slew 121 ps against 150.
  The gated pixel FIFO words and the line-buffer read registers are listed as clocked apart,
  since in shift their only port path is `scan_en`.
- The slew and load repair on routed wire stopped the layout tool with an internal error in
  rounds after an undone round, so it runs as a single round (tools/README.rst).
- Ten mutants of the draw survive the bench, each with its reason in the specification
  (section 10); one reason rests on reasoning only. The review of the labeler stages left one
  item open, a bound on the backlog of holds in front of a closure pixel (doc/design_review.rst,
  finding 7.7).
- The kit's extra rule deck, timing with crosstalk and a board-level simulation were not run.
- The timing models of the record port, `rst_n` and the scan inputs carry the limits listed in
  doc/integration.rst, section 10.

The release 1.1 figures below are those of run 25 (commit 14cb141), which run 29 repeated; the
release 1.2 figures are run 29's (commit 996ffdf). `make handoff` writes release 1.2's
hand-off views and reports into `build/minivet_eco1/handoff` and reads them back
(doc/integration.rst, sections 7 and 8). The layout picture is run 25's, drawn by the finish
stage (`flow/final_picture.tcl`) and reduced to 560 pixels with ImageMagick (`convert -resize
560x560 -colors 256`); release 1.2's one added cell is drawn in `doc/img/eco_cells.png` (`make
eco-picture`, runs/029_release_1_2.rst).

## Targets and results

The table gives the specification's targets, the release 1.1 goals and release 1.2's ECO bounds
(specification section 9.7) against the figures of run 25 for release 1.1 (commit 14cb141,
repeated by runs 28 and 29) and of run 29 for release 1.2 (commit 996ffdf), each from `make
signoff SIGNOFF_FLAGS=--record`.

| Target | Specification | Release 1.1 (run 25) | Release 1.2 (run 29) | Met |
|---|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C, mode func | 10 ns, slack >= 0 | +0.185 ns (column station into the region-table input registers) | +0.184 ns | yes |
| Scan shift at 25 MHz, setup | slack >= 0 | +1.341 ns | +1.341 ns | yes |
| Hold, every corner, modes func and shift | slack >= 0 | +0.100 ns (fast corner) | +0.100 ns (fast corner) | yes |
| Slew and load limits | none over | 19 of 19 electrical items | 19 of 19 electrical items | yes |
| Clocks, port-register skew | limits of the specification | 16 of 16 clock items; port skew 1.09 ns in shift | 16 of 16 clock items; port skew 1.09 ns in shift | yes |
| Sustained workload, 2048 x 16 strip at 90 MHz | 32,768 pixels, 0 overflows | 32,768, 0 on the RTL and both netlists | 32,768, 0 on the RTL and both netlists | yes |
| Record latency, isolated records | 80 core cycles | 53 (workload), 66 last searched row, 59 worst-case holds | 53 (workload), 66 last searched row | yes |
| Record latency, comb whose root was linked away | 80 core cycles, no pixel lost | 53 cycles, no pixel lost (case linked_comb) | no pixel lost (case linked_comb) | yes |
| Blend flag after a merge in a cycle without a column (case merge_tail) | the specification's flags | wrong flag: case fails (run 27) | case passes on the RTL and both netlists | 1.2 only |
| Alternating teeth, 101 at every fourth column, 90 MHz (listed misses) | no pixel lost | 671 and 997 pixels lost (run 27) | 671 and 997 pixels lost | no, open |
| Static IR drop per rail | 3% | 0.49% worst rail | 0.49% worst rail | yes |
| LVS | clean | 25 of 25 items | 25 of 25 items | yes |
| DRC, main, back-end and density rules | clean | 3 of 3 items, 0 markers | 3 of 3 items, 0 markers | yes |
| Cells | about 49,000 logic cells (sign-off limit 60,000 cells) | 45,985 logic cells | release 1.1's 45,985 and the ECO's one gate | yes |
| Die | square, at most 11,628,100 um2, seal ring, fill | 3,410 um a side, 11,628,100 um2, sealed and filled | unchanged, sealed and filled | yes |
| Bus plan on the final DEF | every bus | 20 of 20 | 20 of 20 | yes |
| Equivalence | RTL to synthesized to routed proved | both proofs, and the sign-off command's equiv and rtl checks | both proofs, and the sign-off command's equiv and rtl checks | yes; in run 29 the own RTL proof of release 1.1 was undecided on its machine ("Minivet-SDP flow tools", section 4) |
| Mutants and coverage | 26 of 30 and 14 of 20; 90% | 26 of 30 and 14 of 20; 97.8% lines, 96.8% branches | 26 of 30 and 14 of 20; 97.764% lines, 96.785% branches, on the bench without the listed misses | yes |
| Planted faults | every one caught | 26 of 26 | 27 of 27 | yes |
| Release 1.1: core utilization after routing | at most 53.0% | 55.42% | 55.42% (not an ECO goal) | no, open |
| Release 1.1: standard-cell area | at most 972,000 um2 | 1,145,708 um2 | 1,145,717 um2 (not an ECO goal) | no, open |
| Release 1.1: placed cells | at most 65,000 | 66,799 | 66,800 (not an ECO goal) | no, open |
| Power on the workload, typical corner | at most 74 mW | 66.86 mW | 66.86 mW | yes |
| Clock network power | at most 23 mW | 16.80 mW | 16.80 mW | yes |
| Func setup and hold after the flow | at least +0.10 ns, at least 0 | +0.185 ns, +0.100 ns | +0.184 ns, +0.100 ns | yes |
| Release 1.2: cells added, removed, moved | at most 3, 0, 0 | n/a | 1, 0, 0 | yes |
| Release 1.2: nets rerouted | at most 5 | n/a | 3 | yes |
| Release 1.2: ports, pins, outline, placement, clock tree, TopMetal1 and TopMetal2 | unchanged | n/a | 8 of 8 items, 0 changes | yes |
| Release 1.2: every record of the bench | within 80 cycles | n/a | 66 at most in the runs that pass | yes, but for the listed misses |

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, and the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with the
IHP SG13G2 kit in `$PDK_ROOT` and its OpenROAD platform in `$FLOW_HOME`. Open tools do the rest:
OpenROAD for pictures, KLayout for the GDS and its fill, Verilator for the testbench and Python 3
with NumPy for the reference model and the scripts.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command on the lock, the design, the testbench, coverage and mutants, then
on the lock, design and testbench of release 1.2's configuration (the sources with the patches
of `eco/`), then the flow through placement with its checks, the equivalence of the placed
netlist with the RTL, the four-state reset check, the early sign-off check on the placed DEF and
the floorplan and scan check. Every step runs, and the command fails at the end if one failed.
At commit aaf29f5, from an empty build folder and an empty HOME on run 29's machine, CI took 28
minutes and failed on one step only: the equivalence checker left the proof of the RTL against
the synthesized netlist undecided (`INCONCLUSIVE`, exit 2, after 1,059 s; tools/README.rst,
section 4). Every other step passed: the sign-off command's lock, design, bench, coverage and
mutants, release 1.2's lock and design with its bench open only on the two listed misses, the
proof of the synthesized against the placed netlist, the reset check, the early sign-off check
and the floorplan and scan check. On earlier machines CI passed in full, last at commit cbe71af
in 6.3 minutes.

`make signoff` rebuilds release 1.1 from a clean checkout to a sealed, filled GDS, runs the whole
sign-off command and the project's own checks on it, then builds release 1.2 by the ECO stages
and signs it off with its own checks in the same way (4 h 17 min on a shared machine for run 29). `make handoff`
then writes release 1.2's hand-off views and reports into `build/minivet_eco1/handoff` and reads
them back. Make `build/` a link to a folder outside the checkout (for example under /var/cache)
before a long run.

The ECO stages work on release 1.1's final database and leave the checkout as it is. `make
eco-source` copies the sources into `build/minivet_eco1/src` and applies `eco/rtl.patch` and
`eco/test.patch`, `make eco-synth` synthesizes the copy with the release's settings, `make
eco-logic` finds the one gate that turns release 1.1's netlist into the new one
(`scripts/eco_patch.py --single-gate`), `make eco-patch` places and routes it in a copy of the
final database with every release cell locked, and `make eco-finish` streams its GDS. `make
eco-signoff` runs the sign-off command on `signoff/minivet_eco1.toml`, `make eco-judged` judges
coverage and mutants on the bench without the two listed-miss runs, `make eco-checks` runs the
own checks on the ECO database and `make eco-picture` draws `doc/img/eco_cells.png`.

Releases 1.0 (commit ffd3e35) and 1.1 (commit 14cb141) build from their commits with `make
signoff`.

## Contents

| Folder | Content |
|---|---|
| `doc/` | specification (`plan.rst`), interface description, bus plan, pad list, review table, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/` | chip testbench, its cases (written by the model), planted faults, reset and scan benches |
| `model/` | bit-exact reference model and case generator |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/`, `scripts/` | layout stages, pad table, scan insertion, fill, checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `eco/` | release 1.2's change, as patches on release 1.1's RTL and tests, with its planted fault |
| `signoff/` | sign-off configurations of release 1.1 and of release 1.2 (the ECO, and its judged coverage and mutants), shared settings, locked limits, pending items |
| `runs/` | table and records of the runs that decided something |
