# usage: openroad -exit scripts/measures.tcl, with ODB and LEVEL (fec_tile or fec_decoder) set in the environment;
# optional SDC, SPEF, and at the top TILE_LIB or TILE_CLK_INSERTION_PS and TILE_TX_CLK_INSERTION_PS

set project [file normalize [file join [file dirname [info script]] ..]]
cd $project
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
set failures 0

proc measure {name ok value target} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] measure $name $value $target"
  if {!$ok} {
    incr ::failures
  }
}

# MEASURE_LIMIT_<NAME> replaces one limit. It is a test switch, used only to show that a check fails.
proc limit {name value} {
  if {[info exists ::env(MEASURE_LIMIT_$name)]} {
    return $::env(MEASURE_LIMIT_$name)
  }
  return $value
}

# the rising max_clock_tree_path of a clock pin in a Liberty view
proc view_insertion {file clock} {
  set view [open $file]
  set text [read $view]
  close $view
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} {
    return ""
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  set text [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([^"]+)"\)} $text -> insertion]} {
    return ""
  }
  return $insertion
}

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

if {$level ni {fec_tile fec_decoder}} {
  puts "FAIL measure level $level fec_tile|fec_decoder"
  exit 1
}
if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  puts "FAIL measure database [expr {[info exists ::env(ODB)] ? $::env(ODB) : {(not set)}}] readable"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Vt share, over logic cells only
set flavours [dict create SLVT 0 LVT 0 RVT 0 other 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  switch -regexp -- [$master getName] {
    {_SL$} { dict incr flavours SLVT }
    {_L$} { dict incr flavours LVT }
    {_R$} { dict incr flavours RVT }
    default { dict incr flavours other }
  }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
set slvt_limit [limit SLVT_SHARE 28]
if {$cells == 0} {
  measure slvt_share 0 "no_cells" "<=$slvt_limit%"
} else {
  set share [expr {100.0 * [dict get $flavours SLVT] / $cells}]
  measure slvt_share [expr {$share <= $slvt_limit}] [format "%.1f%%" $share] "<=$slvt_limit%"
  puts [format "cells %d SLVT %d LVT %d RVT %d other %d" $cells [dict get $flavours SLVT] [dict get $flavours LVT] \
    [dict get $flavours RVT] [dict get $flavours other]]
}

# outline
if {$level eq "fec_tile"} {
  set utilization_target [limit UTILIZATION 52]
  set utilization [expr {100 * $cell_area / (double([$core dx]) * [$core dy])}]
  measure utilization [expr {abs($utilization - $utilization_target) <= 3}] [format "%.1f%%" $utilization] \
    "${utilization_target}+-3%"

  set aspect_target [limit ASPECT 1.8]
  set aspect [expr {double([$core dy]) / [$core dx]}]
  measure aspect_ratio [expr {abs($aspect - $aspect_target) <= 0.1}] [format "%.3f" $aspect] "${aspect_target}+-0.1"
  puts "core [um [$core dx]] x [um [$core dy]] um, die [um [$die dx]] x [um [$die dy]] um"
}

# channels between the tiles and to the west, east and north die edges
if {$level eq "fec_decoder"} {
  set channel_limit [limit CHANNEL_UM 12]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fec_tile"} {
      set box [$inst getBBox]
      regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] tile$lane [$inst getName]]
    }
  }
  set boxes [lsort -integer -index 0 $boxes]
  if {[llength $boxes] != 8} {
    measure tiles 0 [llength $boxes] 8
  }
  set previous {}
  foreach box $boxes {
    lassign $box xlo ylo xhi yhi name instance
    if {$previous eq ""} {
      set channel [expr {$xlo - [$die xMin]}]
      set label "west_edge"
    } else {
      set channel [expr {$xlo - [lindex $previous 2]}]
      set label "[lindex $previous 4]-$name"
    }
    measure channel:$label [expr {$channel >= 0 && [um $channel] <= $channel_limit}] "[um $channel]um" "<=${channel_limit}um"
    set previous $box
  }
  if {[llength $boxes]} {
    set east [expr {[$die xMax] - [lindex $previous 2]}]
    measure channel:east_edge [expr {$east >= 0 && [um $east] <= $channel_limit}] "[um $east]um" "<=${channel_limit}um"
    set north [expr {[$die yMax] - [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]}]
    measure channel:north_edge [expr {$north >= 0 && [um $north] <= $channel_limit}] "[um $north]um" "<=${channel_limit}um"
  }
}

