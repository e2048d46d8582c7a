.. ---------------------------------------------------------------
.. plan.rst  Minivet-SDP design specification
.. ---------------------------------------------------------------

==================================
Minivet-SDP design specification
==================================

Minivet-SDP is a streak-mode star detector for the star trackers of agile satellites. It sits
between a 2,048 x 2,048 star-camera sensor at 20 frames per second and the tracker's processor.
During a slew every star smears into a short streak. The chip correlates each pixel along the
streak that the gyro rate predicts, finds the connected regions of the thresholded response and
sends one 64-bit record for each, with the region's flux, size, a blend flag and the centroid of
the streak's midpoint in 1/16 pixel.

The chip is built in IHP SG13G2 as one flat level, ``minivet``, with a core clock of 100 MHz,
twelve SRAM macros, about 49,000 logic cells and 72 pads. The pins, the registers and the
record format are given in the Minivet-SDP interface description. This document gives the
function exactly enough for the reference model (``model/``) to be written from it, and then the
implementation: pipeline, memories, clocking, floorplan, power grid and budgets.

1 Parameters
============

The kernel height K (``KERNEL_ROWS`` in ``rtl/minivet_pkg.sv``) sets the size of the chip. It is
9, and may be set from 7 to 9. The half height is KH = (K - 1) / 2. The main figures are listed
below.

.. table:: Main parameters

   ================================ ================ =====================================
   Parameter                        Value at K = 9   Rule
   ================================ ================ =====================================
   Kernel rows                      9                K
   Line buffers                     8                K - 1
   Vertical streak reach            8 rows           K - 1
   Horizontal streak reach          16 columns       lane window of 17 columns
   Searched rows of a frame         4 to H - 5       KH to H - 1 + KH - jl (section 2.2)
   Searched columns of a line       8 to W - 9       a border of 8 columns
   Labels                           254              1 to 254
   ================================ ================ =====================================

2 Function
==========

2.1 Background
--------------

The pixels of a frame are numbered n = 0, 1, 2 and so on in arrival order. The numbering runs on
across line ends, so a line starts with the background of the line before. The background of
pixel n is the mean of the 32 pixels n - 56 to n - 25::

    B(n) = (p(n-56) + ... + p(n-25)) >> 5
    d(n) = p(n) - B(n)                      signed, 13 bits

The 24-pixel gap keeps a streak's own pixels out of its background. Pixels with an index below 0
are taken as equal to the frame's first pixel p(0), so the window starts filled with it.

2.2 Kernel response
-------------------

Kernel lane j (0 to K - 1) covers frame row yc - KH + j of a response centred on row yc, so lane
0 is the top row. Each lane has an active offset pair, start s(j) and end e(j), each 0 to 16. A
lane is on when s(j) <= e(j). The response sum and the response are::

    S(yc, xc)    = sum over lanes j that are on, of sum over o = s(j) .. e(j), of d(yc - KH + j, xc - 8 + o)
    resp(yc, xc) = min(max(S >>> SCALE, 0), 4095)

S fits in 22 bits signed, since its magnitude is below 9 x 17 x 4,095. SCALE is the active scale
shift (0 to 15) and >>> is the arithmetic shift.

A response exists only in the searched area. Its columns are 8 to W - 9, where the lane window
lies inside the line. Its rows are KH to H - 1 + KH - jl, where jl is the lowest lane that is on,
so every lane that is on lies inside the frame. With the bottom lane on (jl = K - 1) that is rows
KH to H - 1 - KH. With lower lanes off, the searched rows run on below, and the last of them may
have centres below the frame. The chip cannot stop earlier, because the frame's height is known
only at its end. Elsewhere the response is taken as 0. When every lane is off, or when lane 0 is
the only lane on, the frame has no responses. Lane 0 alone is excluded because its live row is
the first line of the frame, during which the line width is not yet known.

A pixel is foreground when it is in the searched area, its response is at least the active
threshold and the response is not 0.

2.3 Peaks
---------

