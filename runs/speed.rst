Timing at 133.33 MHz
====================

The 133.33 MHz grade times the layout with a period of 7.5 ns and a setup uncertainty of 0.225 ns, 0.436 ns of
period and 0.013 ns of uncertainty less than at 126 MHz. Release 1.3's layout ``ivtc-flow-32`` was timed at that
period before any change, and each change below names the row of these tables that it answers. The tables are written
by ``make speed-table`` on the final extraction at slow, in the functional mode: the setup endpoints within 0.6 ns of
failing by unit and by the kind of their launch and capture points, the make-up of the 20 worst paths, and the worst
path of each interface against the block's share of its budget (the period less the outside delay less 3%).

In the path table, Cells is the delay of the cells from the launch point's clock pin on (clock to output included)
and Wires the delay of the nets between them. Skew is the nominal difference between the launch and the capture
clock paths, positive where the capture clock comes first, and OCV the share of the 5% derates on the two clock
paths less the pessimism that the common part gives back. Uncertainty and Setup are the clock uncertainty and the
capture flop's setup time.

Release 1.3 at 7.5 ns (speed-1)
-------------------------------

``signoff run signoff/ivtc_133.toml --only timing`` on ``ivtc-flow-32`` passed seven of the eight timing checks
(parasitics, electrical, corners, clocks, sdc, constrained, exceptions) and failed on setup alone::

    FAIL  slack        41 of 42 items passed, 466 s
            fail setup/func/slow_1p08V_125C: -0.026609 ns (at least 0), u_ch2.u_pair.drain_entry[1]$_DFFE_PN0P_/Q
            to u_ch2.u_pair.mem_wdata[1][38]$_DFFE_PP_/D; 1 of 85888 endpoints miss, by 0.02661 ns in all
    figures: period_ns=7.5 setup_slack_ns=-0.026609 hold_slack_ns=0.018205

One endpoint failed, by 27 ps, as the period and uncertainty predict (+0.396 - 0.436 + 0.013 = -0.027 ns). Only 807
endpoints lie within 0.6 ns of failing, and one more within 0.1 ns.

================== ======== ========== ======= ======== ======== ========== =========
Unit               Launch   Capture    Failing WNS (ns) TNS (ns) Within 0.1 In window
================== ======== ========== ======= ======== ======== ========== =========
``u_ch2.u_pair``   register register   1       -0.025   -0.025   1          7
``u_ch0.u_pair``   macro    register   0       +0.108   0.000    0          128
``u_ch1.u_writer`` register register   0       +0.112   0.000    0          8
``u_ch1.u_pair``   macro    register   0       +0.130   0.000    0          128
``u_ch2.u_luma``   macro    register   0       +0.131   0.000    0          64
``u_ch3.u_pair``   macro    register   0       +0.151   0.000    0          128
``u_ch0.u_luma``   macro    register   0       +0.152   0.000    0          64
``u_ch3.u_luma``   macro    register   0       +0.188   0.000    0          64
``u_ch2.u_pair``   macro    register   0       +0.209   0.000    0          128
``u_ch0.u_pair``   register register   0       +0.220   0.000    0          12
``u_ch1.u_luma``   macro    register   0       +0.271   0.000    0          64
``u_ch1.u_pair``   register register   0       +0.463   0.000    0          6
``u_ch0.u_writer`` register clock gate 0       +0.501   0.000    0          2
``u_ch3.u_writer`` register clock gate 0       +0.514   0.000    0          3
``u_fs``           register register   0       +0.545   0.000    0          1
================== ======== ========== ======= ======== ======== ========== =========

