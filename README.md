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

**Release 1.1 signed off with three area goals open; release 1.0 stays signed off; release 1.2
is not built.** Release 1.1 is commit 14cb141, signed off by run 25 in `runs/`: a clean checkout
beside the lock folder, built from the RTL to the sealed and filled GDS with `make signoff
SIGNOFF_FLAGS=--record`, SIGNOFF OPEN with 29 checks passed and the goals check open on
exactly the three items of `signoff/pending`. Every other check passed, and so did the
project's own checks. Run 28 signed off a clean checkout of commit de2a87d the same way, after
the sign-off settings were split for the ECO, with the same verdict and the same recorded
figures. Release 1.0 is commit ffd3e35, signed off by run 15 with SIGNOFF PASS as a
release, and stays buildable from that commit. Releases are named by commit.

Release 1.2 was to be a functional ECO on release 1.1 for two combs linked away in one row. Run
27 draws that case and shows release 1.1 losing 997 pixels on it, but the same picture without
any link loses 671: the loss comes from the labeler's entry cache, which writes back and reads
again a region whose runs alternate in a row with those of other regions. The change that
removes it (`eco/rtl.patch`: a prior link entry and the upper entry as a place for the cache's
displaced entry) passes every bench run and the new cases on the RTL, but taken into release
1.1's final database by the patch stage (`make eco-patch`) it misses setup by 1.56 ns (0.70 ns
for an earlier version of the patch), and the prior link alone, which does not remove the loss,
routes at 0.00 ns against the ECO's goal of +0.10 ns, both with every release cell locked. So
release 1.1 keeps this limit, and the change waits for a release through the whole flow. CI runs the patched bench on every commit.

Release 1.1 registers the labeler's column step (specification section 3.3): a column station
of two decoded entries sits between the peak detection and the labeler, and the label maps and
the frame-end closure take their inputs from registers. Commit 14cb141 adds:

- storage clock gates on the FIFO entries and the SPI register sets, once the cause of the
  pixels lost in run 16 was found in the tree stage's gate placement (run 23);
- `scan_en` held at 0 in the layout and timed over a shift period in shift (run 22);
- clock leaf drivers sized for their clusters, and slew and load repair on the routed wire.

Against release 1.0 the layout has 66,799 cells instead of 76,465, 1,145,708 um2 instead of
1,241,823 and draws 66.86 mW instead of 81.95 on the workload, 16.80 mW of it in the clock
network instead of 29.13.

Open and weak:

- Release 1.1 goals missed: core utilization 55.42% against 53.0%, 1,145,708 um2 of standard
  cells against 972,000 and 66,799 placed cells against 65,000. The scan flops and the
  synthesized logic alone take 884,727 um2.
- The labeler's step is still one cycle: synthesis reports 969 failing endpoints at about
  -1.7 ns against the aim of -0.5 ns and 200, and the layout's repair closes them. Restructuring
  its logic without a new stage (run 24) reached 167 endpoints but -1.08 ns, with 2,402 more
  logic cells and a mutant draw under its bar, and was kept out.
- One read gate for each line buffer (run 26) took two layouts to 65,062 and 65,084 cells, 62
  and 84 over the goal, but both failed the pixel port-register skew (0.500 and 0.510 ns against
  0.5), so it is not in release 1.1.
- Hold cells doubled to 3,079. They sit in front of registers clocked later than those that
  feed them: the record serializer behind the divided clock, and on the scan paths of shift the
  gated FIFO words, the SPI register sets and the line-buffer read registers (run 23).
- Margins that run 25 left small: the pixel port registers lie within 0.448 ns of their mean
  against 0.5, the shift port skew is 1.09 ns against 1.2 and the clock slew 121 ps against 150.
  The gated pixel FIFO words and the line-buffer read registers are listed as clocked apart,
  since in shift their only port path is `scan_en`.
- The slew and load repair on routed wire stopped the layout tool with an internal error in
  rounds after an undone round, so it runs as a single round (tools/README.rst).
- A region whose runs alternate in a row with those of other regions costs 3 cycles at each
  change, and a comb linked away among them also follows its link at each tooth: 101 such teeth
  at every fourth column lose 671 and 997 pixels at a 90 MHz pixel clock (cases
  `alternation_unlinked` and `alternation_linked` of `eco/test.patch`, run 27). They are not in
  release 1.1's bench, which stays as signed off. Two combs that hang from above cannot
  alternate in one row, so the weakness as the design review stated it (finding 6.1) is this
  one.
- Random fields found a fault of release 1.1 that its bench does not reach: a merge joined in a
  cycle without a column, right after a scan run ends, counts that run's provisional peak term
  twice, which cleared the blend flag of one record in 3 of 1,424 fields of 128 x 16 (run 27,
  design review finding 8.6). In 2 of 30 fields at 30 to 40% foreground an isolated record of
  release 1.1 leaves after 93 cycles, and 11 of 1,000 fields at 40% lose pixels or leave a record
  late on release 1.1 and on the patch alike. The patch of `eco/` fixes the fault (case
  `merge_tail`), but release 1.1 keeps it.
- Ten mutants of the draw survive the bench, each with its reason in the specification
  (section 10); one reason rests on reasoning only. The review of the labeler stages left one
  item open, a bound on the backlog of holds in front of a closure pixel (doc/design_review.rst,
  finding 7.7).
