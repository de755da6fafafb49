# usage: openroad -exit scripts/check_floorplan.tcl, with ODB (a placed tile) and CONFIG (its flow
# configuration) in the environment

source flow/common/scan.tcl

set passed 0
set failed 0
proc check {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDefUnits]}]]
}

# flow settings
set settings [dict create]
set config [open $::env(CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

proc setting {name} {
  if {[dict exists $::settings $name]} {
    return [dict get $::settings $name]
  }
  return "(unset)"
}

check settings:utilization [expr {[setting TILE_UTILIZATION] eq "0.52"}] "TILE_UTILIZATION [setting TILE_UTILIZATION], wanted 0.52"
check settings:aspect [expr {[setting TILE_ASPECT] eq "1.8"}] "TILE_ASPECT [setting TILE_ASPECT], wanted 1.8"
check settings:layers [expr {[setting MAX_ROUTING_LAYER] eq "M6" && [setting MIN_ROUTING_LAYER] in {M1 M2}}] \
  "signals on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], wanted within M1 to M6"

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]

# outline
set cell_area 0.0
set outside 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [$inst getName]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set utilization [expr {$cell_area / (double($core_width) * $core_height)}]
check utilization [expr {$utilization >= 0.40 && $utilization <= 0.52}] \
  [format "%.1f%% of the core at placement, wanted 40%% to 52%%" [expr {100 * $utilization}]]
set aspect [expr {double($core_height) / $core_width}]
check aspect [expr {abs($aspect - 1.8) <= 0.036}] [format "core %s x %s um, height/width %.3f, wanted 1.8" [um $core_width] [um $core_height] $aspect]

# keep-outs
check keepout:core [expr {$outside == 0}] "$outside cells outside the core"
check keepout:macros [expr {[llength $macros] == 0}] "[llength $macros] macros, wanted none [join [lrange $macros 0 4]]"

set regions [dict create]
foreach region [$block getRegions] {
  dict set regions [$region getName] [lindex [$region getBoundaries] 0]
}
# A globally placed cell may overhang its region's edge, so its centre is what must lie inside.
set strays 0
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set cell [$inst getBBox]
      set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
      set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
      if {$x < [$box xMin] || $y < [$box yMin] || $x > [$box xMax] || $y > [$box yMax]} {
        incr strays
      }
    }
  }
}
check keepout:regions [expr {$strays == 0}] "$strays cells outside their region"

set overlaps {}
set names [dict keys $regions]
foreach first $names {
  foreach second $names {
    if {[string compare $first $second] >= 0} continue
    set a [dict get $regions $first]
    set b [dict get $regions $second]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "$first/$second"
    }
  }
}
check keepout:overlap [expr {[llength $overlaps] == 0}] "[llength $overlaps] overlapping regions [join $overlaps]"

# bands
set window 0
while {[dict exists $regions slot$window]} {
  incr window
}
set folded {}
for {set low 0; set high [expr {$window - 1}]} {$low <= $high} {incr low; incr high -1} {
  lappend folded slot$low
  if {$high != $low} {
    lappend folded slot$high
  }
}
set middle [expr {$window / 2}]
set wanted [concat south [lrange $folded 0 [expr {$middle - 1}]] control [lrange $folded $middle end]]
set stacked [lmap item [lsort -integer -index 1 [lmap name $wanted {
  if {![dict exists $regions $name]} { list $name -1 } else { list $name [[dict get $regions $name] yMin] }
}]] {lindex $item 0}]
check bands:order [expr {$stacked eq $wanted}] "from the south [join $stacked {, }], wanted [join $wanted {, }]"

