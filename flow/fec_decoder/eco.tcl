# Metal-neutral engineering change on the routed top: a tile whose input pins miss setup gets its clock pin
# later by slower Vt flavours of the balance buffers that serve that pin alone. A flavour swap keeps the
# footprint and the pins, so no wire moves; only the database and the GDS are written again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
read_sdc $::env(ECO_SOURCE)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# worst slack over both corners, in ps
proc worst {kind} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}

set hold_before [worst min]
puts "eco: before setup [format %.2f [worst max]] ps, hold [format %.2f $hold_before] ps"
# a swap may not take hold below the margin, nor below where it already was
set hold_floor [expr {min($hold_margin, $hold_before)}]

# tile input pins that miss setup, by tile
set late [dict create]
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == fec_tile" *]] {
  if {[get_property $pin direction] ne "input"} continue
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack >= $setup_margin} continue
  set tile [get_full_name [get_cells -of_objects $pin]]
  if {![dict exists $late $tile] || $slack < [dict get $late $tile]} {
    dict set late $tile $slack
  }
}

# the chain of buffers that drive one tile's clock pin and nothing else, nearest the pin first
proc exclusive_buffers {tile clock_pin} {
  set chain {}
  set inst [sta::sta_to_db_inst [get_cells $tile]]
  set net [[$inst findITerm $clock_pin] getNet]
  while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
    set driver NULL
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        set driver [$it getInst]
      }
    }
    if {$driver eq "NULL" || ![string match tile_balance_* [$driver getName]]} break
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

set slower {_SL _L _L _R}
set swapped 0
dict for {tile slack} $late {
  puts "eco: $tile inputs at [format %.2f $slack] ps"
  foreach inst [exclusive_buffers $tile clk] {
    set name [[$inst getMaster] getName]
    regexp {_(SL|L|R)$} $name -> flavour
    set twin [$db findMaster [regsub {_(SL|L)$} $name [dict get $slower _$flavour]]]
    if {$flavour eq "R" || $twin eq "NULL"} continue
    set old [$inst getMaster]
    $inst swapMaster $twin
    if {[worst min] < $hold_floor} {
      $inst swapMaster $old
      puts "eco: [$inst getName] to [$twin getName] undone for hold"
      continue
    }
    incr swapped
    puts "eco: [$inst getName] $name -> [$twin getName]"
    set now 1e30
    foreach pin [get_pins -of_objects [get_cells $tile]] {
      if {[get_property $pin direction] ne "input"} continue
      set s [get_property $pin slack_max]
      if {$s ne "INF" && $s < $now} {
        set now $s
      }
    }
    if {$now >= $setup_margin} break
  }
}

puts "eco: $swapped buffers swapped; after setup [format %.2f [worst max]] ps, hold [format %.2f [worst min]] ps"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
