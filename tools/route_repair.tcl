# ----------------------------------------------------------------------
# route_repair.tcl  Timing repair on extracted routes
# ----------------------------------------------------------------------

# With the default price the repair on extracted routes stopped at -1.09 ns
# (RSZ-9933, room not short). A higher price of area for period lets it size
# up the weak drivers of the long nets into the region table.
set_opt_config -area_per_period 20

# The repair's own slew and load rounds stopped the router with an internal
# error on one netlist, so those limits are left to the repair on global
# routes.
proc repair_on_routes {extract_args hold_margin drc_report} {
  repair_routed_timing -extract_args $extract_args -hold_margin $hold_margin \
    -skip_design -route_args [list -output_drc $drc_report]
}