== ================================= =================================== ====== ====== ===== ===== ====== ===== ======= =====
#  Launch                            Capture                             Slack  Levels Cells Wires Skew   OCV   Uncert. Setup
== ================================= =================================== ====== ====== ===== ===== ====== ===== ======= =====
1  ``u_ch2.u_pair.drain_entry[1]``   ``u_ch2.u_pair.mem_wdata[1][38]``   -0.025 11     6.261 0.328 +0.134 0.223 0.225   0.353
2  ``u_ch2.u_pair.drain_word[0][0]`` ``u_ch2.u_pair.mem_wdata[0][32]``   +0.024 11     6.457 0.127 +0.064 0.227 0.225   0.375
3  ``u_ch0.u_pair.u_sram_a.u_macro`` ``u_ch0.u_pair.u_sram_a.rdata[5]``  +0.108 0      6.768 0.000 -0.142 0.215 0.225   0.325
4  ``u_ch0.u_pair.u_sram_a.u_macro`` ``u_ch0.u_pair.u_sram_a.rdata[1]``  +0.108 0      6.769 0.000 -0.142 0.215 0.225   0.325
5  ``u_ch0.u_pair.u_sram_a.u_macro`` ``u_ch0.u_pair.u_sram_a.rdata[11]`` +0.109 0      6.769 0.000 -0.143 0.215 0.225   0.325
6  ``u_ch0.u_pair.u_sram_a.u_macro`` ``u_ch0.u_pair.u_sram_a.rdata[3]``  +0.109 0      6.767 0.000 -0.142 0.215 0.225   0.325
7  ``u_ch0.u_pair.u_sram_a.u_macro`` ``u_ch0.u_pair.u_sram_a.rdata[2]``  +0.111 0      6.767 0.000 -0.142 0.215 0.225   0.324
8  ``u_ch0.u_pair.u_sram_a.u_macro`` ``u_ch0.u_pair.u_sram_a.rdata[0]``  +0.111 0      6.766 0.000 -0.141 0.215 0.225   0.324
9  ``u_ch1.u_vin.px_x[2]``           ``u_ch1.u_writer.pixel_beat[195]``  +0.112 20     6.588 0.121 -0.031 0.160 0.225   0.326
10 ``u_ch0.u_pair.u_sram_a.u_macro`` ``u_ch0.u_pair.u_sram_a.rdata[4]``  +0.112 0      6.765 0.000 -0.142 0.215 0.225   0.325
11 ``u_ch0.u_pair.u_sram_a.u_macro`` ``u_ch0.u_pair.u_sram_a.rdata[9]``  +0.114 0      6.769 0.000 -0.147 0.215 0.225   0.325
12 ``u_ch0.u_pair.u_sram_a.u_macro`` ``u_ch0.u_pair.u_sram_a.rdata[10]`` +0.114 0      6.764 0.000 -0.143 0.215 0.225   0.325
13 ``u_ch0.u_pair.u_sram_a.u_macro`` ``u_ch0.u_pair.u_sram_a.rdata[7]``  +0.115 0      6.768 0.000 -0.147 0.215 0.225   0.324
14 ``u_ch0.u_pair.u_sram_a.u_macro`` ``u_ch0.u_pair.u_sram_a.rdata[6]``  +0.117 0      6.766 0.000 -0.147 0.215 0.225   0.324
15 ``u_ch0.u_pair.u_sram_a.u_macro`` ``u_ch0.u_pair.u_sram_a.rdata[8]``  +0.118 0      6.765 0.000 -0.147 0.215 0.225   0.324
16 ``u_ch1.u_pair.u_sram_a.u_macro`` ``u_ch1.u_pair.u_sram_a.rdata[15]`` +0.130 0      6.767 0.000 -0.162 0.215 0.225   0.325
17 ``u_ch2.u_luma.u_sram.u_macro``   ``u_ch2.u_luma.u_sram.rdata[15]``   +0.131 0      6.788 0.000 -0.081 0.111 0.225   0.326
18 ``u_ch1.u_pair.u_sram_a.u_macro`` ``u_ch1.u_pair.u_sram_a.rdata[6]``  +0.131 0      6.767 0.000 -0.163 0.215 0.225   0.325
19 ``u_ch1.u_pair.u_sram_a.u_macro`` ``u_ch1.u_pair.u_sram_a.rdata[7]``  +0.131 0      6.766 0.000 -0.162 0.215 0.225   0.325
20 ``u_ch1.u_pair.u_sram_a.u_macro`` ``u_ch1.u_pair.u_sram_a.rdata[17]`` +0.131 0      6.766 0.000 -0.163 0.215 0.225   0.325
== ================================= =================================== ====== ====== ===== ===== ====== ===== ======= =====

