# Release 1.2 of the tile: clock-tree power recovery on release 1.1's routed tile (make tile-power).
include = "signoff/fec_tile.limits.toml"
design = "designs/fec_tile.json"

[vars]
work = "build/fec_tile"
# the recovery's variant holds the sign-off database
variant = "power"

[files]
synth = "$work/results/asap7/fec_tile/base/1_2_yosys.v"
odb = "$work/results/asap7/fec_tile/$variant/6_final.odb"
gds = "$work/results/asap7/fec_tile/$variant/6_final.gds"

[frozen]
start = "$work/results/asap7/fec_tile/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic"]
layers = ["M7", "V6"]
reason = "the recovery resizes clock buffers in place: a smaller cell keeps its origin inside the old footprint, so no cell is legalized or moved, and filler takes the sites that it leaves; only the nets of resized cells are routed again, on M2 to M6"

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

# 5% under release 1.1's 16.69 mW (run tile-12)
[[goal]]
figure = "power_mw"
max = 15.85

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "cells_moved"

[[goal]]
figure = "nets_rerouted"
