.. ---------------------------------------------------------------
.. interface.rst  Minivet-SDP pins, registers and records
.. ---------------------------------------------------------------

=================================
Minivet-SDP interface description
=================================

Minivet-SDP takes a 12-bit pixel stream from a star-camera sensor, finds the regions that star
streaks leave in it and sends one 64-bit record for each region. A host processor sets the
kernel, the threshold and the interrupts over SPI. This document gives everything that is seen
at the pins and in the registers, with the timing and the rules needed to verify the chip from
outside. The processing itself is given in the Minivet-SDP design specification.

1 Pins
======

The chip has 34 signal pads and 38 supply pads in a 72-lead quad flat pack. The signal pins are
listed below. Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``.

.. table:: Signal pins

   ============== ===== ============ ======================================================
   Pin            Dir   Timed by     Function
   ============== ===== ============ ======================================================
   clk            in    --           core clock, 100 MHz (25 MHz in scan shift)
   rst_n          in    async        chip reset, active low
   test_mode      in    clk          1 selects test mode (section 8)
   scan_en        in    clk          scan shift enable
   pix_clk        in    --           forwarded sensor clock, up to 90 MHz
   pix_fv         in    pix_clk      frame valid
   pix_lv         in    pix_clk      line valid
   pix_data[11:0] in    pix_clk      pixel value; bits 7..0 are scan inputs 0..7
   spi_sclk       in    --           SPI clock, up to 20 MHz
   spi_cs_n       in    spi_sclk     SPI chip select, active low
   spi_mosi       in    spi_sclk     SPI data in
   spi_miso       out   spi_sclk     SPI data out, 0 outside the read data phase
   rec_clk        out   --           forwarded record clock, ``clk`` divided by 2
   rec_valid      out   rec_clk      high during the eight bytes of a record
   rec_data[7:0]  out   rec_clk      record byte; scan outputs 0..7 in shift mode
   frame_irq      out   clk          interrupt, active high level
   ============== ===== ============ ======================================================

The supply pads are 10 core VDD, 10 core VSS and 9 IOVDD/IOVSS pairs. The pad list with the
bonding order is in the Minivet-SDP pad list.

2 Port timing
=============

All times are at the pins. The board values below are the ones that the sign-off constraints
use.

.. table:: Board timing

   ======================== ============ ================== =========== ===========
   Pins                     Reference    Edge               Min (ns)    Max (ns)
   ======================== ============ ================== =========== ===========
   pix_data, pix_lv, pix_fv pix_clk      rising, input      1.0         5.0
   rec_data, rec_valid      rec_clk      rising, output     -2.0        9.0
   frame_irq                clk          rising, output     0.0         4.0
   spi_mosi, spi_cs_n       spi_sclk     rising, input      0.0         20.0
   spi_miso                 spi_sclk     rising, output     0.0         25.0
   ======================== ============ ================== =========== ===========

Outputs drive 8 pF. An output delay of 9.0 ns maximum and -2.0 ns minimum means that the
receiver needs the record byte 9.0 ns before and 2.0 ns after each rising edge of ``rec_clk``.
Record bytes change on the rising edge of the internal divided clock, and ``rec_clk`` rises
15 ns later, halfway through the byte's 20 ns, so the window holds 6 ns of setup margin and
3 ns of hold margin before pad skew.

``pix_clk`` may stop between frames. ``spi_sclk`` stops between transfers and idles low.

3 Pixel port
============

3.1 Frames and lines
--------------------

At each rising edge of ``pix_clk`` the chip samples ``pix_fv``, ``pix_lv`` and ``pix_data``. A
frame starts at the first sample with ``pix_fv`` high after one with it low, and ends at the next
sample with ``pix_fv`` low. Within a frame every sample with ``pix_lv`` high carries one pixel,
and each run of such samples is one line. Columns count from 0 at each line start and rows from
0 at each frame start.

A frame must meet the rules below, which the testbench keeps and the chip relies on.

