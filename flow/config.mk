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
export MACRO_STRAP_WIDTH   = 3
export MACRO_STRAP_PITCH   = 30

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
# The layout's constraints leave scan_en free for hold repair of shift paths.
export FLOW_SDC         = constraints/minivet_flow.sdc
export PLACE_DENSITY    = 0.60
export TIMING_DERATE    = 0.05
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
