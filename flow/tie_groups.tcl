# ----------------------------------------------------------------------
# tie_groups.tcl  One tie cell for each group of nearby macro pins
# ----------------------------------------------------------------------
# The repair gives every tied pin a tie cell of its own, about 3,000 of
# them, nearly all on the test, mask and unused data pins of the memories.
# Along each memory edge the pins of one tie level are taken in order and
# grouped, up to the fanout limit and within a span, and each group keeps
# the tie cell of its first pin. The group nets are held as they are, so
# that later repairs do not split them again.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set group_fanout $::env(TIE_GROUP_FANOUT)
set group_span   [expr {$::env(TIE_GROUP_SPAN) * $dbu}]

set pins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_tie* [$master getName]]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net eq "NULL" || [$net getITermCount] != 2} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      set load $iterm
    }
  }
  set memory [$load getInst]
  if {![[$memory getMaster] isBlock]} {
    continue
  }
  lassign [$load getAvgXY] found x y
  dict lappend pins "[$memory getName] [$master getName] $y" [list $x $inst $load $net]
}

set groups  0
set removed 0
set held    {}
dict for {key items} $pins {
  set items [lsort -integer -index 0 $items]
  set first ""
  foreach item $items {
    lassign $item x inst load net
    if {$first ne "" && $count < $group_fanout && $x - $first_x <= $group_span} {
      $load disconnect
      $load connect $first_net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr count
      incr removed
      continue
    }
    set first     $inst
    set first_x   $x
    set first_net $net
    set count     1
    incr groups
    lappend held $net
  }
}
foreach net $held {
  $net setDoNotTouch 1
}
puts [format "tie groups: %d groups on memory pins, %d tie cells removed" $groups $removed]