.. table:: Frame rules

   ============================================ ============================
   Rule                                         Value
   ============================================ ============================
   Width W, the same for every line             64 to 2,048 pixels
   Height H                                     K + 1 to 2,048 lines
   Line blanking (``pix_lv`` low between lines) at least 8 ``pix_clk`` cycles,
                                                16 for lines under 256 pixels
   ``pix_fv`` high before the first line        at least 8 cycles
   ``pix_fv`` high after the last line          at least 8 cycles
   ``pix_fv`` low between frames                at least 64 cycles
   ============================================ ============================

K is the number of kernel rows, read from the ID register. The frame size is taken from the
stream and is never programmed.

3.2 Throughput
--------------

Every pixel is processed at one pixel per core cycle. A 2,048-pixel line at a 90 MHz pixel clock
lasts 2,276 core cycles, against at most 2,068 cycles of processing, so a line with the minimum
blanking is taken without loss. The pixel FIFO holds 32 entries and absorbs a single hold of the
labeler of up to 30 core cycles. After a hold of H cycles the FIFO needs 9H cycles to drain at a
90 MHz pixel clock. Holds occur only where an entry of the region table was not read ahead, where
a link must be followed, in long runs of merges at every second column, of which about 100
are taken at a 90 MHz pixel clock, and at the frame end while the closed-label queue is full.
That last hold falls in the gap between frames, and with a gap of 64 ``pix_clk`` cycles about
20 regions can close at the frame end without loss. A pixel that meets a full FIFO is lost, counted in
OVERFLOW_COUNT and flagged in STATUS.fifo_overflow. The results of a frame that lost pixels are
not defined.

3.3 Enable
----------

CONTROL.enable is sampled at each frame start. A frame that starts while it is 0 is discarded
whole and is not counted.

4 Record port
=============

A record is 64 bits, sent as eight bytes on consecutive rising edges of ``rec_clk``, most
significant byte first, with ``rec_valid`` high for exactly those eight bytes. ``rec_data`` is 0
between records. The fields are listed below.

.. table:: Record layout

   ======= ============== ==========================================================
   Bits    Field          Content
   ======= ============== ==========================================================
   63:42   flux           sum of the region's responses, saturating at 2^22 - 1
   41:32   pixels         number of pixels in the region, saturating at 1,023
   31      blend          peak count above 1
   30      overflow       a sum or count saturated, a peak sum of 31 or more, or the region
                          met a dropped run
   29:15   centroid_x     min(floor(16 X / flux), 32,767), unsigned 11.4 pixels
   14:0    centroid_y     min(floor(16 Y / flux), 32,767), unsigned 11.4 pixels
   ======= ============== ==========================================================

X and Y are the response-weighted sums of the columns and rows of the region's pixels, 33 bits
each, saturating. A sum or count saturates only when its value would exceed its largest value,
so one that reaches it exactly (1,023 pixels, for example) sets no overflow flag. The peak sum
sets the flag only at 31 or more. Its clip at -64 and +63 and the record's clamp at -32 set no
flag. Rows and columns are those of the frame. Records of one frame leave in the
order in which their regions close, which the specification defines as a position in the scan.
Regions of the frame's last searched row close when ``pix_fv`` falls. Their records leave after
every other record of that frame, in no fixed order among themselves, and none of them is
dropped for lack of room in the closed-label queue.

A record leaves within 80 core cycles of the last pixel that its closure needs, as defined in
the specification, when no other record is queued or being sent. The bound is for a 90 MHz
pixel clock. At a slower pixel clock a record can leave up to one pixel clock period later. For a
region of the last searched row the bound counts from the first sample with ``pix_fv`` low.

5 SPI
=====

5.1 Transfers
-------------

The SPI port is a slave in mode 0, most significant bit first. ``spi_mosi`` is sampled on rising
edges of ``spi_sclk``. A transfer starts with the falling edge of ``spi_cs_n`` and a command byte,
whose bit 7 is 1 for a read and 0 for a write and whose bits 6 to 0 are the word address.

