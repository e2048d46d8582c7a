.. ---------------------------------------------------------------
.. 021_scan_enable_case.rst  scan_en held at 0 in the layout
.. ---------------------------------------------------------------

==========================================
Run 21: scan_en held at 0 in the layout
==========================================

The layout's constraints leave ``scan_en`` free, with 5 ns of input delay at placement and none
after the tree, so that the paths into the scan inputs get hold repair. Sign-off holds it at 0
in ``func`` and at 1 in ``shift``. Since run 14 the routing stage also loads the shift
constraints as a second mode and repairs hold there, so the free enable is no longer needed for
that. This run held ``scan_en`` at 0 by case analysis in the layout's constraints, as sign-off
does, and built the layout of commit abc98f1 with only that change, in a scratch checkout. The
change was not committed.

.. table:: Release 1.1 (run 20) against the same layout with scan_en held at 0

   ================================== ============ ============
   Figure                             Run 20       scan_en at 0
   ================================== ============ ============
   worst setup slack after placement  -1.26 ns     -0.05 ns
   scan enable tree, cells            3,193        1,990
   repair buffers, cells              12,438       13,152
   placed cells                       69,955       68,665
   standard-cell area, um2            1,180,750    1,171,941
   power on the workload              77.78 mW     78.15 mW
   clock network                      23.19 mW     23.62 mW
   setup, hold at sign-off            +0.176,      +0.131,
                                      +0.102 ns    +0.107 ns
   electrical items                   19 of 19     11 of 19
   ================================== ============ ============

Placement no longer reads the enable's 5 ns budget as a failing path, and the enable's tree
shrinks to the buffers that its fanout needs. But the layout differs from run 20 from placement
on, and three address pins of region-table macro RT1 end with a slew of 0.72 ns against 0.595
at the slow corner, with 309 fF on ``addr_q[7]`` against 300. The routed repair leaves slew and
load limits to the repair on global routes, so nothing mended them. The clock network drew
0.43 mW more. The change is kept out until the address bus of the region table gets a limit of
its own in the layout, and it stays the first step on the scan enable for the next round. Only
the checks in the table and placement, antenna, routing and the goals were run on it.
