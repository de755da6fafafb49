# Hold across the tiles' edges after the read-back change, as flat timing of both netlists reads it at FF.
# Each pin that flat timing lists under its margin gets delay buffers in front of it, beside the pin, until
# its hold slack here has risen by the flat miss plus the margin. Only those nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(TOP_FLOW)/eco_timing.tcl

set block [ord::get_db_block]
set prefix readback_hold
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_floor $::env(ECO_SETUP_FLOOR)
set delay_cell $::env(ECO_DELAY_CELL)

proc worst {kind} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}
puts "$prefix: before setup [format %.2f [worst max]] ps, hold [format %.2f [worst min]] ps"

# deficit of each listed pin: the top's pin of a path out of a tile, the tile's pin of a path into one
set lists [glob -nocomplain $::env(ECO_FLAT_LISTS)]
if {[llength $lists] == 0} {
  error "$prefix: no flat timing lists at $::env(ECO_FLAT_LISTS)"
}
set needed [dict create]
foreach file $lists {
  set stream [open $file]
  foreach line [split [string trim [read $stream]] \n] {
    if {$line eq ""} continue
    lassign $line direction tile_pin top_pin slack
    set pin [expr {$direction eq "into" ? $tile_pin : $top_pin}]
    set deficit [expr {$hold_margin - $slack}]
    if {![dict exists $needed $pin] || $deficit > [dict get $needed $pin]} {
      dict set needed $pin $deficit
    }
  }
  close $stream
}

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental

set count 0
set touched {}
set short {}
dict for {name deficit} $needed {
  set pin [get_pins $name]
  set iterm [sta::sta_to_db_pin $pin]
  set start [get_property $pin slack_min]
  set added 0
  while {[get_property $pin slack_min] - $start < $deficit && $added < 4} {
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set buffer "${prefix}_[incr count]"
    insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name $buffer -net_name "${buffer}_net"
    if {[get_property $pin slack_max] < $setup_floor} {
      puts "$prefix: $name would fall to [format %.1f [get_property $pin slack_max]] ps of setup, $buffer taken out"
      set inserted [$iterm getNet]
      $iterm disconnect
      odb::dbInst_destroy [$block findInst $buffer]
      odb::dbNet_destroy $inserted
      $iterm connect $net
      lappend short $name
      break
    }
    lappend touched $net [$iterm getNet]
    incr added
  }
  puts [format "%s: %s hold %.1f -> %.1f ps here (flat %.1f), %d buffers, setup %.1f ps" $prefix $name $start \
    [get_property $pin slack_min] [expr {$hold_margin - $deficit}] $added [get_property $pin slack_max]]
}
puts "$prefix: [dict size $needed] pins, [llength $touched] nets changed, short of the target: [llength $short]"

# legalise the new cells alone
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]] && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]]} {
    $inst setPlacementStatus [dict get $placed [$inst getName]]
  }
}
check_placement -verbose

set names {}
foreach net $touched {
  set name [$net getName]
  if {$name in $names} continue
  lappend names $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "$prefix: [llength $names] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_readback_hold.rpt -verbose 1 -or_seed $::env(OR_SEED)

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
puts "$prefix: after setup [format %.2f [worst max]] ps, hold [format %.2f [worst min]] ps (changed nets without parasitics)"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
