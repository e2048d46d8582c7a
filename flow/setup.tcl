# ----------------------------------------------------------------------
# setup.tcl  Kit views and libraries for every stage
# ----------------------------------------------------------------------

set_thread_count $::env(FLOW_THREADS)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
