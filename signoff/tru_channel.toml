include = "signoff/tru_channel.limits.toml"
design = "designs/tru_channel.json"
