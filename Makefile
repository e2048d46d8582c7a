# ----------------------------------------------------------------------
# Makefile  Build flow of the minivet chip
# ----------------------------------------------------------------------

include flow/config.mk
include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD         = build/$(DESIGN_TOP)
STAGES        = synth floorplan pdn place

# ----------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------
RTL_FILES     = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
NETLIST      ?= $(BUILD)/synth/$(DESIGN_TOP).v

PAD_DIR       = $(BUILD)/pads
PAD_TCL      ?= $(PAD_DIR)/pad_ring.tcl
SCAN_SWAP_TCL   ?= flow/scan_swap.tcl
SCAN_STITCH_TCL ?= flow/scan_stitch.tcl

export NETLIST FLOW_SDC PAD_TCL SCAN_SWAP_TCL SCAN_STITCH_TCL

SYNTH_INPUTS     = design.json $(RTL_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT) \
                   $(SLOW_LIB_FILES) $(TECH_LEF)
SYNTH_SETTINGS   = SLOW_LIB_FILES SYNTH_DONT_USE SYNTH_INCLUDE_DIRS SYNTH_THREADS \
                   DESIGN_TOP
FLOORPLAN_INPUTS = $(NETLIST) $(PAD_TCL) $(SCAN_SWAP_TCL) \
                   flow/setup.tcl flow/floorplan.tcl
FLOORPLAN_SETTINGS = CORE_EDGE CORE_RING_SPACE PAD_DEPTH BONDPAD_DEPTH SEAL_MARGIN \
                   PLACE_SITE WEST_STRIP COLUMN_GAP ADDER_COLUMN SOUTH_STRIP \
                   CHANNEL_HEIGHT MACRO_HALO CELL_LEFS SLOW_LIB_FILES
PDN_INPUTS       = $(BUILD)/floorplan/$(DESIGN_TOP).odb flow/setup.tcl flow/pdn.tcl
PDN_SETTINGS     = RING_WIDTH RING_SPACING RING_OFFSET STRAP_WIDTH STRAP_PITCH \
                   MACRO_STRAP_WIDTH MACRO_STRAP_PITCH MACRO_HALO MACRO_NAMES
PLACE_INPUTS     = $(BUILD)/pdn/$(DESIGN_TOP).odb $(FLOW_SDC) $(SCAN_STITCH_TCL) \
                   flow/setup.tcl flow/place.tcl flow/read_registers.tcl flow/floorplan_areas.tcl \
                   flow/station_areas.tcl flow/bus_plan.csv flow/tie_groups.tcl
PLACE_SETTINGS   = PLACE_DENSITY TIMING_DERATE MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                   SYNTH_DONT_USE MACRO_HALO READ_REGISTER_REACH TIE_GROUP_FANOUT TIE_GROUP_SPAN

# ----------------------------------------------------------------------
# Cell breakdown
# ----------------------------------------------------------------------
# Cells, area and power of a DEF by class, run at the end of the place,
# cts, route and finish commands and after the sign-off run.
# Arguments: DEF, output file, more options.
CORE_AREA_UM2    = 7170610
cell_breakdown   = python3 scripts/cell_breakdown.py --def $(1) --netlist $(NETLIST) --lef $(CELL_LEFS) \
                   --core-area-um2 $(CORE_AREA_UM2) --out $(2) $(3)

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------
# A stage runs again only when the digest of its input files and settings
# differs from the one kept after its last good run, whatever the dates.
# Arguments: stage, input files, setting names, name of the command. A
# stage is kept in $(BUILD)/STAGE unless STAGE_DIR_STAGE names a folder.
stage_dir = $(or $(STAGE_DIR_$(1)),$(BUILD)/$(1))

