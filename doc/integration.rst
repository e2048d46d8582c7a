.. ---------------------------------------------------------------
.. integration.rst  Notes for the board and package of Minivet-SDP
.. ---------------------------------------------------------------

==============================
Minivet-SDP integration notes
==============================

Minivet-SDP is delivered as a full chip: a sealed and filled GDS of the die with its 72 pads,
for the previous detector's 72-lead ceramic quad flat pack. These notes give what the package,
the board and the test floor need beyond the interface description.

1 Package and supplies
======================

The pads and their bonding order are in the Minivet-SDP pad list, which a script writes from the
pad table of the layout. The die holds 10 core VDD pads, 10 core VSS pads and 9 IOVDD/IOVSS pairs.
Every output lies within four outputs of an I/O supply pair. The core supply is 1.2 V (1.08 V at
the slow corner) and the I/O supply 3.3 V.

The core grid is fed at the 20 core supply pads alone. The whole static drop of 3% on each rail
belongs to this one flat level, since no other level adds its own.

2 Clocks and resets
===================

The table below lists what each clock input needs from the board.

.. table:: Clock inputs

   ========== ================================== ==========================================
   Input      Source on the board                Needs
   ========== ================================== ==========================================
   clk        oscillator                         100 MHz, free running while ``rst_n`` is low
   pix_clk    sensor, forwarded with its data    up to 90 MHz, may stop between frames
   spi_sclk   host processor                     up to 20 MHz, idles low between transfers
   ========== ================================== ==========================================

``rst_n`` must stay low for at least four cycles of ``clk`` and, where the pixel clock runs, of
``pix_clk``, so that both synchronizers clear. ``spi_cs_n`` must be high when ``rst_n`` rises, and
the first SPI transfer may start 10 ns later.

3 Board timing
==============

The record port is source synchronous. The receiver samples ``rec_data`` and ``rec_valid`` on the
rising edge of ``rec_clk``, which the chip launches 15 ns after the data, half way through the
byte. The board traces of ``rec_clk`` and ``rec_data`` must be matched, because the window of
9 ns setup and 2 ns hold is counted at the pins. The sign-off constraints assume 8 pF on every
output and a driver equal to ``sg13g2_buf_8`` on every input.

4 Test
======

Scan shift runs at 25 MHz with ``test_mode`` and ``scan_en`` high. The eight chains enter on
``pix_data[7:0]`` and leave on ``rec_data[7:0]``. Their lengths are written by the layout flow into
its chain report, and a simulation of the final netlist shifts a pattern through every chain.
The chains are balanced to within one flop.

5 Hand-off views
================

``make handoff`` writes the views below from the signed-off database into ``build/minivet/handoff``.

.. table:: Hand-off views

   ============== ====================================================
   View           Content
   ============== ====================================================
   GDS            sealed and filled die, macros and pads merged
   LEF            abstract of the die with its pad pins
   Liberty        timing model of the die at the slow and fast corners
   Netlist        final Verilog netlist with scan
   SPEF           extracted parasitics, one file a corner
   SDC            the constraints of the modes ``func`` and ``shift``
   ============== ====================================================

6 Known limits
==============

A region in the last searched row of a frame is closed only when the frame ends, because the
frame's height is seen only when ``pix_fv`` falls. Its record can leave up to a line time after
the frame's last pixel, outside the latency limit of the specification. The chip's logic is about
43,000 cells against the 30,000 planned.
