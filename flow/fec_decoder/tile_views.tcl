set corner $::env(VIEW_CORNER)
set suffix [dict get {slow SS typical TT fast FF} $corner]
set views $::env(VIEWS_DIR)

read_db $::env(TILE_ODB)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach flavor {RVT LVT SLVT} {
        read_liberty [lindex [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${suffix}_nldm_2*]] 0]
    }
}

# write_timing_model counts a port's driving cell into every arc, so the views are timed without one
set ::port_driving_cell ""
read_sdc $::env(TILE_SDC)
write_sdc $views/fec_tile_$corner.sdc
set written [open $views/fec_tile_$corner.sdc]
if {[string match "*set_driving_cell*" [read $written]]} {
    error "the tile's constraints still set a driving cell"
}
close $written

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name fec_tile_$corner $views/fec_tile_$corner.lib

# The abstract's obstructions end at the last shape, short of the tile's margin. They are widened to the
# whole outline, so that the top routes nothing and lays no strap over a tile.
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $views/fec_tile.lef.raw
    set raw [open $views/fec_tile.lef.raw]
    set abstract [read $raw]
    close $raw
    set block [ord::get_db_block]
    set outline [format "RECT 0 0 %.3f %.3f ;" [ord::dbu_to_microns [[$block getDieArea] dx]] [ord::dbu_to_microns [[$block getDieArea] dy]]]
    set start [string first "  OBS" $abstract]
    set obstructions [regsub -all {RECT [-0-9. ]+;} [string range $abstract $start end] $outline]
    set lef [open $views/fec_tile.lef w]
    puts -nonewline $lef "[string range $abstract 0 [expr {$start - 1}]]$obstructions"
    close $lef
    file delete $views/fec_tile.lef.raw
}
