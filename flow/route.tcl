# ----------------------------------------------------------------------
# route.tcl  Global route, antenna repair, detailed route, fillers
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

read_db $::env(STAGE_INPUT)

# The functional constraints get a named mode, because the first mode read
# by name would replace an unnamed one and drop its constraints.
set_mode func
set ::clock_tree_built 1
read_sdc $::env(POST_CTS_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] rc_corners.tcl]
set_dont_use $::env(SYNTH_DONT_USE)
source $::env(REPAIR_SETTINGS_TCL)

set report_dir $::env(STAGE_DIR)

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------
# Signals use Metal2 to Metal5 and the TopMetal1 tracks between the grid's
# straps, which the router sees as obstructions. Metal2 and Metal3 keep
# spare room for the pin access of the dense rows.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)

# ----------------------------------------------------------------------
# Bus plan: no TopMetal1 in the channels and strips
# ----------------------------------------------------------------------
# The bus plan keeps TopMetal1 for the crossings over the macros and the
# bands between them, so TopMetal1 is obstructed over the channels and
# strips, where Metal2 and Metal4 carry the north-south runs. A capacity
# adjustment alone left 15 mm of TopMetal1 there as accepted overflow. The
# obstructions are taken out again before the database is written.
source [file join [file dirname [info script]] channel_obstructions.tcl]

# ----------------------------------------------------------------------
# Bus plan: buses without a crossing kept off the macros
# ----------------------------------------------------------------------
# The nets of these buses are traced on the placed netlist and held below
# the macros' blocked layers, so that a net whose logic the placer left
# beyond a macro goes round it. New buffers on such a net keep its range.
write_def $report_dir/bus_nets.def
puts [exec -ignorestderr python3 [file join [file dirname [info script]] .. scripts check_bus_plan.py] \
        --def $report_dir/bus_nets.def --nets $report_dir/bus_nets.txt]
file delete $report_dir/bus_nets.def
source $::env(NET_LAYERS_TCL)
bind_net_layers $report_dir/bus_nets.txt $::env(MIN_ROUTING_LAYER)

global_route -congestion_report_file $report_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max >  $report_dir/slack_groute.rpt
report_worst_slack -min >> $report_dir/slack_groute.rpt

# ----------------------------------------------------------------------
# Timing repair on global routes
# ----------------------------------------------------------------------
# The routes take most of the hold margin that the memory inputs had after
# the tree, so hold is repaired again with the same extra margin on the
# memory clock pins.
set sram_clock_pins [get_pins *.u_mem/*_CLK]
set_clock_uncertainty -hold [expr {0.05 + $::env(SRAM_HOLD_MARGIN)}] $sram_clock_pins

global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------
# Shift mode hold
# ----------------------------------------------------------------------
# In scan shift the clock muxes put clk on every register, so the pointer
# synchronizers and the other crossings become one-clock paths between the
# core tree and the pixel and SPI trees, which start far from the clk pad.
# Their hold is repaired with the shift constraints loaded as a second
# mode, after the functional repair. The later repairs keep both modes.
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_scene shift_slow
set_propagated_clock [all_clocks]
pad_net_loads
set_scene slow

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max >> $report_dir/slack_groute.rpt
report_worst_slack -min >> $report_dir/slack_groute.rpt

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------
global_route -start_incremental
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

write_db $report_dir/$::env(DESIGN_TOP)_groute.odb

# ----------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------
# Plain fill cells only, because the decap cells break Metal1 spacing
# (M1.b) beside some neighbours. They go in before detailed routing,
# where they route clean.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# ----------------------------------------------------------------------
# Timing repair on extracted routes
# ----------------------------------------------------------------------
# The repair extracts once for both corners, with the slow corner's rules,
# where setup is closed. Hold at the fast corner then reads within 0.05 ns
# of its own rules on the paths that decide it.
set extract_args [list -ext_model_file $rc_rules(slow)]
source $::env(ROUTE_REPAIR_TCL)
repair_on_routes $extract_args $::env(SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN) $report_dir/route_drc.rpt
set_thread_count $::env(STAGE_THREADS)

# The reports show the plain hold check at the memories.
unset_clock_uncertainty -hold $sram_clock_pins

# Bus plan obstructions out
foreach obstruction $bus_plan_obstructions {
  odb::dbObstruction_destroy $obstruction
}

write_db  $report_dir/$::env(DESIGN_TOP).odb
write_def $report_dir/$::env(DESIGN_TOP).def

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
set wiring_faults [check_wiring]
set antenna_faults [check_antennas]
set drc_file [open $report_dir/route_checks.rpt w]
puts $drc_file "wiring faults  $wiring_faults"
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
report_checks -path_delay max -corner slow -format slack_only >  $report_dir/slack_groups.rpt
report_checks -path_delay min -corner fast -format slack_only >> $report_dir/slack_groups.rpt
