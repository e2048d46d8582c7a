# ------------------------------------------------------------------
# scan_swap.tcl  Replace flops by their scan twins
# ------------------------------------------------------------------
# Runs after the floorplan and before the power grid, on the loaded block.

set block [ord::get_db_block]
set db [ord::get_db]

# Scan twins from the kit
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Core side of a pad
# A port reaches the core through its pad cell, so the scan pins take the
# pad's core-side net. A port without a pad is taken directly.
proc scan_core_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan swap: no port $port"
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      set core_pin [[$iterm getInst] findITerm p2c]
      if {$core_pin ne "NULL" && [$core_pin getNet] ne "NULL"} {
        return [$core_pin getNet]
      }
    }
  }
  return $net
}

# Clock edge of a flop
# Counts inverters between the clock pin and the first cell that is not a
# buffer or an inverter.
proc scan_clock_inverted {iterm} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getInst] getMaster]
    set master_name [$master getName]
    if {[string match sg13g2_inv_* $master_name]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master_name]} {
      break
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return [expr {$inversions % 2}]
}

# Scan enable and the interim scan input
set scan_enable_net [scan_core_net $block scan_en]
set tie_master [$db findMaster sg13g2_tielo]
set tie_inst [odb::dbInst_create $block $tie_master scan_swap_tie]
set tie_net [odb::dbNet_create $block scan_swap_low]
[$tie_inst findITerm L_LO] connect $tie_net

# Swap
# The twins have two more pins, so each flop is made again under its own
# name with its connections copied.
set swapped 0
set excluded {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    if {[string match sg13g2_df* $master_name]} {
      error "scan swap: [$inst getName] is a $master_name, which has no scan twin here"
    }
    continue
  }

  # The rec_clk copy register runs on the falling edge, which no kit scan
  # flop has. It stays out of the chains and is observed at its own pad.
  if {[scan_clock_inverted [$inst findITerm CLK]]} {
    lappend excluded [$inst getName]
    continue
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable_net
  [$twin findITerm SCD] connect $tie_net
  incr swapped
}

# Summary
puts "scan swap: $swapped flops swapped, scan enable on net [$scan_enable_net getName]"
foreach name $excluded {
  puts "scan swap: $name kept out of the chains, its clock is inverted"
}
if {$swapped == 0} {
  error "scan swap: no flop found to swap"
}
