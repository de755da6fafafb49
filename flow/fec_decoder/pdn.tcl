add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top logic rails and straps, as the platform's
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0

# M8 and M9 straps stay under the deck's 2 um limit on width. M8 runs over the whole die with each rail every
# 10 um, so every M7 strap of a tile is fed along its length.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10 -offset 1.0

# The bumps lie as scripts/bump_map.tcl places them, with pads half the bump pitch wide. M9 straps of VDD and
# VSS alternate at an eighth of the bump pitch, so two straps of each rail run under every pad.
set bump_pitch $::env(BUMP_PITCH)
set pad [expr {$bump_pitch / 2.0}]
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set columns [expr {int(($die_width - $pad) / $bump_pitch) + 1}]
set first_column [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set strap_pitch [expr {$bump_pitch / 4.0}]
set strap_width 1.6
set core_west [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set first_strap [expr {$first_column - $strap_pitch / 4}]
set first_rail POWER
while {$first_strap - $strap_pitch / 2 >= $core_west + $strap_width} {
    set first_strap [expr {$first_strap - $strap_pitch / 2}]
    set first_rail [expr {$first_rail eq "POWER" ? "GROUND" : "POWER"}]
}
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
    -pitch $strap_pitch -offset [expr {$first_strap - $core_west}] -starts_with $first_rail

# pdngen's default cut spacing on V6 is below the deck's 45 nm, and on V8 its arrays fail the layout check
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles, fed from M8 down to their M7 straps. The rows stop one halo (1.08 um) below the tiles, so the
# strip's last ground rail lies on the halo's edge; with the full halo on the south side as well, the M5 straps
# stopped 0.5 um short of that rail, which then had no via over the whole die and read 4.4% of drop at
# sign-off (run top-10). The south halo of the grid is a quarter of it, so the straps cross the last rail and
# still end 0.27 um short of the tile. Order: left, bottom, right, top.
define_pdn_grid -name tile -macro -cells fec_tile -voltage_domains CORE \
    -halo [list $::env(TILE_HALO) $::env(TILE_PDN_HALO_SOUTH) $::env(TILE_HALO) $::env(TILE_HALO)]
add_pdn_connect -grid tile -layers {M7 M8}
