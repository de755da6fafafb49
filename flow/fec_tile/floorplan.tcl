source $::env(COMMON_SCAN_TCL)

set block [ord::get_db_block]
set swapped [scan_swap_flops $block scan_en]
puts "floorplan: $swapped flops swapped for scan flops"

# groups by query
set slot_pattern {^g_slot\\?\[(\d+)\\?\]\.}
set control_pattern {^u_window_control/}
set retire_pattern {^u_retire/}

proc inst_area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

proc drives_output_port {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return 1
    }
  }
  return 0
}

proc is_port_register {inst} {
  set data [[$inst findITerm D] getNet]
  if {$data ne "NULL"} {
    foreach bterm [$data getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
  }
  set output [[$inst findITerm QN] getNet]
  if {[drives_output_port $output]} {
    return 1
  }
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set inverter [$iterm getInst]
    if {![regexp {^(INV|BUF)} [[$inverter getMaster] getName]]} continue
    if {[drives_output_port [[$inverter findITerm Y] getNet]]} {
      return 1
    }
  }
  return 0
}

set members [dict create pass {} south {} control {}]
set total_area 0.0
foreach inst [scan_flops_in_domain $block tx_clk] {
  dict lappend members pass $inst
  set in_pass([$inst getName]) 1
}
foreach inst [$block getInsts] {
  set total_area [expr {$total_area + [inst_area $inst]}]
  set name [$inst getName]
  if {[regexp $slot_pattern $name -> slot]} {
    dict lappend members slot$slot $inst
  } elseif {[regexp $control_pattern $name]} {
    dict lappend members control $inst
  } elseif {[regexp $retire_pattern $name]} {
    dict lappend members south $inst
  } elseif {[$inst findITerm SI] ne "NULL" && ![info exists in_pass($name)] && [is_port_register $inst]} {
    dict lappend members south $inst
  }
}

set area [dict create]
dict for {group insts} $members {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [inst_area $inst]}]
  }
  dict set area $group $sum
}

set window 0
while {[dict exists $members slot$window]} {
  incr window
}
if {$window < 5 || $window > 7} {
  error "floorplan: found $window slots, expected 5 to 7"
}

# Ring neighbours up to two apart are coupled, so the slots are folded: from the south 0, W-1, 1, W-2, ...
# and no coupling wire spans more than four bands. Window control sits in the middle of the stack.
set order {}
for {set low 0; set high [expr {$window - 1}]} {$low <= $high} {incr low; incr high -1} {
  lappend order slot$low
  if {$high != $low} {
    lappend order slot$high
  }
}
set middle [expr {$window / 2}]
set stack [concat south [lrange $order 0 [expr {$middle - 1}]] control [lrange $order $middle end]]

# band sizes
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

proc snap {value step} {
  return [expr {max(1, round(double($value) / $step)) * $step}]
}

# Port buffers and the placer's own buffers join no region, and global placement keeps them out of every
# region. The regions leave room for them: a column inside the west and east edges, a strip along the
# south edge and a channel over each band.
set edge [expr {40 * $site_width}]
set channel [expr {4 * $row_height}]

set inner_x0 [expr {$core_x0 + $edge}]
set inner_x1 [expr {$core_x1 - $edge}]
set inner_y0 [expr {$core_y0 + $channel}]
set pass_width [snap [expr {($inner_x1 - $inner_x0) * [dict get $area pass] / $total_area}] $site_width]
set decoder_x0 [expr {$inner_x0 + $pass_width}]

# Every band holds its group at the same density, with a channel above it.
set stacked_area 0.0
foreach group $stack {
  set stacked_area [expr {$stacked_area + [dict get $area $group]}]
}
set free_height [expr {$core_y1 - $inner_y0 - ([llength $stack] - 1) * $channel}]

set boxes [dict create pass [list $inner_x0 $inner_y0 $decoder_x0 $core_y1]]
set y $inner_y0
foreach group $stack {
  set height [snap [expr {$free_height * [dict get $area $group] / $stacked_area}] $row_height]
  if {$group eq [lindex $stack end]} {
    set height [expr {$core_y1 - $y}]
  }
  dict set boxes $group [list $decoder_x0 $y $inner_x1 [expr {$y + $height}]]
  set y [expr {$y + $height + $channel}]
}

set dbu [$block getDefUnits]

# placement regions
foreach group [concat pass $stack] {
  lassign [dict get $boxes $group] x0 y0 x1 y1
  set region [odb::dbRegion_create $block $group]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set cluster [odb::dbGroup_create $region $group]
  foreach inst [dict get $members $group] {
    $cluster addInst $inst
  }
  puts [format "floorplan: %-8s %5d cells %8.1f um2  x %7.3f %7.3f  y %7.3f %7.3f" $group \
    [llength [dict get $members $group]] [expr {[dict get $area $group] / $dbu / $dbu}] \
    [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
}
