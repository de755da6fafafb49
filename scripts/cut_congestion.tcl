# usage: openroad -exit scripts/cut_congestion.tcl, with ODB (a tile after global routing) in the
# environment. For each cut between two bands it counts the global-route guides on vertical layers that
# cross it, against the tracks of those layers over the band's width.

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# The bands are the placement regions, or after their release the boxes kept as block properties.
set bands {}
foreach property [odb::dbProperty_getProperties $block] {
  if {![regexp {^band (\w+)$} [$property getName] -> name] || $name eq "pass"} continue
  lassign [[odb::dbStringProperty_find $block [$property getName]] getValue] x0 y0 x1 y1
  lappend bands [list $name $y0 $y1 $x0 $x1]
}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  if {[$region getName] eq "pass"} continue
  lappend bands [list [$region getName] [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
}
set bands [lsort -integer -index 1 $bands]
if {[llength $bands] < 2} {
  error "cut_congestion: the database keeps no band regions"
}

set vertical {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "VERTICAL" && [$layer getRoutingLevel] <= 6 && [$layer getRoutingLevel] > 1} {
    lappend vertical [$layer getName]
  }
}

set cuts {}
for {set index 1} {$index < [llength $bands]} {incr index} {
  lassign [lindex $bands [expr {$index - 1}]] below - top
  lassign [lindex $bands $index] above bottom - x0 x1
  lappend cuts [list "$below/$above" [expr {($top + $bottom) / 2}] $x0 $x1]
}

set crossing [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni $vertical} continue
    set box [$guide getBox]
    foreach cut $cuts {
      lassign $cut name y
      if {[$box yMin] < $y && [$box yMax] > $y} {
        dict incr crossing "$name,$layer"
      }
    }
  }
}

foreach cut $cuts {
  lassign $cut name y x0 x1
  set line [format "cut %-15s y %7.2f um" $name [expr {double($y) / $dbu}]]
  set used 0
  set tracks 0
  foreach layer $vertical {
    set count [expr {[dict exists $crossing "$name,$layer"] ? [dict get $crossing "$name,$layer"] : 0}]
    set supply [expr {($x1 - $x0) / [[$tech findLayer $layer] getPitch]}]
    incr used $count
    incr tracks $supply
    append line [format "  %s %5d of %5d" $layer $count $supply]
  }
  append line [format "  all %5d of %5d (%.0f%%)" $used $tracks [expr {100.0 * $used / $tracks}]]
  puts $line
}
