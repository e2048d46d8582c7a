# Minivet-SDP

Minivet-SDP is a streak-mode star detector for the star trackers of agile satellites, built as a
full chip in IHP SG13G2 at 100 MHz. It takes the 12-bit pixel stream of a 2,048 x 2,048 star
camera, correlates every pixel along the streak that the gyro rate predicts, labels the connected
regions of the thresholded response and sends one 64-bit record for each region (flux, size,
blend flag and the streak-midpoint centroid in 1/16 pixel) on an 8-bit source-synchronous port.
The host sets the kernel and the threshold over SPI. The chip is one flat level, `minivet`, with
twelve SRAM macros, about 43,000 logic cells and a 72-pad ring.

<img src="doc/img/layout_placed.png" width="360" alt="Placed layout of minivet">

## Status

The RTL is frozen at commit 2ab0eed. The chip has been taken through clock trees, routing, seal
ring and fill to a GDS, and the first whole run of the sign-off command on that layout (run 4 in
`runs/`, layout of commit 2ab0eed) gives **SIGNOFF FAIL: the chip is not signed off**. The
function checks pass: the testbench on RTL and on the synthesized and routed netlists, coverage,
equivalence of the routed netlist with the RTL, power and static IR drop. Open are timing (setup
-0.40 ns on the labeler-to-table path, the frame interrupt's output budget, input hold at the
pixel and SPI pins, hold and port skew in scan shift), 5 of 30 mutants, the bus plan's layers, and
two latency cases of requirement 5 (regions in the last searched row, and a region of 40 peaks).
Every open item stands with its figure in `signoff/pending` and in the review's list of open
weaknesses (`doc/design_review.rst`).

## Targets and results

The table gives the specification's targets against the figures of run 4 (sign-off command,
layout of commit 2ab0eed) and of the testbench at the same commit.

| Target | Specification | Measured | Met |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C, mode func | 10 ns, slack >= 0 | -0.40 ns (20 endpoints) | no |
| Hold, every corner and mode | slack >= 0 | -0.64 ns (pixel inputs), -1.11 ns (shift) | no |
| Record port window at the pins | 9.0 ns setup, 2.0 ns hold | met | yes |
| Frame interrupt output budget | 4.0 ns before clk | -1.90 ns | no |
| Sustained workload, 2048 x 16 strip at 90 MHz | 32,768 pixels, 0 overflows | 32,768, 0 (RTL and both netlists) | yes |
| Record latency, isolated records | 80 core cycles | 51 | yes |
| Record latency, last searched row | 80 core cycles | 138 | no |
| Record latency, region of 40 peaks | 80 core cycles | 158 | no |
| Static IR drop per rail | 3% | VDD 0.46%, VSS 0.54% | yes |
| Cells | about 30,000 (limit 60,000) | 43,412 logic cells | limit yes, plan no |
| Core utilization | 53% | 52.6% after placement | yes |
| Die | square, 72 pads, seal ring, fill | 3,410 um, 72 pads, sealed and filled | yes |
| Mutants caught, all modules | 26 of 30 | 25 of 30 | no |
| Line and branch coverage | 90% | passed | yes |
| Power, workload at typical | none | 62.7 mW | - |
| DRC and LVS | clean | see run 4 | DRC_LVS |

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
check. It takes about 11 minutes on 15 cores. `make signoff` rebuilds the chip from a clean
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
