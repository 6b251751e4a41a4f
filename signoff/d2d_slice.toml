include = "signoff/d2d_slice.limits.toml"
design = "designs/d2d_slice.json"
