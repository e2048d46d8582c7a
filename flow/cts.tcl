# ----------------------------------------------------------------------
# cts.tcl  Clock trees, scan enable tree and timing repair
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

read_db $::env(STAGE_INPUT)
read_sdc $::env(POST_CTS_SDC)
source [file join [file dirname [info script]] rc_corners.tcl]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(SYNTH_DONT_USE)
source $::env(REPAIR_SETTINGS_TCL)

set report_dir $::env(STAGE_DIR)

# ----------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------
# Every clock reaches its registers through an input pad, a clock mux or
# a clock gate, and each output net of these cells is the root of a tree
# of its own. Without the list the builder traces clk through the muxes
# into the other domains and balances them all as one tree.
set clock_roots {}
foreach clock [all_clocks] {
  foreach cell [get_fanout -from [get_property $clock sources] -only_cells] {
    if {[get_full_name $cell] eq ""} {
      continue
    }
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    if {[llength $lib_cell] == 0 || [get_property $lib_cell is_buffer]
        || [get_property $lib_cell is_inverter]
        || [llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]] > 0} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] > 0 && [llength [get_property $pin clocks]] > 0} {
        lappend clock_roots [get_full_name $net]
      }
    }
  }
}
set clock_roots [lsort -unique $clock_roots]
puts "clock roots: [llength $clock_roots]"
foreach net $clock_roots {
  puts "  $net"
}

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------
# The fanout limit of 8 in the cell views binds the tree as well, so the
# leaf clusters hold 8 sinks at most. Strong cells keep the trunk across
# the macro field short: the core tree took 3.0 ns with the default choice
# and 2.3 ns with these.
clock_tree_synthesis -clk_nets $clock_roots \
  -buf_list                     $::env(CTS_BUF_LIST) \
  -root_buf                     $::env(CTS_ROOT_BUF) \
  -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers     $::env(CTS_BUF_DISTANCE) \
  -max_skew                     $::env(CTS_MAX_SKEW)
report_cts -out_file $report_dir/cts.rpt

# ----------------------------------------------------------------------
# Leaf drivers
# ----------------------------------------------------------------------
# The builder drives each leaf cluster with a size-8 or size-16 cell, whose
# internal power alone was 7 mW of the 23 mW clock network on the
# workload. A cluster of up to 8 registers within 80 um needs far less, so
# each leaf takes the size-2 cell of its kind, or the size-4 one where the
# slew at its registers would pass CTS_LEAF_SLEW.
set leaf_sizes {
  sg13g2_buf_8  {sg13g2_buf_2 sg13g2_buf_4}  sg13g2_buf_16 {sg13g2_buf_2 sg13g2_buf_4}
  sg13g2_inv_8  {sg13g2_inv_2 sg13g2_inv_4}  sg13g2_inv_16 {sg13g2_inv_2 sg13g2_inv_4}
}
set leaves {}
foreach cell [get_cells clkbuf_leaf_*] {
  set master [get_property $cell ref_name]
  if {[dict exists $leaf_sizes $master]} {
    lassign [dict get $leaf_sizes $master] small medium
    replace_cell $cell $small
    lappend leaves [list $cell $medium]
  }
}
estimate_parasitics -placement
set leaf_medium 0
foreach leaf $leaves {
  lassign $leaf cell medium
  if {[get_property [get_pins -of_objects $cell -filter "direction == output"] slew_max] > $::env(CTS_LEAF_SLEW)} {
    replace_cell $cell $medium
    incr leaf_medium
  }
}
puts "leaf drivers: [llength $leaves] resized, $leaf_medium of them to size 4"

# ----------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------
# A tree behind a clock gate is built on its own, so its registers end
# later than the tree that clocks the gate by the delay of the gated tree.
# Each gate is moved to the net of its own tree (the core tree or one
# behind a clock mux) whose rising arrival leads that tree's registers by
# the delay, among the nets near the gate with room for one more load.
estimate_parasitics -placement

