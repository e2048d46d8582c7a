# Minivet-SDP

Minivet-SDP is a streak-mode star detector for the star trackers of agile satellites, built as a
full chip in IHP SG13G2 at 100 MHz. It takes the 12-bit pixel stream of a 2,048 x 2,048 star
camera, correlates every pixel along the streak that the gyro rate predicts, labels the connected
regions of the thresholded response and sends one 64-bit record for each region (flux, size,
blend flag and the streak-midpoint centroid in 1/16 pixel) on an 8-bit source-synchronous port.
The host sets the kernel and the threshold over SPI. The chip is one flat level, `minivet`, with
twelve SRAM macros, about 49,000 logic cells and a 72-pad ring.

<img src="doc/img/layout_routed.png" width="360" alt="Routed layout of minivet, run 20">

## Status

**Release 1.1 signed off with five area and power goals open; release 1.0 stays signed off.**
Release 1.1 is commit abc98f1, signed off by run 20 in `runs/`: a clean checkout beside the
lock folder, built from the RTL to the sealed and filled GDS with `make signoff
SIGNOFF_FLAGS=--record`, SIGNOFF OPEN with 29 checks passed and the goals check open on
exactly the five items of `signoff/pending`. Every other check passed, and so did the project's
own checks. Release 1.0 is commit ffd3e35 (tag `release-1.0`), signed off by run 15 with
SIGNOFF PASS as a release, and stays buildable from that commit.

Release 1.1 registers the labeler's column step (specification section 3.3). A column station
of two decoded entries sits between the peak detection and the labeler, the label maps and the
frame-end closure take their inputs from registers, and prefetched entries are used from their
slot registers. The tree's repair now starts from 280 failing endpoints instead of 1,921, no
late clock is needed, and memory pins share one tie cell for each group of up to eight.
Against release 1.0 the layout has 69,955 cells instead of 76,465, 1,180,750 um2 instead of
1,241,823 and draws 77.78 mW instead of 81.95 on the workload.

Open and weak:

- Release 1.1 goals missed: core utilization 55.91% against 53.0%, 1,180,750 um2 of standard
  cells against 972,000, 69,955 placed cells against 65,000, 77.78 mW on the workload
  against 74 and 23.19 mW in the clock network against 23. The scan flops and the
  synthesized logic alone take about 910,000 um2.
- The labeler's step is still one cycle: synthesis reports 902 failing endpoints at -1.74 ns
  against the aim of -0.5 ns and 200, and the layout's repair closes them.
- `scan_en` is still timed as a free input in the layout, so its buffer tree has 3,193 cells.
  Holding it at 0 there (run 21) halved that tree but broke the slew limit on three memory
  address pins, so it was not made.
  The storage clock gates of run 16 were not tried again; the pixels that their gate-level
  workload lost are not explained.
- The last-link register holds one link, so two combs linked away in one row whose teeth
  alternate would still hold at every tooth. Ten mutants of the draw survive the bench, each
  with its reason in the specification (section 10); one reason rests on reasoning only. The
  review of the labeler stages left one item open, a bound on the backlog of holds in front of
  a closure pixel (doc/design_review.rst, finding 7.7).
- The kit's extra rule deck, timing with crosstalk and a board-level simulation were not run.
- The timing models of the record port, `rst_n` and the scan inputs carry the limits listed in
  doc/integration.rst, section 10.

The figures below are those of run 20 (commit abc98f1). The hand-off views and reports are
written by `make handoff` into `build/minivet/handoff` (doc/integration.rst, sections 7 and 8),
and the hand-off check read them back in run 20. The layout picture is run 20's, drawn by the
finish stage (`flow/final_picture.tcl`) and reduced to 560 pixels with ImageMagick (`convert
-resize 560x560 -colors 256`).

## Targets and results

The table gives the specification's targets and the release 1.1 goals against the figures of
run 20 (commit abc98f1, `make signoff SIGNOFF_FLAGS=--record`, SIGNOFF OPEN with the five goals
below open).

| Target | Specification | Measured | Met |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C, mode func | 10 ns, slack >= 0 | +0.176 ns (labeler into the region-table input registers) | yes |
| Scan shift at 25 MHz, setup | slack >= 0 | +1.604 ns | yes |
| Hold, every corner, modes func and shift | slack >= 0 | +0.102 ns (fast corner) | yes |
| Slew and load limits | none over | 19 of 19 electrical items | yes |
| Clocks, port-register skew | limits of the specification | 16 of 16 clock items; port skew 0.98 ns | yes |
| Sustained workload, 2048 x 16 strip at 90 MHz | 32,768 pixels, 0 overflows | 32,768, 0 on the RTL and both netlists | yes |
| Record latency, isolated records | 80 core cycles | 53 (workload), 66 last searched row, 59 worst-case holds | yes |
| Record latency, comb whose root was linked away | 80 core cycles, no pixel lost | 53 cycles, no pixel lost (case linked_comb) | yes |
| Static IR drop per rail | 3% | 0.58% worst rail | yes |
| LVS | clean | 25 of 25 items | yes |
| DRC, main, back-end and density rules | clean | 3 of 3 items, 0 markers | yes |
| Cells | about 49,000 logic cells (sign-off limit 60,000 cells) | 49,146 logic cells | yes |
| Die | square, at most 11,628,100 um2, seal ring, fill | 3,410 um a side, 11,628,100 um2, sealed and filled | yes |
| Bus plan on the final DEF | every bus | 20 of 20 | yes |
| Equivalence, RTL to synthesized to routed | proved | both proofs, and the sign-off command's equiv and rtl checks | yes |
| Mutants and coverage | 26 of 30 and 14 of 20; 90% | 26 of 30 and 14 of 20; 97.8% lines, 96.8% branches | yes |
| Planted faults | every one caught | 26 of 26 | yes |
| Release 1.1: core utilization after routing | at most 53.0% | 55.91% | no, open |
| Release 1.1: standard-cell area | at most 972,000 um2 | 1,180,750 um2 | no, open |
| Release 1.1: placed cells | at most 65,000 | 69,955 | no, open |
| Release 1.1: power on the workload, typical corner | at most 74 mW | 77.78 mW | no, open |
| Release 1.1: clock network power | at most 23 mW | 23.19 mW | no, open |
| Release 1.1: func setup and hold after the flow | at least +0.10 ns, at least 0 | +0.176 ns, +0.102 ns | yes |

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, and the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with the
IHP SG13G2 kit in `$PDK_ROOT` and its OpenROAD platform in `$FLOW_HOME`. Open tools do the rest:
OpenROAD for pictures, KLayout for the GDS and its fill, Verilator for the testbench and Python 3
with NumPy for the reference model and the scripts.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command on the lock, the design, the testbench, coverage and mutants, then
the flow through placement with its checks, the equivalence of the placed netlist with the RTL,
the four-state reset check, the early sign-off check on the placed DEF and the floorplan and scan
check. It passed in 6.7 minutes with 4 threads from an empty build folder and an empty HOME at
commit 20cccf6, beside the first sign-off attempt of run 20.

`make signoff` rebuilds the chip from a clean checkout to a sealed, filled GDS and runs the whole
sign-off command and the project's own checks (53 minutes for the first attempt of run 20, 52
for its run of record, which reused the stages up to the tree). `make handoff` then
writes the hand-off views and reports, and `make handoff-check` reads the views back. Make `build/` a link to
a folder outside the checkout (for example under /var/cache) before a long run.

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
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | table and records of the runs that decided something |
