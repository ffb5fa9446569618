Clock insertion at slow
=======================

On the release layout ``ivtc-flow-18`` the latest ``clk_core`` sink, a capture flop of ``u_ch2.u_pair.u_sram_b``,
is clocked 3.279 ns after the port at the slow corner with the SDC's 5% derates, against a target of 3.0 ns. The
figures below come from ``make clock-breakdown`` (``flow/clock_breakdown.tcl``), which reads ``final.def`` and
``final_slow.spef`` as ``make check-clocks`` does and writes ``clock_breakdown_slow.tsv`` beside the check logs. It
follows the clock path back from every register clock pin of both clocks (42,494 pins, macros aside) and charges
each stage to the cell that drives its net: the cell delay is the difference of the latest arrivals at the driver's
output and input, the wire delay that from the driver's output to the next load pin, and the last net of each path
is counted as the leaf net. Each pin is read on the edge that it carries for the rising edge at the port, which
changes after every inverter (the library marks them), so the script serves a tree of buffers and one of inverters
alike. The classes are found by name, in one table at the top of the script.

On a layout folder that is only read, make is given ``-o`` with the path of ``final_slow.spef``, so that it does
not check the stages behind the SPEF. The run took 10 seconds on 2 threads. Over all 42,494 pins the parts add up to
the pin's arrival within 0.000 ps. They add up by construction where the traced path is the timed one, so the sum
shows that no stage was missed. The latest path of each clock is also compared with the launch side of the timer's
path from that sink (``report_checks -format full_clock_expanded``) at every driver output and at the sink, and the
script fails on a difference over 0.1 ps or on another edge. On this layout the two agree within 0.05 ps at 17 pins
on ``clk_core`` and 24 on ``clk_ctrl``.

Latest path
-----------

===== ====== ======================================= ============= ====== ======== ======== ======= ========
Stage Class  Driver                                  Cell          Fanout Cell, ns Wire, ns Arrival Span, um
===== ====== ======================================= ============= ====== ======== ======== ======= ========
0     port   ``clk_core``                                          4      0.000    0.098    0.098   0
1     trunk  ``clk_core_trunk_en_0``                 sg13g2_buf_16 1      0.166    0.055    0.319   642
2     trunk  ``clk_core_trunk_en_1``                 sg13g2_buf_16 1      0.164    0.023    0.506   648
3     trunk  ``clk_core_trunk_en_2``                 sg13g2_buf_16 1      0.137    0.026    0.669   648
4     trunk  ``clk_core_trunk_en_3``                 sg13g2_buf_16 1      0.140    0.022    0.832   645
5     trunk  ``clk_core_trunk_en_4``                 sg13g2_buf_16 1      0.134    0.026    0.992   638
6     trunk  ``clk_core_trunk_en_5``                 sg13g2_buf_16 1      0.139    0.032    1.163   660
7     trunk  ``clk_core_trunk_en_6``                 sg13g2_buf_16 1      0.150    0.078    1.391   648
8     trunk  ``clk_core_trunk_en_7``                 sg13g2_buf_16 4      0.207    0.023    1.622   387
9     H-tree ``clk_core_henes_1``                    sg13g2_buf_16 1      0.154    0.036    1.811   598
10    tap    ``clk_core_henes_2``                    sg13g2_buf_16 5      0.178    0.038    2.027   602
11    tree   ``clkbuf_1_1_0_clk_core_henes_2_net``   sg13g2_buf_8  2      0.178    0.006    2.212   127
12    tree   ``clkbuf_2_2_0_clk_core_henes_2_net``   sg13g2_buf_8  3      0.125    0.001    2.338   12
13    tree   ``clkbuf_3_2_0_clk_core_henes_2_net``   sg13g2_buf_8  1      0.113    0.003    2.454   188
14    tree   ``clkbuf_4_3_0_clk_core_henes_2_net``   sg13g2_buf_2  3      0.393    0.015    2.862   46
15    tree   ``clkbuf_5_6__f_clk_core_henes_2_net``  sg13g2_buf_16 7      0.270    0.006    3.138   83
16    tree   ``clkbuf_leaf_54_clk_core_henes_2_net`` sg13g2_buf_8  8      0.139    0.002    3.279   33
===== ====== ======================================= ============= ====== ======== ======== ======= ========