.. table:: Transfer formats

   ======== ========= ============================================================
   Transfer Clocks    Sequence
   ======== ========= ============================================================
   Write    40        command, 32 data bits on ``spi_mosi``
   Read     48        command, 8 dummy clocks, 32 data bits on ``spi_miso``
   ======== ========= ============================================================

A write takes effect once its 40th bit has been sampled. ``spi_cs_n`` may rise at any time after
that edge. On a read, ``spi_miso`` is launched on rising edges of ``spi_sclk`` and the host samples
it on the next rising edge, so bit 31 is driven from the edge that samples the last dummy bit
(clock 16). The register is read in the core clock domain during the dummy clocks. A transfer
that is cut short by ``spi_cs_n`` has no effect. Clocks after the 40th (write) or 48th (read) are
ignored until ``spi_cs_n`` rises.

5.2 Registers
-------------

The registers are 32 bits wide at word addresses. Unused addresses read 0 and ignore writes.
Bits that the register map does not list read 0 and ignore writes.
The register map is listed below, with reset values.

.. table:: Register map

   ========= =================== ====== ========== ===================================================
   Address   Name                Access Reset      Fields
   ========= =================== ====== ========== ===================================================
   0x00      ID                  RO     0x4D5601nn [31:16] 0x4D56, [15:8] 0x01, [7:0] K
   0x01      CONTROL             RW     0          [0] enable, [1] soft_reset, [2] commit
   0x02      STATUS              W1C    0          [0] frame_done, [1] fifo_overflow, [2] drop, [3] offset_refused
   0x03      IRQ_MASK            RW     0x1        [3:0] one enable for each STATUS bit
   0x04      THRESHOLD           RW     0xFFF      [11:0] shadow threshold
   0x05      SCALE               RW     0          [3:0] shadow scale shift
   0x08+j    OFFSET_j            RW     0x00010    [4:0] start, [12:8] end, shadow, j = 0 to K-1
   0x14      ACTIVE_THRESHOLD    RO     0xFFF      threshold in use
   0x15      ACTIVE_SCALE        RO     0          scale shift in use
   0x18+j    ACTIVE_OFFSET_j     RO     0x00010    offsets in use
   0x24      FRAME_COUNT         RO     0          [15:0] frames started
   0x25      RECORD_COUNT        RO     0          [31:0] records sent
   0x26      DROP_COUNT          RO     0          [15:0] regions dropped
   0x27      OVERFLOW_COUNT      RO     0          [15:0] pixels lost at the FIFO
   ========= =================== ====== ========== ===================================================

``frame_irq`` is the OR of STATUS and IRQ_MASK. Counters wrap and are cleared by ``rst_n`` only.
STATUS.frame_done is set for a frame once its last record has left the port, the records of its
last searched row included, and at the frame end for a frame without records. A frame that
CONTROL.enable discards, or that a soft reset cuts, sets no frame_done. FRAME_COUNT counts each
frame that starts with CONTROL.enable set, at its start, also one that a soft reset later cuts.

CONTROL.soft_reset starts a soft reset when written with 1 and reads 1 while it runs.
CONTROL.commit arms a configuration copy when written with 1 and reads 1 until the copy is made.

5.3 Configuration sets
----------------------

The threshold, the scale shift and the K offset pairs form the configuration. It is held three
times. The host writes the shadow set at any time. Writing CONTROL with commit set copies the
whole shadow set into the pending set at once and arms it. At the start of the next frame that
is processed the pending set is copied into the active set, which the processing uses for the
whole frame. A frame that CONTROL.enable discards copies nothing, so the ACTIVE registers and
CONTROL.commit keep their values while frames are discarded. Shadow writes
after a commit do not change the pending set. Without a commit the active set never changes.

An offset pair whose start or end is above 16 is refused. The register keeps its old value and
STATUS.offset_refused is set. A lane whose start is above its end is off.

6 Resets
========

Each reset acts on its own part of the chip, as listed below. While a part is in reset, its
port accepts nothing.

