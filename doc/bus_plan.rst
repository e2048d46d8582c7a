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
listed below in core coordinates, with the macro edges that bound them and the area names of
the machine-readable plan.

.. table:: Channels and free bands

   ============== ============ =================== ================ ==================================================
   Name           Plan area    x (um)              y (um)           Bounded by
   ============== ============ =================== ================ ==================================================
   West strip     west_strip   0 to 234            full height      core edge, LB0, LB2, LB4, LB6 (west edges)
   Channel 1      channel_1    234 to 1,655        1,785 to 2,065   LB0, LB1 pins (south) and LB2, LB3 pins (north)
   Channel 2      channel_2    234 to 1,655        615 to 895       LB4, LB5 pins (south) and LB6, LB7 pins (north)
   Middle gap     none         234 to 1,655        1,280 to 1,400   LB4, LB5 (north edges) and LB2, LB3 (south edges)
   Adder column   adder_column 1,655 to 1,835      full height      LB1, LB3, LB5, LB7 (east edges) and column E
   Channel A      channel_A    1,835 to 2,520      1,785 to 2,065   RESP_E pins (south) and RESP_O pins (north)
   East band      none         1,835 to 2,619      1,014 to 1,400   RT0 (north edge) and RESP_O (south edge)
   Channel B      channel_B    1,835 to 2,619      615 to 895       RT0 pins (south) and RT1 pins (north)
   East strip     east_strip   2,619 to 2,680      full height      RT0, RT1 (east edges) and the core edge
   ============== ============ =================== ================ ==================================================

A two-port macro is 685.5 um by 385.4 um and a single-port one 784.5 um by 118.8 um. The
channels are 280 um high (``CHANNEL_HEIGHT``), and the 12 um halo (``MACRO_HALO``) along each
macro edge holds no rows. The middle gap and the 50 um slot between the two line-buffer columns
hold no cells, because no pin faces them, but they carry wires.

1.2 Layers
----------

The layer set of each bus follows from four facts of the kit and the grid:

- The macro pins are on Metal2 and the cell pins on Metal1. Routing starts on Metal2, so Metal1
  carries only the short pieces of pin access.
- Metal1, Metal3 and Metal5 run east to west, and Metal2, Metal4 and TopMetal1 north to south.
- The macros block Metal1 to Metal4 over their whole area. Their Metal5 straps are 3 um wide at a
  30 um pitch, which leaves 27 um (about 64 tracks) between two straps. The core straps on
  TopMetal1 are 4 um wide at a 100 um pitch, which leaves about 42 tracks of 2.28 um in every
  100 um. TopMetal2 carries power only.
- Outside the macros there is no strap below TopMetal1, so Metal2 to Metal5 are free in every
  channel and strip. A 280 um channel offers about 660 tracks on each of Metal3 and Metal5, and
  the busiest one, channel 1, takes fewer than 300 bus bits along its length.

Each wire of a bus therefore lies in one of two segments, which the plan gives separately:

- The channel segment is the free core of the channels, strips and gaps. A run along a channel
  needs one layer of each direction below the straps, so the channel segment of every bus is
  Metal1 to Metal5. Metal5 is allowed there because a long east-west run may take it instead of
  Metal3, which the rows need for pin access.
- The crossing segment is the area over a macro, less 1 um at the edge where the routes reach the
  pins. Only Metal5 (east to west, between the macro straps) and TopMetal1 (north to south,
  between the core straps) pass there. A crossing also owns the TopMetal1 that it takes over a
  free band between two macros it crosses and where it comes down beside a macro, within the
  landing band of 60 um along the edge of each channel and strip (``TOPMETAL_LANDING``).

TopMetal1 is never planned inside a channel or strip, because Metal2 and Metal4 have the room for
every north-south run there. The routing stage and the routed repair stage obstruct TopMetal1 over
the channels and strips less the landing band until their own repairs are done
(``flow/channel_obstructions.tcl``), so that TopMetal1 stays over the macros, the bands between
them and the landing bands. The halo alone was too narrow to land in, because the pin access of
the macro takes it. In run 13 a table_write net from the labeler north of RT0 to channel B came
down only 780 um further west, in the gap beside LB5, and missed func setup by 2.47 ns. Routed again
from the same clock tree database with a 60 um band, the chip had no such detour and read
-0.21 ns before repair.

