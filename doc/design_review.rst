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
which runs were seen to fail on a design without the fix.

1 Findings of the first review
==============================

The first review found eleven serious faults and six lesser ones, listed below.

.. table:: First review

   ==== ======================================== ======== ============================================ ===========================
   No.  Failing case                             Severity Fix                                          Covered by
   ==== ======================================== ======== ============================================ ===========================
   1    Every stage advanced on the pixel        serious  Only line-buffer writes, lane windows and    run ``latency`` (right
        strobe, so a region ending at column              running sums use the strobe. Later stages    edge, long blanking)
        2,030 closed only in the next line,               run every cycle with a valid bit, and line
        about 224 cycles late.                            and frame ends travel as FIFO markers.
   2    Latency counted from the window edge     serious  The kernel is aligned each frame to the      run ``latency`` (bottom
        missed the last feeding pixel by 16               lowest lane that is on and to its end        rows off, end offsets
        pixels, and by rows when the bottom               offset. The centroid is sent last, so the    0 and 16)
        lanes were off.                                   division overlaps the first four bytes.
   3    A 32-entry FIFO filled after a hold of   serious  Per-line overhead under 20 cycles, link      runs ``workload`` and
        about 31 cycles, far below the stated             writes queued in 8 entries on free cycles,   ``overflow``
        line overhead.                                    holds only for merge chains and a full
                                                          queue, burst rule stated.
   4    A synchronizer on ``spi_sclk`` released  serious  The SPI logic is cleared while ``spi_cs_n``  run ``resets``
        the SPI reset within the first                    is high or ``rst_n`` is low and armed by
        transfer, so the first write after                the falling edge of ``spi_cs_n``.
        every reset was lost.
   5    The last searched row was never          serious  One row of zero responses runs through peak  run ``latency`` (last
        labeled, so a star in it was lost.                detection and labeling after each frame.     searched row)
   6    2,000 pixels at 4,095 wrapped flux and   serious  Every sum and count saturates and sets the   run ``extended``
        x sum, and 16 peaks read as 0.                    overflow flag.
   7    With all labels in use a dropped run     serious  Label 0 is background and 255 a dropped      runs ``exhaustion`` and
        still wrote a label, and a mid-frame              run. Threshold and scale are shadowed.       ``offsets``
        threshold change split a region.
   8    Offset pairs written one by one          serious  A commit copies the whole set. Offsets       run ``offsets``
        straddled a frame start, and offsets              above 16 are refused and flagged.
        above 16 pointed past the window.
   9    A trailing 32-pixel background           serious  The background window is pixels x-56 to      run ``workload`` (model
        contained the streak and pulled the               x-25 and runs on across line ends.           centroid against the
        centroid back by 2.5 pixels.                                                                   streak midpoint)
   10   Two regions closing 11 cycles apart      serious  Closed labels wait in a queue of 16 ahead    run ``merges`` (several
        met a 16-cycle divider with no queue.             of the dividers.                             closures on one row)
   11   Labels linked away by a merge were       serious  A linked label is freed by the closure       run ``merges`` (diagonal
        never freed, so about 23 diagonal                 scan, without a record.                      streaks beyond 254)
        streaks used every label.
   12a  Capture hold at the pixel pads.          minor    Clock insertion under 0.85 ns, else hold     sign-off timing,
                                                          buffers on the data inputs.                  ``pix_clk`` port skew
   12b  ``rec_clk`` copied from a gated clock    minor    The copy is taken from the divider           sign-off timing,
        races the data.                                   register on the falling edge of ``clk``.     output hold of rec ports
   12c  SRAM read slack is 1.4 ns, not 1.7.      minor    Read registers at the pins, macro clock not  sign-off timing
                                                          later than the register's.
   12d  Tie cells and SRAM hold buffers add      minor    Counted in the area budget.                  measured cell count
        1,000 to 4,000 cells.
   12e  Soft reset against a record in flight    minor    The record is finished first, and both FIFO  run ``resets``
        and the two FIFO sides.                           sides are reset together.
   12f  In shift mode the ``rec_clk`` copy       minor    Timed in the ``shift`` mode at both          sign-off timing,
        register sees its own clock inverted.             corners.                                     mode ``shift``
   ==== ======================================== ======== ============================================ ===========================

