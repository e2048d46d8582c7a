# ----------------------------------------------------------------------
# checks.mk  Equivalence, four-state reset and scan shift checks
# ----------------------------------------------------------------------
# Included after the stage rules of the Makefile, whose BUILD, RTL_FILES,
# NETLIST and kit settings it uses.

.PHONY: checks equiv reset-check scan-check placed-netlist

EQUIV_TOOL      = eqcheck
SIM_TOOL        = poppy

CHECK_DIR       = $(BUILD)/checks
CHECK_THREADS   = 4

checks: equiv reset-check scan-check

# ----------------------------------------------------------------------
# Netlist of the placed database
# ----------------------------------------------------------------------
# Written after scan stitching and repair, as the last netlist of the
# flow that CI runs.
PLACED_DB       = $(BUILD)/place/$(DESIGN_TOP).odb
PLACED_NETLIST  = $(CHECK_DIR)/placed/$(DESIGN_TOP).v

placed-netlist: place
	@mkdir -p $(CHECK_DIR)/placed
	@if ! STAGE_INPUT=$(PLACED_DB) NETLIST_OUTPUT=$(PLACED_NETLIST) FLOW_THREADS=$(CHECK_THREADS) \
	    $(LAYOUT_RUN) flow/write_netlist.tcl > $(CHECK_DIR)/placed/write_netlist.log 2>&1; then \
	  tail -n 20 $(CHECK_DIR)/placed/write_netlist.log; \
	  echo "placed netlist: failed"; \
	  exit 1; \
	fi
	@echo "placed netlist: $(PLACED_NETLIST)"

# ----------------------------------------------------------------------
# Equivalence of the RTL and a netlist
# ----------------------------------------------------------------------
# The RTL is proved against the synthesized netlist, with the stages of
# synthesis as hints, and that netlist against the placed one, register by
# register. A placed netlist with its scan chains is out of reach of a
# single proof from the RTL within the budget.
EQUIV_NETLIST  ?= $(PLACED_NETLIST)
EQUIV_DIR       = $(CHECK_DIR)/equiv
EQUIV_CLOCKS    = clk pix_clk spi_sclk
EQUIV_HOLD      = scan_en=0 test_mode=0
EQUIV_BUDGET_S  = 1200
SYNTH_STAGES    = $(BUILD)/synth/stages

ifeq ($(origin EQUIV_NETLIST),command line)
EQUIV_NEEDS     = $(FLOORPLAN_NEEDS)
else
EQUIV_NEEDS     = placed-netlist
endif

# Arguments: job name, options that name the golden design and the netlist.
define run_proof
	@python3 tools/equiv_job.py --run-dir $$(realpath $(EQUIV_DIR))/$(1) --top $(DESIGN_TOP) $(2) \
	  $(addprefix --lib ,$(SLOW_LIB_FILES)) $(addprefix --clock ,$(EQUIV_CLOCKS)) \
	  $(addprefix --hold ,$(EQUIV_HOLD)) --threads $(CHECK_THREADS) --budget $(EQUIV_BUDGET_S)
	@dir=$$(realpath $(EQUIV_DIR)); cd $$dir/$(1) && start=$$(date +%s); \
	  $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h "Verdict" eqcheck.out | tail -n 1 | sed 's/^.*\] //'; \
	  echo "equiv $(1): exit $$status after $$(( $$(date +%s) - start )) s, log in $(EQUIV_DIR)/$(1)"; \
	  if [ $$status -ne 0 ]; then echo "$(1)" >> $$dir/failed; fi
endef

