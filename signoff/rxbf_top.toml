include = "signoff/rxbf_top.limits.toml"
design = "designs/rxbf_top.json"
