# ----------------------------------------------------------------------
# config.mk  Flow settings of minivet by stage
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------
export DESIGN_TOP     = minivet
export PLATFORM_DIR   = $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR       = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export MACRO_NAMES    = RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

export TECH_LEF       = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEFS      = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                        $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                        $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                        $(foreach m,$(MACRO_NAMES),$(SRAM_DIR)/lef/$(m).lef)

# Macro views come last, because the first library sets the units.
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(foreach m,$(MACRO_NAMES),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

export FLOW_THREADS   = 8

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
export SYNTH_SDC          = constraints/minivet_func.sdc
export SIGNOFF_SDC_DIR    = /opt/signoff
export SYNTH_DONT_USE     = sg13g2_IOPad*
export SYNTH_INCLUDE_DIRS = rtl
export SYNTH_THREADS      = $(FLOW_THREADS)

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
# The core edge is a trial value until the outline is fixed from the
# measured cell area at 53% core utilization.
export CORE_EDGE        = 2680
export CORE_RING_SPACE  = 45
export PAD_DEPTH        = 180
export BONDPAD_DEPTH    = 70
export SEAL_MARGIN      = 70
export PLACE_SITE       = CoreSite

# Macro field, from the west edge of the core
export WEST_STRIP       = 234
export COLUMN_GAP       = 50
export ADDER_COLUMN     = 180
export SOUTH_STRIP      = 230
export CHANNEL_HEIGHT   = 280
export MACRO_HALO       = 12

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------
export RING_WIDTH       = 10
export RING_SPACING     = 4
export RING_OFFSET      = 6
export STRAP_WIDTH      = 4
export STRAP_PITCH      = 100
# TopMetal2 lines of different supplies, in the final stage
# (flow/top_metal2_gap.tcl): the kit's wide-line space of 5.0 um and a margin
export TOP_SUPPLY_SPACING = 6
export MACRO_STRAP_WIDTH   = 3
export MACRO_STRAP_PITCH   = 30

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
# The layout is timed with the sign-off constraints of func, where scan_en
# is held at 0. Shift paths get their hold repair after routing, in the
# second mode.
export FLOW_SDC         = constraints/minivet_func.sdc
export PLACE_DENSITY    = 0.60
export TIMING_DERATE    = 0.05

# Tie cells on memory pins, one for each group of up to 8 pins of the
# same level within 40 um along the edge
export TIE_GROUP_FANOUT = 8
export TIE_GROUP_SPAN   = 40

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Farthest a read register may stand from its macro's data pin, in um
export READ_REGISTER_REACH = 50

# ----------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------
# The constraints are read again once the tree is built, so that port
# budgets count from the clock arrival at the registers.
export POST_CTS_SDC        ?= constraints/minivet_func.sdc

# Hold after routing is repaired in scan shift as well, with the sign-off
# constraints of that mode loaded as a second mode.
export SHIFT_SDC           = constraints/minivet_shift.sdc

# Hold is repaired at the fast corner as well, so its views are read beside
# the slow ones. The memories have no view at -40 C and take their -55 C one.
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(foreach m,$(MACRO_NAMES),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

export CTS_THREADS          = 4
export CTS_BUF_LIST         = sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_8 sg13g2_inv_16
export CTS_ROOT_BUF         = sg13g2_buf_16
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 80
export CTS_BUF_DISTANCE     = 160
export CTS_MAX_SKEW         = 0.28
export CTS_LEAF_SLEW        = 0.08
export CLOCK_GATE_CELL      = sg13g2_slgcp_1
export CLOCK_GATE_REACH     = 400
export SETUP_SLACK_MARGIN   = 0.10
# The routed repair's own extraction read the labeler's paths into the
# region table 0.09 ns better than sign-off did (run 20), so it repairs to
# twice the margin that sign-off is to show.
export ECO_SETUP_SLACK_MARGIN = 0.20
export REPAIR_AREA_PER_PERIOD = 20
# The labeler's prior link and upper entry left it 2.4 ns short at
# synthesis, which normal effort repaired only to -1.27 ns after routing
# and high effort with wide late nets to -0.18 ns (run 30).
export REPAIR_EFFORT        = high
export REPAIR_WIDE_LATE_NETS = 1
export HOLD_SLACK_MARGIN    = 0.05
export SRAM_HOLD_MARGIN     = 0.10
export INPUT_HOLD_CELL      = sg13g2_dlygate4sd3_1
export TABLE_CLOCK_SKEW     = 0

# The region table's write data registers end the labeler's longest paths
# and start only the paths into the memory, which have about 5 ns in hand,
# so their clocks come 0.3 ns after the core registers' mean (run 30).
export LATE_CLOCK_GROUPS    = u_core.u_region_path.u_region_table.wdata_q*=0.3

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
export ROUTE_THREADS        = 8
# The region path's wider buses through channel B overflowed 4,390
# tracks at 0.65, 0.50 and 0.15, and the detours cost up to 1.5 ns; these
# left 1,740 (run 30).
export GRT_ADJUST_METAL2    = 0.45
export GRT_ADJUST_METAL3    = 0.35
export GRT_ADJUST_UPPER     = 0.10
export TOPMETAL_LANDING     = 60
export ANTENNA_DIODE        = sg13g2_antennanp
export ANTENNA_MARGIN       = 10
export FILL_CELLS           = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export ECO_FAULT_MARGIN     = 3

# ----------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------
# A clock mux whose tree ends this much later than the core registers in
# scan shift gets a clock branch of its own from the clk pad.
export CLOCK_MUX_CELL       = sg13g2_mux2_2
export CLOCK_MUX_SLACK      = 1.0
export CLOCK_MUX_DELAY_CELL = sg13g2_dlygate4sd2_1

# ----------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------
export KLAYOUT_TECH_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
export LAYER_MAP            = $(PLATFORM_DIR)/sg13g2.map
export CELL_GDS             = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
                              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds \
                              $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
                              $(foreach m,$(MACRO_NAMES),$(SRAM_DIR)/gds/$(m).gds)