A bus gets a crossing segment only where its ends lie on two sides of a macro. Five buses do:

- The label bus, the label write-back and the table write run from the peak detection in
  channel A to the labeler and the region table in channel B. They cross RESP_O, the east band
  and RT0 from north to south on TopMetal1, with east-west jogs on Metal5 over the macros.
- The write data and write control buses split into one register set for channel 1 and one
  for channel 2. Where the split sits in one channel, the branch to the other channel crosses
  LB2 or LB3, the middle gap and LB4 or LB5 on TopMetal1, with Metal5 jogs.

Every other bus stays in free core. A read bus runs from the data pins down (R0) or up (MX) into
its own channel and along it to its lane, and the region-table read bus stays in channel B.
The nets of these buses are routed on Metal2 to Metal4 only. The macros block these layers, so
a net whose logic lies beyond a macro must go round it instead of over it. Metal5 stays in their
planned channel segment, but the router does not use it for them.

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
   label            108        peak window, first column stage  column station entries           south from channel A to channel B, over RESP_O,
                                                                                                 the east band and RT0 on TopMetal1
   label_writeback  22, 10, 4  labeler and column station       response memories, A port        channel B back to channel A, as label
   table_write      128, 8, 4  labeler, station, record address region table, A port             in channel B (RT0 pins south, RT1 pins north), and
                                                                                                 from the label stations as label
   table_record     128        region table ``A_DOUT``          record entry registers           in channel B
   record_port      9          serializer                       ``rec_data``, ``rec_valid`` pads east from channel B over the east strip to the pads
   ================ ========== ================================ ================================ =====================================================

2.2 Layers, stations and areas
------------------------------

The layers, the stations and the areas planned for each bus are listed below. The station
registers are named by their RTL instance names inside ``u_core.u_pixel_path`` or
``u_core.u_region_path``. A station count is the number of register stages between the source
and the sink of each bit, and two figures mean that the bits of the bus differ, as noted. The
channel segment of every bus is Metal1 to Metal5 (section 1.2), so only the crossing segment is
listed.

.. table:: Layers, stations and areas

   ================ ================== ======== ======================================== ======================================
   Bus              Crossing layers    Stations Station registers                        Area of stations, sources or sinks
   ================ ================== ======== ======================================== ======================================
   write_data       Metal5, TopMetal1  2 to 3   ``u_linebuf.diff_q``, ``pending``,       sources and ``diff_q``, ``pending`` in
                                                ``wr_data_upper``, ``wr_data_lower``     the west strip, ``wr_data_upper`` in
                                                                                         channel 1, ``wr_data_lower`` in
                                                                                         channel 2
   write_control    Metal5, TopMetal1  1        ``u_linebuf.wr_addr_upper``,             sources in the west strip, ``_upper``
                                                ``wr_addr_lower``, ``wr_en``             and ``wr_en[3:0]`` in channel 1,
                                                                                         ``_lower`` and ``wr_en[7:4]`` in
                                                                                         channel 2
   live_pixel       none               0        none                                     sinks (lane 8) in the adder column
   read_0 to read_3 none               1        ``u_linebuf.read_upper``                 stations and sinks in channel 1
   read_4 to read_7 none               1        ``u_linebuf.read_lower``                 stations and sinks in channel 2
   lane_sums        none               1        ``u_kernel_sum.lane_q``                  lanes 0 to 3 in channel 1, lanes 4 to
                                                                                         7 in channel 2, lane 8 and the sinks
                                                                                         in the adder column
   partial_sums     none               0        none                                     sinks in the adder column
   response         none               0        none                                     not bound
   response_ready   none               0        none                                     not bound
   label            Metal5, TopMetal1  1        ``u_nms.col_*`` (110 registers)          stations in channel A
   label_writeback  Metal5, TopMetal1  0        none                                     not bound
   table_write      Metal5, TopMetal1  0 to 1   ``u_region_table.wdata_q``, ``write_q``, stations in channel B
                                                ``addr_q``, ``enable_q``
   table_record     none               1        ``u_region_table.rdata``                 stations and sinks in channel B
   record_port      none               1        ``u_record_out.rec_data_q``,             sources in channel B, stations in the
                                                ``rec_valid_q``                          east strip
   ================ ================== ======== ======================================== ======================================