set gaps {}
for {set index 1} {$index < [llength $wanted]} {incr index} {
  set below [dict get $regions [lindex $wanted [expr {$index - 1}]]]
  set above [dict get $regions [lindex $wanted $index]]
  lappend gaps [expr {[$above yMin] - [$below yMax]}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
check bands:channels [expr {[tcl::mathfunc::min {*}$gaps] >= $row_height}] "narrowest channel between bands [um [tcl::mathfunc::min {*}$gaps]] um"

if {[dict exists $regions pass]} {
  set pass [dict get $regions pass]
  set west [expr {[$pass xMin] - [$core xMin] <= 0.1 * $core_width}]
  set tall [expr {[$pass yMax] - [$pass yMin] >= 0.9 * $core_height}]
  check bands:pass [expr {$west && $tall}] "pass-through column x [um [$pass xMin]] to [um [$pass xMax]], y [um [$pass yMin]] to [um [$pass yMax]] um"
} else {
  check bands:pass 0 "no pass-through region"
}

# pins
set top_level [[$tech findLayer M6] getRoutingLevel]
set sides [dict create]
set misplaced {}
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend misplaced "$name:unplaced"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  if {[$layer getRoutingLevel] > $top_level} {
    lappend high "$name:[$layer getName]"
  }
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } else {
    set side north
  }
  dict set sides $name [list $side [expr {([$box yMin] + [$box yMax]) / 2}] [$layer getName]]
  set wanted_side [expr {[string match tx_in_* $name] ? "west" : [string match tx_out_* $name] ? "east" : "south"}]
  if {$side ne $wanted_side} {
    lappend misplaced "$name:$side"
  }
}
check pins:sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge [join [lrange $misplaced 0 5]]"
check pins:layers [expr {[llength $high] == 0}] "[llength $high] signal pins above M6 [join [lrange $high 0 5]]"

set uneven {}
dict for {name place} $sides {
  if {![regexp {^tx_in_(.*)$} $name -> bit]} continue
  set partner tx_out_$bit
  if {![dict exists $sides $partner] || [lrange [dict get $sides $partner] 1 2] ne [lrange $place 1 2]} {
    lappend uneven $name
  }
}
check pins:heights [expr {[llength $uneven] == 0}] "[llength $uneven] tx_in pins without a tx_out pin at their height and layer [join [lrange $uneven 0 5]]"

# routing layers of signal wires
set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      if {[[$decoder getLayer] getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
}
check routing:layers [expr {$high_wires == 0}] "$high_wires signal wire paths above M6"

# scan
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$inst findITerm SI] eq "NULL" && ![string match ICG* [$master getName]]} {
    incr plain
  }
}
check scan:flops [expr {$plain == 0}] "$plain flops without scan"

# The next flop of a chain is the one whose scan input the net reaches, through buffers and inverters, or
# else the scan output port.
proc chain_next {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match *scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      }
    }
  }
  return $found
}

proc trace_chain {block in_port} {
  set flops {}
  set net [[$block findBTerm $in_port] getNet]
  while {1} {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      return [list $flops "" "branches to [llength $next] places after [llength $flops] flops"]
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      return [list $flops $item ""]
    }
    if {[llength $flops] > 5000} {
      return [list $flops "" "loops"]
    }
    lappend flops $item
    set net [[$item findITerm QN] getNet]
  }
}

set on_chain 0
set lengths {}
foreach {in_port out_port clock} {
  "scan_in[0]" "scan_out[0]" clk "scan_in[1]" "scan_out[1]" clk
  "scan_in[2]" "scan_out[2]" clk "scan_in[3]" "scan_out[3]" clk
  tx_scan_in tx_scan_out tx_clk
} {
  lassign [trace_chain $block $in_port] flops end problem
  set roots [lsort -unique [lmap inst $flops {scan_clock_root [$inst findITerm CLK]}]]
  incr on_chain [llength $flops]
  lappend lengths [llength $flops]
  set ok [expr {$problem eq "" && $end eq $out_port && $roots eq [list $clock]}]
  check "scan:chain:$in_port" $ok "[llength $flops] flops on [join $roots {, }], ends at [expr {$end eq "" ? $problem : $end}]"
}
set decoder [lrange $lengths 0 3]
set mean [expr {[tcl::mathop::+ {*}$decoder] / 4.0}]
set spread [expr {[tcl::mathfunc::max {*}$decoder] - [tcl::mathfunc::min {*}$decoder]}]
check scan:lengths [expr {$spread <= 0.02 * $mean && [lindex $lengths 4] == 513}] \
  "decoder chains [join $decoder {, }], transmit chain [lindex $lengths 4] (wanted 513)"
set total [llength [scan_flops $block]]
check scan:coverage [expr {$on_chain == $total}] "$on_chain of $total scan flops on a chain"

set unenabled 0
foreach inst [scan_flops $block] {
  if {[scan_clock_root [$inst findITerm SE]] ne "scan_en"} {
    incr unenabled
  }
}
check scan:enable [expr {$unenabled == 0}] "$unenabled scan flops whose SE is not driven from scan_en"

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
