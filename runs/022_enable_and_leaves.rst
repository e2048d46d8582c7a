.. ---------------------------------------------------------------
.. 022_enable_and_leaves.rst  Scan enable timing and clock leaves
.. ---------------------------------------------------------------

=================================================
Run 22: scan enable timing and clock leaf drivers
=================================================

Run 21 held ``scan_en`` at 0 in the layout and stopped at three slew misses on the address pins
of region-table macro RT1, which the routed repair left alone. This run builds the release 1.1
RTL (commit 987a02d) twice in scratch checkouts of main, with the pinned thread counts, and judges
each layout with ``signoff run --only timing,layout,goals``. Build A has the constraint and repair
changes of commits 8d1ffda and 132e24e. Build B adds the leaf drivers of commit 10e9c63.

1 Changes
=========

1. The layout reads the func constraints of sign-off, with ``scan_en`` at 0, in place of a copy
   that gave it 5 ns of input delay. The shift constraints, used by sign-off and by the routed
   repair's second mode, time it as a tester input (5 to 15 ns) over the 40 ns shift period.
2. The repair on extracted routes in the routing stage mends slew and load as well. On the
   route database of run 20 its design round repaired one net and the router finished with no
   violation, so the internal error of release 1.0 did not recur there. In build B the second
   round of the routed repair stage stopped the layout tool with an internal error
   (``buf/sites.rs``, index out of bounds), so that stage skips the design rounds.
3. Each leaf driver of the clock trees takes the size-2 cell of its kind, or the size-4 cell
   where its slew would pass 80 ps at placement. Build B resized 1,400 leaves, 1,247 of them to
   size 4.

With ``scan_en`` free in shift, every scan register is a port register of that mode. The clocks
check then failed on run 20's layout, since the line-buffer read registers follow their memory
clock by design and end 1.68 ns after the mean arrival, against 1.2 ns allowed::

    fail port_skew/shift/slow_1p08V_125C/clk: 1.6817 ns (at most 1.2),
         u_core.u_pixel_path.u_linebuf.read_lower[40]$_DFF_P_/CLK at 4.473, mean 2.791

These registers are listed as clocked apart in the sign-off configuration, with the reason. The
same layout also missed the shift output budget by 2.36 ns from ``scan_en`` to ``rec_data[7]``,
through seven hold cells that the flow had put on the enable's tree while the enable was free.
Builds A and B put none there and meet it.

2 Result
========

.. table:: Run 20 against builds A and B

   ================================== ============ ============ ============
   Figure                             Run 20       Build A      Build B
   ================================== ============ ============ ============
   worst setup slack after placement  -1.26 ns     -0.05 ns     -0.05 ns
   repair buffers, cells              12,438       13,187       12,556
   remapped logic, cells              5,290        3,991        4,619
   scan enable tree, cells            3,193        1,992        2,003
   clock tree, cells                  2,430        2,420        2,420
   clock tree, um2                    56,914       56,798       44,079
   standard cells, no fill            69,955       68,709       68,352
   standard-cell area, um2            1,180,750    1,172,600    1,153,336
   utilization after routing          55.91%       55.79%       55.52%
   power on the workload              77.78 mW     78.18 mW     73.14 mW
   clock network                      23.19 mW     23.62 mW     18.74 mW
   setup at sign-off (goal +0.10)     +0.176 ns    +0.082 ns    +0.074 ns
   hold at sign-off                   +0.102 ns    +0.108 ns    +0.105 ns
   electrical items                   19 of 19     19 of 19     19 of 19
   ================================== ============ ============ ============

Both builds pass every timing, clock, electrical, placement, routing, antenna, grid, power and
IR check. Build B meets the power goal (74 mW) and the clock-network goal (23 mW). The size-8
leaf buffers had drawn 9.6 mW, and the 774 size-4 buffers that replace most of them draw 6.4 mW.
The clock slew at the registers rose from 35 to 59 ps, against 150 ps allowed.

Both builds miss the setup goal of +0.10 ns on the labeler's paths into the region-table input
registers, where the flow's own extraction read +0.21 ns (A) and +0.15 ns (B)::

    0.0819  u_labeler.op_kind[1]     -> u_region_table.wdata_q[82]   build A
    0.0736  u_labeler.current_known  -> u_region_table.wdata_q[60]   build B

In build A the path holds an ``sg13g2_a22oi_1`` that drives 142 fF with a 1.84 ns slew, which
takes 1.43 ns of the path at sign-off. The gap between the flow and sign-off on these paths was
0.09 ns in run 20 and is 0.13 ns here.

3 Not run
=========

The bench, gate-level simulation, equivalence, DRC and LVS were not run on these layouts. The
RTL is that of run 20, and the layout changes reach the netlist only through the tree and the
repairs.
