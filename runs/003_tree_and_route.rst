.. ---------------------------------------------------------------
.. 003_tree_and_route.rst  Clock trees, routing and the GDS
.. ---------------------------------------------------------------

=========================================
Run 3: clock trees, routing and first GDS
=========================================

The placed chip (43,412 logic cells, K = 9) was taken through the clock
tree, timing repair, global and detailed routing and the GDS with seal
ring and fill. Slack is from the router's own extraction at the slow
corner for setup and the fast corner for hold.

Clock tree
==========

The first tree was built from the clock sources alone. The builder traced
``clk`` through the clock muxes into the pixel, SPI and record domains and
balanced all 8,429 sinks as one tree::

    Max level of the clock tree: 60
    Latency 3695.5 - 5079.7 ps, skew 1384.2 ps

Hold repair then faced 8,186 failing endpoints and was stopped. The tree is
now built on its roots: the core-side net of each clock pad, the output of
each clock mux and the output of each clock gate, which the script finds by
walking the clock network. Strong buffers and inverters (8x and 16x) took
the core tree from 3.0 to 2.3 ns.

The trees behind the twelve clock gates are built on their own and ended
0.7 to 2.0 ns after the core registers, the line-buffer read registers
last. Each gate is now moved to the core tree net whose arrival leads the
core registers by the delay of its own tree. The memories stay on the core
tree and are clocked 0.14 to 0.46 ns before their read registers.

.. table:: Clock arrival at the slow corner, before and after the gate moves

   ================================= ============ ============
   Figure                            Before       After
   ================================= ============ ============
   clk port registers, min to max    2.50-4.52 ns 2.64-3.06 ns
   clk port registers, off the mean  1.64 ns      0.34 ns
   Line-buffer read registers        3.74-4.52 ns 2.80-2.97 ns
   Hold buffers after the tree       924          570
   ================================= ============ ============

The two columns come from successive netlists of the changing RTL, placed
with the same settings.

Routing
=======

Global routing with adjustments of 0.65 (Metal2), 0.5 (Metal3) and 0.15
above ended 220 tracks over the adjusted capacity on 168 gcell edges, all
inside the raw capacity, around the record logic east of the region table.
Detailed routing on 8 threads reached 0 violations in the sixth pass. The
first routed run read -0.43 ns at the region-table write data and 0.00 ns
of hold at the memory inputs, so setup and hold are now repaired again on
the global routes and on the extracted routes.

.. table:: Routed timing

   ================================ ========== ==========
   Figure                           First      Second
   ================================ ========== ==========
   Setup, register paths of clk     -0.43 ns   -0.11 ns
   Hold, memory inputs (fast)       0.00 ns    +0.11 ns
   Router violations                0          0
   Antenna violations               0          0
   ================================ ========== ==========

The worst setup path runs from the labeler (``current_known``) to the data
inputs of ``u_rt_1``. A two-input NAND drives 0.14 pF of wire there, and the
memory is clocked 0.56 ns before the launching register.

The layout checks of the sign-off command (placement, grid, antenna,
macros and routing) were run on the final DEF. Routing failed at first::

    fail top_layer: 34 nets above TopMetal1: clk on TopMetal2 at 1628.000 3305.000 um, ...

The bond pads had received their port pins on TopMetal2, which carries
power only. The final stage now moves every signal port pin to TopMetal1,
where the bond pad has the same square, and all five checks pass.

GDS
===

The GDS is streamed from the final DEF with the kit's cell layouts, then
gets the kit's seal ring and metal fill. A trial of the kit's Activ fill
on this die was killed after 17 minutes at 14 GB of memory (the cause was
not traced), so Activ is filled by an own script in the space outside every
cell that has front-end layers.
The global densities were measured on the filled GDS with a short KLayout
script (the rule deck itself was not run).

.. table:: Global density of the filled GDS

   ========== ======== ==========
   Layer      Density  Rule
   ========== ======== ==========
   Activ      40.5 %   35 to 55 %
   GatPoly    15.1 %   15 % min
   Metal1     37.0 %   35 to 60 %
   Metal2     39.2 %   35 to 60 %
   Metal3     44.8 %   35 to 60 %
   Metal4     45.1 %   35 to 60 %
   Metal5     43.9 %   35 to 60 %
   TopMetal1  46.4 %   25 to 70 %
   TopMetal2  47.6 %   25 to 70 %
   ========== ======== ==========

GatPoly comes from the poly strips of the filler cells alone and passes by
0.1 points. The 800 um window rules were not measured.

Rerun after the scan chains were stitched anew
==============================================

Once the scan chains were stitched anew, the stages from placement on ran
again. Repair on the extracted routes then stopped inside its slew and load
rounds with an internal error of the router, so those rounds are now left
out (slew and load are repaired on the global routes). The route then read
-0.53 ns on ``clk`` (labeler and NMS paths into the region table), -1.09 ns
on the scan-in paths, +0.11 ns of hold and 0 router violations. The final
stage was not run again on it, so the GDS above belongs to the netlist
before the new stitch.

Open items
==========

- The committed constraints give no mean-arrival port budgets, so these
  runs read the flow constraints through a run-time wrapper that does, and
  that gives ``scan_en`` no input delay. Without it the tree latency
  counts against every port and repair chases ``scan_en`` on 8,000 scan
  enables. The remaining ``path delay`` miss (-0.80 ns) is the scan-in path
  from ``pix_data`` into scan data pins, which exists only while scan_en is
  free.
- The pixel capture registers see 2.0 ns of clock insertion, not under
  0.85 ns, because the pixel tree also reaches the FIFO write side and the
  lost-pixel counter across the die.
- DRC, LVS, density windows and timing at sign-off's extraction were not
  run. GatPoly has no fill of its own.