define run_stage
	@mkdir -p $(call stage_dir,$(1))
	@{ sha256sum $(2) && $(foreach v,$(3),echo '$(v)=$($(v))' &&) true; } \
	  | sha256sum > $(call stage_dir,$(1))/inputs.sha.new
	@if cmp -s $(call stage_dir,$(1))/inputs.sha.new $(call stage_dir,$(1))/inputs.sha; then \
	  echo "$(1): inputs unchanged"; \
	  rm -f $(call stage_dir,$(1))/inputs.sha.new; \
	else \
	  rm -f $(call stage_dir,$(1))/inputs.sha; \
	  echo "$(1): running, log in $(call stage_dir,$(1))/$(1).log"; \
	  start=$$(date +%s); \
	  if ! ( $($(4)) ) > $(call stage_dir,$(1))/$(1).log 2>&1; then \
	    tail -n 25 $(call stage_dir,$(1))/$(1).log; \
	    echo "$(1): failed"; \
	    exit 1; \
	  fi; \
	  echo "$$(( $$(date +%s) - start )) s" > $(call stage_dir,$(1))/runtime.txt; \
	  mv $(call stage_dir,$(1))/inputs.sha.new $(call stage_dir,$(1))/inputs.sha; \
	  echo "$(1): done in $$(cat $(call stage_dir,$(1))/runtime.txt)"; \
	fi
endef

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------
.PHONY: all synth pads floorplan pdn place picture cts route eco close finish signoff handoff layout-check bus-plan floorplan-check \
        kit-drc top-metal2-check \
        ci ci-flow tool-versions clean

all: place

SYNTH_COMMAND = $(SYNTH_RUN) $(BUILD)/synth $(RTL_FILES)

synth:
	$(call run_stage,synth,$(SYNTH_INPUTS),$(SYNTH_SETTINGS),SYNTH_COMMAND)
	@cat $(BUILD)/synth/summary.rpt

# A netlist given on the command line stands in for synthesis.
ifeq ($(origin NETLIST),command line)
FLOORPLAN_NEEDS =
else
FLOORPLAN_NEEDS = synth
endif

# The pad ring comes from the pad table unless a file is given.
ifeq ($(origin PAD_TCL),command line)
pads:
else
pads:
	@mkdir -p $(PAD_DIR)
	python3 scripts/pad_ring.py $(PAD_DIR)
endif

FLOORPLAN_COMMAND = STAGE_DIR=$(BUILD)/floorplan $(LAYOUT_RUN) flow/floorplan.tcl

floorplan: $(FLOORPLAN_NEEDS) pads
	$(call run_stage,floorplan,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS),FLOORPLAN_COMMAND)

PDN_COMMAND = STAGE_DIR=$(BUILD)/pdn STAGE_INPUT=$(BUILD)/floorplan/$(DESIGN_TOP).odb \
              $(LAYOUT_RUN) flow/pdn.tcl

pdn: floorplan
	$(call run_stage,pdn,$(PDN_INPUTS),$(PDN_SETTINGS),PDN_COMMAND)

PLACE_COMMAND = STAGE_DIR=$(BUILD)/place STAGE_INPUT=$(BUILD)/pdn/$(DESIGN_TOP).odb \
                $(LAYOUT_RUN) flow/place.tcl && \
                $(call cell_breakdown,$(BUILD)/place/$(DESIGN_TOP).def,$(BUILD)/place/breakdown.txt)

place: pdn
	$(call run_stage,place,$(PLACE_INPUTS),$(PLACE_SETTINGS),PLACE_COMMAND)
	@cat $(BUILD)/place/slack.rpt

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------
PICTURE_COMMAND = QT_QPA_PLATFORM=offscreen STAGE_DIR=$(BUILD)/picture \
                  STAGE_INPUT=$(BUILD)/place/$(DESIGN_TOP).def \
                  openroad -no_init -no_splash -exit flow/picture.tcl

picture: place
	$(call run_stage,picture,$(BUILD)/place/$(DESIGN_TOP).def flow/picture.tcl,CELL_LEFS,PICTURE_COMMAND)

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------
STAGES          += cts

CTS_INPUTS       = $(BUILD)/place/$(DESIGN_TOP).odb $(POST_CTS_SDC) \
                   flow/corners.tcl flow/rc_corners.tcl flow/clock_branch.tcl flow/cts.tcl flow/late_clocks.tcl \
                   flow/clock_report.tcl $(REPAIR_SETTINGS_TCL)
CTS_SETTINGS     = FAST_LIB_FILES SLOW_LIB_FILES CTS_BUF_LIST CTS_ROOT_BUF CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER \
                   CTS_BUF_DISTANCE CTS_MAX_SKEW CTS_LEAF_SLEW CLOCK_GATE_CELL CLOCK_GATE_REACH HOLD_SLACK_MARGIN \
                   SRAM_HOLD_MARGIN INPUT_HOLD_CELL TABLE_CLOCK_SKEW LATE_CLOCK_GROUPS REPAIR_AREA_PER_PERIOD REPAIR_EFFORT REPAIR_WIDE_LATE_NETS \
                   MIN_ROUTING_LAYER MAX_ROUTING_LAYER SYNTH_DONT_USE
