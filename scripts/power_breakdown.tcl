# usage: openroad -exit scripts/power_breakdown.tcl, with LEVEL (fec_tile or fec_decoder), ODB, SPEF,
# ACTIVITY (activity/activity.tcl of the level's sign-off run), PORTS (power/ports.sdc of that run) and REPORT
# set in the environment; at the top also TILE_LIB (the tile's view in that run, power/macro0.lib, whose
# arcs pass the workload's activity on)

set project [file normalize [file join [file dirname [info script]] ..]]
cd $project

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
if {$level ni {fec_tile fec_decoder}} {
  puts "FAIL power_breakdown: LEVEL $level is not fec_tile or fec_decoder"
  exit 1
}
set inputs {ODB SPEF ACTIVITY PORTS}
if {$level eq "fec_decoder"} {
  lappend inputs TILE_LIB
}
foreach name $inputs {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL power_breakdown: $name is not set or not readable"
    exit 1
  }
}
if {![info exists ::env(REPORT)]} {
  puts "FAIL power_breakdown: REPORT is not set"
  exit 1
}

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {R L SL} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_TT_nldm_2*]] 0]
  }
}
if {$level eq "fec_decoder"} {
  read_liberty $::env(TILE_LIB)
}
read_db $::env(ODB)
set block [ord::get_db_block]
read_spef $::env(SPEF)

# The sign-off power check reads no mode's constraints, since the workload annotates every pin: only its port
# drivers and loads, written in ns and pF.
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(PORTS)
namespace eval ::so {}
source $::env(ACTIVITY)

# cell classes
proc kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return block
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    return physical
  }
  if {[regexp {^ICG} $name]} {
    return clock_gate
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} {
    return register
  }
  if {[regexp {^(BUF|HB|INV)} $name]} {
    return buffer
  }
  return logic
}

proc flavour {name} {
  switch -regexp -- $name {
    {_SL$} { return SLVT }
    {_L$} { return LVT }
    {_R$} { return RVT }
  }
  return other
}

# the clock networks, from each clock port through buffers, inverters and clock gates
set clock_root [dict create]
set register_clock [dict create]
foreach clock {clk tx_clk} {
  set frontier [list [$block findNet $clock]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        switch [kind [$inst getMaster]] {
          buffer -
          clock_gate {
            if {[dict exists $clock_root [$inst getName]]} {
              continue
            }
            dict set clock_root [$inst getName] $clock
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
              }
            }
          }
          register {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
              dict set register_clock [$inst getName] $clock
            }
          }
        }
      }
    }
    set frontier $next
  }
}

# domain of the data logic: forward from each register's output and from each input port, up to registers
set domain [dict create]
proc mark {net clock} {
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $::clock_root $name] || [kind [$inst getMaster]] ni {buffer logic}} {
          continue
        }
        set seen [expr {[dict exists $::domain $name] ? [dict get $::domain $name] : ""}]
        if {$seen eq $clock || $seen eq "both"} {
          continue
        }
        dict set ::domain $name [expr {$seen eq "" ? $clock : "both"}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
}
dict for {name clock} $register_clock {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      mark [$iterm getNet] $clock
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk tx_clk}} {
    continue
  }
  mark [$bterm getNet] [expr {[string match tx_* [$bterm getName]] ? "tx_clk" : "clk"}]
}

# power of each cell at the workload, then of each register with its data pins held, which leaves its clock pin
set scene [sta::cmd_scene]
set power [dict create]
foreach inst [$block getInsts] {
  set cell [sta::find_instance [$inst getName]]
  dict set power [$inst getName] [lrange [sta::instance_power $cell $scene] 0 3]
}
foreach name [dict keys $register_clock] {
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin direction] ne "internal" && [get_property $pin lib_pin_name] ne "CLK"} {
      sta::set_power_pin_activity $pin 0 0
    }
  }
}
set clock_pin_power [dict create]
foreach name [dict keys $register_clock] {
  dict set clock_pin_power $name [lindex [sta::instance_power [sta::find_instance $name] $scene] 0]
}

