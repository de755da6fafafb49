# Clock-tree power recovery on a routed level. The tree builder used BUFx24 for every buffer, whose own
# power and input load are far above what 10 to 20 sinks need. Each such buffer takes the cell of least power,
# from a list of smaller and slower flavours, that keeps the clock arrival of its sinks where it was within a
# tolerance, at SS late and FF early; a change that would bring any path through its sinks under the setup
# guard band or the hold floor is undone. Cells keep their origin, and only the nets of resized cells are
# routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(ECO_TIMING)

set block [ord::get_db_block]
set db [ord::get_db]
set prefix power_clock
set guard $::env(ECO_SETUP_GUARD)
set hold_floor $::env(ECO_HOLD_FLOOR)
set port_allowance $::env(ECO_PORT_ALLOWANCE)
set tolerance $::env(ECO_CLOCK_TOLERANCE)
set slew_limit $::env(ECO_CLOCK_SLEW)
set choices $::env(ECO_CLOCK_CELLS)
set start_cells $::env(ECO_CLOCK_FROM)

proc worst {kind} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}
puts [format "%s: before setup %.2f ps, hold %.2f ps" $prefix [worst max] [worst min]]

proc clock_cell {master} {
  return [regexp {^(BUF|INV|CKINV|ICG|HB)} [$master getName]]
}

# the trees, from each clock port: parent and children of every clock cell, and the clock pins that each drives
set parent [dict create]
set root [dict create]
set children [dict create]
set sinks [dict create]
set clock_pins [dict create]
set order {}
foreach clock $::env(ECO_CLOCKS) {
  set frontier [list [list [$block findNet $clock] ""]]
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net driver
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$inst getName]
        if {[clock_cell $master] && [[$iterm getMTerm] getName] ne "SE" && [[$iterm getMTerm] getName] ne "ENA"} {
          if {[dict exists $parent $name]} continue
          dict set parent $name $driver
          dict set root $name $clock
          dict lappend children $driver $name
          lappend order $name
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] $name]
            }
          }
        } elseif {[$master isSequential] || [$master isBlock]} {
          dict lappend sinks $driver "$name/[[$iterm getMTerm] getName]"
          dict lappend clock_pins $clock [list "$name/[[$iterm getMTerm] getName]" [$master isBlock]]
        }
      }
    }
    set frontier $next
  }
}

# every sink below each clock cell
set below [dict create]
foreach name [lreverse $order] {
  set pins [expr {[dict exists $sinks $name] ? [dict get $sinks $name] : {}}]
  if {[dict exists $children $name]} {
    foreach child [dict get $children $name] {
      lappend pins {*}[dict get $below $child]
    }
  }
  dict set below $name $pins
}

# arrivals before any change, late (SS) and early (FF)
worst max
set late0 [dict create]
set early0 [dict create]
foreach name $order {
  foreach pin [dict get $below $name] {
    if {[dict exists $late0 $pin]} continue
    set sta_pin [sta::find_pin $pin]
    dict set late0 $pin [get_property $sta_pin arrival_max_rise]
    dict set early0 $pin [get_property $sta_pin arrival_min_rise]
  }
}
puts "$prefix: [llength $order] clock cells, [dict size $late0] clock pins"

# worst setup and hold of the paths that start or end at a register, in ps
proc register_slack {pin} {
  set inst [get_cells -of_objects [sta::find_pin $pin]]
  set setup 1e30
  set hold 1e30
  foreach register_pin [get_pins -of_objects $inst] {
    if {[get_property $register_pin direction] eq "internal"} continue
    set name [get_property $register_pin lib_pin_name]
    if {$name eq "CLK"} continue
    foreach {kind property} {setup slack_max hold slack_min} {
      set slack [get_property $register_pin $property]
      if {$slack ne "INF" && $slack < [set $kind]} {
        set $kind $slack
      }
    }
  }
  return [list $setup $hold]
}

