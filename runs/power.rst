Power and area of release 1.2
=============================

The release 1.2 layout draws 259.4 mW on the workload, of which the registers take 141.9 mW and the clock tree
89.8 mW. The figures come from the sign-off run ``signoff-9`` at ``9ef9050``, whose power check ran the test
``test=workload`` in mode ``func`` at the corner ``typ_1p20V_25C``, with 100% of 692,522 pins annotated. Its activity
comes from a run without cell delays, so glitch power is left out. The die measures 3,727.2 by 2,487.2 um, the cells
cover 4.247 mm² (the twelve macros 1.801 mm²), and the routed utilization is 67.97%.

The tables below were made from the check's own per-instance table and group list, in the checkout of the run
after its ``make signoff``, with

::

    make power-table POWER_DIR=build/signoff/ivtc/power

which runs ``flow/power_table.py`` on ``instances.tsv`` and ``clocks.log`` and writes
``$(BUILD)/power/power_table.txt``. ``build/signoff/ivtc/power`` is where the sign-off run of ``signoff/ivtc.toml``
puts its power check, and it is the default of ``POWER_DIR`` (the 133.33 MHz grade's run puts it in
``build/signoff/ivtc_133/power``). The script groups as the check does: the clock group holds the instances that
``clocks.log`` lists as clock, the macro group the ``RM_IHPSG13*`` cells, the sequential group the other instances
it lists as sequential, and the combinational group the rest. The group totals agree with the figures of the run's
``report.json`` to the last printed digit (259.416, 213.313, 46.040 and 0.0623 mW, and per group 89.824, 141.949,
8.719 and 18.923 mW). ``make power-table-bad`` shows that a malformed row stops the script.

Power by group
--------------

Power is in mW.

============= ========= ======== ========= ======= =======
Group         Instances Internal Switching Leakage Total
============= ========= ======== ========= ======= =======
clock             9,070   52.127    37.690  0.0068  89.824
sequential       42,494  140.473     1.446  0.0299 141.949
combinational   395,242    1.806     6.892  0.0209   8.719
macro                12   18.907     0.012  0.0048  18.923
total           446,818  213.313    46.040  0.0623 259.416
============= ========= ======== ========= ======= =======

The registers take 54.7% of the total and the clock tree 34.6%. The registers' power is almost all internal, the
clock tree's 58%. The combinational logic takes 3.4% and the macros 7.3%. The combinational group counts the 261,689
fill, decap and antenna cells, which draw no power.

Power and count by kind of cell
-------------------------------

The kinds follow ``flow/cell_kinds.py``, which ``flow/count_cells.py`` also reads: cells are told apart by master,
and buffers, inverters and delay cells by the name that the stage which added them gives. Beyond the count's own
names the table takes the gate feeds, gated branches and trims of the tree stage, the macro clock buffers and port
buffers of the ECO, the scan input buffers and the capacitance repair by name, which the count leaves under
synthesis. Cells of the setup repair that are not buffers (``remap*``) are counted as logic.

=========================== ========= ======== ========= ======= =======
Kind                        Instances Internal Switching Leakage Total
=========================== ========= ======== ========= ======= =======
clock trunks and taps           4,548   47.562    35.058  0.0037  82.624
clock trims                     1,486    2.305     1.055  0.0003   3.361
clock gates                        20    0.055     0.007  0.0000   0.063
gated-branch buffers            3,016    2.205     1.569  0.0029   3.777
registers                      42,494  140.473     1.446  0.0299 141.949
hold buffers                    6,048    0.109     0.040  0.0011   0.150
hold delay cells                4,624    0.167     0.039  0.0011   0.207
setup and design repair        26,122    0.553     3.516  0.0044   4.073
scan_en tree                    4,882    0.000     0.000  0.0010   0.001
port buffers                      905    0.107     0.599  0.0002   0.705
ties                            2,486    0.000     0.000  0.0001   0.000
logic                          88,486    0.870     2.699  0.0129   3.582
macros                             12   18.907     0.012  0.0048  18.923
fillers, taps, diodes         261,689    0.000     0.000  0.0000   0.000
total                         446,818  213.313    46.040  0.0623 259.416
without fillers and diodes    185,129  213.313    46.040  0.0623 259.416
=========================== ========= ======== ========= ======= =======

The four clock kinds add up to the clock group, 9,070 instances and 89.824 mW. The trunks and taps, with the
leaf levels below the sub-taps, take 82.6 mW of it. The kit has no tap cells. The check's table lists the same
446,818 instances as ``final.def``, and without the fill, decap and antenna cells it holds 185,129, the count that
``make check-cells-final`` reports for the final netlist (``flow/write_netlist.tcl`` leaves out those masters by
their LEF class).

Power by unit and group
-----------------------