CTS_COMMAND      = STAGE_DIR=$(BUILD)/cts STAGE_INPUT=$(BUILD)/place/$(DESIGN_TOP).odb \
                   STAGE_THREADS=$(CTS_THREADS) $(LAYOUT_RUN) flow/cts.tcl && \
                   $(call cell_breakdown,$(BUILD)/cts/$(DESIGN_TOP).def,$(BUILD)/cts/breakdown.txt)

cts: place
	$(call run_stage,cts,$(CTS_INPUTS),$(CTS_SETTINGS),CTS_COMMAND)
	@cat $(BUILD)/cts/slack.rpt $(BUILD)/cts/clock_report.rpt

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
STAGES          += route

ROUTE_INPUTS     = $(BUILD)/cts/$(DESIGN_TOP).odb $(POST_CTS_SDC) $(SHIFT_SDC) \
                   flow/corners.tcl flow/rc_corners.tcl flow/route.tcl $(ROUTE_REPAIR_TCL) $(REPAIR_SETTINGS_TCL) \
                   flow/floorplan_areas.tcl flow/channel_obstructions.tcl $(NET_LAYERS_TCL) \
                   scripts/check_bus_plan.py flow/bus_plan.csv
ROUTE_SETTINGS   = FAST_LIB_FILES SLOW_LIB_FILES HOLD_SLACK_MARGIN SRAM_HOLD_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                   GRT_ADJUST_METAL2 GRT_ADJUST_METAL3 GRT_ADJUST_UPPER SETUP_SLACK_MARGIN ANTENNA_DIODE \
                   ANTENNA_MARGIN FILL_CELLS ROUTE_THREADS SYNTH_DONT_USE MACRO_HALO TOPMETAL_LANDING \
                   REPAIR_AREA_PER_PERIOD REPAIR_EFFORT REPAIR_WIDE_LATE_NETS
ROUTE_COMMAND    = STAGE_DIR=$(BUILD)/route STAGE_INPUT=$(BUILD)/cts/$(DESIGN_TOP).odb \
                   STAGE_THREADS=$(CTS_THREADS) $(LAYOUT_RUN) flow/route.tcl && \
                   $(call cell_breakdown,$(BUILD)/route/$(DESIGN_TOP).def,$(BUILD)/route/breakdown.txt)

route: cts
	$(call run_stage,route,$(ROUTE_INPUTS),$(ROUTE_SETTINGS),ROUTE_COMMAND)
	@cat $(BUILD)/route/slack.rpt $(BUILD)/route/route_checks.rpt

# ----------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------
STAGES          += eco

ECO_INPUTS       = $(BUILD)/route/$(DESIGN_TOP).odb $(POST_CTS_SDC) $(SHIFT_SDC) \
                   flow/corners.tcl flow/rc_corners.tcl flow/clock_branch.tcl flow/eco.tcl $(ROUTE_REPAIR_TCL) $(REPAIR_SETTINGS_TCL) \
                   flow/floorplan_areas.tcl flow/channel_obstructions.tcl $(NET_LAYERS_TCL) \
                   scripts/check_bus_plan.py flow/bus_plan.csv
ECO_SETTINGS     = FAST_LIB_FILES SLOW_LIB_FILES MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                   CTS_ROOT_BUF CLOCK_MUX_CELL CLOCK_MUX_SLACK CLOCK_MUX_DELAY_CELL FILL_CELLS \
                   ANTENNA_DIODE ANTENNA_MARGIN ECO_FAULT_MARGIN HOLD_SLACK_MARGIN ECO_SETUP_SLACK_MARGIN ROUTE_THREADS SYNTH_DONT_USE \
                   MACRO_HALO TOPMETAL_LANDING REPAIR_AREA_PER_PERIOD REPAIR_EFFORT REPAIR_WIDE_LATE_NETS
ECO_COMMAND      = STAGE_DIR=$(BUILD)/eco STAGE_INPUT=$(BUILD)/route/$(DESIGN_TOP).odb \
                   STAGE_THREADS=$(CTS_THREADS) $(LAYOUT_RUN) flow/eco.tcl