# mean shift of the clock pins below a cell from where they were, late and early, and their worst slew, in ps
proc shift {name} {
  set late 0.0
  set early 0.0
  set slew 0.0
  set pins [dict get $::below $name]
  foreach pin $pins {
    set sta_pin [sta::find_pin $pin]
    set late [expr {$late + [get_property $sta_pin arrival_max_rise] - [dict get $::late0 $pin]}]
    set early [expr {$early + [get_property $sta_pin arrival_min_rise] - [dict get $::early0 $pin]}]
    set slew [expr {max($slew, [get_property $sta_pin slew_max])}]
  }
  set count [llength $pins]
  return [list [expr {max(abs($late / $count), abs($early / $count))}] $slew]
}

# Cells that drive clock pins are tried, and only if no register below has a path within 2 ps of the guard
# band or the floor. The trunk above them stays as built.
set candidates {}
set near 0
foreach name $order {
  set inst [$block findInst $name]
  if {![dict exists $sinks $name] || [llength [dict get $below $name]] == 0} continue
  if {[lsearch -exact $start_cells [[$inst getMaster] getName]] < 0 || [$inst isDoNotTouch]} continue
  set clear 1
  foreach pin [dict get $below $name] {
    if {[[[$block findInst [file dirname $pin]] getMaster] isBlock]} continue
    lassign [register_slack $pin] setup hold
    if {$setup < $guard + 2 || $hold < $hold_floor + 2} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend candidates $name
  } else {
    incr near
  }
}
puts "$prefix: [llength $candidates] cells tried, $near left as they are for paths near the guard band or the floor"

# The registers of each clock keep their mean arrival at SS where it was against the tiles' clock pins (or
# against nothing in the tile), since the tiles' flops and the top's registers must agree within 30 ps, with
# little room left. While the mean leans more than ECO_CLOCK_CENTER, the changed cell whose own pins lean
# furthest the same way takes the other one of its footprint's LVT and RVT flavours, if that brings the mean
# nearer.
proc lean {clock} {
  set registers 0.0
  set count 0
  set blocks 0.0
  set block_count 0
  foreach item [dict get $::clock_pins $clock] {
    lassign $item pin block
    set moved [expr {[get_property [sta::find_pin $pin] arrival_max_rise] - [dict get $::late0 $pin]}]
    if {$block} {
      set blocks [expr {$blocks + $moved}]
      incr block_count
    } else {
      set registers [expr {$registers + $moved}]
      incr count
    }
  }
  return [expr {$registers / $count - ($block_count ? $blocks / $block_count : 0.0)}]
}

