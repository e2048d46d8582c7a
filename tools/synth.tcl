# ----------------------------------------------------------------------
# synth.tcl  Synthesis of minivet at the slow corner
# ----------------------------------------------------------------------
# Result folder, then the RTL files in compile order

set result_dir [lindex $argv 0]
set rtl_files  [lrange $argv 1 end]
file mkdir $result_dir

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------
# The standard cells come first because the first library sets the time unit.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach dir $::env(SYNTH_INCLUDE_DIRS) {
  read_rtl -include $dir
}
read_rtl -top $::env(DESIGN_TOP) {*}$rtl_files
link_design $::env(DESIGN_TOP)

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# ----------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------
synthesize
write_netlist -flat $result_dir/$::env(DESIGN_TOP).v

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
report_cell_usage -flat > $result_dir/cell_usage.rpt
report_design_area > $result_dir/area.rpt
report_checks -path_count 5 > $result_dir/timing.rpt
report_checks -path_count 100000 -slack_max 0 -format end > $result_dir/failing.rpt
report_results > $result_dir/results.rpt

# Logic cells leave out pads, macros, buffers and ties, which layout
# rebuilds or which are not logic.
set usage_file [open $result_dir/cell_usage.rpt]
set logic_cells 0
set logic_area  0.0
set all_area    0.0
foreach line [split [read $usage_file] \n] {
  if {[regexp {^\s+(\d+)\s+([0-9.]+)\s+(\S+)$} $line -> count area cell]
      && $cell ne "cells"} {
    set all_area [expr {$all_area + $area}]
    if {![regexp {^(sg13g2_IOPad|RM_IHPSG13_|sg13g2_buf_|sg13g2_tie)} $cell]} {
      incr logic_cells $count
      set logic_area [expr {$logic_area + $area}]
    }
  }
}
close $usage_file

set failing_file [open $result_dir/failing.rpt]
set failing 0
foreach line [split [read $failing_file] \n] {
  if {[regexp {^Endpoint } $line]} {
    incr failing
  }
}
close $failing_file

set summary [open $result_dir/summary.rpt w]
puts $summary [format "%-34s %12d" "logic cells (no buffers or ties)" $logic_cells]
puts $summary [format "%-34s %12.0f um2" "logic cell area" $logic_area]
puts $summary [format "%-34s %12.0f um2" "area with pads and macros" $all_area]
puts $summary [format "%-34s %12d" "failing endpoints (slow corner)" $failing]
close $summary
