include = ["signoff/ivtc.limits.toml", "signoff/ivtc_common.toml"]
patience = 3
