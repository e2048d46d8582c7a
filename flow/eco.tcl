# ----------------------------------------------------------------------
# eco.tcl  Antenna and wiring repair on the routed database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

read_db $::env(STAGE_INPUT)
set_mode func
set ::clock_tree_built 1
read_sdc $::env(POST_CTS_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(SYNTH_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set report_dir $::env(STAGE_DIR)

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
set_thread_count $::env(STAGE_THREADS)
check_placement -verbose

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

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  -corner slow > $report_dir/timing_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast > $report_dir/timing_hold.rpt
report_worst_slack -max >  $report_dir/slack.rpt
report_worst_slack -min >> $report_dir/slack.rpt
report_tns >> $report_dir/slack.rpt
report_tns -min >> $report_dir/slack.rpt