=============== ============ ========== ================= ========== ====================
Interface       Outside (ns) Share (ns) Worst inside (ns) Slack (ns) Port
=============== ============ ========== ================= ========== ====================
video in        3.2          4.075      2.314             +1.439     ``vout_line_req[0]``
video out       3.2          4.075      1.839             +2.033     ``vout_film[0]``
frame store in  4.4          2.875      1.568             +1.004     ``fs_rid[2]``
frame store out 4.4          2.875      1.852             +0.722     ``fs_araddr[5]``
AXI4-Lite in    7.9          6.650      1.292             +5.045     ``csr_wvalid``
AXI4-Lite out   7.9          6.650      1.061             +5.353     ``csr_wready``
=============== ============ ========== ================= ========== ====================

The groups are set as follows.

- The channel 2 pairing unit's drain (``drain_entry`` and ``drain_word`` to ``mem_wdata``, 7 endpoints) is set by
  placement and the tree. Its 11 levels are few, but five of its cells drive long wires across the unit (four
  repeaters of 0.27 to 0.78 ns and a ``nand4`` of 1.35 ns), and its launch clock comes 0.134 ns after the capture
  clock, since the launch sub-tap ``clk_core_hwsen_sub7`` lies behind eleven trims and the capture sub-tap behind four.
  The flow repaired it against 7.936 ns, so nothing aimed at the last 0.44 ns.
- The macro reads of all twelve macros (64 or 128 endpoints each, +0.108 to +0.271 ns) are set by the clock tree.
  They have no logic, the access takes 6.77 ns with its derate, and the rest is the macro's lead over its capture
  flops (the negative skew) against 0.215 ns of OCV on two clock paths of about 2.3 ns each.
- The channel 1 writer's packing (``px_x`` to ``pixel_beat``, +0.112 ns) is set by logic depth, 20 levels in a
  clock, at 0.12 ns of wire.
- The ports have from 0.72 ns (frame-store outputs) to 5.35 ns (AXI4-Lite) in hand within the shares of the plan.

Changes
-------

No RTL change was needed. The one failing group was set by placement and the tree and missed by 27 ps, and the group
that logic depth sets met the period, so the register stages that the plan allows as a last means were not tried,
and the zone counters and the line request path kept their clocks.

================================================================ ==================================== ==================
Change                                                           Row                                  First layout
================================================================ ==================================== ==================
every stage of the flow reads the SDC at 7.5 ns, so synthesis    channel 2 pairing unit, channel 1    ``ivtc-flow-33``
and the repairs of the tree, route and ECO stages aim at it      writer
the ECO takes trims out of sub-taps that the route extraction    macro reads (OCV of the clock        ``ivtc-flow-33``
finds more than 0.08 ns past the median sub-tap, one for each    paths) and the skew that
0.1 ns of excess (81 trims)                                      ``check-clocks`` measures
the ECO buffers a macro clock pin only for a lead over 0.32 ns,  macro reads                          ``ivtc-flow-36``
and moves a macro with a lead under 0.17 ns
================================================================ ==================================== ==================

``ivtc-flow-33`` met setup at 7.5 ns with +0.130 ns, and ``check-clocks`` read an insertion of 2.651 ns and a skew
of 0.449 ns at slow (2.826 and 0.597 ns on ``ivtc-flow-32``). It failed the lead band on one macro: the ECO had
buffered ``u_ch3.u_luma.u_sram`` at a lead of 0.303 ns on the route extraction, and the final extraction read
0.148 ns. ``ivtc-flow-34`` moved the ECO's band to start at 0.17 ns, which no macro fell below, and gave the same
layout. ``ivtc-flow-35`` buffered that pin with the list's weakest buffer instead, and read 0.140 ns, because the
macro's clock pin loads the buffer more than a trim does. ``ivtc-flow-36`` buffers only a lead over 0.32 ns, and
the lead band of ``check-clocks`` at slow is 0.15 to 0.32 ns, which the skew split of the plan allows.

The final layout, ivtc-flow-36
------------------------------

The tables on ``ivtc-flow-36`` read as follows. No endpoint lies within 0.1 ns of failing, and the macro reads of
the channel 0 prefetch buffer A set the worst slack, +0.134 ns.