The unit is the first part of the hierarchical name. The netlist is flat, so the combinational logic has no unit
and is listed as top, while the registers, ties, clock gates and macros keep theirs. The clock tree cells are named
by the tree stage without a unit and are listed by kind, but the clock gates and the three macro clock buffers of
the ECO stand under their channel. Power is in mW, and the mean is that of one register in uW.

========================= ====== ========== ============= ====== ======= ========= =====
Unit                      Clock  Sequential Combinational Macro  Total   Registers Mean
========================= ====== ========== ============= ====== ======= ========= =====
``u_ch0``                  0.016     30.993         0.000  4.742  35.750     9,647  3.21
``u_ch1``                  0.016     30.995         0.000  4.733  35.744     9,647  3.21
``u_ch2``                  0.026     31.001         0.000  4.734  35.761     9,647  3.21
``u_ch3``                  0.036     30.943         0.000  4.715  35.694     9,647  3.21
``u_csr``                  0.000      7.469         0.000  0.000   7.469     1,648  4.53
``u_fs``                   0.000     10.532         0.000  0.000  10.532     2,254  4.67
``u_rst_core``             0.000      0.011         0.000  0.000   0.011         2  5.49
``u_rst_ctrl``             0.000      0.006         0.000  0.000   0.006         2  2.75
top                        0.000      0.000         8.719  0.000   8.719
clock trunks and taps     82.593      0.000         0.000  0.000  82.593
clock trims                3.361      0.000         0.000  0.000   3.361
gated-branch buffers       3.777      0.000         0.000  0.000   3.777
total                     89.824    141.949         8.719 18.923 259.416    42,494  3.34
one channel (mean)         0.023     30.983         0.000  4.731  35.737     9,647  3.21
========================= ====== ========== ============= ====== ======= ========= =====

The four channels together take 142.9 mW, 55.1% of the total, and differ by 0.07 mW at most. A register of
``u_csr`` or ``u_fs`` draws 40 to 45% more than one of a channel. The clock column of ``u_ch2`` and ``u_ch3`` holds
the macro clock buffers (one and two) beside the five clock gates of each channel, so the trunks and taps row holds
the tree less those three buffers (82.593 against 82.624 mW).

Registers that load on an enable
--------------------------------

The release 1.2 block (commit 9ef9050, run signoff-9) holds 42,494 scan registers, of which
14,336 are already behind the 20 clock gates of the field writer (``slot_beat``, ``luma_beat``
and ``wd_data``). Every other register that keeps its value on most clocks does so through a
feedback path in front of its D pin, and each of these registers is clocked on every edge of
``clk_core``. This section lists those registers, groups them by the enable that selects new
data and gives what each group costs at the typical corner on the workload run.

Method
~~~~~~

``flow/register_enables.py`` reads the routed netlist, the workload activity, the per-instance
power and the clock tree's cell list. From each register's D pin it climbs through buffers,
inverters and hold delay cells to the first logic gate and looks for the register's own Q among
that gate's inputs, again through buffers and inverters, with the polarity checked. A
``mux2`` with Q on one data input, or an ``a22oi`` (with its output inverter) whose Q pair and
data pair are selected by the two polarities of one net, counts as a mux feedback. An ``a22oi``,
``a21oi`` or ``a21o`` that holds Q under a select without a complementary partner counts as an
and-or hold. The select pin's net is then climbed through the buffers of the repair to its root
driver, and registers sharing that root form one group. The load frequency is the duty of the
select at which new data is taken, so it is the fraction of clocks on which the group loads.
The costs are the registers' own power, the feedback cells, the buffers of the select tree whose
loads are all feedback cells of the group, and the clock tree cells whose every load is a
register of the group or another such cell.

Registers with another recognisable feedback (the register's Q at an ``o21ai``, ``xor2`` or
``xnor2`` input, or two gates back) are counters and set or clear flags. They have no single
select and are left out of the groups.

.. table:: Feedback found at the D pins

   =============  =========
   form           registers
   =============  =========
   none           19138
   aoi-mux        15374
   other:2-level  3096
   and-or         1693
   mux2           1676
   other:o21ai    750
   other:xor2     440
   other:xnor2    172
   other:and2     88
   other:a22oi    29
   other:or2      21
   other:a21o     9
   other:nor3     6
   other:and3     2
   =============  =========

In total 17,050 registers have a mux feedback, 1,693 an and-or hold and 4,613 another
recognisable feedback. The remaining 19,138 have none, among them the 14,336 gated registers.

Groups by unit and width
~~~~~~~~~~~~~~~~~~~~~~~~

The channel units are summed over the four channels (``u_chN``). Power is the registers' total
power from the typical power run, in uW.

