set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
# The platform estimates clock wires at 51 ohm/um. Against the extracted run top-11, that estimate put the
# top's registers 99 ps (clk) and 107 ps (tx_clk) late and the tiles' pins 35 to 121 ps late at SS, so the
# balance below aimed at the wrong arrivals; with M5's values the registers read 0 to 33 ps late and the pins
# 10 to 33 ps (runs/fec_decoder_route.rst, run top-12).
if {$::env(CTS_CLOCK_WIRE_LAYER) ne ""} {
  set_wire_rc -clock -layer $::env(CTS_CLOCK_WIRE_LAYER)
}
estimate_parasitics -placement

# Leaf repair. The tree builder's clusters of at most CTS_CLUSTER_SIZE sinks leave a few sinks on a leaf buffer
# far from them (up to 110 um along the strip in run top-11, 249 sinks beyond 30 um), whose wire then breaks
# the clock slew limit and makes those registers late. Each such sink moves to the nearest leaf buffer of
# the same tree that is clearly nearer and not yet full.
proc repair_leaves {reach margin fanout_cap} {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_[0-9]+_(.*)$} [$net getName] -> tree]} continue
    set driver ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        set driver $it
      }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found x y
    dict lappend leaves $tree [list $net $x $y]
  }
  set moved 0
  set far 0
  dict for {tree list} $leaves {
    foreach leaf $list {
      lassign $leaf net dx dy
      foreach it [$net getITerms] {
        if {[$it isOutputSignal] || ![$it isInputSignal]} continue
        lassign [$it getAvgXY] found x y
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$distance <= [ord::microns_to_dbu $reach]} continue
        incr far
        set best ""
        set best_distance [expr {$distance - [ord::microns_to_dbu $margin]}]
        foreach other $list {
          lassign $other onet ox oy
          if {$onet eq $net} continue
          set d [expr {abs($x - $ox) + abs($y - $oy)}]
          if {$d < $best_distance && [llength [$onet getITerms]] - 1 < $fanout_cap} {
            set best $onet
            set best_distance $d
          }
        }
        if {$best ne ""} {
          $it disconnect
          $it connect $best
          incr moved
        }
      }
    }
  }
  puts "cts: leaf repair moved $moved of $far sinks beyond $reach um to a nearer leaf"
}

repair_leaves 30 10 20
estimate_parasitics -placement

# Tile balance. The tree builder leaves the eight tiles' clock pins up to 145 ps apart, and a hop between
# neighbouring tiles or between a lane's registers and its tile sees that skew. Every tile pin is brought
# to the latest one with buffers in front of it, and the top's registers are then delayed until they meet
# the tiles' flops, one tile insertion delay behind the pins. Arrivals are the slow corner's.
set block [ord::get_db_block]
set corner slow
set ::step_buffer BUFx4_ASAP7_75t_L
set ::pin_buffer BUFx12f_ASAP7_75t_L
set tolerance 6.0

set insertion [dict create]
set latency [open $::env(VIEWS_DIR)/fec_tile_$corner.latency]
foreach line [split [string trim [read $latency]] \n] {
  dict set insertion {*}$line
}
close $latency

proc pin_arrival {pin clock corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  return [expr {1e12 * [dict get [::clock_arrival::at_vertex $vertex rise] $clock $corner]}]
}

proc register_arrival {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [expr {1e12 * [dict get $means $corner]}]
}

# A buffer goes in front of the pin, in the strip just south of the pin for a tile, so that legalizing it
# moves it little.
proc delay_pin {pin buffer name} {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  lassign [$iterm getAvgXY] found x y
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set y [expr {[[$inst getBBox] yMin] - [ord::microns_to_dbu 2.0]}]
  }
  insert_buffer -buffer_cell $buffer -load_pins [get_pins $pin] -buffer_name $name \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  estimate_parasitics -placement
}

# tiles and registers under a clock net, through the tree's buffers
proc tree_sinks {net} {
  set tiles 0
  set registers 0
  if {$net eq "NULL"} {
    return [list 0 0]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[[$inst getMaster] isBlock]} {
      incr tiles
    } elseif {$output ne "NULL" && [string match BUF* [[$inst getMaster] getName]]} {
      lassign [tree_sinks [$output getNet]] below_tiles below_registers
      incr tiles $below_tiles
      incr registers $below_registers
    } else {
      incr registers
    }
  }
  return [list $tiles $registers]
}

# the input of the buffer nearest the root whose tree holds registers and no tile
proc register_root {clock} {
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set mixed ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {[[$inst getMaster] isBlock] || $output eq "NULL"} continue
      lassign [tree_sinks [$output getNet]] tiles registers
      if {$tiles == 0 && $registers > 0} {
        return "[$inst getName]/[[$iterm getMTerm] getName]"
      }
      if {$tiles > 0 && $registers > 0} {
        set mixed [$output getNet]
      }
    }
    if {$mixed eq ""} break
    set net $mixed
  }
  error "cts: no register tree of its own under $clock"
}

proc balance_tiles {pins clock corner target tolerance} {
  foreach pin $pins {
    for {set count 0} {[pin_arrival $pin $clock $corner] < $target - $tolerance && $count < 24} {incr count} {
      set buffer [expr {$count == 0 ? $::pin_buffer : $::step_buffer}]
      delay_pin $pin $buffer "tile_balance_${clock}_[llength [[ord::get_db_block] getInsts]]"
    }
  }
}

# Delaying the registers moves the port's load and legalizing moves the new buffers, so the tiles drift by a
# few ps, and the pins are balanced again after each round.
foreach clock {clk tx_clk} {
  set pins {}
  for {set lane 0} {$lane < 8} {incr lane} {
    lappend pins "g_lane\\\[$lane\\\].u_tile/$clock"
  }
  set tile_insertion [dict get $insertion $clock]
  set root [register_root $clock]
  for {set round 0} {$round < 3} {incr round} {
    set arrivals [lmap pin $pins {pin_arrival $pin $clock $corner}]
    set registers [register_arrival $clock $corner]
    set target [tcl::mathfunc::max {*}$arrivals [expr {$registers - $tile_insertion}]]
    puts [format "cts: %s round %d, tiles %s ps, registers %.1f ps, tile insertion %.1f ps, pins to %.1f ps" \
      $clock $round [join [lmap arrival $arrivals {format %.1f $arrival}] " "] $registers $tile_insertion $target]
    balance_tiles $pins $clock $corner $target $tolerance
    for {set count 0} {[register_arrival $clock $corner] < $target + $tile_insertion - $tolerance && $count < 32} {incr count} {
      delay_pin $root $::step_buffer "register_balance_${clock}_[llength [$block getInsts]]"
    }
    detailed_placement
    estimate_parasitics -placement
  }
  set arrivals [lmap pin $pins {pin_arrival $pin $clock $corner}]
  puts [format "cts: %s balanced, tiles %s ps, registers %.1f ps" $clock \
    [join [lmap arrival $arrivals {format %.1f $arrival}] " "] [register_arrival $clock $corner]]
}
detailed_placement
estimate_parasitics -placement

# Port budgets count from the mean clock arrival, which exists only now, so the constraints are read again
# before the first timing repair.
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# Every ingress bit and every pass-through bit takes hold buffers against the spread of the register tree,
# about 5,300 in all, which is the resizer's default cap of a fifth of the instances.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect

report_tns
report_wns
