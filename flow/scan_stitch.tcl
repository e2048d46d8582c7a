# ------------------------------------------------------------------
# scan_stitch.tcl  Stitch the scan chains by location
# ------------------------------------------------------------------
# Runs after global placement. The chain report goes to $SCAN_CHAIN_REPORT,
# or else to scan_chains.rpt in $STAGE_DIR.

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set chain_count 8

if {[info exists ::env(SCAN_CHAIN_REPORT)]} {
  set chain_report $::env(SCAN_CHAIN_REPORT)
} elseif {[info exists ::env(STAGE_DIR)]} {
  set chain_report [file join $::env(STAGE_DIR) scan_chains.rpt]
} else {
  error "scan stitch: neither SCAN_CHAIN_REPORT nor STAGE_DIR names the report"
}

# Net helpers
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc scan_core_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan stitch: no port $port"
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      set core_pin [[$iterm getInst] findITerm p2c]
      if {$core_pin ne "NULL" && [$core_pin getNet] ne "NULL"} {
        return [list [$core_pin getNet] [$iterm getInst]]
      }
    }
  }
  return [list $net NULL]
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock domain of a pin
# Buffers, inverters and clock gates are followed back to the first other
# cell (a clock mux, a pad or a divider register). The net found there and
# the edge name the domain, so every mux output is a domain of its own.
proc scan_clock_root {net} {
  set name [$net getName]
  if {[info exists ::scan_root_cache($name)]} {
    return $::scan_root_cache($name)
  }
  set root "$name rise"
  set driver [scan_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    set input "NULL"
    if {[string match sg13g2_buf_* $master_name] || [string match sg13g2_inv_* $master_name]} {
      set input [$inst findITerm A]
    } elseif {[string match sg13g2_*lgcp_* $master_name]} {
      set input [$inst findITerm CLK]
    }
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      lassign [scan_clock_root [$input getNet]] root_net edge
      if {[string match sg13g2_inv_* $master_name]} {
        set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      }
      set root "$root_net $edge"
    }
  }
  set ::scan_root_cache($name) $root
  return $root
}

# Source of a data pin, through buffers
proc scan_data_source {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "NULL"
    }
    if {[llength [$net getBTerms]] > 0} {
      return "port"
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $inst
    }
    set iterm [$inst findITerm A]
  }
  return "NULL"
}

# Scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
    set ::scan_domain([$inst getName]) [scan_clock_root [[$inst findITerm CLK] getNet]]
    lassign [scan_centre $inst] position_x([$inst getName]) position_y([$inst getName])
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan stitch: $flop_count scan flops, too few for $chain_count chains"
}

# Plain flops left by the swap
set excluded {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master_name]} {
    lassign [scan_clock_root [[$inst findITerm CLK] getNet]] root_net edge
    if {$edge ne "fall"} {
      error "scan stitch: [$inst getName] is a plain $master_name on a rising clock"
    }
    lappend excluded [$inst getName]
  }
}

# Synchronizer first stages
# A flop whose data come from another domain, a port or a constant, and whose
# only load is the data pin of one flop of its own domain, is kept directly
# ahead of that flop. A chain then never ends on it, and its output still
# reaches nothing but the second stage.
set second_stage_of [dict create]
foreach inst $flops {
  set name [$inst getName]
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [[$output getNet] getBTerms]] > 0} {
    continue
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  set next_name [$next getName]
  if {[[$load getMTerm] getName] ne "D" || ![info exists ::scan_domain($next_name)]
      || $::scan_domain($next_name) ne $::scan_domain($name)} {
    continue
  }
  set source [scan_data_source [$inst findITerm D]]
  set foreign 0
  if {$source eq "NULL" || $source eq "port"} {
    set foreign 1
  } else {
    set source_master [[$source getMaster] getName]
    if {[string match sg13g2_tie* $source_master] || [string match sg13g2_IOPad* $source_master]} {
      set foreign 1
    } elseif {[info exists ::scan_domain([$source getName])] && $::scan_domain([$source getName]) ne $::scan_domain($name)} {
      set foreign 1
    }
  }
  if {$foreign} {
    dict set second_stage_of $name $next
  }
}

# A synchronizer's stages are also known by name, since a reset synchronizer
# may take its constant data input from a gate of its own reset, which the
# search above does not count as foreign.
foreach inst $flops {
  set name [$inst getName]
  if {[dict exists $second_stage_of $name] || ![regexp {^(.*)\.meta\$} $name -> prefix]} {
    continue
  }
  foreach next $flops {
    set next_name [$next getName]
    if {[regexp "^[string map {. \\. [ \\[ ] \\]} $prefix]\\.(released|q)\\\$" $next_name]} {
      dict set second_stage_of $name $next
      break
    }
  }
}

