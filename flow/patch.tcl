# ----------------------------------------------------------------------
# patch.tcl  Functional change on the routed database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

read_db $::env(STAGE_INPUT)
set_mode func
set ::clock_tree_built 1
read_sdc $::env(POST_CTS_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] rc_corners.tcl]
set_dont_use $::env(SYNTH_DONT_USE)
source $::env(REPAIR_SETTINGS_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The touched nets get no guides on the frozen layers, which stay as the
# release drew them. The detailed router is given the release's top layer
# itself, since it takes a layer without guide capacity as above its top
# and would route anew every net of the release with wire there.
foreach layer $::env(ECO_FROZEN_ROUTING_LAYERS) {
  set_global_routing_layer_adjustment $layer 1.0
}
set route_layers [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER)]

set report_dir $::env(STAGE_DIR)
set block      [ord::get_db_block]
set db         [ord::get_db]
set dbu        [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] channel_obstructions.tcl]
source $::env(PATCH_DATA)

# ----------------------------------------------------------------------
# Choice of a single gate
# ----------------------------------------------------------------------
# A single-gate patch lists every net n and signal g whose gate gives the
# new logic. The gate goes where the worse of its two paths keeps most
# slack, on placement estimates of the routed database: the path through
# n keeps n's slack, and the path from g has n's required time less g's
# arrival. Both lose the gate's own delay, alike for every choice.
proc pin_arrival {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}
proc driver_pin {net_name} {
  foreach pin [get_pins -quiet -of_objects [get_nets $net_name]] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  error "patch: no driver of $net_name"
}
if {[info exists patch_choices] && [llength $patch_choices] > 0} {
  estimate_parasitics -placement
  set best {}
  set choice_file [open $report_dir/gate_choices.rpt w]
  puts $choice_file [format "%-28s %-28s %-6s %9s %9s %9s %9s" net signal kind slack_n arrival_n arrival_g score]
  foreach choice $patch_choices {
    lassign $choice net_name signal kind master pins out_pin loads
    set n_pin   [driver_pin $net_name]
    set slack_n [get_property $n_pin slack_max]
    set arr_n   [pin_arrival $n_pin]
    set arr_g   [pin_arrival [driver_pin $signal]]
    set score   [expr {min($slack_n, $slack_n + $arr_n - $arr_g)}]
    puts $choice_file [format "%-28s %-28s %-6s %9.3f %9.3f %9.3f %9.3f" $net_name $signal $kind $slack_n $arr_n $arr_g $score]
    if {$best eq {} || $score > [lindex $best 0]} {
      set best [list $score $choice]
    }
  }
  lassign [lindex $best 1] net_name signal kind master pins out_pin loads
  puts $choice_file "chosen: $kind on $net_name with $signal, score [format %.3f [lindex $best 0]] ns"
  close $choice_file
  puts "patch: $master on $net_name with $signal, [expr {[llength $loads] / 2}] loads moved"
  set new_net "${patch_prefix}_net_1"
  set patch_nets [list $new_net]
  set patch_cells [list [list "${patch_prefix}_cell_1" $master [concat $pins [list $out_pin $new_net]]]]
  set patch_rewires {}
  foreach {load_inst load_pin} $loads {
    lappend patch_rewires [list $load_inst $load_pin $new_net]
  }
}

# ----------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------
# Every cell of the release stays where it is: only the patch's cells are
# placed, and only the nets that the patch touches lose their wires.
remove_fillers
global_route -start_incremental

set touched {}
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    lappend ::touched [$net getName]
  }
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "patch: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no instance $name"
  }
  return $inst
}

# Constant inputs get a tie cell of their own.
set tie_count 0
proc constant_net {value} {
  set master [[ord::get_db] findMaster [expr {$value eq "1'b1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
  set pin    [expr {$value eq "1'b1" ? "L_HI" : "L_LO"}]
  incr ::tie_count
  set inst [odb::dbInst_create [ord::get_db_block] $master patch_tie_$::tie_count]
  set net  [odb::dbNet_create [ord::get_db_block] patch_tie_net_$::tie_count]
  [$inst findITerm $pin] connect $net
  lappend ::new_insts $inst
  return $net
}

# ----------------------------------------------------------------------
# Cells without loads
# ----------------------------------------------------------------------
foreach name $patch_removed {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
}

set start_names {}
foreach inst [$block getInsts] {
  lappend start_names [$inst getName]
}
# The release's nets keep their drivers, buffers and sizes: the repairs
# below may only size and buffer the patch's own nets.
set old_nets {}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
    lappend old_nets [$net getName]
  }
}
set old_insts {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend old_insts $inst
    $inst setPlacementStatus LOCKED
  }
}

