# usage: openroad -exit scripts/vt_share.tcl, with ODB set in the environment; VT_LIMIT defaults to 0.28

set limit 0.28
if {[info exists ::env(VT_LIMIT)]} {
  set limit $::env(VT_LIMIT)
}

read_db $::env(ODB)
set block [ord::get_db_block]

# logic cells by flavour, physical-only cells left out
set counts [dict create SLVT 0 LVT 0 RVT 0 other 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP|FILLERxp)} $name]} {
    continue
  }
  switch -regexp -- $name {
    {_SL$} { dict incr counts SLVT }
    {_L$} { dict incr counts LVT }
    {_R$} { dict incr counts RVT }
    default { dict incr counts other }
  }
}

set total [expr {[dict get $counts SLVT] + [dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts other]}]
if {$total == 0} {
  puts "FAIL vt_share: no logic cells in $::env(ODB)"
  exit 1
}
set share [expr {double([dict get $counts SLVT]) / $total}]
puts [format "cells %d SLVT %d LVT %d RVT %d other %d" $total [dict get $counts SLVT] [dict get $counts LVT] [dict get $counts RVT] [dict get $counts other]]
if {$share > $limit} {
  puts [format "FAIL vt_share: SLVT %.1f%% of cells, limit %.1f%%" [expr {100 * $share}] [expr {100 * $limit}]]
  exit 1
}
puts [format "PASS vt_share: SLVT %.1f%% of cells, limit %.1f%%" [expr {100 * $share}] [expr {100 * $limit}]]
