# Tile origins sit on a 0.432 um grid in x and an 8.64 um grid in y, the least common multiples of the site,
# the row and the M3 to M6 track pitches, so that every tile pin lies on a routing track of the top.
proc round_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

set tile_master [[ord::get_db] findMaster fec_tile]
set ::tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set ::tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set ::tile_x0 [round_up $::env(WEST_EDGE) 0.432]
set ::tile_east_edge [round_up $::env(TILE_EDGE) 0.432]
set ::tile_pitch [round_up [expr {$::tile_width + $::env(TILE_CHANNEL)}] 0.432]
set ::tile_y0 [round_up $::env(STRIP_HEIGHT) 8.64]