eco: route
	$(call run_stage,eco,$(ECO_INPUTS),$(ECO_SETTINGS),ECO_COMMAND)
	@cat $(BUILD)/eco/slack.rpt $(BUILD)/eco/route_checks.rpt

# ----------------------------------------------------------------------
# Driver changes on the routed database
# ----------------------------------------------------------------------
# The edits of CLOSE_EDITS resize and move a few drivers of nets that
# cross a memory, keep every other cell in place, and route only their
# nets again. No repair runs in this stage.
STAGES          += close

CLOSE_EDITS     ?= flow/close_edits.tcl
export CLOSE_EDITS

CLOSE_INPUTS     = $(BUILD)/eco/$(DESIGN_TOP).odb $(POST_CTS_SDC) $(SHIFT_SDC) $(CLOSE_EDITS) \
                   flow/corners.tcl flow/rc_corners.tcl flow/close.tcl \
                   flow/floorplan_areas.tcl flow/channel_obstructions.tcl
CLOSE_SETTINGS   = FAST_LIB_FILES SLOW_LIB_FILES MIN_ROUTING_LAYER MAX_ROUTING_LAYER FILL_CELLS \
                   ANTENNA_DIODE ANTENNA_MARGIN ROUTE_THREADS SYNTH_DONT_USE MACRO_HALO TOPMETAL_LANDING
CLOSE_COMMAND    = STAGE_DIR=$(BUILD)/close STAGE_INPUT=$(BUILD)/eco/$(DESIGN_TOP).odb \
                   STAGE_THREADS=$(CTS_THREADS) $(LAYOUT_RUN) flow/close.tcl

close: eco
	$(call run_stage,close,$(CLOSE_INPUTS),$(CLOSE_SETTINGS),CLOSE_COMMAND)
	@cat $(BUILD)/close/slack.rpt $(BUILD)/close/route_checks.rpt

# ----------------------------------------------------------------------
# Final database, GDS and picture
# ----------------------------------------------------------------------
# The GDS is streamed from the final DEF with the kit's cell layouts, then
# the kit's seal ring and TopMetal fill go into its top cell. The kit's
# metal pattern left six 800 um windows of the east half under the minimum
# coverage of Metal1 to Metal5, and its Activ fill took over 14 GB and was
# killed on this die, so those layers are filled by own scripts.
STAGES          += final

FINAL_DIR        = $(BUILD)/final
KIT_SCRIPTS      = $(KLAYOUT_TECH_DIR)/tech/scripts
KLAYOUT_RUN      = PDK_ROOT=$(PDK_ROOT) PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH_DIR) \
                   klayout -n sg13g2 -zz

FINISH_INPUTS    = $(BUILD)/close/$(DESIGN_TOP).odb flow/finish.tcl flow/top_metal2_gap.tcl flow/final_picture.tcl \
                   scripts/stream_gds.py scripts/fill_metal.py scripts/fill_activ.py $(CELL_GDS) $(LAYER_MAP)
FINISH_SETTINGS  = CELL_LEFS CELL_GDS LAYER_MAP KLAYOUT_TECH_DIR MAX_ROUTING_LAYER TOP_SUPPLY_SPACING
# Arguments: final folder, routed database.
finish_steps     = STAGE_DIR=$(1) STAGE_INPUT=$(2) \
                   STAGE_THREADS=$(CTS_THREADS) $(LAYOUT_RUN) flow/finish.tcl && \
                   $(call cell_breakdown,$(1)/$(DESIGN_TOP).def,$(1)/breakdown.txt) && \
                   $(PYTHON_EXE) scripts/stream_gds.py --def $(1)/$(DESIGN_TOP).def \
                     --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(LAYER_MAP) \
                     --lef $(TECH_LEF) $(CELL_LEFS) --gds $(CELL_GDS) --top $(DESIGN_TOP) \
                     --output $(1)/$(DESIGN_TOP)_cells.gds && \
                   die=$$(awk '/^DIEAREA/ {print $$7 / 1000; exit}' $(1)/$(DESIGN_TOP).def) && \
                   $(KLAYOUT_RUN) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$die -rd height=$$die \
                     -rd input=$(1)/$(DESIGN_TOP)_cells.gds \
                     -rd output=$(1)/$(DESIGN_TOP)_sealed.gds && \
                   $(KLAYOUT_RUN) -r $(KIT_SCRIPTS)/filler.py -rd no_activ -rd no_metal \
                     -rd output_file=$(1)/$(DESIGN_TOP)_top_metal.gds \
                     $(1)/$(DESIGN_TOP)_sealed.gds && \
                   $(PYTHON_EXE) scripts/fill_metal.py $(1)/$(DESIGN_TOP)_top_metal.gds \
                     $(1)/$(DESIGN_TOP)_metal.gds && \
                   $(PYTHON_EXE) scripts/fill_activ.py $(1)/$(DESIGN_TOP)_metal.gds \
                     $(1)/$(DESIGN_TOP).gds && \
                   QT_QPA_PLATFORM=offscreen STAGE_DIR=$(1) \
                     STAGE_INPUT=$(1)/$(DESIGN_TOP).def \
                     openroad -no_init -no_splash -exit flow/final_picture.tcl
