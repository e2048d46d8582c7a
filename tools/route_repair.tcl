# ----------------------------------------------------------------------
# route_repair.tcl  Repair settings on extracted routes
# ----------------------------------------------------------------------

# With the default price the repair on extracted routes stopped at -1.09 ns
# (RSZ-9933, room not short). A higher price of area for period lets it size
# up the weak drivers of the long nets into the region table.
set_opt_config -area_per_period 20
