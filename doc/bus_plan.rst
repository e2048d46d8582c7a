.. ---------------------------------------------------------------
.. bus_plan.rst  Routes, layers and stations of the long buses
.. ---------------------------------------------------------------

=====================
Minivet-SDP bus plan
=====================

Pixels enter the macro field from the west strip and leave it as records at the east pads. On
the way every buffered row crosses a line buffer, every response crosses the response memories
and every region crosses the region table. This document gives each bus that runs across or
along the field its route, its layers and its pipeline stations, and counts the stations
against the record latency of requirement 5 of the specification. A station is one register
stage. The figures are for K = 9 and the trial core of 2,680 um.

1 Macro field
=============

1.1 Channels
------------

The floorplan of the Minivet-SDP design specification (section 6) places the macros in three
columns. Macros in R0 have their pins on the bottom edge and macros in MX on the top edge, so
each pair of macro rows faces one channel. The channels and free bands that the buses use are
listed below in core coordinates, with the macro edges that bound them.

.. table:: Channels and free bands

   ============== =================== ================ ==================================================
   Name           x (um)              y (um)           Bounded by
   ============== =================== ================ ==================================================
   West strip     0 to 234            full height      core edge, LB0, LB2, LB4, LB6 (west edges)
   Channel 1      234 to 1,655        1,785 to 2,065   LB0, LB1 pins (south) and LB2, LB3 pins (north)
   Channel 2      234 to 1,655        615 to 895       LB4, LB5 pins (south) and LB6, LB7 pins (north)
   Middle gap     234 to 1,655        1,280 to 1,400   LB4, LB5 (north edges) and LB2, LB3 (south edges)
   Adder column   1,655 to 1,835      full height      LB1, LB3, LB5, LB7 (east edges) and column E
   Channel A      1,835 to 2,520      1,785 to 2,065   RESP_E pins (south) and RESP_O pins (north)
   East band      1,835 to 2,619      1,014 to 1,400   RT0 (north edge) and RESP_O (south edge)
   Channel B      1,835 to 2,619      615 to 895       RT0 pins (south) and RT1 pins (north)
   ============== =================== ================ ==================================================

A two-port macro is 685.5 um by 385.4 um and a single-port one 784.5 um by 118.8 um. The
channels are 280 um high (``CHANNEL_HEIGHT``). The middle gap and the 50 um slot between the two
line-buffer columns hold no cells, because no pin faces them, but they carry wires.

1.2 Layers
----------

The macros block Metal1 to Metal4 over their whole area, and their pins are on Metal2. Metal1,
Metal3 and Metal5 run east to west, Metal2, Metal4 and TopMetal1 north to south. The rules for
every bus are:

- No signal crosses a macro below Metal5.
- A crossing from west to east over a macro uses Metal5 between the macro straps (3 um wide at a
  30 um pitch, so 27 um are free between two straps).
- A crossing from north to south over a macro uses TopMetal1 between the core straps (4 um wide
  at a 100 um pitch).
- Any bus may use TopMetal1 in the tracks between the core straps, over a channel as well as
  over a macro. The router sees the straps as obstructions.
- TopMetal2 carries power only.

2 Buses
=======

2.1 Routes
----------

The buses are listed below in data-flow order with their width, their ends and their route. The
names are those of the machine-readable plan (``flow/bus_plan.csv``, section 4).

.. table:: Bus routes

   ================ ========== ================================ ================================ =====================================================
   Bus              Width      Source                           Sink                             Route
   ================ ========== ================================ ================================ =====================================================
   write_data       2 x 32     ``bg_sub`` difference register   line buffers, A port ``A_DIN``   west strip, then east along channel 1 (LB0 to LB3)
                                                                                                 and channel 2 (LB4 to LB7), one register set each
   write_control    2 x 10, 8  ``linebuf`` column and row slot  A port ``A_ADDR``, ``A_WEN``,    as write_data
                                                                ``A_MEN``
   live_pixel       13         ``linebuf`` station              live lane (lane 8) window        west strip, east through the middle gap to the
                                                                                                 adder column
   read_0 to read_7 32 each    line buffer B port ``B_DOUT``    lane of the same number          down (R0) or up (MX) into the macro's own channel
   lane_sums        9 x 18     lane running sums                partial and live registers       east along channels 1 and 2 to the adder column
   partial_sums     20, 20, 18 partial and live registers       final sum                        in the adder column, between the two channel ends
   response         17         ``kernel_sum`` output register   elastic buffer in ``resp_buf``   north in the adder column, east into channel A
   response_ready   1          ``resp_buf`` ready register      ``line_ctrl`` in the west strip  channel A, west along channel 1 or the middle gap
   label            108        peak window, first column stage  labeler run registers            south from channel A to channel B, over RESP_O and
                                                                                                 RT0 on TopMetal1, or in the adder column
   label_writeback  22, 10, 4  labeler                          response memories, A port        channel B back to channel A, as label
   table_write      128, 8, 4  labeler and record address       region table, A port             in channel B (RT0 pins south, RT1 pins north)
   table_record     128        region table ``A_DOUT``          record entry registers           in channel B
   record_port      9          serializer                       ``rec_data``, ``rec_valid`` pads east from channel B over the east strip to the pads
   ================ ========== ================================ ================================ =====================================================

