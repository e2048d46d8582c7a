# ----------------------------------------------------------------------
# route_repair.tcl  Timing repair on extracted routes
# ----------------------------------------------------------------------

# The routing stage repairs slew and load on the extracted wire as well,
# since detailed routes can exceed what the repair on global routes
# allowed for. It does so in one round of its own: in later rounds, after
# a round had been undone, the slew and load repair stopped the layout
# tool with an internal error (buf/sites.rs) on two of three netlists.
# The routed repair stage leaves them out.
proc repair_on_routes {extract_args setup_margin hold_margin drc_report {design_round 1}} {
  if {$design_round} {
    repair_routed_timing -rounds 1 -extract_args $extract_args -setup_margin $setup_margin \
      -hold_margin $hold_margin -route_args [list -output_drc $drc_report]
  }
  # Later rounds keep any gain, and a narrow miss at the end has its late
  # nets that go round shortened.
  repair_routed_timing -all_gains -extract_args $extract_args -setup_margin $setup_margin -hold_margin $hold_margin \
    -skip_design -route_args [list -output_drc $drc_report]
}
