include = "signoff/fec_tile.limits.toml"
design = "designs/fec_tile.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "tx_scan_in*", "tx_scan_out*"]
stage = "layout"
reason = "scan chains are stitched and scan_en drives the clock gates' test enable in the layout"
