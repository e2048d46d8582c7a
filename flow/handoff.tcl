# ----------------------------------------------------------------------
# handoff.tcl  Hand-off views of the final chip at one corner
# ----------------------------------------------------------------------
# One corner a session, because with several corners loaded a timing
# model takes the slow clock-to-output into every view.

set_thread_count $::env(STAGE_THREADS)
set corner $::env(HANDOFF_CORNER)
set out    $::env(STAGE_DIR)
file mkdir $out

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
read_sdc $::env(HANDOFF_SDC)

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $out/$::env(DESIGN_TOP)_$corner.spef

# ----------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------
write_timing_model -library_name $::env(DESIGN_TOP)_$corner $out/$::env(DESIGN_TOP)_$corner.lib

# ----------------------------------------------------------------------
# Abstract and netlist, once
# ----------------------------------------------------------------------
if {$corner eq "slow"} {
  write_abstract_lef $out/$::env(DESIGN_TOP).lef
  write_verilog $out/$::env(DESIGN_TOP).v
}
