.. ---------------------------------------------------------------
.. integration.rst  Notes for mounting and bonding the Minivet-SDP die
.. ---------------------------------------------------------------

==============================
Minivet-SDP integration notes
==============================

Minivet-SDP is delivered as a full chip: a sealed and filled die of 3,410 um a side in IHP
SG13G2, with 72 pads for the 72-lead ceramic quad flat pack of the previous detector. These notes
give what the team that mounts and bonds the die needs beyond the Minivet-SDP interface
description, which remains the reference for the pins, registers and records. Unless a section
names another run, the figures come from run 33, a clean build of commit bc3f05b (release 1.4)
with ``make signoff``, and from the hand-off reports that it wrote from its database. The current
release, 1.5 (run 35, commit b74d14d), has release 1.4's layout with the supplies' TopMetal2
lines 6 um apart and a mended Metal2 fill; its sign-off figures agree with run 33's within
1 ps (setup +0.136 ns, shift port setup +0.830 against +0.831 ns, hold +0.086 ns). Neither
release is signed off (section 10).

1 Die and bonding
=================

The die carries 18 pads on each edge between four corner cells. The bond pads are 70 um squares
whose centres lie 105 um inside the die edge, at a pitch of about 154 um, behind a seal ring
margin of 70 um. The I/O cells are 180 um deep. The pads and their bonding order are listed in
the Minivet-SDP pad list. Pin 1 is the northernmost pad of the west edge, the pins count
counter-clockwise seen from above, and each pin bonds to the lead of the same number.

The pad list also gives the cell and instance of every pad. The sensor port is on the west edge,
the record port and the frame interrupt on the east edge, the clock, reset and test pins on the
north edge and the SPI port on the south edge.

2 Supplies
==========

The ring holds 10 core VDD pads, 10 core VSS pads and 9 IOVDD/IOVSS pairs. No more than four
output pads lie between two I/O pairs. The supply ranges of the timing corners are listed below.

.. table:: Supply corners

   =========== =========== =========== =============
   Corner      Core (V)    I/O (V)     Temperature
   =========== =========== =========== =============
   slow        1.08        3.0         125 C
   typical     1.20        3.3         25 C
   fast        1.32        3.6         -40 C
   =========== =========== =========== =============

The core grid is fed at the 20 core supply pads alone, through the ring on TopMetal1 and
TopMetal2. The chip is one flat level, so the whole limit of 3% static drop on each rail belongs
to it. The drop at the power of the sustained workload is listed below.

.. table:: Static drop at the workload, typical corner

   ====== ============ =========== =========================================
   Rail   Drop         Share       Worst instance
   ====== ============ =========== =========================================
   VDD    5.80 mV      0.48%       ``remap61032`` at (2170, 1354) um
   VSS    6.70 mV      0.56%       ``clkbuf_leaf_133__001092_`` at (2179, 1296) um
   ====== ============ =========== =========================================

The workload draws 69.84 mW at the typical corner, of which the clock network takes 19.5 mW, the
pads 5.2 mW and the twelve memories 7.0 mW (run 33). The drop leaves out the current of the pads themselves.

3 Power-up and resets
=====================

The chip has no power-on reset. ``rst_n`` must be held low from power-up until both supplies are
in range and ``clk`` runs, and then for at least four cycles of ``clk`` and, where the sensor
already sends, of ``pix_clk``, so that the reset synchronizers clear. ``rst_n`` asserts at once
and is released through a two-flop synchronizer in each of the ``clk`` and ``pix_clk`` domains.
``spi_cs_n`` must be high when ``rst_n`` rises, and the first SPI transfer may start 10 ns
later. Pixels are discarded until the next rising edge of ``pix_fv``. A frame is processed only
if ``pix_fv`` is low at the third ``pix_clk`` edge after the reset ends, or at a later edge before
it rises, and a frame whose ``pix_fv`` is high earlier is discarded whole. Where the sensor's
clock is stopped during the reset, these edges count from its restart.

``test_mode`` and ``scan_en`` must be tied low on the flight board. The soft reset and the
``spi_cs_n`` clear act inside the chip and need nothing at the pins. They are described in the
interface description, section 6.

4 Clocks
========

The clocks at the pins are listed below. Insertion is the mean clock arrival at the registers of
the port paths, from the clock report of the hand-off, and port skew is the sign-off figure.