FINISH_COMMAND   = $(call finish_steps,$(FINAL_DIR),$(BUILD)/close/$(DESIGN_TOP).odb)

finish: close
	$(call run_stage,final,$(FINISH_INPUTS),$(FINISH_SETTINGS),FINISH_COMMAND)
	@ls -l $(FINAL_DIR)/$(DESIGN_TOP).def $(FINAL_DIR)/$(DESIGN_TOP).gds

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------
# OWN_CHECKS lists the make targets of the project's own checks, which
# run after the sign-off command whatever its verdict.
# SIGNOFF_FLAGS takes more options of the command, such as --record.
OWN_CHECKS      ?= checks floorplan-check bus-plan top-metal2-check kit-drc handoff-check handoff-reports
SIGNOFF_THREADS ?= 8
SIGNOFF_FLAGS   ?=

signoff: finish
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(call cell_breakdown,$(FINAL_DIR)/$(DESIGN_TOP).def,$(BUILD)/signoff_breakdown.txt,--signoff $(SIGNOFF_OUT)/report.json) \
	  > /dev/null || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) -k $$check || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------
# Hand-off views, their check and reports
# ----------------------------------------------------------------------
# The views and reports come from a final database and from the outputs
# of the sign-off run on it, which HANDOFF_FINAL and SIGNOFF_OUT name.
# handoff-views, handoff-check and handoff-reports build nothing else,
# so they also serve a database that was built and signed off before.
.PHONY: handoff-views handoff-check handoff-reports

HANDOFF_DIR     ?= $(BUILD)/handoff
STAGE_DIR_handoff = $(HANDOFF_DIR)
HANDOFF_WORK     = $(HANDOFF_DIR)/work
HANDOFF_REPORTS  = $(HANDOFF_DIR)/reports
HANDOFF_FINAL   ?= $(FINAL_DIR)
SIGNOFF_OUT     ?= build/signoff/$(DESIGN_TOP)
HANDOFF_THREADS ?= 3
HANDOFF_MODES    = func shift
HANDOFF_CORNERS  = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_RAILS    = VDD VSS