proc late_shift {name} {
  set sum 0.0
  set pins [dict get $::below $name]
  foreach pin $pins {
    set sum [expr {$sum + [get_property [sta::find_pin $pin] arrival_max_rise] - [dict get $::late0 $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc center {} {
  foreach clock $::env(ECO_CLOCKS) {
    set tried {}
    while {1} {
      set offset [lean $clock]
      if {abs($offset) <= $::env(ECO_CLOCK_CENTER)} break
      set pick ""
      set most 0.0
      foreach name $::candidates {
        if {[lsearch -exact $tried $name] >= 0 || [dict get $::root $name] ne $clock} continue
        set cell [[[$::block findInst $name] getMaster] getName]
        if {$cell eq [dict get $::original $name]} continue
        set moved [late_shift $name]
        if {$moved * $offset > 0 && abs($moved) > $most} {
          set pick $name
          set most [expr {abs($moved)}]
        }
      }
      if {$pick eq ""} break
      lappend tried $pick
      set inst [$::block findInst $pick]
      set cell [[$inst getMaster] getName]
      set twin [regsub {_(R|L)$} $cell [expr {[string match *_R $cell] ? "_L" : "_R"}]]
      if {[$::db findMaster $twin] eq "NULL"} continue
      $inst swapMaster [$::db findMaster $twin]
      if {abs([lean $clock]) >= abs($offset) || [lindex [shift $pick] 0] > $::tolerance} {
        $inst swapMaster [$::db findMaster $cell]
      }
    }
    puts [format "%s: %s registers lean %+.2f ps against the tiles' clock pins at SS" $::prefix $clock [lean $clock]]
  }
}

# Every candidate first takes the first cell of the list, which also lightens its driver's load; then each
# takes, twice over, the first cell of the list that keeps its own pins within the tolerance, or else the one
# that comes nearest.
set original [dict create]
foreach name $candidates {
  set inst [$block findInst $name]
  dict set original $name [[$inst getMaster] getName]
  $inst swapMaster [$db findMaster [lindex $choices 0]]
}
foreach pass {1 2} {
  set changed 0
  foreach name $candidates {
    set inst [$block findInst $name]
    set start [[$inst getMaster] getName]
    set chosen ""
    set best ""
    set best_shift 1e30
    foreach cell [concat $choices [list [dict get $original $name]]] {
      $inst swapMaster [$db findMaster $cell]
      lassign [shift $name] moved slew
      if {$slew > $slew_limit && $cell ne [dict get $original $name]} continue
      if {$moved <= $tolerance} {
        set chosen $cell
        break
      }
      if {$moved < $best_shift} {
        set best $cell
        set best_shift $moved
      }
    }
    if {$chosen eq ""} {
      set chosen $best
    }
    $inst swapMaster [$db findMaster $chosen]
    if {$chosen ne $start} {
      incr changed
    }
  }
  puts [format "%s: pass %d, %d cells changed, setup %.2f ps, hold %.2f ps" $prefix $pass $changed [worst max] [worst min]]
}

center

# A path that a change makes worse keeps the guard band of setup and the floor of hold, and a path from or to
# a port or a tile keeps the port allowance above them: sign-off counts a port's budget from the register
# nearest the mean arrival, which it picks again, and a tile's side of a path is its view's model. A path's launch and capture clocks (for a port, those of the
# registers that its budget counts from here) come down a chain of clock cells; every changed cell on such a
# chain, or driven by one of its cells, goes back, until no such path is left.
proc db_name {sta_pin} {
  if {[get_property $sta_pin is_port]} {
    return ""
  }
  return [[sta::sta_to_db_inst [get_cells -of_objects $sta_pin]] getName]
}

set references {}
set signoff_sdc [open $::env(ECO_SIGNOFF_SDC)]
foreach {- pin} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]+)\}\]} [read $signoff_sdc]] {
  set name [db_name [get_pins $pin]]
  if {[lsearch -exact $references $name] < 0} {
    lappend references $name
  }
}
close $signoff_sdc
puts "$prefix: port budgets count from [join $references {, }]"

proc clock_driver {inst_name pin_names} {
  set inst [$::block findInst $inst_name]
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {[lsearch -exact $pin_names [[$iterm getMTerm] getName]] < 0 || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [dict exists $::parent [[$other getInst] getName]]} {
        lappend drivers [[$other getInst] getName]
      }
    }
  }
  return $drivers
}

proc chain_cells {inst_name} {
  if {$inst_name eq ""} {
    set cells {}
    foreach reference $::references {
      lappend cells {*}[chain_cells $reference]
    }
    return $cells
  }
  set inst [$::block findInst $inst_name]
  set drivers [clock_driver $inst_name [expr {[[$inst getMaster] isBlock] ? {clk tx_clk} : {CLK}}]]
  set cells {}
  foreach cell $drivers {
    while {$cell ne ""} {
      lappend cells $cell
      if {[dict exists $::children $cell]} {
        lappend cells {*}[dict get $::children $cell]
      }
      set cell [dict get $::parent $cell]
    }
  }
  return $cells
}

proc late_ends {kind limit} {
  set ends [dict create]
  foreach path_end [find_timing_paths -path_delay $kind -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $limit] {
    set end_pin [get_property $path_end endpoint]
    set start_pin [get_property $path_end startpoint]
    dict set ends [get_full_name $end_pin] [list [get_property $path_end slack] [get_full_name $start_pin] \
      [db_name $start_pin] [db_name $end_pin]]
  }
  return $ends
}

foreach name $candidates {
  set picked($name) [[[$block findInst $name] getMaster] getName]
  [$block findInst $name] swapMaster [$db findMaster [dict get $original $name]]
}
set setup_before [late_ends max [expr {$guard + $port_allowance + 10}]]
set hold_before [late_ends min [expr {$hold_floor + $port_allowance + 10}]]
foreach name $candidates {
  [$block findInst $name] swapMaster [$db findMaster $picked($name)]
}

