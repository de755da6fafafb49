# usage: openroad -exit scripts/check_placed.tcl, with ODB (a placed database), MODE and SDC (one mode and
# its constraints) and REPORT (a file for check_setup's findings) in the environment

set passed 0
set failed 0
proc check {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

foreach lib [lsort [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*]] {
  if {[regexp {_(AO|INVBUF|OA|SEQ|SIMPLE)_(L|R|SL)VT_SS_nldm_\d+\.lib} $lib]} {
    read_liberty $lib
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]

# Sign-off reads the constraints with the tree built, so they are read that way here too.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which leaves the gated registers
# unclocked in shift mode. There the check holds the scan flops' SE pins at 1 in place of the port, and
# times the port into the clock gates' SE, so that it judges their registers' endpoints like the others.
if {$::env(MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 -clock clk [get_ports scan_en]
  set flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
  set_case_analysis 1 [get_pins -of_objects $flops -filter "lib_pin_name == SE"]
}

# constraints
check_setup -verbose > $::env(REPORT)
set findings [open $::env(REPORT)]
set text [string trim [read $findings]]
close $findings
check "constraints:setup" [expr {$text eq ""}] \
  [expr {$text eq "" ? "check_setup is clean" : "check_setup reports [lindex [split $text \n] 0] (see $::env(REPORT))"}]

# macros
set illegal {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
}
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    lappend illegal "$name:not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name:outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend illegal "$name:off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend illegal "$name:overlaps [$other getName]"
    }
  }
}
check "macros:legal" [expr {[llength $illegal] == 0}] "[llength $macros] macros, [llength $illegal] faults [join [lrange $illegal 0 4]]"

# supplies
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      incr open_pins
    }
  }
}
check "supply:pins" [expr {$open_pins == 0}] "$open_pins supply pins of cells on no supply net of their kind"
# Cells are not yet on their rows after global placement, so the grid is checked for itself and its pins.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  set connected [expr {![catch {check_power_grid -net $name -floorplanning} message]}]
  check "supply:grid:$name" $connected "check_power_grid on $name, [llength [$net getBTerms]] block pins [expr {$connected ? "" : $message}]"
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
