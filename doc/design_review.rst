.. ---------------------------------------------------------------
.. design_review.rst  Findings of the plan reviews and their cover
.. ---------------------------------------------------------------

=========================
Minivet-SDP design review
=========================

The plan was reviewed before design work by reading only the requirements and the plan, and a
second time, on the same basis, once the design had moved on. Each finding below gives the case
that fails, its severity, the fix that the specification now holds and the testbench run or
script that covers it. Each named run checks the behaviour that the fix gives. Section 5 says
which runs were seen to fail on a design without the fix. The labeler was changed after RTL
freeze, and the change was reviewed on its own by reading only the requirements, the
specification and the changed RTL (section 6). The stages added to the labeler for release 1.1
were reviewed by reading only the requirements and the changed specification (section 7).

1 Findings of the first review
==============================

The first review found eleven serious faults and six lesser ones, listed below.

.. list-table:: First review
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Every stage advanced on the pixel strobe, so a region ending at column 2,030 closed only in the next line, about 224 cycles late.
     - serious
     - Only line-buffer writes, lane windows and running sums use the strobe. Later stages run every cycle with a valid bit, and line and frame ends travel as FIFO markers.
     - run ``latency`` (right edge, long blanking)
   * - 2
     - Latency counted from the window edge missed the last feeding pixel by 16 pixels, and by rows when the bottom lanes were off.
     - serious
     - The kernel is aligned each frame to the lowest lane that is on and to its end offset. Each row is labeled as it arrives, so a region closes as soon as the response at its closure position is formed.
     - run ``latency`` (bottom rows off, end offsets 0 and 16)
   * - 3
     - A 32-entry FIFO filled after a hold of about 31 cycles, far below the stated line overhead.
     - serious
     - Per-line overhead under 20 cycles, link writes queued in 8 entries on free cycles, holds only for merge chains and a full queue, burst rule stated.
     - runs ``workload`` and ``overflow``
   * - 4
     - A synchronizer on ``spi_sclk`` released the SPI reset within the first transfer, so the first write after every reset was lost.
     - serious
     - The SPI logic is cleared while ``spi_cs_n`` is high or ``rst_n`` is low and armed by the falling edge of ``spi_cs_n``.
     - run ``resets``
   * - 5
     - The last searched row was never labeled, so a star in it was lost.
     - serious
     - One row of zero responses runs through peak detection and labeling after each frame.
     - run ``latency`` (last searched row)
   * - 6
     - 2,000 pixels at 4,095 wrapped flux and x sum, and 16 peaks read as 0.
     - serious
     - Every sum and count saturates and sets the overflow flag.
     - run ``extended``
   * - 7
     - With all labels in use a dropped run still wrote a label, and a mid-frame threshold change split a region.
     - serious
     - Label 0 is background and 255 a dropped run. Threshold and scale are shadowed.
     - runs ``exhaustion`` and ``offsets``
   * - 8
     - Offset pairs written one by one straddled a frame start, and offsets above 16 pointed past the window.
     - serious
     - A commit copies the whole set. Offsets above 16 are refused and flagged.
     - run ``offsets``
   * - 9
     - A trailing 32-pixel background contained the streak and pulled the centroid back by 2.5 pixels.
     - serious
     - The background window is pixels x-56 to x-25 and runs on across line ends.
     - run ``workload`` (model centroid against the streak midpoint)
   * - 10
     - Two regions closing 11 cycles apart met a 16-cycle divider with no queue.
     - serious
     - Closed labels wait in a queue of 16 ahead of the dividers.
     - run ``merges`` (several closures on one row)
   * - 11
     - Labels linked away by a merge were never freed, so about 23 diagonal streaks used every label.
     - serious
     - A linked label is freed by the closure scan, without a record.
     - run ``merges`` (diagonal streaks beyond 254)
   * - 12a
     - Capture hold at the pixel pads.
     - minor
     - Clock insertion under 0.85 ns, else hold buffers on the data inputs.
     - sign-off timing, ``pix_clk`` port skew
   * - 12b
     - ``rec_clk`` copied from a gated clock races the data.
     - minor
     - The copy is taken from the divider register on the falling edge of ``clk``.
     - sign-off timing, output hold of rec ports
   * - 12c
     - SRAM read slack is 1.4 ns, not 1.7.
     - minor
     - Read registers at the pins, macro clock not later than the register's.
     - sign-off timing
   * - 12d
     - Tie cells and SRAM hold buffers add 1,000 to 4,000 cells.
     - minor
     - Counted in the area budget.
     - measured cell count
   * - 12e
     - Soft reset against a record in flight and the two FIFO sides.
     - minor
     - The record is finished first, and both FIFO sides are reset together.
     - run ``resets``
   * - 12f
     - In shift mode the ``rec_clk`` copy register sees its own clock inverted.
     - minor
     - Timed in the ``shift`` mode at both corners.
     - sign-off timing, mode ``shift``

