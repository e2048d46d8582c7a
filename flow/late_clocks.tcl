# ----------------------------------------------------------------------
# late_clocks.tcl  Later clocks for registers that end long paths
# ----------------------------------------------------------------------
# Sourced by cts.tcl once the trees are built, with core_mean and the
# arrival procedures of that script in scope.

# Registers that end long paths but start only short ones can have their
# clock moved a set time after the core registers' mean arrival, one delay
# buffer at a time on each leaf net. The groups are the region-table input
# registers (found from the macros' inputs, TABLE_CLOCK_SKEW, left alone
# at 0), and the registers that LATE_CLOCK_GROUPS names as PATTERN=SKEW
# terms. None of them is on a port path, so the port skew limit does not
# bind them. Since the labeler's column station, no group is set.
proc delay_clocks {name registers skew} {
  global core_mean
  set clock_pins {}
  foreach register $registers {
    lappend clock_pins {*}[get_pins -of_objects [get_cells $register] -filter "is_register_clock == 1"]
  }
  set target [expr {$core_mean + $skew}]
  set leaf_pins [dict create]
  foreach pin $clock_pins {
    dict lappend leaf_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }

  # Every leaf net still early takes one more buffer a round, so that the
  # timing is updated once a round and not once a net.
  set buffers {}
  for {set round 1} {1} {incr round} {
    estimate_parasitics -placement
    set early {}
    dict for {net pins} $leaf_pins {
      if {[tcl::mathfunc::min {*}[arrival_times $pins]] < $target} {
        lappend early $net
      }
    }
    if {[llength $early] == 0} {
      break
    }
    if {$round > 12} {
      error "$name: registers on [lindex $early 0] still early after 12 clock delay buffers"
    }
    foreach net $early {
      set pins [dict get $leaf_pins $net]
      lassign [pin_location [lindex $pins 0]] x y
      set buffer [insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -load_pins $pins \
                    -location [list $x $y] -buffer_name late_clkdelay]
      lappend buffers [get_cells [get_full_name $buffer]]
    }
  }
  if {[llength $buffers] > 0} {
    set_dont_touch $buffers
  }
  puts [format "%s: %d registers on %d leaf nets, %d delay buffers, earliest %.3f ns for %.3f ns" \
          $name [llength $registers] [dict size $leaf_pins] [llength $buffers] \
          [tcl::mathfunc::min {*}[arrival_times $clock_pins]] $target]
}

# Region-table input registers
set table_registers {}
foreach memory [get_cells -hierarchical *u_rt_*.u_mem] {
  set inputs [get_pins -of_objects $memory -filter "direction == input && is_clock == 0"]
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
    if {[get_property $cell is_sequential]} {
      lappend table_registers [get_full_name $cell]
    }
  }
}
set table_registers [lsort -unique $table_registers]
if {[llength $table_registers] == 0} {
  error "region table: no input registers found"
}
if {$::env(TABLE_CLOCK_SKEW) > 0} {
  delay_clocks "region table" $table_registers $::env(TABLE_CLOCK_SKEW)
}

# Named groups
foreach term $::env(LATE_CLOCK_GROUPS) {
  lassign [split $term =] pattern skew
  set registers {}
  foreach cell [get_cells -hierarchical $pattern -filter "is_sequential == 1"] {
    lappend registers [get_full_name $cell]
  }
  if {[llength $registers] == 0} {
    error "late clocks: no register matches $pattern"
  }
  delay_clocks $pattern $registers $skew
}
