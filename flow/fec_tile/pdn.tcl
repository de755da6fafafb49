add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The M7 straps are the tile's power pins. The top crosses them with M8 straps at 10 um pitch at most,
# so each is fed along its length.
define_pdn_grid -name tile -voltage_domains CORE -pins M7

# rails
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps
# M5 runs at half the pitch of M6 and M7, because the rails between straps carried most of the tile's drop
# (0.44% against 0.4% at 5.4 um).
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 0.8

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

# The default via arrays between M6 and M7 put cuts 34 nm apart, where the rule deck wants 45.
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.08 0.08}