2.2 Layers, stations and repeaters
----------------------------------

The layers, the stations and the repeaters planned for each bus are listed below. The station
registers are named by their RTL instance names inside ``u_core.u_pixel_path`` or
``u_core.u_region_path``. A station count is the number of register stages between the source
and the sink of each bit. Two figures mean that the bits of the bus differ, as noted.

.. table:: Layers and stations

   ================ =================== ======== ======================================== =============================
   Bus              Layers              Stations Station registers                        Repeaters
   ================ =================== ======== ======================================== =============================
   write_data       Metal1 to TopMetal1 2 to 3   ``u_linebuf.diff_q``, ``pending``,       allowed, west of the stations
                                                 ``wr_data_upper``, ``wr_data_lower``
   write_control    Metal1 to TopMetal1 1        ``u_linebuf.wr_addr_upper``,             allowed, west of the stations
                                                 ``wr_addr_lower``, ``wr_en``
   live_pixel       Metal1 to TopMetal1 0        none                                     allowed
   read_0 to read_7 Metal1 to TopMetal1 1        ``u_linebuf.read_upper``, ``read_lower`` none before the station
   lane_sums        Metal1 to TopMetal1 1        ``u_kernel_sum.lane_q``                  allowed
   partial_sums     Metal1 to TopMetal1 0        none                                     allowed
   response         Metal1 to TopMetal1 0        none                                     allowed
   response_ready   Metal1 to TopMetal1 0        none                                     allowed
   label            Metal1 to TopMetal1 1        ``u_nms.col_*`` (108 registers)          allowed
   label_writeback  Metal1 to TopMetal1 0        none                                     allowed
   table_write      Metal1 to TopMetal1 0        none                                     allowed
   table_record     Metal1 to TopMetal1 1        ``u_region_table.rdata``                 none before the station
   record_port      Metal1 to TopMetal1 1        ``u_record_out.rec_data_q``,             allowed after the station
                                                 ``rec_valid_q``
   ================ =================== ======== ======================================== =============================

The even pixel of each pair waits one pixel in ``pending`` before the pair is written, so its
half of write_data passes three stations and the odd half two. The line buffers are written
once every two pixels, so this costs no cycle on the record path.

The read buses and the table read bus are planned without a repeater ahead of their station,
because the two-port read leaves about 1.4 ns for the wire and the skew (specification, section
9.3). Their station registers must sit within 50 um of the data pins. Elsewhere the timing
repair places repeaters as it needs, and the check prints the longest run of buffers and
inverters on each bus for the record.

Three buses have no station although they run between units:

- response_ready closes the loop between the elastic buffer and the step sequencer. The ready
  limit of the elastic buffer allows for the one ready register, so a station would need that
  limit lowered by one entry.
- label_writeback and table_write drive the macro inputs from the labeler in the cycle of the
  access, as the labeler's write bypass assumes. Each must close within one cycle with the macro
  setup, which limits how far the labeler may sit from the memories.

3 Record latency
================

The stations of the path that a record takes are counted below against the latency budget of
the specification (section 9.1). The path starts with the closure pixel at the west pads and
ends with the record's last byte at the east pads. The line buffers are not on it, because the
closure pixel enters the live lane from the write-bus station.

.. table:: Stations on the record path

   =========================================================== ====== ==============================================
   Step of the budget                                          Cycles Bus stations in the step
   =========================================================== ====== ==============================================
   Pad, capture, FIFO write, pointer synchronizer, FIFO read   7      none
   Background subtraction                                      2      none
   Write-bus station and live lane                             2      ``diff_q`` (write_data, live_pixel)
   Lane-sum station, partial and final sums, scale, threshold  5      ``lane_q`` (lane_sums), partial registers
   Response bus station, peak detection, elastic buffer        4      elastic buffer (end of response)
   Label bus station, labeling, closure test                   4      ``col_*`` (label)
   Closed-label queue, entry from the cache                    2      ``rdata`` (table_record)
   Division of both centroids                                  8      none
   Start of the serializer on a ``rec_div`` edge               2      none
   Eight bytes at two cycles each                              16     none
   Output register and pad                                     1      ``rec_data_q`` (record_port)
   Total                                                       53
   =========================================================== ====== ==============================================