The span is the distance between driver and load along x and y. Stage 14 drives the clock pin of the macro
``u_ch2.u_pair.u_sram_b.u_macro`` beside the tree's own loads, because the macro was joined to that net after the tree
was built. Its output slew is 0.417 ns, and the ``sg13g2_buf_16`` behind it takes 0.270 ns on that slew.

Taps
----

Times are in ns, and the parts are means over the tap's sinks (trunk is cell and wire together, the port part is
0.094 to 0.098 ns on ``clk_core`` and 0.027 ns on ``clk_ctrl``, the leaf net 0.002 ns). Trims, splits and levels
are the mean number of such stages on a path, levels counting the tree buffers and the clock gate.

==================== ====== ===== ======== ====== ===== ====== ====== ===== ===== ===== ===== ===== =====
Tap                  Sinks  Mean  Earliest Latest Trims Splits Levels Trunk H     Trim  Tap   Split Tree
==================== ====== ===== ======== ====== ===== ====== ====== ===== ===== ===== ===== ===== =====
``clk_core_henes_2`` 2,432  3.017 2.955    3.279  0     0      6.06   1.524 0.190 0.000 0.207 0.000 0.996
``clk_core_heses_2`` 3,672  3.085 3.013    3.143  4     0      6.20   1.186 0.161 0.457 0.138 0.000 1.046
``clk_core_hesws_2`` 3,552  3.057 2.973    3.135  4     1      4.76   1.188 0.161 0.456 0.140 0.178 0.837
``clk_core_henen_2`` 849    3.084 3.054    3.107  3     0      4.07   1.524 0.176 0.362 0.200 0.000 0.724
``clk_core_heswn_2`` 4,074  3.044 2.990    3.094  4     0      5.49   1.187 0.159 0.454 0.209 0.000 0.937
``clk_core_hesen_2`` 4,750  3.033 2.948    3.088  3     0      6.22   1.187 0.159 0.350 0.170 0.000 1.070
``clk_core_henwn_2`` 2,058  3.027 3.007    3.064  4     0      4.00   1.524 0.159 0.446 0.193 0.000 0.606
``clk_core_hwnes_2`` 1,999  2.998 2.983    3.043  8     0      4.00   1.041 0.163 0.890 0.178 0.000 0.626
``clk_core_hwnen_2`` 2,032  3.005 2.983    3.031  8     0      4.00   1.042 0.165 0.868 0.210 0.000 0.620
``clk_core_henws_2`` 2,052  2.984 2.969    3.003  4     0      3.00   1.524 0.162 0.466 0.234 0.000 0.499
``clk_core_hwnws_2`` 1,545  2.917 2.887    2.964  7     0      4.00   1.036 0.177 0.774 0.179 0.000 0.652
``clk_core_hwsen_2`` 3,236  2.937 2.915    2.955  11    0      4.00   0.652 0.158 1.205 0.200 0.000 0.626
``clk_core_hwnwn_2`` 823    2.897 2.867    2.937  7     0      4.00   1.036 0.172 0.765 0.217 0.000 0.607
``clk_core_hwsws_2`` 2,645  2.837 2.823    2.851  10    0      5.00   0.652 0.155 1.076 0.149 0.000 0.708
``clk_core_hwswn_2`` 3,143  2.816 2.783    2.841  10    0      4.00   0.651 0.157 1.088 0.213 0.000 0.609
``clk_core_hwses_2`` 3,094  2.779 2.765    2.796  10    0      4.00   0.652 0.155 1.066 0.211 0.000 0.598
``clk_ctrl_hwsws_2`` 268    2.894 2.883    2.902  14    0      3.00   0.593 0.151 1.496 0.197 0.000 0.428
``clk_ctrl_hwswn_2`` 235    2.878 2.866    2.884  14    0      3.00   0.593 0.150 1.508 0.176 0.000 0.423
``clk_ctrl_hwses_2`` 35     2.782 2.779    2.784  16    0      1.00   0.593 0.150 1.679 0.184 0.000 0.148
==================== ====== ===== ======== ====== ===== ====== ====== ===== ===== ===== ===== ===== =====

