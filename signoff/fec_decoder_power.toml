# Release 1.2 of the top: clock-tree power recovery on release 1.1's routed top (make top-power), timed with
# the tile's 1.2 views. Like release 1.1, it is signed off from the root of the patched copy that
# 'make eco-source' writes, where build/ is a link to the build folder.
include = ["signoff/fec_decoder.limits.toml", "signoff/fec_decoder.power.toml"]
design = "designs/fec_decoder.json"

[vars]
views = "build/fec_decoder/views_power"
work = "build/fec_decoder"
tile_work = "build/fec_tile"
eco_work = "build/eco/fec_decoder"
tile_variant = "power"
# the recovery's variant holds the sign-off database
variant = "power"

[files]
synth = "$eco_work/results/asap7/fec_decoder/base/1_2_yosys.v"
odb = "$work/results/asap7/fec_decoder/$variant/6_final.odb"
gds = "$work/results/asap7/fec_decoder/$variant/6_final.gds"

[frozen]
start = "$work/results/asap7/fec_decoder/readback_setup/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic"]
layers = ["M8", "M9", "V7", "V8"]
reason = "the recovery resizes clock buffers in place: a smaller cell keeps its origin inside the old footprint, so no cell is legalized or moved, and filler takes the sites that it leaves; only the nets of resized cells are routed again, on M2 to M7"

[[mode]]
name = "func"
sdc = ["constraints/fec_decoder_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_decoder_shift.sdc"]

[[macro]]
name = "fec_tile"
lef = "$views/fec_tile.lef"
lib = { slow = "$views/fec_tile_slow.lib", typical = "$views/fec_tile_typical.lib", fast = "$views/fec_tile_fast.lib" }
gds = "$tile_work/results/asap7/fec_tile/$tile_variant/6_final.gds"
report = "build/signoff/fec_tile_power/report.json"

[[inserted]]
hold = { scan_en = 0, "fec_tile/scan_in*" = 0, "fec_tile/tx_scan_in" = 0 }
ports = ["scan_in*", "scan_out*", "tx_scan_in*", "tx_scan_out*"]
stage = "layout"
reason = "scan chains are stitched and scan_en drives the clock gates' test enable in the layout; the RTL ties each tile's scan inputs low, the layout links them into the top's chains, and with scan_en low the tile reads them nowhere (its own equiv and rtl checks prove it against RTL that leaves them unread)"

[[mutants.keep]]
module = "fec_tile"
reason = "fec_tile is a hardened block whose mutants are drawn and caught under its own configuration, so the top's draw falls on the top's own logic"

# 5% under release 1.1's 155.3 mW (run top-22 readback_setup)
[[goal]]
figure = "power_mw"
max = 147.5

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "cells_moved"

[[goal]]
figure = "nets_rerouted"
