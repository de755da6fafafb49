# The core is sized from the synthesized cell area, with every flop counted as the scan flop that replaces it
# after the floorplan. Repair, hold buffers and the clock tree are expected to add 16%, so the core is
# TILE_GROWTH x area / TILE_UTILIZATION, TILE_ASPECT times as tall as wide. Pins sit in a margin of
# TILE_MARGIN around the core.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavor]} {
    set twin [$db findMaster SDFHx${drive}_$flavor]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set scan_area [expr {$scan_area + $area}]
}

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set core_area [expr {$::env(TILE_GROWTH) * $scan_area / $::env(TILE_UTILIZATION)}]
set core_width [expr {sqrt($core_area / $::env(TILE_ASPECT))}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($::env(TILE_ASPECT) * $core_width / $row_height) * $row_height}]

set margin $::env(TILE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 $die_width $die_height]

puts [format "outline: synthesized area %.1f um2, with scan flops %.1f um2" $cell_area $scan_area]
puts [format "outline: core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um" \
  $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height]