The tree column includes the clock gates (0.063 to 0.230 ns on the mean on the east taps that have them).

The least insertion
-------------------

The clock pins lie on the south edge at x = 65.28 um (``clk_core``) and 95.04 um (``clk_ctrl``). The farthest
``clk_core`` register, ``u_fs.fs_wstrb[29]`` at (3,649.0, 2,447.6) um, is 6,031 um from the pin along x and y,
and the northeast corner of the core (3,696.96, 2,457.00) would be 6,089 um. The clock has 41,968 sinks (41,956
registers and 12 macros), so a tree of fanout 8 needs 6 levels (log8 41,968 = 5.12).

A clean routed Metal5 trunk net (``clk_core_trunk_en_3_net``, 652.8 um in one segment) has 287.4 ohm, or 0.440
ohm/um, and 72.1 fF at slow, or 0.110 fF/um, with no coupling, and each end has a via stack of 80 ohm. The trunks'
rule of double width and spacing (``clock_trunk``) is drawn in ``final.def``: 189 nets carry it, and their Metal5
wires are 0.40 um wide. It does not change the resistance in the SPEF. The extraction rules give Metal5 one width
(0.20 um, 0.44 ohm/um), and the drawn 0.40 um would have about 0.26 ohm/um from the LEF's sheet resistance.

Repeaters were timed on a synthetic chain in OpenSTA with the platform's slow Liberty (the one the layout reads),
the late derate of 1.05 on cells and nets, and each wire as 20 RC sections of the Metal5 figures above with the
80 ohm stacks at both ends. The stage delay fits t(L) = t0 + a L + b L^2 within 1.6 ps, so the delay per length
t/L is least at L = sqrt(t0 / b), where it is a + 2 sqrt(t0 b).

=========================================== ====== ======== ========== ========= ========= =====
Repeater                                    t0, ns a, ns/mm b, ns/mm^2 Stage, mm Stage, ns ns/mm
=========================================== ====== ======== ========== ========= ========= =====
sg13g2_buf_16                               0.0993 0.0753   0.0249     2.00      0.349     0.175
sg13g2_buf_16 at the present 0.7 mm                                    0.70      0.164     0.234
sg13g2_inv_16, each driving its own segment 0.0461 0.0589   0.0359     1.13      0.159     0.140
two sg13g2_inv_16 side by side, then wire   0.0825 0.0736   0.0206     2.00      0.312     0.156
=========================================== ====== ======== ========== ========= ========= =====