# Timing views of the corners of the sign-off configuration
TYP_LIB_FILES    = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                   $(foreach m,$(MACRO_NAMES),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
CORNER_LIBS_slow_1p08V_125C = $(SLOW_LIB_FILES)
CORNER_LIBS_typ_1p20V_25C   = $(TYP_LIB_FILES)
CORNER_LIBS_fast_1p32V_m40C = $(FAST_LIB_FILES)

# Runs $(call $(1),JOB) for every job of $(2) side by side, with a log
# each in folder $(3), and fails when any of them fails.
side_by_side     = { names=""; pids=""; \
                   $(foreach job,$(2),{ $(call $(1),$(job)); } > $(3)/$(job).log 2>&1 & \
                     names="$$names $(job)"; pids="$$pids $$!";) \
                   set -- $$names; failed=0; \
                   for pid in $$pids; do \
                     wait $$pid || { echo "$$1: failed, log in $(3)/$$1.log"; failed=1; }; shift; \
                   done; [ $$failed = 0 ]; }

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------
# One session a corner, so that each timing model takes its own corner.
HANDOFF_SESSION  = STAGE_DIR=$(HANDOFF_DIR) STAGE_INPUT=$(HANDOFF_FINAL)/$(DESIGN_TOP).odb \
                   HANDOFF_WORK=$(HANDOFF_WORK) STAGE_THREADS=1
handoff_model    = HANDOFF_CORNER=$(1) CORNER_LIB_FILES="$(CORNER_LIBS_$(1))" \
                   CORNER_SPEF=$(SIGNOFF_OUT)/parasitics/$(1).spef \
                   HANDOFF_SDC=constraints/$(DESIGN_TOP)_func.sdc \
                   $(HANDOFF_SESSION) $(LAYOUT_RUN) flow/handoff.tcl

HANDOFF_INPUTS   = $(HANDOFF_FINAL)/$(DESIGN_TOP).odb $(HANDOFF_FINAL)/$(DESIGN_TOP).gds \
                   $(foreach c,$(HANDOFF_CORNERS),$(SIGNOFF_OUT)/parasitics/$(c).spef) \
                   $(foreach m,$(HANDOFF_MODES),constraints/$(DESIGN_TOP)_$(m).sdc) \
                   flow/handoff.tcl flow/handoff_abstract.tcl
HANDOFF_SETTINGS = CELL_LEFS SLOW_LIB_FILES TYP_LIB_FILES FAST_LIB_FILES HANDOFF_CORNERS HANDOFF_MODES
HANDOFF_COMMAND  = mkdir -p $(HANDOFF_WORK) && \
                   $(call side_by_side,handoff_model,$(HANDOFF_CORNERS),$(HANDOFF_WORK)) && \
                   $(HANDOFF_SESSION) $(LAYOUT_RUN) flow/handoff_abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 && \
                   cp $(HANDOFF_FINAL)/$(DESIGN_TOP).gds $(HANDOFF_DIR)/$(DESIGN_TOP).gds && \
                   $(foreach c,$(HANDOFF_CORNERS), \
                     cp $(SIGNOFF_OUT)/parasitics/$(c).spef $(HANDOFF_DIR)/$(DESIGN_TOP)_$(c).spef &&) \
                   $(foreach m,$(HANDOFF_MODES),cp constraints/$(DESIGN_TOP)_$(m).sdc $(HANDOFF_DIR)/ &&) \
                   ls -l $(HANDOFF_DIR)

# make handoff writes the views of the final database from its sign-off
# run (make signoff), and reads them back.
handoff: finish
	@$(MAKE) --no-print-directory handoff-views handoff-reports handoff-check

handoff-views:
	$(call run_stage,handoff,$(HANDOFF_INPUTS),$(HANDOFF_SETTINGS),HANDOFF_COMMAND)

# ----------------------------------------------------------------------
# Read-back check of the views
# ----------------------------------------------------------------------
handoff-check: handoff-views
	python3 scripts/check_handoff.py check --views $(HANDOFF_DIR) --def $(HANDOFF_FINAL)/$(DESIGN_TOP).def \
	  --work $(HANDOFF_WORK)/check --signoff $(SIGNOFF_OUT) --top $(DESIGN_TOP) --layout "$(LAYOUT_RUN)" \
	  --klayout-python $(PYTHON_EXE) --tech-lef $(TECH_LEF) --cell-lefs "$(CELL_LEFS)" \
	  $(foreach c,$(HANDOFF_CORNERS),--corner $(c) --libs "$(CORNER_LIBS_$(c))") \
	  $(addprefix --mode ,$(HANDOFF_MODES)) --threads $(HANDOFF_THREADS)

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
# Timing of each mode and corner with the sign-off parasitics, the clock
# report of each mode, then the port budgets, IR drop and power.
handoff_timing   = HANDOFF_MODE=$(word 1,$(subst -, ,$(1))) HANDOFF_CORNER=$(word 2,$(subst -, ,$(1))) \
                   CORNER_LIB_FILES="$(CORNER_LIBS_$(word 2,$(subst -, ,$(1))))" \
                   CORNER_SPEF=$(SIGNOFF_OUT)/parasitics/$(word 2,$(subst -, ,$(1))).spef \
                   MODE_SDC=constraints/$(DESIGN_TOP)_$(word 1,$(subst -, ,$(1))).sdc \
                   REPORT_DIR=$(HANDOFF_REPORTS) $(HANDOFF_SESSION) $(LAYOUT_RUN) flow/handoff_timing.tcl
handoff_clocks   = HANDOFF_MODE=$(1) MODE_SDC=constraints/$(DESIGN_TOP)_$(1).sdc \
                   SLOW_SPEF=$(SIGNOFF_OUT)/parasitics/$(word 1,$(HANDOFF_CORNERS)).spef \
                   FAST_SPEF=$(SIGNOFF_OUT)/parasitics/$(lastword $(HANDOFF_CORNERS)).spef \
                   REPORT_DIR=$(HANDOFF_REPORTS) $(HANDOFF_SESSION) $(LAYOUT_RUN) flow/handoff_clocks.tcl

handoff-reports:
	@mkdir -p $(HANDOFF_REPORTS)/logs
	@start=$$(date +%s); \
	$(foreach m,$(HANDOFF_MODES),$(call side_by_side,handoff_timing,$(addprefix $(m)-,$(HANDOFF_CORNERS)),$(HANDOFF_REPORTS)/logs) &&) \
	$(call side_by_side,handoff_clocks,$(HANDOFF_MODES),$(HANDOFF_REPORTS)/logs) && \
	python3 scripts/check_handoff.py summary --reports $(HANDOFF_REPORTS) --signoff $(SIGNOFF_OUT) \
	  --limits signoff/$(DESIGN_TOP).limits.toml --def $(HANDOFF_FINAL)/$(DESIGN_TOP).def --top $(DESIGN_TOP) \
	  $(addprefix --corner ,$(HANDOFF_CORNERS)) $(addprefix --mode ,$(HANDOFF_MODES)) \
	  $(addprefix --rail ,$(HANDOFF_RAILS)) && \
	echo "handoff reports: $$(( $$(date +%s) - start )) s"

# Placed design against the floorplan and scan targets
floorplan-check: place
	python3 scripts/check_floorplan.py --def $(BUILD)/place/$(DESIGN_TOP).def \
	  --chains $(BUILD)/place/scan_chains.rpt

# The kit's rules that the sign-off command leaves out on this chip: the
# main deck's recommended rules and the extra deck, on windows of the GDS
# (2 h 13 min in run 35 at 6 windows of one thread, beside the sign-off
# command), and the wide-line space of TopMetal2 on the whole GDS, which
# the kit's deck does not find between two wide lines. The window check
# reads the known issues.
KIT_DRC_GRID    ?= 6
KIT_DRC_JOBS    ?= 7
KIT_DRC_THREADS ?= 2
kit-drc: finish
	$(PYTHON_EXE) scripts/kit_drc_windows.py --gds $(FINAL_DIR)/$(DESIGN_TOP).gds --top $(DESIGN_TOP) \
	  --out $(BUILD)/kit_drc --grid $(KIT_DRC_GRID) --jobs $(KIT_DRC_JOBS) --threads $(KIT_DRC_THREADS) \
	  --known known_issues

top-metal2-check: finish
	$(PYTHON_EXE) scripts/check_top_metal2.py --gds $(FINAL_DIR)/$(DESIGN_TOP).gds --top $(DESIGN_TOP)

# Stations and layers of the long buses on the final DEF
bus-plan: finish
	python3 scripts/check_bus_plan.py --def $(FINAL_DIR)/$(DESIGN_TOP).def

# Layout checks of the routed DEF alone, without timing and rule decks.
layout-check: finish
	signoff run $(SIGNOFF_CONFIG) --only routing,antenna,placement,macros,grid \
	  --out build/route_check

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------
SIGNOFF_CONFIG = signoff/$(DESIGN_TOP).toml
CI_THREADS     = 8

ci-flow: place

# Every step runs, and the target fails at the end if any step failed.
ci:
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/ci-function -j $(CI_THREADS) || status=1; \
	$(MAKE) ci-flow || status=1; \
	$(MAKE) -k equiv reset-check || status=1; \
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/$(DESIGN_TOP).def || status=1; \
	$(MAKE) floorplan-check || status=1; \
	if [ $$status -ne 0 ]; then echo "ci: a step failed"; fi; \
	exit $$status

tool-versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(addprefix $(BUILD)/,$(STAGES) pads picture)

# ----------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------
# Read after the stage rules, whose variables the checks use.
include tools/checks.mk
