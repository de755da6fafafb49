# usage: sta -exit scripts/flat_timing.tcl, with TOP_NETLIST, TOP_SPEF, TILE_NETLIST, TILE_SPEF, MODE (func or shift)
# and CORNER (SS or FF) set in the environment

set project [file normalize [file join [file dirname [info script]] ..]]
cd $project
set start [clock seconds]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]

proc finish {verdict reason} {
  global mode corner start
  puts "run time [expr {[clock seconds] - $start}] s"
  puts "$verdict flat_timing $mode $corner $reason"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc slack_text {slack} {
  if {$slack > 1e9} {
    return "none"
  }
  return [format "%.1f" $slack]
}

if {$mode ni {func shift} || $corner ni {SS FF}} {
  finish FAIL "MODE must be func or shift and CORNER SS or FF"
}

# A development switch: the top's nets take a placement estimate or no wire at all. The verdict then fails
# whatever the slack, because the top was not extracted.
set estimate [expr {[info exists ::env(FLAT_TOP_WIRELOAD)] && $::env(FLAT_TOP_WIRELOAD) eq "estimate"}]

foreach name {TOP_NETLIST TILE_NETLIST TILE_SPEF TOP_SPEF} {
  if {$name eq "TOP_SPEF" && $estimate && (![info exists ::env(TOP_SPEF)] || $::env(TOP_SPEF) eq "")} {
    continue
  }
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    finish FAIL "missing $name [expr {[info exists ::env($name)] ? $::env($name) : {(not set)}}]"
  }
}

# libraries of the corner, all three flavours
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set lib [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
    if {[llength $lib] != 1} {
      finish FAIL "missing Liberty for $group $vt $corner under $lib_dir"
    }
    read_liberty $lib
  }
}

# both netlists, each tile instance linked to the routed tile
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -no_black_boxes fec_decoder
if {![sta::network_is_linked]} {
  finish FAIL "fec_decoder did not link"
}

set unlinked 0
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
  set instance [$leaves next]
  if {[$instance liberty_cell] eq "NULL"} {
    puts "unlinked [get_full_name $instance] [get_name [$instance cell]]"
    incr unlinked
  }
}
$leaves finish
if {$unlinked} {
  finish FAIL "$unlinked instances without a Liberty cell"
}

set tiles [get_cells -filter "ref_name == fec_tile" *]
if {[llength $tiles] != 8} {
  finish FAIL "[llength $tiles] fec_tile instances in the top, 8 expected"
}
foreach tile $tiles {
  if {![get_property $tile is_hierarchical]} {
    finish FAIL "[get_full_name $tile] did not link to the tile netlist"
  }
}
puts "linked [sta::network_leaf_instance_count] leaf instances, [llength $tiles] tiles"

# parasitics, the top's own and one copy of the tile's for each instance
if {[info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}

# Drivers that reach no load (clock tree dummy loads, scan ports not yet stitched) carry no parasitics and
# are left out of the count.
proc drives_load {name} {
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq ""} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated_top 0
set unannotated_tile 0
set unloaded 0
set unannotated {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> driver]} {
    continue
  }
  if {![drives_load $driver]} {
    incr unloaded
  } elseif {[regexp {^g_lane\\\[[0-9]+\\\]\.u_tile/} $driver]} {
    incr unannotated_tile
    lappend unannotated $driver
  } else {
    incr unannotated_top
    lappend unannotated $driver
  }
}
foreach driver [lrange $unannotated 0 19] {
  puts "unannotated $driver"
}
puts "unannotated drivers with loads: top $unannotated_top, tiles $unannotated_tile ($unloaded drivers without loads left out)"
if {$unannotated_tile} {
  finish FAIL "$unannotated_tile tile drivers without parasitics from $::env(TILE_SPEF)"
}
if {$unannotated_top && !$estimate} {
  finish FAIL "$unannotated_top top drivers without parasitics from [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : {(not set)}}]"
}