.. table:: Resets

   ================= ======================================= =====================================================
   Reset             Parts reset                             Behaviour
   ================= ======================================= =====================================================
   ``rst_n`` low     every part, registers and counters      asserted at once, released through a two-flop
                                                             synchronizer in each clock domain
   Soft reset        pipeline, pixel FIFO on both sides,     waits until no record is being sent, then holds
                     record port                             reset for 16 core cycles; registers are kept
   ``spi_cs_n`` high SPI shift logic                         cleared at once, armed by the next falling edge
   ================= ======================================= =====================================================

After any reset, pixels are discarded until the next rising edge of ``pix_fv``, so processing
resumes with a whole frame. A frame is processed only if ``pix_fv`` is low at the third
``pix_clk`` edge after the reset ends, or at a later edge before it rises. A frame whose
``pix_fv`` is high earlier is discarded whole. Records that were queued but not yet started are
lost in a soft reset, and they are not counted in DROP_COUNT. The record in flight is finished first. An SPI command that completes while the core
clock domain is in reset is ignored. The command holding registers of the SPI port are cleared
by ``rst_n`` only, so raising ``spi_cs_n`` right after a write never loses it. The SPI port is
armed while ``spi_cs_n`` is high after ``rst_n`` has risen, so the first transfer may start
10 ns after ``rst_n`` rises, and a transfer that ``rst_n`` cut is ignored until ``spi_cs_n`` has
been high again.

In scan shift mode (``test_mode`` high) the synchronizers, the soft reset and the ``spi_cs_n``
clear are bypassed, and every reset follows ``rst_n`` directly.

7 Requests that meet
====================

Where two requests meet on one register or resource, the outcome is given below.

.. table:: Outcomes of simultaneous requests

   ================================================= ===========================================================
   Requests                                          Outcome
   ================================================= ===========================================================
   Shadow write and the frame-start copy             no conflict, the copy takes the pending set
   Commit write and a frame start in one cycle       the copy waits for the following frame start
   STATUS write of 1 and a new event on that bit     the bit stays set
   Counter read while the counter counts             the value before the events of the access cycle
   Closure in the frame while the queue is full      the region is dropped, DROP_COUNT and STATUS.drop
   Frame end while the closed-label queue is full    the closure waits for room and the pipeline holds,
                                                     no region is dropped
   New region while no label is free                 the run is dropped, counted once, later rows that touch
                                                     only dropped runs are dropped silently
   Run that touches a region and a dropped run       it joins the region, whose record has overflow set
   Merge and closure in one column                   the merge is applied first, so the joined region stays open
   ================================================= ===========================================================

8 Scan shift mode
=================

With ``test_mode`` and ``scan_en`` high, ``clk`` runs at 25 MHz and replaces the pixel, SPI and
record clocks. Eight scan chains enter on ``pix_data[7:0]`` and leave on ``rec_data[7:0]``. The
tester timing is listed below.

.. table:: Tester timing in shift mode

   ============================= ============================================
   Item                          Value
   ============================= ============================================
   Clock period                  40 ns
   Inputs change                 5 to 15 ns after the rising edge of ``clk``
   Outputs valid                 10 ns before the next rising edge
   Outputs held                  0 ns after the rising edge
   ============================= ============================================


8.1 Capture
-----------

With ``test_mode`` high and ``scan_en`` low, ``clk`` still replaces the pixel, SPI and record
clocks and the resets follow ``rst_n`` alone, but ``rec_data`` carries the record port again. The
memories are held, so pixels taken in this mode give no defined records or counts. The record port
sends one byte at each rising edge of ``clk``, and ``rec_clk`` keeps running at half that rate
without timing the bytes, so the board timing of section 2 does not apply. A record that is being
sent when ``test_mode`` rises is finished at this rate with its content unchanged, and
``rec_valid`` falls after its eighth byte. A frame end that waited for that record then sets
STATUS.frame_done as in functional mode.

``test_mode`` changes just after a falling edge of ``clk``, so that the clock muxes make no short
pulse, and only while no pixel line and no SPI transfer is under way.
