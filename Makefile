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
                   flow/setup.tcl flow/place.tcl
PLACE_SETTINGS   = PLACE_DENSITY TIMING_DERATE MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                   SYNTH_DONT_USE

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------
# A stage runs again only when the digest of its input files and settings
# differs from the one kept after its last good run, whatever the dates.
# Arguments: stage, input files, setting names, name of the command.
define run_stage
	@mkdir -p $(BUILD)/$(1)
	@{ sha256sum $(2) && $(foreach v,$(3),echo '$(v)=$($(v))' &&) true; } \
	  | sha256sum > $(BUILD)/$(1)/inputs.sha.new
	@if cmp -s $(BUILD)/$(1)/inputs.sha.new $(BUILD)/$(1)/inputs.sha; then \
	  echo "$(1): inputs unchanged"; \
	  rm -f $(BUILD)/$(1)/inputs.sha.new; \
	else \
	  rm -f $(BUILD)/$(1)/inputs.sha; \
	  echo "$(1): running, log in $(BUILD)/$(1)/$(1).log"; \
	  start=$$(date +%s); \
	  if ! ( $($(4)) ) > $(BUILD)/$(1)/$(1).log 2>&1; then \
	    tail -n 25 $(BUILD)/$(1)/$(1).log; \
	    echo "$(1): failed"; \
	    exit 1; \
	  fi; \
	  echo "$$(( $$(date +%s) - start )) s" > $(BUILD)/$(1)/runtime.txt; \
	  mv $(BUILD)/$(1)/inputs.sha.new $(BUILD)/$(1)/inputs.sha; \
	  echo "$(1): done in $$(cat $(BUILD)/$(1)/runtime.txt)"; \
	fi
endef

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------
.PHONY: all synth pads floorplan pdn place picture ci ci-flow tool-versions clean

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
                $(LAYOUT_RUN) flow/place.tcl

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
# Continuous integration
# ----------------------------------------------------------------------
SIGNOFF_CONFIG = signoff/$(DESIGN_TOP).toml

ci-flow: place

ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench
	$(MAKE) ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/$(DESIGN_TOP).def
	python3 scripts/check_floorplan.py --def $(BUILD)/place/$(DESIGN_TOP).def \
	  --chains $(BUILD)/place/scan_chains.rpt

tool-versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(addprefix $(BUILD)/,$(STAGES) pads picture)