.. table:: Clocks

   ========== ======== ============================== ============== ============ ============
   Clock      Pin      Frequency and relation         Insertion,     Insertion,   Port skew,
                                                      slow (ns)      fast (ns)    slow (ns)
   ========== ======== ============================== ============== ============ ============
   clk        input    100 MHz, 25 MHz in scan shift  3.06           1.38         0.914 (shift)
   pix_clk    input    up to 90 MHz, asynchronous     2.99           1.34         0.448
   spi_sclk   input    up to 20 MHz, asynchronous     1.92           0.82         0.087
   rec_clk    output   ``clk`` divided by 2           5.81 (data)    2.51 (data)  0.034
   ========== ======== ============================== ============== ============ ============

``pix_clk`` may stop between frames and ``spi_sclk`` idles low between transfers. ``rec_clk``
is forwarded from a register on the falling edge of ``clk``. It rises 15 ns after each record
byte is launched, and the record registers are clocked by the internal divided clock
``rec_div``, whose insertion is the one listed. The ``clk`` figure includes the frame interrupt
register, which is clocked from the ``clk`` pad ahead of the core tree (0.85 ns at the slow
corner). The figures are those of run 33's hand-off reports and sign-off run.

5 Board timing
==============

All times are at the pins. The sign-off constraints drive each input from a cell equal to
``sg13g2_buf_8`` and load each output with 8 pF. The budgets of specification section 9.4 and
the worst slack of each interface over its ports are listed below.

.. table:: Port budgets and slack, mode func

   =========================== ============ ====================== ========== ========== ==========
   Interface                   Reference    Budget (ns)            Setup,     Setup,     Hold,
                                                                   slow (ns)  fast (ns)  fast (ns)
   =========================== ============ ====================== ========== ========== ==========
   pix_data, pix_lv, pix_fv    pix_clk      input 1.0 to 5.0       +0.283     +3.659     +1.308
   rec_data, rec_valid         rec_clk      output -2.0 to 9.0     +2.720     +4.504     +3.099
   frame_irq                   clk          output 0.0 to 4.0      +0.209     +3.360     +1.756
   spi_mosi, spi_cs_n,         spi_sclk     input 0.0 to 20.0,     +17.926    +21.821    +0.433
   spi_miso                                 output 0.0 to 25.0
   =========================== ============ ====================== ========== ========== ==========

The worst SPI setup slack is that of ``spi_miso`` and the worst SPI hold slack that of
``spi_mosi``. In scan shift every port is held to the tester timing of section 6, with a worst
setup slack of +0.831 ns (``rec_clk``) and a worst hold slack of +1.756 ns (run 33).

The record port is source synchronous. The receiver samples ``rec_data`` and ``rec_valid`` on
the rising edge of ``rec_clk``, so the traces of ``rec_clk`` and ``rec_data`` must be matched.
The output delays of 9.0 ns maximum and -2.0 ns minimum mean that the receiver may need each
byte up to 9.0 ns before and 2.0 ns after the edge. The frame interrupt is a level, timed
against ``clk`` at its pin. ``rst_n`` is asynchronous, and its release is bounded inside the chip
to one core period.

6 Scan and test
===============

Scan shift runs at 25 MHz with ``test_mode`` and ``scan_en`` high. The clock muxes then put
``clk`` on every register. The eight chains are listed below, with their lengths from the chain
report of run 33.

.. table:: Scan chains

   ====== ================ ================ ========= =========
   Chain  Scan in          Scan out         Flops     Lockups
   ====== ================ ================ ========= =========
   0      ``pix_data[0]``  ``rec_data[0]``  1,184     3
   1      ``pix_data[1]``  ``rec_data[1]``  1,184     3
   2      ``pix_data[2]``  ``rec_data[2]``  1,183     3
   3      ``pix_data[3]``  ``rec_data[3]``  1,184     2
   4      ``pix_data[4]``  ``rec_data[4]``  1,184     1
   5      ``pix_data[5]``  ``rec_data[5]``  1,184     1
   6      ``pix_data[6]``  ``rec_data[6]``  1,183     1
   7      ``pix_data[7]``  ``rec_data[7]``  1,184     0
   ====== ================ ================ ========= =========

The tester drives inputs 5 to 15 ns after the rising edge of ``clk`` and samples outputs 10 ns
before the next rising edge, with 0 ns of hold. ``rst_n`` is held by the tester during shift and
reaches every register directly. ``test_mode`` changes just after a falling edge of ``clk`` and
only while no pixel line or SPI transfer is under way. With ``test_mode`` high and ``scan_en``
low the chip captures, and ``rec_data`` carries the record port again at one byte a ``clk``
cycle.

The memory macros have no test access at the pins. Their wrappers tie the pins below, and hold
the memory enables low while ``test_mode`` is high, so scan leaves their contents unchanged.

