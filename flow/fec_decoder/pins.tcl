set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ::used_tracks {}

proc tile_of_lane {lane} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "fec_tile" && [regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> index] && $index == $lane} {
            return $inst
        }
    }
    utl::error FLW 911 "no tile found for lane $lane"
}

# the layer and the centre of a tile pin, in database units
proc tile_pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        utl::error FLW 912 "tile [$inst getName] has no pin $name"
    }
    set box [$iterm getBBox]
    set geometry [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    return [list [$geometry getTechLayer] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each pin takes the free routing track nearest to the place asked for, so no two pins share a track.
proc place_on_track {name layer coordinate side} {
    upvar #0 used_tracks used
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {$side eq "south"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set index [expr {round(double($coordinate - $origin) / $step)}]
    for {set offset 0} {$offset < 64} {incr offset} {
        foreach candidate [list [expr {$index + $offset}] [expr {$index - $offset}]] {
            if {$candidate >= 0 && $candidate < $count && ![dict exists $used [$layer getName],$side,$candidate]} {
                dict set used [$layer getName],$side,$candidate $name
                set track [ord::dbu_to_microns [expr {$origin + $candidate * $step}]]
                set die [[ord::get_db_block] getDieArea]
                switch $side {
                    south { set location [list $track [ord::dbu_to_microns [$die yMin]]] }
                    west { set location [list [ord::dbu_to_microns [$die xMin]] $track] }
                    east { set location [list [ord::dbu_to_microns [$die xMax]] $track] }
                }
                place_pin -pin_name $name -layer [$layer getName] -location $location -force_to_die_boundary
                return
            }
        }
    }
    utl::error FLW 913 "no free [$layer getName] track near the place of $name"
}

proc vertical_layer {layer} {
    if {[$layer getDirection] eq "VERTICAL"} {
        return $layer
    }
    return [[ord::get_db_tech] findLayer M5]
}

# lane data under its tile, each bit below the tile pin that it feeds or comes from
for {set lane 0} {$lane < 8} {incr lane} {
    set tile [tile_of_lane $lane]
    for {set bit 0} {$bit < 64} {incr bit} {
        set index [expr {64 * $lane + $bit}]
        lassign [tile_pin $tile "pos_data\[$bit\]"] layer x y
        place_on_track "ing_data\[$index\]" [vertical_layer $layer] $x south
        lassign [tile_pin $tile "dec_data\[$bit\]"] layer x y
        place_on_track "egr_data\[$index\]" [vertical_layer $layer] $x south
    }
}

# control, clocks, resets and the scan enable in the middle of the south edge
set middle_ports {
    clk rst_n ing_valid ing_frame egr_valid egr_frame tx_clk tx_rst_n scan_en
}
set channel_west [[[tile_of_lane 3] getBBox] xMax]
set channel_east [[[tile_of_lane 4] getBBox] xMin]
set spacing [expr {3 * [[$tech findLayer M5] getPitch]}]
set start [expr {($channel_west + $channel_east) / 2 - ([llength $middle_ports] - 1) * $spacing / 2}]
foreach port $middle_ports {
    place_on_track $port [$tech findLayer M5] $start south
    set start [expr {$start + $spacing}]
}

# Each chain's scan ports lie under its tile, beside the tile's own scan pins. From the middle of the edge,
# the 330 um to tile 0 missed the functional budget of a scan input by 32 ps.
for {set chain 0} {$chain < 16} {incr chain} {
    set tile [tile_of_lane [expr {$chain / 2}]]
    set tile_chain [expr {2 * ($chain % 2)}]
    lassign [tile_pin $tile "scan_in\[$tile_chain\]"] layer x y
    place_on_track "scan_in\[$chain\]" [vertical_layer $layer] $x south
    lassign [tile_pin $tile "scan_out\[[expr {$tile_chain + 1}]\]"] layer x y
    place_on_track "scan_out\[$chain\]" [vertical_layer $layer] $x south
}
# Each transmit chain starts on the ingress register in the west margin, at its north end. From under
# tile 6, the 530 um to that register missed the functional budget of tx_scan_in by 243 ps.
set west_layer [lindex [tile_pin [tile_of_lane 0] tx_in_valid] 0]
set north [expr {[[$block getDieArea] yMax] - 4 * [$west_layer getPitch]}]
for {set chain 0} {$chain < 4} {incr chain} {
    place_on_track "tx_scan_in\[$chain\]" $west_layer [expr {$north - 2 * $chain * [$west_layer getPitch]}] west
    lassign [tile_pin [tile_of_lane [expr {2 * $chain + 1}]] tx_scan_out] layer x y
    place_on_track "tx_scan_out\[$chain\]" [vertical_layer $layer] $x south
}

# pass-through on the west and east edges, level with the pins of tiles 0 and 7
set first [tile_of_lane 0]
set last [tile_of_lane 7]
for {set bit 0} {$bit < 512} {incr bit} {
    lassign [tile_pin $first "tx_in_data\[$bit\]"] layer x y
    place_on_track "tx_in_data\[$bit\]" $layer $y west
    lassign [tile_pin $last "tx_out_data\[$bit\]"] layer x y
    place_on_track "tx_out_data\[$bit\]" $layer $y east
}
lassign [tile_pin $first tx_in_valid] layer x y
place_on_track tx_in_valid $layer $y west
lassign [tile_pin $last tx_out_valid] layer x y
place_on_track tx_out_valid $layer $y east

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 914 "port [$bterm getName] has no place"
    }
}