2 Findings of the second review
===============================

The second review found the five cases below, each for the plan as it stood.

.. list-table:: Second review
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A label linked away by a run that touched it was never tested again, so ragged streak edges used up labels.
     - serious
     - A linked label is freed once the scan has passed its last run in row y-2, touched or not, if no run of row y-1 carries it and no label in use links to it.
     - run ``merges`` (linked labels, repeated past 254)
   * - 2
     - A plateau of clamped responses sheared by more than one column a row gave two peaks under any local tie rule, so a bright star was flagged as a blend.
     - serious
     - Peaks are counted as the Euler number of the candidate set, one per plateau without a hole. The response word keeps a larger-neighbour flag and the candidate flag of the label row.
     - run ``extended`` (sheared plateau, blend 0)
   * - 3
     - Raising ``spi_cs_n`` 25 ns after the last bit cleared the command before the core had taken it.
     - serious
     - The command, its data and the request toggle stay in registers that only ``rst_n`` clears.
     - run ``resets`` (chip select raised right after a write)
   * - 4
     - Twenty-one one-pixel regions joined by twenty pixels below needed 61 table accesses in 46 cycles and lost links.
     - serious
     - A region's entry stays in the cache across joins and is written once. Entries are prefetched three columns ahead, and a link is written when the merge's read returns, so no link waits in a queue.
     - run ``merges`` (dense merges)
   * - 5
     - Shadow writes of a new set after a commit but before the frame start mixed two sets in one frame.
     - serious
     - A commit copies the shadow set into a pending set at once. The frame start loads the active set from the pending set.
     - run ``offsets`` (shadow writes after a commit)

3 Weakness found since
======================

The cases below were found while the testbench was brought up and the chip was first
synthesized. The first two were fixed after RTL freeze, since the testbench was then made to hold
them to 80 cycles and failed (run 9).

.. list-table:: Open weaknesses
   :header-rows: 1

   * - Failing case
     - Severity
     - Status
     - Covered by
   * - A region in the last searched row can close only at the frame end, since the height is seen only when ``pix_fv`` falls. At freeze its record left in a zero-row pass that scanned from column 0, up to 182 cycles after the frame's last pixel in the latency case.
     - serious
     - Fixed after freeze. Every open label is closed at the frame end from the labeler's label maps, and peak sums are kept as if the current row were the last (specification sections 2.3 and 2.7). Last-row records now leave 55 to 71 cycles after the frame's last pixel.
     - runs ``latency``, ``offsets`` and ``capture``; faults ``zero_row_closure`` and ``no_zero_row``
   * - A comb of 40 peaks in one row, joined by the row above while another region holds the labeler's entry cache, held the pipeline for about 2.7 cycles a tooth, and its record left 158 cycles after the closure pixel.
     - serious
     - Fixed after freeze. The teeth go to a second held entry (the upper entry), merges no longer stop the column, and prefetch reads no longer compete with link writes (specification sections 3.2 and 9.2). The comb record leaves after 50 cycles and the worst case of section 9.2 after 55.
     - run ``comb,holds,linked_comb,last_row``; faults ``tooth_write_back``, ``merge_hold`` and ``fetch_unguarded``
   * - The chip had 43,412 logic cells at K = 9 against about 30,000 planned, and 49,024 after the labeler change.
     - minor
     - Open. K stays at 9, since K = 7 saves only about 2,700 cells. The outline fixed at freeze is kept, so the core utilization rises. The labeler's prefetch slots and held entries are the first place to save area.
     - measured size, plan section 11

4 Changes since the plan
========================

The details below were settled after the reviews. The first two were checked against the same
cases, and the last two against the routed layout.

