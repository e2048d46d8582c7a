# ----------------------------------------------------------------------
# read_registers.tcl  Macro read and write registers placed at their pins
# ----------------------------------------------------------------------

# A macro output whose net drives one register alone gets that register in
# the nearest free row in front of the pin, fixed before global placement.
# The net is then kept from repair, because a buffer before the register
# would eat the 1.4 ns that a two-port read leaves for the wire and skew.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round($::env(MACRO_HALO) * $dbu)}]
set reach [expr {$::env(READ_REGISTER_REACH) * $dbu}]

set registers [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  dict set registers [get_full_name $cell] 1
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set rows  [lsort -integer -index 0 $rows]
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]

set taken   [dict create]

# Whether a span of a row is clear of the registers fixed so far
proc site_free {x y width} {
  global taken
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      lassign $span a b
      if {$x < $b && $a < $x + $width} {
        return 0
      }
    }
  }
  return 1
}

# A register fixed at a free site, which is then taken; the result is its
# distance from the point it was placed for
proc fix_at_site {register spot pin_x pin_y} {
  global row_h taken
  lassign $spot x y orient
  set width [[$register getMaster] getWidth]
  dict lappend taken $y [list $x [expr {$x + $width}]]
  $register setOrient $orient
  $register setLocation $x $y
  $register setPlacementStatus FIRM
  return [expr {abs($x + $width / 2.0 - $pin_x) + abs($y + $row_h / 2.0 - $pin_y)}]
}

set placed  0
set skipped 0
set worst   0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }

    # The register that the data net drives
    set loads {}
    foreach load [$net getITerms] {
      if {[$load getInst] ne $inst} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"
        || ![dict exists $registers [string map {\\ {}} [[[lindex $loads 0] getInst] getName]]]} {
      incr skipped
      continue
    }
    set register [[lindex $loads 0] getInst]

    # Nearest free row in front of the pin, outside the halo
    set pin   [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set width [[$register getMaster] getWidth]
    set facing_south [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y}]
    set candidates $rows
    if {$facing_south} {
      set candidates [lreverse $rows]
    }
    set spot ""
    foreach candidate $candidates {
      lassign $candidate y x0 x1 orient site_w
      if {($facing_south && $y + $row_h > [$box yMin] - $halo)
          || (!$facing_south && $y < [$box yMax] + $halo)} {
        continue
      }
      set x [expr {$x0 + $site_w * round(($pin_x - $width / 2.0 - $x0) / double($site_w))}]
      if {$x < $x0 || $x + $width > $x1} {
        continue
      }
      if {[site_free $x $y $width]} {
        set spot [list $x $y $orient]
        break
      }
    }
    if {$spot eq ""} {
      error "no row in front of [$inst getName]/[[$iterm getMTerm] getName]"
    }

    set distance [fix_at_site $register $spot $pin_x $pin_y]
    $net setDoNotTouch 1
    if {$distance > $reach} {
      error "read register [$register getName] stands [expr {$distance / $dbu}] um from its pin"
    }
    set worst [expr {max($worst, $distance)}]
    incr placed
  }
}
puts [format "read registers: %d at their pins, farthest %.1f um, %d outputs without one" \
        $placed [expr {$worst / $dbu}] $skipped]

