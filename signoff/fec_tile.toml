include = "signoff/fec_tile.limits.toml"
design = "designs/fec_tile.json"
