# usage: openroad -exit scripts/gate_open_ir.tcl, with LEVEL (fec_tile or fec_decoder), ODB, SPEF, SDC, ACTIVITY
# (activity/activity.tcl of the level's sign-off run) and OUT (a folder for the results) set in the environment;
# at the top also TILE_LIB (the tile's view in the top's sign-off power run, power/macro0.lib) and TILE_RESULT (the
# tile's own results file)

set project [file normalize [file join [file dirname [info script]] ..]]
cd $project
set failures 0

proc measure {name ok value target} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] measure $name $value $target"
  if {!$ok} {
    incr ::failures
  }
}

proc finish {} {
  if {$::failures} {
    puts "FAIL gate_open_ir $::level: $::failures failed"
    exit 1
  }
  puts "PASS gate_open_ir $::level"
  exit 0
}

# MEASURE_LIMIT_<NAME> replaces one limit. It is a test switch, used only to show that a check fails.
proc limit {name value} {
  if {[info exists ::env(MEASURE_LIMIT_$name)]} {
    return $::env(MEASURE_LIMIT_$name)
  }
  return $value
}

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
if {$level ni {fec_tile fec_decoder}} {
  puts "FAIL measure level $level fec_tile|fec_decoder"
  exit 1
}
foreach name {ODB SDC ACTIVITY} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    measure input_$name 0 [expr {[info exists ::env($name)] ? $::env($name) : "(not set)"}] readable
  }
}
if {$level eq "fec_decoder"} {
  foreach name {TILE_LIB TILE_RESULT} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      measure input_$name 0 [expr {[info exists ::env($name)] ? $::env($name) : "(not set)"}] readable
    }
  }
}
if {$failures} {
  finish
}
set out $::env(OUT)
file mkdir $out

# limits per rail at 1x, and for both levels together at 1.25x
set supply 0.7
set level_limit [expr {$level eq "fec_tile" ? [limit TILE_IR_PCT 0.4] : [limit TOP_IR_PCT 2.0]}]
set combined_limit [limit COMBINED_IR_PCT 3.0]
set scale 1.25

read_db $::env(ODB)
set block [ord::get_db_block]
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
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}

# workload activity, as the sign-off command's workload run wrote it for its own power check
namespace eval ::so {}
source $::env(ACTIVITY)

# power pins of the level, and the tile's own figures at the top
set tiles {}
if {$level eq "fec_decoder"} {
  set tile_result [dict create]
  set result_file [open $::env(TILE_RESULT)]
  foreach line [split [read $result_file] "\n"] {
    if {[regexp {^(\S+) (\S+)$} $line -> key value]} {
      dict set tile_result $key $value
    }
  }
  close $result_file
  foreach key {power_mw drop_VDD_mv drop_VSS_mv} {
    if {![dict exists $tile_result $key]} {
      measure tile_result_$key 0 missing $::env(TILE_RESULT)
    }
  }
  if {$failures} {
    finish
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fec_tile"} {
      lappend tiles $inst
    }
  }
  if {[llength $tiles] != 8} {
    measure tiles 0 [llength $tiles] 8
    finish
  }
}

proc total_power_mw {report} {
  set text [read [set file [open $report]]]
  close $file
  if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
    return ""
  }
  return [expr {$total * 1e3}]
}

# Static drop of one rail, with the per-pin voltages kept. The tile is fed over its block pins, and the top at
# the bump feed points that the sign-off configuration lists.
proc rail_drop {label net} {
  set voltages $::out/${label}_$net.voltage.csv
  set arguments [list -net $net -voltage_file $voltages]
  if {$::level eq "fec_decoder"} {
    lappend arguments -vsrc $::out/$net.vsrc
  }
  analyze_power_grid {*}$arguments
  set file [open $voltages]
  gets $file
  set worst 0.0
  set worst_instance ""
  set worst_tile 0.0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr {$net eq "VDD" ? $::supply - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set worst_instance $instance
    }
    if {[string match {g_lane*u_tile} $instance] && $drop > $worst_tile} {
      set worst_tile $drop
    }
  }
  close $file
  return [list [expr {$worst * 1e3}] $worst_instance [expr {$worst_tile * 1e3}]]
}

