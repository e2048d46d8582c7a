# ----------------------------------------------------------------------
# picture.tcl  Picture of the placed layout
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_INPUT)

# The supply nets are hidden so that cells and macros show.
set options {}
foreach net_type {Power Ground} {
  lappend options -display_option [list Nets/$net_type false]
}
file mkdir $::env(STAGE_DIR)
save_image -width 1200 {*}$options $::env(STAGE_DIR)/layout_placed.png
