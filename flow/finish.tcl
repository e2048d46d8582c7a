# ----------------------------------------------------------------------
# finish.tcl  Final database and DEF from the routed design
# ----------------------------------------------------------------------

set_thread_count $::env(STAGE_THREADS)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_db $::env(STAGE_INPUT)

# Fillers, diodes and repair buffers of the last stages join the grid.
global_connect

# The supplies' TopMetal2 lines keep the kit's wide-line space.
source [file join [file dirname [info script]] top_metal2_gap.tcl]
widen_top_metal2_gap [ord::microns_to_dbu $::env(TOP_SUPPLY_SPACING)]

# ----------------------------------------------------------------------
# Signal port pins
# ----------------------------------------------------------------------
# The bond pads take their port pins on TopMetal2, which carries power
# only. Every signal port pin moves down to the top signal layer, where
# the bond pad has the same square.
set block     [ord::get_db_block]
set top_layer [[$block getTech] findLayer $::env(MAX_ROUTING_LAYER)]
set moved 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[llength $boxes] == 0} {
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus $status
    foreach box $boxes {
      odb::dbBox_create $bpin $top_layer {*}$box
    }
    incr moved
  }
}
puts "finish: $moved signal port pins moved to $::env(MAX_ROUTING_LAYER)"

write_db  $::env(STAGE_DIR)/$::env(DESIGN_TOP).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN_TOP).def
write_verilog $::env(STAGE_DIR)/$::env(DESIGN_TOP).v