A foreground pixel is a peak candidate when none of its eight neighbours has a strictly larger
response. Neighbours outside the searched area count as 0. A candidate run is a horizontal run of
candidates in one row. Each candidate run adds one to its region's peak sum, less the number of
candidate runs of the row above that touch it in the 8-connected sense (their columns meet the
run's columns widened by one at each end). The peak sum of a region is therefore the Euler number
of its candidates, which is one for each plateau without a hole, whatever the plateau's shape. A
region is a blend when its peak sum is above 1, and a peak sum of 31 or more sets the record's
overflow flag.

The candidates of row y are known only once row y + 1 has arrived. So that a region of the last
searched row needs no pass after the frame, the chip also forms the provisional candidates of row
y while it labels row y, the candidates that row y would have if row y + 1 were zero, as it is
below the last searched row. The chip keeps the peak sum of each region as a signed 7-bit value
that saturates at -64 and +63 at every addition, and makes the additions below.

- While row y is labeled, each run of row y adds, for each of its provisional candidate runs,
  one less the number of candidate runs of row y - 1 that touch it.
- While row y + 1 is labeled, each run of row y adds the same terms for its candidate runs, less
  those that it added for its provisional candidate runs.
- A merge adds the peak sum of the region that it links away.

After row y has been labeled, every open region therefore holds the peak sum that it would have
if row y were the last searched row. The record takes the value clamped to -32 to +31. This is
the clamp of the Euler number unless some partial sum leaves -64 to +63 before the region
closes. Even then the record keeps its flags when the clipped sum stays on the same side of 31
and of 1. The reference model follows the additions column by column, with the range of values
that clipping in any order within a column allows, and marks every region whose record could
change. Test cases contain no such region.

2.4 Regions and records
-----------------------

A region is an 8-connected set of foreground pixels of one frame. Its record holds the sums below,
each saturating at its largest value. A sum saturates when its value would exceed its largest
value, and that sets the record's overflow flag, so a sum that reaches its largest value exactly
(1,023 pixels, for example) sets no flag. The peak sum sets the flag at 31 or more, and neither
its clip at -64 and +63 nor the record's clamp at -32 sets it.

.. table:: Region sums

   ========== ====== ==========================================
   Sum        Bits   Content
   ========== ====== ==========================================
   flux       22     sum of resp
   X          33     sum of resp x column
   Y          33     sum of resp x row
   pixels     10     number of pixels
   peak sum   7      signed, as in section 2.3
   ========== ====== ==========================================

The record layout is given in the interface description. The centroid is min(floor(16 X / flux),
32,767), and likewise for Y, in unsigned 11.4 format. Since the response is correlated along the
predicted streak, the centroid lies at the streak's midpoint.

2.5 Closure and record order
----------------------------

Let r be the last row of a region and e its rightmost column in row r. The region closes when the
labeling scan of row r + 1 has passed column e + 1, which is the closure position (r + 1, e + 2).
Records of a frame leave in the order of their closure positions, by row and then by column.

A region of the last searched row has no row below it to close it, and it closes when the frame
ends, which the chip sees when ``pix_fv`` falls. Every region still open at that point belongs to
the last searched row, because all others have passed their closure positions. These regions
close together, one a cycle while the closed-label queue has room, so their records leave after
every other record of the frame, in no fixed order among themselves.

2.6 Labels and drops
--------------------

Regions are tracked with 8-bit labels. Label 0 is background, label 255 marks a dropped run, and
labels 1 to 254 are in use. A new region takes the lowest free label. The rules for drops are:

- A run that touches no labeled region and finds no free label is dropped. DROP_COUNT counts it
  once and STATUS.drop is set.
- A run that touches only dropped runs is dropped without being counted again.
- A run that touches a labeled region and a dropped run joins the region, whose record then has
  the overflow flag set.
- A region that closes during the frame and finds the closed-label queue full is dropped,
  counted and flagged.
- A region that closes at the frame end is never dropped. The labeler waits for room in the
  queue, and the pipeline holds meanwhile (section 9.2).

A closed region's label is freed once its entry has been read for the record. A label that a
merge linked away is freed at the latest at the end of the row after the one in which it was
linked, whether its runs were touched or not. By then no label row holds it and no label in use
links to it. Which regions are dropped when labels run out therefore depends on when labels are
freed, within these bounds. The testbench checks exhaustion only with patterns whose outcome does
not depend on it.

2.7 Record latency
------------------

Requirement 5 of the specification counts the record latency from the last pixel that feeds
the response two rows below and two columns right of the region, (r + 2, e + 2). The chip labels
each response row as it arrives and closes a region at its closure position (r + 1, e + 2), one
row earlier. The latency is therefore measured from the closure pixel, the last pixel that feeds
the response at the closure position, which arrives about one line before the pixel that
requirement 5 names. A record within 80 cycles of its closure pixel is within 80 cycles of the
requirement's reference too.

The latency is counted from the ``pix_clk`` edge that samples the closure pixel at the pins to the
``rec_clk`` edge that samples the record's last byte, in core cycles, rounded up. It is at most 80
cycles for a record that meets no other, that is, with no other record queued or being sent
between its closure pixel and its start. With jl the lowest lane that is on, the closure pixel is:

- pixel (r + 1 - KH + jl, e + 2 - 8 + e(jl)) inside the searched area;
- the last pixel of input row r + 1 - KH + jl where e + 2 > W - 9, since that line's end closes
  the region;
- the last pixel of the frame where r is the last searched row.

A region of the last searched row closes when ``pix_fv`` falls, at any column. The bound of 80
cycles holds for ``pix_fv`` falling 8 ``pix_clk`` cycles after the last line, the minimum of the
interface description, and each further cycle of ``pix_fv`` adds about 1.1 core cycles. Of
several such regions only the first to leave meets no other record.

The labeler's holds are counted in section 9. A hold for the region itself or for another region
before the closure pixel delays the record as well, and section 9.2 bounds it.

3 Pipeline
==========

The units are listed below in data-flow order, with their planned cell counts at K = 9. The
measured counts are in section 11.

.. table:: Processing units

   ============== ============================================================== =======
   Unit           Function                                                       Cells
   ============== ============================================================== =======
   pix_if         capture at ``pix_clk``, line and frame markers, 32 x 15 FIFO   1,500
   bg_sub         running 32-pixel window, mean, subtraction                     1,800
   linebuf        write packing, row rotation, 8 line buffers, read registers    1,400
   kernel_lane    9 lanes, each an 18-pixel window and one running sum           12,000
   kernel_sum     partial sums, final sum, scale shift, clamp, threshold         1,500
   resp_buf       elastic buffer of 24, response and label memories                600
   nms            3 x 3 window, peak candidates, column registers                1,400
   column_station two decoded column entries, run sums                             900
   labeler        8-connected run labeling, merges, closure                      4,500
   region_table   two 256 x 64 memories, scheduler, entry cache, queues          2,200
   record_out     closed-label queue, two radix-4 dividers, serializer           2,000
   spi_regs       SPI slave, register sets, status, counters, interrupt          1,800
   ============== ============================================================== =======

3.1 Pixel path
--------------

Pixels are captured at the ``pix_clk`` pad and written with their line and frame markers into an
asynchronous FIFO of 32 entries with Gray-coded pointers. The core side reads one entry a cycle.
Line and frame ends travel through the FIFO as markers, so the pipeline drains at every line end
and needs no knowledge of the frame size.

The frame end marker is written at the ``pix_clk`` edge after the sample with ``pix_fv`` low, and
that edge may not come, because ``pix_clk`` may stop between frames. The captured ``pix_fv``
therefore also crosses into ``clk`` through three flops, one more than the write pointer, so
every entry written up to the frame end has crossed when it is seen low. The core side then ends
the frame itself once those entries are read, with a line end first where a line is open. Frame
and line end markers that the pixel side writes later for that frame are skipped up to the next
frame start.

The count of pixels lost at the full FIFO lies in the ``pix_clk`` domain, in binary and Gray
code, and only ``rst_n`` clears it. A soft reset clears the FIFO's write side through the reset
synchronizer's asynchronous input, at a time unrelated to ``pix_clk``, and the lost-pixel strobe
falls with it. The count therefore loads on that strobe through a two-flop synchronizer, so an
edge close to the assertion loads either the whole increment or none, two ``pix_clk`` cycles
late. The crossing check follows no reset assertion into the registers that it clears, so this
rests on reasoning.

The background unit keeps the window sum and subtracts the mean. Row y is written into line
buffer y mod (K - 1), two 16-bit values a word, once every two pixels. Each line buffer feeds a
fixed kernel lane, and the offset pairs are rotated onto the lanes instead of the data, which
keeps every read bus point to point. The lowest lane that is on takes the live pixels from the
write bus, and the buffered lanes read ahead by 16 minus that lane's end offset, so a response is
formed as soon as its last pixel arrives.

Each lane keeps its 17-column window in a shift register and one running sum. On each pixel the
value entering at the end offset is added and the value leaving at the start offset is
subtracted, in one cycle. Only the line-buffer writes, the lane windows and the running sums
advance on the pixel strobe. Their registers are clock gated by it. Every later stage runs each
cycle with a valid bit.

3.2 Region path
---------------

Responses enter an elastic buffer of 24 entries. Its ready signal stays high while 10 or fewer
entries are used, so the 12 responses that the pixel path may still deliver always fit, and a
hold leaves no gap in the stream.

The response and label memories hold one word for each column, written in the pass of row y:
the response of row y, a flag saying whether a neighbour in row y - 1 is larger, the label of
row y, the candidate flag of row y - 1 and the provisional candidate flag of row y. Even and odd
columns are in two macros. Read back in the next pass, the word gives the row above. Peak
candidates of row y - 1 are formed on a 3 x 3 window in the pass of row y, once its lower
neighbours are there, and the provisional candidates of row y on the upper two rows of the same
window.

The labeler labels the arriving row y one column a cycle against the label row y - 1, so a region
closes as soon as the response at its closure position arrives. Each run keeps its sums in
flip-flops, each closing in one cycle, its provisional peak term included. The products of
response and row or column are formed in the stage before, so no multiplier sits in the
per-pixel loop. The current region's entry is kept in a cache across successive joins in the row
and written once. A second entry register, the upper entry, holds the region of the label-row
runs that the cache does not hold. It takes their peak sums and closure tests, so the teeth of a
comb cost no table access, and it is written back once, when the region closes or another region
needs the register. The last two links that the labeler made or read, each a linked label and
its target, are kept in the last and the prior link entry. The label row passes through both at
the column register of the peak detection, so a label that was linked away reaches the scan as
its target. The teeth of a comb whose root was linked away therefore cost nothing either, apart
from the first tooth after two other links. Every input of the register comes from a register, so it adds no logic to the
labeler's column steps. A link made in a step is taken a cycle later from the registers of the
open-label map, with its target still in the run's label or the operation's kept label, and is
passed on directly in that cycle. A link that an operation or a prefetch reads is taken from the
table's read register. A label that passed the column register before its link was known is
followed by the labeler itself, at the cost that section 9.2 lists. Up to three columns can be
past the register when a link is made, the column register itself and the two entries of the
column station of section 3.3. A linked entry does not
change until its label is freed, so the register is cleared at the frame end and when the linked
label is taken again. Three prefetch slots read the entries of label-row runs three to five
columns ahead, under the label as stored, and a slot is retired by that label once the scan has
passed its run. A slot is used from its register, the cycle after its read data arrive. A table write drops the copy of its label. When a run joins two regions, the region of
the label row is linked to the run's region and its link is written at once. Its sums are added to
the cache in the next cycle, and only a column that needs the cache in that cycle waits. The
labeler holds only while it waits for the table, and the column station, the elastic buffer and
the pixel FIFO take up the hold.

A new link, made or read, becomes the last link, and the last link moves to the prior entry
unless it has the same label. A link read from the table stays in the prior entry against a
link made later, since a read shows that its label still reaches the scan, while a made link is
needed mostly by the columns already past the register. A new link whose label is the prior
entry's root gives the prior entry its own root. A link read late, after its root was linked
away in turn, can still pass a label linked away, and the labeler then reads and follows that
root, 4 cycles and 1, and the entries take the whole link. Both entries clear at the frame end
and when their label is taken again, also in a cycle that brings a new link. Two links that
alternate along a row therefore both pass their labels as roots. A third one costs one table
read of the link at the first tooth after each change, 1 cycle, and 4 more when the linked-to
entry is not held. The prior entry takes 18 registers, the last entry one flag more, and each
label that the peak detection and the column station pass through the links takes a second
compare and select.

The provisional peak term that follows a scan run is taken only in a cycle with a column. A
merge joined in a cycle without one would otherwise add the station's stale term a second time
and could clear a region's blend flag (case ``merge_tail``).

The region-table macros take address, enables and write data from registers at their pins, so
an access of the labeler or the record path reaches the macros one cycle after it is asked for
and its read data return one cycle later. Accesses keep their order, so a read sees every write
asked for before it. Prefetch reads go past these registers, straight to the macros in a cycle
that the registers leave free, with addresses that come from registers, so a prefetched entry
still arrives two cycles after its read and the lookahead of three columns covers it with the
cycle in the slot register. A write
drops the slot copies of its label when it is asked for and again when it reaches the macros,
which covers a prefetch that was read in between.

The labeler keeps a map of its open labels. At the frame end it writes back the cache and the
upper entry and puts every open label into the closed-label queue, one a cycle, followed by the
frame end marker. A label that finds the queue full waits for room, so the frame end takes one
cycle for each open label, two for the write-backs and one record time for each label beyond
the room in the queue. Labels linked away in the last two rows are freed at the same point.

Closed labels wait in a queue of 16 ahead of the two dividers. The dividers give two quotient
bits a cycle from three trial subtractions side by side, and run in the 8 cycles before the record
is handed to the serializer.

3.3 Labeler stages
------------------

A column reaches the labeler's step through three register stages. The step itself stays a
single cycle, because each of its parts may use what the part before it changed in the same
column. What feeds it has been moved into the stages ahead, and what it changes reaches the wide
label maps a cycle later.

.. table:: Stages of the label path

   ===== ====================================== ================ ==============================================
   Stage Registers                              Place            Work
   ===== ====================================== ================ ==============================================
   1     ``u_nms.col_*``                        channel A        column of the 3 x 3 window, label row through
                                                                 both link entries
   2     ``u_station.entries``, two entries     beside channel B column view: run start and end, left and right
                                                                 touches, closure inputs, Euler steps of the
                                                                 peak sums, run sums up to the column
   3     cache, upper entry, slots, roots       beside channel B touches, merges, new label, closure, table
                                                                 requests, write-back
   ===== ====================================== ================ ==============================================

Stage 2 reads only the column stream. Each column is decoded against the entry written before
it, which holds the previous column of the stream and its run sums, so no state of the labeler
enters the decode and stage 2 has no hazard with stage 3. The entries are written in every cycle
that the station's count leaves room and the peak detection offers a column. The ready signal
to the upstream pipeline is the count below two, a register, so the labeler's hold reaches only
the station's read pointer and count. The crossing from channel A to channel B lies in front of
stage 2. With two entries the labeler is never starved after a hold, since the station still
holds a column while the upstream pipeline waits its one cycle.

Stage 3 puts three kinds of its results into registers first:

- Takes, links, row ends and frame ends reach the free, linked and open maps a cycle late, from
  the open-map registers. The search for the lowest free label applies the take and the row or
  frame end of the cycle before itself, so it finds what the maps would hold without the delay.
- The frame-end closure is decided from registers alone: the open map's own search, the queue
  count and the merge sums still due. No column step runs at the frame end.
- A prefetched entry is used from its slot register, one cycle after its read data arrive.

Every item of the stream takes an entry and a step cycle, the flush item that ends each row and
the frame-end item included. The station passes the labels of the label row through both link
entries once more, on the way in and in every cycle that they wait, so a link made in stage 3
reaches the columns in stage 2 as well. Only the column in the step itself can then carry a
label linked away in the cycle before, and that column cannot start a new run of it. A region
held in the upper entry that a merge links away gives its sums from the upper entry, which is
then emptied without a write-back. When a link is made and another is read in the same cycle,
the last entry takes the made one and the read one is dropped. A slot claimed in a cycle in which
its previous label is retired or written keeps the claim, and a write of the claimed label
itself, asked in that cycle, drops the claim when it reaches the macros a cycle later, before
the read data could reach the slot register. Every register of the stages is cleared by the core
reset, which the soft reset drives as well.

The cache and the upper entry hold the last two regions that the labeler changed or tested. A
dirty cache entry that a new label or a load from a slot displaces moves into the upper entry,
and the upper entry's own entry is written back if it is dirty, one write in the cycle of the
move. A clean upper entry is dropped, since the table holds the same data. A touch at a run
start of the region in the upper entry swaps the cache and the upper entry with their dirty bits
and needs no table access. So a region whose runs alternate in one row with runs of other
regions, new or continued, is not written back and read again at each change. The labeler also
keeps the last label whose label-row run came into view while the cache or the upper entry held
it, because no slot was claimed for that run. While the upper entry holds this label, a
displaced cache entry is written back instead and the upper entry stays. A touch that must read
its region writes a dirty cache back first. An entry leaves the upper entry for the table when a
move displaces it, when a closure test of another root replaces it, when its region closes and
at the frame end. Only one label is kept, and it clears only at the frame end, so a second run
whose claim was skipped, a run that comes into view in the cycle of a displacement, or a kept
label gone stale can each cost one table read of 4 cycles. The hazards of the moves are listed
below.

.. table:: Hazards of the upper entry

   ============================================ ================================================ ===================
   Case                                         Resolution                                       Cases
   ============================================ ================================================ ===================
   Frame end with both entries dirty            both are written back, 2 cycles at most; the     last_row, edges
                                                first closure is pushed with the cache's
                                                write-back, and the record read that follows it
                                                two cycles later comes after both
   Closure test of a region held as a displaced the entry's last row and rightmost column are    alternation_linked,
   entry                                        current, because the run end updates the cache   holds
                                                and a new run starts two columns later at the
                                                earliest
   Merge of a region held in the upper entry    its sums come from the upper entry, the link     merge_chain,
                                                write carries them to the table and the upper    alternation_linked
                                                entry is emptied, dirty or not
   Write-back of a displaced entry              passes the pin registers like any write and      alternation_unlinked,
                                                drops the slot copies of its label, so a later   link_reads
                                                read sees it; a slot copy of a region in the
                                                cache or the upper entry is not used
   Run whose claim was skipped while the upper  the upper entry stays against a displacement     alternating_links,
   entry held its region                        while its label is the kept one                  alternation_linked
   Record read of a closed region               a region closes only through a closure test,     every run
                                                which writes the upper entry back, or at the
                                                frame end after both write-backs
   Swap and closure in one column               the closure uses the step's own values, so it    alternation_linked
                                                finds the entry where the swap put it
   Reset in mid-frame                           the kept label and the read flags of both link   open_reset, resets
                                                entries clear with the core reset, the kept
                                                label also at the frame end
   ============================================ ================================================ ===================

Each case below puts a column in a later stage next to the following one in an earlier stage.

.. table:: Hazards between stages

   ============================================ ================================================ ===============
   Case                                         Resolution                                       Cases
   ============================================ ================================================ ===============
   Run start two columns after a run end        none needed, the decode reads the stream only    holds,
                                                                                                 linked_comb,
                                                                                                 retired_slot
   Merges in consecutive runs, a link every     the station passes waiting labels through both   merge_chain,
   second column                                link entries; a label linked away after that is  linked_comb,
                                                followed by the labeler, since the link write    comb
                                                drops its slot copy and its entry shows the link
   Link read that returns during a step         the step waits one cycle for the slot register   link_reads,
                                                                                                 linked_comb
   Stalled step                                 the station keeps both entries, upstream stops   read_holds,
                                                on the count register                            holds
   Start and end of a row                       the decode clears the left neighbour at the row  edges,
                                                start, the search applies a row end of the       last_row
                                                cycle before
   Frame-end closing                            closure from registers; the open-label search    last_row,
                                                applies the takes, closures and links of the     edges
                                                cycle before, so a label closed in the last
                                                column is not closed again
   Reset in mid-frame                           entries, count and pointers clear with the core  open_reset,
                                                reset                                            resets
   Claim of a slot whose last label is retired  the clears of the old label skip a slot that is  exhaustion,
   or written in the same cycle                 claimed in that cycle                            reuse, holds
   ============================================ ================================================ ===============

The last case was found in the release 1.0 labeler as well, where it lost the new claim and read
the entry again later, 358 held cycles in the second frame of the ``exhaustion`` case. With the
clear skipped the same frame holds 124 cycles.

On the ``workload`` case the labeler does not hold at all in 16,385 columns, against the 9.1%
of spare cycles that a 100 MHz core leaves over a 90 MHz pixel clock on a 2,048-pixel line. The
holds of the other cases are in section 9.2. The station adds one cycle to the record latency,
counted in section 9.1, and the bus plan counts it in the label bus.

4 Memories
==========

The twelve macros are listed below.

.. table:: Macros

   ============= ================================== ===== ==================================================
   Group         Macro                              Count Use
   ============= ================================== ===== ==================================================
   Line buffers  RM_IHPSG13_2P_1024x32_c2_bm_bist   8     one row each, two 16-bit values a word, A writes,
                                                          B reads
   Response      RM_IHPSG13_2P_1024x32_c2_bm_bist   2     even and odd columns, response and label rows
   Region table  RM_IHPSG13_1P_256x64_c2_bm_bist    2     one 128-bit entry per label, both at one address
   ============= ================================== ===== ==================================================

Every macro sits behind a wrapper that ties ``A_DLY`` and ``B_DLY`` to 1, ties off the BIST
ports, sets the bit masks to all ones and holds the enables low in test mode. Read data are
registered at the pins in the cycle after the read. The region-table macros also take their
inputs from registers at their pins, apart from the prefetch reads of section 3.2, whose
addresses come from registers through one multiplexer. A line buffer is read once every two pixels
and written once every two pixels, and reads stay ahead of writes, so no word is read and written
in one cycle.

The response word written in the pass of row y holds the response of row y in bits 11 to 0, the
larger-neighbour flag in bit 12, the label of row y in bits 20 to 13, the candidate flag of row
y - 1 in bit 21 and the provisional candidate flag of row y in bit 22. A region-table entry
holds flux (22 bits), the x and y sums (33 each), the pixel count (10), the peak sum (7), the
overflow flag (1), the merge link (8), the last row modulo 4 (2), the rightmost column in the
last row (11) and the linked flag (1), 128 bits in all.

5 Clocks, resets and modes
==========================

The clocks are listed below by their constraint names.

.. table:: Clocks

   ========== ======================================= ===================== ====================================
   Clock      Source                                  Period                Contents
   ========== ======================================= ===================== ====================================
   clk        pad ``clk``                             10 ns (40 ns shift)   processing, memories, registers
   pix_clk    pad ``pix_clk``, asynchronous           11.111 ns minimum     capture, FIFO write side
   spi_sclk   pad ``spi_sclk``, asynchronous          50 ns minimum         SPI shift logic, command holding
   rec_div    ``clk`` divided by 2 in a register      20 ns                 record serializer
   rec_clk    generated on output port ``rec_clk``    20 ns                 forwarded record clock
   ========== ======================================= ===================== ====================================

Record bytes leave on rising edges of ``rec_div``. The ``rec_clk`` pad is driven by a register
clocked on the falling edge of ``clk``, which copies the inverse of the divider register, so
``rec_clk`` rises 15 ns after each byte is launched. The input pad's slower falling edge moves
the copy later by up to 2.3 ns, which the slow-corner timing shows.

``rst_n`` is asserted asynchronously and released through two-flop synchronizers in the ``clk``
and ``pix_clk`` domains. The SPI shift logic has no synchronizer on ``spi_sclk``, which stops
between transfers. It is cleared while ``spi_cs_n`` is high or ``rst_n`` is low. A completed
command, its data and its request toggle stay in holding registers that only ``rst_n`` clears, so
the core side always sees a stable request. Reads return through a toggle that is synchronized
back into ``spi_sclk`` during the dummy clocks.

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and ``scan_en`` are 1, and a
clock mux behind a wrapper replaces ``pix_clk``, ``spi_sclk`` and ``rec_div`` by ``clk`` at
25 MHz. ``scan_en`` is static in ``func`` and is held at 0 there by case analysis, in the layout
as in sign-off. In ``shift`` it is timed like the other tester inputs, 5 to 15 ns after a
``clk`` edge, so its tree has one 40 ns period less the input delay. Every scan register is then
a port register of ``scan_en``, and the line-buffer read registers, which follow their memory
clock by design, are listed as clocked apart.

Eight chains enter on ``pix_data[7:0]`` and leave on ``rec_data[7:0]`` through output
muxes in the RTL. Scan flops are swapped in after the floorplan and stitched by location after
global placement. Clock gates are ``sg13g2_slgcp_1`` behind a wrapper, with the test enable tied
to ``scan_en``. The trees behind the pixel and record muxes take about 1.8 ns, so the clk inputs
of these two muxes are fed by a buffer branch of their own from the ``clk`` pad, ending in a
delay cell, so that in shift their registers no longer end 1.8 ns after the core registers.

Each clock root (pad, clock mux or clock gate) has a tree of its own. The fanout limit of 8
binds the tree as well, so a leaf cluster holds up to 8 registers within 80 um. The trunk is
built from size-8 and size-16 buffers and inverters. Each leaf driver is the size-2 cell of its
kind, or the size-4 cell where the slew at its registers would exceed 80 ps at placement,
because the size-8 leaf buffers alone drew 9.6 mW on the workload.

Storage that holds a word for many cycles is clocked only when it is written. Each of the 32
pixel FIFO entries, each of the 24 response FIFO entries, each lane's offset pair in the SPI
registers and the pending and active register sets has a gate of its own, 79 in all, besides
the step gate of each lane, the background history gate and the two line-buffer read gates. A
FIFO entry's gate opens while the FIFO has room and its write pointer points at the entry, so
its enable comes from registers. The tree behind a gate is built on its own, and the gate is then
moved to a net of the tree that clocks it (the core tree or the one behind a clock mux) whose
arrival leads that tree's registers by the gated tree's delay. Only buffers and inverters are
followed in that search: a gate moved behind another gate is clocked only when both are open. In
shift the pixel FIFO entries end up to 1.5 ns after the core registers, since their gates sit
behind the pixel clock mux, and they are listed as clocked apart with the read registers.

The scan chains pass from one clock domain to the next in the order of the domains' mean
position from west to east, except that the core domain always comes second. Every link between
domains then has the core clock on one side, where the constraints bound the crossing.

6 Floorplan
===========

The die is square. Until RTL freeze a trial core of 2,680 um a side is used. At freeze the
outline is set from the measured cell and macro area so that they fill 53% of the core. The core
is surrounded by a power ring on TopMetal1 and TopMetal2, the 180 um pad ring and the seal ring.

The macro field forms three columns, and data flow from west to east. Macros in R0 have their
pins on the bottom edge and macros in MX on the top edge, so each pair faces its channel::

     North pads (clk, rst_n, test_mode, scan_en)
     +--------+------------+------------+-------+--------------+
     | west   | LB0 (R0)   | LB1 (R0)   |       | RESP_E (R0)  |
     | strip  |== channel 1: lanes 0-3 ==|       |== channel A ==|  peak detection
     |        | LB2 (MX)   | LB3 (MX)   | live  | RESP_O (MX)  |
     | pix_if |            |            | lane, |              |
     | bg_sub | LB4 (R0)   | LB5 (R0)   | final | RT0 (R0)     |
     | write  |== channel 2: lanes 4-7 ==| sum   |== channel B ==|  labeler, table, records
     | bus    | LB6 (MX)   | LB7 (MX)   |       | RT1 (MX)     |  east pads
     +--------+------------+------------+-------+--------------+
     South pads (SPI), spi_regs in the south strip

The floorplan script allows only R0 and MX and fails on any other orientation, because the
macro abstract allows more. Each read register is placed within 50 um of its macro's data pins.
The live lane and the final adder sit at the east end of the line-buffer field between the two
channels. The pixel capture registers are clustered at the ``pix_clk`` pad, with under 0.85 ns
of clock insertion, and the record output registers at the ``rec_clk`` pad.

7 Power grid
============

The core ring on TopMetal1 and TopMetal2 is fed from the 20 core supply pads. TopMetal2 carries
horizontal straps and TopMetal1 vertical straps over the whole core, and Metal1 follows the rows.
Every macro gets Metal5 straps across its Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``),
connected up to TopMetal1. Signals use Metal1 to Metal5, and TopMetal1 only in the tracks that the
straps leave. TopMetal2 carries power only. Lines of the two supplies on TopMetal2, the ring's
and the straps', keep 6 um apart, so that the kit's rule of 5.0 um beside a line wider than 5.0
um holds. Static drop is held within 3% on each rail, fed at the supply pads alone. The level is
flat, so the whole 3% belongs to it.