.. list-table:: Later changes
   :header-rows: 1

   * - Change
     - Reason and check
   * - Background window pre-filled with the frame's first pixel
     - The plan asked for the mean of the pixels that have arrived, which needs a divider by 1 to 32 for 56 pixels a frame. Only row 0 uses it, and row 0 feeds only the top lane of row KH. The model and the RTL use the same rule.
   * - Response word holds one response, a larger-neighbour flag, a label and a candidate flag
     - Needed by the plateau fix. Comparisons with row y-2 are made when row y-2 is the centre and kept as one flag, so the full response of row y-2 is no longer stored. Run ``extended``.
   * - Every bus of the bus plan has its layers by segment, and TopMetal1 only where a crossing over a macro needs it
     - An earlier revision let every bus use TopMetal1, which left the check of the layers without force. Placement now fixes each read register at its data pin and each station in its channel, routing keeps the buses without a crossing on Metal2 to Metal4, and the check holds layers, stations, read-register distance and repeaters (bus plan, runs 11 and 12).
   * - Region-table inputs from registers at the macro pins
     - The labeler's writes met the setup of the macro pins by 0.012 ns in run 8, on a path that also carried the macros' input hold. Reads now return a cycle later, which section 9.1 of the specification counts.

5 Runs seen to fail without a fix
=================================

Each fix was taken out of a copy of the design by a patch in ``tests/faults``, and the named
testbench run was seen to fail with the patch and to pass without it. The sign-off configuration
lists every patch as a planted fault, so the check is repeated by ``signoff run --only faults``.
The faults are listed below by finding (2.3 is the third finding of the second review, 3.1 the
first weakness of section 3, 6.1 the first finding of section 6), with the first error that the
run reported. The run ``comb`` in the table is the list run ``comb,holds,linked_comb,last_row``.

.. table:: Planted faults

   ======= ========================== ========== ==================================================
   Finding Fault patch                Run        First error
   ======= ========================== ========== ==================================================
   1.1     pipeline_on_strobe         latency    record 1 flux 39,880, expected 35,942
   1.2     window_edge_alignment      latency    record 1 flux 32,754, expected 35,942
   1.3     line_end_overhead          workload   OVERFLOW_COUNT read 0x9E4, expected 0
   1.4     spi_unarmed                resets     THRESHOLD read 0x700 after the cut transfer,
                                                 expected 0xFFF
   1.5     no_zero_row                latency    record 3 flux 660, not one of the three
                                                 frame-end records left in frame 0
   1.6     sums_wrap                  extended   record 1 flux 394,364 and 128 pixels, expected
                                                 4,194,303 and 1,023 with overflow
   1.7     dropped_run_label          exhaustion record 104 has 6 pixels at column 16, expected
                                                 5 at column 514
   1.7     threshold_unshadowed       offsets    record 17 has 10 pixels, expected 48
   1.8     offset_unchecked           offsets    OFFSET_3 read 0xC11, expected 0xA08
   1.9     trailing_background        workload   record 1 flux 6,358, expected 5,628
   1.10    no_close_queue             merges     record 19 is a later region of its row
   1.11    linked_never_freed         merges     record 236 has 2 pixels and overflow, expected
                                                 3 pixels
   2.1     linked_never_freed         merges     as for 1.11
   2.2     plateau_tie_rule           extended   record 4 blend 1 on a sheared plateau
   2.3     spi_hold_cleared           resets     SCALE read 0 after a write cut at clock 40,
                                                 expected 4
   2.4     lost_link_write            comb       holds record 1 flux 18,700 and 16 pixels,
                                                 expected 25,600 and 25
   2.5     commit_from_shadow         offsets    ACTIVE_THRESHOLD read 0x150, expected 0x500
   --      soft_reset_counters        resets     FRAME_COUNT read 1 after a soft reset,
                                                 expected 3
   3.1     zero_row_closure           latency    last-row record 182 cycles after the frame's
                                                 last pixel, limit 80
   3.2     tooth_write_back           comb       comb record 198 cycles after its reference
                                                 pixel, limit 80
   3.2     merge_hold                 comb       record 1 has 2 pixels, expected 80 with
                                                 overflow (pixels lost in the FIFO)
   3.2     fetch_unguarded            merges     record 9 flux 42,977, expected 42,907
   6.1     label_row_unlinked         comb       linked_comb record 261 cycles after its
                                                 reference pixel, limit 80
   6.1     link_kept_after_reuse      merges     record 9 flux 41,807 and 40 pixels, expected
                                                 42,907 and 41
   6.1     link_read_ignored          comb       linked_comb record 113 cycles after its
                                                 reference pixel, limit 80
   6.3     frame_end_overfill         comb       last_row RECORD_COUNT read 0x12, expected
                                                 0x14
   ======= ========================== ========== ==================================================

The last fault breaks no review fix but the rule of the interface description (section 6) that
a soft reset keeps the counters.

