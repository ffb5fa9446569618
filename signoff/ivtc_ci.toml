include = ["signoff/ivtc.limits.toml", "signoff/ivtc_common.toml"]
design = "design.json"
patience = 3

# 126 MHz grade
[[mode]]
name = "func"
sdc = ["flow/ivtc_func.sdc"]
vars = { CORE_PERIOD_NS = "7.936" }

[[mode]]
name = "shift"
sdc = ["flow/ivtc_shift.sdc"]
vars = { CORE_PERIOD_NS = "7.936" }