# Port budget reference. Sign-off times the top on the tile's views, where the mean clock arrival that the
# port budgets count from is the mean over the top's own registers. Flat, the tiles' 19,000 flops, clocked a
# tile insertion delay later, would join that mean and move it (619.7 against 562.8 ps at SS in run top-10),
# which is not the budget that the top is signed off against. The clocks are therefore created first, and the
# register nearest the mean of the top's own registers (midpoint of early and late arrival, as sign-off takes
# it) becomes the reference of the mode's port budgets (::port_reference in constraints/fec_decoder_ports.sdc).
# The same pass reports how far each tile's flops are clocked from the top's registers, flat.
set ::clock_tree_built 1
set sdc_text [read [set sdc_file [open $project/constraints/fec_decoder_$mode.sdc]]]
close $sdc_file
if {![regexp -line {^set period (\S+)$} $sdc_text -> period]} {
  finish FAIL "no 'set period' line in constraints/fec_decoder_$mode.sdc"
}
source $project/constraints/fec_decoder_clocks.sdc
set_propagated_clock [all_clocks]
set ::port_reference [dict create]
foreach clock {clk tx_clk} {
  set top_arrivals {}
  set tile_arrivals [dict create]
  foreach pin [all_registers -clock_pins -clock $clock] {
    set rise_min [get_property $pin arrival_min_rise]
    set rise_max [get_property $pin arrival_max_rise]
    if {$rise_min eq "" || $rise_max eq ""} continue
    set arrival [expr {($rise_min + $rise_max) / 2}]
    set name [get_full_name $pin]
    if {[regexp {^g_lane\[([0-9]+)\]\.u_tile/} $name -> lane]} {
      dict lappend tile_arrivals $lane $arrival
    } else {
      lappend top_arrivals [list $arrival $name]
    }
  }
  if {![llength $top_arrivals]} {
    finish FAIL "no top register is clocked by $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $top_arrivals {lindex $item 0}]] / [llength $top_arrivals]}]
  set nearest [lindex [lsort -real -index 0 [lmap item $top_arrivals {list [expr {abs([lindex $item 0] - $mean)}] [lindex $item 1]}]] 0 1]
  dict set ::port_reference $clock [list -clock $clock -reference_pin [get_pins $nearest]]
  puts [format "reference %s: mean of %d top registers %.1f ps, register %s" $clock [llength $top_arrivals] $mean $nearest]
  foreach lane [lsort -integer [dict keys $tile_arrivals]] {
    set values [dict get $tile_arrivals $lane]
    set tile_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "clock agreement %s tile%d: %d flops at %.1f ps, %+.1f ps from the top's registers" \
      $clock $lane [llength $values] $tile_mean [expr {$tile_mean - $mean}]]
  }
}

# constraints of the mode, with the tree built
read_sdc $project/constraints/fec_decoder_$mode.sdc
set_propagated_clock [all_clocks]

