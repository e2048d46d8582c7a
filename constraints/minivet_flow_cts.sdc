# ----------------------------------------------------------------------
# minivet_flow_cts.sdc  Layout constraints after the clock tree
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] minivet_flow.sdc]

# ----------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------
# scan_en is held for the whole of a shift or capture sequence, so it gets
# no part of the cycle. With the 5 ns of placement on every scan-enable pin,
# hold repair after the tree chased 8,186 pins that no test ever times.
set_input_delay -clock clk -min 0.0 [get_ports scan_en]
set_input_delay -clock clk -max 0.0 [get_ports scan_en]