8 Bus plan
==========

Every bus that crosses the macro field has a route, layers and pipeline stations, which the
Minivet-SDP bus plan gives. Each station is one register stage and is counted in the latency
table of section 9.

9 Budgets
=========

9.1 Record latency
------------------

The latency of section 2.7 is counted below for a record that meets no other.

.. table:: Latency budget

   ========================================================== ========
   Step                                                       Cycles
   ========================================================== ========
   Pad, capture, FIFO write, pointer synchronizer, FIFO read  7
   Background subtraction                                     2
   Write-bus station and live lane                            2
   Lane-sum station, partial and final sums, scale, threshold 5
   Response bus station, peak detection, elastic buffer       4
   Label bus station, column station, labeling, closure test  5
   Closed-label queue, entry read from the table              3
   Division of both centroids                                 8
   Start of the serializer on a ``rec_div`` edge              2
   Eight bytes at two cycles each                             16
   Output register and pad                                    1
   Total                                                      55
   ========================================================== ========

Two cases add to this total. A region of the last searched row closes on the frame end. The
first sample with ``pix_fv`` low comes 9 ``pix_clk`` edges after the last pixel (10 core cycles
at 90 MHz) and then crosses the three-flop synchronizer of section 3.1, which takes as long as
the path of a pixel, and the first cycle of the frame end, which also writes back the cache,
adds 1, so such a record is budgeted at 66 cycles. A record also waits
for the backlog that the labeler's holds of section 9.2 leave at its closure pixel, which is
4 cycles for each table read in the row before it. The cycles left under the limit of 80 cover
these reads, later stations and the rounding of the pixel clock crossing. The testbench
measures the figure on every record that meets no other, from the closure pixel of section 2.7.
It measures at most 53 cycles in the workload run, up to 66 for records of the last searched
row, and 57 in the holds run.