Three faults passed their runs at first, and the cases were improved, not the design. The
``merges`` run closed its regions on one row 25 columns apart, so the queue never held two
labels. Six regions closing four columns apart were added. The testbench raised ``spi_cs_n``
50 ns after the last clock of a write, by when the core had taken the command. A cut transfer
now raises it with the last falling edge of ``spi_sclk``, and two such writes start 5 ns apart on
the core clock grid, so one of them is taken by the core more than 25 ns after its last edge.
The transfer that ``rst_n`` cut in the ``resets`` run had too few clocks left to form a command.
A 48-clock transfer cut between clocks 8 and 9 was added, whose last 40 clocks form a write of
THRESHOLD. A pixel FIFO of 8 entries was also tried for finding 1.3 and passed ``workload``,
since the line-end overhead of the design fits in it. It restores no failing case of the review,
so it was replaced by ``line_end_overhead``.

The limits of these demonstrations are listed below.

- Findings 1.1 and 1.2 fail the ``latency`` run on record values, not on the latency limit.
  Their fixes are the structure of the front end and the region path, and no small patch delays
  the records without also moving data. With ``window_edge_alignment`` the latency limit itself
  fails in the ``merges``, ``extended`` and ``exhaustion`` runs (1,143 to 2,570 cycles).
- Findings 1.11 and 2.1 share one patch, because the design frees a linked label by the row
  count whether or not a run touched it, and no separate test of a touch remains to take out.
- The lesser findings (12a to 12f) are covered by sign-off timing and by the ``resets`` run and
  have no planted fault.
- The faults are planted in the RTL only, and no netlist was simulated with them.

6 Review of the labeler change
==============================

The labeler change after freeze (the frame-end closure, the upper entry and the registers at the
region-table pins) was reviewed by reading only the requirements, the specification and the
changed RTL. Cases were worked through by hand and written down before any was simulated; five of
them were then built as cases and run. The findings are listed below.

