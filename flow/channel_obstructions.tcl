# ----------------------------------------------------------------------
# channel_obstructions.tcl  TopMetal1 kept out of channels and strips
# ----------------------------------------------------------------------

# Each area of the floorplan is obstructed on TopMetal1 less a landing
# band of TOPMETAL_LANDING along its edges, where a crossing over a macro
# comes down. The halo alone was too narrow, because the macro's pin
# access takes it, and one table net was sent 780 um round channel B.
# The bus plan check counts TopMetal1 in the band as part of a crossing.
# The result is the list bus_plan_obstructions.
source [file join [file dirname [info script]] floorplan_areas.tcl]

set top_metal [[ord::get_db_tech] findLayer TopMetal1]
set landing   [expr {round(($::env(TOPMETAL_LANDING) - $::env(MACRO_HALO)) * $dbu)}]
set bus_plan_obstructions {}
dict for {name box} $areas {
  lassign $box x0 y0 x1 y1
  lappend bus_plan_obstructions [odb::dbObstruction_create $block $top_metal \
    [expr {$x0 + $landing}] [expr {$y0 + $landing}] [expr {$x1 - $landing}] [expr {$y1 - $landing}]]
}
