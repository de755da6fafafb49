# Setup across the tiles' edges after the read-back change, as flat timing of both netlists reads it at SS.
# The change's Vt trim brings a tile's clock earlier where its flops were late, and the path from rst_n into
# tile 0 then missed flat setup by 1.4 ps in the release build's first complete run (run top-22), while the
# top's own timing on the tile's views kept 17.8 ps there. Each tile pin that flat timing lists under the
# setup margin takes faster Vt flavours on the top's cells of its worst path, nearest the pin first, until
# its setup here has risen by the flat deficit. A flavour swap keeps the footprint and the pins, so no wire
# moves; only the database and the GDS are written again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(TOP_FLOW)/eco_timing.tcl

set db [ord::get_db]
set prefix readback_setup
set setup_margin $::env(ECO_FLAT_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set pin_hold $::env(ECO_PIN_HOLD)

proc worst {kind} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}
set hold_before [worst min]
puts "$prefix: before setup [format %.2f [worst max]] ps, hold [format %.2f $hold_before] ps"
# a swap may not take the top's hold below the margin, nor below where it already was
set hold_floor [expr {min($hold_margin, $hold_before)}]

# the flat deficit of each listed tile pin, at SS in either mode
set lists [lsort [glob -nocomplain $::env(ECO_FLAT_SETUP_LISTS)]]
if {[llength $lists] == 0} {
  error "$prefix: no flat setup lists at $::env(ECO_FLAT_SETUP_LISTS)"
}
set needed [dict create]
foreach file $lists {
  set stream [open $file]
  foreach line [split [string trim [read $stream]] \n] {
    if {$line eq ""} continue
    if {[llength $line] != 5 || [lindex $line 0] ni {into out} || ![string is double [lindex $line 2]]} {
      error "$prefix: unparsed line in $file: $line"
    }
    lassign $line direction name slack mode corner
    if {$corner ne "SS"} continue
    set deficit [expr {$setup_margin - $slack}]
    if {![dict exists $needed $name] || $deficit > [lindex [dict get $needed $name] 1]} {
      dict set needed $name [list $direction $deficit]
    }
  }
  close $stream
}
puts "$prefix: [dict size $needed] tile pins under $setup_margin ps of flat setup at SS"

# the top's cells of a tile pin's worst setup path, nearest the pin first, without registers or the tile
proc top_cells {name direction} {
  set path_end [lindex [find_timing_paths -through [get_pins $name] -path_delay max -group_path_count 1] 0]
  if {$path_end eq ""} {
    error "readback_setup: no setup path through $name"
  }
  set ends {}
  foreach end [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
    if {![get_property $end is_port]} {
      lappend ends [sta::sta_to_db_inst [get_cells -of_objects $end]]
    }
  }
  set before {}
  set after {}
  set side before
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_full_name $pin] eq $name} {
      set side after
      continue
    }
    if {[get_property $pin is_port]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential] || $inst in $ends} continue
    if {$inst in $before || $inst in $after} continue
    lappend $side $inst
  }
  return [expr {$direction eq "into" ? [lreverse $before] : $after}]
}

set faster {_R _L _L _SL}
set swapped 0
set short {}
set missing {}
foreach name [lsort [dict keys $needed]] {
  lassign [dict get $needed $name] direction deficit
  set pin [get_pins $name]
  set start [get_property $pin slack_max]
  # the pin's own hold may not fall below its floor: flat timing reads hold across a tile's edge lower than
  # the views (tile 0's rst_n at FF: 91.6 against 101.0 ps on run top-22)
  set own_floor [expr {min($pin_hold, [get_property $pin slack_min])}]
  foreach inst [top_cells $name $direction] {
    while {[get_property $pin slack_max] - $start < $deficit} {
      set master [$inst getMaster]
      if {![regexp {_(R|L)$} [$master getName] -> flavour]} break
      set twin [$db findMaster [regsub {_(R|L)$} [$master getName] [dict get $faster _$flavour]]]
      if {$twin eq "NULL"} break
      $inst swapMaster $twin
      if {[worst min] < $hold_floor || [get_property $pin slack_min] < $own_floor} {
        $inst swapMaster $master
        puts "$prefix: [$inst getName] to [$twin getName] undone for hold"
        break
      }
      incr swapped
      puts [format "%s: %s %s -> %s, setup at %s %+.1f ps" $prefix [$inst getName] [$master getName] \
        [$twin getName] $name [expr {[get_property $pin slack_max] - $start}]]
    }
  }
  set rise [expr {[get_property $pin slack_max] - $start}]
  # flat slack that the pin should now have: the listed slack and the rise here
  set flat [expr {$setup_margin - $deficit + $rise}]
  if {$rise < $deficit} {
    lappend short $name
  }
  if {$flat < 0} {
    lappend missing $name
  }
  puts [format "%s: %s setup %.1f -> %.1f ps here, +%.1f ps against a flat deficit of %.1f ps (flat %.1f ps expected), hold %.1f ps" \
    $prefix $name $start [get_property $pin slack_max] $rise $deficit $flat [get_property $pin slack_min]]
}
puts "$prefix: $swapped cells swapped; under the margin of $setup_margin ps still: [llength $short] [lsort $short]"
puts "$prefix: after setup [format %.2f [worst max]] ps, hold [format %.2f [worst min]] ps"
# a pin that keeps some setup under the margin is reported above; one that would still miss flat setup stops
# the stage
if {[llength $missing]} {
  error "$prefix: [llength $missing] tile pins would still miss flat setup: [lsort $missing]"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
