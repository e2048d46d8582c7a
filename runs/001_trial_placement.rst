.. ---------------------------------------------------------------
.. 001_trial_placement.rst  First placement of the full chip
.. ---------------------------------------------------------------

==================================
Run 1: first placement of the chip
==================================

The first full netlist (K = 9, region path still in development) was synthesized at the slow
corner with the technology LEF and placed on the trial core of 2,680 um. It gave 36,895 logic
cells without buffers and ties, and 0.637 mm2 of cell area. The utilization after placement is
51%, of which the macros take 2.83 mm2.

The worst setup path group was the forwarded record clock::

    rec_clk   -10.67 ns   clk flop -> scan tail buffer -> scan output mux -> rec_data[7]

The path runs from the end of a scan chain through the scan output mux. Synthesis had built the
mux ``sel ? tail : data`` as and-or gates with the consensus term ``data & tail``, which is
logically redundant but keeps a timing arc from the scan tail to the pad whatever the select.
Case analysis on ``test_mode`` therefore could not cut the scan path, and it was timed against
the functional record clock. The fix puts each scan output select into one kept kit mux cell
(``scan_mux``). With it the next placement (run 2) has no ``rec_clk`` violation.

.. table:: Worst setup slack by clock group

   ========= ==========
   Group     Slack (ns)
   ========= ==========
   clk       +0.01
   rec_div   +1.17
   pix_clk   +3.18
   spi_sclk  +18.49
   rec_clk   -10.67
   ========= ==========

Hold was -0.53 ns with ideal clocks before any hold repair. Not checked in this run: clock trees,
routing, hold after repair and every sign-off check beyond placement.
