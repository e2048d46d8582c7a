.. ---------------------------------------------------------------
.. 004_first_signoff.rst  First whole sign-off run of the routed chip
.. ---------------------------------------------------------------

=======================================
Run 4: first whole sign-off of the chip
=======================================

The routed, sealed and filled layout of commit 2ab0eed (frozen RTL, run 3) was given to the
sign-off command in full, in the modes ``func`` and ``shift`` at the slow, typical and fast
corners. The layout was copied into a folder of its own first, so that later flow runs could not
change it under the command. The run took about 66 minutes up to LVS on 8 cores, most of it in
LVS and the rule decks.

Results
=======

The checks that passed are the function (bench, gate-level simulation on the synthesized and
routed netlists, coverage), equivalence (``equiv`` and ``rtl``), size, placement, macros, grid,
antenna, routing, parasitics, corners, electrical, sdc, constrained, exceptions, power and IR
drop, and LVS::

    PASS  gatesim      22 of 22 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          25 of 25 items passed
    PASS  ir           2 of 2 items passed     (VDD 0.46%, VSS 0.54%, 62.7 mW)

The items that failed are listed below with their cause and the fix that followed.

.. list-table:: Failing items of run 4
   :header-rows: 1

   * - Item
     - Figure
     - Cause
     - Fix
   * - setup/func/slow
     - -0.40 ns, 20 endpoints
     - labeler to region-table macro inputs, weak drivers on long nets
     - repair on extracted routes at a higher price of area (run 6)
   * - output_setup/func/slow, ``frame_irq``
     - -1.90 ns
     - register clocked through the whole tree (2.74 ns), pad 4.2 ns into 8 pF
     - register at its pad, clocked ahead of the tree (run 6)
   * - hold/func, all corners
     - -0.64 ns (pixel inputs), -0.41 ns (SPI)
     - capture registers' clock insertion above the 1.0 ns and 0 ns minimum input delays
     - delay cells after the input pads, hold repair at every corner (run 6)
   * - hold/shift, all corners
     - -1.11 ns
     - crossings become one-clock paths when every clock is ``clk``
     - hold repair with the shift constraints as a second mode (run 6)
   * - clocks port_skew/shift/slow
     - 1.47 ns against 1.2
     - pixel and SPI trees behind their muxes, far from the clk pad
     - open
   * - structure latch
     - 15 lockup latches
     - scan lockup latches not listed
     - listed under ``[[allow]]`` with their reason
   * - crossings reset/rst_n
     - pixel reset synchronizer's first stage feeds a lockup latch
     - the stitch did not see its constant data input as foreign
     - stages paired by name in the stitch (commit bbdcc66), not yet rerun
   * - mutants
     - 25 of 30
     - five survivors that change nothing at the pins
     - pending, with reasons in the specification

Not finished when this record was written: DRC (main and extra rules; the back-end rules had
shown only the bond-pad markers that the command notes and does not count, and the density rules
had failed on Metal1 to Metal5 and Activ windows of this GDS, which predates the own Activ fill),
and the faults check. The whole run was not repeated on the closed layout of run 6, whose timing
was checked with ``--only slack,clocks,electrical``.
