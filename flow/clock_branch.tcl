# ----------------------------------------------------------------------
# clock_branch.tcl  Clock branches laid from the clk pad
# ----------------------------------------------------------------------

# Point of the core area nearest to an instance, 10 um inside its edge
proc core_point_near {inst_name} {
  set core  [[ord::get_db_block] getCoreArea]
  set inset [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set box   [[[ord::get_db_block] findInst $inst_name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  return [list $x $y]
}

# One buffer every 600 um at most, laid back from the load to the clk pad.
# The branch runs along the core edge first and then straight to the load,
# so that its buffers stay off the macro field. The load pin is moved to
# the source net first.
proc clock_branch {load_pin load_x load_y buffer_name source_net} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set inst  [$block findInst [get_full_name [get_cells -of_objects $load_pin]]]
  set iterm [$inst findITerm [get_property $load_pin name]]
  $iterm disconnect
  $iterm connect [$block findNet $source_net]

  lassign [core_point_near u_pad_clk.u_pad] pad_x pad_y
  set length [expr {(abs($load_x - $pad_x) + abs($load_y - $pad_y)) / double($dbu)}]
  set steps  [expr {max(1, int(ceil($length / 600.0)))}]
  set run_x  [expr {abs($load_x - $pad_x)}]
  set run_y  [expr {abs($load_y - $pad_y)}]
  set sign_x [expr {$load_x >= $pad_x ? 1 : -1}]
  set sign_y [expr {$load_y >= $pad_y ? 1 : -1}]
  set buffers {}
  for {set step $steps} {$step >= 0} {incr step -1} {
    set along [expr {double($step) / $steps * ($run_x + $run_y)}]
    if {$along <= $run_x} {
      set x [expr {($pad_x + $sign_x * $along) / double($dbu)}]
      set y [expr {$pad_y / double($dbu)}]
    } else {
      set x [expr {$load_x / double($dbu)}]
      set y [expr {($pad_y + $sign_y * ($along - $run_x)) / double($dbu)}]
    }
    set buffer [insert_buffer -buffer_cell $::env(CTS_ROOT_BUF) -load_pins $load_pin \
                  -location [list $x $y] -buffer_name $buffer_name]
    set buffer [get_cells [get_full_name $buffer]]
    lappend buffers $buffer
    set load_pin [get_pins -of_objects $buffer -filter "direction == input"]
  }
  set_dont_touch $buffers
  puts [format "clock branch %s: %d buffers over %.0f um" $buffer_name [llength $buffers] $length]
  return $buffers
}

# Rising arrival at a pin at the slow corner, mean of early and late, in
# whichever clock reaches it first
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}
