# ----------------------------------------------------------------------
# place.tcl  Global and detailed placement with the entry checks
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(STAGE_INPUT)

# Every query of the constraints that finds nothing is recorded, so that
# a constraint naming a lost object stops the stage.
set unmatched_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query sdc_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [sdc_QUERY {*}$args]
    if {[llength $found] == 0} {
      lappend ::unmatched_queries "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(FLOW_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query {}
  rename sdc_$query $query
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------
# Read registers
# ----------------------------------------------------------------------
source [file join [file dirname [info script]] read_registers.tcl]

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------
# Timing-driven placement removes buffers, and the scan tail placeholders
# look like idle ones until the chains are stitched to them.
set_dont_touch [get_cells -hierarchical *u_scan_tail_*]

# The scan inputs share one tie net until the stitch, which must find it
# unbuffered.
set scan_tie_net [[ord::get_db_block] findNet scan_swap_low]
if {$scan_tie_net ne "NULL"} {
  $scan_tie_net setDoNotTouch 1
}

global_placement -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY)

# ----------------------------------------------------------------------
# Bus stations
# ----------------------------------------------------------------------
# The first placement only finds where the stations would go. They are
# fixed inside their areas, and the second placement starts afresh, so that
# the logic between them follows instead of staying where it was.
source [file join [file dirname [info script]] station_areas.tcl]

global_placement -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY)

unset_dont_touch [get_cells -hierarchical *u_scan_tail_*]
if {$scan_tie_net ne "NULL"} {
  $scan_tie_net setDoNotTouch 0
}

if {$::env(SCAN_STITCH_TCL) ne ""} {
  source $::env(SCAN_STITCH_TCL)
}

# ----------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------
estimate_parasitics -placement
repair_design
source [file join [file dirname [info script]] tie_groups.tcl]
detailed_placement
optimize_mirroring
check_placement -verbose

# Lockup latches, ties and repair buffers are new since the grid was built.
global_connect

write_db  $::env(STAGE_DIR)/$::env(DESIGN_TOP).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN_TOP).def

# ----------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------
set derate $::env(TIMING_DERATE)
set_timing_derate -late  [expr {1.0 + $derate}]
set_timing_derate -early [expr {1.0 - $derate}]
estimate_parasitics -placement

set report_dir $::env(STAGE_DIR)
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  > $report_dir/timing_setup.rpt
report_checks -path_delay min -group_path_count 5 > $report_dir/timing_hold.rpt
report_worst_slack -max > $report_dir/slack.rpt
report_worst_slack -min >> $report_dir/slack.rpt
report_tns >> $report_dir/slack.rpt
report_design_area > $report_dir/area.rpt

# ----------------------------------------------------------------------
# Entry checks
# ----------------------------------------------------------------------
set failures {}

foreach query $unmatched_queries {
  lappend failures "constraint matches nothing: $query"
}

# A port that a generated clock is forwarded on is the reference of its
# interface, not an endpoint, so it is taken off the list.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
check_setup -verbose -unconstrained_endpoints > $report_dir/check_setup.rpt
set check_file [open $report_dir/check_setup.rpt]
foreach line [split [read $check_file] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning* $name] || $name in $clock_sources} {
    continue
  }
  lappend failures "check_setup: $name"
}
close $check_file

set block [ord::get_db_block]
set core  [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
      lappend failures "macro [$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      lappend failures "macro [$inst getName] has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro [$inst getName] lies outside the core"
    }
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
        && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $report_dir/grid_$net.rpt} message]} {
    lappend failures "grid of $net: $message"
  }
}

set report [open $report_dir/checks.rpt w]
foreach failure $failures {
  puts $report $failure
}
puts $report "[llength $failures] failures"
close $report

if {[llength $failures] > 0} {
  error "placement checks: [llength $failures] failures, see $report_dir/checks.rpt"
}
