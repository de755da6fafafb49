include = "signoff/fec_decoder.limits.toml"
design = "designs/fec_decoder.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "tx_scan_in*", "tx_scan_out*"]
stage = "layout"
reason = "scan chains are stitched and scan_en drives the clock gates' test enable in the layout"

[[mutants.keep]]
module = "fec_tile"
reason = "fec_tile is a hardened block whose mutants are drawn and caught under its own configuration, so the top's draw falls on the top's own logic"
