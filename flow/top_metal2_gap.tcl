# ----------------------------------------------------------------------
# top_metal2_gap.tcl  Wide-line space between the supplies on TopMetal2
# ----------------------------------------------------------------------
# The kit's recommended rule TM2.bR asks for 5.0 um beside a TopMetal2
# line wider than 5.0 um over a run of more than 50 um. The grid of the
# power stage has its TopMetal2 lines 4 um apart: the two rings (10 um
# lines) on the south and north sides and each pair of straps (8 um).
#
# The gap is widened on the routed database, where it changes TopMetal2
# and the TopVia2 arrays alone. TopMetal2 carries no signal; the TopMetal1
# under each moved via array is the same strap or ring line as before, so
# no routing layer changes. Widened in the power stage instead, the ring
# generator lengthens the TopMetal1 ring with the TopMetal2 gap, and the
# moved via arrays change the routing estimate of the tree and repair
# stages, which then build another layout than the one that was closed.
#
# Of each pair of horizontal TopMetal2 lines of different supplies that
# the rule takes (closer than the spacing, one wider than 5.0 um, a common
# run of more than 50 um), one line moves away from the other, with the
# via arrays centred on it:
#   - ring lines: the inner one, toward the core. The TopMetal1 ring and
#     straps of its supply run from its outer edge into the core, so its
#     vias stay on them.
#   - straps: the upper one, upward. The TopMetal1 straps of its supply
#     run the height of the core.
# The procedure stops if a pair is found that it cannot place.

proc widen_top_metal2_gap {spacing {wide 5000} {run 50000}} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer TopMetal2]
  set core  [$block getCoreArea]

  # Horizontal TopMetal2 lines of both supplies
  set lines {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getDX] <= [$box getDY]} {
          continue
        }
        lappend lines [list $net $swire $box [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [$box getWireShapeType]]
      }
    }
  }

  # Pairs of lines of different supplies that the rule takes: closer than
  # the spacing, one of them wider than wide, over a run of more than run
  set moves {}
  set count [llength $lines]
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $lines $i] net_a - - ax0 ay0 ax1 ay1 type_a
      lassign [lindex $lines $j] net_b - - bx0 by0 bx1 by1 type_b
      set overlap [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
      if {$net_a eq $net_b || $overlap <= $run} {
        continue
      }
      if {$ay1 - $ay0 <= $wide && $by1 - $by0 <= $wide} {
        continue
      }
      if {$ay0 < $by0} {
        set low $i; set high $j; set gap [expr {$by0 - $ay1}]
      } else {
        set low $j; set high $i; set gap [expr {$ay0 - $by1}]
      }
      if {$gap < 0 || $gap >= $spacing} {
        continue
      }
      if {$type_a ne $type_b} {
        error "top metal2 gap: a ring line and a strap lie [expr {$gap / 1000.0}] um apart"
      }
      set step [expr {$spacing - $gap}]
      if {$type_a eq "RING"} {
        # The inner line of the two: the one nearer the core
        set low_y  [lindex $lines $low 4]
        if {$low_y < [$core yMin]} {
          lappend moves [list $high $step]
        } elseif {$low_y > [$core yMax]} {
          lappend moves [list $low [expr {-$step}]]
        } else {
          error "top metal2 gap: a TopMetal2 ring line inside the core"
        }
      } else {
        lappend moves [list $high $step]
      }
    }
  }

  # A line can lie beside several pieces of the other supply's line: it
  # moves once, and only if each of them asks for the same step.
  set steps [dict create]
  foreach move $moves {
    lassign $move index step
    if {[dict exists $steps $index] && [dict get $steps $index] != $step} {
      lassign [lindex $lines $index] net - - - y0 - y1
      error "top metal2 gap: the $net line at y [expr {($y0 + $y1) / 2000.0}] um\
        would move by [dict get $steps $index] and by $step"
    }
    dict set steps $index $step
  }

  set moved_lines 0
  set moved_vias 0
  dict for {index step} $steps {
    lassign [lindex $lines $index] net swire box x0 y0 x1 y1 type
    set centre [expr {($y0 + $y1) / 2}]
    set vias {}
    foreach via [$swire getWires] {
      if {![$via isVia]} {
        continue
      }
      lassign [$via getViaXY] x y
      if {$y == $centre && $x >= $x0 && $x <= $x1} {
        lappend vias $via
      }
    }
    if {[llength $vias] == 0} {
      error "top metal2 gap: the $net line at y [expr {$centre / 1000.0}] um has no vias"
    }
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $layer $x0 [expr {$y0 + $step}] $x1 [expr {$y1 + $step}] $type
    foreach via $vias {
      lassign [$via getViaXY] x y
      set block_via [$via getBlockVia]
      set via_type  [$via getWireShapeType]
      if {$block_via eq "NULL" || $block_via eq ""} {
        error "top metal2 gap: a via of the $net line at y [expr {$centre / 1000.0}] um is no block via"
      }
      odb::dbSBox_destroy $via
      odb::dbSBox_create $swire $block_via $x [expr {$y + $step}] $via_type
      incr moved_vias
    }
    incr moved_lines
  }
  puts "top metal2 gap: $moved_lines lines moved to [expr {$spacing / 1000.0}] um from\
    the other supply, with $moved_vias via arrays"
  return $moved_lines
}
