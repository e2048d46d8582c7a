# Minivet-SDP

Minivet-SDP is a streak-mode star detector for the star trackers of agile satellites, built as a
full chip in IHP SG13G2 at 100 MHz. It takes the 12-bit pixel stream of a 2,048 x 2,048 star
camera, correlates every pixel along the streak that the gyro rate predicts, labels the connected
regions of the thresholded response and sends one 64-bit record for each region (flux, size,
blend flag and the streak-midpoint centroid in 1/16 pixel) on an 8-bit source-synchronous port.
The host sets the kernel and the threshold over SPI. The chip is one flat level, `minivet`, with
twelve SRAM macros, about 49,000 logic cells and a 72-pad ring.

<img src="doc/img/layout_routed.png" width="360" alt="Routed layout of minivet, run 14">

## Status

**Release 1.0, signed off; release 1.1 open.** Release 1.0 is commit ffd3e35 (tag
`release-1.0`), signed off by run 15 in `runs/`: a clean checkout beside the lock folder, built
from the RTL to the sealed and filled GDS with `make signoff SIGNOFF_FLAGS=--release`, SIGNOFF
PASS with 31 checks passed and the pending list empty. It stays buildable from that commit.

Release 1.1 set itself targets for area, power and cell count on the same outline, pads, macros
and function (signoff/minivet.toml, section "Release 1.1 targets"). None of the layouts built for
it passed sign-off, so the layout, RTL and flow of this commit are still those of release 1.0,
and the targets are open in `signoff/pending` with the figures of release 1.0. Run 17 signed off
commit 91a25a1 from a clean checkout with `--record`: SIGNOFF OPEN, 29 checks passed and the
goals check open on exactly those five items, with the final DEF of run 15 byte for byte. Run 16 records the
work: a breakdown of where the area and power go, the changes that were tried, and why each was
dropped.

- Kept: a cell, area and power breakdown by class after each layout stage and after sign-off
  (`scripts/cell_breakdown.py`), the count of failing endpoints in the synthesis summary, three
  new cases (`retired_slot`, `queue_drop`, `link_reads`) that reach the two labeler branches no
  case reached and catch a slot retired by the translated label (a new planted fault shows it),
  and the specification's size corrected to the measured 49,000 logic cells.
- Tried and dropped (run 16): clock gates on FIFO and SPI storage (71.76 mW on the workload, but
  the gate-level workload lost every pixel on two of three layouts), one read gate per line
  buffer, scan enable timed over a shift period, late clocks on delay cells, tree and repair
  settings. Each layout that combined them missed one of setup, the slew limits, or the
  gate-level workload.
- The cause that limits all of them is the labeler's column step: 56 gates from the peak
  detection's column registers in channel A to registers beside channel B. Its paths leave
  1,300 to 1,900 ends short when the clock tree is built, and their repair adds about 30% to the
  synthesized area. A register station in that step is the change that release 1.1's targets
  need; it is not made here.

The figures below are those of run 15 (commit ffd3e35), which this commit's layout repeats.
The hand-off views and reports are written by `make handoff` into `build/minivet/handoff`
(doc/integration.rst, sections 7 and 8). The layout picture is run 14's, drawn by the finish
stage (`flow/final_picture.tcl`) and reduced to 560 pixels with ImageMagick (`convert -resize
560x560 -colors 256`).

Open and weak:

- Release 1.1 targets, none met: core utilization 56.76% against 53.0% (1,241,823 um2 of
  standard cells against 972,000), 76,465 placed cells against 65,000, 81.95 mW on the workload
  against 74 and 29.13 mW in the clock network against 23. The synthesized logic and its scan
  flops alone take 939,000 um2.
- The late clocks take 807 size-8 buffers, against the release 1.1 aim of none.
- The last-link register holds one link, so two combs linked away in one row whose teeth
  alternate would still hold at every tooth. Ten of the mutants that the check draws survive the
  bench; none changes a value at the pins, and three change only when a record leaves
  (specification, section 10).
- The kit's extra rule deck, timing with crosstalk and a board-level simulation were not run.
- The timing models of the record port, `rst_n` and the scan inputs carry the limits listed in
  doc/integration.rst, section 10.

## Targets and results

The table gives the specification's targets and the release 1.1 goals against the figures of
run 17 (commit 91a25a1, `make signoff SIGNOFF_FLAGS=--record`, SIGNOFF OPEN with the five goals
below open), which equal those of runs 14 and 15.

| Target | Specification | Measured | Met |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C, mode func | 10 ns, slack >= 0 | +0.132 ns (labeler into the region-table input registers) | yes |
| Scan shift at 25 MHz, setup | slack >= 0 | +1.532 ns (rec_clk output) | yes |
| Hold, every corner, modes func and shift | slack >= 0 | +0.099 ns (fast corner) | yes |
| Slew and load limits | none over | 19 of 19 electrical items | yes |
| Clocks, port-register skew | limits of the specification | 16 of 16 clock items; shift port skew 0.63 ns against 1.2 | yes |
| Sustained workload, 2048 x 16 strip at 90 MHz | 32,768 pixels, 0 overflows | 32,768, 0 on the RTL and both netlists | yes |
| Record latency, isolated records | 80 core cycles | 52 (workload), 64 last searched row, 55 worst-case holds | yes |
| Record latency, comb whose root was linked away | 80 core cycles, no pixel lost | 51 cycles, no pixel lost (case linked_comb) | yes |
| Static IR drop per rail | 3% | VDD 0.61%, VSS 0.66% | yes |
| LVS | clean | 25 of 25 items | yes |
| DRC, main, back-end and density rules | clean | run 15: 3 of 3 items, 0 markers, GatPoly 25.10% and Activ 40.91% of the die (run 14: GFil.g, 14.71% GatPoly) | yes |
| Cells | about 49,000 logic cells (sign-off limit 60,000 cells) | 48,828 logic cells | yes |
| Core utilization | 53% | 54.4% after placement, 56.8% after routing | plan no |
| Die | square, at most 11,628,100 um2, seal ring, fill | 3,410 um a side, 11,628,100 um2, sealed and filled | yes |
| Bus plan on the final DEF | every bus | 20 of 20 | yes |
| Equivalence, RTL to synthesized to routed | proved | both proofs, and the sign-off command's equiv and rtl checks | yes |
| Mutants and coverage | 26 of 30 and 14 of 20; 90% | 26 of 30 and 14 of 20; 97.7% lines, 96.8% branches | yes |
| Release 1.1: core utilization after routing | at most 53.0% | 56.76% | no, open |
| Release 1.1: standard-cell area | at most 972,000 um2 | 1,241,823 um2 | no, open |
| Release 1.1: placed cells | at most 65,000 | 76,465 | no, open |
| Release 1.1: power on the workload, typical corner | at most 74 mW | 81.95 mW | no, open |
| Release 1.1: clock network power | at most 23 mW | 29.13 mW | no, open |
| Release 1.1: func setup and hold after the flow | at least +0.10 ns, at least 0 | +0.132 ns, +0.099 ns | yes |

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
check. It passed in 8.9 minutes with 4 threads from an empty build folder and an empty HOME at
commit 91a25a1, at low priority beside the sign-off of run 17.

`make signoff` rebuilds the chip from a clean checkout to a sealed, filled GDS and runs the whole
sign-off command and the project's own checks (54 minutes in run 17). `make handoff` then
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