# Units of stitching
set paired {}
foreach name [dict keys $second_stage_of] {
  lappend paired [[dict get $second_stage_of $name] getName]
}
set units {}
foreach inst $flops {
  set name [$inst getName]
  if {$name in $paired && ![dict exists $second_stage_of $name]} {
    continue
  }
  set unit [list $inst]
  while {[dict exists $second_stage_of [[lindex $unit end] getName]]} {
    lappend unit [dict get $second_stage_of [[lindex $unit end] getName]]
  }
  lappend units [list $position_x($name) $position_y($name) $unit]
}

# Domain order, west to east
foreach inst $flops {
  set key $::scan_domain([$inst getName])
  dict incr domain_flops $key
  dict incr domain_x $key $position_x([$inst getName])
}
set domain_order {}
foreach key [dict keys $domain_flops] {
  lappend domain_order [list [expr {[dict get $domain_x $key] / [dict get $domain_flops $key]}] $key]
}
set domain_order [lmap item [lsort -real -index 0 $domain_order] {lindex $item 1}]

# The core domain follows the westmost one, so that every link between
# domains has the core clock on one side, where the constraints bound the
# crossing. A link from the pixel to the SPI domain would be timed in func
# as a path between two unrelated clocks.
set core_domain "[[lindex [scan_core_net $block clk] 0] getName] rise"
set core_at [lsearch -exact $domain_order $core_domain]
if {$core_at > 1} {
  set domain_order [linsert [lreplace $domain_order $core_at $core_at] 1 $core_domain]
}
puts "scan stitch: domain order [join $domain_order {, }]"

# Chain heads, south to north
set heads {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [scan_core_net $block "pix_data\[$chain\]"] head_net pad
  set head_y 0
  if {$pad ne "NULL"} {
    set head_y [lindex [scan_centre $pad] 1]
  }
  lappend heads [list $head_y $chain $head_net]
}
set heads [lsort -integer -index 0 $heads]

# Bands of equal length, south to north
set units [lsort -integer -index 1 $units]
set bands {}
set band {}
set placed 0
set band_index 0
foreach unit $units {
  lappend band $unit
  incr placed [llength [lindex $unit 2]]
  if {$placed >= round(double($flop_count) * ($band_index + 1) / $chain_count) && $band_index < $chain_count - 1} {
    lappend bands $band
    set band {}
    incr band_index
  }
}
lappend bands $band
if {[llength $bands] != $chain_count} {
  error "scan stitch: [llength $bands] bands for $chain_count chains"
}

# Order inside a band
# Each domain is walked in columns from west to east, up one column and down
# the next, so that neighbouring flops follow each other.
proc scan_band_order {band domain_order} {
  set order {}
  foreach key $domain_order {
    set members [lsearch -all -inline -exact -index 3 \
      [lmap unit $band {list {*}$unit $::scan_domain([[lindex $unit 2 0] getName])}] $key]
    if {[llength $members] == 0} {
      continue
    }
    set x_values [lmap unit $members {lindex $unit 0}]
    set y_values [lmap unit $members {lindex $unit 1}]
    set x_low [tcl::mathfunc::min {*}$x_values]
    set width [expr {[tcl::mathfunc::max {*}$x_values] - $x_low + 1}]
    set height [expr {[tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values] + 1}]
    set column [expr {max(10000.0, sqrt(double($width) * $height / [llength $members]))}]
    set keyed {}
    foreach unit $members {
      set index [expr {int(([lindex $unit 0] - $x_low) / $column)}]
      set along [expr {$index % 2 ? -[lindex $unit 1] : [lindex $unit 1]}]
      lappend keyed [list $index $along [lindex $unit 2]]
    }
    foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order {*}[lindex $unit 2]
    }
  }
  return $order
}

# Lockup latch between domains
# The latch is open while the launching flop's clock is low, so the next
# domain may be clocked up to half a period late.
set ::scan_latch_master [$db findMaster sg13g2_dllrq_1]
set ::scan_tie_high_master [$db findMaster sg13g2_tiehi]
proc scan_lockup {block chain count source_net clock_net near} {
  set name "scan_lockup_${chain}_$count"
  set latch [odb::dbInst_create $block $::scan_latch_master $name]
  set tie [odb::dbInst_create $block $::scan_tie_high_master "${name}_tie"]
  set high [odb::dbNet_create $block "${name}_high"]
  set output [odb::dbNet_create $block "${name}_q"]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect $source_net
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm Q] connect $output
  set location [$near getLocation]
  foreach cell [list $latch $tie] {
    $cell setLocation [lindex $location 0] [lindex $location 1]
    $cell setPlacementStatus PLACED
  }
  return [list $latch $output]
}