# slack by clock, all endpoints and tile endpoints
set endpoints [sta::endpoints]
set worst_setup 1e30
set worst_hold 1e30
foreach clock {clk tx_clk} {
  foreach side {max min} {
    set worst [dict create all 1e30 tiles 1e30]
    set total [dict create all 0.0 tiles 0.0]
    set failing [dict create all 0 tiles 0]
    foreach pin $endpoints {
      set slack [sta::endpoint_slack $pin $clock $side]
      set levels [expr {[string match {g_lane\[*\].u_tile/*} [get_full_name $pin]] ? {all tiles} : {all}}]
      foreach level $levels {
        if {$slack < [dict get $worst $level]} {
          dict set worst $level $slack
        }
        if {$slack < 0} {
          dict set total $level [expr {[dict get $total $level] + $slack}]
          dict incr failing $level
        }
      }
    }
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    foreach level {all tiles} {
      puts [format "clock %s %s %s: wns %s tns %.1f failing %d" $clock $check \
        [expr {$level eq "all" ? "all endpoints" : "tile endpoints"}] \
        [slack_text [dict get $worst $level]] [dict get $total $level] [dict get $failing $level]]
    }
    if {$side eq "max"} {
      set worst_setup [expr {min($worst_setup, [dict get $worst all])}]
    } else {
      set worst_hold [expr {min($worst_hold, [dict get $worst all])}]
    }
  }
}

# worst paths
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

# paths across the tile boundary
set tile_inputs {}
set tile_outputs {}
foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile] {
    if {[regexp {/(clk|tx_clk)$} [get_full_name $pin]]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend tile_inputs $pin
    } else {
      lappend tile_outputs $pin
    }
  }
}
foreach {label pins} [list "into tiles" $tile_inputs "out of tiles" $tile_outputs] {
  set slacks {}
  foreach side {max min} {
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1]
    set worst 1e30
    foreach path_end $ends {
      set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    lappend slacks [slack_text $worst]
  }
  puts "boundary $label setup [lindex $slacks 0] hold [lindex $slacks 1]"
}
report_checks -through $tile_inputs -path_delay min -format full_clock_expanded -digits 1
report_checks -through $tile_outputs -path_delay min -format full_clock_expanded -digits 1

# Hold paths across a tile's edge under FLAT_BOUNDARY_MARGIN, one line each, for the top's boundary
# change (flow/fec_decoder/eco_boundary.tcl): the tile pin that the path crosses and, out of a tile, the
# first top pin that it reaches. Those pins have the same names in the top's own database.
proc tile_of {name} {
  if {[regexp {^(g_lane\[[0-9]+\]\.u_tile)/} $name -> tile]} {
    return $tile
  }
  return ""
}
if {[info exists ::env(FLAT_BOUNDARY_LIST)]} {
  set list [open $::env(FLAT_BOUNDARY_LIST) w]
  set margin $::env(FLAT_BOUNDARY_MARGIN)
  set crossings 0
  foreach {direction pins} [list into $tile_inputs out $tile_outputs] {
    foreach path_end [find_timing_paths -through $pins -path_delay min -slack_max $margin \
                        -group_path_count 100000 -endpoint_path_count 1] {
      set points [lmap point [get_property $path_end points] {get_property $point pin}]
      set names [lmap pin $points {get_full_name $pin}]
      set crossing ""
      for {set i 1} {$i < [llength $names]} {incr i} {
        set before [tile_of [lindex $names [expr {$i - 1}]]]
        set after [tile_of [lindex $names $i]]
        if {$direction eq "into" && $before eq "" && $after ne ""} {
          set crossing [list $after [lindex $points [expr {$i - 1}]]]
          break
        }
        if {$direction eq "out" && $before ne "" && $after eq ""} {
          set crossing [list $before [lindex $points $i]]
          break
        }
      }
      if {$crossing eq ""} {
        finish FAIL "no tile edge found on the hold path to [get_full_name [get_property $path_end endpoint]]"
      }
      # the tile pin on the top's net at the crossing
      lassign $crossing tile top_pin
      set tile_pins {}
      foreach pin [get_pins -of_objects [get_nets -of_objects $top_pin]] {
        if {[string first "$tile/" [get_full_name $pin]] == 0} {
          lappend tile_pins [get_full_name $pin]
        }
      }
      if {[llength $tile_pins] != 1} {
        finish FAIL "[llength $tile_pins] pins of $tile on the top net of [get_full_name $top_pin], on the hold path to [get_full_name [get_property $path_end endpoint]]"
      }
      set tile_pin [lindex $tile_pins 0]
      puts $list [format "%s %s %s %.1f %s %s" $direction $tile_pin [get_full_name $top_pin] \
        [get_property $path_end slack] $mode $corner]
      incr crossings
    }
  }
  close $list
  puts "boundary list: $crossings hold paths under $margin ps in $::env(FLAT_BOUNDARY_LIST)"
}

# Setup paths across a tile's edge under FLAT_SETUP_MARGIN at this corner, one line for each tile pin that
# such a path crosses, with the worst slack through it, for the top's setup change
# (flow/fec_decoder/readback_setup.tcl), which speeds the top's cells beside that pin.
if {[info exists ::env(FLAT_SETUP_LIST)]} {
  set margin $::env(FLAT_SETUP_MARGIN)
  set crossed [dict create]
  foreach path_end [find_timing_paths -through [concat $tile_inputs $tile_outputs] -path_delay max -slack_max $margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set points [lmap point [get_property $path_end points] {get_property $point pin}]
    set names [lmap pin $points {get_full_name $pin}]
    set slack [get_property $path_end slack]
    set found 0
    for {set i 1} {$i < [llength $names]} {incr i} {
      set before [tile_of [lindex $names [expr {$i - 1}]]]
      set after [tile_of [lindex $names $i]]
      if {$before eq $after} continue
      # the tile pin on the top's net at the crossing
      if {$after ne ""} {
        lassign [list into $after [lindex $points [expr {$i - 1}]]] direction tile top_pin
      } else {
        lassign [list out $before [lindex $points $i]] direction tile top_pin
      }
      set tile_pins {}
      foreach pin [get_pins -of_objects [get_nets -of_objects $top_pin]] {
        if {[string first "$tile/" [get_full_name $pin]] == 0} {
          lappend tile_pins [get_full_name $pin]
        }
      }
      if {[llength $tile_pins] != 1} {
        finish FAIL "[llength $tile_pins] pins of $tile on the top net of [get_full_name $top_pin], on the setup path to [get_full_name [get_property $path_end endpoint]]"
      }
      set key [list $direction [lindex $tile_pins 0]]
      incr found
      if {![dict exists $crossed $key] || $slack < [dict get $crossed $key]} {
        dict set crossed $key $slack
      }
    }
    if {!$found} {
      finish FAIL "no tile edge found on the setup path to [get_full_name [get_property $path_end endpoint]]"
    }
  }
  set list [open $::env(FLAT_SETUP_LIST) w]
  foreach key [lsort [dict keys $crossed]] {
    lassign $key direction pin
    puts $list [format "%s %s %.1f %s %s" $direction $pin [dict get $crossed $key] $mode $corner]
  }
  close $list
  puts "setup list: [dict size $crossed] tile pins under $margin ps of setup in $::env(FLAT_SETUP_LIST)"
}

# Scan enable is free in shift mode, and its tree reaches every scan flop and clock-gate test enable of both
# levels. Its worst slack is reported on its own, and the mode fails if it reaches no tile flop.
if {$mode eq "shift"} {
  set slacks {}
  set ends {}
  foreach side {max min} {
    set worst 1e30
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1000000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path_end $paths {
      set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    if {[llength $paths] > [llength $ends]} {
      set ends [lmap path_end $paths {get_full_name [get_property $path_end endpoint]}]
    }
    lappend slacks $worst
  }
  set scan_enable_ends $ends
  set in_tiles [llength [lsearch -all -glob $ends {g_lane\[*\].u_tile/*}]]
  puts [format "scan_en setup %s hold %s: %d endpoints, %d in tiles" [slack_text [lindex $slacks 0]] \
    [slack_text [lindex $slacks 1]] [llength $scan_enable_ends] $in_tiles]
  report_checks -from [get_ports scan_en] -path_delay min_max -format full_clock_expanded -digits 1
  if {$in_tiles == 0 || [lindex $slacks 0] > 1e9} {
    finish FAIL "scan_en times no path into the tiles"
  }
}

# verdict
set result "setup [slack_text $worst_setup] hold [slack_text $worst_hold]"
if {$worst_setup > 1e9 || $worst_hold > 1e9} {
  finish FAIL "$result: no constrained paths"
}
if {$estimate} {
  finish FAIL "$result: the top had no extracted parasitics (FLAT_TOP_WIRELOAD=estimate)"
}
if {$corner eq "SS" && $worst_setup < 0} {
  finish FAIL $result
}
if {$worst_hold < 0} {
  finish FAIL $result
}
finish PASS $result
