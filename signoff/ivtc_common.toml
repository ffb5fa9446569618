[vars]
layout = "build/layout"

[files]
synth = "build/synth/ivtc.v"
def = "$layout/final.def"
gds = "$layout/ivtc.gds"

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

[[allow]]
what = "constant_output"
names = ["csr_bresp", "csr_rresp", "fs_awlen", "fs_awsize", "fs_awburst", "fs_arlen", "fs_arsize", "fs_arburst"]
reason = "every response is OKAY and every burst has the fixed length, size and type that the interface specifies"

[[allow]]
what = "unread_input"
names = ["csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]", "fs_rlast"]
reason = "registers are word accesses, and each read client counts the two beats of its own reads"

[[extra_bench]]
top = "ivtc_tb"
files = ["model/ivtc_model_pkg.sv", "tb/ivtc_tb_pkg.sv", "tb/fs_memory.sv", "tb/csr_manager.sv", "tb/video_source.sv",
         "tb/video_sink.sv", "tb/ivtc_tb.sv"]
plusargs = ["+test=short_line", "+test=refill", "+test=house_phase +set=0", "+test=house_phase +set=1", "+test=house_phase +set=2",
            "+test=house_phase +set=3", "+test=house_phase +set=4", "+test=cut_phase +set=0", "+test=cut_phase +set=1",
            "+test=cut_phase +set=2"]

[[rebuilt]]
committed = "views/ivtc.lef"
built = "build/handoff/ivtc.lef"

[[rebuilt]]
committed = "views/ivtc_*.lib"
built = "build/handoff/ivtc_*.lib"

[[rebuilt]]
committed = "views/ivtc_*.sdc"
built = "build/handoff/ivtc_*.sdc"

[[retimed]]
registers = ["u_ch*.u_pair.land_*"]
reason = "synthesis names a bit of the pairing unit's landing arrays (land_data, land_beat, land_tag, land_ok, land_full, indexed by buffer and entry) as [buffer][entry][bit], while the RTL check's reader numbers buffer and entry as one memory word [2 x buffer + entry][bit], so equal names stand for different bits; the equivalence check proves these registers of the synthesized netlist equal to the RTL (make equiv), and the equiv check proves the routed netlist equal to the synthesized one"

[[extra_bench]]
top = "ivtc_stall_tb"
files = ["model/ivtc_model_pkg.sv", "tb/ivtc_tb_pkg.sv", "tb/csr_manager.sv", "tb/ivtc_stall_tb.sv"]
plusargs = ["+stall=w +length=96", "+stall=w +length=96 +every=497", "+stall=w +length=96 +every=516",
            "+stall=w +length=96 +even", "+stall=aw +length=96", "+stall=aw +length=96 +every=516",
            "+stall=aw +length=96 +even", "+stall=w +length=97 +every=497 +drop",
            "+stall=aw +length=97 +every=516 +drop", "+stall=w +length=103 +line=3954",
            "+stall=aw +length=103 +line=3954"]

[[extra_bench]]
top = "ivtc_vote_tb"
files = ["model/ivtc_model_pkg.sv", "tb/ivtc_tb_pkg.sv", "tb/ivtc_seq_pkg.sv", "tb/ivtc_vote_tb.sv"]
plusargs = ["+test=drop_s", "+test=cut_s", "+test=still_n", "+test=still_s", "+test=video_hold"]

[[extra_bench]]
top = "ivtc_apply_tb"
files = ["tb/ivtc_apply_tb.sv"]
plusargs = ["+test=edge", "+test=core_reset"]

[[extra_bench]]
top = "ivtc_load_tb"
files = ["model/ivtc_model_pkg.sv", "tb/ivtc_tb_pkg.sv", "tb/ivtc_load_tb.sv"]
plusargs = ["+test=width_line", "+test=width_pass", "+test=base", "+test=late_done", "+test=late_read"]

[[extra_bench]]
top = "ivtc_queue_tb"
files = ["model/ivtc_model_pkg.sv", "tb/ivtc_tb_pkg.sv", "tb/fs_memory.sv", "tb/csr_manager.sv", "tb/video_source.sv",
         "tb/video_sink.sv", "tb/ivtc_queue_tb.sv"]
plusargs = ["+test=fill", "+test=slow", "+test=late", "+test=parity", "+test=high",
            "+test=close +spacing=3", "+test=close +spacing=4"]