proc rising_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc arrival_times {pins} {
  set times {}
  foreach pin $pins {
    set time [rising_arrival $pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return $times
}

proc mean_arrival {pins} {
  set times [arrival_times $pins]
  return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

proc pin_location {pin} {
  set block [ord::get_db_block]
  set inst  [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set dbu   [$block getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

set clock_pad  [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports clk]]]]
set core_root  [get_nets -of_objects [get_pins -of_objects $clock_pad -filter "direction == output"]]
set gates      [get_cells -filter "ref_name == $::env(CLOCK_GATE_CELL)"]
set gated      {}
foreach gate $gates {
  set gated_pin [get_pins -of_objects $gate -filter "direction == output"]
  dict set gated [get_full_name $gate] [get_pins -quiet [get_fanout -from $gated_pin -endpoints_only] \
                                          -filter "is_register_clock == 1"]
}
set gated_names {}
foreach pins [dict values $gated] {
  foreach pin $pins {
    dict set gated_names [get_full_name $pin] 1
  }
}
# Trees are walked from their root through buffers and inverters alone.
# The timing fanout of a clock also runs through the clock gates and the
# test muxes, and a gate moved to a net behind another gate is clocked
# only when both are enabled. Each tree gives its nets, its taps with room
# for one more load, and the mean arrival of its ungated registers.
proc clock_tree_of {root} {
  set nets      [dict create]
  set taps      {}
  set registers {}
  set pending   [list $root]
  while {[llength $pending] > 0} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $nets [get_full_name $net]]} {
      continue
    }
    dict set nets [get_full_name $net] 1
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property $load is_register_clock]} {
        if {![dict exists $::gated_names [get_full_name $load]]} {
          lappend registers $load
        }
        continue
      }
      set cell     [get_cells -of_objects $load]
      set lib_cell [get_lib_cells -quiet -of_objects $cell]
      if {[llength $lib_cell] == 0
          || !([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
        continue
      }
      set output     [get_pins -of_objects $cell -filter "direction == output"]
      set output_net [get_nets -quiet -of_objects $output]
      if {[llength $output_net] == 0} {
        continue
      }
      lappend pending $output_net
      set loads [llength [get_pins -of_objects $output_net -filter "direction == input"]]
      set time  [rising_arrival $output]
      if {$loads < $::env(CTS_CLUSTER_SIZE) && $time ne ""} {
        lappend taps [list $output $time {*}[pin_location $output]]
      }
    }
  }
  set times [arrival_times $registers]
  set mean  ""
  if {[llength $times] > 0} {
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  }
  return [dict create nets $nets taps $taps mean $mean registers [llength $times]]
}

# The core tree and the trees behind the clock muxes. Roots behind a gate
# are left out, so that no gate moves behind another.
set trees [dict create]
foreach root [concat [get_full_name [lindex $core_root 0]] $clock_roots] {
  set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets $root] -filter "direction == output"]]
  if {[llength $driver] > 0 && [get_property $driver ref_name] eq $::env(CLOCK_GATE_CELL)} {
    continue
  }
  if {[dict exists $trees $root]} {
    continue
  }
  set tree [clock_tree_of [get_nets $root]]
  if {[dict get $tree registers] == 0} {
    continue
  }
  dict set trees $root $tree
  puts [format "tree %s: %d nets, %d taps, %d registers, mean arrival %.3f ns" $root \
          [dict size [dict get $tree nets]] [llength [dict get $tree taps]] [dict get $tree registers] \
          [dict get $tree mean]]
}