The slew at a repeater input at the optimum is 0.26 ns for the buffer and 0.16 ns for the inverters. The kit's
newer slow Liberty (revision 0.1.4, beside the platform's 0.1.3) is 0.5% slower on the buffer and 5% on the
inverter. On the same chain the clock gate ``sg13g2_slgcp_1`` takes 0.179 ns from CLK to GCLK driving one gate
input over 20 um, and 0.368 ns driving eight flop clock pins over 60 um. A leaf level of fanout 8 (eight
``sg13g2_sdfrbpq_1`` clock pins on 60 um of local wire) takes 0.120 ns behind ``sg13g2_buf_16``, 0.133 ns behind
``sg13g2_buf_8`` and 0.195 ns behind ``sg13g2_buf_4``. A buffer driving eight of its own size takes 0.178 ns
(``sg13g2_buf_8``).

The lower bound for a register that is not gated is then the port drive (0.098 ns, set by the SDC's driving cell),
6.031 mm at 0.175 ns/mm (1.054 ns) and 6 levels at 0.120 ns (0.717 ns), in all 1.87 ns. A gated register adds
0.18 ns (2.05 ns), and inverter repeaters take 0.21 ns off both (1.66 and 1.84 ns). The bound counts the fanout
levels as local and the trunk as one line, so a real tree sits above it.

Where the time goes
-------------------

=============================================== =========== ======== ============
Part of the latest path                         Present, ns Bound    Difference
=============================================== =========== ======== ============
port drive                                      0.098       0.098    0.000
trunk, H-tree and tap (10 stages, 6,116 um)     1.929       1.054    0.875
below the tap (6 levels)                        1.252       0.717    0.535
total                                           3.279       1.869    1.410
=============================================== =========== ======== ============

Of the 0.875 ns on the way to the tap, 0.48 ns is the stage length: the same ten spans as clean Metal5 lines take
1.548 ns on the synthetic chain, against 1.068 ns in stages of 2 mm. Another 0.38 ns is the routed nets against
clean lines, and 0.015 ns the longer way to this tap than to the farthest register. ``clk_core_trunk_en_6_net`` is routed over 1,085 um for a span of 648 um, ``clk_core_trunk_en_0_net``
jogs through Metal4 and has 1,068 ohm where the straight net of that length has 447 ohm, and the branch nets at
``clk_core_trunk_en_7`` and the tap drive 4 and 5 loads. The model's step from 0.7 to 1.0 mm stages (0.234 to 0.200
ns/mm, 0.21 ns over 6.1 mm) is in line with the 0.23 ns that the trial of ``ivtc-flow-17`` gained.

Of the 0.535 ns below the tap, 0.445 ns is stages 14 and 15, where the macro clock pin loads an ``sg13g2_buf_2``.
The other four levels lose 0.09 ns against the bound. The latest sink lies 0.26 ns after its tap's mean, where on the
other taps the latest lies 0.01 to 0.08 ns after the mean, and the next latest sinks are at 3.143 ns (``clk_core_heses_2``) and 3.135 ns
(``clk_core_hesws_2``). A stronger driver on the macro's net would bring the insertion near 3.14 ns. The rest of
the way to 3.0 ns lies in the trunk stage length, because every other tap is trimmed up to the northeast.

The split tap
-------------

The view that the short-line netlist put more clock gates on one east tap, that the split buffer there added a
stage, and that the trim padded every other tap up to it does not hold on this layout. The only split is on
``clk_core_hesws_2_net`` (14 loads on two ``sg13g2_buf_8``), and that stage costs 0.178 ns on the mean. The tap
carries 4 trim buffers (0.456 ns) itself, so it was not the trim's target. The latest tap is ``clk_core_henes_2``,
the one tap with no trim and no split, at the end of the longest trunk (8 stages, 1.524 ns) and with one of the
deepest trees below it (6.06 levels on the mean, against 4 on most taps). The others carry 3 to 11 trims on ``clk_core`` (0.350
to 1.205 ns) and 14 to 16 on ``clk_ctrl`` (1.496 to 1.679 ns). The latest ``clk_ctrl`` tap, ``clk_ctrl_hwsws_2``,
arrives at 2.894 ns on the mean (latest 2.902 ns), 0.12 ns before ``clk_core_henes_2``, so ``clk_core`` sets the
pace. The trim balances tap means and does not see the macro-loaded branch, which alone puts the latest sink over
the others.

New tree
--------

Layout ``ivtc-flow-21`` carries the inverter tree of ``flow/cts.tcl`` (``ivtc-flow-19`` and ``ivtc-flow-20``, the
first layouts of the new structure, are recorded in ``runs/closure.rst`` and not broken down here). Each
quadrant's trunk starts with an ``sg13g2_buf_16`` at the pin and goes on in an even number of ``sg13g2_inv_16`` on every trunk and H-tree wire. The tap is the last H-tree inverter and drives exactly eight
sub-taps, and each sub-tap drives a middle ``sg13g2_buf_16`` level and a leaf ``sg13g2_buf_8`` level. The 20 clock
gates of ``clk_core`` are fed by three trunks of their own. Each gate drives one buffer, which is taken as the tap of
its paths, and eight sub-taps, some of them through a pair of inverters (the reach). The macro clock pins join
sub-tap nets directly. The figures come from the same ``make clock-breakdown`` with ``BACKEND_DIR`` on that layout
and ``-o`` on its ``final_slow.spef``, with the SDC and settings that the layout was built with. Over the 42,494
pins the parts add up within 0.000 ps and no sink is on the falling edge. The latest paths agree with the timer,
edges included, within 0.05 ps at 16 pins on ``clk_core`` and 21 on ``clk_ctrl``. A copy of the script that reads
every pin on the rising edge still adds up, because the half-period offsets cancel between stages, but fails that
comparison at every inverter (3.9 ns off on ``clk_core``), so the comparison is what checks the phase.

The latest ``clk_core`` sink, ``u_ch0.u_writer.pixel_beat[93]``, is clocked 2.503 ns after the port, 0.776 ns
earlier than on ``ivtc-flow-18``. The edge is that at the driver's output.

===== ======= ================================= ============= ====== ======== ======== ======= ======== ====
Stage Class   Driver                            Cell          Fanout Cell, ns Wire, ns Arrival Span, um Edge
===== ======= ================================= ============= ====== ======== ======== ======= ======== ====
0     port    ``clk_core``                                    7      0.000    0.164    0.164   0        rise
1     trunk   ``clk_core_trunk_es_0``           sg13g2_buf_16 1      0.205    0.052    0.422   832      rise
2     trunk   ``clk_core_trunk_es_1``           sg13g2_inv_16 1      0.071    0.115    0.608   830      fall
3     trunk   ``clk_core_trunk_es_2``           sg13g2_inv_16 1      0.100    0.075    0.784   830      rise
4     trunk   ``clk_core_trunk_es_3``           sg13g2_inv_16 1      0.095    0.049    0.928   826      fall
5     trunk   ``clk_core_trunk_es_4``           sg13g2_inv_16 4      0.114    0.056    1.099   380      rise
6     H-tree  ``clk_core_heswn_1``              sg13g2_inv_16 1      0.088    0.030    1.217   383      fall
7     tap     ``clk_core_heswn_2``              sg13g2_inv_16 8      0.108    0.019    1.343   302      rise
8     trim    ``clk_core_heswn_sub4_trim53521`` sg13g2_buf_2  1      0.154    0.000    1.497   7        rise
9     trim    ``clk_core_heswn_sub4_trim53523`` sg13g2_buf_2  1      0.104    0.000    1.602   5        rise
10    trim    ``clk_core_heswn_sub4_trim53525`` sg13g2_buf_2  1      0.107    0.000    1.709   21       rise
11    trim    ``clk_core_heswn_sub4_trim53527`` sg13g2_buf_2  1      0.113    0.000    1.823   24       rise
12    trim    ``clk_core_heswn_sub4_trim53529`` sg13g2_buf_2  1      0.143    0.002    1.968   12       rise
13    sub-tap ``clk_core_heswn_sub4``           sg13g2_buf_16 6      0.170    0.021    2.158   111      rise
14    middle  ``clk_core_heswn_sub4_m2``        sg13g2_buf_16 8      0.174    0.017    2.349   90       rise
15    leaf    ``clk_core_heswn_sub4_m2_0``      sg13g2_buf_8  7      0.150    0.004    2.503   40       rise
===== ======= ================================= ============= ====== ======== ======== ======= ======== ====

The trunk, H-tree and tap take 1.179 ns over 4,383 um, and the five trims ahead of ``clk_core_heswn_sub4`` add
0.625 ns, or 0.125 ns each against the 0.11 ns a stage that the trim plans with. The three levels below take
0.535 ns. The latest sink therefore lies not at the far end of the core but below a padded sub-tap of the southeast
quadrant, and the top is flat: the latest sinks of the next sub-taps arrive at 2.502 ns
(``clk_core_gate0_3_sub6``) and 2.490 ns (``clk_core_hesen_sub6``). The port part grew from 0.098 to 0.164 ns,
because the pin now drives seven buffers (four trunks and three feeds) where it drove four. The latest
``clk_ctrl`` sink arrives at 2.424 ns through ``clk_ctrl_hwswn_2`` and 12 trims (1.334 ns) ahead of
``clk_ctrl_hwswn_sub4``, 0.08 ns before ``clk_core``.

The taps are listed by their latest sink. Times are in ns and the parts are means over the tap's sinks. Trunk is
the trunk's cells and wires, or on a gated path the feed. On a gated path the tap column is the gate's buffer. The
port part is 0.157 to 0.166 ns on ``clk_core`` and 0.027 ns on ``clk_ctrl``, and the leaf net 0.001 to 0.002 ns.
There are no split buffers. Every path has three levels below the tap (sub-tap, middle and leaf), and a gated one
has the clock gate besides.

==================== ===== ===== ======== ====== ===== ===== ===== ===== ===== ===== ===== ======= ====== =====
Tap                  Sinks Mean  Earliest Latest Trims Trunk H     Gate  Tap   Reach Trim  Sub-tap Middle Leaf
==================== ===== ===== ======== ====== ===== ===== ===== ===== ===== ===== ===== ======= ====== =====
``clk_core_heswn_2`` 2,049 2.409 2.374    2.503  5.00  0.934 0.118 0.000 0.134 0.000 0.604 0.167   0.155  0.131
``clk_core_gate0_3`` 1,024 2.416 2.341    2.502  2.20  0.869 0.000 0.221 0.307 0.128 0.286 0.157   0.149  0.134
``clk_core_hesen_2`` 628   2.436 2.348    2.490  5.68  0.941 0.114 0.000 0.123 0.000 0.667 0.150   0.144  0.131
``clk_core_hesws_2`` 708   2.423 2.366    2.479  6.00  0.936 0.114 0.000 0.113 0.000 0.688 0.145   0.134  0.126
``clk_core_gate0_2`` 1,024 2.401 2.337    2.476  2.21  0.869 0.000 0.221 0.297 0.118 0.287 0.158   0.152  0.134
``clk_core_gate0_5`` 256   2.415 2.356    2.469  2.61  0.869 0.000 0.227 0.311 0.093 0.350 0.126   0.137  0.137
``clk_core_gate0_1`` 1,024 2.409 2.342    2.467  2.20  0.869 0.000 0.225 0.306 0.121 0.285 0.155   0.149  0.134
``clk_core_gate0_4`` 256   2.411 2.365    2.466  2.61  0.870 0.000 0.225 0.301 0.116 0.332 0.125   0.141  0.138
``clk_core_gate0_0`` 256   2.431 2.395    2.453  3.63  0.869 0.000 0.221 0.272 0.062 0.457 0.125   0.129  0.131
``clk_core_gate2_5`` 1,024 2.367 2.296    2.440  1.52  0.859 0.000 0.230 0.311 0.099 0.234 0.175   0.165  0.135
``clk_core_gate2_4`` 1,024 2.349 2.254    2.433  1.72  0.859 0.000 0.227 0.298 0.090 0.254 0.172   0.158  0.133
``clk_core_gate2_0`` 1,024 2.361 2.258    2.428  2.02  0.859 0.000 0.221 0.285 0.097 0.278 0.166   0.159  0.137
``clk_core_henes_2`` 800   2.317 2.277    2.427  2.16  1.113 0.138 0.000 0.159 0.000 0.327 0.147   0.138  0.130
``clk_core_heses_2`` 198   2.396 2.352    2.425  6.00  0.939 0.112 0.000 0.113 0.000 0.703 0.125   0.116  0.122
``clk_ctrl_hwswn_2`` 235   2.388 2.308    2.424  11.88 0.504 0.098 0.000 0.092 0.000 1.305 0.126   0.115  0.119
``clk_core_gate2_3`` 1,024 2.347 2.241    2.412  1.52  0.859 0.000 0.231 0.303 0.091 0.236 0.172   0.162  0.135
``clk_core_gate2_6`` 256   2.327 2.278    2.406  2.61  0.860 0.000 0.224 0.270 0.092 0.333 0.126   0.132  0.133
``clk_core_gate2_2`` 256   2.359 2.308    2.400  2.28  0.860 0.000 0.222 0.293 0.099 0.305 0.126   0.148  0.146
``clk_core_henws_2`` 2,052 2.298 2.247    2.396  2.25  1.115 0.113 0.000 0.129 0.000 0.318 0.168   0.157  0.133
``clk_core_hwnen_2`` 2,032 2.333 2.300    2.395  5.00  0.846 0.116 0.000 0.140 0.000 0.612 0.164   0.155  0.133
``clk_core_henen_2`` 610   2.297 2.234    2.393  2.43  1.114 0.125 0.000 0.148 0.000 0.344 0.144   0.132  0.125
``clk_ctrl_hwses_2`` 35    2.352 2.320    2.386  12.00 0.500 0.098 0.000 0.085 0.000 1.314 0.126   0.098  0.104
``clk_core_gate1_6`` 1,024 2.305 2.225    2.385  2.17  0.764 0.000 0.230 0.292 0.098 0.295 0.163   0.159  0.139
``clk_core_gate2_1`` 256   2.354 2.282    2.383  2.35  0.860 0.000 0.230 0.287 0.085 0.315 0.125   0.148  0.145
``clk_ctrl_hwsws_2`` 268   2.355 2.307    2.381  11.00 0.504 0.098 0.000 0.121 0.000 1.233 0.126   0.121  0.124
``clk_core_gate1_2`` 1,024 2.279 2.185    2.377  1.40  0.763 0.000 0.230 0.325 0.112 0.214 0.174   0.163  0.133
``clk_core_gate1_0`` 1,024 2.279 2.173    2.363  1.41  0.763 0.000 0.230 0.317 0.136 0.198 0.173   0.163  0.134
``clk_core_gate1_5`` 1,024 2.301 2.181    2.361  2.02  0.764 0.000 0.233 0.299 0.099 0.279 0.169   0.159  0.134
``clk_core_gate1_4`` 256   2.289 2.233    2.354  3.26  0.764 0.000 0.222 0.261 0.070 0.414 0.125   0.135  0.133
``clk_core_hwnws_2`` 1,545 2.294 2.251    2.351  4.54  0.838 0.141 0.000 0.156 0.000 0.565 0.154   0.144  0.129
``clk_core_gate1_1`` 1,024 2.286 2.201    2.337  1.27  0.763 0.000 0.222 0.325 0.137 0.187 0.183   0.170  0.135
``clk_core_gate1_3`` 256   2.303 2.258    2.335  2.19  0.763 0.000 0.229 0.316 0.103 0.302 0.125   0.152  0.148
``clk_core_henwn_2`` 2,058 2.287 2.260    2.334  2.00  1.113 0.114 0.000 0.138 0.000 0.300 0.170   0.156  0.130
``clk_core_hwnes_2`` 1,999 2.306 2.204    2.327  4.87  0.846 0.121 0.000 0.130 0.000 0.590 0.163   0.155  0.134
``clk_core_hwnwn_2`` 823   2.271 2.230    2.306  5.00  0.838 0.133 0.000 0.136 0.000 0.600 0.139   0.130  0.127
``clk_core_hwsen_2`` 3,236 2.254 2.232    2.289  7.00  0.542 0.116 0.000 0.135 0.000 0.809 0.186   0.172  0.132
``clk_core_hwsws_2`` 2,645 2.236 2.081    2.283  7.88  0.508 0.105 0.000 0.117 0.000 0.883 0.173   0.158  0.129
``clk_core_hwses_2`` 3,094 2.223 2.195    2.266  7.00  0.545 0.113 0.000 0.122 0.000 0.805 0.182   0.164  0.130
``clk_core_hwswn_2`` 3,143 2.202 2.170    2.239  7.00  0.510 0.108 0.000 0.130 0.000 0.810 0.184   0.167  0.131
==================== ===== ===== ======== ====== ===== ===== ===== ===== ===== ===== ===== ======= ====== =====

The tap means lie between 2.202 and 2.436 ns on ``clk_core`` (0.23 ns, against 0.31 ns on ``ivtc-flow-18``) and
between 2.352 and 2.388 ns on ``clk_ctrl``. The latest tap on the mean is ``clk_core_hesen_2`` (5.68 trims), and the
latest gate buffer ``clk_core_gate0_0`` (2.431 ns). The report also lists every sub-tap. Their means lie between
2.151 ns (``clk_core_hwsws_sub5``) and 2.483 ns on ``clk_core`` and between 2.308 and 2.422 ns on ``clk_ctrl``. The
latest on the mean is the gated ``clk_core_gate0_3_sub6`` (142 sinks), made up of the port (0.163 ns), the feed
(0.869), the gate (0.221), the gate buffer (0.337), the reach (0.185), two trims (0.238), the sub-tap (0.172), the
middle level (0.161), the leaf (0.135) and the leaf net (0.002). The sub-tap of the latest sink,
``clk_core_heswn_sub4``, has a mean of 2.479 ns over 224 sinks.

The trim set its target on the placement estimate at 2.256 ns, from the gated ``clk_core_gate1_1_sub7``, and left
the ``clk_core`` sub-tap means at 2.177 to 2.332 ns there. On the extraction they spread from 2.151 to 2.483 ns, and
the ``gate1`` branches, which set the target, now come early (2.279 to 2.305 ns on the mean).

Not run
-------

Only the slow corner was broken down, on ``ivtc-flow-18`` and ``ivtc-flow-21``. The repeater, gate and leaf
figures come from the synthetic chain and not from a routed layout, and the trunk's R and C were taken from one
clean net. The layouts that followed ``ivtc-flow-21`` are compared in ``runs/closure.rst`` by the clock check's
figures alone.

Release 1.3
-----------

Release 1.3 adds 36 clock gates to the 20 of the writers (``doc/plan_backend.rst``). On its layout
``ivtc-flow-32`` (commit 1d21691) ``make check-clocks`` reads these figures.

=========================================== ================== ================== ==================
Figure                                      slow               typ                fast
=========================================== ================== ================== ==================
insertion at the latest sink                2.826 ns           1.916 ns           1.375 ns
skew over every sink, macros included       0.597 ns           0.395 ns           0.290 ns
lead of the macros over their capture flops 0.153 to 0.275 ns  0.089 to 0.173 ns  within 0 to 0.35
=========================================== ================== ================== ==================

The latest ``clk_core`` sink is a register of the channel 3 luma store's entry 3 (``make clock-breakdown``). Its path
runs through the split stage at the pin (0.198 ns), the feed of its gate group (five stages, 0.91 ns), the gate
(0.257 ns) and its drive buffer (0.240 ns), four trim stages (0.63 ns), and the sub-tap and its two levels
(0.56 ns). The tree stage's estimate put that sub-tap early and trimmed it, which the extraction did not bear out.
The earliest sink is the clock pin of ``u_ch1.u_pair.u_sram_b`` at 2.230 ns, 0.275 ns ahead of its capture flops.

``make clock-breakdown`` failed on this layout before its comparison with the timer was mended: the path's instance
names kept the escapes of the database (``g_entry\[3\]``) where the timer's report has none, so the gate's output
pin was reported missing. The names are now compared without escapes, and the latest path of each clock matches the
timer at 16 and 24 pins within 0.05 ps.