The stage counts of the table agree with the placed netlist. From the background difference
register to the response register the netlist has six register stages (``diff_q``, the live
lane sum, ``lane_q``, the partial and live registers, the final sum and the clamped response),
which with the response register itself are the 7 cycles of the third and fourth steps. From the
response register to the closed-label queue it has six stages, among them the elastic buffer
and the label bus station, within the 8 cycles of the fifth and sixth steps. Note that the entry of a
closed region is read again from the region table through ``rdata``, not taken from the
labeler's cache as the step's name says. The testbench measured 51 cycles at most in the
workload run on the RTL, against 53 counted and the specification's limit of 80. The routed
netlist has not been run for it yet.

4 Check on the layout
=====================

4.1 Machine-readable plan
-------------------------

``flow/bus_plan.csv`` holds one row for each bus of section 2, with the columns below. Lines
that start with ``#`` are comments.

.. table:: Columns of the bus plan file

   ========= ===================================================================================
   Column    Content
   ========= ===================================================================================
   bus       name of the bus
   source    regular expression on ``INSTANCE PIN`` of the pins where the bus starts
   sink      regular expression on ``INSTANCE PIN`` of the pins where the bus ends
   station   regular expression on the instance names of the station registers, or ``-``
   stations  planned register stages between source and sink, ``N`` or ``N-M``
   layers    allowed routing layers as ``LOW-HIGH``
   ========= ===================================================================================

The nets of a bus are found by connectivity, not by name, because synthesis names most nets by
number. ``scripts/check_bus_plan.py`` reads the DEF with the kit's LEF views and follows every
source pin forward through logic and through station registers, level by level. A data input of
a register other than a station ends the path, and scan inputs, clocks, resets and the scan
output muxes are not followed. Each sink pin keeps the depth at which it is first reached, so
the enable loops of a stalled pipeline add no stage. The bus nets are the nets that lie on a
path from a source to a sink.

The check fails (exit 1) when a bus has no source or sink pin in the DEF, when a sink pin is not
reached, when the stations of a sink pin fall outside the plan, when a bus net uses a layer
outside its plan, or when a wire or via of a bus net below Metal5 lies over a macro. A wire that
reaches a macro pin ends inside the outline, so the outline is shrunk by 1 um for that test. A
placed DEF is checked for stations and net membership only. The check prints one line per bus::

    python3 scripts/check_bus_plan.py --def build/minivet/place/minivet.def

It takes about 15 s on the placed DEF and 20 s on the routed one. ``make bus-plan`` runs it on
the final DEF, and ``make signoff`` runs that target after the sign-off command, with the other
own checks. Run 8 predates that target and ran the script by hand.

4.2 Results
-----------

On the placed layout all 20 rows hold their stations and reach every sink pin::

    PASS     read_0                     stations 1    (  26 regs) nets   287 repeaters 2 layers not routed
    PASS     label                      stations 1    ( 108 regs) nets  3156 repeaters 9 layers not routed
    bus plan: 20 of 20 buses match on placed DEF build/minivet/place/minivet.def

On the routed layout of run 8 (``build/minivet/final/minivet.def``) all 20 rows hold their
stations and layers, and no bus net runs below Metal5 over a macro::

    PASS     read_0                     stations 1    (  26 regs) nets   282 repeaters 1 layers Metal1:715 Metal2:2238
             Metal3:1146 Metal4:295 Metal5:164 TopMetal1:24
    PASS     table_write                stations 0    (   0 regs) nets 10727 ... TopMetal1:909
    bus plan: 20 of 20 buses match on routed DEF build/minivet/final/minivet.def

Thirteen buses use TopMetal1 for some of their wires, from 5 segments (live_pixel) to 909
(table_write). The first plan kept TopMetal1 for crossings over macros, and run 6 showed 12
buses against it. The requirements allow signals on TopMetal1 wherever the grid leaves tracks,
so the rule of section 1.2 was widened after run 6. What the plan's route in section 2.1 says
about channels is not held by the check, and the stations of the write bus, the partial adders
and the labeler are not all placed in the channels that it names.

4.3 Failure on bad input
------------------------

The check was run once on a plan with wrong rows (``tests/cases/bus_plan/wrong_rows.csv``) and
once on a copy of the routed DEF with one Metal3 wire added to a read_0 net across LB0. Both
failed with exit 1::

    FAIL     read_0   ...; stations 1, planned 2; uses TopMetal1 outside Metal1-Metal5
    FAIL     read_1   ...; uses Metal4 Metal5 TopMetal1 outside Metal1-Metal3
    FAIL     read_8   stations -    (   0 regs) nets     0 repeaters 0 layers -; missing: 0 sources, 0 sinks
    FAIL     read_0   ...; 1 nets below Metal5 over a macro (_00614_ over u_lb_0 on Metal3)

Not checked by the script: whether each station lies in the channel that section 2.1 names (only
its count and its connections are checked), the distance of the read registers from their pins,
and the repeater runs, which are printed but not held to a limit. A count outside the script
shows that 77 data outputs of the line buffers and the region table drive a buffer before their
read register in the routed layout, against the plan of none.
