# ----------------------------------------------------------------------
# repair_settings.tcl  Effort and area price of the layout tool's repairs
# ----------------------------------------------------------------------

# The flow settings give the prices and their reasons.
set_opt_config -area_per_period $::env(REPAIR_AREA_PER_PERIOD)
set_effort $::env(REPAIR_EFFORT)