equiv: $(EQUIV_NEEDS)
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/reference
	@if ! $(SYNTH_TOOL) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SLOW_LIB_FILES)) \
	    $(addprefix -I ,$(SYNTH_INCLUDE_DIRS)) -o $(EQUIV_DIR)/reference/ref.v \
	    --findings $(EQUIV_DIR)/reference/findings.txt $(RTL_FILES) \
	    > $(EQUIV_DIR)/reference/ref.log 2>&1; then \
	  grep -m 10 ERROR $(EQUIV_DIR)/reference/ref.log; \
	  echo "equiv: the reference was not written"; \
	  exit 1; \
	fi
	$(call run_proof,rtl_synth,--reference $(EQUIV_DIR)/reference/ref.v \
	  --findings $(EQUIV_DIR)/reference/findings.txt --stages $(SYNTH_STAGES) --netlist $(NETLIST))
ifneq ($(EQUIV_NETLIST),$(NETLIST))
	$(call run_proof,synth_layout,--golden-netlist $(NETLIST) \
	  --netlist $(EQUIV_NETLIST))
endif
	@if [ -e $(EQUIV_DIR)/failed ]; then \
	  echo "equiv: not proved: $$(tr '\n' ' ' < $(EQUIV_DIR)/failed)"; \
	  exit 1; \
	fi

# ----------------------------------------------------------------------
# Simulation models of the kit
# ----------------------------------------------------------------------
KIT_MODELS      = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS      = $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(KIT_MODELS)/sg13g2_io/verilog/sg13g2_io.v \
                  $(foreach m,$(MACRO_NAMES),$(KIT_MODELS)/sg13g2_sram/verilog/$(m).v) \
                  $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Cell timing is left out, as in every zero-delay gate simulation.
SIM_RUN         = $(SIM_TOOL) sim -nospecify --threads $(CHECK_THREADS) --seed 1 -DFUNCTIONAL \
                  $(addprefix -v ,$(SIM_MODELS))

# ----------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------
RESET_DIR       = $(CHECK_DIR)/reset
RESET_BENCH     = tests/reset/reset_x_tb.sv
RESET_NETLIST  ?= $(NETLIST)

ifeq ($(origin RESET_NETLIST),command line)
RESET_NEEDS     =
else
RESET_NEEDS     = synth
endif

reset-check: $(RESET_NEEDS)
	@mkdir -p $(RESET_DIR)
	@failed=0; \
	for view in rtl netlist; do \
	  if [ $$view = rtl ]; then \
	    sources="$(addprefix -I ,$(SYNTH_INCLUDE_DIRS)) $(RTL_FILES)"; \
	  else \
	    sources="$(RESET_NETLIST)"; \
	  fi; \
	  log=$(RESET_DIR)/$$view.log; \
	  $(SIM_RUN) $$sources $(RESET_BENCH) --top reset_x_tb > $$log 2>&1; \
	  status=$$?; \
	  grep -h "^reset check:" $$log | sed "s/^/$$view: /"; \
	  if [ $$status -ne 0 ] || ! grep -q "^RESET CHECK PASS$$" $$log; then \
	    grep -h -m 5 "unknown output\|ERROR\|error:" $$log | sed "s/^/$$view: /"; \
	    echo "reset check: $$view FAILED (exit $$status), log in $$log"; \
	    failed=1; \
	  else \
	    echo "reset check: $$view passed"; \
	  fi; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------
SCAN_DIR        = $(CHECK_DIR)/scan
SCAN_BENCH      = tests/scan/scan_shift_tb.sv
CHAIN_REPORT    = $(BUILD)/place/scan_chains.rpt
SCAN_NETLIST   ?= $(PLACED_NETLIST)

ifeq ($(origin SCAN_NETLIST),command line)
SCAN_NEEDS      =
else
SCAN_NEEDS      = placed-netlist
endif

scan-check: $(SCAN_NEEDS)
	@mkdir -p $(SCAN_DIR)
	@python3 scripts/scan_check.py --report $(CHAIN_REPORT) --header $(SCAN_DIR)/scan_chains.svh \
	  --log $(SCAN_DIR)/shift.log -- \
	  $(SIM_RUN) +incdir+$(SCAN_DIR) $(SCAN_NETLIST) $(SCAN_BENCH) --top scan_shift_tb