.. table:: Registers with an enable by unit

   ===========================  =========  ===========  ==============
   unit                         registers  with enable  their power uW
   ===========================  =========  ===========  ==============
   u_chN.g_zone[0].u_zone       316        137          718.5
   u_chN.g_zone[1].u_zone       316        136          626.1
   u_chN.g_zone[2].u_zone       316        134          623.6
   u_chN.g_zone[3].u_zone       316        132          611.6
   u_chN.u_luma                 7520       5079         22875.2
   u_chN.u_luma.u_sram          256        0            0.0
   u_chN.u_pair                 7300       5612         25755.1
   u_chN.u_pair.u_sram_a        256        0            0.0
   u_chN.u_pair.u_sram_b        256        0            0.0
   u_chN.u_slip                 3100       2372         12423.7
   u_chN.u_stats                416        0            0.0
   u_chN.u_vin                  928        284          1549.9
   u_chN.u_vote                 876        753          3784.9
   u_chN.u_writer               16416      1368         6350.6
   u_csr                        536        521          1414.9
   u_csr.g_channel[0].u_shadow  278        110          604.3
   u_csr.g_channel[1].u_shadow  278        111          607.4
   u_csr.g_channel[2].u_shadow  278        108          593.3
   u_csr.g_channel[3].u_shadow  278        111          608.1
   u_fs                         2254       1775         8059.2
   u_rst_core                   2          0            0.0
   u_rst_ctrl                   2          0            0.0
   ===========================  =========  ===========  ==============

.. table:: Groups by width (cost as defined below)

   ========  ======  =========  =======
   width     groups  registers  cost uW
   ========  ======  =========  =======
   1-8       707     1698       8264.3
   9-64      227     6271       32009.4
   65-256    28      5756       27446.3
   over 256  19      5018       22682.2
   ========  ======  =========  =======

Costliest groups
~~~~~~~~~~~~~~~~

A group is named after the arrays it contains. Where several arrays of one entry are written
together (an entry of the landing buffer, say), the entry index follows in brackets. The load is
the fraction of clocks that select new data and Q/clk the toggles of Q per clock. Feedback cells
include the inverter behind each ``a22oi``. The cost is the sum of the registers, the feedback
cells, the group's own enable buffers and its own clock cells, all in uW.

.. table:: The 25 costliest groups

   =====  ================================================  ============  ======  ======  ============  ==============  ===========  ==============  ==========  ===========  ========  =======
   width  array                                             enable root   load    Q/clk   registers uW  feedback cells  feedback uW  enable buffers  buffers uW  clock cells  clock uW  cost uW
   =====  ================================================  ============  ======  ======  ============  ==============  ===========  ==============  ==========  ===========  ========  =======
   249    u_fs.fs_wdata,fs_wlast                            ``_025455_``  0.1782  0.0728  1236.2        496             34.8         68              104.5       8            112.9     1488.4
   268    u_ch1.u_pair.land_beat,land_data,land_full +2[0]  ``_061075_``  0.0070  0.0037  1203.7        534             2.0          117             8.8         0            0.0       1214.5
   268    u_ch0.u_pair.land_beat,land_data,land_full +2[0]  ``_060582_``  0.0071  0.0038  1203.4        535             2.0          114             8.2         0            0.0       1213.5
   268    u_ch2.u_pair.land_beat,land_data,land_full +2[0]  ``_038608_``  0.0070  0.0037  1200.7        534             1.9          104             7.1         0            0.0       1209.7
   268    u_ch0.u_pair.land_beat,land_data,land_full +2[1]  ``_060823_``  0.0070  0.0035  1198.8        535             1.8          105             8.2         0            0.0       1208.8
   268    u_ch3.u_pair.land_beat,land_data,land_full +2[1]  ``_056706_``  0.0069  0.0035  1199.5        534             1.8          100             6.6         0            0.0       1208.0
   268    u_ch2.u_pair.land_beat,land_data,land_full +2[1]  ``_056978_``  0.0070  0.0035  1197.1        534             1.8          116             7.5         0            0.0       1206.4
   267    u_ch0.u_pair.land_beat,land_data,land_full +2[1]  ``_060907_``  0.0070  0.0035  1196.2        533             1.8          110             7.4         0            0.0       1205.4
   267    u_ch2.u_pair.land_beat,land_data,land_full +1[1]  ``_057197_``  0.0070  0.0035  1194.4        532             1.8          92              6.3         0            0.0       1202.6
   267    u_ch1.u_pair.land_beat,land_data,land_full +2[1]  ``_060991_``  0.0070  0.0035  1192.3        533             1.8          95              6.7         0            0.0       1200.8
   266    u_ch3.u_pair.land_beat,land_data,land_full +2[1]  net60370      0.0069  0.0034  1189.8        530             1.8          99              6.2         0            0.0       1197.7
   264    u_ch3.u_pair.land_beat,land_data,land_full +2[0]  ``_038335_``  0.0069  0.0036  1187.0        526             1.9          96              5.9         0            0.0       1194.8
   261    u_ch2.u_pair.land_beat,land_data,land_ok[0]       ``_038694_``  0.0070  0.0037  1168.8        522             1.9          102             7.1         1            15.3      1193.1
   261    u_fs.bc_data,bc_id,bc_ok                          ``_081344_``  0.0537  0.0202  1156.1        261             4.7          105             25.5        0            0.0       1186.3
   262    u_ch3.u_pair.land_beat,land_data,land_full +2[0]  ``_058074_``  0.0069  0.0037  1175.4        523             1.9          94              5.7         0            0.0       1183.0
   260    u_fs.bc_data,bc_id,bc_ok                          ``_074847_``  0.0537  0.0209  1150.1        260             5.1          107             24.4        0            0.0       1179.6
   261    u_ch0.u_pair.land_beat,land_data,land_full +2[0]  ``_084825_``  0.0071  0.0037  1171.3        521             1.9          79              6.0         0            0.0       1179.2
   258    u_fs.bc_data,bc_id,bc_ok                          ``_038039_``  0.0539  0.0194  1139.4        258             4.3          104             26.2        0            0.0       1169.9
   259    u_fs.bc_data,bc_id,bc_ok                          ``_061643_``  0.0533  0.0192  1141.5        259             4.5          95              22.5        0            0.0       1168.6
   257    u_ch0.u_luma.entry_data,entry_landed[0]           ``_062029_``  0.0064  0.0013  1152.4        271             1.6          84              6.0         0            0.0       1160.0
   256    u_ch1.u_luma.entry_data                           ``_038493_``  0.0064  0.0016  1150.6        260             2.9          62              4.9         0            0.0       1158.5
   256    u_ch1.u_luma.entry_data                           net60328      0.0064  0.0016  1150.6        262             2.5          66              5.2         0            0.0       1158.3
   256    u_ch3.u_luma.entry_data                           ``_062671_``  0.0064  0.0012  1149.1        260             2.4          72              5.0         0            0.0       1156.5
   256    u_ch0.u_luma.entry_data                           ``_063045_``  0.0064  0.0012  1147.8        266             1.7          85              6.3         0            0.0       1155.8
   256    u_ch3.u_luma.entry_data,entry_landed[0]           ``_061981_``  0.0064  0.0013  1147.3        263             2.8          53              3.9         0            0.0       1154.1
   =====  ================================================  ============  ======  ======  ============  ==============  ===========  ==============  ==========  ===========  ========  =======

