run,commit,stage,zones,cells,area_um2,wns_ns,tns_ns,hold_ns,overflow,drc,notes
dev-cts-1,2362116,cts,24,12760,,,,,,,development netlist: one tree builder call on the tap and gated nets gave 1.34 ns of estimated skew; gates are copied per tap square and their trees built first
dev-route-1,2362116,route,24,19087,2180005,0.32,0.00,0.01,8,0,development netlist: trunk and H with the trim chasing the latest tap; scan_en left free timed the gate enables (-0.52 ns at the tree) until a false path took them off
ivtc-cts-1,2362116,cts,24,299880,7778048,0.26,0.00,0.10,,,trim target moved with each round: estimated insertion 3.24 ns against 2.89 before trimming
ivtc-route-1,2362116,route,24,301636,7799252,0.56,0.00,0.11,1690,0,routed from ivtc-cts-1; check-clocks slow: insertion 2.980 ns and skew 0.388 ns; utilization 65.92 % routed
ivtc-cts-2,2362116,cts,24,299393,7770324,0.30,0.00,0.10,,,trim target fixed at the latest tap before trimming: estimated insertion 2.99 ns and skew 0.21 ns
ivtc-eco-2,2362116,eco,24,301225,7791289,0.55,0.00,0.15,1904,0,routed from ivtc-cts-2 (global route overflow 1904 before the detailed route); ECO added 22 hold buffers and rerouted 70 nets; check-clocks slow: insertion 2.757 ns and skew 0.494 ns
synth-z24,2362116,synth,24,259077,7336506,-0.18,-3.99,,,,"rtl/ uncommitted; 235156 cells without buffers and ties; 53137 scan flops; estimate met with 0.02 ns; WNS by ideal clocks; the equivalence check passes"
synth-z4,2362116,synth,4,226131,6599980,-0.71,-22.32,,,,"nearest 110000 in 4..32; 205576 cells without buffers and ties; estimate met with 0.02 ns; WNS by ideal clocks"
synth-z8,2362116,synth,8,232083,6739707,-0.45,-0.75,,,,"210671 cells without buffers and ties; estimate met with 0.004 ns; WNS by ideal clocks"
synth-z32,2362116,synth,32,281152,7629808,-0.18,-6.09,,,,"257051 cells without buffers and ties; estimate met with 0.04 ns; WNS by ideal clocks"
synth-z24-2,2362116,synth,24,262852,7322282,-0.48,-8.11,,,,"rtl/ snapshot of 11:15 (uncommitted); 238629 cells without buffers and ties; 53137 scan flops; estimate met with 0.01 ns; WNS by ideal clocks; the equivalence check passes; check-cells pass"
synth-z4-2,2362116,synth,4,228688,6619281,-0.39,-14.82,,,,"same snapshot; nearest 110000 in 4..32; 207549 cells without buffers and ties; estimate met with 0.05 ns"
synth-z8-2,2362116,synth,8,233877,6792498,-0.11,-3.60,,,,"same snapshot; 209031 cells without buffers and ties; estimate met with 0.03 ns"
synth-z32-2,2362116,synth,32,275334,7578591,-0.68,-31.31,,,,"same snapshot; 251876 cells without buffers and ties; estimate met with 0.03 ns"
ivtc-eco-3,2362116,eco,24,301375,7788854,0.55,0.00,0.14,388,0,new placement (11:16); single-corner repair; ECO added 76 hold buffers and rerouted 291 nets; check-clocks slow: insertion 2.721 ns and skew 0.468 ns; hold read 0.045 ns at typ and 0.028 ns at fast
synth-z24-3,20229cc,synth,24,211825,6517437,-0.18,-2.22,,,,"198146 cells without buffers and ties; 48897 scan flops; estimate met with 0.28 ns; WNS by ideal clocks; the equivalence check passes; check-cells pass"
synth-z4-3,20229cc,synth,4,173815,5818514,-0.58,-3.22,,,,"nearest 110000 in 4..32; 162515 cells without buffers and ties; estimate met with 0.33 ns"
synth-z8-3,20229cc,synth,8,181433,5951255,-0.55,-8.52,,,,"171045 cells without buffers and ties; estimate met with 0.01 ns"
synth-z32-3,20229cc,synth,32,225405,6791564,-1.04,-26.31,,,,"211046 cells without buffers and ties; estimate met with 0.02 ns"
ivtc-eco-4,2362116,eco,24,303402,7773236,0.61,0.00,0.10,658,0,new placement (11:28); hold repaired at the slow and fast corners; ECO added 83 hold buffers and rerouted 257 nets; check-clocks: hold read 0.090 ns at fast (was 0.028); slow fails on two macro leads of 0.351 and 0.356 ns against 0.35
ivtc-place-1,2362116,place,24,261586,7598988,-0.430,-2.106,,2010,,"netlist cells, placed count not kept; capture flops free; strip 140, channel 190; channel overflow 1748 from the prefetch A read data"
ivtc-place-2,2362116,place,24,259120,7609640,-0.922,-440.867,-0.73,1314,,"netlist cells, placed count not kept; capture flops free; channel overflow 1236; fs_wready and px_x paths fail"
ivtc-place-3,2362116,place,24,259120,7605634,-0.344,-20.636,,20,,"netlist cells, placed count not kept; channel 240, capture flops free; read paths from the prefetch A macros fail"
ivtc-place-4,2362116,place,24,299034,7604034,-0.596,-65.330,-0.72,193,,"capture flops free; 212 of 214 failing endpoints are capture flops; channel overflow 143"
ivtc-place-5,2362116,place,24,298985,7609116,-0.427,-110.066,-0.69,62,,"capture flops fixed at their A_DOUT pins (kept); no read path fails; 511 endpoints fs_wready to u_fs.wq_data"
ivtc-place-6,2362116,place,24,298371,7603045,-0.255,-27.291,-0.73,95,,"channel 240, seeds 1 to 3: WNS +0.070/+0.051/-0.255, overflow 256/119/95; 190 with seeds 2 and 3: +0.035/-0.167, overflow 179/281; figures of seed 3"
ivtc-place-7,2362116,place,24,299567,7612161,-1.086,-13.230,-0.72,60,,"port strip 110: strip density 48%, overflow 10, no gain over 140; strip kept"
ivtc-place-8a,2362116,place,24,302164,7595504,-2.648,-2.648,-0.68,1488,,"fs_ pins with write data first and read data at the east end, seeds 1 to 3: overflow 1488/1309/1431 against 30/190/77 by name; dropped"
ivtc-place-8b,2362116,place,24,302528,7598932,-1.400,-647.224,-0.73,1307,,"fs_ handshake pins inside their buses, seeds 1 to 3: WNS -0.116/-1.400/-0.787, overflow 378/1307/296; by name -1.979/+0.300/-0.318; dropped; figures of seed 2"
ivtc-place-9,2362116,place,24,246932,6788292,-1.231,-68.210,-0.73,593,,"netlist of 211825 cells, channel 190, seeds 1 to 3: WNS -0.381/-1.231/+0.195, overflow 566/593/29 (channel 532/562/25); figures of seed 2"
ivtc-place-10,2362116,place,24,245182,6775383,-0.068,-0.643,-0.73,45,,"channel 240 (kept), seed 1 is build/layout; seeds 2 and 3: WNS -0.302/-0.327, overflow 8/13; 19 endpoints fs_wready to u_fs.wq_data"
ivtc-eco-5,20229cc,eco,24,246817,6940488,0.64,0.00,0.10,1102,0,placement of 11:37 from the netlist of 20229cc (211825 instances); macro pins over a 0.32 ns lead get a buffer (none needed); check-clocks slow: insertion 2.715 ns and skew 0.408 ns and macro leads 0.274 to 0.309 ns; hold read 0.093 ns at fast; all checks pass
ivtc-eco-6,ab11907,eco,4,176520,5984789,0.497,0.00,0.082,1152,0,"flow/cts.tcl uncommitted; a trunk per quadrant from the clock pin with buf_16 at most 1800 um apart, macro buffer at its clock pin when its net leads by over 0.35 ns; check-clocks slow: insertion 2.323 ns (was 3.009) and skew 0.492 ns and macro leads 0.169 to 0.331 ns; typ 1.547/0.338 ns, fast 1.089/0.242 ns; hold read 0.082 ns at fast; clock check passes at all corners; setup 0.07 ns below before (no reconvergence credit between quadrants)"
ivtc-eco-7,3305f7c,eco,4,176627,5961744,0.567,0.00,0.099,453,0,"flow/place.tcl, cts.tcl, route.tcl and eco.tcl uncommitted; run in build/closure; buffer_ports before placement (438 in, 493 out); repair_design -cap_margin 15 at route and ECO; clock nets over 8 loads split (heses 15 loads, 2 buffers); sign-off electrical 19 of 19 (was 10 of 19: 112 unbuffered ports, 311.9 fF, fanout 17/11/9); worst cap 254.6 fF; check-clocks pass: slow 2.504/0.520 ns, typ 1.649/0.328 ns, fast 1.148/0.226 ns; sign-off clocks 16 of 16, routing 6 of 6, placement 3 of 3, setup 0.426 ns; slack 40 of 42: hold at fast -0.048 ns on 112 endpoints between quadrants"
ci-flow-1,2a55ef9,eco,4,141453,5516586,0.497,0.00,0.148,1697,0,"make test in a fresh clone at 8 threads; sign-off slack passes 42 of 42 items in func and shift at slow, typ and fast; setup and hold here are the ECO stage's own"
ivtc-flow-4,f7230f1,route,4,176397,6081955,0.58,0.00,-0.01,1701,0,"approved list read by the scan stage too; outline fixed at RTL freeze (61.99%); make gds did not run the ECO, so this is the routing stage's DEF; sign-off slack failed hold at typ (-0.117 ns) and fast (-0.184 ns, 259 endpoints, fs_rdata to u_fs.r_data); setup +0.330 ns at slow; check-cells-final passes (was 491 off-list)"
ivtc-flow-5,f7230f1,eco,4,187447,,0.576,0.00,0.149,1701,0,"the ECO on ivtc-flow-4's routing, now a dependency of make gds; check-cells-final passes on 187447 instances; setup and hold are the ECO stage's own"
signoff-5,703e392,signoff,4,141453,,0.346,,-0.090,,0,"whole sign-off run on ivtc-flow-5: 26 checks pass (DRC 0 markers, LVS, IR 0.118%, gate simulation, electrical 19 of 19); hold at fast -0.090 ns on 195 fs_ input paths; RTL check 1289 of 22460 registers differ; mutants 24 of 30 (open); cells and area are the synthesized netlist's"
ivtc-flow-6,8483b34,eco,4,187841,,0.185,0.00,0.139,1761,0,"new outline; flow/extract.tcl and 700 um trunk stages uncommitted; timing on sign-off's extraction (timing-final); quadrant spread 0.103 ns at slow; ECO hold margin 0.15 added 11403 hold cells"
ivtc-flow-7,8483b34,route,4,,,,,,68094,,"column gaps thinned to 50% by placement blockages: placed setup -6.01 ns, global route stopped; dropped"
ivtc-flow-8,2ba6736,eco,4,178089,,0.425,0.00,0.045,432,0,"Metal2 kept back 0.5; ECO hold margin 0.05; macro leads 0.375 and 0.365 ns miss the 0.35 bound"
ivtc-flow-9,cb29dc0,eco,4,,,0.359,0.00,0.087,171,0,"Metal2 0.45 Metal3 0.4; tree macro lead target 0.25; leads 0.357 and 0.086 ns miss"
ivtc-flow-10,cb29dc0,eco,4,,,0.431,0.00,0.080,16,0,"Metal3 0.3; ECO moves four macro clock pins on the extraction, all leads 0.18 to 0.31 ns"
ivtc-flow-11,0974500,eco,4,,,0.424,0.00,0.092,3,0,"Metal2 0.4, Metal4 and 5 0.1"
ivtc-flow-12,0974500,eco,4,,,0.167,0.00,0.082,1,0,"Metal2 0.35, Metal4 and 5 0.05"
ivtc-flow-13,c61472c,eco,4,178156,,0.261,0.00,0.080,1,0,"Metal2 0.3; one track on Metal3 in the port strip"
ivtc-flow-14,c61472c,eco,4,,,0.266,0.00,0.088,7,0,"846 port registers fixed at their pins (uncommitted): placed setup +0.54 ns, overflow 7, insertion 3.460 ns and skew 0.671 ns at slow; dropped"
ivtc-flow-15,d90ef3d,gds,4,178156,,0.261,0.00,0.080,1,0,"ivtc-flow-13 rebuilt by make gds; insertion 2.841 ns, skew 0.520 ns at slow; first whole sign-off run on the new outline"
signoff-6,d90ef3d,signoff,4,178156,,0.261,,0.079,,,"whole run on ivtc-flow-15 killed by the memory limit after 55 min (shared machine): slack 42 of 42, electrical 18 of 19 (port_buffers: rst_ctrl_n, scan_in[4]), bench, equiv, coverage pass, mutants 24 of 30 open; DRC, LVS, IR, gate simulation, RTL check not reached"
ivtc-flow-16,af7c2e1,eco,4,,,0.433,0.00,0.086,1,0,"netlist of the short-line fix (141284 cells); 79 clock gate copies and a split on an east tap: insertion 3.279 ns at slow (3.0 allowed), skew 0.573 ns"
ivtc-flow-17,af7c2e1,eco,4,,,0.433,0.00,0.083,2,0,"trunk stages of 1000 um (uncommitted): insertion 3.051 ns, skew 0.617 ns at slow; dropped"
handoff-2,fc19b29,handoff,4,,,,,,,,"views of ivtc-flow-18: check-model 5784 figures, 0 faults (largest 4.4 ps); check-abstract pass; both bad cases fail"
ivtc-flow-18,fc19b29,gds,4,176347,,0.433,0.00,0.086,1,0,"release layout: the short-line netlist with 700 um trunk stages rebuilt; insertion 3.279 ns, skew 0.573 ns at slow (check-clocks open); utilization 61.99% synthesized, 67.26% routed"
signoff-7,fc19b29,signoff,4,141272,,0.433,,0.086,,0,"release run: make signoff in a clean clone, the whole sign-off alone in 45 min: SIGNOFF OPEN, 29 passed, open mutants 25 of 30; DRC 0, LVS clean, IR 0.120%/0.125%, power 254.6 mW, RTL check 7 of 7, goals 7 of 7"
release-1,fc19b29,signoff,4,141272,,0.433,,0.086,,0,"signoff run --release on the release layout: SIGNOFF FAIL, 30 passed, failed mutants (25 of 30; no open row is allowed at a release); record 21 of 21"
ivtc-flow-19,cf67828,gds,4,,,0.306,0.00,0.091,,0,"trial tree (not committed): eight sub-taps per tap with two script-built levels below, clock gates not copied and fed by own trunks, 700 um buffer trunks; check-clocks slow: insertion 3.084 ns, skew 0.653 ns, one macro lead 0.371 ns; a leaf spanned both sides of a macro; equiv-final EQUIVALENT in 31 s"
ivtc-flow-20,cf67828,gds,4,,,0.295,0.00,0.086,,0,"trial tree (not committed): sg13g2_inv_16 trunks at most 1,100 um apart, far gated sub-taps through inverter pairs; insertion 2.584 ns, skew 0.589 ns, one macro lead 0.124 ns"
ivtc-flow-21,348ebe4,gds,4,,,0.369,0.00,0.085,2,0,"groups cut into the widest gap on either axis; check-clocks passes: insertion 2.503/1.727/1.277 ns, skew 0.510/0.365/0.320 ns; equiv-final EQUIVALENT in 23 s, equiv-final-gates pass"
ivtc-flow-22,348ebe4,gds,4,,,0.411,0.00,0.101,1,0,"trial (not committed): trunk double-width rule dropped, tree nets above the leaves on Metal4-5; insertion 2.472 ns, skew 0.480 ns, one macro lead 0.353 ns"
ivtc-flow-23,348ebe4,gds,4,,,0.403,0.00,0.101,1,0,"trial (not committed): macros on the sub-tap above their capture flops; insertion 2.465 ns, skew 0.472 ns, one macro lead 0.355 ns"
ivtc-flow-24,348ebe4,gds,4,,,0.337,0.00,0.071,,0,"trial (not committed): gate drives split in two, gates at the middle of their span, far gated sub-taps as inverter pairs; insertion 2.519 ns, skew 0.559 ns, two macro leads under 0.15 ns; dropped"
ivtc-flow-25,6bcd6fe,gds,4,,,0.371,0.00,0.079,1,0,"macro buffer put in or taken out by the ECO; check-clocks passes: insertion 2.462/1.635/1.182 ns, skew 0.475/0.257/0.184 ns, macro leads 0.174 to 0.324 ns at slow; equiv-final EQUIVALENT in 27 s; 185,129 instances, none off the list"
ivtc-flow-26,6bcd6fe,gds,4,,,0.399,0.00,0.098,,0,"the tree of ivtc-flow-25 on the frozen netlist of 2a55ef9 (169 cells more): insertion 2.386/1.605/1.176 ns, skew 0.528 ns at slow; 0.076/0.030/0.006 ns under ivtc-flow-25"
handoff-3,75ba20d,handoff,4,,,,,,,,"views of ivtc-flow-25: check-model 5784 figures, 0 faults (largest 3.7 ps); check-abstract pass; both bad cases fail"
signoff-8,d46358e,signoff,4,141272,,0.560,,0.078,,0,"release 1.1 run: make signoff SIGNOFF_FLAGS=--record in a clean clone with an empty build folder rebuilt ivtc-flow-25 (DEF identical) and its views; SIGNOFF OPEN, 29 passed, open mutants 25 of 30; IR 0.129%/0.099%, power 259.4 mW, port skew 0.147 ns, DRC 0, LVS clean, RTL check 7 of 7, rebuilt 4 of 4; make signoff 24 of 24 targets in 60 min, check-clocks and equiv-final pass"
release-2,d46358e,signoff,4,141272,,0.560,,0.078,,0,"signoff run --release on the release 1.1 layout: SIGNOFF FAIL, 30 passed, failed mutants (25 of 30; the main bench alone counts and no open row is allowed); record 21 of 21; 43 min"
seq-wrap-1,d46358e,bench,4,,,,,,,,"make seq-wrap: test=seq_wrap over 65,560 fields on all four channels (319,283,253 clocks), BENCH PASS, 0 failures, across sequence 32,768 and the wrap at 65,536; 131 min wall at the lowest priority beside signoff-8 and release-2"
seq-fast-1,ae8d06c,bench,4,,,,,,,,"ivtc_seq_tb +fields=32792 in the sign-off's plain build: BENCH PASS on all four channels, 159,705,626 clocks in 1,983 s wall (80,500 clocks/s) beside seq-fast-2, seq-fast-3 and a mutant check; channel 1 repeated an empty queue 13,112 times, 8 from bit 15"
seq-fast-2,ae8d06c,bench,4,,,,,,,,"ivtc_seq_tb +fields=32792 in the sign-off's mutant build with no mutant on: BENCH PASS, 2,483 s wall (64,300 clocks/s) beside seq-fast-1 and seq-fast-3"
seq-fast-3,ae8d06c,bench,4,,,,,,,,"ivtc_seq_tb +fields=32792 in the mutant build with mutant 2 on (slip last_bot_seq[15] stuck at 0): BENCH FAIL at field 32,771, line 1 of the repeated frame black with vout_film 0 (clock 159,608,187), 3,307 s wall beside a mutant check on four threads"
function-ci-1,9ef9050,function,4,,,,,,,,"make function on signoff/ivtc_ci.toml (CI's function checks, without ivtc_seq_tb), -j 4 beside seq-fast-1 to seq-fast-3: bench 16 of 16, coverage 98.6% lines and 97.2% branches, mutants OPEN 25 of 30 and 17 of 20 (ivtc_ci:mutants:all), 30 min"
signoff-9,9ef9050,signoff,4,141272,,0.560,,0.078,,0,"release 1.2 run: make signoff SIGNOFF_FLAGS=--record in a clean clone with an empty build folder rebuilt ivtc-flow-25 (DEF identical) and its views; SIGNOFF PASS, 30 passed; mutants 26 of 30 and 17 of 20 with ivtc_seq_tb catching mutant 2 at field 32,771; coverage 98.6%/97.2%; the 19 recorded figures unchanged; bench 584 s, coverage 2,767 s, mutants 7,841 s; make signoff 24 of 24 targets in 141 min"
ci-12,9ef9050,ci,4,,,,,,,,"bash .ci/run in a fresh clone with an empty build folder, niced beside signoff-9: layout group 28 passed, function group 2 passed (signoff/ivtc_ci.toml, mutants open at 25 of 30 as listed); 1,621 s"
release-3,9ef9050,signoff,4,141272,,0.560,,0.078,,0,"signoff run --release on the release 1.2 layout: SIGNOFF FAIL, 30 passed, failed mutants (25 of 30: a release counts the main bench alone and runs no extra bench); record 21 of 21; 44 min"
gating-bench-1,eb7e1cb,bench,4,,,,,,,,"signoff run --only lock,design,bench on the gated RTL (36 new clock gates): 16 of 16 items, 12 of 12 runs pass, 212 s"
synth-gated-1,eb7e1cb,synth,4,120724,5305637,,,,,,"synthesis of the gated RTL: 120,724 cells (141,284 at 9ef9050), 56 clock gates, cell area 3,504,209 um2 (59.63% of the core); make equiv EQUIVALENT"
equiv-gating-1,eb7e1cb,equiv,4,,,,,,,,"release 1.2's RTL reference against the gated netlist, mode replace, both resets named, 4 reset cycles: INCONCLUSIVE after 1,609 s of search (no relation between the registers found); the first try without resets was INCONCLUSIVE after 18 min"
equiv-gating-2,b78197c,equiv,4,,,,,,,,"make equiv-gating: release 1.2's synthesized netlist (git archive 9ef9050, same synthesis) against the gated one, registers paired, clock_gates as_enables: EQUIVALENT in 472 s on 4 threads"
ivtc-flow-26,eb7e1cb,eco,4,,,0.011,,0.051,,,"first layout of the gated netlist with chains kept by clock branch (483 links) and hold repair without padding (margins 0/0.05/0.05): trim target 3.834 ns, set by a luma entry gate that legalization put 450 um from its drive buffer; 9,109 trims; check-clocks insertion 4.200 ns, skew 0.820 ns at slow"
ivtc-flow-27,eb7e1cb,eco,4,,,0.272,,0.051,,,"gate put back beside its drive buffer after legalization: trim target 2.737 ns; insertion 3.209 ns, skew 0.963 ns at slow, the gate 456 um from its feed's end"
ivtc-flow-28,eb7e1cb,eco,4,,,0.503,,0.051,,,"feeds grouped so that each gate lies within 150 um of its feed's end (11 feeds, 15 loads at the pin behind two split buffers): insertion 2.970 ns, skew 0.764 ns at slow; the luma entry gate of channel 3 still moved away from its feed"
ivtc-flow-29,eb7e1cb,eco,4,,,0.427,,0.051,,,"of a gate and drive buffer that legalization parts, the one farther from the feed moves: insertion 2.955 ns, skew 0.743 ns; sub-taps of the channel 3 luma entry gates span the prefetch macro row"
ivtc-flow-30,eb7e1cb,eco,4,,,0.357,,0.050,,,"gated shares allowed to differ (2.0 of the mean): no change at the macro rows; insertion 2.941 ns, skew 0.747 ns"
ivtc-flow-31,eb7e1cb,eco,4,,,0.128,,0.050,,,"gated sinks parted by macro rows before the cut: insertion 2.826 ns, skew 0.612 ns at slow (macro u_ch2.u_luma earliest, lead 0.295 ns)"
ivtc-flow-32,1d21691,gds,4,158118,5803452,0.398,,0.145,6,0,"macro lead band 0.15-0.28 ns: check-clocks insertion 2.826/1.916/1.375 ns and skew 0.597/0.395/0.290 ns (slow/typ/fast); 158,118 instances, 1,524 hold cells; sign-off slack 42 of 42 and electrical 19 of 19 (so7-slack); routed 65.22%"
power-1,1d21691,signoff,4,158118,,,,,,,"signoff run --only power on ivtc-flow-32: 198.47 mW at typ on test=workload (259.4 in signoff-9): clock 69.1, sequential 102.4, combinational 8.1, macro 18.9 mW"
handoff-4,1d21691,handoff,4,,,,,,,,"make handoff views check-model on ivtc-flow-32: 5,784 figures, 0 faults; views committed"
function-13,eb7e1cb,function,4,,,,,,,,"make function FUNCTION_CONFIG=signoff/ivtc.toml FUNCTION_THREADS=8 on the first gated commit, started before the first layout and run beside the layout work: bench 16 of 16 (628 s), coverage 98.6% lines and 97.2% branches (2,943 s), mutants PASS 26 of 30 and 17 of 20 (9,379 s), the same four survivors as release 1.2"
function-ci-2,b78197c,function,4,,,,,,,,"make function on signoff/ivtc_ci.toml, -j 4: bench 16 of 16, coverage pass, mutants OPEN 25 of 30 and 17 of 20 with the same survivors (ivtc_ci:mutants:all unchanged), 1,531 s for the mutants"
signoff-10,682b359,signoff,4,120724,,0.396,,0.018,,0,"release 1.3 run: make signoff SIGNOFF_FLAGS=--record THREADS=8 in a clean clone with an empty build folder and HOME rebuilt ivtc-flow-32 (DEF identical) and its views; 23 of 24 targets passed (every project check, equiv-final 39 s, handoff-checks); the sign-off command was killed by the memory limit after 28 min, at 16 checks passed, while function-13's mutant check ran beside it; make signoff 45 min"
signoff-11,682b359,signoff,4,120724,,0.396,,0.018,,0,"the sign-off command alone in the clone of signoff-10 (make signoff-run SIGNOFF_FLAGS=--record THREADS=8, empty HOME): SIGNOFF PASS, 30 passed; power 198.5 mW; mutants 26 of 30 and 17 of 20 (7,779 s); coverage pass; DRC, LVS, IR, gate simulation and RTL check pass; 19 figures written to runs/signoff.csv; 130 min"
release-4,682b359,signoff,4,120724,,0.396,,0.018,,0,"signoff run signoff/ivtc.toml --release on the release 1.3 layout (ivtc-flow-32, in the clone of signoff-10 and signoff-11, empty HOME): SIGNOFF FAIL, 30 passed, failed mutants (25 of 30, 83.3% against 85%: a release counts the main bench alone and runs no extra bench; the survivors of release-3); record 21 of 21; power 198.47 mW, setup +0.396 ns, hold +0.018 ns; 44 min"
ci-13,a57db6a,ci,4,,,,,,,,"bash .ci/run in a fresh clone of the commit with an empty build folder and HOME, beside the single-threaded seq-wrap-2: layout group 28 passed, 0 open; function group 2 passed (signoff/ivtc_ci.toml, mutants open at 25 of 30 as listed); 1,804 s"
seq-wrap-2,d36d600,bench,4,,,,,,,,"make seq-wrap FUNCTION_THREADS=2 on the gated RTL (the RTL of 682b359), at the lowest priority beside release-4 and ci-13: test=seq_wrap over 65,560 fields on all four channels (319,283,253 clocks, as seq-wrap-1), BENCH PASS, 0 failures, across sequence 32,768 and the wrap at 65,536; 173 min wall"
speed-1,7f3d4ed,signoff,4,120724,,-0.027,-0.027,0.018,,,"signoff run signoff/ivtc_133.toml --only timing on the release 1.3 layout ivtc-flow-32 at 7.5 ns: 7 of 8 timing checks pass, setup fails at one endpoint by 0.0266 ns (u_ch2.u_pair.drain_entry[1] to mem_wdata[1][38]), 1 of 85,888; the same layout traced by flow/speed_paths.tcl: 807 endpoints within 0.6 ns, macro reads of all twelve macros at +0.108 to +0.271 ns (runs/speed.rst); 17 min"
ivtc-flow-33,ff2397e,gds,4,120932,5809973,0.130,,0.037,4,0,"first layout at 7.5 ns (synthesis, tree, route and ECO at CORE_PERIOD_NS 7.5) with the ECO's clock trims from the route extraction (81 trims out): setup +0.130 ns at 7.5 and +0.553 at 7.936 ns (timing-final), insertion 2.651 ns, skew 0.449 ns at slow; check-clocks fails on the lead of u_ch3.u_luma.u_sram (0.148 ns against 0.15), buffered by the ECO at 0.303 ns"
ivtc-flow-34,ff2397e,gds,4,120932,5809973,0.130,,0.037,4,0,"ECO band for the macro lead from 0.17 ns: no macro below it, the same layout as ivtc-flow-33"
ivtc-flow-35,ff2397e,gds,4,120932,,0.119,,,4,0,"setup as the clock check's own timer reads it at 7.5 ns (timing-final not run); the ECO's macro pin buffer sg13g2_buf_2 for sg13g2_buf_8: u_ch3.u_luma.u_sram lead 0.140 ns, check-clocks still fails at slow"
ivtc-flow-36,1005fac,gds,4,120932,5809973,0.135,,0.046,4,0,"pin buffer only for a lead over 0.32 ns, lead band 0.15 to 0.32 ns at slow: check-clocks passes at every corner (insertion 2.656/1.854/1.393 ns, skew 0.477/0.362/0.318 ns); setup +0.135 ns at 7.5, +0.558 at 7.936; hold +0.218/+0.112/+0.046 ns; 158,695 instances (make check-cells-final), 1,675 hold cells; routed 65%; router 0 violations"
timing-133-1,1005fac,signoff,4,120932,,0.135,,0.046,,,"signoff run signoff/ivtc_133.toml --only timing on ivtc-flow-36: 8 of 8 timing checks pass (slack 42 of 42), setup +0.13481 ns, hold +0.046395 ns; 20 min beside timing-126-1"
timing-126-1,1005fac,signoff,4,120932,,0.558,,0.046,,,"signoff run signoff/ivtc.toml --only timing on ivtc-flow-36: 8 of 8 timing checks pass (slack 42 of 42), setup +0.55781 ns, hold +0.046395 ns"
handoff-5,1005fac,handoff,4,,,,,,,,"make handoff views check-model on ivtc-flow-36: 5,784 figures, 0 faults; slow model minimum period 7.369 ns (7.541 on handoff-4); views and the four constraint sets committed in b6b00ab"
ci-14,27d9d06,ci,4,120932,5809973,0.135,,0.046,4,0,"bash .ci/run in a fresh clone with an empty build folder and HOME, alone on the machine: layout group 28 passed, 0 open, in 50 min (layout-signoff: slack 42 of 42 at 7.936 ns and at 7.5 ns, setup +0.13481 ns at 7.5, hold +0.046395 ns; check-clocks insertion 2.656 ns and skew 0.477 ns at slow), rebuilding the layout of ivtc-flow-36; the function group failed at once because its output folder held the files of a first start stopped by hand, whose sign-off process wrote there after the folder was emptied; the function group run again alone in the same clone (scripts/run_checks.sh model-check function): 2 passed, mutants open at 25 of 30 as listed, 36 min"
power-2,27d9d06,signoff,4,120932,,,,,,,"signoff run signoff/ivtc.toml --only power on the layout that ci-14 rebuilt (ivtc-flow-36), at 126 MHz, beside ci-14's function group: 197.42 mW on the workload at typ (clock 68.29, sequential 102.35, combinational 7.86, macro 18.92 mW by make power-table); 19 min"
signoff-12,93aaa53,signoff,4,120932,5809973,0.135,,0.046,4,0,"release 1.4 run of the 133.33 MHz grade: make signoff SIGNOFF_CONFIG=signoff/ivtc_133.toml SIGNOFF_FLAGS=--record THREADS=8 in a clean clone with an empty build folder and HOME, alone on the machine; rebuilt ivtc-flow-36 (final.def MD5 9bb8d8ce, byte for byte that of ci-14; GDS MD5 b66f393f, as the writer of 93aaa53 wrote ci-14's layout twice); 24 of 24 targets passed in 207 min; sign-off command SIGNOFF PASS, 30 passed, 192 min: power 208.9 mW, setup +0.135 ns, hold +0.046 ns, mutants 26 of 30 and 17 of 20 (25 of 30 by the main bench), coverage 98.6%/97.2%, IR 0.144%/0.124%, DRC 0 markers, LVS, gate simulation and RTL check pass, 19 figures written to runs/signoff.csv as ivtc_133; a first start at afdd76e was stopped after 31 min, as its sign-off command began, when its GDS was found to differ from ci-14's in header dates"
release-5,93aaa53,signoff,4,120932,5809973,0.135,,0.046,,0,"signoff run signoff/ivtc_133.toml --release on the layout of signoff-12, in its clone, alone on the machine: SIGNOFF FAIL, 30 passed, failed mutants (25 of 30, 83.3% against 85%: a release counts the main bench alone and runs no extra bench; the survivors of release-3 and release-4); record 21 of 21; 61 min"
repro-1,0c28adf,layout,4,120932,,0.558,,0.046,,,"scripts/run_checks.sh of CI's layout targets to check-clocks in a fresh clone of 0c28adf with an empty build folder, THREADS=8, on a new machine: final.def MD5 9bb8d8ce, byte for byte that of ivtc-flow-36 (ci-14, signoff-12); layout-signoff slack 42 of 42 at 7.936 ns (+0.55781 ns, hold +0.046395 ns) and at 7.5 ns; the layout stages took 12 minutes"
coverage-2,4c5265e,function,4,,,,,,,,"signoff run signoff/ivtc_ci.toml --only lock,design,bench,coverage -j 3 on the RTL with the stall, vote, apply and load mends (the slip synchronizer's not yet): bench 16 of 16 (1,234 s), coverage PASS 98.7% lines and 97.5% branches with the extra benches (98.1%, 97.1% by the main bench alone); every run of the seven extra benches passed"
ivtc-flow-37,4c5265e,signoff,4,125337,6038199,0.1425,,-0.0135,,0,"layout of the RTL with the stall, vote, apply and load mends, to the ECO, with check-cells-final 166,353 instances, check-util 61.67% synthesized and 67.86% routed, check-clocks PASS (insertion 2.677 ns, skew 0.511 ns at slow), then signoff run signoff/ivtc_133.toml --only slack,electrical: electrical 19 of 19, slack FAIL on hold at fast, -0.013515 ns at 7 of 90,976 endpoints from u_fs.bc_data to u_ch1.u_pair.land_data, whose launch and capture sub-taps had each lost a trim in the ECO (the ECO read +0.051 ns); setup +0.1425 ns at 7.5 ns"
ivtc-flow-37b,4c5265e,signoff,4,125337,,0.1425,,0.0313,,0,"ivtc-flow-37 with the hold ECO of fb8daea and 54ea2de run on its ECO result (make eco in the same build): the extraction of eco.def read hold -0.013 ns as sign-off had, 44 hold buffers added, 166,397 instances; signoff run signoff/ivtc_133.toml --only slack: 42 of 42, setup +0.1425 ns, hold +0.03132 ns"
ci-15,592f196,ci,4,128410,,,,,,,"bash .ci/run in a fresh clone with an empty build folder and HOME beside other runs: layout group 10 passed, 18 failed, because the floorplan stage stopped the netlist of the mended RTL at 62.28% of the frozen core (it stopped at 62.05%, check-util allows 62.5%); function group failed: coverage and mutants stopped on run test=base of ivtc_load_tb (STATUS bit 7 film output 0, model 1, after the flush at field 6), since the bench gave the model every slot as ready; bench 16 of 16 (2,027 s)"
ci-16,54ea2de,ci,4,128410,6095108,0.136,,0.033,2,0,"bash .ci/run in a fresh clone with an empty build folder and HOME, with the floorplan bar at 62.5% and the hold ECO: layout group 27 passed, 1 failed in 68 min (ivtc-flow-38): layout-signoff slack 42 of 42 at 7.936 ns (+0.55889 ns) and at 7.5 ns (+0.13589 ns), hold +0.033473 ns, routing 6 of 6; check-cells-final 169,349 instances; check-util 62.28% synthesized; check-clocks FAIL at slow, skew 0.581 ns against the bar of 0.57 ns (limit 0.6 ns) with the latest sinks at u_fs.wq_data[9] (2.754 ns) behind one gate for a W queue entry spread along the north edge; function group failed as in ci-15"
function-ci-3,f3c9129,function,4,,,,,,,,"scripts/run_checks.sh model-check function (CI's function group, signoff/ivtc_ci.toml, -j 4) in a fresh clone beside the layout runs: model self-test 198 checks; bench 16 of 16 (the runs took 47 s); coverage PASS 98.896% lines and 97.762% branches with the extra benches (98.8%, 97.6% by the main bench alone), every run of the extra benches passing; mutants OPEN 22 of 30 and 16 of 20, new survivors layout_held never reset, previous_age bit 3 stuck at 0 and entered_short bit 0 stuck at 1 beside the five of release 1.4; 3,430 s"
ci-17,4e93028,ci,4,,,,,,,,"bash .ci/run with four clock gates for each W queue entry, stopped by hand after the layout stages: the tree stage had 96 gates in 12 feed groups (66 on ci-16), one 932 um from its feed's end, and a trim target of 2.971 ns set by clk_core_gate9_2_sub5, so 7,619 trim buffers (2,795 on ci-16) and 176,479 instances; the change was reverted (ee6d20b)"
partial-1,54ea2de,signoff,4,128410,,,,,,,"signoff run signoff/ivtc_133.toml --only power,ir,electrical,clocks,crossings,structure on ivtc-flow-38 in ci-16's build, beside CI's rehearsal ci-18: SIGNOFF PARTIAL, 6 passed; power 214.04 mW on the workload at typ (clock 73.93, sequential 111.88, combinational 8.47, macro 19.76 mW; 45,429 registers); static IR 0.157% VDD (1.89 mV) and 0.115% VSS (1.38 mV); port skew 0.104 ns (clk_core, slow); electrical 19 of 19; clocks 16 of 16; structure 7 of 7; crossings 3 of 3; 36 min"
ci-18,e19d394,ci,4,128410,6095108,0.136,,0.033,2,0,"bash .ci/run in a fresh clone with an empty build folder and HOME, beside partial-1 and partial-2: rebuilt ivtc-flow-38 byte for byte (final.def MD5 eb314efc, as ci-16); layout group 27 passed, 1 open (check-clocks, skew 0.581 ns at slow against the bar of 0.57 ns), 0 failed; layout-signoff slack 42 of 42 at 7.936 ns (+0.55889 ns) and at 7.5 ns (+0.13589 ns), hold +0.033473 ns; function group 2 passed (bench 16 of 16, coverage pass, mutants open at 22 of 30 and 16 of 20 as listed); 74 min"
partial-2,54ea2de,signoff,4,128410,,,,,,,"signoff run signoff/ivtc.toml --only power,ir on ivtc-flow-38 in ci-16's build, beside ci-18: SIGNOFF PARTIAL, 2 passed; power 202.28 mW on the workload at 126 MHz, typ (clock 69.87, sequential 105.74, combinational 8.00, macro 18.67 mW; at most 233 mW); static IR 0.149% VDD (1.78 mV) and 0.109% VSS (1.31 mV); 43 min"
bench133-1,781e1bd,bench,4,,,,,,,,"signoff run signoff/ivtc_133.toml --only lock,design,bench -j 2 on the mended RTL at 7.5 ns, beside the sign-off run signoff-13 and bench builds: the main bench's 12 runs pass (line latency 6, relock 12, mixed frames 0, 1.0 pixel a clock; the runs took 50 s of processor time on the loaded machine); the check runs the main bench alone, and the extra benches run in the coverage, mutant and gate checks"
function-ci-4,8441ea3,function,4,,,,,,,,"make function (CI's function checks, signoff/ivtc_ci.toml, -j 4) in a fresh clone beside signoff-13, with the new runs parity, high and close at four clocks (ivtc_queue_tb), cut_s (ivtc_vote_tb) and late_done (ivtc_load_tb): bench 16 of 16 (the runs took 55 s); coverage PASS 98.896% lines and 97.762% branches, every extra run passing; mutants open, 24 of 30 (previous_age bit 3 and entered_short bit 0 now caught; survivors the luma entry slot bit, settle, s1_end, layout_held, last_bot_seq[15] and top_slot) and 16 of 20 (survivors 92, 95, 104, 108 as in function-ci-3); 59 min"
rtl-1,7278e74,signoff,4,128410,,,,,,,"signoff run signoff/ivtc.toml --only rtl on the RTL of 7278e74 (the slip unit's functions without return) against the layout of signoff-13 (ivtc-flow-38, copied from its build; 7278e74 synthesizes to the same netlist byte for byte, MD5 86690b04): SIGNOFF PARTIAL, rtl PASS 7 of 7 in 2,750 s; 1,160 of 140,130 compare points (the prefetch macros' enables and others) rest on 20,000 random cycles, not on a full proof; compared with scan_en = 0"
signoff-13,781e1bd,signoff,4,128410,6095108,0.559,,0.033,2,0,"whole sign-off at 126 MHz on the mended RTL: make signoff SIGNOFF_FLAGS=--record THREADS=8 in a clean clone with an empty build folder and HOME, beside bench builds, function-ci-4, rtl-1, seq-wrap-3 and in its last 80 minutes ci-19; rebuilt ivtc-flow-38 byte for byte (final.def MD5 eb314efc); 266 min, of which the sign-off command 247 min: SIGNOFF FAIL, 28 passed, rtl ERROR (the first reader leaves the gated arrays as memories and Yosys's reader stops on a return in rtl/slip_sync.sv), mutants open at 23 of 30 (survivors entry slot bit, settle, s1_end, layout_held, previous_age bit 3, entered_short bit 0, top_slot; last_bot_seq[15] caught by ivtc_seq_tb) and 16 of 20; bench 12 of 12, coverage 98.9%/97.8%, gatesim 24 of 24, DRC 0 markers, LVS 10 of 10, rebuilt 8 of 8, power 202.28 mW, IR 0.149%/0.109%, port skew 0.104 ns, setup +0.559 ns, hold +0.033/+0.102/+0.188 ns; own checks 21 passed, 1 open (check-clocks 0.581 ns), 2 failed (signoff-run, equiv-final INCONCLUSIVE after 108 s with 24 reference registers without a partner); the figures that --record wrote were not committed"
ci-19,3f07eaf,ci,4,128410,6095108,0.136,,0.033,2,0,"bash .ci/run in a fresh clone with an empty build folder and HOME, at nice 10 beside signoff-13 and seq-wrap-3: rebuilt ivtc-flow-38 byte for byte from the RTL of 7278e74 (final.def MD5 eb314efc); layout group 27 passed, 1 open (check-clocks, skew 0.581 ns at slow against the release bar of 0.57 ns); function group 2 passed (bench 16 of 16, coverage pass, mutants open at 24 of 30 and 16 of 20 with the survivors of function-ci-4, so the rewritten functions moved no mutant); rc 0 in 102 min"
eqfinal-1,7278e74,equiv,4,128410,,,,,,,"make equiv-final's job from signoff-13's build, run again by hand with the reset named (reset: rst_core_n 0, rst_ctrl_n 0; reset_cycles 4), as the tool's diagnosis suggested: INCONCLUSIVE after 941 s (budget exhausted), the same 24 registers of the reference without a partner; the job file in tools/ was left as it is"
seq-wrap-3,781e1bd,bench,4,,,,,,,,"make seq-wrap FUNCTION_THREADS=2 on the mended RTL, at the lowest priority beside signoff-13, function-ci-4, rtl-1 and ci-19: test=seq_wrap over 65,560 fields on all four channels (319,283,253 clocks, as seq-wrap-2), BENCH PASS, across sequence 32,768 and the wrap at 65,536; 320 min wall"
units-1,116db0c,bench,4,,,,,,,,"unit runs of the four mends after 2a1ff3f, each bench built directly with the sign-off command's Verilator flags (runs/faults.rst): main bench 12 of 12 (relock_fields 12, mixed_frames 0, 49.5 s) by signoff run --only lock,design,bench; every run of the extra benches of signoff/ivtc_common.toml passes; stall bench 96 clocks W and AW without a drop, first drop at 97 (103 and 104 at a 3,954-clock line); still_n, still_s (4 zones, and 32 with make vote32) and late_read and close at 3 clocks fail on 2a1ff3f and pass; ivtc_seq_tb 32,792 fields passed with the pairing mends alone in 58 min and was stopped without a verdict in the builds of the stall and vote mends"
ivtc-flow-39,116db0c,eco,4,135565,5891480,-0.016,-0.108,0.033,566,,"layout of the RTL with the four mends after 2a1ff3f (write stall, still picture, late read, pulse spacing), make cells synth place scan cts route eco THREADS=8 with the floorplan stage no longer stopping over 62.5%: 50,455 registers, 66.21% synthesized and 73.48% routed (check-util open), 184,870 final instances; make timing-final on sign-off's extraction: setup +0.407 ns at 7.936 ns and -0.016 ns at 7.5 ns (8 endpoints, u_ch3.u_luma macro read data), hold +0.033 ns fast; signoff --only slack at 126 MHz 42 of 42; check-clocks FAIL: insertion 2.986 ns, skew 0.705 ns at slow, macro leads 0.358 and 0.121 ns outside the band; global route 566 tracks over on 501 gcell edges, all with free tracks; make equiv and equiv-final-gates pass; final.def MD5 0c06331e"
ci-20,e8502a8,ci,4,135565,5891480,0.407,,0.033,566,0,"bash .ci/run in a fresh clone with an empty build folder and HOME, beside the niced layout checks of ivtc-flow-39: rebuilt ivtc-flow-39 byte for byte (final.def MD5 0c06331e); layout group 26 passed, 2 open (check-clocks, check-util), layout-signoff with ivtc_133:slack open (-0.016 ns); function group 3 passed (model-check, vote32, function: bench 16 of 16, coverage pass at 98.8%/97.6% by the main bench alone, mutants open at 24 of 30 with the six survivors of function-ci-4, control 15 of 20 with survivors 91 and 109 in the zone tracker, 92 in the slip unit, 103 in the field writer's slot shift and 105 in the pairing unit); rc 0 in 99 min"
ivtc-flow-40,869fa7d,eco,4,135565,5891480,-0.004,-0.004,0.037,633,0,"cts to eco_hold of the RTL of 116db0c run again on the placement of ivtc-flow-39 (make cts route eco THREADS=8, 13 min), with gated sub-tap groups over 600 um cut without the macro rows where that is narrower, and the macro clock buffer judged at the earliest capture flop: make check-clocks passes at every corner (slow insertion 2.790 ns, skew 0.524 ns, macro leads 0.160 to 0.275 ns; typ 1.981 and 0.474 ns; fast 1.483 and 0.407 ns), against 2.986 and 0.705 ns on ivtc-flow-39; make timing-final setup +0.419 ns at 7.936 ns and -0.004 ns at 7.5 ns at one endpoint (scan_out[3] from u_ch2.u_luma.entry_data[2][68], two sg13g2_inv_4 driving 0.36 and 0.50 pF), hold +0.037 ns at fast; the sign-off command's slack check at 7.936 ns passed 42 of 42 (placement, grid and macros passed too; its routing check was stopped for the next layout); global route 633 tracks over on 534 gcell edges, all with free tracks; detailed route 0 violations"
ivtc-flow-41,626b2e6,eco,4,135565,5891480,0.091,0,0.037,633,0,"eco_hold of ivtc-flow-40 run again with the setup resizes on the ECO's extraction (2 cells, sg13g2_inv_4 to sg13g2_inv_16 on the path to scan_out[3]): make timing-final setup +0.514 ns at 7.936 ns and +0.091 ns at 7.5 ns (read data of u_ch3.u_luma's macro), hold +0.037 ns fast, +0.089 ns typ, +0.150 ns slow, both modes; make check-clocks passes at every corner with the figures of ivtc-flow-40 (slow insertion 2.790 ns, skew 0.524 ns); check-util 66.21% synthesized and 73.09% routed (open); check-cells-final 181,067 instances, none off the list; views/ written from this layout by make views"
fn-1,73fbd06,function,4,,,,,,,,"scripts/run_checks.sh model-check vote32 load-height function with FUNCTION_THREADS=2 at nice 10 in a fresh clone with an empty build folder and HOME, beside layout-41: model-check 218 checks PASS, vote32 PASS, load-height fails as listed (line 16 black with vout_blank at cycle 59,408), function: bench 16 of 16, coverage PASS 98.906% lines and 97.75% branches with every extra run passing, mutants open at 24 of 30 over all modules (the survivors of ci-20) and 17 of 20 in control logic (91 caught by ivtc_vote_tb video_hold, 103 by ivtc_stall_tb's W data check; 92, 105 and 109 survive); 102 min"
layout-41,8a4a5fe,signoff,4,135565,5891480,0.514,,0.037,,,"signoff run signoff/ivtc.toml with every check but bench, coverage and mutants (the RTL is that of fn-1) on the build of ivtc-flow-41, in a clone of 2447ff9 beside fn-1 and slack133-41: the machine's memory limit stopped the command after 41 minutes with no report written; lock, rebuilt 8 of 8, design, size, placement, structure, grid, antenna, equiv 6 of 6, crossings, macros, parasitics, electrical 19 of 19, corners, slack 42 of 42, gatesim 24 of 24 and power 4 of 4 had passed (the power check's instance table sums to 205.1 mW); routing, ir, drc, lvs, rtl, clocks, sdc, constrained, exceptions, levels, goals and faults did not finish"
slack133-41,8a4a5fe,signoff,4,135565,5891480,0.0915,,0.0369,,,"signoff run signoff/ivtc_133.toml --only slack,electrical,clocks,corners,parasitics on ivtc-flow-41: SIGNOFF PARTIAL, 5 passed (slack 42 of 42, clocks 16 of 16, electrical 19 of 19); setup +0.091529 ns, hold +0.036907 ns at 7.5 ns"
rest-41,8a4a5fe,signoff,4,135565,5891480,,,,,0,"signoff run signoff/ivtc.toml --only routing,ir,clocks,sdc,constrained,exceptions,levels,goals on ivtc-flow-41, alone on the machine after layout-41 and fn-1: routing 6 of 6 (0 router violations), ir 2 of 2 (VDD 0.1265%, 1.52 mV; VSS 0.111%, 1.34 mV), clocks 16 of 16 (port skew 0.148 ns), sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3, levels N/A; goals ERROR because the figures that its goals read (bench, die) come from checks that --only left out, so the verdict is SIGNOFF FAIL on that alone; drc, lvs and rtl not run; 34 min"