# signal routing layers
set top_layer [limit TOP_LAYER [expr {$level eq "fec_tile" ? "M6" : "M7"}]]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set used {}
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    dict set used [[$path cget -layer] getRoutingLevel] [[$path cget -layer] getName]
    while {[$paths getNextShape $shape]} {
      set layer [$shape cget -layer]
      if {[$layer getRoutingLevel] > 0} {
        dict set used [$layer getRoutingLevel] [$layer getName]
      }
    }
  }
}
if {![dict size $used]} {
  measure signal_layers 0 "not_routed" "<=$top_layer"
} else {
  set levels [lsort -integer [dict keys $used]]
  set highest [lindex $levels end]
  measure signal_layers [expr {$highest <= $top_level}] \
    "[dict get $used [lindex $levels 0]]..[dict get $used $highest]" "<=$top_layer"
}

# timing at SS
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib*]
  }
}
set tile_lib ""
if {$level eq "fec_decoder"} {
  set tile_lib $project/build/fec_decoder/views/fec_tile_slow.lib
  if {[info exists ::env(TILE_LIB)]} {
    set tile_lib $::env(TILE_LIB)
  }
  if {![file readable $tile_lib]} {
    measure tile_view 0 "missing" $tile_lib
    puts "FAIL measures $level: $failures failed"
    exit 1
  }
  read_liberty $tile_lib
}

set sdc $project/constraints/${level}_func.sdc
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  set sdc $::env(SDC)
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Insertion and skew are nominal figures, so the constraints' on-chip variation is taken off.
unset_timing_derate
puts "clock figures at SS from $sdc, $parasitics parasitics"

set mean_arrival {}
foreach clock {clk tx_clk} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fec_tile"} {
      continue
    }
    lappend arrivals [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  if {![llength $arrivals]} {
    puts "$clock: no registers at this level"
    if {$level eq "fec_tile"} {
      measure ${clock}_insertion 0 "no_registers" "none"
    }
    continue
  }
  set earliest [tcl::mathfunc::min {*}[lmap arrival $arrivals {lindex $arrival 0}]]
  set latest [tcl::mathfunc::max {*}[lmap arrival $arrivals {lindex $arrival 1}]]
  set mean [expr {[tcl::mathop::+ {*}[lmap arrival $arrivals {expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}}]] / [llength $arrivals]}]
  dict set mean_arrival $clock $mean
  measure ${clock}_insertion_min 1 [format "%.1fps" $earliest] none
  measure ${clock}_insertion_max 1 [format "%.1fps" $latest] none
  measure ${clock}_insertion_mean 1 [format "%.1fps" $mean] none
  measure ${clock}_skew 1 [format "%.1fps" [expr {$latest - $earliest}]] none
  puts "$clock: [llength $arrivals] register clock pins"
}

# Tile flops are clocked at the arrival on the tile's clock pin plus the tile's own insertion. Decoder-domain
# flops of a tile are held to the top's flops, and the transmit flops, with no top register between tiles, to
# the neighbouring tile's.
if {$level eq "fec_decoder"} {
  set agreement [limit CLOCK_AGREEMENT_PS 30]
  foreach {clock variable} {clk TILE_CLK_INSERTION_PS tx_clk TILE_TX_CLK_INSERTION_PS} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
      set insertion $::env($variable)
      set source $variable
    } else {
      set insertion [view_insertion $tile_lib $clock]
      if {$insertion eq ""} {
        measure ${clock}_tile_insertion 0 "not_in_view" $tile_lib
        continue
      }
      set source "max_clock_tree_path of [file tail $tile_lib]"
    }
    puts [format "%s: tile insertion %.1f ps (%s)" $clock $insertion $source]

    set previous ""
    foreach box $boxes {
      lassign $box xlo ylo xhi yhi name instance
      set pin [get_pins -quiet $instance/$clock]
      if {$pin eq ""} {
        measure ${clock}_tile_arrival:$name 0 "no_pin" "none"
        continue
      }
      set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
      set flops [expr {$arrival + $insertion}]
      measure ${clock}_pin_arrival:$name 1 [format "%.1fps" $arrival] none
      if {[dict exists $mean_arrival $clock]} {
        set difference [expr {$flops - [dict get $mean_arrival $clock]}]
        measure ${clock}_tile_to_top:$name [expr {abs($difference) <= $agreement}] [format "%+.1fps" $difference] \
          "+-${agreement}ps"
      } elseif {$previous ne ""} {
        set difference [expr {$flops - $previous}]
        measure ${clock}_tile_to_west_tile:$name [expr {abs($difference) <= $agreement}] [format "%+.1fps" $difference] \
          "+-${agreement}ps"
      }
      set previous $flops
    }
  }
}

if {$failures} {
  puts "FAIL measures $level: $failures failed"
  exit 1
}
puts "PASS measures $level"
