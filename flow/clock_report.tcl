# ----------------------------------------------------------------------
# clock_report.tcl  Clock arrival at port registers and utilization
# ----------------------------------------------------------------------

# Rising clock arrival of a register or macro clock pin at one corner,
# midway between its early and late value.
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  foreach line [split $text \n] {
    if {[regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}

proc clock_pins_of {cells} {
  return [get_pins -quiet -of_objects $cells -filter "is_register_clock == 1"]
}

proc arrival_summary {pins corner} {
  set times {}
  foreach pin $pins {
    set time [clock_arrival $pin $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    return [list 0 - - - -]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  return [list [llength $times] [tcl::mathfunc::min {*}$times] $mean \
               [tcl::mathfunc::max {*}$times] \
               [expr {max([tcl::mathfunc::max {*}$times] - $mean, $mean - [tcl::mathfunc::min {*}$times])}]]
}

set report [open $::env(STAGE_DIR)/clock_report.rpt w]

# ----------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set port_registers {}
foreach port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} {
    continue
  }
  foreach pin [get_fanout -from $port -endpoints_only] {
    dict lappend port_registers [get_full_name $port] [get_cells -of_objects $pin]
  }
}
foreach port [all_outputs] {
  if {[get_full_name $port] in $clock_ports} {
    continue
  }
  foreach pin [get_fanin -to $port -startpoints_only] {
    if {![get_property $pin is_port]} {
      dict lappend port_registers [get_full_name $port] [get_cells -of_objects $pin]
    }
  }
}

set clock_sinks {}
dict for {port cells} $port_registers {
  foreach pin [clock_pins_of $cells] {
    foreach clock [get_property $pin clocks] {
      dict set clock_sinks [get_name $clock] [get_full_name $pin] 1
    }
  }
}

puts $report "Clock arrival at the registers of port paths (ns, mean of early and late)"
puts $report ""
puts $report [format "%-10s %-6s %8s %8s %8s %8s %8s" clock corner registers min mean max "off mean"]
foreach clock [lsort [dict keys $clock_sinks]] {
  set pins [get_pins [dict keys [dict get $clock_sinks $clock]]]
  foreach corner {slow fast} {
    lassign [arrival_summary $pins $corner] count low mean high spread
    puts $report [format "%-10s %-6s %8d %8.3f %8.3f %8.3f %8.3f" $clock $corner $count $low $mean $high $spread]
  }
}

# ----------------------------------------------------------------------
# Memories against their read registers
# ----------------------------------------------------------------------
puts $report ""
puts $report "Memory clock against the registers that take its read data (ns, slow corner)"
puts $report ""
puts $report [format "%-52s %8s %9s %8s" memory clock "read regs" late]
foreach memory [get_cells -hierarchical *u_mem] {
  set outputs [get_pins -of_objects $memory -filter "direction == output"]
  set readers {}
  foreach pin [get_fanout -from $outputs -endpoints_only] {
    lappend readers [get_cells -of_objects $pin]
  }
  set clock_pin [lindex [get_pins -of_objects $memory -filter "is_register_clock == 1"] 0]
  if {[llength $clock_pin] == 0} {
    set clock_pin [lindex [get_pins [get_full_name $memory]/*_CLK] 0]
  }
  set memory_time [clock_arrival $clock_pin slow]
  lassign [arrival_summary [clock_pins_of $readers] slow] count low mean high spread
  if {$memory_time eq "" || $count == 0} {
    puts $report [format "%-52s %8s %9s %8s" [get_full_name $memory] - - -]
    continue
  }
  puts $report [format "%-52s %8.3f %9.3f %8.3f" [get_full_name $memory] $memory_time $mean \
                  [expr {$memory_time - $low}]]
}

# ----------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------
set scan_cells [get_fanout -from [get_ports scan_en] -only_cells]
set scan_buffers 0
set scan_fanout 0
foreach cell $scan_cells {
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  if {[llength $lib_cell] == 0} {
    continue
  }
  if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
    incr scan_buffers
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set loads [llength [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
    set scan_fanout [expr {max($scan_fanout, $loads)}]
  }
}
puts $report ""
puts $report "Scan enable tree: $scan_buffers buffers and inverters, largest fanout $scan_fanout"

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------
with_output_to_variable area report_design_area
puts $report ""
puts $report [string trim $area]
close $report