# a path from or to a port, or across a tile's edge, whose timing inside the tile the views only model
proc edge_path {start_cell end_cell} {
  foreach cell [list $start_cell $end_cell] {
    if {$cell eq "" || [[[$::block findInst $cell] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc broken {} {
  set blamed {}
  set worse 0
  foreach {kind limit before} [list max $::guard $::setup_before min $::hold_floor $::hold_before] {
    dict for {end item} [late_ends $kind [expr {$limit + $::port_allowance}]] {
      lassign $item slack start start_cell end_cell
      if {![edge_path $start_cell $end_cell] && $slack >= $limit} continue
      if {[dict exists $before $end] && $slack >= [lindex [dict get $before $end] 0] - 0.05} continue
      incr worse
      puts [format "%s: %s path from %s to %s at %.2f ps, %s before" $::prefix [expr {$kind eq "max" ? "setup" : "hold"}] \
        $start $end $slack [expr {[dict exists $before $end] ? [format %.2f [lindex [dict get $before $end] 0]] : "above the limit"}]]
      foreach cell [concat [chain_cells $start_cell] [chain_cells $end_cell]] {
        if {[dict exists $::original $cell] && [[[$::block findInst $cell] getMaster] getName] ne [dict get $::original $cell]
            && [lsearch -exact $blamed $cell] < 0} {
          lappend blamed $cell
        }
      }
    }
  }
  return [list $worse $blamed]
}

for {set round 1} {$round <= 10} {incr round} {
  lassign [broken] worse blamed
  if {$worse == 0} break
  if {[llength $blamed] == 0} {
    error "$prefix: $worse paths under the guard band or the floor, made worse by no changed cell on their clocks"
  }
  foreach name $blamed {
    [$block findInst $name] swapMaster [$db findMaster [dict get $original $name]]
  }
  puts [format "%s: round %d, %d paths under the guard band or the floor made worse, %d cells undone" \
    $prefix $round $worse [llength $blamed]]
}
if {$worse} {
  error "$prefix: paths still under the guard band or the floor after 10 rounds"
}

# worst shift of any clock pin from where it was, in ps
proc worst_shift {} {
  set most 0.0
  dict for {pin late} $::late0 {
    set sta_pin [sta::find_pin $pin]
    set most [expr {max($most, abs([get_property $sta_pin arrival_max_rise] - $late), \
      abs([get_property $sta_pin arrival_min_rise] - [dict get $::early0 $pin]))}]
  }
  return $most
}
puts [format "%s: before routing, clock pins within %.2f ps of where they were, setup %.2f ps, hold %.2f ps" \
  $prefix [worst_shift] [worst max] [worst min]]

# Resized cells go back in once the global router holds the routes, so that it sees their nets change. A
# smaller cell keeps its origin, and filler takes the sites that it leaves; a cell that goes back to its own
# size first takes the filler out of its sites.
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
proc route_changes {changes} {
  foreach {name from to} $changes {
    [$::block findInst $name] swapMaster [$::db findMaster $from]
  }
  global_route -start_incremental
  set nets {}
  foreach {name from to} $changes {
    set inst [$::block findInst $name]
    if {[[$::db findMaster $to] getWidth] > [[$inst getMaster] getWidth]} {
      set box [$inst getBBox]
      foreach other [$::block getInsts] {
        if {![regexp {^(FILLER|DECAP)} [[$other getMaster] getName]]} continue
        set fill [$other getBBox]
        if {[$fill xMin] < [$box xMin] + [[$::db findMaster $to] getWidth] && [$fill xMax] > [$box xMin]
            && [$fill yMin] == [$box yMin]} {
          odb::dbInst_destroy $other
        }
      }
    }
    $inst swapMaster [$::db findMaster $to]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS)
  check_placement -verbose
  filler_placement $::env(FILL_CELLS)
  global_connect
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "$::prefix: [llength $nets] nets to route again"
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
  if {![design_is_routed]} {
    error "$::prefix: unrouted nets"
  }
}

# The routed wires, extracted as the final report does, for both corners. Extraction rewrites the wires in
# the database that it reads, so it runs in a session of its own on a copy.
proc extract {} {
  set routed $::env(RESULTS_DIR)/power_clock_routed.odb
  set spef $::env(RESULTS_DIR)/power_clock.spef
  set script $::env(RESULTS_DIR)/power_clock_extract.tcl
  write_db $routed
  set stream [open $script w]
  puts $stream "read_db $routed"
  if {[env_var_exists_and_non_empty PRE_FINAL_REPORT_TCL]} {
    puts $stream "source $::env(PRE_FINAL_REPORT_TCL)"
  }
  puts $stream "define_process_corner -ext_model_index 0 X"
  puts $stream "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $stream "write_spef $spef"
  close $stream
  exec $::env(OPENROAD_EXE) -no_splash -exit -threads $::env(NUM_CORES) $script > $::env(RESULTS_DIR)/power_clock_extract.log 2>@1
  file delete $routed
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

set changes {}
foreach name $candidates {
  set cell [[[$block findInst $name] getMaster] getName]
  if {$cell ne [dict get $original $name]} {
    lappend changes $name [dict get $original $name] $cell
  }
}
route_changes $changes
extract
puts [format "%s: routed, clock pins within %.2f ps of where they were, setup %.2f ps, hold %.2f ps" \
  $prefix [worst_shift] [worst max] [worst min]]

# New wires move some arrivals again. Each tried cell takes whichever of its own footprint's LVT and RVT
# flavours brings its pins nearer to where they were, twice over; no wire moves.
foreach pass {1 2} {
  set changed 0
  foreach name $candidates {
    set inst [$block findInst $name]
    set start [[$inst getMaster] getName]
    set chosen $start
    lassign [shift $name] best
    if {$best <= $tolerance} continue
    foreach flavour {_R _L} {
      set cell [regsub {_(R|L)$} $start $flavour]
      if {$cell eq $start || [$db findMaster $cell] eq "NULL"} continue
      $inst swapMaster [$db findMaster $cell]
      lassign [shift $name] moved
      if {$moved < $best} {
        set chosen $cell
        set best $moved
      }
    }
    $inst swapMaster [$db findMaster $chosen]
    if {$chosen ne $start} {
      incr changed
    }
  }
  puts [format "%s: flavour pass %d, %d cells changed, clock pins within %.2f ps, setup %.2f ps, hold %.2f ps" \
    $prefix $pass $changed [worst_shift] [worst max] [worst min]]
}

center

# the guard band and the floor on the routed wires; cells on the clocks of a path that still breaks them go
# back to their own cell, and their nets are routed once more
lassign [broken] worse blamed
if {$worse} {
  set changes {}
  foreach name $blamed {
    lappend changes $name [[[$block findInst $name] getMaster] getName] [dict get $original $name]
  }
  puts "$prefix: $worse paths under the guard band or the floor on the routed wires, [llength $blamed] cells go back"
  route_changes $changes
  extract
  lassign [broken] worse blamed
  # Wires routed again do not come back where they were, so a path may stay a little under after its cells
  # went back. The stage goes on only if the level still meets the release's targets.
  if {$worse} {
    if {[worst max] < $::env(ECO_SETUP_TARGET) || [worst min] < $::env(ECO_HOLD_TARGET)} {
      error [format "%s: %d paths still under the guard band or the floor, setup %.2f ps, hold %.2f ps" $prefix \
        $worse [worst max] [worst min]]
    }
    puts [format "%s: %d paths of cells that went back stay under the guard band or the floor on their new wires; setup %.2f ps and hold %.2f ps meet the targets" \
      $prefix $worse [worst max] [worst min]]
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

# what changed
set report [open $::env(ECO_REPORT) w]
set resized 0
foreach name $candidates {
  set cell [[[$block findInst $name] getMaster] getName]
  if {$cell eq [dict get $original $name]} continue
  incr resized
  puts $report "resized $name [dict get $original $name] $cell"
}
puts $report [format "shift %.2f" [worst_shift]]
close $report
puts [format "%s: %d cells resized, clock pins within %.2f ps of where they were, setup %.2f ps, hold %.2f ps" \
  $prefix $resized [worst_shift] [worst max] [worst min]]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
