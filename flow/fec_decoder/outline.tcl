# Eight tiles and seven channels span the die, with an edge margin on the east and a wider one on the west. The top logic
# takes a strip along the south edge, under the tiles.
source $::env(TOP_FLOW)/tile_grid.tcl

set margin $::env(CORE_MARGIN)
set die_width [expr {$::tile_x0 + 7 * $::tile_pitch + $::tile_width + $::tile_east_edge}]
set die_height [round_up [expr {$::tile_y0 + $::tile_height + $::env(NORTH_MARGIN)}] 0.27]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
utl::info FLW 900 "die $::env(DIE_AREA), core $::env(CORE_AREA)"