The backlog is not bounded in dense fields, and requirement 5 is then not met. The extra cycles
come from the labeler's holds. Each hold stops the column pipeline, the response buffer and then
the pixel FIFO take up the arriving pixels, and the backlog drains by one entry in 10 core cycles
while a line runs, so holds a few columns apart add up and a closure waits about one cycle for
each entry that stands in front of it. When the backlog reaches the 32 entries of the pixel FIFO,
pixels are lost. On release 1.2 every record over 80 cycles in a field without pixel loss reached
the serializer 17 to 19 cycles after its closure was queued, as a record does on an idle port, so
no such record waited behind another record (run 29). The testbench sees only the ports, and
this was not measured again on the RTL of run 31.

Random fields of 128 x 16 pixels, three frames each at a 90 MHz pixel clock, are written by the
reference model from seeds 1 to 1,000 (1 to 200 at 0.38 and 0.45), the same at each density. The
dense-field study of run 31 ran them on the RTL of that run and, as a check of the method, on
release 1.2, which gives the figures of run 29 again. A field has lost pixels when the
OVERFLOW_COUNT read at its end is not 0, or when the testbench stops at its limit of 20 errors
before that read. Each field that stopped on the RTL of run 31 (1, 1, 20 and 31 fields from 0.35
to 0.45) showed a nonzero count when run again with OVERFLOW_COUNT read every 2.6 us. Latencies
are those of records that meet no other. The table gives release 1.2's figures in parentheses.

