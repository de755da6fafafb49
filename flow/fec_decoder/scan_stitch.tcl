source $::env(TOP_FLOW)/release_regions.tcl
source $::env(COMMON_SCAN_TCL)

set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The tile's own chains, as its stitching leaves them: four on clk, west to east, and one on tx_clk. The
# scan shift simulation traces every top chain through the tile's netlist and fails where these differ.
set tile_chains {468 469 469 469}
set tile_transmit 513

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fec_tile" && [regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    dict set tiles $lane $inst
  }
}
if {[dict size $tiles] != 8} {
  error "scan: found [dict size $tiles] tiles, expected 8"
}

proc flop_segment {inst} {
  return [list [$inst findITerm SI] [$inst findITerm QN]]
}

proc tile_segment {tile input output} {
  return [list [$tile findITerm $input] [$tile findITerm $output]]
}

# A first stage takes D from a port or from a flop of another domain, through buffers and inverters. The
# top has no synchroniser, but its port registers count too, so that no chain can end on one.
proc first_stage {inst} {
  set clock [scan_clock_root [$inst findITerm CLK]]
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    if {[$source findITerm CLK] ne "NULL"} {
      return [expr {[scan_clock_root [$source findITerm CLK]] ne $clock}]
    }
    if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# Each chain runs through the chains of its tile first and then through the top's flops of its strip, from
# the north band, under the tile's scan pins, southward. A chain that ended inside a tile would time its
# scan output from a tile flop across the whole strip, and missed by 15 ps in functional mode. The top's
# flops are sparse, so the bands are 12 rows high.
set band_height [expr {12 * $row_height}]

# the last flop of the list that is no first stage moves to its end
proc end_on_inner {flops} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $flops $index]]} {
      return [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
    }
  }
  return $flops
}

set chains {}
set strips [scan_strips [scan_flops_in_domain $block clk] 16]
for {set chain 0} {$chain < 16} {incr chain} {
  set lane [expr {$chain / 2}]
  set tile [dict get $tiles $lane]
  set flops [end_on_inner [scan_serpentine [lindex $strips $chain] $band_height 0]]
  set segments {}
  set in_tile 0
  foreach tile_chain [list [expr {2 * ($chain % 2)}] [expr {2 * ($chain % 2) + 1}]] {
    lappend segments [tile_segment $tile "scan_in\[$tile_chain\]" "scan_out\[$tile_chain\]"]
    incr in_tile [lindex $tile_chains $tile_chain]
  }
  lappend segments {*}[lmap inst $flops {flop_segment $inst}]
  lappend chains [list "scan_in\[$chain\]" "scan_out\[$chain\]" clk $flops $in_tile $segments "lane $lane"]
}

# The top's transmit flops are the pass-through ingress register, whose every flop takes D from a port, so
# the transmit chains start in the west margin and end on their tiles.
set strips [scan_strips [scan_flops_in_domain $block tx_clk] 4]
for {set chain 0} {$chain < 4} {incr chain} {
  set flops [scan_serpentine [lindex $strips $chain] $band_height 0]
  set segments [lmap inst $flops {flop_segment $inst}]
  set lanes [list [expr {2 * $chain}] [expr {2 * $chain + 1}]]
  foreach lane $lanes {
    lappend segments [tile_segment [dict get $tiles $lane] tx_scan_in tx_scan_out]
  }
  lappend chains [list "tx_scan_in\[$chain\]" "tx_scan_out\[$chain\]" tx_clk $flops [expr {2 * $tile_transmit}] \
    $segments "lanes [join $lanes " and "]"]
}

# lengths and ends before any change
set max_length $::env(SCAN_MAX_LENGTH)
foreach item $chains {
  lassign $item in_port out_port clock flops in_tile segments lanes
  set length [expr {[llength $flops] + $in_tile}]
  puts "scan: $in_port -> $out_port, $length flops on $clock ([llength $flops] of the top, $in_tile in $lanes)"
  if {$length > $max_length} {
    error "scan: $in_port -> $out_port has $length flops, over the limit of $max_length"
  }
  set last [lindex $segments end 0]
  if {[$last getInst] in $flops && [first_stage [$last getInst]]} {
    error "scan: $in_port -> $out_port would end on the first stage [[$last getInst] getName]"
  }
}

# The scan shift simulation compares each traced chain with the length recorded here.
foreach item $chains {
  lassign $item in_port out_port clock flops in_tile segments
  scan_stitch_segments $block $in_port $out_port $segments
  odb::dbIntProperty_create $block "scan chain $in_port" [expr {[llength $flops] + $in_tile}]
}

# Each scan output leaves through a buffer of its own. Ports that buffer_ports saw tied low got none, and the
# stitch then joined them straight to a chain's last flop or tile pin (14 of 20 in run top-10, which sign-off
# fails as ports meeting logic with no buffer).
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port_buffers 0
foreach item $chains {
  set out_port [lindex $item 1]
  set bterm [$block findBTerm $out_port]
  set net [$bterm getNet]
  set driver [scan_driver $net]
  if {$driver eq "NULL"} {
    error "scan: nothing drives $out_port after stitching"
  }
  if {[string match BUF* [[[$driver getInst] getMaster] getName]] &&
      [llength [$net getITerms]] == 1} {
    continue
  }
  set name "scan_port_[string trim [regsub -all {[^A-Za-z0-9]+} $out_port _] _]"
  set inst [odb::dbInst_create $block $port_buffer $name]
  set port_net [odb::dbNet_create $block "${name}_net"]
  $bterm disconnect
  $bterm connect $port_net
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $port_net
  lassign [$driver getAvgXY] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr port_buffers
}
global_connect
puts "scan: $port_buffers scan outputs buffered"

set unlinked 0
foreach inst [scan_flops $block] {
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    incr unlinked
  }
}
if {$unlinked} {
  error "scan: $unlinked scan flops are on no chain"
}

set tied 0
dict for {lane tile} $tiles {
  foreach iterm [$tile getITerms] {
    if {![regexp {^(tx_)?scan_in} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      incr tied
      continue
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL" ? [llength [$net getBTerms]] == 0 : [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      incr tied
    }
  }
}
if {$tied} {
  error "scan: $tied scan inputs of the tiles are on no chain"
}