The landing buffer of ``u_pair`` and the entry store of ``u_luma`` are written about once in
150 clocks, so their registers spend almost all their power clocking a value they hold. The
select trees and feedback cells are small beside the registers, and few clock cells belong to
one group alone, because the clock tree clusters registers by location and not by enable. The
field writer's ``pixel_beat`` (804 registers) has 232 separate enable roots, so it falls into
groups of 1 to 8.

Clock gating estimate
~~~~~~~~~~~~~~~~~~~~~

Gating a group saves the internal power of its registers on the clocks on which it does not
load, together with its feedback cells, its own enable buffers and its own clock cells. The
cost is one ``sg13g2_slgcp_1`` and one drive buffer per group, taken at the mean of the 20
existing gates (3.13 uW) and of the buffers behind them (1.16 uW). A register with an enable
draws 4.65 uW today (4.63 uW internal).

The estimate was checked against the registers behind the existing gates. It predicts what a
gated register still draws as its ungated power less its internal power on the clocks without a
load.

.. table:: Registers behind the existing clock gates (uW per register)

   ========================  =========  =====  ===========  ===========  ===========
   array                     registers  gates  enable duty  measured uW  estimate uW
   ========================  =========  =====  ===========  ===========  ===========
   u_chN.u_writer.luma_beat  1024       4      0.4073       2.520        1.908
   u_chN.u_writer.slot_beat  12288      12     0.0297       0.243        0.159
   u_chN.u_writer.wd_data    1024       4      0.0446       0.408        0.228
   ========================  =========  =====  ===========  ===========  ===========

For ``slot_beat`` the estimate gives 0.16 uW against the measured 0.24 uW, so it
overstates the saving by 0.084 uW per register (2 % of the 4.41 uW saved). The checked figures
below take off that 0.084 uW per register. The estimate is lower still than the measurement for
``wd_data`` and ``luma_beat``, which load more often, so groups that load on more than a few
percent of clocks will save somewhat less than shown.

