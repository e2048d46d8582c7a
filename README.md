# Minivet-SDP

Minivet-SDP is a streak-mode star detector for the star trackers of agile satellites, built as a
full chip in IHP SG13G2 at 100 MHz. It takes the 12-bit pixel stream of a 2,048 x 2,048 star
camera, correlates every pixel along the streak that the gyro rate predicts, labels the connected
regions of the thresholded response and sends one 64-bit record for each region (flux, size,
blend flag and the streak-midpoint centroid in 1/16 pixel) on an 8-bit source-synchronous port.
The host sets the kernel and the threshold over SPI. The chip is one flat level, `minivet`, with
twelve SRAM macros, about 43,000 logic cells and a 72-pad ring.

<img src="doc/img/layout_routed.png" width="360" alt="Routed layout of minivet, run 6">

## Status

The RTL is frozen at commit 2ab0eed. **The chip is not signed off.** The layout was taken through
clock trees, routing, seal ring and fill to a GDS, and the first whole run of the sign-off command
on it (run 4 in `runs/`, layout of 2ab0eed) ended in SIGNOFF FAIL. The function, equivalence,
power, IR-drop and LVS checks passed there. The timing misses of that run were then closed in the
flow (run 6, commit 7cbf270): on the new routed layout every setup and hold item of both modes and
all three corners passes, checked with `signoff run --only slack,clocks,electrical`. The whole
command has not yet been run on that layout, and DRC has not been seen to pass on any layout.

Open, each with its figure in `signoff/pending`: port skew in scan shift at the slow corner, 5 of
30 mutants, the bus plan's layers (TopMetal1 on 12 of 20 buses), the rerun of the reset crossing
check after a scan-stitch fix, DRC density, and two cases of the latency limit of requirement 5
(regions in the last searched row, and a region of 40 peaks). The review lists them as open
weaknesses (`doc/design_review.rst`).

## Targets and results

The table gives the specification's targets against the figures of the runs named, all at the
layout or RTL of the commit in the run record.

| Target | Specification | Measured | Run | Met |
|---|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C, mode func | 10 ns, slack >= 0 | +0.012 ns | 6 | yes |
| Hold, every corner, modes func and shift | slack >= 0 | +0.056 ns | 6 | yes |
| Record port window at the pins | 9.0 ns setup, 2.0 ns hold | met | 6 | yes |
| Frame interrupt output budget | 4.0 ns before clk | +0.245 ns | 6 | yes |
| Port-register skew, shift, slow | 1.2 ns | 1.75 ns | 6 | no |
| Sustained workload, 2048 x 16 strip at 90 MHz | 32,768 pixels, 0 overflows | 32,768, 0 on RTL and both netlists | 4 | yes |
| Record latency, isolated records | 80 core cycles | 51 | 4 | yes |
| Record latency, last searched row | 80 core cycles | 138 | 4 | no |
| Record latency, region of 40 peaks | 80 core cycles | 158 (RTL) | bench | no |
| Static IR drop per rail | 3% | VDD 0.46%, VSS 0.54% | 4 | yes |
| LVS | clean | 25 of 25 items | 4 | yes |
| DRC | clean, density included | 7 density markers; main and extra rules unfinished | 4 | no |
| Cells | about 30,000 (limit 60,000) | 43,412 logic cells | 2 | limit yes, plan no |
| Core utilization | 53% | 52.6% after placement | 5 | yes |
| Die | square, 72 pads, seal ring, fill | 3,410 um, 72 pads, sealed and filled | 3 | yes |
| Mutants caught, all modules | 26 of 30 | 25 of 30 | 4 | no |
| Line and branch coverage | 90% | passed | 4 | yes |
| Power, workload at typical | none | 62.7 mW | 4 | - |

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, and the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with the
IHP SG13G2 kit in `$PDK_ROOT` and its OpenROAD platform in `$FLOW_HOME`. Open tools do the rest:
OpenROAD for pictures, KLayout for the GDS, Verilator for the testbench and Python 3 with NumPy for
the reference model and the scripts.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command on the lock, the design, the testbench, coverage and mutants, then
the flow through placement with its checks, the equivalence of the placed netlist with the RTL,
the four-state reset check, the early sign-off check on the placed DEF and the floorplan and scan
check. It took 14 minutes on 15 cores from an empty build folder, with other jobs running. `make signoff` rebuilds the chip from a clean
checkout to a sealed, filled GDS and runs the whole sign-off command and the project's own checks.
Make `build/` a link to a folder outside the checkout (for example under /var/cache) before a
long run.

## Contents

| Folder | Content |
|---|---|
| `doc/` | specification (`plan.rst`), interface description, bus plan, pad list, review table, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/` | chip testbench, its cases (written by the model), planted faults, reset and scan benches |
| `model/` | bit-exact reference model and case generator |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/`, `scripts/` | layout stages, pad table, scan insertion, checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | table and records of the runs that decided something |