# ----------------------------------------------------------------------
# New logic
# ----------------------------------------------------------------------
set new_insts {}
foreach name $patch_nets {
  odb::dbNet_create $block $name
}
foreach cell $patch_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "patch: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
  foreach {pin net_name} $pins {
    if {$net_name in {1'b0 1'b1}} {
      set net [constant_net $net_name]
    } else {
      set net [find_net $net_name]
    }
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

# Names with bit selects keep the database's escaped brackets.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Registers whose flop kind changed in synthesis take their new names.
foreach rename $patch_renamed {
  lassign $rename old_name new_name
  [find_inst $old_name] rename [db_name $new_name]
}

set new_registers {}
foreach register $patch_registers {
  lassign $register name master_name pins clock_peers reset_peers
  set inst [odb::dbInst_create $block [$db findMaster $master_name] [db_name $name]]
  lappend new_insts $inst
  lappend new_registers [list $inst $clock_peers $reset_peers]
  foreach {pin net_name} $pins {
    set net [find_net $net_name]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

foreach rewire $patch_rewires {
  lassign $rewire name pin net_name
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: no pin $name/$pin"
  }
  touch [$iterm getNet]
  $iterm disconnect
  if {$net_name in {1'b0 1'b1}} {
    set net [constant_net $net_name]
  } else {
    set net [find_net $net_name]
  }
  $iterm connect $net
  touch $net
}

# Nets that lost every pin with their cells
set empty_nets 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr empty_nets
  }
}

# ----------------------------------------------------------------------
# First places
# ----------------------------------------------------------------------
# A new cell starts at the centre of the placed pins of its nets, three
# times over so that chains of new cells settle between their ends.
proc placed_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$other_inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

for {set round 0} {$round < 3} {incr round} {
  foreach inst $new_insts {
    set centre [placed_centre $inst]
    if {$centre ne {}} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}

# The release's cells and nets stay as they are in every repair from here
# on, that of the timing-driven placement included.
set old_names {}
foreach inst $old_insts {
  lappend old_names [$inst getName]
}
set_dont_touch [get_cells $old_names]
foreach name $old_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}

# The centres are only a start: the new cells then spread into the free
# sites around them by a global placement of their own, with the
# release's cells fixed, so that few of them land far from their nets.
global_placement -incremental -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# ----------------------------------------------------------------------
# Clock, reset and scan of the added registers
# ----------------------------------------------------------------------
# An added register takes the clock leaf and the reset net of the nearest
# register that shares its clock and reset in the new netlist, and joins
# the scan chain behind the nearest such register whose output feeds a
# scan input, so that it lies on the chain nearest to it.
proc nearest {inst names} {
  lassign [$inst getLocation] x y
  set ranked {}
  foreach name $names {
    set peer [[ord::get_db_block] findInst $name]
    if {$peer eq "NULL"} {
      continue
    }
    lassign [$peer getLocation] px py
    lappend ranked [list [expr {abs($px - $x) + abs($py - $y)}] $peer]
  }
  set result {}
  foreach item [lsort -integer -index 0 $ranked] {
    lappend result [lindex $item 1]
  }
  return $result
}

proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  return "NULL"
}

