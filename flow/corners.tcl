# ----------------------------------------------------------------------
# corners.tcl  Kit views at the slow and fast corners
# ----------------------------------------------------------------------

set_thread_count $::env(STAGE_THREADS)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