The even pixel of each pair waits one pixel in ``pending`` before the pair is written, so its
half of write_data passes three stations and the odd half two. The line buffers are written
once every two pixels, so this costs no cycle on the record path.

The read buses and the table read bus have no repeater ahead of their station, because the
two-port read leaves about 1.4 ns for the wire and the skew (specification, section 9.3). Each
of their station registers must stand within 50 um of its data pin, measured from the pin to
the middle of the register along x plus y. Elsewhere the timing repair places repeaters as it
needs, and the check prints the longest run of buffers and inverters on each bus for the
record.

A read register must not be clocked before its memory (specification, section 9.3). The read
registers of the line buffers sit behind the two read clock gates, whose trees are built on their
own. The clock tree stage therefore moves each read gate to a tap of the core tree from which its
registers end at least 0.15 ns after the latest clock of the memories that feed them, and puts
delay buffers before the gate where no such tap lies within reach. The margin covers the shift of
the tree between the clock tree stage and the routed parasitics. The region table's read
registers are leaves of the core tree and are only checked.

Two buses have no station although they run between units:

- response_ready closes the loop between the elastic buffer and the step sequencer. The ready
  limit of the elastic buffer allows for the one ready register, so a station would need that
  limit lowered by one entry.
- label_writeback drives the macro inputs from the labeler in the cycle of the access, as the
  labeler's write bypass assumes. It must close within one cycle with the macro setup, which
  limits how far the labeler may sit from the memories.

The table_write bus is registered at the region-table pins. Write data and write enable pass one
station. Address and enable pass the same station for label accesses and record reads, but the
labeler's prefetch read goes straight to the pins in a cycle that the station leaves free, so
those bits count none on that path. The accesses keep their order through the station.

2.3 Placement
-------------

The placement stage holds the layout to the plan in three steps, all found by query:

- Before global placement, every macro output whose net drives one register alone gets that
  register in the nearest free row in front of the pin, outside the halo. The register is
  fixed there and its data net is kept from repair, so no buffer can come before it. Run 12
  placed 336 read registers this way (208 of the line buffers and 128 of the region table),
  17 um to 21 um from their pins. The response memories feed logic before their registers and
  are left out.
- In the same step every register whose output drives macro inputs alone is fixed on the
  nearest free site to the middle of those pins, within the columns of their macros. A register
  that drives two facing macros therefore lands in the middle of their channel. Its net stays
  open to repair, because hold into the memories can need delay cells there. Run 12 placed 212
  such registers this way (the 128 write data registers of the region table and 84 write data
  and address registers of the line buffers), at most 33.6 um from the middle of their pins.
  The other table_write stations also drive logic, so the station areas place them.
- A first global placement then gives every cell a rough place. Each station, source and sink
  register that the plan binds to an area is fixed on the nearest free site inside that area,
  less the halo.
- Global placement runs again from the start around these fixed registers, so that the logic
  between them follows.

Regions are not used, because the placer keeps every cell that is not a member out of a region,
which would empty the channels of their lanes.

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
   Label bus station, column station, labeling, closure test   5      ``col_*`` (label), station entries
   Closed-label queue, entry from the cache                    3      ``addr_q`` (table_write), ``rdata``
                                                                      (table_record)
   Division of both centroids                                  8      none
   Start of the serializer on a ``rec_div`` edge               2      none
   Eight bytes at two cycles each                              16     none
   Output register and pad                                     1      ``rec_data_q`` (record_port)
   Total                                                       55
   =========================================================== ====== ==============================================

The stage counts of the table agree with the placed netlist. From the background difference
register to the response register the netlist has six register stages (``diff_q``, the live
lane sum, ``lane_q``, the partial and live registers, the final sum and the clamped response),
which with the response register itself are the 7 cycles of the third and fourth steps. From the
response register to the closed-label queue it has six stages, among them the elastic buffer
and the label bus station, and the column station of the specification's section 3.3 adds
one more, within the 9 cycles of the fifth and sixth steps. Note that the entry of a
closed region is read again from the region table through ``addr_q`` and ``rdata``, not taken
from the labeler's cache as the step's name says. The address station of the region table added
one cycle to that read. The testbench measured 51 cycles at most in the workload run on the RTL
before that station and 52 with it (run 13), against 53 counted then, and 53 with the column
station, against 55 counted now and the specification's limit of 80. The label write-back bus gained bit 22 of the response word (the
provisional candidate flag) with the labeler change, and its pattern in the plan includes it.

