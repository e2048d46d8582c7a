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
set_input_delay -clock clk -min 0.0 [get_ports scan_en]
set_input_delay -clock clk -max 5.0 [get_ports scan_en]