================== ======== ========== ======= ======== ======== ========== =========
Unit               Launch   Capture    Failing WNS (ns) TNS (ns) Within 0.1 In window
================== ======== ========== ======= ======== ======== ========== =========
``u_ch0.u_pair``   macro    register   0       +0.134   0.000    0          128
``u_ch3.u_pair``   macro    register   0       +0.171   0.000    0          128
``u_fs``           register register   0       +0.206   0.000    0          33
``u_ch0.u_pair``   register register   0       +0.215   0.000    0          29
``u_ch1.u_pair``   macro    register   0       +0.224   0.000    0          128
``u_ch3.u_luma``   macro    register   0       +0.242   0.000    0          64
``u_ch2.u_pair``   macro    register   0       +0.252   0.000    0          128
``u_ch1.u_luma``   macro    register   0       +0.270   0.000    0          64
``u_ch2.u_luma``   macro    register   0       +0.291   0.000    0          64
``u_ch0.u_luma``   macro    register   0       +0.304   0.000    0          64
``port``           register port       0       +0.486   0.000    0          1
``u_ch2.u_pair``   register register   0       +0.506   0.000    0          2
``u_ch2.u_writer`` register clock gate 0       +0.584   0.000    0          1
================== ======== ========== ======= ======== ======== ========== =========

== ================================= =================================== ====== ====== ===== ===== ====== ===== ======= =====
#  Launch                            Capture                             Slack  Levels Cells Wires Skew   OCV   Uncert. Setup
== ================================= =================================== ====== ====== ===== ===== ====== ===== ======= =====
1  ``u_ch0.u_pair.u_sram_a.u_macro`` ``u_ch0.u_pair.u_sram_a.rdata[21]`` +0.134 0      6.767 0.000 -0.163 0.212 0.225   0.325
2  ``u_ch0.u_pair.u_sram_a.u_macro`` ``u_ch0.u_pair.u_sram_a.rdata[31]`` +0.134 0      6.767 0.000 -0.163 0.212 0.225   0.325
3  ``u_ch0.u_pair.u_sram_a.u_macro`` ``u_ch0.u_pair.u_sram_a.rdata[19]`` +0.134 0      6.769 0.000 -0.165 0.212 0.225   0.325
4  ``u_ch0.u_pair.u_sram_a.u_macro`` ``u_ch0.u_pair.u_sram_a.rdata[17]`` +0.135 0      6.767 0.000 -0.164 0.212 0.225   0.325
5  ``u_ch0.u_pair.u_sram_a.u_macro`` ``u_ch0.u_pair.u_sram_a.rdata[29]`` +0.136 0      6.767 0.000 -0.165 0.212 0.225   0.325
6  ``u_ch0.u_pair.u_sram_a.u_macro`` ``u_ch0.u_pair.u_sram_a.rdata[27]`` +0.136 0      6.768 0.000 -0.166 0.212 0.225   0.325
7  ``u_ch0.u_pair.u_sram_a.u_macro`` ``u_ch0.u_pair.u_sram_a.rdata[23]`` +0.136 0      6.766 0.000 -0.163 0.212 0.225   0.324
8  ``u_ch0.u_pair.u_sram_a.u_macro`` ``u_ch0.u_pair.u_sram_a.rdata[18]`` +0.137 0      6.766 0.000 -0.165 0.212 0.225   0.324
9  ``u_ch0.u_pair.u_sram_a.u_macro`` ``u_ch0.u_pair.u_sram_a.rdata[20]`` +0.137 0      6.765 0.000 -0.163 0.212 0.225   0.324
10 ``u_ch0.u_pair.u_sram_a.u_macro`` ``u_ch0.u_pair.u_sram_a.rdata[28]`` +0.137 0      6.763 0.000 -0.163 0.212 0.225   0.324
11 ``u_ch0.u_pair.u_sram_a.u_macro`` ``u_ch0.u_pair.u_sram_a.rdata[30]`` +0.137 0      6.765 0.000 -0.165 0.212 0.225   0.325
12 ``u_ch0.u_pair.u_sram_a.u_macro`` ``u_ch0.u_pair.u_sram_a.rdata[22]`` +0.138 0      6.764 0.000 -0.163 0.212 0.225   0.324
13 ``u_ch0.u_pair.u_sram_a.u_macro`` ``u_ch0.u_pair.u_sram_a.rdata[25]`` +0.138 0      6.766 0.000 -0.166 0.212 0.225   0.324
14 ``u_ch0.u_pair.u_sram_a.u_macro`` ``u_ch0.u_pair.u_sram_a.rdata[13]`` +0.139 0      6.767 0.000 -0.168 0.212 0.225   0.324
15 ``u_ch0.u_pair.u_sram_a.u_macro`` ``u_ch0.u_pair.u_sram_a.rdata[16]`` +0.139 0      6.764 0.000 -0.165 0.212 0.225   0.324
16 ``u_ch0.u_pair.u_sram_a.u_macro`` ``u_ch0.u_pair.u_sram_a.rdata[14]`` +0.140 0      6.766 0.000 -0.168 0.212 0.225   0.324
17 ``u_ch0.u_pair.u_sram_a.u_macro`` ``u_ch0.u_pair.u_sram_a.rdata[24]`` +0.140 0      6.764 0.000 -0.166 0.212 0.225   0.324
18 ``u_ch0.u_pair.u_sram_a.u_macro`` ``u_ch0.u_pair.u_sram_a.rdata[15]`` +0.141 0      6.766 0.000 -0.168 0.212 0.225   0.324
19 ``u_ch0.u_pair.u_sram_a.u_macro`` ``u_ch0.u_pair.u_sram_a.rdata[12]`` +0.141 0      6.766 0.000 -0.168 0.212 0.225   0.324
20 ``u_ch0.u_pair.u_sram_a.u_macro`` ``u_ch0.u_pair.u_sram_a.rdata[26]`` +0.142 0      6.763 0.000 -0.166 0.212 0.225   0.324
== ================================= =================================== ====== ====== ===== ===== ====== ===== ======= =====