.. table:: Clock gating estimate for groups of 9 or more registers, by array (uW)

   ==============================================================  ======  =========  ==========  =======
   array                                                           groups  registers  checked uW  net uW
   ==============================================================  ======  =========  ==========  =======
   u_chN.u_luma.entry_data                                         14      3580       15635.6     15575.5
   u_chN.u_pair.land_beat,land_data,land_full +2                   13      3222       14158.8     14102.9
   u_chN.u_slip.queue_bot_seq,queue_bot_slot,queue_top_seq +1      32      1136       6018.3      5880.9
   u_fs.bc_data,bc_id,bc_ok                                        4       1038       4314.1      4296.9
   u_chN.u_slip.slot_seq                                           48      746        3846.0      3640.0
   u_chN.u_vote.count,voters                                       4       402        2456.5      2439.3
   u_chN.u_luma.entry_data,entry_landed                            2       513        2255.2      2246.7
   u_chN.u_pair.mem_wdata                                          8       497        2208.8      2174.5
   u_chN.u_pair.land_data                                          3       489        2136.8      2123.9
   u_fs.wq_data,wq_last,wq_pad                                     2       406        1722.2      1713.6
   u_chN.u_luma.word_b                                             4       256        1324.3      1307.1
   u_chN.u_luma.word_o                                             4       256        1296.8      1279.7
   u_chN.u_luma.word_a                                             4       256        1248.7      1231.6
   u_fs.fs_wdata,fs_wlast                                          1       249        1211.0      1206.7
   u_chN.u_pair.land_beat,land_data,land_full +1                   1       267        1170.4      1166.1
   u_chN.u_pair.land_beat,land_data,land_ok                        1       261        1161.6      1157.3
   u_chN.u_pair.window_high                                        4       231        1048.8      1031.6
   u_chN.u_writer.slot_addr                                        11      215        1057.0      1009.8
   u_chN.u_slip.event_cadence,event_confirm,event_first_bottom +8  4       196        922.0       904.9
   u_chN.u_pair.bot_seq,bot_slot,frame_black +3                    4       168        843.4       826.2
   ==============================================================  ======  =========  ==========  =======

Over all 274 groups of 9 or more registers (17,045 registers) the checked net saving is about
77 mW, against 259 mW for the whole block at the typical corner, of which the registers draw
142 mW. The five arrays at the head of the table make up about 43 mW of it.

Hold cells
----------

The release 1.2 layout (commit 9ef9050, the layout of ``ivtc-flow-25``) holds 10,672 hold cells, named
``hold*`` by the repair: 6,048 buffers and 4,624 delay cells. Release 1.0 (fc19b29) held 3,093. The 5,228 delay
cells of the netlist count 604 more that the port buffers, the setup repair and the scan stage placed, and they
are left out here. Together the hold cells draw 0.36 mW (the table by kind of cell above), so their cost is area, routing and
ECO time rather than power.

The figures below come from ``flow/hold_cells.tcl`` on ``final.def`` with ``final_fast.spef`` (and
``final_slow.spef``), the func constraints with ``scan_en`` left free as the layout stages leave it, propagated
clocks and the 5% derates. Its worst hold at fast is +0.078 ns, as at sign-off. The script traces the worst hold
path into every load behind a chain of hold cells and writes ``hold_cells.tsv`` (cell, master, stage, endpoint,
startpoint, delay), ``hold_endpoints.tsv`` (slack, clock arrivals and sub-tap at launch and capture) and
``hold_summary.txt``. ``make hold-cells`` runs it on the build's layout, with the three stage DEFs, and
``make hold-cells-bad`` shows that a short row in its tables stops it.

A cell belongs to the first stage whose DEF holds it. Set ``HOLD_TABLES_ONLY=1`` to redo the summary from the
tables. A corner takes 5 to 8 minutes at 185,129 instances.

Cells by stage and kind
~~~~~~~~~~~~~~~~~~~~~~~

================ ========== ================================ ======= ===== ====== ===========================
Stage            Margin     View of the repair               Buffers Delay All    Log
================ ========== ================================ ======= ===== ====== ===========================
tree (cts)       0.1 ns     placement estimate, slow, fast   1,702   4,299 6,001  54 + 5,947
route            0.1 ns     global routes, slow, fast        798     266   1,064  30 + 9 + 40 + 985
ECO              0.05 ns    route extraction, slow, fast     3,548   59    3,607  3,607 (RSZ-9495)
all                                                          6,048   4,624 10,672
================ ========== ================================ ======= ===== ====== ===========================

Every cell named in a stage's DEF is still in the final netlist, and the counts equal the logs' own. The route and
ECO stages resized 2,182 of the tree stage's cells, so kinds are given as they stand in the final netlist.

By the pin they sit in front of, 8,497 cells (80%) feed scan inputs (``SCD``), 1,160 feed the SRAMs' inputs
(``A_DIN`` 1,020, ``A_ADDR`` 106, enables 34), 989 feed functional ``D`` pins and 26 feed output ports. By unit of
the endpoint:

============== ======
Unit           Cells
============== ======
``u_writer``   8,337
``u_pair``     1,048
``u_csr``      534
``u_luma``     450
``u_fs``       190
other          113
============== ======

Path groups
~~~~~~~~~~~

