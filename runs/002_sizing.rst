.. ---------------------------------------------------------------
.. 002_sizing.rst  Cell count of the full chip and the choice of K
.. ---------------------------------------------------------------

=====================================
Run 2: full-chip size and choice of K
=====================================

With the region path complete, the chip was synthesized at K = 9 with the technology LEF, the
slow corner and every register kept. The paths were also synthesized alone for area::

    whole chip     43,412 logic cells, 8,390 registers, 0.726 mm2 of logic
    pixel_path     16,762 cells, 4,599 registers
    region_path    23,342 cells, 3,089 registers
    spi_regs        2,028 cells,   518 registers

The plan expected about 30,000 cells. The difference lies in the labeler, whose prefetch slots
and label maps were added to sustain dense merges. A kernel lane costs about 1,300 cells, so
K = 7 would save about 2,700 cells and still leave the chip 36% over, at the cost of two rows of
reach and two macros. K stays at 9.

.. table:: Size before and after the region path

   ============================= ============ ============
   Netlist                       Logic cells  Logic area
   ============================= ============ ============
   Run 1, region path unfinished 36,895       0.637 mm2
   Run 2, complete chip          43,412       0.726 mm2
   ============================= ============ ============

Not done: a trial synthesis at K = 7, which needs the line-buffer and lane instances to be
generated from K. The figure for K = 7 is an estimate from the lane count.
