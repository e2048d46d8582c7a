# ----------------------------------------------------------------------
# pdn.tcl  Core ring, straps, rails and macro grids
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(STAGE_INPUT)

# ----------------------------------------------------------------------
# Global connections
# ----------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------
define_pdn_grid -name core_grid -voltage_domains CORE

add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths $::env(RING_WIDTH) -spacings $::env(RING_SPACING) \
  -core_offsets $::env(RING_OFFSET) -connect_to_pads

add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins \
  -extend_to_core_ring

# TopMetal1 carries signals in the tracks between its straps, so they are
# kept narrow on that layer and wide on TopMetal2, which carries power only.
add_pdn_stripe -grid core_grid -layer TopMetal1 \
  -width $::env(STRAP_WIDTH) -spacing $::env(STRAP_WIDTH) \
  -pitch $::env(STRAP_PITCH) -offset [expr {$::env(STRAP_PITCH) / 4.0}] \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 \
  -width [expr {2 * $::env(STRAP_WIDTH)}] -spacing $::env(STRAP_WIDTH) \
  -pitch $::env(STRAP_PITCH) -offset [expr {$::env(STRAP_PITCH) / 4.0}] \
  -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------
# The supply pins of the memories are Metal4 bars, short ones along the pin
# edge and full-height ones in the middle. Metal5 straps at a pitch well
# under the 47 um bar length cross every bar in either orientation.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
  -cells $::env(MACRO_NAMES) -orient {R0 MX} \
  -halo $::env(MACRO_HALO) -grid_over_boundary

add_pdn_stripe -grid sram_grid -layer Metal5 \
  -width $::env(MACRO_STRAP_WIDTH) -spacing $::env(MACRO_STRAP_WIDTH) \
  -pitch $::env(MACRO_STRAP_PITCH) -offset $::env(MACRO_STRAP_WIDTH)

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

write_db  $::env(STAGE_DIR)/$::env(DESIGN_TOP).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN_TOP).def

# ----------------------------------------------------------------------
# Grid checks
# ----------------------------------------------------------------------
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning \
    -error_file $::env(STAGE_DIR)/grid_$net.rpt
}
