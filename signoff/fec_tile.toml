include = "signoff/fec_tile.limits.toml"
design = "designs/fec_tile.json"

[vars]
work = "build/fec_tile"
# the engineering change's variant holds the sign-off database
variant = "eco"

[files]
synth = "$work/results/asap7/fec_tile/base/1_2_yosys.v"
odb = "$work/results/asap7/fec_tile/$variant/6_final.odb"
gds = "$work/results/asap7/fec_tile/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fec_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_tile_shift.sdc"]

# tile ports, half the period outside the tile in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "tx_scan_in*", "tx_scan_out*"]
stage = "layout"
reason = "scan chains are stitched and scan_en drives the clock gates' test enable in the layout"
