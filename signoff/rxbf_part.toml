include = "signoff/rxbf_part.limits.toml"
design = "designs/rxbf_part.json"