.. table:: Memory test pins

   ===================================== ===============================================
   Pins of every macro port              Tied to
   ===================================== ===============================================
   ``A_DLY``, ``B_DLY``                  1, as the macro datasheet asks
   ``*_BIST_EN`` and the other BIST pins 0
   ``A_BM``, ``B_BM`` (bit masks)        all ones
   ===================================== ===============================================

7 Hand-off views
================

``make handoff`` writes the views below into ``build/minivet/handoff``, from the final database
and from the outputs of its sign-off run in ``make signoff``, and reads them back. It runs no
flow stage again. ``make handoff-views``, ``make handoff-reports`` and ``make handoff-check`` do
the same steps without the flow, and ``HANDOFF_FINAL``, ``SIGNOFF_OUT`` and ``HANDOFF_DIR`` name
a final folder, a sign-off output folder and a view folder made elsewhere. In run 33 the views of
release 1.4 were read back, 16 of 16.

.. table:: Hand-off views

   ============================== =====================================================================
   View                           Content
   ============================== =====================================================================
   ``minivet.gds``                sealed and filled die, the GDS that the sign-off run checked
   ``minivet.lef``                abstract with the pins of the database, the core closed below
                                  TopMetal2, and the shapes of TopMetal2 and the pad ring as drawn
   ``minivet_CORNER.lib``         timing model at each corner (``slow_1p08V_125C``,
                                  ``typ_1p20V_25C``, ``fast_1p32V_m40C``), one session each, from
                                  the functional constraints without driving cells
   ``minivet.v``                  final netlist with scan, pads and supply connections
   ``minivet_CORNER.spef``        parasitics that the sign-off command extracted at each corner
   ``minivet_func.sdc``,          constraints of the modes ``func`` and ``shift``
   ``minivet_shift.sdc``
   ============================== =====================================================================

Signal pins lie on TopMetal1 in the abstract and the DEF, where the bond pad has the same square
as on TopMetal2, because TopMetal2 carries power only. Supply pins lie on TopMetal2. The wire
bond lands on the bond pad opening in either case.

``make handoff-check``, which ``make signoff`` also runs, reads every view back once with open
tools and fails where one is missing, cannot be read or disagrees with the database. The items
are listed below.

.. table:: Read-back check

   ================ ===========================================================================
   Item             Passes when
   ================ ===========================================================================
   provenance       the final DEF and the GDS are files that the sign-off run read
   gds              the GDS has one top cell, ``minivet``, whose outline is the die
   lef              the abstract has the size of the die and the pins of the DEF (name,
                    direction, use, layer and shape), and no obstruction covers a pin
   ports            the netlist, the abstract and each Liberty view have the same ports
   netlist          the netlist links against the kit views, and every cell with a function has
                    a timing view at the corner
   spef             the parasitics read without a message, and every driver whose net has a
                    wire is annotated
   sdc              each mode reads on the netlist without a message
   liberty          at each corner and for each port, data edge and clock pair, the timing model
                    in a board netlist gives within 20 ps the window of the flat netlist with its
                    parasitics: the setup and hold requirement of an input, the clock-to-output
                    delay of an output and the latency of its capture clock
   ================ ===========================================================================

The timing model cannot carry the exceptions with ``-to`` and the bounds that ignore clock
latency, so both sides of the last item are timed without them. The model then holds ``rst_n``
as a recovery check against each clock at its pin, and the scan inputs ``pix_data[7:0]`` have
setup arcs against ``clk`` through the scan inputs of the first flops, which are false in the
mode ``func``. The record bytes have clock-to-output arcs from the rising edge of ``clk``,
although they change only on every second edge, and the model gives no credit for the 0.16 ns of
common clock path between ``rec_div`` and ``rec_clk``. A board that times the record port with
the model must take the byte period of 20 ns from ``rec_clk``.

8 Hand-off reports
==================

``make handoff`` also writes the reports below into ``build/minivet/handoff/reports``. The timing
reports come from the final database with the sign-off parasitics of each corner. The excerpts
come from run 33 (commit bc3f05b).

.. table:: Hand-off reports

   =============================== ======================================================
   Report                          Content
   =============================== ======================================================
   ``timing_MODE_CORNER.rpt``      worst slack and the worst path of each path group
   ``ports.rpt``                   worst slack of each interface against its budget
   ``clock_report_MODE.rpt``       clock arrival at the port registers, memory clocks,
                                   utilization
   ``ir_power.rpt``                static drop of each rail with its worst instances,
                                   power at the workload and its largest instances
   ``summary.rpt``                 worst slack of each mode and corner against the
                                   sign-off figures, utilization, drop and power
   =============================== ======================================================