# Read registers by the latest clock of the memories that feed them
set memory_clock [dict create]
foreach memory [get_cells -hierarchical *u_mem] {
  set times {}
  foreach pin [get_pins [get_full_name $memory]/*_CLK] {
    set time [rising_arrival $pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    continue
  }
  set time [tcl::mathfunc::max {*}$times]
  foreach pin [get_fanout -from [get_pins -of_objects $memory -filter "direction == output"] -endpoints_only] {
    set register [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $memory_clock $register] || [dict get $memory_clock $register] < $time} {
      dict set memory_clock $register $time
    }
  }
}

proc read_registers_of {pins} {
  set read_pins {}
  set latest ""
  foreach pin $pins {
    set register [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $::memory_clock $register]} {
      lappend read_pins $pin
      set time [dict get $::memory_clock $register]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  return [list $read_pins $latest]
}

proc earliest_arrival {pins} {
  set times {}
  foreach pin $pins {
    set time [rising_arrival $pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return [tcl::mathfunc::min {*}$times]
}

# A read register must not be clocked before its memory, or the read
# loses that skew from the 1.4 ns left for wire and skew. A gate whose
# registers take memory read data is therefore aimed at the latest memory
# clock plus this margin, which covers the shift of the tree after routing.
set read_clock_margin 0.15

foreach gate $gates {
  set clock_pin [get_pins -of_objects $gate -filter "direction == input && is_clock == 1"]
  set clock_net [get_full_name [get_nets -of_objects $clock_pin]]
  set tree_root ""
  dict for {root tree} $trees {
    if {[dict exists [dict get $tree nets] $clock_net]} {
      set tree_root $root
    }
  }
  if {$tree_root eq ""} {
    puts "clock gate [get_full_name $gate]: on no tree of its clock, left in place"
    continue
  }
  set taps [dict get $trees $tree_root taps]
  set gated_registers [dict get $gated [get_full_name $gate]]
  if {[llength $gated_registers] == 0} {
    continue
  }
  set gated_delay [expr {[mean_arrival $gated_registers] - [rising_arrival $clock_pin]}]
  set target [expr {[dict get $trees $tree_root mean] - $gated_delay}]
  lassign [read_registers_of $gated_registers] read_pins memory_time
  if {[llength $read_pins] > 0} {
    set read_delay [expr {[earliest_arrival $read_pins] - [rising_arrival $clock_pin]}]
    set target [expr {max($target, $memory_time + $read_clock_margin - $read_delay)}]
  }
  lassign [pin_location $clock_pin] gate_x gate_y

  # Read gates take a tap at or up to 0.3 ns after the target, else the
  # latest one before it, which the delay buffers below make up for.
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap output time x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance > $::env(CLOCK_GATE_REACH)} {
      continue
    }
    set cost [expr {abs($time - $target)}]
    if {[llength $read_pins] > 0 && $time < $target} {
      set cost [expr {100 + $target - $time}]
    } elseif {[llength $read_pins] > 0 && $time > $target + 0.3} {
      set cost [expr {200 + $time - $target}]
    }
    if {$cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    puts "clock gate [get_full_name $gate]: no net of its tree within reach"
    continue
  }
  set net [get_nets -of_objects [lindex $best 0]]
  puts [format "clock gate %s: tree %.3f ns, moved to %s at %.3f ns for %.3f ns" \
          [get_full_name $gate] $gated_delay [get_full_name $net] [lindex $best 1] $target]
  set block [ord::get_db_block]
  set iterm [[$block findInst [get_full_name $gate]] findITerm [get_property $clock_pin name]]
  $iterm disconnect
  $iterm connect [$block findNet [get_full_name $net]]
  dict set trees $tree_root taps [lsearch -all -inline -not -exact $taps $best]

  # Delay buffers ahead of a read gate until its registers follow the
  # memories
  if {[llength $read_pins] == 0} {
    continue
  }
  set delay_buffers {}
  while 1 {
    estimate_parasitics -placement
    set early [expr {$memory_time + $read_clock_margin - [earliest_arrival $read_pins]}]
    if {$early <= 0} {
      break
    }
    if {[llength $delay_buffers] >= 30} {
      error [format "read gate %s: registers still %.3f ns early after 30 buffers" [get_full_name $gate] $early]
    }
    set buffer [insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -load_pins $clock_pin \
                  -location [list $gate_x $gate_y] -buffer_name read_clkdelay]
    lappend delay_buffers [get_cells [get_full_name $buffer]]
  }
  if {[llength $delay_buffers] > 0} {
    set_dont_touch $delay_buffers
  }
  puts [format "read gate %s: %d delay buffers, registers %.3f ns after the latest memory clock %.3f ns" \
          [get_full_name $gate] [llength $delay_buffers] [expr {$read_clock_margin - $early}] $memory_time]
}

# ----------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------
# scan_en reaches every scan register. It stands under case analysis in
# sign-off, which would leave its net out of the repair without the option.
repair_design -case_ports

# ----------------------------------------------------------------------
# Frame interrupt register
# ----------------------------------------------------------------------
# The frame_irq pad alone takes 4.2 ns into the board load, and behind the
# full tree its register misses the 6 ns output budget. The register is
# therefore placed beside its pad and clocked ahead of the tree, from the
# clk pad through a short chain of buffers of its own (useful skew).
source [file join [file dirname [info script]] clock_branch.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set irq_name     {u_core.u_spi_regs.frame_irq$_DFF_PN0_}
set irq_register [$block findInst $irq_name]
lassign [core_point_near u_pad_frame_irq.u_pad] irq_x irq_y
$irq_register setPlacementStatus PLACED
$irq_register setLocation $irq_x $irq_y

set irq_clock_pin [get_pins -of_objects [get_cells $irq_name] -filter "is_register_clock == 1"]
set irq_iterm     [$irq_register findITerm [get_property $irq_clock_pin name]]
$irq_iterm disconnect
$irq_iterm connect [$block findNet [get_full_name [lindex $core_root 0]]]

# One buffer every 600 um at most, laid back from the register to the pad
lassign [core_point_near u_pad_clk.u_pad] pad_x pad_y
set branch_length [expr {(abs($irq_x - $pad_x) + abs($irq_y - $pad_y)) / double($dbu)}]
set branch_steps  [expr {max(1, int(ceil($branch_length / 600.0)))}]
set load_pin      $irq_clock_pin
set irq_buffers   {}
for {set step $branch_steps} {$step >= 0} {incr step -1} {
  set share [expr {double($step) / $branch_steps}]
  set x [expr {($pad_x + $share * ($irq_x - $pad_x)) / double($dbu)}]
  set y [expr {($pad_y + $share * ($irq_y - $pad_y)) / double($dbu)}]
  set buffer [insert_buffer -buffer_cell $::env(CTS_ROOT_BUF) -load_pins $load_pin \
                -location [list $x $y] -buffer_name irq_clkbuf]
  set buffer [get_cells [get_full_name $buffer]]
  lappend irq_buffers $buffer
  set load_pin [get_pins -of_objects $buffer -filter "direction == input"]
}
set_dont_touch $irq_buffers
puts [format "frame_irq clock branch: %d buffers over %.0f um" [llength $irq_buffers] $branch_length]

# ----------------------------------------------------------------------
# Input hold
# ----------------------------------------------------------------------
# The pixel and SPI capture registers sit 1.4 to 3.2 ns behind their clock
# pads, more than the 1.0 ns minimum input delay, and hold repair leaves the
# nets right behind the input pads alone. Each of these pads gets one delay
# cell, so that the repair can pad the rest of the path.
foreach port [get_ports {pix_data[*] pix_lv pix_fv spi_mosi spi_cs_n}] {
  set pad     [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port]]]
  set pad_net [get_nets -of_objects [get_pins -of_objects $pad -filter "direction == output"]]
  insert_buffer -buffer_cell $::env(INPUT_HOLD_CELL) -net $pad_net -buffer_name input_hold
}

# ----------------------------------------------------------------------
# Later clocks for long-path ends
# ----------------------------------------------------------------------
estimate_parasitics -placement
set core_mean [dict get [clock_tree_of [get_nets [get_full_name [lindex $core_root 0]]]] mean]
source [file join [file dirname [info script]] late_clocks.tcl]

# ----------------------------------------------------------------------
# Timing after the tree
# ----------------------------------------------------------------------
# Port budgets count from the clock arrival at the registers, which only
# the built tree gives, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(POST_CTS_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] rc_corners.tcl]

# Routing takes most of a 0.1 ns hold margin at the memory inputs, so the
# memories get that margin on top of the registers' one. A hold uncertainty
# on their clock pins carries it into hold repair alone.
set sram_clock_pins [get_pins *.u_mem/*_CLK]
set_clock_uncertainty -hold [expr {0.05 + $::env(SRAM_HOLD_MARGIN)}] $sram_clock_pins

estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_connect

unset_clock_uncertainty -hold $sram_clock_pins

write_db  $report_dir/$::env(DESIGN_TOP).odb
write_def $report_dir/$::env(DESIGN_TOP).def

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  -corner slow > $report_dir/timing_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast > $report_dir/timing_hold.rpt
report_worst_slack -max >  $report_dir/slack.rpt
report_worst_slack -min >> $report_dir/slack.rpt
report_tns >> $report_dir/slack.rpt
report_tns -min >> $report_dir/slack.rpt
report_checks -path_delay max -corner slow -format slack_only >  $report_dir/slack_groups.rpt
report_checks -path_delay min -corner fast -format slack_only >> $report_dir/slack_groups.rpt
report_clock_skew  > $report_dir/clock_skew.rpt
report_clock_latency > $report_dir/clock_latency.rpt
report_design_area > $report_dir/area.rpt

source [file join [file dirname [info script]] clock_report.tcl]
