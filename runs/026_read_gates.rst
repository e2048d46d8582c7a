.. ---------------------------------------------------------------
.. 026_read_gates.rst  One read gate for each line buffer
.. ---------------------------------------------------------------

=========================================
Run 26: one read gate for each line buffer
=========================================

In run 25 the read registers of the eight line buffers share two clock gates, one for each
channel, and end 1.06 to 2.20 ns after their memory clock at the tree stage. Their lateness costs
hold cells on the scan paths into them, and they are listed as clocked apart in shift. This run
gave each line buffer a read gate of its own beside its macro, as run 16 had tried, on commit
1e92aa6 in scratch checkouts with the pinned thread counts. Build A has only that RTL change.
Build B also groups the memory-pin ties within 120 um instead of 40, since 36 tie cells of
build A drove a single memory pin. Each layout was judged with ``signoff run --only
timing,layout,goals``, and the RTL with ``--only bench,mutants``. Neither change was committed.

.. table:: Run 25 against builds A and B

   ================================== ============ ============ ============
   Figure                             Run 25       Build A      Build B
   ================================== ============ ============ ============
   read registers after their memory  1.06 to 2.20 0.08 to 0.90 0.04 to 0.61
   clock at the tree stage, ns
   hold cells                         3,079        2,341        2,173
   tie cells                          473          469          403
   standard cells, no fill            66,799       65,062       65,084
   standard-cell area, um2            1,145,708    1,129,573    1,127,439
   power on the workload              66.86 mW     66.57 mW     66.78 mW
   clock network                      16.80 mW     16.40 mW     16.61 mW
   setup, hold at sign-off            +0.185,      +0.113,      +0.160,
                                      +0.100 ns    +0.101 ns    +0.100 ns
   ================================== ============ ============ ============

The bench passed every run and the mutant draw caught 26 of 30 and 14 of 20. The read registers
now follow their memories closely, and 740 to 900 hold cells went. Both layouts end 62 and 84 cells
above the placed-cell goal of 65,000, within the spread that a changed placement gives, and both
fail the clocks check on one pixel port register::

    fail port_skew/func/slow_1p08V_125C/pix_clk: 0.50029 ns (at most 0.5),
         u_core.u_pixel_path.u_pix_if.lost_gray[15]$_DFFE_PN0P_/CLK at 2.525, mean 3.025   build A
    fail port_skew/func/slow_1p08V_125C/pix_clk: 0.51022 ns (at most 0.5)                  build B

Run 25 passed the same item at 0.448 ns. The likely cause, which was not traced, is that the
pixel FIFO gates take taps of the pixel tree and their loads move the mean of the pixel port
registers later than the lost count register on an untouched branch. The change stays out until the gate placement
keeps the pixel port registers within their limit, and release 1.1 remains run 25. Gate-level
simulation, equivalence, DRC and LVS were not run on these layouts.