.. table:: Random fields of 128 x 16 pixels, run 31

   ========== ======= ============== ===================== ================================
   Density    Fields  Fields with    Fields with a record  Worst record, fields
                      pixels lost    over 80, none lost    without loss (cycles)
   ========== ======= ============== ===================== ================================
   0.30       997     0 (0)          0 (0)                 63 (69)
   0.35       1,000   1 (8)          0 (3)                 68 (101)
   0.38       200     1 (9)          0 (7)                 68 (105)
   0.40       1,000   29 (183)       5 (45)                90 (175)
   0.45       200     48 (147)       7 (17)                133 (141)
   ========== ======= ============== ===================== ================================

No pixel is lost and requirement 5 is met up to a foreground density of 0.30 in these fields.
Three more fields at 0.30 are refused by the generator because 13 records would wait in the
closed-label queue. At 0.35 and 0.38 one field each loses pixels (seed 626 in its first frame
and seed 40 in its second), while no record of a field without loss takes more than 68 cycles.
From 0.40 on, records of fields without loss also exceed 80 cycles. The fields whose final read
was made lost 211 pixels at 0.40 and 477 at 0.45. Densities between 0.30 and 0.35, full
2,048-pixel lines and other kernels were not run, and other foreground shapes can reach these
limits at a lower density.

9.2 Throughput and holds
------------------------

A line of W pixels takes W + 20 core cycles at most. At a 90 MHz pixel clock a 2,048-pixel line
lasts 2,276 core cycles without blanking and 2,284 with the minimum blanking of 8 pixel clocks,
so each line leaves at least 208 spare cycles. During a hold of H core cycles the FIFO gains
0.9 H pixels, plus 3 in the synchronizer, and drains at 0.1 pixel a cycle afterwards, taking 9 H
cycles. The 32-entry FIFO therefore covers a single hold of 30 cycles. Holds must not come closer
than 9 times their length.

