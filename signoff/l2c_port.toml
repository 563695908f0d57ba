include = "signoff/l2c_port.limits.toml"
design = "designs/l2c_port.json"
