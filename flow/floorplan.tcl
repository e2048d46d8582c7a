# ----------------------------------------------------------------------
# floorplan.tcl  Outline, pad ring, macro field and keep-outs
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------
# The pad row starts behind the seal ring and the bond pads, and the core
# ring sits in the space between the pad row and the core.
set core_margin [expr {$::env(SEAL_MARGIN) + $::env(BONDPAD_DEPTH) \
                       + $::env(PAD_DEPTH) + $::env(CORE_RING_SPACE)}]
set die_edge    [expr {$::env(CORE_EDGE) + 2 * $core_margin}]
set core_top    [expr {$core_margin + $::env(CORE_EDGE)}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  [list 0 0 $die_edge $die_edge] \
  -core_area [list $core_margin $core_margin $core_top $core_top]

# ----------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------
# The kit's own tracks miss the cell pins, so the lower layers follow the
# site width (0.48 um) and a ninth of the row height (0.42 um).
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ----------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------
# The pads join their supply nets before they abut, or the abutment makes
# ring nets of its own that no grid reaches.
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# The generated file makes the pad rows behind the seal ring and the bond
# pads, places the pads, corners, fillers and bond pads, and joins the
# pads by abutment.
source $::env(PAD_TCL)

# ----------------------------------------------------------------------
# Macro field
# ----------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_h  [expr {[$core dy] / double($dbu)}]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] \
               [expr {[$master getHeight] / double($dbu)}]]
}
lassign [master_size RM_IHPSG13_2P_1024x32_c2_bm_bist] lb_w lb_h
lassign [master_size RM_IHPSG13_1P_256x64_c2_bm_bist]  rt_w rt_h

# Columns, west to east
set x_column_a [expr {$::env(WEST_STRIP)}]
set x_column_b [expr {$x_column_a + $lb_w + $::env(COLUMN_GAP)}]
set x_column_e [expr {$x_column_b + $lb_w + $::env(ADDER_COLUMN)}]

# Macro rows, south to north. The rows pair up around channels 1 and 2
# (A and B in the east column), and a macro in R0 has its pins on its
# bottom edge, in MX on its top edge, so every pin row faces a channel.
set y_row_4 $::env(SOUTH_STRIP)
set y_row_3 [expr {$y_row_4 + $lb_h + $::env(CHANNEL_HEIGHT)}]
set y_row_1 [expr {$core_h - $::env(SOUTH_STRIP) - $lb_h}]
set y_row_2 [expr {$y_row_1 - $::env(CHANNEL_HEIGHT) - $lb_h}]
set y_rt_1  [expr {$y_row_4 + $lb_h - $rt_h}]

set macro_plan [list \
  u_lb_0      $x_column_a $y_row_1 R0 \
  u_lb_1      $x_column_b $y_row_1 R0 \
  u_lb_2      $x_column_a $y_row_2 MX \
  u_lb_3      $x_column_b $y_row_2 MX \
  u_lb_4      $x_column_a $y_row_3 R0 \
  u_lb_5      $x_column_b $y_row_3 R0 \
  u_lb_6      $x_column_a $y_row_4 MX \
  u_lb_7      $x_column_b $y_row_4 MX \
  u_resp_even $x_column_e $y_row_1 R0 \
  u_resp_odd  $x_column_e $y_row_2 MX \
  u_rt_0      $x_column_e $y_row_3 R0 \
  u_rt_1      $x_column_e $y_rt_1  MX]

proc find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $name: [llength $found] instances match"
  }
  return [lindex $found 0]
}

# Macros stand on the site grid so that their Metal2 pins meet the tracks.
set site_w 0.48
set row_h  3.78
foreach {name x y orient} $macro_plan {
  set inst [find_macro $name]
  set x [expr {$core_x0 + $site_w * round($x / $site_w)}]
  set y [expr {$core_y0 + $row_h * round($y / $row_h)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Only R0 and MX keep every pin row facing its channel, although the
# macro views allow more.
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macro_count
  if {[$inst getOrient] ni {R0 MX}} {
    error "macro [$inst getName] has orientation [$inst getOrient]"
  }
  if {![$inst isPlaced]} {
    error "macro [$inst getName] is not placed"
  }
}
if {$macro_count != [llength $macro_plan] / 4} {
  error "$macro_count macros in the netlist, [expr {[llength $macro_plan] / 4}] planned"
}

# ----------------------------------------------------------------------
# Halos and keep-outs
# ----------------------------------------------------------------------
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# No pin faces the slot between the two line-buffer columns or the gap
# between their middle rows, so cells are kept out of both.
set slot_x0 [expr {$core_x0 + $x_column_a + $lb_w}]
set slot_x1 [expr {$core_x0 + $x_column_b}]
foreach y [list $y_row_1 $y_row_2 $y_row_3 $y_row_4] {
  create_blockage -region [list $slot_x0 [expr {$core_y0 + $y}] \
                                $slot_x1 [expr {$core_y0 + $y + $lb_h}]]
}
create_blockage -region [list [expr {$core_x0 + $x_column_a}] \
                              [expr {$core_y0 + $y_row_3 + $lb_h}] \
                              [expr {$core_x0 + $x_column_b + $lb_w}] \
                              [expr {$core_y0 + $y_row_2}]]

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------
# The swap must come before the power grid, which it cannot run after.
if {$::env(SCAN_SWAP_TCL) ne ""} {
  source $::env(SCAN_SWAP_TCL)
}

write_db  $::env(STAGE_DIR)/$::env(DESIGN_TOP).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN_TOP).def