The labeler takes one column a cycle except in the cases below. The teeth of a comb, whose peak
sums go to the cache, the upper entry or the root of either link entry, a busy cache and merges
cost nothing. Nor do the runs of a region that alternate in a row with those of another, since
the cache and the upper entry swap. A merge writes its link through the registers at the table pins, and the prefetch
reads of section 3.2 take the cycles between. A prefetch claimed in the cycle after a labeler
access or a record read is read one cycle late, though, and a touch at the lookahead limit then
waits a cycle for it. Merges at every second column hold for this reason about once in 18
columns, which keeps the rule above.

.. table:: Labeler holds

   ======================================================================= ==================
   Case                                                                    Hold (cycles)
   ======================================================================= ==================
   Entry of a label-row run not in a slot, the cache or the upper entry    4 for the read
   Prefetched entry that shows a link                                      1, and 4 more if
                                                                           the linked-to
                                                                           entry is not held
   Column after a merge that works on the cache                            1
   Prefetch claimed after a labeler access or record read, needed at once  1
   Prefetched entry needed in the cycle its read data arrive               1
   Pending prefetch whose label is written in its claim cycle              4 for the read
   Frame end                                                               1 for each open
                                                                           label, 2 at most
                                                                           for the write-backs,
                                                                           one record time for
                                                                           each label beyond
                                                                           the queue's room
   Closure that finds the queue full while a drop still waits to be freed  1
   ======================================================================= ==================

The frame-end hold falls in the gap between frames, which is at least 64 ``pix_clk`` cycles (71
core cycles at 90 MHz). With the 30 cycles of the FIFO it covers a wait of about five record
times, so about 20 regions can close at the frame end before a pixel of the next frame is lost.

A hold delays a record by the backlog that is still left at its closure pixel. In the closure
pass of a region only its own label-row runs are looked up, and a label that a merge in its last
row linked away costs at most 5 cycles, once for each level of such links. The link entries of
section 3.2 then hold the link, and later runs of that label cost nothing until two other links
are made or read. Entries are read outside the prefetch only where a run joins a region whose
label-row run came into view while the slots were full, or where a region left the cache or the
upper entry for another one.

Where the runs of one region alternate in a row with those of other regions, the cache and the
upper entry of section 3.3 swap, and two links that alternate are both held. Two combs that hang
from above cannot alternate in a row, because their connections above it would cross, so the
drawable form of two combs linked away in one row is a comb whose root a merge links away, with
lone pixels between its teeth that the row below joins to the comb. The table gives the pixels
lost at a 90 MHz pixel clock, the cycles that the labeler held and the worst record latency, for
such a comb with its root linked away and without a link. The zigzag above the two widest combs
has runs of two pixels, which keeps its first row within the 254 labels. The figures come from
testbench runs of the cases that ``model/teeth_table.py`` writes, one case a run, on the RTL
with both entries, with the hold cycles counted on the labeler's hold output in the same
simulation. The last column gives the pixels that the release 1.1 labeler, with one link
register and a cache entry written back at every displacement, lost in the same runs.

.. table:: Pixels lost by alternating teeth

   ============ ======= ======================= =========== ================ ============ =================
   Tooth pitch  Teeth   Line                    Lost        Labeler held,    Worst record Lost with one
                                                            unlinked and     (cycles)     link register,
                                                            linked (cycles)               unlinked and
                                                                                          linked
   ============ ======= ======================= =========== ================ ============ =================
   4 columns    24      W = 256, 16 blanking    0           24, 29           52           102, 193
   4 columns    48      W = 256, 16 blanking    0           52, 57           51           166, 448
   4 columns    96      W = 512, 16 blanking    0           108, 109         52           550, 851
   4 columns    101     W = 512, 8 blanking     0           115, 115         51           671, 997
   8 columns    48      W = 512, 16 blanking    0           61, 61           52           2,469, 2,662
   8 columns    96      W = 1024, 16 blanking   0           94, 94           52           1,180, 1,536
   12 columns   48      W = 768, 16 blanking    0           69, 69           53           0, 0
   ============ ======= ======================= =========== ================ ============ =================

No hold in these runs is longer than 4 cycles, and only the linked combs of 24 and 48 teeth at
every fourth column have holds longer than 1. The testbench run ``alternating_teeth`` holds the
24-teeth comb at 8 and 16 blanking cycles, with and without the link, and ``bar_comb`` a comb
of 24 teeth at every fourth and every eighth column that hangs from a bar and is joined by a
solid row below its last row of lone pixels. No pixel is lost in either, and no record leaves
later than 53 cycles after its closure pixel.

The testbench runs the worst case within the label and peak limits that it can check: a comb of
60 teeth at W = 192 with 16 blanking cycles, a blob that holds the cache while the teeth close,
and a region nested in a U just behind the comb, whose last row links one label away, and then a
comb of 70 teeth whose running peak sum stays at +63. The record of the nested region leaves 57
cycles after its closure pixel and the others after 51 to 53, and no pixel is lost at a 90 MHz
pixel clock. The labeler holds 40 of 13,936 cycles in that run. Plateau combs of up to 240 teeth at every second column (peak sum 1) were also
run, with 51 cycles for the record behind them and no pixel lost.

9.3 SRAM timing
---------------

The SRAM read path is the tightest path at the slow corner. Clock to output is 7.41 ns for the
two-port macro and 5.15 ns for the single-port one. With 0.3 ns uncertainty, 5% derate, scan-flop
setup and clock slew, about 1.4 ns is left on a two-port read for the wire and skew. The read
register therefore sits at the pins, and a macro's clock must not arrive later than its read
register's. Inputs into the macros need up to 1.05 ns of hold at the slow corner and 0.4 ns at the
fast one.

9.4 Port margins
----------------

The pixel inputs arrive 1.0 to 5.0 ns after ``pix_clk`` at the pads. The record outputs keep 6 ns
of setup and 3 ns of hold margin before pad skew. The SPI output path uses about 6 ns of its 25 ns
budget.

9.5 Area and outline
--------------------

The macros take 2.83 mm2. The cells were planned at about 1.0 mm2 after scan and repair, which
gives a core of about 7.2 mm2 at 53% utilization and a die of about 3.26 mm a side. Tie cells and
hold buffers on about 700 SRAM inputs add 1,000 to 4,000 cells after synthesis.

9.6 Late clocks
---------------

One group of registers has a late clock. The region table's write data registers
(``u_region_table.wdata_q``) end the labeler's longest paths, from the column station's read
pointer and the entry cache, and start only the paths into the memory, which have about 5 ns in
hand. Their clocks come 0.3 ns after the mean arrival of the core registers, by delay buffers on
their leaf nets (221 on 57 nets in run 30). Release 1.0 set three other groups late, because the
labeler's column step ran 7 to 9 ns of logic from the peak detection in channel A into them. The
table gives the offsets that release 1.0 used and what removed the need for each.

.. table:: Late clock groups of release 1.0

   ============================================== ======== ===============================================
   Registers                                      Offset   Now
   ============================================== ======== ===============================================
   region-table inputs (``u_region_table.*_q``)   0.6 ns   step starts at the column station, beside them
   link flags (``u_labeler.linked_now``)          0.4 ns   fed from the open-map registers (section 3.3)
   record queue count (``u_queue.count``)         0.3 ns   storage enable from the count register
   ============================================== ======== ===============================================

9.7 Release 1.2
---------------

Release 1.2 is release 1.1's final database with the tail-term change of section 3.2 taken in
by a scripted ECO stage, built from the RTL, constraints and flow of release 1.1. The stages and
their patches stay in ``eco/`` and run at commit c8f96af. Releases 1.3 and 1.4 carry the change in
their RTL, laid out anew. The
change adds one term to one condition, so its gate-level form is one two-input gate in front of
the loads of one net of the tail-term logic, fed by that net and by the column-valid signal. The
stage finds that net by function, not by name. It simulates the netlist of the final database
and a netlist synthesized from the changed RTL on the same 4,096 random vectors, and tries every
net in the fanin of the endpoints whose values differ, with each of four two-input gates and
every other net as the second input. The gate goes on the choice whose paths keep the most
slack, in a free site beside its loads, and only its nets are routed, on Metal2 to Metal5.

