# Functional change on the released top: the fan-in cones of the changed egress registers, from the patched
# RTL's own synthesis (readback_cones.tcl), are copied into the routed database by name, the cones that
# they replace are swept, and only the new cells move and only the changed nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(TOP_FLOW)/eco_timing.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set prefix readback

proc worst {kind} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}
proc microns {value} {
  return [ord::dbu_to_microns $value]
}
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc is_boundary {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [$master isSequential]
}

# south strip: placed area over row area, by tile column, fill and taps left out
set strip_top [ord::microns_to_dbu $::env(STRIP_HEIGHT)]
proc strip_use {label} {
  global block strip_top
  set pitch [ord::microns_to_dbu 85.536]
  set used [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] >= $strip_top} continue
    dict incr used [expr {[$box xMin] / $pitch}] [expr {[$box getDX] * [$box getDY]}]
  }
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $strip_top} continue
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x [$row getSpacing]} {
      dict incr rows [expr {$x / $pitch}] [expr {[$row getSpacing] * [$box dy]}]
    }
  }
  set line "$label: south strip utilization by column of 85.5 um"
  foreach column [lsort -integer [dict keys $rows]] {
    set area [expr {[dict exists $used $column] ? [dict get $used $column] : 0}]
    append line [format " %d:%.1f%%" $column [expr {100.0 * $area / [dict get $rows $column]}]]
  }
  puts $line
}

puts "$prefix: before setup [format %.2f [worst max]] ps, hold [format %.2f [worst min]] ps"
strip_use "$prefix: before"

# the cones
set stream [open $::env(ECO_CONES)]
set cones [read $stream]
close $stream
set registers [dict get $cones registers]
set cells [dict get $cones cells]
set boundary [dict get $cones boundary]
set d_nets [dict get $cones d_nets]

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental

# Boundary nets of the routed top, by the name of the register, port or tile pin that drives them. An
# input port reaches its loads through the flow's buffer tree, which also sets its hold and its port
# budget: the new loads of a port take the tree's net nearest them (below), never the port's own net.
proc buffer_tree {net} {
  set tree [list $net]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach iterm [[lindex $tree $index] getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || ![string match BUF* [$master getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend tree $output
      }
    }
  }
  return $tree
}
set nets [dict create]
set port_trees [dict create]
set touched {}
dict for {name source} $boundary {
  if {[lindex $source 0] eq "port"} {
    set bterm [$block findBTerm [lindex $source 1]]
    if {$bterm eq "NULL"} {
      error "$prefix: no port [lindex $source 1]"
    }
    set net [$bterm getNet]
    dict set port_trees $name [buffer_tree $net]
  } else {
    lassign $source kind driver pin
    set inst [$block findInst [escaped $driver]]
    if {$inst eq "NULL"} {
      error "$prefix: no instance $driver in the routed top"
    }
    set net [[$inst findITerm $pin] getNet]
  }
  if {$net eq "NULL"} {
    error "$prefix: $source drives no net in the routed top"
  }
  dict set nets $name $net
  lappend touched $net
}

# new cells and their own nets
set count 0
set created {}
dict for {name cell} $cells {
  lassign $cell master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "$prefix: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master "${prefix}_[incr count]"]
  lappend created $inst
  foreach {pin net_name} $connections {
    if {![dict exists $nets $net_name]} {
      set net [odb::dbNet_create $block "${prefix}_net_[dict size $nets]"]
      dict set nets $net_name $net
      lappend touched $net
    }
    [$inst findITerm $pin] connect [dict get $nets $net_name]
  }
}
puts "$prefix: [llength $created] cells copied from the cones of [llength $registers] registers"

# the changed registers' D pins move to the new cones, and what drove them alone is swept
set old {}
foreach register $registers {
  set inst [$block findInst [escaped $register]]
  if {$inst eq "NULL"} {
    error "$prefix: no register $register in the routed top"
  }
  set pin [$inst findITerm D]
  lappend old [$pin getNet]
  $pin disconnect
  $pin connect [dict get $nets [dict get $d_nets $register]]
}
set swept 0
set swept_names {}
set queue [lmap net $old {$net getName}]
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL"} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    lappend touched $net
    continue
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[is_boundary $driver]} {
      error "$prefix: [$driver getName] would be left without a load"
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [[$input getNet] getName]
      }
    }
    lappend swept_names [string map {\\ {} / .} [$driver getName]]
    odb::dbInst_destroy $driver
    incr swept
  }
  set touched [lsearch -all -inline -not -exact $touched $net]
  odb::dbNet_destroy $net
}
puts "$prefix: $swept cells swept"

# the swept cells are the only start cells that the change removes, and the change's sign-off configuration
# lists them under its frozen placement's exceptions
set stream [open $::env(ECO_SWEPT) w]
puts $stream "# Generated by flow/fec_decoder/readback_eco.tcl: the cells of release 1.0's top that the read-back"
puts $stream "# change sweeps. Do not edit; make top-readback-swept copies it from the change's build."
puts $stream "\[frozen\]"
puts $stream "except = \["
foreach name [lsort $swept_names] {
  puts $stream "  \"$name\","
}
puts $stream "\]"
close $stream