set chained 0
foreach item $new_registers {
  lassign $item inst clock_peers reset_peers
  set clock_ranked [nearest $inst $clock_peers]
  set reset_ranked [nearest $inst $reset_peers]
  if {[llength $clock_ranked] == 0 || [llength $reset_ranked] == 0} {
    error "patch: no placed peer of [$inst getName]"
  }
  set clock_peer [lindex $clock_ranked 0]
  foreach {pin peer} [list CLK $clock_peer SCE $clock_peer RESET_B [lindex $reset_ranked 0]] {
    set net [[$peer findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    touch $net
  }

  set joined 0
  foreach peer $clock_ranked {
    set peer_q [[$peer findITerm Q] getNet]
    if {$peer_q eq "NULL"} {
      continue
    }
    set next_scan [scan_load $peer_q]
    if {$next_scan eq "NULL"} {
      continue
    }
    set own_q [[$inst findITerm Q] getNet]
    $next_scan disconnect
    $next_scan connect $own_q
    [$inst findITerm SCD] connect $peer_q
    touch $peer_q
    touch $own_q
    puts "patch: [$inst getName] joins the scan chain after [$peer getName]"
    set joined 1
    incr chained
    break
  }
  if {!$joined} {
    error "patch: no scan chain position for [$inst getName]"
  }
}

puts [format "patch: %d cells removed, %d cells and %d registers added, %d registers renamed, %d endpoints rewired, %d ties, %d empty nets" \
        [llength $patch_removed] [llength $patch_cells] [llength $patch_registers] [llength $patch_renamed] \
        [llength $patch_rewires] $tie_count $empty_nets]

# ----------------------------------------------------------------------
# Legal places and repair of the new logic
# ----------------------------------------------------------------------
# The copied cells come at the sizes of synthesis and often far from
# their loads, so they are sized and buffered on placement estimates
# before any wire is drawn. The release's cells stay as they are.
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(ECO_PLACE_SLACK_MARGIN)
detailed_placement

# Nets whose pins the repair moved to its buffers
set start_cells [dict create]
foreach name $start_names {
  dict set start_cells $name 1
}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}

# The marks go before fill and routing, which connect and route the new
# cells' nets. The release's cells keep theirs.
foreach name $old_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
}

check_placement -verbose
filler_placement $::env(FILL_CELLS)
global_connect

# ----------------------------------------------------------------------
# Routes of the touched nets
# ----------------------------------------------------------------------
set touched_nets [lsort -unique $touched]
set rerouted 0
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "patch: [llength $touched_nets] nets touched, $rerouted of them lost their wires"
set touched_file [open $report_dir/touched_nets.txt w]
puts $touched_file [join $touched_nets \n]
close $touched_file
global_route -end_incremental

repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
global_connect

set_thread_count $::env(ROUTE_THREADS)
detailed_route {*}$route_layers -output_drc $report_dir/route_drc.rpt -verbose 1

# ----------------------------------------------------------------------
# Timing repair on the routes
# ----------------------------------------------------------------------
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_scene shift_slow
set_propagated_clock [all_clocks]
pad_net_loads
set_scene slow

# The routed repair works on the whole design, whose own margins are the
# release's, so it runs only when a path through the patch's cells misses
# the routed margins. Its own routing takes the top layer from the guides
# and may then route release nets anew, which the frozen check would show.
extract_corners {slow shift_slow} {fast shift_fast}
set patch_setup 1e9
set patch_hold  1e9
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    if {[string is double -strict $setup]} {
      set patch_setup [expr {min($patch_setup, $setup)}]
    }
    if {[string is double -strict $hold]} {
      set patch_hold [expr {min($patch_hold, $hold)}]
    }
  }
}
puts [format "patch: worst slack through the patch's cells, setup %.3f ns, hold %.3f ns" $patch_setup $patch_hold]
if {$patch_setup < $::env(ECO_SETUP_SLACK_MARGIN) || $patch_hold < $::env(HOLD_SLACK_MARGIN)} {
  source $::env(ROUTE_REPAIR_TCL)
  repair_on_routes [list -ext_model_file $rc_rules(slow)] $::env(ECO_SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN) \
    $report_dir/route_drc.rpt 1
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
  global_connect
  detailed_route {*}$route_layers -output_drc $report_dir/route_drc.rpt -verbose 1
} else {
  puts "patch: the routes are not repaired"
}
set_thread_count $::env(STAGE_THREADS)
check_placement -verbose

foreach obstruction $bus_plan_obstructions {
  odb::dbObstruction_destroy $obstruction
}
unset_dont_touch [get_cells $old_names]
foreach inst $old_insts {
  $inst setPlacementStatus PLACED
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

extract_corners {slow shift_slow} {fast shift_fast}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  -corner slow > $report_dir/timing_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast > $report_dir/timing_hold.rpt
report_worst_slack -max >  $report_dir/slack.rpt
report_worst_slack -min >> $report_dir/slack.rpt
report_tns >> $report_dir/slack.rpt
report_tns -min >> $report_dir/slack.rpt
