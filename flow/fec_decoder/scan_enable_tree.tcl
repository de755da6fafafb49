# Scan enable tree of the top, built after global placement and before the resizer.
#
# Left to the placer's and the resizer's buffering, scan_en became chains of up to 40 buffers in series,
# each driving some fifty loads and the next buffer: the pass-through ingress register in the west margin,
# at the far end of one chain, saw the enable 3.6 ns after the pin at SS, and the shift mode missed setup by
# 1.29 ns (run top-17, runs/fec_decoder_scan_enable.rst). This stage takes out every buffer below the port's
# own buffer and builds a tree of two levels:
# - leaves: the sinks (every scan flop's SE and each tile's scan_en pin) are split by recursive bisection
#   into groups of at most SCAN_EN_LEAF_SINKS, each driven by a SCAN_EN_LEAF_CELL at the sink nearest the
#   group's centre;
# - spine: the leaf buffers are split the same way into groups of at most SCAN_EN_SPINE_LEAVES, each driven
#   by a SCAN_EN_SPINE_CELL at the leaf nearest its centre. The spine buffers of each side of the port form
#   a chain outwards from the port, nearest first, like the tiles' reset spine, so that the enable reaches
#   the far ends of the die through one strong buffer every group.
# The resizer and the legalizer then treat the new cells as any other; the flow's SDC gives scan_en the shift
# mode's budgets, so that hold repair sees the SE pins nearest the port.
set block [ord::get_db_block]
set db [ord::get_db]

proc scan_enable_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "scan_en: no cell $name"
  }
  return $master
}
set leaf_master [scan_enable_master $::env(SCAN_EN_LEAF_CELL)]
set spine_master [scan_enable_master $::env(SCAN_EN_SPINE_CELL)]
set leaf_sinks $::env(SCAN_EN_LEAF_SINKS)
set spine_leaves $::env(SCAN_EN_SPINE_LEAVES)

set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "scan_en: no port scan_en with a net"
}
set port_net [$port getNet]

# The port's own buffer, if buffer_ports gave it one, stays as the root.
set root_net $port_net
set port_loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $port_loads] == 1} {
  set inst [[lindex $port_loads 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    set root_net [[$inst findITerm Y] getNet]
    puts "scan_en: the port buffer [$inst getName] ([[$inst getMaster] getName]) stays as the root"
  }
}

# every buffer below the root, and every other load as a sink
set buffers {}
set sinks {}
set nets [list $root_net]
set front [list $root_net]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$master isBlock] && [regexp {^(BUF|HB)} [$master getName]]} {
        lappend buffers $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend next $output
          lappend nets $output
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  set front $next
}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set expected [expr {[[$inst getMaster] isBlock] ? "scan_en" : "SE"}]
  if {$pin ne $expected} {
    error "scan_en: [$inst getName]/$pin is on the enable's tree but is no SE pin and no tile's scan_en"
  }
}
puts "scan_en: [llength $buffers] buffers and [llength $sinks] sinks below the root"

foreach iterm $sinks {
  $iterm disconnect
}
foreach inst $buffers {
  odb::dbInst_destroy $inst
}
foreach net [lrange $nets 1 end] {
  odb::dbNet_destroy $net
}

# centre of a sink: its pin for a tile, the cell's centre for a flop
proc scan_enable_point {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Recursive bisection across the wider side of the group's box, at a multiple of the group size, so that
# every group but the last of each split is full. Items are {x y object}.
proc scan_enable_groups {items size} {
  set count [llength $items]
  if {$count <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $items]
  set groups [expr {($count + $size - 1) / $size}]
  set split [expr {(($groups + 1) / 2) * $size}]
  return [concat [scan_enable_groups [lrange $sorted 0 [expr {$split - 1}]] $size] \
    [scan_enable_groups [lrange $sorted $split end] $size]]
}

# the member nearest the group's centre, where its driver goes
proc scan_enable_seat {group} {
  set cx [expr {[::tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
  set cy [expr {[::tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
  set best {}
  set distance {}
  foreach item $group {
    set d [expr {abs([lindex $item 0] - $cx) + abs([lindex $item 1] - $cy)}]
    if {$distance eq "" || $d < $distance} {
      set distance $d
      set best [lrange $item 0 1]
    }
  }
  return $best
}

# a buffer at a point, driving a new net
proc scan_enable_buffer {block master name point} {
  set inst [odb::dbInst_create $block $master $name]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {[lindex $point 0] - $width / 2}] [expr {[lindex $point 1] - $height / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm Y] connect $net
  return $inst
}

# leaves
set items [lmap iterm $sinks {concat [scan_enable_point $iterm] [list $iterm]}]
set leaves {}
set index 0
foreach group [scan_enable_groups $items $leaf_sinks] {
  set point [scan_enable_seat $group]
  set inst [scan_enable_buffer $block $leaf_master "scan_en_leaf_[incr index]" $point]
  set net [[$inst findITerm Y] getNet]
  foreach item $group {
    [lindex $item 2] connect $net
  }
  lappend leaves [concat $point [list $inst]]
}

# spine: each group of leaves gets a driver, and each side's drivers chain outwards from the root
set root_box [[lindex [$port getBPins] 0] getBBox]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
set root_y [expr {([$root_box yMin] + [$root_box yMax]) / 2}]
set sides [dict create west {} east {}]
set index 0
foreach group [scan_enable_groups $leaves $spine_leaves] {
  set point [scan_enable_seat $group]
  set inst [scan_enable_buffer $block $spine_master "scan_en_spine_[incr index]" $point]
  set net [[$inst findITerm Y] getNet]
  foreach item $group {
    [[lindex $item 2] findITerm A] connect $net
  }
  lassign $point x y
  set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
  dict lappend sides [expr {$x < $root_x ? "west" : "east"}] [list $distance $inst]
}
set depth 0
foreach side {west east} {
  set feed $root_net
  set stages 0
  foreach entry [lsort -integer -index 0 [dict get $sides $side]] {
    set inst [lindex $entry 1]
    [$inst findITerm A] connect $feed
    set feed [[$inst findITerm Y] getNet]
    incr stages
  }
  puts "scan_en: $stages spine buffers $side of the port"
  set depth [expr {max($depth, $stages)}]
}
puts "scan_en: [llength $leaves] leaf buffers ([$leaf_master getName], at most $leaf_sinks sinks each),\
  $index spine buffers ([$spine_master getName], at most $spine_leaves leaves each), at most [expr {$depth + 1}]\
  buffers from the root to a sink"
