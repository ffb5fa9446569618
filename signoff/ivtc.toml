include = "signoff/ivtc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/ivtc.v"
def = "build/layout/final.def"
gds = "build/layout/ivtc.gds"

[[mode]]
name = "func"
sdc = ["flow/ivtc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ivtc_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctrl_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a two-stage synchronizer in its own domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[power]
workload = "test=workload"

[decks]
extra_rules = false
