include = ["signoff/ivtc.limits.toml", "signoff/ivtc_common.toml"]
design = "design.json"

# The slip sequence run of ivtc_seq_tb took 33 minutes in a plain build and 41 to 55 in the mutant build beside other
# runs (seq-fast-1 to seq-fast-3), over half of the 60 minutes that patience 3 gives a run; 6 gives 120 minutes.
patience = 6

# 126 MHz grade
[[mode]]
name = "func"
sdc = ["flow/ivtc_func.sdc"]
vars = { CORE_PERIOD_NS = "7.936" }

[[mode]]
name = "shift"
sdc = ["flow/ivtc_shift.sdc"]
vars = { CORE_PERIOD_NS = "7.936" }

[[extra_bench]]
top = "ivtc_seq_tb"
files = ["model/ivtc_model_pkg.sv", "tb/ivtc_tb_pkg.sv", "tb/ivtc_seq_pkg.sv", "tb/ivtc_seq_tb.sv"]
plusargs = ["+fields=32792"]
