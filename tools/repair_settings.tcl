# ----------------------------------------------------------------------
# repair_settings.tcl  Effort and area price of the layout tool's repairs
# ----------------------------------------------------------------------

# The core has more than twice the cells' area free, so area is cheap
# against period in every repair.
set_opt_config -area_per_period $::env(REPAIR_AREA_PER_PERIOD)
set_effort $::env(REPAIR_EFFORT)

# Long late nets are given wider spacing, which lowers their capacitance.
set_opt_config -wide_late_nets $::env(REPAIR_WIDE_LATE_NETS)
