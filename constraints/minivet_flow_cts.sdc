# ----------------------------------------------------------------------
# minivet_flow_cts.sdc  Layout constraints after the clock tree
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] minivet_flow.sdc]
