Parasitics against sign-off
===========================

The fifth sign-off run (commit 703e392, layout ``ivtc-flow-5``) failed hold at the fast corner by 0.090 ns on the
``fs_`` input ports, where the ECO of the same layout had read +0.139 ns. The flow and sign-off disagreed on the
parasitics of the same ``final.def``. This record gives the cause, the fix and the comparison before and after.

Cause
-----

Sign-off extracts in OpenROAD from the DEF and the LEFs with the kit's rules, which are the same file as the
platform's ``rcx_patterns.rules``, and derives its corners from one extraction by the SPEF's capacitance unit alone
(1.12 at slow, 1 at typ, 0.88 at fast). Its three SPEFs differ in that line and nothing else. The flow did the same
scaling, so neither the rules nor the corner scaling was the cause. Three extractions of the fifth run's layout
separate the rest:

* flow: the router's own extraction of ``eco.odb``, as the ECO ran it;
* DEF: the router's extraction of ``final.def`` read afresh with the LEFs;
* sign-off: OpenROAD's extraction of ``final.def``, which reproduces sign-off's SPEF byte for byte.

Over all 188,900 nets the flow's extraction gave a median resistance of 0.17 times sign-off's and the DEF's 0.996
times, with capacitance 6% above sign-off's in both. The layout stages source the platform's ``setRC.tcl`` for
their wire estimates. Its ``set_layer_rc`` lines overwrite the technology's layer and via resistances in the
database that every later stage reads (the vias held 2 ohm for the LEF's 20, and Metal2 0.507 ohm a square for the
LEF's 0.103), so every extraction from a saved database lost most of the via resistance. On the double-width clock
trunks a second difference remains: sign-off's extraction gives them the resistance of a plain wire, while the
router's reads the width.

Resistance (sum over a net's segments, ohm) and nominal capacitance (pF) of the ``clk_core`` trunks:

=========================== ====== ===== ========== ====== ===== ==========
Net                         R flow R DEF R sign-off C flow C DEF C sign-off
=========================== ====== ===== ========== ====== ===== ==========
``clk_core_trunk_en_0_net`` 526    2074  2443       0.202  0.202 0.175
``clk_core_trunk_en_1_net`` 363    615   952        0.163  0.163 0.138
``clk_core_trunk_en_2_net`` 540    1152  1630       0.286  0.286 0.256
``clk_core_trunk_en_3_net`` 561    1011  1525       0.300  0.300 0.263
``clk_core_trunk_es_0_net`` 392    608   976        0.195  0.195 0.165
``clk_core_trunk_es_1_net`` 411    807   1180       0.204  0.204 0.177
``clk_core_trunk_es_2_net`` 547    1177  1659       0.268  0.268 0.235
``clk_core_trunk_wn_0_net`` 342    738   1039       0.150  0.150 0.126
``clk_core_trunk_wn_1_net`` 451    883   1290       0.239  0.239 0.213
``clk_core_trunk_wn_2_net`` 579    1155  1674       0.321  0.321 0.284
``clk_core_trunk_ws_0_net`` 369    693   1028       0.167  0.167 0.142
``clk_core_trunk_ws_1_net`` 555    1275  1754       0.288  0.288 0.255
=========================== ====== ===== ========== ====== ===== ==========

Before
------

Slack of the fifth run's layout on the flow's extraction against sign-off's own report (``flow/compare_timing.py``
on the timing of ``flow/timing_final.tcl`` and sign-off's ``sta.tsv``). "Absent" means that the endpoint was not
among the flow's 2,000 worst: the flow saw it well clear.

============================================= ====== ======== ==========
Endpoint, hold at fast                        Flow   Sign-off Difference
============================================= ====== ======== ==========
``u_fs.r_data[24]`` (from ``fs_rdata[24]``)   +0.147 -0.090   0.237
``u_ch3.u_pair.window_high[13]`` (scan in)    absent -0.068
``u_ch0.u_writer.tail_seq[2]``                absent -0.067
``u_ch0.u_luma.slot_minus2[2]`` (scan in)     absent -0.066
``u_ch0.u_pair.request_beat[1][4]`` (scan in) absent -0.065
============================================= ====== ======== ==========

=================================== ====== ======== ==========
Endpoint, setup at slow             Flow   Sign-off Difference
=================================== ====== ======== ==========
``u_ch3.u_pair.u_sram_a.rdata[1]``  +0.647 +0.346   0.301
``u_ch3.u_pair.u_sram_a.rdata[15]`` +0.649 +0.347   0.302
``u_ch3.u_pair.u_sram_a.rdata[17]`` +0.651 +0.348   0.303
=================================== ====== ======== ==========

Clock arrival at the 42,490 registers, mean by quadrant of the die (ns), flow against sign-off:

======== ====== ========== ============== ========== ==============
Quadrant Sinks  Slow, flow Slow, sign-off Fast, flow Fast, sign-off
======== ====== ========== ============== ========== ==============
SW       17,084 2.175      2.143          0.904      0.959
SE       12,353 2.098      2.141          0.889      1.009
NW       7,244  2.110      2.186          0.891      1.033
NE       5,809  2.091      2.441          0.920      1.265
======== ====== ========== ============== ========== ==============

The flow saw a balanced tree. Sign-off saw the northeast quadrant, at the end of the longest trunk, 0.30 ns late at
both corners, so the ``fs_`` port registers there clocked late against the mean arrival from which the port budgets
count, and the registers that they feed missed hold.

Fix
---

``flow/extract.tcl`` extracts in a fresh OpenROAD session from the DEF and the LEFs with the kit's rules and writes
one SPEF a corner by the capacitance unit, as sign-off does. ``make`` runs it on the routed layout (``route_*.spef``)
for the ECO and on the final layout (``final_*.spef``) for ``make timing-final`` (setup and hold for each corner and
mode in a session of its own), ``make check-clocks`` and the hand-off views. Its SPEF equals sign-off's except for
the date line. The wire estimates of the placement and tree stages still come from ``setRC.tcl``, and their
figures are only read as estimates.

The ECO's hold margin was 0.15 ns, a guess that covered the gap. On the first layout timed this way the ECO read
the worst hold 0.017 ns better than the final extraction did, so the margin is 0.05 ns. That took the ECO's hold
cells from 11,403 to about 1,800 for the same result.

After
-----

With the extraction agreeing, the quadrant imbalance showed in the flow and was fixed in the tree
(``runs/closure.rst``). The sixth whole sign-off run read the layout ``ivtc-flow-15`` and ended in its DRC step when
the machine ran out of memory (``runs/signoff.rst``), after its timing checks. Its slack check and the flow's own
timing of the same layout, endpoint by endpoint:

=========================================== ====== ======== ==========
Endpoint                                    Flow   Sign-off Difference
=========================================== ====== ======== ==========
setup at slow, func
``u_ch2.u_pair.mem_wdata[0][28]``           +0.261 +0.261   0.000
``u_ch2.u_pair.mem_wdata[1][15]``           +0.262 +0.266   -0.004
``u_ch0.u_pair.mem_wdata[0][36]``           +0.314 +0.316   -0.002
``u_ch2.u_luma.sram_wdata[2]``              +0.353 +0.353   0.000
``u_ch1.u_pair.u_sram_a.rdata[3]``          +0.448 +0.449   0.000
hold at fast, func
``u_fs.r_data[50]``                         +0.080 +0.079   0.000
``u_ch0.u_pair.u_sram_b.u_macro/A_ADDR[8]`` +0.094 +0.094   0.000
``u_ch0.u_pair.u_sram_a.u_macro/A_DIN[29]`` +0.095 +0.095   0.000
``u_fs.r_data[24]``                         +0.096 +0.096   0.000
``u_csr.w_data[9]``                         +0.099 +0.099   0.000
=========================================== ====== ======== ==========

The ten worst endpoints of each side agree within 0.004 ns at slow and fast. The clock arrivals that the flow
reports at the registers lie a uniform 0.124 ns (slow) and 0.057 ns (fast) above sign-off's list, within 0.011 ns
of each other, because the flow's figure carries the 5% late derate and sign-off's list does not. Skew and the
quadrant means compare alike. Sign-off's worst figures on that layout:

===== ========== ========= ========= ========= ========== =========
Mode  Setup slow Hold slow Setup typ Hold typ  Setup fast Hold fast
===== ========== ========= ========= ========= ========== =========
func  +0.261 ns  +0.244 ns +1.780 ns +0.148 ns +2.198 ns  +0.079 ns
shift +5.064 ns  +0.244 ns +6.204 ns +0.148 ns +6.822 ns  +0.079 ns
===== ========== ========= ========= ========= ========== =========