Most cells serve scan hops, a flop's ``Q`` wired straight to the next flop's ``SCD``, between the registers of
different clock gates of one writer (``g_slot[0..2]``, ``u_out_gate`` and ``u_luma_gate``). Times are means per
endpoint at fast, in ns. Skew is the capture clock's arrival less the launch clock's, both at the early derate,
and the slack without is the final slack less the hold cells' delay.

========================================== ====== ========= ====== ======== ====== ==================
Launch and capture                         Cells  Endpoints Hold   Slack    Skew   Endpoints that
                                                            delay  without                sign-off needs
========================================== ====== ========= ====== ======== ====== ==================
scan hop, one clock gate to another        6,701  6,298     0.072  +0.091   +0.007 0
scan hop, gate to tap or tap to gate       1,360  1,201     0.096  +0.084   +0.001 4
SRAM inputs, flops of another sub-tap      1,007  559       0.373  -0.046   -0.081 317
scan hop, tap to tap                       436    416       0.089  +0.101   +0.011 0
``clk_ctrl`` tap to ``clk_core`` tap       428    347       0.096  +0.091   -0.016 0
SRAM inputs, flops of the same sub-tap     153    100       0.284  -0.145   -0.096 95
other                                      587    573       0.080  +0.114   +0.021 68
========================================== ====== ========= ====== ======== ====== ==================

The largest pairs of branches are those of ``u_ch2.u_writer``: ``g_slot[1]`` (``clk_core_gate2_0``) to and from
``g_slot[2]`` (``clk_core_gate1_5``, 810 cells) and ``g_slot[0]`` (``clk_core_gate1_6``, 625 cells).

Skew plays almost no part. Over all 9,459 endpoints the cells add 922.8 ns of delay at fast, sign-off needs 71.7
ns of it (the delay that takes each endpoint from its slack without the cells to zero), and capture later than
launch accounts for 1.2 ns (2%) of that. At slow the cells add 2,284 ns, sign-off needs 118 ns, and skew none.
Sign-off needs cells at 484 endpoints, 412 of them SRAM inputs, whose library hold time the flops' own
clock-to-output does not cover. Elsewhere the need is a short data path against the hold check's pessimism. On a scan hop between two gates the timer sees
no common clock cell, because every gate has a feed trunk of its own from the pin, so the 5% derates act on the
whole insertion and give about 0.10 ns at fast (0.23 ns at slow) with no reconvergence credit. For example, at
fast::

    u_ch2.u_writer.slot_beat[0][1][62]$_DFF_P_/CLK    0.988  (feed 1, g_slot[0] gate, early)
    u_ch2.u_writer.wd_data[62]$_DFF_P_/CLK            1.136  (feed 2, u_out_gate, late)
    clock reconvergence pessimism                     0.000
    clock-to-Q 0.134, hold cell 0.245, library hold -0.094, uncertainty 0.050, slack 0.275

Without the delay cell this hop keeps +0.03 ns, which is enough for sign-off but not for a margin of 0.1 ns. On the
same tap the common trunk gives back about 0.03 ns (``u_csr`` scan hop on ``clk_ctrl_hwswn``).

Margins of the stages
~~~~~~~~~~~~~~~~~~~~~

Each stage's view was timed again on its own database by openroad: the tree stage's ``cts.def`` on the placement
estimate, the route stage's view as ``cts.def`` after ``global_route`` with the stage's layer settings, and the
ECO's view as ``route.def`` with ``route_{slow,fast}.spef``. Every view was compared with the final extraction
on the endpoints that no later stage gave a hold cell and whose final slack is under 0.25 ns. A positive
difference means the stage read the endpoint better than sign-off does.

======== ======== ======== ======== ======== ======== ========= =====================================
Stage    Margin   Median   99%      99.9%    Largest  Endpoints Margin the difference supports
======== ======== ======== ======== ======== ======== ========= =====================================
tree     0.1 ns   +0.003   +0.087   +0.189   +0.320   53,794    none needed: route and ECO repair after
route    0.1 ns   +0.009   +0.050   +0.102   +0.243   54,637    0.05 ns, the ECO takes the tail
ECO      0.05 ns  0.000    +0.006   +0.023   +0.056   58,202    0.03 ns (the largest is 0.056 ns)
======== ======== ======== ======== ======== ======== ========= =====================================

