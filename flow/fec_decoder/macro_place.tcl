source $::env(TOP_FLOW)/tile_grid.tcl
set block [ord::get_db_block]
set x0 $::tile_x0
set y0 $::tile_y0
set pitch $::tile_pitch

# eight tiles in one row, lane k at column k, unmirrored
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fec_tile" && [regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
        dict set tiles $lane $inst
    }
}
if {[lsort -integer [dict keys $tiles]] ne {0 1 2 3 4 5 6 7}} {
    utl::error FLW 901 "expected tiles of lanes 0 to 7, found lanes [lsort -integer [dict keys $tiles]]"
}

set channel [expr {$pitch - $::tile_width}]
if {$channel < 10 || $channel > 12} {
    utl::error FLW 902 [format "channel of %.3f um between tiles, outside 10 to 12 um" $channel]
}

dict for {lane inst} $tiles {
    set x [expr {$x0 + $lane * $pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y0] -orientation R0 -exact
    $inst setPlacementStatus LOCKED
}
utl::info FLW 903 [format "tiles placed at y %.3f um from x %.3f um, pitch %.3f um, channels %.3f um" $y0 $x0 $pitch $channel]
