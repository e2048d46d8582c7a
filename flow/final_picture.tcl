# ----------------------------------------------------------------------
# final_picture.tcl  Picture of the routed layout
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_INPUT)

# Fillers and the supply nets are hidden so that the macros and the
# signal routing show.
set options {}
foreach net_type {Power Ground} {
  lappend options -display_option [list Nets/$net_type false]
}
lappend options -display_option [list Instances/Physical/Fill\ cell false]
save_image -width 1600 {*}$options $::env(STAGE_DIR)/layout_routed.png