# Each new cell starts at the mean of the placed pins that it joins; a cell that joins only new cells
# follows its neighbours, and the legaliser then finds each a free site nearby.
proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set located [dict create]
for {set round 0} {$round < 10 && [dict size $located] < [llength $created]} {incr round} {
  foreach inst $created {
    if {[dict exists $located [$inst getName]]} continue
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $placed [$neighbour getName]] || [dict exists $located [$neighbour getName]]} {
          lappend points [pin_center $other]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend points [list [$box xMin] [$box yMin]]
      }
    }
    if {[llength $points] == 0} continue
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {min($y / [llength $points], $strip_top)}]
    $inst setPlacementStatus PLACED
    dict set located [$inst getName] 1
  }
}
if {[dict size $located] < [llength $created]} {
  error "$prefix: [expr {[llength $created] - [dict size $located]}] new cells joined nothing placed"
}

# each new load of a port moves to the net of the port's tree whose driver is nearest
proc driver_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_center $iterm]
    }
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}
dict for {name tree} $port_trees {
  set port_net [dict get $nets $name]
  foreach iterm [$port_net getITerms] {
    if {[lsearch -exact $created [$iterm getInst]] < 0} continue
    lassign [pin_center $iterm] x y
    set best $port_net
    set distance ""
    foreach net [expr {[llength $tree] > 1 ? [lrange $tree 1 end] : $tree}] {
      lassign [driver_center $net] driver_x driver_y
      set here [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance eq "" || $here < $distance} {
        set best $net
        set distance $here
      }
    }
    $iterm disconnect
    $iterm connect $best
    lappend touched $best
    puts "$prefix: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] takes [$best getName], [format %.1f [microns $distance]] um from its driver"
  }
}

# A boundary net that keeps old loads, and whose driver lies far from the new pins that it gains, gets a
# buffer of its own beside the driver, so that its old loads see one small pin more and the long wire hangs
# on the new buffer alone.
set isolate [ord::microns_to_dbu $::env(ECO_ISOLATE_UM)]
set isolate_master [$db findMaster $::env(ECO_ISOLATE_CELL)]
set isolated 0
# by net name: the handles' own text follows memory addresses, which differ from run to run
foreach name [lsort -unique [lmap net $touched {$net getName}]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[lsearch -exact $created [$iterm getInst]] >= 0} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0 || [lsearch -exact $created [$driver getInst]] >= 0} continue
  if {[llength $loads] == [llength [$net getITerms]] - 1} continue
  lassign [pin_center $driver] driver_x driver_y
  set far 0
  foreach load $loads {
    lassign [pin_center $load] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $isolate} {
      set far 1
    }
  }
  if {!$far} continue
  set buffer [odb::dbInst_create $block $isolate_master "${prefix}_isolate_[incr isolated]"]
  lappend created $buffer
  $buffer setLocation $driver_x [expr {min($driver_y, $strip_top)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${prefix}_isolate_net_$isolated"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  lappend touched $output
}
puts "$prefix: $isolated boundary nets buffered beside their drivers"

# legalise the new cells alone
proc legalise {} {
  global block placed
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
}
legalise

# Repair on the new cells and nets alone: every cell and net of the released top is held, except the
# boundary nets, which may gain buffers, and the changed registers, before which hold repair may put one.
# The placement estimate is taken for the new nets only; every other net keeps its extracted parasitics.
proc report_changed {label} {
  global registers
  set pins [lmap register $registers {get_pins "[escaped $register]/D"}]
  set setup [get_property [lindex $pins 0] slack_max]
  set hold [get_property [lindex $pins 0] slack_min]
  foreach pin $pins {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  puts [format "%s: changed registers setup %.1f ps, hold %.1f ps; whole top setup %.2f ps, hold %.2f ps" \
    $label $setup $hold [worst max] [worst min]]
  foreach kind {max min} {
    set path [lindex [find_timing_paths -to $pins -path_delay $kind -group_path_count 1] 0]
    puts [format "%s: worst %s path to the changed registers from %s, %.1f ps" $label $kind \
      [get_full_name [get_property $path startpoint]] [get_property $path slack]]
  }
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
  puts [format "%s: worst setup path of the top %s -> %s, %.1f ps" $label [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
report_changed "$prefix: placed"
set changed_registers [lmap register $registers {$block findInst [escaped $register]}]
set held_nets {}
foreach net [$block getNets] {
  if {[lsearch -exact $touched $net] < 0 && ![string match "${prefix}_*" [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]] && [lsearch -exact $changed_registers $inst] < 0} {
    $inst setDoNotTouch 1
  }
}
repair_design -slew_margin 20 -cap_margin 20
report_changed "$prefix: repaired design"
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
report_changed "$prefix: repaired timing"
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# cells that repair added take the change's prefix too
set repaired 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] || [string match "${prefix}_*" $name]} continue
  $inst rename "${prefix}_repair_[incr repaired]"
  lappend created $inst
}
puts "$prefix: $repaired cells added by repair"
legalise
check_placement -verbose

# route the changed nets again: every net that touches a new cell, and every old net that lost a pin
set names {}
foreach inst $created {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  if {[$block findNet [$net getName]] eq "NULL"} continue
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
report_changed "$prefix: globally routed, placement estimates on the new nets"

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_readback.rpt -verbose 1 -or_seed $::env(OR_SEED)

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
strip_use "$prefix: after"

puts "$prefix: [llength $created] cells added, $swept swept, [llength $names] nets routed again"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
