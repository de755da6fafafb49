set corner $::env(VIEW_CORNER)
set suffix [dict get {slow SS typical TT fast FF} $corner]
set design $::env(VIEW_DESIGN)
set views $::env(VIEWS_DIR)

read_db $::env(VIEW_ODB)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach flavor {RVT LVT SLVT} {
    read_liberty [lindex [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${suffix}_nldm_2*]] 0]
  }
}

# hardened blocks inside this level, at the same corner
if {[info exists ::env(VIEW_MACRO_LIBS)]} {
  foreach lib $::env(VIEW_MACRO_LIBS) {
    read_liberty [string map [list @CORNER@ $corner] $lib]
  }
}

# Once the level has its clock tree, the views are timed with propagated clocks, so that every arc holds
# its insertion delay. Ideal clocks left it out, and a top balanced on such views lost it on every path
# across the tile's edge.
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]

# write_timing_model counts a port's driving cell into every arc, so the views are timed without one
set ::port_driving_cell ""
read_sdc $::env(VIEW_SDC)
write_sdc $views/${design}_$corner.sdc
set written [open $views/${design}_$corner.sdc]
if {[string match "*set_driving_cell*" [read $written]]} {
  error "the constraints of $design still set a driving cell"
}
close $written
if {[info exists ::env(VIEW_SDC_ONLY)] && $::env(VIEW_SDC_ONLY)} {
  exit
}

source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
# the mean insertion delay of each clock at this corner, which the level above balances against
set latency [open $views/${design}_$corner.latency w]
foreach clock [all_clocks] {
  puts $latency [format "%s %.1f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
close $latency

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# The abstract's obstructions end at the last shape, short of the block's margin. They are widened to the
# whole outline, so that the level above routes nothing and lays no strap over the block.
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef.raw
  set raw [open $views/$design.lef.raw]
  set abstract [read $raw]
  close $raw
  set block [ord::get_db_block]
  set outline [format "RECT 0 0 %.3f %.3f ;" [ord::dbu_to_microns [[$block getDieArea] dx]] [ord::dbu_to_microns [[$block getDieArea] dy]]]
  set start [string first "  OBS" $abstract]
  set obstructions [regsub -all {RECT [-0-9. ]+;} [string range $abstract $start end] $outline]
  set lef [open $views/$design.lef w]
  puts -nonewline $lef "[string range $abstract 0 [expr {$start - 1}]]$obstructions"
  close $lef
  file delete $views/$design.lef.raw
}