4 Check on the layout
=====================

4.1 Machine-readable plan
-------------------------

``flow/bus_plan.csv`` holds one row for each bus of section 2, with the columns below. Lines
that start with ``#`` are comments. The placement stage reads the area columns, and the check
reads all of them.

.. table:: Columns of the bus plan file

   ============== ==============================================================================
   Column         Content
   ============== ==============================================================================
   bus            name of the bus
   source         regular expression on ``INSTANCE PIN`` of the pins where the bus starts
   sink           regular expression on ``INSTANCE PIN`` of the pins where the bus ends
   station        regular expression on the instance names of the station registers, or ``-``
   stations       planned register stages between source and sink, ``N`` or ``N-M``
   source_area    area of the source registers, or ``-``
   station_area   area of the stations, or ``AREA=PATTERN`` terms of which the first whose
                  pattern matches the station's name applies, or ``-``
   sink_area      area of the sink registers, or ``-``
   layers         ``SEGMENT=LOW-HIGH`` terms for the segments ``channel`` and ``crossing``,
                  where a segment that is not given takes no wire
   read_reach     farthest a register behind a source pin may stand from it (um), or ``-``
   read_repeaters most buffers and inverters between a source pin and its register, or ``-``
   ============== ==============================================================================

4.2 Rules
---------

The nets of a bus are found by connectivity, not by name, because synthesis names most nets by
number. ``scripts/check_bus_plan.py`` reads the DEF with the kit's LEF views and follows every
source pin forward through logic and through station registers, level by level. A data input of
a register other than a station ends the path, and scan inputs, clocks, resets and the scan
output muxes are not followed. Each sink pin keeps the depth at which it is first reached, so
the enable loops of a stalled pipeline add no stage. The bus nets are the nets that lie on a
path from a source to a sink.

The areas are taken from the macro outlines in the DEF, between the macro edges of section 1.1,
and a register lies in an area when its middle does. A wire or via lies in the crossing segment
when it overlaps a macro outline shrunk by 1 um, or when it is on TopMetal1 outside the areas
less the landing band (``TOPMETAL_LANDING``, which the check reads from the flow's settings and
fails without). Every other wire lies in the channel segment.

The check fails (exit 1) on a bus when any of the following holds:

- A source or sink pin is missing from the DEF, or a sink pin is not reached.
- The stations of a sink pin fall outside the planned count.
- A station, source or sink register that the plan binds lies outside its area.
- A source pin with read limits drives logic before its register, its register stands farther
  than ``read_reach`` from the pin (along x plus y), or more than ``read_repeaters`` buffers and
  inverters come before it.
- A wire or via of a bus net lies in a segment on a layer that the plan does not give there.
- A bus net of a routed DEF has no routing or cannot be read.

A placed DEF is checked for everything but the layers. The check prints one line per bus::

    python3 scripts/check_bus_plan.py --def build/minivet/place/minivet.def

It takes about 15 s on the placed DEF and 30 s on the routed one. ``make bus-plan`` runs it on
the final DEF, and ``make signoff`` runs that target after the sign-off command, with the other
own checks.

With ``--nets FILE`` the script checks nothing and writes the nets of every bus without a
crossing segment instead, each with its channel layers cut at Metal4. The routing stage and the
routed repair stage write a DEF of their input, run it, and give each listed net that layer range,
which buffers added later on the net keep. A bus whose nets are not found stops the stage.

4.3 Results
-----------

On the final DEF of run 14 (``make bus-plan``, commit 408493e) every bus holds its station
count and its layers in both segments, every station, source and sink register that the plan
binds lies in its area, and each of the 336 read registers stands 17.4 um to 21.1 um from its
data pin with no buffer before it::

    PASS     table_write      stations 0-1  ( 138 regs) nets 17542 repeaters 16 layers channel ...
             crossing Metal5:1011 TopMetal1:1884
    PASS     table_record     stations 1    ( 128 regs) nets   509 repeaters  4 before 0 reach 21.1 layers
             channel Metal1:1443 Metal2:6834 Metal3:11520 Metal4:4516
    bus plan: 20 of 20 buses match on routed DEF build/minivet/final/minivet.def