The repairs after placement and routing may size and buffer only the new gate's nets. Every cell
of release 1.1 keeps its place, and TopMetal1 and TopMetal2, which hold the grid's straps and
release 1.1's long routes, keep every shape. The bounds below follow from this form of the
change.

.. table:: ECO bounds of release 1.2

   ================ ========= ======================================================================
   Figure           Bound     Derivation
   ================ ========= ======================================================================
   cells_added      3         the gate, and two cells at most from the repairs on its nets
   cells_removed    0         the change removes no logic
   cells_moved      0         every cell of release 1.1 is locked
   nets_rerouted    5         the gated net, the gate's output and the column-valid net, and one
                              more for each repair cell
   setup slack      +0.10 ns  the margin of release 1.1, in every mode at every corner
   hold slack       0 ns      in every mode at every corner
   power            74 mW     release 1.1's goal, on the workload run
   clock network    23 mW     release 1.1's goal
   ================ ========= ======================================================================

10 Verification
===============

The reference model in ``model/`` computes the records of a pixel stream bit-exactly from
sections 2 and 7 of the interface description. It writes the testbench's stimulus and expected
records into ``tests/cases/``. The self-checking testbench in ``tb/`` drives only the pins. Each
run takes one case, or a list of cases (``+case=overflow,irq``) that it runs one after the other,
each from a chip reset, because the sign-off command allows at most twelve runs.

Every record that meets no other is held to 80 core cycles from its reference pixel of section
2.7, records of the last searched row included, and a run fails on any record over 80. The
figure ``record_latency_max`` is the worst of these in a run. Records of the regions that close
at the frame end are matched as a set after every other record of their frame, and all other
records in the order of section 2.5. The runs are listed below.

.. table:: Testbench runs

   ============ ===================================================================================
   Run          Content
   ============ ===================================================================================
   workload     2,048-wide strip of 16 rows at a 90 MHz pixel clock with minimum blanking;
                prints the figures for throughput, overflow and latency
   latency      regions at the right edge, regions of the last searched row up to the last
                searched column, alone and two or three open at once, offset sets with the bottom
                rows off, end offsets 0 and 16, long blanking
   merges       U shape, diagonal streaks beyond the label count, several closures on one row,
                dense merges, a merge and a closure in one column, linked labels freed
   extended     a source over 1,024 pixels, a region of more than 15 peaks, a sheared plateau
   exhaustion   more open regions than labels
   offsets      offsets across a frame start with and without commit, an offset of 17, a
                threshold write mid-frame, shadow writes after a commit
   resets and   each reset alone in mid-traffic, each followed by an access in its first cycle;
   three record then STATUS.frame_done read while the frame end's last record is sent
   port cases   (``done_after_last``), a soft reset among the frame end's records
                (``reset_in_flow``) and RECORD_COUNT after a soft reset at 18 points of a record
                (``reset_count``)
   fifo_stop,   a frame at a 6 ns pixel clock with the FIFO full at its end and ``pix_clk``
   overflow,    stopped right after the first sample with ``pix_fv`` low, STATUS.frame_done read
   irq          in the stop; then a pixel clock faster than the core, overflow flagged and
                counted; then, after a chip reset, frame interrupt, mask and write-one-to-clear,
                identification; then the stage hazards of section 3.3: a run joining 41 regions
                (``merge_chain``), holds in successive columns and six table reads in a row
                (``read_holds``), the first and last searched columns with the frame end and a
                full queue (``edges``), and soft reset and ``rst_n`` with regions open
                (``open_reset``)
   merge_tail,  random fields in which a merge is joined in a cycle without a column just after a
   reuse        run end (``merge_tail``, first so that the pixel clock's gaps fall where its
                search found them); then label reuse with 137 regions open, a peak sum that passes
                31 from the label row alone, frame heights of 17 to 22 rows in a row, a frame
                discarded by enable, and the slot, queue and link-read cases of section 3.3
   frame_stop,  ``pix_clk`` stopped right after the first sample with ``pix_fv`` low, for 200 us
   clockstop,   and for 20 us with a soft reset in the stop, with the records of the last searched
   capture      row, STATUS and RECORD_COUNT checked in the stop; then ``rst_n`` while ``pix_clk``
                is stopped, and an ``rst_n`` pulse between two ``clk`` edges in test mode, each
                followed by reads of STATUS and OVERFLOW_COUNT; then ``test_mode`` raised with
                ``scan_en`` low after the first byte of a record, whose
                other bytes then follow on ``clk``, with STATUS and RECORD_COUNT read afterwards
   comb,holds,  a comb of 40 peaks in one row, joined by the row above, while another region
   linked_comb, holds the labeler's entry cache; then a comb of 60 teeth at W = 192 with 16
   last_row     blanking cycles, a nested region whose closure follows a link, a blob holding the
                cache, a 70-tooth comb whose running peak sum stays at +63, and OVERFLOW_COUNT
                read as 0; then a comb of 61 teeth whose root is linked away at its first tooth,
                and a comb whose link is followed after a second link, at a 90 MHz pixel clock;
                then combs linked away whose teeth alternate with new links
                (``alternating_links``); then 20 regions that close at the frame end, with
                RECORD_COUNT 20 and DROP_COUNT 0
   alternating  combs whose teeth alternate with lone pixels at a 90 MHz pixel clock, each with
   teeth        OVERFLOW_COUNT read as 0: 24 teeth at every fourth column, W = 256, 8 and 16
                blanking cycles, with and without the root linked away (``alternating_teeth``),
                24 teeth from a bar at every fourth and eighth column (``bar_comb``), and 101
                teeth at W = 512 with and without the link (``alternation_linked``,
                ``alternation_unlinked``)
   ============ ===================================================================================

The sign-off command runs the same cases on the synthesized and the routed netlists. A scan shift
simulation through every chain and a four-state reset simulation complete the checks.

Release 1.2's bench held ``alternation_linked`` and ``alternation_unlinked`` as listed misses,
since its labeler kept one link register. Both cases pass on the present RTL.

The case ``comb`` holds a comb of 40 peaks in one row, joined by the row above, while another
region holds the labeler's entry cache. At RTL freeze each tooth's peak was written back from its
prefetched entry, a read-modify-write that held the pipeline for about 2.7 cycles a tooth, and
the record left 158 core cycles after its reference pixel. The teeth now go to the upper entry of
section 3.2, and the record leaves after 50 cycles. The case ``holds`` is the worst case of
section 9.2. It runs after ``comb`` in the run ``+case=comb,holds,linked_comb,alternating_links,last_row``.

The case ``linked_comb`` hangs a comb of 61 teeth, at every second column, from a zigzag region.
A run of the scan row that starts left of the comb takes a new label and links the comb's root
to it at the first tooth. Before the last-link register of section 3.2, every later tooth held
the labeler to read or follow the link again, 656 pixels were lost at a 90 MHz pixel clock and
the record left 260 cycles after its closure pixel. It now leaves after 51 cycles and no pixel
is lost. The second frame links the comb's root away, makes a second link in the same row and
then has 25 more teeth and a touch on the comb. With only the links made in the register, 76
pixels were lost and its record left after 113 cycles. The register also takes the link that
the prefetch or the table read of the first of these teeth returns, and the record leaves after
51 cycles.

The case ``last_row`` has 20 single-pixel regions in the last searched row of a frame
192 pixels wide. Before the frame-end closure waited for queue room, 2 of them were dropped.

