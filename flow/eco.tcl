# ----------------------------------------------------------------------
# eco.tcl  Antenna and wiring repair on the routed database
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

set report_dir $::env(STAGE_DIR)

# ----------------------------------------------------------------------
# Bus plan obstructions and net layers
# ----------------------------------------------------------------------
# The routing stage takes its TopMetal1 obstructions out before it writes
# the database, so the stage puts them back until its own repair is done.
# The layer ranges of the buses without a crossing are bound again on the
# routed netlist, whose repair buffers are not in the placed one.
source [file join [file dirname [info script]] channel_obstructions.tcl]

write_def $report_dir/bus_nets.def
puts [exec -ignorestderr python3 [file join [file dirname [info script]] .. scripts check_bus_plan.py] \
        --def $report_dir/bus_nets.def --nets $report_dir/bus_nets.txt]
file delete $report_dir/bus_nets.def
source $::env(NET_LAYERS_TCL)
bind_net_layers $report_dir/bus_nets.txt $::env(MIN_ROUTING_LAYER)

# ----------------------------------------------------------------------
# Clock mux inputs of scan shift
# ----------------------------------------------------------------------
# In scan shift the pixel and record muxes pass clk, and the trees behind
# them take 1.7 to 1.9 ns, so with the mux input on a leaf of the core tree
# their registers end that much after the core registers, over the port
# skew limit. A mux whose registers end later than the core registers by
# more than CLOCK_MUX_SLACK takes clk from a branch of its own, which starts
# at the frame_irq branch's buffer beside the clk pad. The branch ends in a
# delay cell, so that its registers still come a little after the core
# registers, as the hold of the shift crossings from them wants. Without it
# the pixel pointer crossings missed hold by 0.012 ns at the fast corner.
#
# The branches are added on the routed layout, so that the functional trees
# and their timing stay as routed. Only the new cells are placed, and only
# the nets that they touch are routed again.
source [file join [file dirname [info script]] clock_branch.tcl]
extract_corners

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set pad_net   [get_nets -of_objects [get_pins u_pad_clk.u_pad/p2c]]
set core_pins {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock == 1"] {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    lappend core_pins [expr {($early + $late) / 2.0}]
  }
}
set core_mean [expr {[tcl::mathop::+ {*}$core_pins] / double([llength $core_pins])}]
puts [format "core registers: %d, mean arrival %.3f ns" [llength $core_pins] $core_mean]

set branch_source ""
foreach buffer [get_cells irq_clkbuf*] {
  set input [get_pins -of_objects $buffer -filter "direction == input"]
  if {[get_full_name [get_nets -of_objects $input]] eq [get_full_name $pad_net]} {
    set branch_source [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
  }
}

set moves {}
foreach mux [get_cells -hierarchical *.u_cell -filter "ref_name == $::env(CLOCK_MUX_CELL)"] {
  set shift_pin [get_pins [get_full_name $mux]/A1]
  set out_pin   [get_pins [get_full_name $mux]/X]
  set registers [get_pins -quiet [get_fanout -from $out_pin -endpoints_only] -filter "is_register_clock == 1"]
  set clocks    {}
  foreach clock [get_property $shift_pin clocks] {
    lappend clocks [get_full_name $clock]
  }
  if {[llength $registers] == 0 || "clk" ni $clocks} {
    continue
  }
  set times {}
  foreach pin $registers {
    lappend times [clock_arrival $pin]
  }
  set tree_delay [expr {[tcl::mathop::+ {*}$times] / double([llength $times]) \
                        - [clock_arrival [get_pins [get_full_name $mux]/A0]]}]
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $shift_pin]
  regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late
  set late [expr {($early + $late) / 2.0 + $tree_delay - $core_mean}]
  puts [format "clock mux %s: tree %.3f ns, %d registers %.3f ns after the core registers in shift" \
          [get_full_name $mux] $tree_delay [llength $registers] $late]
  if {$late > $::env(CLOCK_MUX_SLACK)} {
    lappend moves [list $mux [get_full_name [get_nets -of_objects $shift_pin]]]
  }
}

