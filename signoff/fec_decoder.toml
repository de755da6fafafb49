include = "signoff/fec_decoder.limits.toml"
design = "designs/fec_decoder.json"
