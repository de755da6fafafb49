set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

proc bus_bits {block bus} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index] && $base eq $bus} {
      lappend bits [list $index $name]
    } elseif {$name eq $bus} {
      lappend bits [list 0 $name]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# nearest track of a layer, in dbu
proc track {layer axis coord} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set index [expr {max(0, min([llength $tracks] - 1, round(double($coord - $origin) / $step)))}]
  return [lindex $tracks $index]
}

# A pin is four wire widths long, or longer where the layer's minimum area needs it.
proc pin_length {layer} {
  set dbu [[ord::get_db_block] getDefUnits]
  set width [$layer getWidth]
  set length [expr {max(4 * $width, int(ceil([$layer getArea] * $dbu * $dbu / $width)))}]
  return [expr {2 * (($length + 1) / 2)}]
}

proc place_edge_pin {name layer x y} {
  set dbu [[ord::get_db_block] getDefUnits]
  set width [$layer getWidth]
  set length [pin_length $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set size [list [expr {double($length) / $dbu}] [expr {double($width) / $dbu}]]
  } else {
    set size [list [expr {double($width) / $dbu}] [expr {double($length) / $dbu}]]
  }
  place_pin -pin_name $name -layer [$layer getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -pin_size $size -force_to_die_boundary
}

# pass-through, west to east
set pass [lindex [[$block findRegion pass] getBoundaries] 0]
set inputs [concat [bus_bits $block tx_in_data] [bus_bits $block tx_in_valid]]
set outputs [concat [bus_bits $block tx_out_data] [bus_bits $block tx_out_valid]]
set horizontal [list [$tech findLayer M4] [$tech findLayer M6]]

# Bit i of tx_in and bit i of tx_out share one height and one layer, so that the bus runs straight
# through every tile of the row. Neighbouring bits alternate between M4 and M6.
set count [llength $inputs]
set step [expr {double([$core yMax] - [$core yMin]) / $count}]
for {set bit 0} {$bit < $count} {incr bit} {
  set layer [lindex $horizontal [expr {$bit % 2}]]
  set y [track $layer y [expr {round([$core yMin] + ($bit + 0.5) * $step)}]]
  place_edge_pin [lindex $inputs $bit] $layer [$die xMin] $y
  place_edge_pin [lindex $outputs $bit] $layer [$die xMax] $y
}

# south edge: transmit control under the pass-through column, the decoder inputs in the west half, the
# outputs in the east half, clocks and resets between them, and each scan chain's ends under its strip
set south [$tech findLayer M5]
set pass_x0 [$pass xMin]
set pass_x1 [$pass xMax]
set decoder_x0 $pass_x1
set decoder_x1 [$core xMax]
set middle [expr {($decoder_x0 + $decoder_x1) / 2}]

set wanted {}
lappend wanted [list tx_scan_in [expr {$pass_x0 + 0.25 * ($pass_x1 - $pass_x0)}]]
lappend wanted [list tx_clk [expr {$pass_x0 + 0.45 * ($pass_x1 - $pass_x0)}]]
lappend wanted [list tx_rst_n [expr {$pass_x0 + 0.55 * ($pass_x1 - $pass_x0)}]]
lappend wanted [list tx_scan_out [expr {$pass_x0 + 0.75 * ($pass_x1 - $pass_x0)}]]

set chains [llength [bus_bits $block scan_in]]
set strip [expr {double($decoder_x1 - $decoder_x0) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend wanted [list "scan_in\[$chain\]" [expr {$decoder_x0 + ($chain + 0.25) * $strip}]]
  lappend wanted [list "scan_out\[$chain\]" [expr {$decoder_x0 + ($chain + 0.75) * $strip}]]
}

set decoder_inputs {}
foreach bus {pos_data pos_valid pos_first pos_header cfg_threshold} {
  set decoder_inputs [concat $decoder_inputs [bus_bits $block $bus]]
}
set decoder_outputs {}
foreach bus {dec_data dec_valid stat_corrected stat_unsatisfied} {
  set decoder_outputs [concat $decoder_outputs [bus_bits $block $bus]]
}
set spacing [expr {double($middle - $decoder_x0) / ([llength $decoder_inputs] + 2)}]
set index 0
foreach name $decoder_inputs {
  lappend wanted [list $name [expr {$decoder_x0 + [incr index] * $spacing}]]
}
lappend wanted [list clk [expr {$middle - 2 * [$south getPitch]}]]
lappend wanted [list rst_n [expr {$middle - 6 * [$south getPitch]}]]
lappend wanted [list scan_en [expr {$middle + 2 * [$south getPitch]}]]
set spacing [expr {double($decoder_x1 - $middle) / ([llength $decoder_outputs] + 2)}]
set index 0
foreach name $decoder_outputs {
  lappend wanted [list $name [expr {$middle + [incr index] * $spacing}]]
}

# Pins keep four tracks apart: a forward pass pushes them east, a backward pass pulls back any that ran
# past the core.
set pitch [expr {4 * [$south getPitch]}]
set sorted [lsort -real -index 1 $wanted]
set placed {}
set x [expr {[$core xMin] - $pitch}]
foreach item $sorted {
  set x [expr {max([lindex $item 1], $x + $pitch)}]
  lappend placed [list [lindex $item 0] $x]
}
set x [expr {[$core xMax] + $pitch}]
for {set index [expr {[llength $placed] - 1}]} {$index >= 0} {incr index -1} {
  set x [expr {min([lindex $placed $index 1], $x - $pitch)}]
  lset placed $index 1 $x
}
foreach item $placed {
  place_edge_pin [lindex $item 0] $south [track $south x [expr {round([lindex $item 1])}]] [$die yMin]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: no place for [join $unplaced]"
}