The worst slack at the slow and fast corners, from ``summary.rpt``, is shown below::

    mode   corner                  setup         hold     sign-off     sign-off
    func   slow_1p08V_125C        0.1345       0.3243       +0.136       +0.324
    func   fast_1p32V_m40C        3.3600       0.0861       +3.360       +0.086
    shift  slow_1p08V_125C        0.8308       0.3243       +0.831       +0.324
    shift  fast_1p32V_m40C        4.6441       0.0861       +4.644       +0.086

The worst setup path of the mode ``func`` at the slow corner, from the sign-off command's slack
check, runs from the response station's read pointer into the region table's write data::

    setup/func/slow_1p08V_125C: 0.13586 ns (at least 0),
      u_core.u_region_path.u_station.read_pointer$_DFFE_PN0P_/Q to
      u_core.u_region_path.u_region_table.wdata_q[118]$_DFF_P_/D

The record port at the slow corner, from ``ports.rpt``, is shown below::

    interface             mode   budget      corner             setup      hold  worst port
    rec_data*,rec_valid   func   out -2/9    slow_1p08V_125C    +2.720    +3.883  rec_data[6] / rec_valid

The clock arrival in the mode ``func``, from ``clock_report_func.rpt``, is shown below::

    clock      corner registers      min     mean      max off mean
    pix_clk    slow         22    2.862    2.988    3.537    0.550
    rec_div    slow          9    5.798    5.807    5.814    0.010
    spi_sclk   slow         83    1.857    1.924    1.929    0.066
    Design area 4036542 um^2 56% utilization.

The report counts every register of a port path. The sign-off command counts 16 pixel port
registers and finds them within 0.448 ns of their mean, against 0.5 ns allowed.

The drop of the VSS rail, from ``ir_power.rpt``, is shown below::

    drop/VSS   PASS  0.55867 % (at most 3), 6.7 mV at clkbuf_leaf_133__001092_ (2179.08, 1296.16)
    VSS: worst 6.70 mV, average 5.02 mV, 282339 pins

The clock report counts the scan enable tree only where ``scan_en`` is not held by case
analysis, so its line reads 0 in ``func`` and 2,119 buffers and inverters with a largest fanout
of 8 in ``shift``.

9 What was run
==============

The runs behind these notes are listed below.