2 Findings of the second review
===============================

The second review found the five cases below, each for the plan as it stood.

.. table:: Second review

   ==== ======================================== ======== ============================================ ===========================
   No.  Failing case                             Severity Fix                                          Covered by
   ==== ======================================== ======== ============================================ ===========================
   1    A label linked away by a run that        serious  A linked label is freed once the scan has    run ``merges`` (linked
        touched it was never tested again,                passed its last run in row y-2, touched or   labels, repeated past 254)
        so ragged streak edges used up labels.            not, if no run of row y-1 carries it and no
                                                          label in use links to it.
   2    A plateau of clamped responses sheared   serious  Peaks are counted as the Euler number of     run ``extended`` (sheared
        by more than one column a row gave two            the candidate set, one per plateau without   plateau, blend 0)
        peaks under any local tie rule, so a              a hole. The response word keeps a
        bright star was flagged as a blend.               larger-neighbour flag and the candidate
                                                          flag of the label row.
   3    Raising ``spi_cs_n`` 25 ns after the     serious  The command, its data and the request        run ``resets`` (chip select
        last bit cleared the command before the           toggle stay in registers that only           raised right after a write)
        core had taken it.                                ``rst_n`` clears.
   4    Twenty-one one-pixel regions joined by   serious  A region's entry stays in the cache across   run ``merges`` (dense
        twenty pixels below needed 61 table               joins and is written once. Entries are       merges)
        accesses in 46 cycles and lost links.             prefetched three columns ahead, and a link
                                                          is written when the merge's read returns,
                                                          so no link waits in a queue.
   5    Shadow writes of a new set after a       serious  A commit copies the shadow set into a        run ``offsets`` (shadow
        commit but before the frame start mixed           pending set at once. The frame start loads   writes after a commit)
        two sets in one frame.                            the active set from the pending set.
   ==== ======================================== ======== ============================================ ===========================

3 Weakness found since
======================

The case below was found while the testbench was brought up. It is open.

.. table:: Open weakness

   ============================================ ======== =========================================== ======================
   Failing case                                 Severity Status                                      Covered by
   ============================================ ======== =========================================== ======================
   A region in the last searched row can close  serious  Open. The limit of 80 cycles is met from    runs ``latency`` and
   only at the frame end, since the height is            the closure pixel for every other region.   ``offsets``, figure
   seen only when ``pix_fv`` falls. Its record           These records are held to W + 100 cycles    record_latency_last_row_max
   leaves about e + 60 cycles after the frame's          from the frame's last pixel. A fix needs
   last pixel, so requirement 5 fails for e              the frame height in advance and a pass
   above about 20.                                       that closes the last row during that row.
   ============================================ ======== =========================================== ======================

4 Changes since the plan
========================

Two details were settled after the reviews. They were checked against the same cases.

.. table:: Later changes

   ============================================ ===============================================================
   Change                                       Reason and check
   ============================================ ===============================================================
   Background window pre-filled with the        The plan asked for the mean of the pixels that have arrived,
   frame's first pixel                          which needs a divider by 1 to 32 for 56 pixels a frame. Only
                                                row 0 uses it, and row 0 feeds only the top lane of row KH.
                                                The model and the RTL use the same rule.
   Response word holds one response, a          Needed by the plateau fix. Comparisons with row y-2 are made
   larger-neighbour flag, a label and a         when row y-2 is the centre and kept as one flag, so the full
   candidate flag                               response of row y-2 is no longer stored. Run ``extended``.
   ============================================ ===============================================================

5 Runs seen to fail without a fix
=================================

This section lists the runs that have been seen to fail on a copy of the design with a fix taken
out. It is filled in as the checks are made.