- The kit's extra rule deck, timing with crosstalk and a board-level simulation were not run.
- The timing models of the record port, `rst_n` and the scan inputs carry the limits listed in
  doc/integration.rst, section 10.

The figures below are those of run 25 (commit 14cb141). The hand-off views and reports are
written by `make handoff` into `build/minivet/handoff` (doc/integration.rst, sections 7 and 8),
and the hand-off check read them back in run 25. The layout picture is run 25's, drawn by the
finish stage (`flow/final_picture.tcl`) and reduced to 560 pixels with ImageMagick (`convert
-resize 560x560 -colors 256`).

## Targets and results

The table gives the specification's targets and the release 1.1 goals against the figures of
run 25 (commit 14cb141, `make signoff SIGNOFF_FLAGS=--record`, SIGNOFF OPEN with the three goals
below open).

| Target | Specification | Measured | Met |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C, mode func | 10 ns, slack >= 0 | +0.185 ns (column station into the region-table input registers) | yes |
| Scan shift at 25 MHz, setup | slack >= 0 | +1.341 ns | yes |
| Hold, every corner, modes func and shift | slack >= 0 | +0.100 ns (fast corner) | yes |
| Slew and load limits | none over | 19 of 19 electrical items | yes |
| Clocks, port-register skew | limits of the specification | 16 of 16 clock items; port skew 1.09 ns in shift | yes |
| Sustained workload, 2048 x 16 strip at 90 MHz | 32,768 pixels, 0 overflows | 32,768, 0 on the RTL and both netlists | yes |
| Record latency, isolated records | 80 core cycles | 53 (workload), 66 last searched row, 59 worst-case holds | yes |
| Record latency, comb whose root was linked away | 80 core cycles, no pixel lost | 53 cycles, no pixel lost (case linked_comb) | yes |
| Static IR drop per rail | 3% | 0.49% worst rail | yes |
| LVS | clean | 25 of 25 items | yes |
| DRC, main, back-end and density rules | clean | 3 of 3 items, 0 markers | yes |
| Cells | about 49,000 logic cells (sign-off limit 60,000 cells) | 45,985 logic cells | yes |
| Die | square, at most 11,628,100 um2, seal ring, fill | 3,410 um a side, 11,628,100 um2, sealed and filled | yes |
| Bus plan on the final DEF | every bus | 20 of 20 | yes |
| Equivalence, RTL to synthesized to routed | proved | both proofs, and the sign-off command's equiv and rtl checks | yes |
| Mutants and coverage | 26 of 30 and 14 of 20; 90% | 26 of 30 and 14 of 20; 97.8% lines, 96.8% branches | yes |
| Planted faults | every one caught | 26 of 26 | yes |
| Release 1.1: core utilization after routing | at most 53.0% | 55.42% | no, open |
| Release 1.1: standard-cell area | at most 972,000 um2 | 1,145,708 um2 | no, open |
| Release 1.1: placed cells | at most 65,000 | 66,799 | no, open |
| Release 1.1: power on the workload, typical corner | at most 74 mW | 66.86 mW | yes |
| Release 1.1: clock network power | at most 23 mW | 16.80 mW | yes |
| Release 1.1: func setup and hold after the flow | at least +0.10 ns, at least 0 | +0.185 ns, +0.100 ns | yes |

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, and the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with the
IHP SG13G2 kit in `$PDK_ROOT` and its OpenROAD platform in `$FLOW_HOME`. Open tools do the rest:
OpenROAD for pictures, KLayout for the GDS and its fill, Verilator for the testbench and Python 3
with NumPy for the reference model and the scripts.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command on the lock, the design, the testbench, coverage and mutants, then
on the lock, design and testbench of the ECO configuration (the sources with the patches of
`eco/`), then the flow through placement with its checks, the equivalence of the placed netlist
with the RTL, the four-state reset check, the early sign-off check on the placed DEF and the
floorplan and scan check. It passed in 7.2 minutes from an empty build folder and an empty HOME at commit
7ef7b2d, which carries the records of run 27.

`make signoff` rebuilds the chip from a clean checkout to a sealed, filled GDS and runs the whole
sign-off command and the project's own checks (60 minutes for run 25 from an empty build
folder: 10 for the build, 44 for the sign-off command and about 6 for the own checks). `make handoff` then
writes the hand-off views and reports, and `make handoff-check` reads the views back. Make `build/` a link to
a folder outside the checkout (for example under /var/cache) before a long run.

The ECO stages work on release 1.1's final database and leave the checkout as it is. `make
eco-source` copies the sources into `build/minivet_eco1/src` and applies `eco/rtl.patch` and
`eco/test.patch`, `make eco-synth` synthesizes the copy with the release's settings, `make
eco-patch` takes the logic that differs into a copy of the final database and routes and
repairs it, and `make eco-finish` streams its GDS. `make eco-signoff` runs the sign-off command
on `signoff/minivet_eco1.toml`. No ECO layout has been signed off (run 27).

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
| `eco/` | the change proposed for release 1.2, as patches on release 1.1's RTL and tests, with its planted faults |
| `signoff/` | sign-off configurations of the chip and of its ECO, shared settings, locked limits, pending items |
| `runs/` | table and records of the runs that decided something |
