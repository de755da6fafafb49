set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set failures 0

proc fail {message} {
    upvar #0 failures failures
    incr failures
    puts "FAIL: $message"
}

proc um {value} {
    return [format %.3f [ord::dbu_to_microns $value]]
}

# tiles
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fec_tile" && [regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
        dict set tiles $lane $inst
    }
}
if {[lsort -integer [dict keys $tiles]] ne {0 1 2 3 4 5 6 7}} {
    fail "tiles of lanes [lsort -integer [dict keys $tiles]], not 0 to 7"
}
set first [[dict get $tiles 0] getBBox]
dict for {lane inst} $tiles {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
        fail "tile $lane is [$inst getOrient], not R0"
    }
    if {[$box yMin] != [$first yMin]} {
        fail "tile $lane at y [um [$box yMin]], tile 0 at [um [$first yMin]]"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
        fail "tile $lane at ([um [$box xMin]], [um [$box yMin]]) is off the placement grid"
    }
    if {$lane > 0} {
        set west [[dict get $tiles [expr {$lane - 1}]] getBBox]
        set channel [ord::dbu_to_microns [expr {[$box xMin] - [$west xMax]}]]
        if {$channel < 10 || $channel > 12} {
            fail "channel of $channel um west of tile $lane, outside 10 to 12 um"
        }
    }
}
set last [[dict get $tiles 7] getBBox]
foreach {side distance target} [list west [expr {[$first xMin] - [$die xMin]}] $::env(WEST_EDGE) east [expr {[$die xMax] - [$last xMax]}] $::env(TILE_EDGE)] {
    if {abs([ord::dbu_to_microns $distance] - $target) > 0.5} {
        fail "[um $distance] um from the $side die edge to the nearest tile, not $target um"
    }
}

# pins
proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        fail "port $name has no pin"
        return {}
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set allowed {M1 M2 M3 M4 M5 M6 M7}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ni $allowed} {
                fail "port [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}

for {set lane 0} {$lane < 8} {incr lane} {
    set tile [[dict get $tiles $lane] getBBox]
    for {set bit [expr {64 * $lane}]} {$bit < 64 * $lane + 64} {incr bit} {
        foreach name [list "ing_data\[$bit\]" "egr_data\[$bit\]"] {
            lassign [pin_box $name] layer xlo ylo xhi yhi
            if {$layer eq ""} continue
            if {$ylo != [$die yMin] || $xlo < [$tile xMin] || $xhi > [$tile xMax]} {
                fail "$name at ([um $xlo], [um $ylo]) is not on the south edge under tile $lane"
            }
        }
    }
}

set middle_west [[[dict get $tiles 3] getBBox] xMin]
set middle_east [[[dict get $tiles 4] getBBox] xMax]
foreach name {clk rst_n ing_valid ing_frame egr_valid egr_frame tx_clk tx_rst_n scan_en} {
    lassign [pin_box $name] layer xlo ylo xhi yhi
    if {$layer ne "" && ($ylo != [$die yMin] || $xlo < $middle_west || $xhi > $middle_east)} {
        fail "$name at ([um $xlo], [um $ylo]) is not on the south edge in the middle"
    }
}

foreach {port tile_pin edge tile} [list tx_in tx_in west 0 tx_out tx_out east 7] {
    set inst [dict get $tiles $tile]
    for {set bit 0} {$bit <= 512} {incr bit} {
        set suffix [expr {$bit < 512 ? "_data\[$bit\]" : "_valid"}]
        lassign [pin_box $port$suffix] layer xlo ylo xhi yhi
        if {$layer eq ""} continue
        set target [[$inst findITerm $tile_pin$suffix] getBBox]
        set at_edge [expr {$edge eq "west" ? $xlo == [$die xMin] : $xhi == [$die xMax]}]
        if {!$at_edge || $ylo + $yhi != [$target yMin] + [$target yMax]} {
            fail "$port$suffix at ([um $xlo], [um $ylo]) is not on the $edge edge level with tile $tile"
        }
    }
}

# The pass-through meets tile 0 through buffers alone, so the tile's own stage is the first register.
proc reaches {net target} {
    set seen {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {$inst eq [$target getInst]} {
                return [expr {$iterm eq $target}]
            }
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [dict exists $seen [$inst getName]]} {
                return 0
            }
            dict set seen [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return 0
}

set tile0 [dict get $tiles 0]
for {set bit 0} {$bit <= 512} {incr bit} {
    set suffix [expr {$bit < 512 ? "_data\[$bit\]" : "_valid"}]
    set net [[$block findBTerm tx_in$suffix] getNet]
    if {![reaches $net [$tile0 findITerm tx_in$suffix]]} {
        fail "tx_in$suffix does not reach tile 0 through buffers alone"
    }
}

# every lane register under its own tile, in the south strip
set registers 0
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    incr registers
    if {![regexp {^g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} continue
    set tile [[dict get $tiles $lane] getBBox]
    lassign [$inst getLocation] x y
    if {$x < [$tile xMin] || $x > [$tile xMax] || $y > [$tile yMin]} {
        fail "register [$inst getName] at ([um $x], [um $y]) is not under tile $lane"
    }
}

# M8 straps of each rail at 10 um or closer over the tiles
set m8 [$tech findLayer M8]
foreach net {VDD VSS} {
    set heights {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m8 && [$box xMin] <= [$first xMin] && [$box xMax] >= [$last xMax]} {
                lappend heights [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    set heights [lsort -integer -unique $heights]
    set previous [$first yMin]
    foreach height [concat $heights [$first yMax]] {
        if {$height >= [$first yMin] && $height - $previous > [ord::microns_to_dbu 10]} {
            fail "$net has no M8 strap across the tiles between y [um $previous] and [um $height]"
        }
        if {$height >= [$first yMin]} {
            set previous $height
        }
    }
}

puts [format "die %s x %s um, tiles at y %s um, %d registers, %d failures" \
    [um [$die dx]] [um [$die dy]] [um [$first yMin]] $registers $failures]
if {$failures} {
    exit 1
}