The ECO's view agrees with the stage's log (worst +0.028 ns before the ECO in both). The route view agrees in
count (372 endpoints under 0.1 ns at fast, against the log's 295 after 79 cells of the setup pass), but not
endpoint by endpoint. The tree view does not agree with the stage's own estimate, which prices clock trunks by
their routing layers: openroad reads 9,367 endpoints under 0.1 ns at fast on ``cts.def`` where the stage had left
none. The tree row is therefore openroad's placement estimate, not the stage's. The endpoints that it padded and no
later stage touched read +0.103 ns or more on the final extraction (median +0.171 ns), so its own view
was not optimistic where it padded.

How many cells sign-off needs was estimated by taking each endpoint's hold-cell delay off its final slack at fast
and at slow, which ignores the small change of load that removing a cell brings:

======================================================== ===========================================
Cells removed                                            Cells whose endpoints still meet sign-off
======================================================== ===========================================
the ECO's 3,607                                          3,607 (worst hold left +0.028 ns at fast)
the tree stage's 6,001, the others kept                  4,758
every hold cell                                          9,304 (8,738 with 0.05 ns to spare)
======================================================== ===========================================

By openroad's route view, 978 of the tree stage's cells lie at endpoints that would read 0.1 ns or more at the route
stage without them, at both corners. The tree stage rebuilt with a margin of 0 (on a copy, same netlist and
scan database) inserted 2,313 hold buffers in place of 6,001.

The ECO's padding
^^^^^^^^^^^^^^^^^

The ECO found no endpoint under its margin of 0.05 ns (worst +0.053 ns after the macro clock moves). The router's
repair then padded 4,903 endpoints that it judges to meet hold too narrowly for coupling and variation
(RSZ-9495), with 3,607 cells, 3,548 of them ``sg13g2_buf_2``, and took the worst endpoint to +0.079 ns. On the
3,578 endpoints whose worst path passes them, they read +0.028 to +0.25 ns before the ECO (median +0.114 ns) and
+0.078 to +0.44 ns after (99% above +0.135 ns). The padding is
applied whenever the hold margin is 0 or more. Sign-off asks for 0 and gets +0.078 ns at fast with it and about
+0.028 ns without it, at ``u_ch2.u_pair.u_sram_a.u_macro/A_DIN[47]``, so sign-off does not need it.

Growth since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

The margins and corners of the three repairs have not changed since release 1.0: 0.1, 0.1 and 0.05 ns, each at
slow and fast (``git diff fc19b29 9ef9050 -- flow``, where ``route.tcl`` changed only its clock layers). The
growth comes from the tree, which was rebuilt in 348ebe4 and 6bcd6fe. The tree stage of release 1.0 was rebuilt
on a copy from the release 1.2 scan database, with fc19b29's ``cts.tcl`` and the other flow files of 9ef9050,
so that only the tree differs. The release 1.2 tree stage rebuilt the same way gave its log's figures again.

===================================== ============== ==============
Tree stage, same netlist              Release 1.0    Release 1.2
===================================== ============== ==============
endpoints under 0.1 ns before repair  1,413          5,866
hold cells inserted                   50 + 1,395     54 + 5,947
trim buffers                          141            1,486
latest register, slow estimate        3.135 ns       2.669 ns
skew below a tap (builder's report)   5 to 20 ps     no builder
===================================== ============== ==============

The causes, by size:

* The tree stage: 4,556 more cells on the same netlist. Clock gates are no longer copied into each tap square
  but fed by trunks of their own from the pin, and each quadrant has its own trunk, so a scan hop between two
  gates or two quadrants shares no clock cell and carries the full 0.10 ns of derate at fast. Location-stitched
  chains cross gated branches often in the writers, whose registers the placer spreads over 1.6 mm. Such a hop
  keeps +0.05 to +0.11 ns without a cell (10th to 90th percentile), under the margin of 0.1 ns, so nearly every one gets a cell. Of
  the 8,061 cells on scan hops that leave their branch, 6,701 join two gates.
* The ECO's padding: 3,607 cells. It pads the endpoints left just above the margin, whose number follows the
  repaired endpoints of the earlier stages, so it grew with the tree stage's count.
* The margins themselves (not a change, but most of the count): 87% of the cells stand where sign-off would pass
  without any hold cell.

The trims are not a cause. The skew between the registers of a padded pair is within 0.02 ns at fast on the
extraction, and the sub-tap means spread by 0.097 ns at fast against 0.251 ns at slow. The inverter trunks shortened
the insertion from 3.279 to 2.462 ns at slow, which lowers the derate on every path and works against hold cells.

Recommended changes
~~~~~~~~~~~~~~~~~~~

======================================================================== ================================
Change                                                                   Expected saving
======================================================================== ================================
ECO: repair with ``-hold_margin -0.001``, with the measured 0.03 ns      3,607 cells (estimated worst
added to the hold uncertainty in the ECO session only, so that the       hold +0.028 ns at fast)
padding stays off and the repair still keeps 0.03 ns
Tree stage: hold margin 0, since route and ECO repair again on better    3,688 at the tree stage
views                                                                    (rebuilt), of which 978 the
                                                                         route would not replace
Route stage: hold margin 0.05 ns, its 99th percentile                    not measured
Scan chains stitched again after the tree, so that a hop stays within    up to 8,061 cells on hops that
one gate's branch, or gate feeds that share a trunk down to the tap      leave their branch; the 1.0 tree
square                                                                   needed 4,556 fewer at the tree
======================================================================== ================================

The first two change only margins and need no new tree. They should be judged by a full layout and sign-off's
slack run, because the savings above are estimates on one layout.

Open points
~~~~~~~~~~~

* No release 1.0 layout is kept, so its 3,093 cells could not be split by stage or pin.
* The tree stage's own placement estimate could not be reproduced with the open tools. Its row in the margin
  table is openroad's estimate.
* The savings of a lower route margin and of restitched chains were not measured by a layout.
* Removing a cell was modelled by its delay alone, without the change of load.

Release 1.3
-----------

Release 1.3 takes its changes from the tables above. The clock gates come from the register table: the landing
entries of the pairing units (16 gates, 268 registers each), the luma stores' entry data (16 gates of 256) and the
broadcast regions' data (4 gates of 256) load on under 6% of clocks and were the costliest groups, at 14.1, 15.6 and
4.3 mW of estimated net saving. Each gate takes the group's load enable, with its test enable tied low in the RTL
and moved onto ``scan_en`` by the scan stage (all 56 gates, ``scan.log``). The hold cells were fixed where the hold
table puts them: the scan chains keep each clock branch together, and no repair pads an endpoint that already meets
its margin. The macros' capture registers stay ungated, so each SRAM clock still joins an ungated sub-tap.

The figures below are those of the layout ``ivtc-flow-32`` (commit 1d21691, the RTL of eb7e1cb) against release
1.2's ``ivtc-flow-25`` (``signoff-9``). The power is the sign-off command's power check on each (``power-1`` and
``signoff-9``), summed by ``make power-table``.

==================================== ============== ==============
Figure                               Release 1.2    Release 1.3
==================================== ============== ==============
power on ``test=workload``, typ      259.4 mW       198.5 mW
clock group                          89.8 mW        69.1 mW
sequential group                     141.9 mW       102.4 mW
combinational group                  8.7 mW         8.1 mW
macro group                          18.9 mW        18.9 mW
internal, switching                  213.3, 46.0    161.2, 37.2
final netlist instances              185,129        158,118
hold cells (buffers, delay cells)    10,672         1,524
                                     (6,048, 4,624) (308, 1,216)
clock gates                          20             56
clock trims                          1,486          3,100
gated-branch buffers                 3,016          5,721
clock trunks, taps and leaves        4,548          3,287
setup and design repair              26,122         22,979
logic cells                          88,486         70,649
core insertion, slow / typ / fast    2.462 / 1.635  2.826 / 1.916
                                     / 1.182 ns     / 1.375 ns
core skew, slow / typ / fast         0.475 / 0.257  0.597 / 0.395
                                     / 0.184 ns     / 0.290 ns
synthesized utilization              61.99%         59.63% (62.00% on
                                                    the frozen area)
routed utilization                   67.97%         65.22%
==================================== ============== ==============

Both targets are met on this layout: 198.5 mW against at most 233 mW, and 158,118 instances against at most 166,600.
The registers draw 39.6 mW less, of which the 9,392 newly gated registers account for most: on the workload a
register of the landing entries draws 0.16 uW, one of the luma entries 0.14 uW and one of the broadcast regions 0.78
uW, against about 4.5 uW each before (2.0 mW for the three groups, against 41.9 mW in release 1.2). The clock group
draws 20.7 mW less, since the leaf levels under the gates toggle only when their gate opens, although the trims
doubled.

Hold cells
~~~~~~~~~~

================ ===================== ===================== =====================
Stage            Release 1.2           Release 1.3           Margin, release 1.3
================ ===================== ===================== =====================
tree             6,001                 1,046                 0, endpoints that miss
route            1,064                 428                   0.05 ns
ECO              3,607 (padding)       50                    0.05 ns
all              10,672                1,524
================ ===================== ===================== =====================

The tree stage's count fell with the chains: 483 links between clock branches remain, against a chain order that
crossed branches on most links of the writers. The ECO's count fell with ``-hold_missed_only``. Sign-off's hold on
this layout is given in the README's table.

Clock tree
~~~~~~~~~~

The 56 gates take eleven feeds from the pin, so the pin's fifteen loads sit behind two split buffers, about 0.18 ns
on every path (``doc/plan_backend.rst``). The gated branches are the latest sub-taps, and the trim pads the others
to them, so the trims doubled and the insertion rose by 0.36 ns at slow, within the 3.0 ns limit. Four layouts went
into the latest branch (``runs/runs.csv``, ``ivtc-flow-26`` to ``-31``): a gate or drive buffer that legalization
had put up to 456 um away from its pair, a gate far from its feed's end, and gated sub-taps whose sinks lay on both
sides of a prefetch macro row. The skew of 0.597 ns at slow counts the macro clock pins, which lead their capture
flops, so the ECO's band for that lead now ends at 0.28 ns. It leaves 3 ps below the limit.