# Stitch
set report_rows {}
set order_rows {}
set lockup_total 0
foreach head $heads bandunits $bands {
  lassign $head head_y chain head_net
  set order [scan_band_order $bandunits $domain_order]
  set previous_net $head_net
  set previous "NULL"
  set lockups 0
  set index 0
  foreach inst $order {
    set name [$inst getName]
    if {$previous ne "NULL" && $::scan_domain($name) ne $::scan_domain([$previous getName])} {
      incr lockups
      lassign [scan_lockup $block $chain $lockups $previous_net \
        [[$previous findITerm CLK] getNet] $previous] latch previous_net
      lappend order_rows [list $chain - lockup [$latch getName] [lindex $::scan_domain([$previous getName]) 0] \
        {*}[scan_centre $latch]]
    }
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous_net
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "${name}_scan_q"]
    }
    set previous_net [$output getNet]
    set previous $inst
    incr index
    lappend order_rows [list $chain $index flop $name \
      [lindex $::scan_domain($name) 0] $position_x($name) $position_y($name)]
  }

  # Tail buffer of the chain
  set tail "NULL"
  foreach inst [$block getInsts] {
    if {[regexp "^u_core\[./\]u_scan_tail_${chain}\$" [$inst getName]]} {
      set tail $inst
    }
  }
  if {$tail eq "NULL"} {
    error "scan stitch: no tail buffer u_core.u_scan_tail_$chain"
  }
  set tail_input [$tail findITerm A]
  set old_net [$tail_input getNet]
  $tail_input disconnect
  $tail_input connect $previous_net
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
    set tie_pin [lindex [$old_net getITerms] 0]
    if {[string match sg13g2_tie* [[[$tie_pin getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$tie_pin getInst]
      odb::dbNet_destroy $old_net
    }
  }

  incr lockup_total $lockups
  lappend report_rows [list $chain "pix_data\[$chain\]" "rec_data\[$chain\]" [llength $order] $lockups \
    [[lindex $order 0] getName] [[lindex $order end] getName] [$tail getName]]
}

# Interim scan input from the swap
set swap_tie [$block findInst scan_swap_tie]
set swap_net [$block findNet scan_swap_low]
if {$swap_net ne "NULL"} {
  if {[llength [$swap_net getITerms]] > 1} {
    error "scan stitch: [expr {[llength [$swap_net getITerms]] - 1}] scan inputs still tied low"
  }
  odb::dbNet_destroy $swap_net
}
if {$swap_tie ne "NULL"} {
  odb::dbInst_destroy $swap_tie
}

# Chain report
# A domain is shown by the cell that drives its root net.
proc scan_root_label {block net_name} {
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    set driver [scan_driver $net]
    if {$driver ne "NULL"} {
      return [[$driver getInst] getName]
    }
  }
  return $net_name
}

set report [open $chain_report w]
puts $report "# Scan chains of [$block getName], stitched after global placement"
puts $report "# Lengths count flops, which are the shift cycles of a chain. Lockup latches add none."
puts $report ""
puts $report [format "%-6s %-13s %-13s %7s %8s  %s" chain scan_in scan_out length lockups "first_flop last_flop tail"]
foreach row [lsort -integer -index 0 $report_rows] {
  lassign $row chain scan_in scan_out length lockups first last tail
  puts $report [format "%-6s %-13s %-13s %7d %8d  %s %s %s" $chain $scan_in $scan_out $length $lockups $first $last $tail]
}
puts $report ""
puts $report "# Synchronizer first stages held ahead of their second stage: [dict size $second_stage_of]"
puts $report "# Clock domains: [llength $domain_order], lockup latches: $lockup_total"
foreach name $excluded {
  puts $report "excluded $name falling-edge clock, observed at its own pad"
}
puts $report ""
puts $report [format "%-6s %6s %-7s %-60s %-40s %10s %10s" chain index kind instance clock_root x_um y_um]
foreach row $order_rows {
  lassign $row chain index kind name root x y
  puts $report [format "%-6s %6s %-7s %-60s %-40s %10.2f %10.2f" $chain $index $kind $name \
    [scan_root_label $block $root] \
    [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}
close $report

puts "scan stitch: $flop_count flops in $chain_count chains, $lockup_total lockup latches,\
  [llength $excluded] excluded, report in $chain_report"