.. list-table:: Findings of the review of the labeler change
   :header-rows: 1

   * - Finding
     - Severity
     - Status
     - Covered by
   * - 6.1 A comb whose root was linked away by a merge in the scan row held the labeler at every later tooth (1 or 4 cycles), since each tooth read or followed the link again. With 61 teeth at a 90 MHz pixel clock 656 pixels were lost and the record left 260 cycles after its closure pixel. The fault was older than the change.
     - serious
     - Fixed. The last link that the labeler made or read is kept in a register whose inputs all come from registers, and the label row passes through it at the column register in front of the labeler (specification section 3.2). The record now leaves after 51 cycles and no pixel is lost. A first version also passed the prefetch label through the register and took the links that a step followed from the step logic. It lengthened the prefetch path into the region-table macros by 3 to 11 logic levels over four synthesis seeds and missed routed setup by 0.76 ns in a scratch layout run, so it was taken out before run 13.
     - run ``comb,holds,linked_comb,last_row``, case ``linked_comb``; faults ``label_row_unlinked``, ``link_kept_after_reuse`` and ``link_read_ignored``
   * - 6.2 A record read or a labeler write in the cycle before a direct prefetch delays it a cycle, which the hold table did not list. Merges at every second column then hold about once in 18 columns.
     - minor
     - Listed in the hold table of specification section 9.2. The rule on the spacing of holds still holds.
     - run ``merges``
   * - 6.3 At the frame end, regions of the last searched row beyond the 16 places of the closed-label queue were dropped, where the zero-row pass had sent them all (18 of 20 sent in the review's case).
     - minor
     - Fixed. The frame-end closure waits for room in the queue (specification sections 2.6 and 9.2).
     - case ``last_row`` (20 of 20, DROP_COUNT 0); fault ``frame_end_overfill``
   * - 6.4 A pending prefetch is dropped by a write asked in its claim cycle, though its read would see the new data, which costs a later read of 4 cycles.
     - minor
     - Listed in the hold table of specification section 9.2.
     - none
   * - 6.5 The macro enable and address select of a prefetch pass through the claim logic, so only the address values come straight from registers.
     - minor
     - Timing of the routed layout, in the run of record.
     - sign-off timing
   * - 6.6 The open-label map is cleared a cycle late after a closure. This is safe because the response buffer always leaves a gap of one cycle between the flush item and the end item.
     - no fault
     - Kept. The margin is one cycle.
     - runs ``latency`` and ``offsets``
   * - 6.7 Regions of the last searched row at its first and last searched column, several of them, one merged in the last row, a linked label still in the label row at the frame end, a frame end with an access in flight, back-to-back frames, the provisional peak terms and their correction, saturation near +31, +63 and -32, combs held in the cache or the upper entry, a merge and a closure in one column, a prefetched entry that shows a link, reads against writes in the pin registers, and record reads against labeler accesses.
     - no fault
     - Worked through by hand; the last-row cases were also simulated.
     - runs ``latency``, ``offsets``, ``reuse``, ``merges`` and ``comb,holds,linked_comb,last_row``

The mutant check of release 1.1 catches 26 of 30 mutants over all modules and 14 of 20 in
control logic, the numbers that it needs. Its survivors are listed with their reasons in the
specification (section 10). None of them changes a value at the pins. Three (the kernel
sequencer's step count, ``table_written`` inverted and the line-buffer read clock) change only
when a record leaves or when a read is taken within a cycle, which the locked bench does not
check, so they are left to release 1.2, whose bench is to check exact record times. The register held
one link, so two combs linked away in one row whose teeth alternate would still hold at every
tooth. The prior link entry that section 8 reviews now covers that case. The cases ``retired_slot``, ``queue_drop`` and ``link_reads`` now reach a table read that
returns a link and a prefetched slot that shows one, and catch a slot retired by the label that
reaches the scan instead of the label as stored.

7 Review of the labeler stages
==============================

Release 1.1 puts a column station of two decoded entries in front of the labeler's step and
feeds the label maps from registers (specification section 3.3). The change was reviewed by
reading only the requirements and the changed specification, with the cases between stages
worked through one by one. Four findings were serious, six moderate and three minor. The table
gives each with its fix and cover. "Not seen failing" means that no run showed the fault on the
design without the fix, so the cover rests on the case reaching the situation.

.. list-table:: Review of the labeler stages
   :header-rows: 1

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 7.1 A region linked away in stage 3 whose next label-row run is already in the station reaches the step as its old label. Its slot copy was dropped by the link write, so the step reads the entry and follows the link, about 5 cycles. A row of arches under one long run would hold 5 of every 4 columns.
     - serious
     - Fixed. The station passes the waiting labels through the last-link register on the way in and in every cycle that they wait (section 3.3). Held cycles fell from 20 to 17 in ``merge_chain`` and from 48 to 45 in ``linked_comb``; no case lost a pixel before or after.
     - cases ``merge_chain`` and ``linked_comb``; not seen failing
   * - 7.2 The specification did not say where the sums of a region held in the upper entry go when a merge links it away, nor whether the upper entry is then written back.
     - serious (unclear)
     - Stated. The merge takes the sums from the upper entry and empties it without a write-back, as the RTL did.
     - runs ``comb,holds,linked_comb,last_row``; fault ``tooth_write_back``
   * - 7.3 A slot claimed in the cycle that its label is written could keep the old entry, and the hold table contradicted the new rule on claims.
     - serious (unclear)
     - Stated. The claim keeps its slot only against the clears of the slot's previous label. A write of the claimed label drops the claim when it reaches the macros a cycle later, before the read data could reach the slot register, which is the listed read of 4 cycles.
     - reasoning on the RTL only; no case sets up this cycle on purpose
   * - 7.4 The frame-end search read the open-label map without the closures and takes of the cycle before. A label closed in the last column of the last row would be queued again if the frame-end item followed at once, which the station's backlog now allows.
     - serious
     - Fixed. The open-label search applies the takes, closures and links of the cycle before, as the free-label search does. Finding 6.6 had relied on a gap of one cycle in front of the end item, which no longer holds after a hold.
     - cases ``last_row`` and ``edges``; not seen failing
   * - 7.5 Whether the frame-end write-backs take one cycle or two was stated differently in two sections.
     - moderate
     - No fault. The first cycle writes back the cache and queues the lowest open label together, and accesses keep their order at the table pins, so a record read comes after the write-backs.
     - case ``last_row``
   * - 7.6 The throughput text gave 196 spare cycles a line where W + 20 cycles at most leave 208.
     - moderate
     - Corrected to 208 (9.1%).
     - run ``workload`` (no hold in 16,385 columns)
   * - 7.7 No bound is stated on the backlog of holds in front of a closure pixel, so the 80-cycle limit rests on the measured cases.
     - moderate
     - Open. The worst record measured is 59 cycles in the ``holds`` case. A bound needs a rule on how many table reads the input may force in one row.
     - runs of section 10, figure ``record_latency_max``
   * - 7.8 The reset values of the new registers and the effect of the soft reset were not stated.
     - moderate
     - Stated. Every register of the stages is cleared by the core reset, which the soft reset drives as well.
     - cases ``open_reset`` and ``resets``
   * - 7.9 Section 9.6 still described late clocks for paths that the change moved.
     - moderate
     - Rewritten. No late clock is set, and run 19 met timing without them.
     - sign-off timing of run 19
   * - 7.10 The unit table gave the elastic buffer 16 entries where section 3.2 gives 24.
     - moderate
     - Corrected to 24.
     - case ``read_holds``
   * - 7.11 A made link and a read link in the same cycle: the priority was not stated.
     - minor
     - Stated. The made link is kept and the read one dropped, which costs at most one more read.
     - case ``link_reads``
   * - 7.12 Whether row ends and frame ends travel as entries of their own was not stated.
     - minor
     - Stated. The flush item of each row and the frame-end item each take an entry and a step cycle.
     - cases ``edges`` and ``last_row``
   * - 7.13 The cell counts of sections 3 and 11 predate the station.
     - minor
     - Section 11 gives the counts of run 19.
     - synthesis report of run 19

The cases the review found resolved were the run start two columns after a run end, a stalled
step, label reuse after a link or a closure, the response-memory write-back against the next
row's reads and the record latency arithmetic. A further fault was found by simulation before
the review: a slot claimed in the cycle that its previous label was retired lost the claim, so
the entry was read again later. It was older than the change (358 held cycles in the second
frame of ``exhaustion`` on release 1.0, 124 now) and is fixed as stated in section 3.3.

8 Review of the alternation change
==================================

The alternation change keeps a prior link beside the last link and lets the upper entry take
the cache's displaced entry (specification sections 3.2, 3.3 and 9.2). It did not fit as an ECO,
so release 1.2 takes in only the fix of finding 8.6. The RTL now carries both, for a release
through the whole flow. The change was reviewed by reading only the requirements, the specification and the
patch, with every case worked through by hand on the patched RTL and none simulated. One finding
was serious, two moderate and two minor. Random fields run afterwards found one more fault, listed
last. The runs named are those of run 27.

.. list-table:: Review of the alternation change
   :header-rows: 1

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 8.1 A take in the cycle of a new link skipped the clears of the link entries, so a label freed and taken again could keep its old link in the prior entry and send its new region to the old root.
     - serious
     - Fixed. The clears apply in a link cycle as well, the entry that moves to the prior place included (section 3.2).
     - reasoning; the take and the new link meet once in the random fields of run 27 (seed 4), where no record changed, and no case shows the wrong record
   * - 8.2 The specification said that a label passing the links never comes out linked away; a link read late, after its root was linked in turn, still passes one.
     - moderate
     - Stated with its cost, a read and a follow of 4 and 1 cycles.
     - reasoning only
   * - 8.3 The kept label covers one skipped claim, misses a run that comes into view in the cycle of a displacement, and clears only at the frame end.
     - moderate
     - Stated: each such run costs one table read of 4 cycles. No periodic picture was found that breaks the hold rule of section 9.2.
     - reasoning only
   * - 8.4 The register count of the change was given as 17.
     - minor
     - Corrected to 28, the count that the patch stage adds.
     - patch stage of run 27
   * - 8.5 The frame-end row of the hazard table said that both entries are written back before the open labels close, while the first closure is pushed with the cache's write-back.
     - minor
     - Reworded: the record read that follows comes two cycles later, after both write-backs.
     - cases ``last_row`` and ``edges``
   * - 8.6 In a random field (seed 19 of 30, 128 x 16, three frames) one record of the patched RTL had its blend flag clear. A merge joined in a cycle without a column, right after a scan run ended, took the stale station entry's provisional term a second time. The fault is older than the change: release 1.1 gives the same wrong flag in 3 of 1,424 random fields, where the labeler's holds put a gap of the pixel clock after such a merge.
     - serious
     - Fixed in release 1.2, alone, by the ECO of specification section 9.7. The term is taken only in a cycle with a column (section 3.2). Release 1.1 keeps the fault, and the present RTL carries the fix.
     - case ``merge_tail`` (seed 685, first in the bench run ``merge_tail,reuse,retired_slot,queue_drop,link_reads`` of release 1.2), which fails on release 1.1 and passes on release 1.2's RTL, synthesized netlist and final netlist (sign-off run 29); fault ``tail_in_idle_cycle``, which takes the fix out and fails that run; 1,424 random fields of run 27, of which none that passes on release 1.1 fails with the fix