The mutant check draws 30 mutants over all modules and 20 in control logic, and needs 85% and
70% of them caught. It catches 26 of 30 and 14 of 20. The second frame of the ``holds`` case
catches the positive clamp of the running peak sum, the first frame of the ``exhaustion`` case
catches the frame-done flag stuck low, and the capture run catches the record clock mux input of
test mode stuck high. The cases ``retired_slot``, ``queue_drop`` and ``link_reads`` reach the
labeler branches that no case reached before (a region dropped at a full close queue, a table
read that returns a link) and catch a slot retired by the translated label. With the column station of release 1.1 the draw changes and again catches 26 of 30 and
14 of 20. Its ten survivors are of the kinds below, and only the last row is new. With the
storage clock gates the draw changes once more, catches 26 of 30 and 14 of 20 again, proves one
mutant of each draw equivalent, and leaves ten survivors of the same kinds. With the link
entries and the upper entry the draw catches 26 of 30 and 14 of 20 again, with coverage of 98.5%
of lines and 97.2% of branches. Eight of its ten survivors are of the kinds below, and two lie
in the kept label of section 3.3, the last two rows. Each survivor
below but the last three was applied by hand on release 1.0 and run on every case and on 18
random fields. The third from last was reasoned through only, and the last two were applied by
hand on the present RTL and run on every case and on the cases of the alternating-teeth table. None of them changes a value
at the pins. Three change only when a record leaves, inside the 80-cycle bound, so only a bench
that checks exact record times could catch them. The sign-off command could not try them for
equivalence, because it cannot model the design's memories.

.. list-table:: Surviving mutants
   :header-rows: 1

   * - Mutant
     - Reason
   * - Read clock of line buffer 4 inverted
     - the read is taken half a cycle early, and its read register loads a full cycle later with no write to that buffer in between
   * - ``column < 8`` read as ``column < 9`` in the kernel sequencer
     - the extra step forms the response of column 0, which lies outside the searched area, so a record can leave one cycle earlier and nothing else changes
   * - Row slot not cleared at a frame start
     - every lane takes its offset pair from the same row slot that placed its row, so any start slot gives the same responses (checked with heights of 17 to 22)
   * - Read enable of a region-table macro high during writes
     - the macro then shows written data after a write, and the read data are only taken in the cycle after a read
   * - Labeler ``cache_dirty`` read on ``OP_MERGE`` for ``OP_LOAD``
     - a load starts only with a clean cache, and after a merge the same run always folds into the cache and marks it dirty
   * - ``port_busy`` changed in the first touch (two mutants)
     - both branches also set ``blocked``, every later step of the column waits for ``blocked`` to fall, and ``port_busy`` drives nothing else
   * - Lane 0 updates ``lane_on`` in every cycle but the row start
     - it differs only in the steps after a line end, whose responses lie beyond column W - 9 and are forced to 0
   * - ``table_written`` inverted
     - slot copies of a written label are dropped one cycle later, when no step uses them, and the first claim of each slot after a chip reset is lost, which costs up to three table reads (a last-row record from 61 to 67 cycles)
   * - ``v_kind == RUN_LABELED`` stuck at 0 in the first touch
     - the first touch of a labeled run finds the run's root in the cache, so the branch is not taken in any case or random field; in the release 1.1 draw the mutant acts only on ``v_label``, and the run then carries the label that it has just linked away, which the last link turns back into the root, so no record changes
   * - ``blocked`` stuck at 1 after a run that finds no free label, in the logic of ``v_cache_dirty``
     - a clean cache is marked dirty and written back once more with the same entry, which changes no record
   * - ``seen_label == v_upper_label`` inverted in the first touch
     - the upper entry stays, or moves out, against a displacement where it should not, which only adds or saves a table access; every case and the alternating-teeth table pass, and the labeler holds up to 85 cycles more in a run (``merge_chain``), never enough to fill the pixel FIFO; nested arches of up to 30 levels were tried as a case that would show it and lost no pixel
   * - the kept label taken at every lookahead run start, not only for regions in the cache or the upper entry
     - the kept label then names regions that a slot holds, so a displacement keeps the upper entry a little more often, which again only moves table accesses (at most 6 held cycles more in any case)

11 Size and the choice of K
===========================

The first synthesis of the whole chip at K = 9, with the technology LEF, the slow corner and every
register kept by name, gave the counts below. Logic cells leave out pads, macros, buffers and tie
cells. Each path was also synthesized alone for area, without a clock.

.. table:: Measured size at K = 9

   ====================== =========== =========== ==========================================
   Part                   Logic cells Registers   Note
   ====================== =========== =========== ==========================================
   Whole chip             43,412      8,390       0.726 mm2 of logic, 10 ns clock
   pixel_path             16,762      4,599       area build, 8 macros and 12 clock gates
   region_path            23,342      3,089       area build, 4 macros
   spi_regs               2,028       518         area build
   ====================== =========== =========== ==========================================

The chip is 45% above the planned 30,000 cells, and the region path is most of the difference. Its
labeler holds three prefetch slots of 128-bit entries and 254-bit label maps, which the plan's
estimate of 5,000 cells did not foresee, and which the throughput of dense merges needs. The
kernel lanes cost about 1,300 cells each. K = 7 would remove two lanes and two line buffers, about
2,700 cells, and would still leave the chip 36% above the plan while giving up two rows of
vertical reach and two of the twelve macros. K therefore stays at 9, and the area is listed as an
open item in the review. With the labeler changes of section 12 the same synthesis gives 49,024
logic cells, for the upper entry, the open-label map, the provisional peak terms and the
registers at the region-table pins.

The planned size is therefore corrected to the measured one: about 49,000 logic cells at K = 9
(48,828 in synthesis). The difference from the plan's 30,000 is the labeler's
three prefetch slots of 128-bit entries and its 254-bit label maps, which the throughput of dense
merges needs. Nothing was added to reach a size, and no function was cut to reduce it. The
column station of section 3.3 brings synthesis to 49,146 logic cells (run 19), and the chip to
9,432 registers after scan.

12 RTL freeze and outline
=========================

The RTL was frozen at commit 2ab0eed, the last change that the layout and sign-off runs called
for, and the outline was fixed there. The labeler was changed after freeze for the failing
latency and comb runs. Regions of the last searched row now close at the frame end (sections 2.5
and 3.2), and neither the peaks of a comb nor merges hold the pipeline (section 9.2). The
region-table inputs were then moved into registers at the macro pins (section 3.2), because the
labeler's writes met the setup of those pins by only 0.012 ns. The last-link register of section
3.2 followed for the ``linked_comb`` case, with every input taken from a register and the
prefetch label left as stored, so that the labeler's paths gain no logic. A later change needs a
reason from a report, a review or a failing test. The outline follows from the
measured area of the placed chip at the freeze commit, as listed below.

.. table:: Outline at RTL freeze

   ============================================= ======================
   Figure                                        Value
   ============================================= ======================
   Macro area                                    2.83 mm2
   Placed cell area (scan and repair included)   0.94 mm2
   Core edge                                     2,680 um
   Core utilization after placement              52.6%
   Die edge (core, ring space, pads, seal ring)  3,410 um
   Die area                                      11,628,100 um2
   ============================================= ======================

The core of 2,680 um a side, the trial core, already gives 53% after placement, so the outline did
not move at freeze. The outline was kept when the labeler grew after freeze, since the die area and
its square shape are limits of the specification. The chip with the last-link register fills
54.4% of the core after placement and 56.8% after routing (run 14), and routes without a fault. The die adds 45 um of ring space, 180 um of pads, 70 um of bond pads and 70 um
of seal-ring margin on each side to the core.

The chip is signed off as one flat level, so the sign-off command times the whole chip at once,
and no script of flat timing across levels is needed.
