.. ---------------------------------------------------------------
.. 005_ci_placement.rst  Placed timing of the frozen RTL in CI
.. ---------------------------------------------------------------

==========================================
Run 5: placement of the frozen RTL, as CI
==========================================

The CI target ran the flow through placement on the frozen RTL, with the SPI arming flop in a
kit cell, the scan output selects in kept mux cells and the scan chains stitched by location.
Slack is at the slow corner with 5% derate, 0.3 ns setup uncertainty, scan flops and clock
gates, and ideal clocks::

    worst slack max -0.14
    worst slack min -0.54
    tns max -0.36

.. table:: Placed timing before and after the scan output fix

   ================= ============ ============
   Figure            Run 1        Run 5
   ================= ============ ============
   Worst setup (ns)  -10.67       -0.14
   Total setup (ns)  -21.34       -0.36
   Worst hold (ns)   -0.53        -0.54
   ================= ============ ============

The worst setup paths run from the labeler into the region-table macros, within 5% of the
period. Hold is before any hold repair, which the clock-tree stage does. In the same CI run the
equivalence of the placed netlist with the RTL was proved in two steps (68 s and 54 s), and the
floorplan and scan check passed once its utilization window was set to 53% within half a point.
