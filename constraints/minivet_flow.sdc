# ----------------------------------------------------------------------
# minivet_flow.sdc  Layout constraints with the scan enable free
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] minivet_func.sdc]

# ----------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------
# Placement and repair leave scan_en free, so that the paths into the
# scan inputs get setup and hold repair at the functional period. Sign-off
# holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

# The tester changes scan_en between 5 and 15 ns after a shift clock edge
# and holds it through each shift or capture sequence, so it must settle at
# every scan register within one 40 ns shift period. Timed at the 10 ns
# functional period, the repair had built a 2,318-buffer tree for it.
set_input_delay -clock clk -min  5.0 [get_ports scan_en]
set_input_delay -clock clk -max 15.0 [get_ports scan_en]
set_max_delay 40.0 -from [get_ports scan_en]
