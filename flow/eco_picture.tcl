# ----------------------------------------------------------------------
# eco_picture.tcl  Close view of the ECO cells
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_INPUT)
set block [ord::get_db_block]

# Window round the cells that the patch added
set dbu    [$block getDbUnitsPerMicron]
set margin [expr {$::env(ECO_PICTURE_MARGIN) * $dbu}]
set boxes  {}
foreach inst [$block getInsts] {
  if {[string match $::env(ECO_CELL_PATTERN) [$inst getName]]} {
    lappend boxes [$inst getBBox]
  }
}
if {[llength $boxes] == 0} {
  error "eco picture: no cell matches $::env(ECO_CELL_PATTERN)"
}
set x0 [expr {min([join [lmap box $boxes {$box xMin}] ,]) - $margin}]
set y0 [expr {min([join [lmap box $boxes {$box yMin}] ,]) - $margin}]
set x1 [expr {max([join [lmap box $boxes {$box xMax}] ,]) + $margin}]
set y1 [expr {max([join [lmap box $boxes {$box yMax}] ,]) + $margin}]
puts [format "eco picture: %d cells, window %.2f %.2f %.2f %.2f um" [llength $boxes] \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]

# Only the nets of the patch's cells are drawn, and they are highlighted.
set nets {}
foreach inst [$block getInsts] {
  if {[string match $::env(ECO_CELL_PATTERN) [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
  }
}
foreach name [lsort -unique $nets] {
  select -type Net -name $name -highlight 0
}
select -type Inst -name $::env(ECO_CELL_PATTERN) -highlight 1

set options {}
lappend options -display_option [list Nets/Signal false]
foreach net_type {Power Ground} {
  lappend options -display_option [list Nets/$net_type false]
}
lappend options -display_option [list Instances/Physical/Fill\ cell false]
# Pixel box of each patch cell, for the frame that the Makefile draws round
# it (the image is the window at a width of 900 pixels, y downwards).
set scale [expr {900.0 / ($x1 - $x0)}]
set frames [open $::env(ECO_PICTURE_FRAMES) w]
foreach box $boxes {
  puts $frames [format "%d,%d %d,%d" \
    [expr {int(([$box xMin] - $x0) * $scale) - 6}] [expr {int(($y1 - [$box yMax]) * $scale) - 6}] \
    [expr {int(([$box xMax] - $x0) * $scale) + 6}] [expr {int(($y1 - [$box yMin]) * $scale) + 6}]]
}
close $frames

save_image -area [list [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
                       [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]] \
  -width 900 {*}$options $::env(ECO_PICTURE)