if {[llength $moves] > 0} {
  if {$branch_source eq ""} {
    error "no frame_irq branch buffer on the clk pad net"
  }
  remove_fillers
  global_route -start_incremental

  set old_insts {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend old_insts $inst
      $inst setPlacementStatus LOCKED
    }
  }
  set touched [list $branch_source]
  foreach move $moves {
    lassign $move mux old_net
    lassign [[$block findInst [get_full_name $mux]] getLocation] mux_x mux_y
    clock_branch [get_pins [get_full_name $mux]/A1] $mux_x $mux_y shift_clkbuf $branch_source
    set delay [insert_buffer -buffer_cell $::env(CLOCK_MUX_DELAY_CELL) -load_pins [get_pins [get_full_name $mux]/A1] \
                 -location [list [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu)}]] \
                 -buffer_name shift_clkdelay]
    set_dont_touch [get_cells [get_full_name $delay]]
    lappend touched $old_net
  }
  detailed_placement
  foreach inst $old_insts {
    $inst setPlacementStatus PLACED
  }
  filler_placement $::env(FILL_CELLS)
  global_connect

  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  check_placement -verbose
}

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------
# The repair on extracted routes mends antennas only after a round of its
# own. When setup is met without one, the wires of the last detailed route
# keep their antenna faults, so they are repaired here on the routes.
set antenna_before [check_antennas]
puts "antenna nets before repair: $antenna_before"
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
global_connect

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# ----------------------------------------------------------------------
# Second pass
# ----------------------------------------------------------------------
# The nets named in the router's report lose their wires and are routed
# again from their guides, together with the antennas still open. A
# same-net spacing fault on the top routing layer, between two vias that
# stand diagonally close, came back at the same place in every round, so a
# fault on that layer also gets an obstruction around it for this pass.
# No cell pin lies on that layer, so the obstruction blocks no pin access.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set drc_report [open $report_dir/route_drc.rpt]
set drc_text   [read $drc_report]
close $drc_report
set drc_nets [lsort -unique [regexp -all -inline {net:\S+} $drc_text]]
foreach name $drc_nets {
  set net [$block findNet [string range $name 4 end]]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets routed again: [llength $drc_nets]"

set top_layer    [[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)]
set obstructions {}
set margin       [expr {$::env(ECO_FAULT_MARGIN) * $dbu}]
foreach {-> x1 y1 x2 y2 layer} [regexp -all -inline \
    {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\) on Layer (\S+)} $drc_text] {
  if {$layer ne $::env(MAX_ROUTING_LAYER)} {
    continue
  }
  lappend obstructions [odb::dbObstruction_create $block $top_layer \
    [expr {round($x1 * $dbu - $margin)}] [expr {round($y1 * $dbu - $margin)}] \
    [expr {round($x2 * $dbu + $margin)}] [expr {round($y2 * $dbu + $margin)}]]
}
puts "obstructions on $::env(MAX_ROUTING_LAYER): [llength $obstructions]"

repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
global_connect
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# ----------------------------------------------------------------------
# Hold after the shift branches
# ----------------------------------------------------------------------
# The branches move the registers behind the clock muxes in scan shift
# alone, so hold is repaired once more on the extracted routes with the
# shift constraints loaded as a second mode.
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_scene shift_slow
set_propagated_clock [all_clocks]
pad_net_loads
set_scene slow

source $::env(ROUTE_REPAIR_TCL)
repair_on_routes [list -ext_model_file $rc_rules(slow)] $::env(ECO_SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN) \
  $report_dir/route_drc.rpt 0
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

extract_corners {slow shift_slow} {fast shift_fast}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  -corner slow > $report_dir/timing_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast > $report_dir/timing_hold.rpt
report_worst_slack -max >  $report_dir/slack.rpt
report_worst_slack -min >> $report_dir/slack.rpt
report_tns >> $report_dir/slack.rpt
report_tns -min >> $report_dir/slack.rpt
