# ----------------------------------------------------------------------
# close.tcl  Driver changes on the routed database
# ----------------------------------------------------------------------
# The last misses of the routed layout lie on nets that cross the upper
# region-table memory, whose routes go round it. The stage resizes their
# drivers and moves a buffer to the side of its loads, so that the path
# crosses the memory once. Every other cell stays where it is, and only
# the nets of the changed cells are routed again.

source [file join [file dirname [info script]] corners.tcl]

read_db $::env(STAGE_INPUT)
set_mode func
set ::clock_tree_built 1
read_sdc $::env(POST_CTS_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] rc_corners.tcl]
set_dont_use $::env(SYNTH_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set report_dir $::env(STAGE_DIR)
set block      [ord::get_db_block]
set db         [ord::get_db]
set dbu        [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] channel_obstructions.tcl]
source $::env(CLOSE_EDITS)

# ----------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------
# Each edit names a cell, the master that it has, the master that it
# takes and, for a move, the point in um that it goes to. A cell that is
# missing or has another master stops the stage, since the edits were
# chosen on one routed layout.
remove_fillers
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}

set edited {}
foreach edit $close_edits {
  lassign $edit name old_master new_master point
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "close: no cell $name"
  }
  if {[[$inst getMaster] getName] ne $old_master} {
    error "close: $name is a [[$inst getMaster] getName], not a $old_master"
  }
  if {$new_master ne $old_master} {
    set master [$db findMaster $new_master]
    if {$master eq "NULL"} {
      error "close: no master $new_master"
    }
    $inst swapMaster $master
  }
  if {[llength $point] == 2} {
    lassign $point x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  }
  lappend edited $name
  puts "close: $name $old_master -> $new_master [expr {[llength $point] == 2 ? "at $point um" : "in place"}]"
}

# Only the edited cells are legalised.
set edited_set [dict create]
foreach name $edited {
  dict set edited_set $name 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $edited_set [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach name $edited {
  [$block findInst $name] setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The nets of every cell that changed size or place lose their wires.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  if {[dict exists $edited_set $name] || [lindex [dict get $before $name] 0] ne [$inst getLocation]} {
    if {![dict exists $edited_set $name]} {
      puts "close: $name moved by legalisation"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched [$net getName]
      }
    }
  }
}
foreach name $edited {
  set inst [$block findInst $name]
  set location [$inst getLocation]
  puts [format "close: %s placed at %.2f %.2f um" $name \
          [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
}

check_placement -verbose
filler_placement $::env(FILL_CELLS)
global_connect

set touched_nets [lsort -unique $touched]
foreach name $touched_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "close: [llength $touched_nets] nets routed again"
set touched_file [open $report_dir/touched_nets.txt w]
puts $touched_file [join $touched_nets \n]
close $touched_file
global_route -end_incremental

repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
global_connect
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
set_thread_count $::env(STAGE_THREADS)
check_placement -verbose

foreach obstruction $bus_plan_obstructions {
  odb::dbObstruction_destroy $obstruction
}

write_db  $report_dir/$::env(DESIGN_TOP).odb
write_def $report_dir/$::env(DESIGN_TOP).def

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
set drc_report [open $report_dir/route_drc.rpt]
set router_faults [regexp -all {violation type:} [read $drc_report]]
close $drc_report
set antenna_faults [check_antennas]
set drc_file [open $report_dir/route_checks.rpt w]
puts $drc_file "router faults  $router_faults"
puts $drc_file "antenna nets   $antenna_faults"
close $drc_file

read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_scene shift_slow
set_propagated_clock [all_clocks]
pad_net_loads
set_scene slow

extract_corners {slow shift_slow} {fast shift_fast}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  -corner slow > $report_dir/timing_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast > $report_dir/timing_hold.rpt
report_worst_slack -max >  $report_dir/slack.rpt
report_worst_slack -min >> $report_dir/slack.rpt
report_tns >> $report_dir/slack.rpt
report_tns -min >> $report_dir/slack.rpt
report_check_types -max_capacitance -max_slew -violators > $report_dir/limits.rpt
