# ----------------------------------------------------------------------
# write_netlist.tcl  Logical netlist of a stage database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(STAGE_INPUT)

# Physical-only cells
# Bond pads, pad-ring fillers and corners, and core fill have no function,
# so they are left out of the netlist that the checks simulate and prove.
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {COVER PAD_SPACER CORE_SPACER}} {
      lappend physical_masters [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_masters $::env(NETLIST_OUTPUT)