=============== ============ ========== ================= ========== ================
Interface       Outside (ns) Share (ns) Worst inside (ns) Slack (ns) Port
=============== ============ ========== ================= ========== ================
video in        3.2          4.075      2.195             +1.632     ``vin_data[39]``
video out       3.2          4.075      1.851             +2.054     ``vout_film[2]``
frame store in  4.4          2.875      1.502             +1.071     ``fs_rid[3]``
frame store out 4.4          2.875      2.026             +0.607     ``fs_wdata[33]``
AXI4-Lite in    7.9          6.650      1.278             +5.047     ``csr_wvalid``
AXI4-Lite out   7.9          6.650      1.367             +5.071     ``csr_wready``
=============== ============ ========== ================= ========== ================

The channel 2 pairing unit's drain now has +0.506 ns, and the channel 1 writer's packing has left the window. The
macro reads keep their OCV share (0.212 ns against 0.215), because the trims came out of the latest branches and
the insertion of the capture flops barely moved. What sets the slack is the read budget itself, 0.205 ns plus a
lead of 0.180 to 0.300 ns at slow (0.180 ns at ``u_ch0.u_pair.u_sram_a``, whose reads are the worst).

Sign-off's timing checks on ``ivtc-flow-36`` passed all eight at both grades (``timing-133-1``, ``timing-126-1``)::

    figures: period_ns=7.5 setup_slack_ns=0.13481 hold_slack_ns=0.046395 timed_endpoints=1.9797e+05
    figures: period_ns=7.936 setup_slack_ns=0.55781 hold_slack_ns=0.046395 timed_endpoints=1.9797e+05

=================================================== ==================== ====================
Figure                                              ``ivtc-flow-32``     ``ivtc-flow-36``
=================================================== ==================== ====================
setup at slow, 7.5 ns                               -0.027 ns            +0.135 ns
setup at slow, 7.936 ns                             +0.396 ns            +0.558 ns
hold at slow, typ and fast (both grades)            +0.145, +0.086,      +0.218, +0.112,
                                                    +0.018 ns            +0.046 ns
core insertion at slow, typ, fast                   2.826, 1.916,        2.656, 1.854,
                                                    1.375 ns             1.393 ns
core skew at slow, typ, fast                        0.597, 0.395,        0.477, 0.362,
                                                    0.290 ns             0.318 ns
minimum period of the slow timing model             7.541 ns             7.369 ns
final netlist instances                             158,118              158,695
=================================================== ==================== ====================

Not run
-------

The tables were traced at slow in the functional mode only. Shift mode runs at 40 ns in both grades and keeps over
6 ns of setup slack.
