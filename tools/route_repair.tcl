# ----------------------------------------------------------------------
# route_repair.tcl  Timing repair on extracted routes
# ----------------------------------------------------------------------

# The routing stage repairs slew and load on the extracted wire as well,
# since detailed routes can exceed what the repair on global routes
# allowed for. The routed repair stage leaves them out: its later rounds
# stopped the layout tool with an internal error (buf/sites.rs) on one
# netlist, and they find nothing once the routing stage has mended them.
proc repair_on_routes {extract_args setup_margin hold_margin drc_report {design_rounds 1}} {
  set design_args {}
  if {!$design_rounds} {
    set design_args -skip_design
  }
  repair_routed_timing -extract_args $extract_args -setup_margin $setup_margin -hold_margin $hold_margin \
    {*}$design_args -route_args [list -output_drc $drc_report]
}