The global route of run 14 ended with 356 tracks over the adjusted capacity, against 1,574 in
run 12, and the detailed router left no fault.

Run 11 had failed six buses on layers, each with a few nets whose logic the placer had put
beyond a macro and which the router took over it, and one net that the routed repair stage
rerouted with TopMetal1 in channel B. The layer range of section 1.2 and the obstructions in the
routed repair stage closed them. The binding costs Metal5 to the buses without a crossing, and
the global route of run 12 ended with ten times the overflow of run 11 (1,574 tracks against
156). The detailed router still left no fault.

4.4 Failure on bad input
------------------------

The check was run once on a copy of the final DEF with seven faults put in by a script, and
once on the final DEF with a plan of four wrong rows. Both ended with exit 1. The faults and the
lines that caught them are listed below (cut after the problem).

.. table:: Faults put into the DEF

   ================================================================ =============
   Fault                                                            Caught on
   ================================================================ =============
   ``read_upper[5]`` moved 80 um east of its pin                    read_0
   a ``sg13g2_buf_1`` between ``B_DOUT[5]`` of LB1 and its register read_1
   one Metal5 wire of a read_2 net over LB2                         read_2
   one TopMetal1 wire of a read_5 net inside channel 2              read_5
   ``u_lane_4.lane_sum[0]`` moved into channel 1                    read_4
   ``u_linebuf.column[0]`` moved into channel 1                     write_control
   ``u_nms.col_cand`` moved into the east band                      label
   ================================================================ =============

::

    FAIL     write_control ...; 1 of 16 source registers outside west_strip, first u_core.u_pixel_path.u_linebuf.column[0]$_DFFE_PN0P_
    FAIL     read_0   ... before 0 reach 97.4 ...; 1 read registers beyond 50 um, farthest u_core.u_pixel_path.u_linebuf.read_upper[5]$_DFF_P_ at 97.4 um
    FAIL     read_1   ... before 1 reach 17.4 ...; 1 read paths with repeaters, 1 at most (B_DOUT[5]), limit 0; 1 nets without routing
    FAIL     read_2   ...; crossing Metal5 outside none (_00744_ over u_lb_2, 1 shapes)
    FAIL     read_4   ...; 1 of 31 sink registers outside channel_2, first u_core.u_pixel_path.u_lane_4.lane_sum[0]$_DFF_PN0_
    FAIL     read_5   ...; channel TopMetal1 outside Metal1-Metal5 (_00936_, 1 shapes)
    FAIL     label    ...; 1 of 108 stations outside their area, first u_core.u_region_path.u_nms.col_cand$_DFFE_PP_ (channel_A); ...
    bus plan: 8 of 20 buses match on routed DEF build/busplan/damaged/damaged.def

The wrong plan gave read_6 the channel layers Metal1 to Metal3, read_7 two stations,
table_record a reach of 10 um and partial_sums its sinks in channel 1::

    FAIL     read_6   ...; channel Metal4 outside Metal1-Metal3 (_26934_, 310 shapes); channel Metal5 outside Metal1-Metal3 (...)
    FAIL     read_7   ...; stations 1, planned 2
    FAIL     partial_sums ...; 22 of 22 sink registers outside channel_1, first u_core.u_pixel_path.u_kernel_sum.total[0]$_DFF_P_
    FAIL     table_record ...; 128 read registers beyond 10 um, farthest u_core.u_region_path.u_region_table.rdata[4]$_DFF_P_ at 21.1 um; ...
    bus plan: 11 of 20 buses match on routed DEF build/busplan/final/minivet.def

A plan without the new columns stops the check before it reads the DEF, with exit 1. The plan
of wrong rows (``tests/cases/bus_plan/wrong_rows.csv``) has every column and three wrong rows,
on which it fails::

    FAIL     read_0           ...; stations 1, planned 2
    FAIL     read_1           ...; channel Metal4 outside Metal1-Metal3 (_008134_, 217 shapes); ...
    FAIL     read_8           ...; missing: 0 sources, 0 sinks; no sink registers for channel_2; no read register
    bus plan: 0 of 3 buses match on routed DEF build/busplan2/final/minivet.def

With ``--nets`` the same plan stops at read_8 (``no nets found``), and the routing stage stops
on a net file that names a net the database lacks.
