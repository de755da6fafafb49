set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu $::env(TILE_HALO)]

set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fec_tile" && [regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
        dict set tiles $lane [$inst getBBox]
    }
}
set strip_top [expr {[[dict get $tiles 0] yMin] - $halo}]

# shared units in the middle of the strip, a quarter of a tile under each of the two middle tiles
set west [dict get $tiles 3]
set east [dict get $tiles 4]
set middle [expr {([$west xMax] + [$east xMin]) / 2}]
set reach [expr {([$east xMin] - [$west xMax]) / 2 + [$west getDX] / 4}]
set shared_west [expr {$middle - $reach}]
set shared_east [expr {$middle + $reach}]

proc fence {name xlo ylo xhi yhi} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $xlo $ylo $xhi $yhi
    return [odb::dbGroup_create $region $name]
}

# Each lane's registers and counters go under its own tile. The margin west of tile 0 stays out of every
# region, for the pass-through ingress register.
set groups {}
dict for {lane box} $tiles {
    set xlo [expr {$lane == 4 ? $shared_east : [$box xMin]}]
    set xhi [expr {$lane == 3 ? $shared_west : [$box xMax]}]
    dict set groups $lane [fence lane_$lane $xlo [$core yMin] $xhi $strip_top]
}
set shared [fence shared $shared_west [$core yMin] $shared_east $strip_top]

# Cells of the top module itself (port buffers, ties) belong to no unit and stay free.
set count {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || [string first / $name] < 0} {
        continue
    }
    if {[regexp {^g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
        [dict get $groups $lane] addInst $inst
        dict incr count lane_$lane
    } else {
        $shared addInst $inst
        dict incr count shared
    }
}
dict for {name cells} $count {
    utl::info FLW 921 "region $name holds $cells cells"
}
