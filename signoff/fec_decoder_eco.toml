# Release 1.1 of the top: the read-back change on release 1.0's routed top. It is signed off from the root
# of the patched copy that 'make eco-source' writes, where build/ is a link to the build folder.
include = ["signoff/fec_decoder.limits.toml", "signoff/fec_decoder.power.toml", "signoff/fec_decoder_eco.swept.toml"]
design = "designs/fec_decoder.json"

[vars]
views = "build/fec_decoder/views"
work = "build/fec_decoder"
tile_work = "build/fec_tile"
eco_work = "build/eco/fec_decoder"
# the change's last stage, whose 6_final files are release 1.1's sign-off database
variant = "readback_setup"

[files]
synth = "$eco_work/results/asap7/fec_decoder/base/1_2_yosys.v"
odb = "$work/results/asap7/fec_decoder/$variant/6_final.odb"
gds = "$work/results/asap7/fec_decoder/$variant/6_final.gds"

[frozen]
start = "$work/results/asap7/fec_decoder/trim/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["M8", "M9", "V7", "V8"]
reason = "the change removes exactly the cells that drove the 32 changed egress registers' D pins alone (signoff/fec_decoder_eco.swept.toml, written by the change script); it adds cells named readback_* and moves no start cell"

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
gds = "$tile_work/results/asap7/fec_tile/eco/6_final.gds"

[[inserted]]
hold = { scan_en = 0, "fec_tile/scan_in*" = 0, "fec_tile/tx_scan_in" = 0 }
ports = ["scan_in*", "scan_out*", "tx_scan_in*", "tx_scan_out*"]
stage = "layout"
reason = "scan chains are stitched and scan_en drives the clock gates' test enable in the layout; the RTL ties each tile's scan inputs low, the layout links them into the top's chains, and with scan_en low the tile reads them nowhere (its own equiv and rtl checks prove it against RTL that leaves them unread)"

[[mutants.keep]]
module = "fec_tile"
reason = "fec_tile is a hardened block whose mutants are drawn and caught under its own configuration, so the top's draw falls on the top's own logic"

# the change's own cells: the 159 cells of the 32 registers' cones in the patched RTL's synthesis, and a
# repair budget of 161 cells: 31 buffers beside boundary drivers and 38 of repair_design and repair_timing
# (the same in every run of the change so far), and up to 92 delay buffers of the readback_hold stage. That
# stage buffers the pins that flat timing lists under 3 ps of FF hold, a list that follows the change's
# detailed routing: 62 buffers in run top-21 and 72 in the release build's first try.
[[goal]]
figure = "cells_added"
max = 320

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "cells_moved"

[[goal]]
figure = "nets_rerouted"