.. table:: Runs and checks

   ============================================ ======================================================
   Run or check                                 Result
   ============================================ ======================================================
   run 14, ``make signoff`` of commit 408493e   29 checks passed; the density deck failed GFil.g,
   with ``--record``                            14.71% of GatPoly over the die against 15%
   own checks of run 14                         both equivalence proofs, four-state reset on the RTL
                                                and the netlist, scan shift through all eight chains
                                                with 0 mismatches, bus plan 20 of 20, hand-off check
                                                16 of 16
   run 15, ``make signoff`` of commit ffd3e35   SIGNOFF PASS as a release, 31 checks, 0 DRC
   with ``--release``, GatPoly fill added       markers (GatPoly 25.10%), record 21 of 21
   own checks of run 15                         the same checks as run 14 passed; hand-off check
                                                16 of 16 on the views of this run
   run 8, ``make signoff`` of commit 5c65a11    SIGNOFF PASS, 29 checks, before the labeler change
   run 9, testbench at RTL freeze               four runs fail the record latency of 80 cycles
   run 13, clean build of commit 01d8291        not signed off: func setup -2.47 ns
   run 20, ``make signoff`` of commit abc98f1   release 1.1: SIGNOFF OPEN, the five area and power
   with ``--record``                            goals open and every other check passed
   run 25, ``make signoff`` of commit 14cb141   release 1.1 with storage clock gates: SIGNOFF OPEN,
   with ``--record``                            the three area goals open and every other check
                                                passed
   own checks of run 25                         the same checks as run 14 passed; hand-off check
                                                16 of 16 on the views of this run
   run 29, ``make signoff`` of commit 996ffdf   release 1.1: SIGNOFF OPEN on the three area goals;
   with ``--record``                            release 1.2 (ECO): SIGNOFF OPEN on the eight rows of
                                                its two listed misses, frozen 8 of 8, goals 15 of 15,
                                                every other check passed
   own checks of run 29                         release 1.2: both equivalence proofs, reset, scan,
                                                bus plan, floorplan and hand-off check (16 of 16)
                                                passed; release 1.1: the RTL proof undecided on the
                                                run's machine, every other own check passed
   run 30, layouts of commits 711e9ad to        the mended RTL with release 1.1's settings missed
   825d977                                      setup by 1.48 ns; tries of the flow settings
   run 31, ``make signoff`` of commit b4f326c   release 1.3: SIGNOFF FAIL, 26 checks passed;
   with ``--record``                            slack (-0.024 ns, one endpoint), electrical (two
                                                pins 1.7 and 1.9 fF over 300 fF), drc (one
                                                Metal2 density window) and goals (setup under
                                                +0.10 ns, and the three listed area goals) failed
   own checks of run 31                         both equivalence proofs, reset, scan, bus plan 20
                                                of 20, hand-off check 16 of 16 passed; floorplan
                                                check open on its listed utilization
   run 32, tries on run 31's database           the close stage: sign-off slack +0.136 ns and
                                                electrical passed; the Metal2 fill of the free
                                                area: sign-off drc passed on run 31's layout
   run 33, ``make signoff`` of commit bc3f05b   release 1.4: SIGNOFF OPEN, 29 checks passed, the
   with ``--record``                            goals check open on the three listed area goals;
                                                slack (+0.136 ns), electrical, drc and the setup
                                                goal passed
   own checks of run 33                         both equivalence proofs, reset, scan, bus plan 20
                                                of 20, hand-off check 16 of 16 passed; floorplan
                                                check open on its listed utilization
   run 34, the kit's extra deck and recommended release 1.4's GDS breaks the fill rules M2Fil.a1 and
   rules on release 1.4, tries of the mends     M2Fil.b and, 29 times, the wide-line space TM2.bR;
                                                the gap widened in the power stage changed the
                                                layout, in the final stage it did not; a first
                                                fill mend put vertices off the grid (sign-off drc
                                                failed, 1,278 markers)
   run 35, ``make signoff`` of commit b74d14d   release 1.5: SIGNOFF OPEN, 29 checks passed, the
   with ``--record``                            goals check open on the three listed area goals
   own checks of run 35                         both equivalence proofs, reset, scan, bus plan 20
                                                of 20, TopMetal2 wide-line space, hand-off check
                                                16 of 16 passed; floorplan check open on its
                                                listed utilization; the kit's rules on 36
                                                windows open on the pad cells' recommended
                                                rules that ``known_issues`` lists
   ============================================ ======================================================

The kit's extra deck and recommended rules run on 36 windows of the GDS, not on the whole die; the
misses that they leave are in the project's ``known_issues``. A timing analysis with crosstalk and
a board-level simulation were not run. The power and the drop rest on one simulated workload at the typical corner.

10 Open items and weaknesses
============================

Release 1.5 (run 35), like release 1.4 (run 33), is not signed off: the sign-off command's
verdict is SIGNOFF OPEN on the three area goals that ``signoff/pending`` lists, and every other
check passed. The kit's recommended rules for the bond pads' exit length and their distance to
Activ (Pad.fR, Pad.d1R) are not met where the kit's bond pad meets its I/O cell; the project's
``known_issues`` lists them. The items below are limits of the
design or of the views that the team that mounts the die should know.

.. table:: Open items

   =============================================== ===================================================
   Item                                            Status
   =============================================== ===================================================
   Cell count                                      50,454 logic cells after synthesis against
                                                   about 30,000 planned, 71,959 placed cells and
                                                   56.3% utilization after routing (run 33)
   Clock margins                                   pixel port registers within 0.448 ns of their
                                                   mean against 0.5, shift port skew 0.914 ns
                                                   against 1.2 with the kernel lane registers
                                                   listed as clocked apart, clock slew 114 ps
                                                   against 150 (run 33)
   Record latency in dense fields                  in random fields no pixel is lost and every
                                                   record leaves within 63 cycles up to a
                                                   foreground density of 0.30; at 0.35 one field
                                                   of 1,000 loses pixels, and from 0.40 on
                                                   requirement 5 is not met, where the labeler's
                                                   holds delay closures and lose pixels (run 31's
                                                   dense-field study, specification section 9.1)
   Timing model of the record port                 arcs from every rising edge of ``clk`` and no
                                                   common path credit (section 7)
   Timing model of ``rst_n`` and the scan inputs   recovery checks at the pins and functionally
                                                   false arcs to ``clk`` (section 7)
   Signal pins on TopMetal1                        the abstract and the DEF put them one layer
                                                   below the bond pad opening (section 7)
   =============================================== ===================================================

The views that ``make handoff`` wrote before these notes took timing models with ideal clocks and no
parasitics, one extraction for both corners and an abstract whose obstructions covered the pins.
None of them was read back. The views of section 7 replace them.
