# The fan-in cones of the changed registers in the patched RTL's own synthesis, written as a Tcl list that
# readback_eco.tcl copies into the routed top. A cone ends at a register, a port or a tile pin, whose
# names the routed top shares; its gates and nets carry synthesis names that the routed top does not.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(ECO_NETLIST)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc is_boundary {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [$master isSequential]
}

# changed registers, by name
set registers {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[regexp "^$::env(ECO_REGISTERS)\$" $name]} {
    lappend registers $inst
  }
}
if {[llength $registers] != $::env(ECO_REGISTER_COUNT)} {
  error "readback: [llength $registers] registers match ECO_REGISTERS, $::env(ECO_REGISTER_COUNT) expected"
}

# walk back from each D pin
set cone [dict create]
set boundary [dict create]
set pending {}
set d_nets [dict create]
foreach register $registers {
  set net [[$register findITerm D] getNet]
  lappend pending $net
  dict set d_nets [plain [$register getName]] [$net getName]
}
set visited [dict create]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set name [$net getName]
  if {[dict exists $visited $name]} continue
  dict set visited $name 1

  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [list inst [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [list port [$bterm getName] ""]
    }
  }
  if {[llength $drivers] != 1} {
    error "readback: net $name has [llength $drivers] drivers"
  }
  lassign [lindex $drivers 0] kind object pin
  if {$kind eq "port"} {
    dict set boundary $name [list port $object]
    continue
  }
  if {[is_boundary $object]} {
    dict set boundary $name [list pin [plain [$object getName]] $pin]
    continue
  }
  set connections {}
  foreach iterm [$object getITerms] {
    set input [$iterm getNet]
    if {$input eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    lappend connections [[$iterm getMTerm] getName] [$input getName]
    if {[$iterm isInputSignal]} {
      lappend pending $input
    }
  }
  dict set cone [$object getName] [list [[$object getMaster] getName] $connections]
}

set out [open $::env(ECO_CONES) w]
puts $out [list registers [lmap register $registers {plain [$register getName]}] \
  d_nets $d_nets cells $cone boundary $boundary]
close $out
puts "readback: [llength $registers] registers, [dict size $cone] cells in their cones, [dict size $boundary] boundary nets"
dict for {net source} $boundary {
  puts "readback: boundary $net <- $source"
}