if {$level eq "fec_decoder"} {
  set toml [read [set file [open signoff/fec_decoder.power.toml]]]
  close $file
  foreach net {VDD VSS} {
    if {![regexp "sources\\.$net = \\\[(\[^=\]*)\\\]\\s*\n" $toml -> points]} {
      measure sources_$net 0 missing signoff/fec_decoder.power.toml
      finish
    }
    set vsrc [open $out/$net.vsrc w]
    set count 0
    foreach {- x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $points] {
      puts $vsrc [format "%s,%s,0.5,%s" $x $y [expr {$net eq "VDD" ? $supply : 0.0}]]
      incr count
    }
    close $vsrc
    puts "sources $net: $count feed points"
  }
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Every clock gate open: each pin of a gated clock network, from the gate's output through its buffers to the
# register clock pins, toggles as the ungated clock does. Data pins keep the workload's activity.
proc gated_network {gate_output} {
  set pins [list $gate_output]
  set frontier [list $gate_output]
  while {[llength $frontier]} {
    set next {}
    foreach pin $frontier {
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        lappend pins $load
        set cell [get_cells -of_objects $load]
        if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
          set output [get_pins -of_objects $cell -filter "direction == output"]
          lappend pins $output
          lappend next $output
        }
      }
    }
    set frontier $next
  }
  return $pins
}

proc open_every_gate {} {
  set gates [get_cells -quiet -filter "ref_name =~ ICG*"]
  set pins 0
  foreach gate $gates {
    set clock_pin [get_pins -of_objects $gate -filter "direction == input && name == CLK"]
    lassign [get_property $clock_pin activity] density duty
    foreach pin [gated_network [get_pins -of_objects $gate -filter "direction == output"]] {
      sta::set_power_pin_activity $pin $density $duty
      incr pins
    }
  }
  return [list [llength $gates] $pins]
}

# workload as annotated, then every gate open
set results [dict create]
foreach label {workload open} {
  if {$label eq "open"} {
    lassign [open_every_gate] gate_count pin_count
    puts "clock gates: $gate_count, $pin_count pins of their clock networks set to the ungated clock's activity"
    if {$level eq "fec_tile" && $gate_count == 0} {
      measure clock_gates 0 0 ">0"
    }
  }
  if {$level eq "fec_decoder"} {
    set tile_power [dict get $tile_result [expr {$label eq "open" ? "power_mw" : "workload_power_mw"}]]
    foreach tile $tiles {
      set_pdnsim_inst_power -inst [$tile getName] -power [expr {$tile_power * 1e-3}]
    }
  }
  report_power -digits 6 > $out/${label}_power.rpt
  set power [total_power_mw $out/${label}_power.rpt]
  if {$power eq ""} {
    measure power_report_$label 0 unparsed $out/${label}_power.rpt
    finish
  }
  if {$level eq "fec_decoder"} {
    set power [expr {$power + 8 * $tile_power}]
  }
  dict set results ${label}_power_mw [format %.4f $power]
  puts [format "power %s %.4f mW" $label $power]
  foreach net {VDD VSS} {
    lassign [rail_drop $label $net] drop instance tile_drop
    dict set results ${label}_drop_${net}_mv [format %.3f $drop]
    dict set results ${label}_worst_${net} $instance
    dict set results ${label}_tile_pins_${net}_mv [format %.3f $tile_drop]
    puts [format "ir %s %s %.3f mV %.3f%% worst %s" $label $net $drop [expr {100 * $drop / 1e3 / $supply}] $instance]
  }
}

# limits on the every-gate-open figures
foreach net {VDD VSS} {
  set drop [dict get $results open_drop_${net}_mv]
  set pct [expr {100 * $drop / 1e3 / $supply}]
  measure gate_open_ir_$net [expr {$pct <= $level_limit}] [format "%.3f%%" $pct] "<=$level_limit%"
  if {$level eq "fec_decoder"} {
    set at_tiles [dict get $results open_tile_pins_${net}_mv]
    set total [expr {$scale * ($at_tiles + [dict get $tile_result drop_${net}_mv])}]
    set pct [expr {100 * $total / 1e3 / $supply}]
    measure gate_open_combined_ir_$net [expr {$pct <= $combined_limit}] \
      [format "%.3f%% (%.3f mV at the tiles' pins, %.3f mV in the tile, x%.2f)" $pct $at_tiles \
         [dict get $tile_result drop_${net}_mv] $scale] "<=$combined_limit%"
  }
}

# results for the level above
set file [open $out/result.txt w]
puts $file "power_mw [dict get $results open_power_mw]"
puts $file "workload_power_mw [dict get $results workload_power_mw]"
foreach net {VDD VSS} {
  puts $file "drop_${net}_mv [dict get $results open_drop_${net}_mv]"
  puts $file "worst_${net} [dict get $results open_worst_${net}]"
  puts $file "workload_drop_${net}_mv [dict get $results workload_drop_${net}_mv]"
}
close $file
finish