# sums in mW
proc add {key values} {
  if {![dict exists $::sums $key]} {
    dict set ::sums $key {0 0 0 0 0}
  }
  lassign [dict get $::sums $key] count internal switching leakage total
  lassign $values i s l t
  dict set ::sums $key [list [incr count] [expr {$internal + $i * 1e3}] [expr {$switching + $s * 1e3}] \
    [expr {$leakage + $l * 1e3}] [expr {$total + $t * 1e3}]]
}
set sums [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set values [dict get $power $name]
  set class [kind $master]
  if {$class in {block physical}} {
    add "cells $class" $values
    continue
  }
  add total $values
  add "vt [flavour [$master getName]]" $values
  if {[dict exists $clock_root $name]} {
    set clock [dict get $clock_root $name]
    add "group clock_network $clock [expr {$class eq "clock_gate" ? "clock_gate" : "tree_buffer"}]" $values
    add "domain $clock" $values
  } elseif {$class eq "register"} {
    set clock [expr {[dict exists $register_clock $name] ? [dict get $register_clock $name] : "none"}]
    set clock_pin [dict get $clock_pin_power $name]
    lassign $values internal switching leakage total
    add "group clock_network $clock register_clock_pin" [list $clock_pin 0 0 $clock_pin]
    add "group register $clock" [list [expr {$internal - $clock_pin}] $switching $leakage [expr {$total - $clock_pin}]]
    add "domain $clock" $values
  } else {
    set clock [expr {[dict exists $domain $name] ? [dict get $domain $name] : "none"}]
    add "group data_$class $clock" $values
    add "domain $clock" $values
    if {$class eq "buffer"} {
      set origin synthesis
      regexp {^(hold|rebuffer|split|wire|load_slew|input|output)} [lindex [split $name /] end] -> origin
      add "data_buffer_origin $clock $origin" $values
    }
  }
}

set report [open $::env(REPORT) w]
proc line {text} {
  puts $text
  puts $::report $text
}
line "power_breakdown $level at TT, workload activity, mW"
line [format "%-50s %7s %9s %9s %9s %9s" key cells internal switching leakage total]
foreach key [lsort [dict keys $sums]] {
  lassign [dict get $sums $key] count internal switching leakage total
  line [format "%-50s %7d %9.4f %9.4f %9.4f %9.4f" $key $count $internal $switching $leakage $total]
}

# the cells and nets with the most power
set ranked {}
dict for {name values} $power {
  lappend ranked [list $name {*}$values]
}
line "top cells by total power, mW"
foreach entry [lrange [lsort -real -decreasing -index 4 $ranked] 0 14] {
  lassign $entry name internal switching leakage total
  set master [[$block findInst $name] getMaster]
  line [format "  %-60s %-24s %9.4f" $name [$master getName] [expr {$total * 1e3}]]
}
line "top nets by switching power of their driver, mW"
foreach entry [lrange [lsort -real -decreasing -index 2 $ranked] 0 14] {
  lassign $entry name internal switching
  set inst [$block findInst $name]
  set net ""
  set fanout 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [[$iterm getNet] getName]
      set fanout [expr {[llength [[$iterm getNet] getITerms]] - 1}]
    }
  }
  line [format "  %-60s fanout %4d %9.4f" $net $fanout [expr {$switching * 1e3}]]
}

# by cell type
set types [dict create]
dict for {name values} $power {
  set master [[[$block findInst $name] getMaster] getName]
  if {![dict exists $types $master]} {
    dict set types $master {0 0}
  }
  lassign [dict get $types $master] count total
  dict set types $master [list [incr count] [expr {$total + [lindex $values 3] * 1e3}]]
}
set ranked {}
dict for {master entry} $types {
  lappend ranked [list $master {*}$entry]
}
line "top cell types by total power, mW"
foreach entry [lrange [lsort -real -decreasing -index 2 $ranked] 0 19] {
  lassign $entry master count total
  line [format "  %-28s %7d %9.4f" $master $count $total]
}
close $report
puts "PASS power_breakdown $level"