# Nearest free site to a point by distance along x plus y, over the
# nearest rows, within the columns x_low to x_high
proc free_site_near {pin_x pin_y width x_low x_high} {
  global rows row_h taken
  set candidates {}
  foreach row $rows {
    lassign $row y x0 x1
    lappend candidates [list [expr {abs($y + $row_h / 2.0 - $pin_y)}] {*}$row]
  }
  set spot ""
  set best_cost 1e18
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate row_cost y x0 x1 orient site_w
    if {$row_cost >= $best_cost} {
      break
    }
    set x0 [expr {$x0 + $site_w * int(ceil(max(0, $x_low - $x0) / double($site_w)))}]
    set x1 [expr {min($x1, $x_high)}]
    if {$x1 - $x0 < $width} {
      continue
    }
    set start [expr {$x0 + $site_w * round(($pin_x - $width / 2.0 - $x0) / double($site_w))}]
    set last  [expr {$x0 + $site_w * int(floor(($x1 - $width - $x0) / double($site_w)))}]
    set start [expr {min(max($start, $x0), $last)}]
    for {set step 0} {$row_cost + $step * $width < $best_cost} {incr step} {
      foreach x [list [expr {$start + $step * $width}] [expr {$start - $step * $width}]] {
        if {$x < $x0 || $x + $width > $x1} {
          continue
        }
        set cost [expr {$row_cost + abs($x + $width / 2.0 - $pin_x)}]
        if {$cost < $best_cost && [site_free $x $y $width]} {
          set spot [list $x $y $orient]
          set best_cost $cost
        }
      }
      if {$step * $width > $x1 - $x0} {
        break
      }
    }
  }
  return $spot
}

# ----------------------------------------------------------------------
# Write registers
# ----------------------------------------------------------------------
# A register whose output drives macro inputs alone goes to the nearest
# free row from the middle of those pins, where the pins of two facing
# macros meet in their channel. Its net stays open to repair, because
# hold into the macros may need delay cells there.
set macro_inputs [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict lappend macro_inputs [[$iterm getNet] getName] $iterm
    }
  }
}

set written 0
set worst   0
dict for {net_name pins} $macro_inputs {
  set net     [$block findNet $net_name]
  set driver  ""
  set foreign 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![[[$iterm getInst] getMaster] isBlock]} {
      set foreign 1
    }
  }
  if {$driver eq "" || $foreign || [$driver isFixed]
      || ![dict exists $registers [string map {\\ {}} [$driver getName]]]} {
    continue
  }

  # Middle of the pins, and the columns of their macros, so that the
  # register stands in front of the macros and not in a row beside them
  set pin_x 0
  set pin_y 0
  set x_low  1e18
  set x_high -1e18
  foreach iterm $pins {
    set box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $pins]}]
    set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $pins]}]
    set macro_box [[$iterm getInst] getBBox]
    set x_low  [expr {min($x_low, [$macro_box xMin])}]
    set x_high [expr {max($x_high, [$macro_box xMax])}]
  }
  set width [[$driver getMaster] getWidth]
  set spot [free_site_near $pin_x $pin_y $width $x_low $x_high]
  if {$spot eq ""} {
    error "no row near the macro pins of [$driver getName]"
  }

  set worst [expr {max($worst, [fix_at_site $driver $spot $pin_x $pin_y])}]
  incr written
}
puts [format "write registers: %d at their macro pins, farthest %.1f um from the middle of the pins" \
        $written [expr {$worst / $dbu}]]

# ----------------------------------------------------------------------
# Output registers
# ----------------------------------------------------------------------
# A register whose output drives an output pad alone goes to the nearest
# free site to the pad's input pin. Placed by pull alone, the rec_clk
# register stood 1 mm from its pad, and the pad's delay under the slow
# edge of the long wire cost 0.5 ns of the half period that scan shift
# gives rec_clk.
set core [$block getCoreArea]
set outputs 0
set worst   0
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPadOut* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm c2p]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver ""
  set others 0
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      set driver [$load getInst]
    } elseif {[$load getInst] ne $inst} {
      incr others
    }
  }
  if {$driver eq "" || $others > 0 || [$driver isFixed]
      || ![dict exists $registers [string map {\\ {}} [$driver getName]]]} {
    continue
  }
  set pin   [$iterm getBBox]
  set pin_x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
  set pin_y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
  set width [[$driver getMaster] getWidth]
  set spot  [free_site_near $pin_x $pin_y $width [$core xMin] [$core xMax]]
  if {$spot eq ""} {
    error "no row near the pad of [$driver getName]"
  }
  set worst [expr {max($worst, [fix_at_site $driver $spot $pin_x $pin_y])}]
  incr outputs
}
puts [format "output registers: %d beside their pads, farthest %.1f um from the core edge at the pad" \
        $outputs [expr {$worst / $dbu}]]
