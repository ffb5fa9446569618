Routing runs
============

The first full runs took the placed design (259,077 instances and 12 macros on a core of 4,212 by 2,809 um) through
scan, the clock tree, routing, the ECO and the GDS. Rows ``ivtc-*`` of ``runs.csv`` hold their figures. The
whole sequence from ``place.odb`` to ``ivtc.gds`` took 5 minutes 20 seconds on 8 threads.

Clock trim
----------

In the first run each trim round padded the taps up to the latest tap mean of that round. A tap that overshot by
part of a buffer stage then became the new target, and the others followed it round after round::

   trim round 0: tap means 2.236 to 2.893 ns
   trim round 5: tap means 3.068 to 3.158 ns
   clk_core: 52599 registers, late arrival 3.105 to 3.241 ns, mean 3.170 ns

The target is now fixed at the latest tap before trimming, and a tap is padded only while it lies more than
0.08 ns before it. The second run stopped after two rounds::

   trim round 0: tap means 2.236 to 2.893 ns, target 2.893 ns
   trim round 2: tap means 2.817 to 2.960 ns, target 2.893 ns
   clk_core: 52599 registers, late arrival 2.781 to 2.989 ns, mean 2.898 ns

==================================== ================ ================
Figure                               ivtc-route-1     ivtc-eco-2
==================================== ================ ================
estimated insertion after the tree   3.241 ns         2.989 ns
trim buffers                         84               32
routed insertion, slow               2.980 ns         2.757 ns
routed skew, slow                    0.388 ns         0.494 ns
setup slack, slow, extracted         0.56 ns          0.55 ns
hold slack, slow, extracted          0.11 ns          0.15 ns
global route overflow                1,690 tracks     1,904 tracks
router violations                    0                0
antenna violations after the route   0                0
routed utilization                   65.92%           65.86%
==================================== ================ ================

The skew grew because the earliest sinks are now the macro clock pins, which lead their capture flops on
purpose. The registers alone spread over 0.21 ns by the estimate.

Routing
-------

The global route of the second run ended with 1,904 tracks of overflow, most of it on the horizontal layers
Metal3 and Metal5, and the detailed route cleared it. Its first iteration left 3,000 violations, and the route
closed at 0 in 46 seconds.

======== ============ ==================
Layer    Usage        Overflow, tracks
======== ============ ==================
Metal2   46.45%       128
Metal3   43.19%       1,266
Metal4   36.50%       30
Metal5   27.99%       480
======== ============ ==================

The antenna repair after the global route inserted 112 diodes, and the detailed route cured the rest with 19
more, with no violation left. The ECO found hold at 0.089 ns at the slow corner, added 22 hold buffers and routed 70
nets again, which left 0.153 ns.

Hold at the fast corner
-----------------------

The stages first repaired at the slow corner alone. On a new placement (``ivtc-eco-3``) the clock check then read
0.028 ns of hold slack at the fast corner. The clock tree, routing and ECO stages now load the fast Liberty as a
second corner, and repair hold at both. The next run read 0.090 ns there, at the cost of 83 hold buffers in the
ECO instead of 76.

That run also failed the clock check on two macros, which led their capture flops by 0.351 and 0.356 ns against
the limit of 0.35 ns. The candidate clock nets above the capture flops lie a whole leaf stage apart, and the
nearest to the aim of 0.3 ns was 0.37 ns by the estimate. A macro whose pin still leads by over 0.32 ns now gets
one ``sg13g2_buf_2`` ahead of it. In the last run no macro needed one, and the leads came to 0.274 to 0.309 ns.

================================ ================ ================ ================
Figure                           ivtc-eco-3       ivtc-eco-4       ivtc-eco-5
================================ ================ ================ ================
corners repaired                 slow             slow, fast       slow, fast
routed insertion, slow           2.721 ns         2.731 ns         2.715 ns
routed skew, slow                0.468 ns         0.477 ns         0.408 ns
macro lead, slow                 0.22 to 0.34 ns  0.25 to 0.36 ns  0.27 to 0.31 ns
hold slack, typical              0.045 ns         0.144 ns         0.140 ns
hold slack, fast                 0.028 ns         0.090 ns         0.093 ns
setup slack, slow                0.58 ns          0.65 ns          0.68 ns
clock check                      pass             fail (2 macros)  pass
================================ ================ ================ ================

Each of these runs started from a new placement of the current netlist, so the runs differ in more than the
change named. The last one (``ivtc-eco-5``) holds 246,817 cells besides the fillers, 66.01% of the core, and
took 3 minutes 33 seconds from the placed database to the GDS.

Clock insertion
---------------

The routed layout of the current netlist missed the insertion limit at the slow corner by 9 ps::

   check_clocks slow: insertion 3.009 ns at u_fs.fs_wdata\[132\]$_DFFE_PP_ (limit 3.0)
   check_clocks slow: skew 0.446 ns, earliest 2.563 ns at u_ch2.u_luma.u_sram.u_macro (limit 0.6)

The latest sink lies at (1,872, 1,264) um, at the corner of its tap square next to the die centre, and not in
the port strip. Its clock passed nine ``sg13g2_buf_16`` of the trunk and the H-tree (1.66 ns to the tap), four
trim buffers (0.46 ns), the tap buffer and four leaf levels. Each trunk stage took 0.15 to 0.21 ns, of which
the wire only 3 to 38 ps, because the router had laid the trunk on Metal4 and Metal5. The trim padded 14 of the 16
``clk_core`` taps with four or five ``sg13g2_buf_2``, up to the gated taps of the southwest quadrant, whose
trees the tree builder reported at 1.00 to 1.14 ns against 0.59 to 0.72 ns at the other taps::

   [INFO CTS-0901]  Latency 994.9 - 1135.5 ps, skew 140.6 ps, largest slew at a register 112.9 ps, wire 179935 um
   [INFO CTS-0901]  Latency 620.6 - 638.1 ps, skew 17.5 ps, largest slew at a register 52.0 ps, wire 32964 um

Spacing the trunk buffers 1,800 um apart, with a buffer at the pin, took the tap input from 1.66 to 1.45 ns, but
the tap of the latest sink gained a fifth trim stage, so the insertion fell only to 2.904 ns (run 1). The
gated taps still set the pace. Each quadrant now has its own trunk from the pin, and the southwest trunk reaches
its taps at 0.57 ns and the northeast one at 1.15 ns. The latest tap before trimming is now the gated tap of the
northwest quadrant, and the insertion fell to 2.306 ns (run 2).

The macro step needed two changes on the way. Its buffer had been placed at the macro centre, and in run 1 it
delayed ``u_ch1.u_luma`` by 0.58 ns, so that the macro trailed its capture flops. The buffer now goes at the clock
pin. The decision for a buffer was taken on the estimate at the macro pin, which read up to 0.13 ns less than
extraction, and ``u_ch3.u_luma`` went unbuffered at 0.355 ns (run 2). It is now taken on the estimate at the
driver of the joined net. A limit of 0.335 ns buffered four macros, and the buffer took 0.15 to 0.2 ns off each,
which left ``u_ch0.u_luma`` at 0.140 ns (run 3). At 0.35 ns only ``u_ch3.u_luma`` is buffered (run 4).

==================================== ============ ============ ============ ============ ============
Figure                               before       run 1        run 2        run 3        run 4
==================================== ============ ============ ============ ============ ============
latest arrival after the tree, est.  3.172 ns     2.906 ns     2.473 ns     2.473 ns     2.473 ns
trim buffers                         83           97           95           95           95
global route overflow, tracks        922          1,054        1,146        1,131        1,152
setup, hold after global route       0.48, 0.10   0.25, 0.10   0.33, 0.10   0.32, 0.06   -0.38, 0.00
insertion slow, typ, fast            3.009,       2.904,       2.306,       2.301,       2.323,
                                     1.935,       1.901,       1.528,       1.530,       1.547,
                                     1.326 ns     1.329 ns     1.068 ns     1.072 ns     1.089 ns
skew slow, typ, fast                 0.446,       0.544,       0.476,       0.479,       0.492,
                                     0.280,       0.351,       0.299,       0.303,       0.338,
                                     0.196 ns     0.253 ns     0.200 ns     0.205 ns     0.242 ns
macro lead, slow                     0.26 to      0.18 to      0.26 to      0.14 to      0.17 to
                                     0.35 ns      0.36 ns      0.36 ns      0.33 ns      0.33 ns
setup slow, hold slow, typ, fast     0.616,       0.452,       0.586,       0.580,       0.550,
(clock check)                        0.231,       0.216,       0.239,       0.223,       0.226,
                                     0.148,       0.140,       0.151,       0.144,       0.138,
                                     0.080 ns     0.022 ns     0.090 ns     0.082 ns     0.082 ns
setup, hold after the ECO            0.577, 0.080 0.414, 0.087 0.533, 0.090 0.533, 0.082 0.497, 0.082
router violations                    0            0            0            0            0
clock check                          fail         fail         fail         fail         pass
==================================== ============ ============ ============ ============ ============

Run 4 (``ivtc-eco-6``) passes the clock check at all three corners with 0.68 ns below the limit at slow. Setup
at slow reads 0.07 ns less than before. The worst path still runs from ``u_ch3.u_pair.u_sram_a`` to its capture
flops, and the flop now lies under another quadrant's trunk, so the path gets no credit for clock reconvergence
(0.094 ns before). The repair after the global route of run 4 left setup at -0.38 ns by the global-route
estimate, where it had started at +0.26 ns, and the extracted route then read +0.50 ns. That step was not
examined further. The ECO routed 1,378 nets again, against 434 before, because hold at the fast corner started
at -0.011 ns. Sign-off and the other back-end checks were not run on this layout, and the trim and macro limits
rest on this one placement. A macro that leads by 0.34 to 0.355 ns at its net falls between the rule's two
outcomes.

Open
----

The clock check prints setup and hold slack at each corner by the functional constraints but judges neither.
The same extraction rules serve every corner, where sign-off takes minimum wires at the fast corner, so the fast
hold slack read here is somewhat optimistic. Shift mode is not timed here. The eco stage had only hold to repair here, so its setup path and
a larger edit are untried. The four-state simulation of the RTL fails on an assertion of ``ivtc_channel``
(``read_errors_apart``) that fires on unknown values during reset, while no control output was unknown after
it. Sign-off (drc, lvs and the timing modes) has not been run on this layout.

Electrical sign-off
-------------------

The electrical check of sign-off failed on the routed layout of ``build/layout``, which still had the tree
before the quadrant trunks::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_ch0.u_pair.u_sram_a.rdata[39]$_DFF_P_/Q 311.9 fF (at most 300)
   fail fanout/func/slow_1p08V_125C: 3 pins over; worst clk_core_hwsws_1/X 17 (at most 8), clk_core_hwswn_1/X 11 (at most 8)
   fail port_buffers: 112 ports meet logic with no buffer or pad between: csr_araddr[10], csr_araddr[11], ...

No stage buffered the ports. Of the 1,001 ports, 884 met a buffer, most of them put there by the repairs for
length or load, and 5 are constant or unread. The other 112 met a gate (most ``csr_`` inputs, ``fs_awready``,
``fs_bvalid`` and ``fs_rvalid``) or a register (``vout_`` outputs and three ``fs_wstrb`` bits). Placement now
runs ``buffer_ports`` before global placement, which inserted 438 input and 493 output buffers. The repairs
resize these but keep them.

The capture flop drove a gate 1,100 um away, which a setup repair at the tree had rebuilt after removing the
buffer between them. Its net read 277.9 fF on the extracted wires of the flow, and sign-off takes the slow
corner at 1.12 times that. ``repair_design`` after the global route and in the ECO now keeps 15% of every
capacitance limit in hand. On the extracted wires of the old layout, ``repair_design -cap_margin 15`` put an
``sg13g2_buf_2`` next to the flop and left 6.6 fF on its net. In the new run the route stage inserted 689 buffers,
where the old run had inserted 453, and the ECO found nothing left to repair.

The tree builder leaves the clock gates of a tap on the tap net beside the top buffers that it adds itself.
``clk_core_hwsws_1_net`` held five gate clock pins and twelve tree buffers. The quadrant trunks still gave 11, 9
and 9 loads on three southwest taps (``ivtc-eco-6``). The clock stage now cuts every clock net over eight loads
into groups behind an ``sg13g2_buf_8``, joins a macro only to a net with fewer than eight loads, and stops if a
clock net still has more than eight after its repairs. In the new placement one tap needed it::

   clk_core_heses_1_net: 15 clock loads split over 2 buffers
   clock nets: none over 8 loads

The whole flow from the netlist to the GDS ran in ``build/closure`` in 3 minutes 46 seconds on 8 threads
(``ivtc-eco-7``). ``tools/layout.mk`` takes the folder as ``LAYOUT`` on the command line and needed no change.

==================================== ================ ================ ================
Figure                               ``build/layout`` ``ivtc-eco-6``   ``ivtc-eco-7``
==================================== ================ ================ ================
ports meeting logic (sign-off)       112              not run          0
worst capacitance, slow (sign-off)   311.9 fF         not run          254.6 fF
clock nets over 8 loads              3 (17, 11, 9)    3 (11, 9, 9)     0
electrical (sign-off)                10 of 19         not run          19 of 19
insertion slow, typ, fast            3.009, 1.935,    2.323, 1.547,    2.504, 1.649,
                                     1.326 ns         1.089 ns         1.148 ns
skew slow, typ, fast                 0.446, 0.280,    0.492, 0.338,    0.520, 0.328,
                                     0.196 ns         0.242 ns         0.226 ns
macro lead, slow                     0.26 to 0.35 ns  0.17 to 0.33 ns  0.25 to 0.32 ns
trim buffers                         83               95               126
global route overflow, tracks        922              1,152            453
setup, hold after the ECO            0.577, 0.080 ns  0.497, 0.082 ns  0.567, 0.099 ns
setup, fast hold (sign-off)          met, met         not run          0.426, -0.048 ns
slack (sign-off)                     42 of 42         not run          40 of 42
clocks, routing (sign-off)           not run          not run          16 of 16, 6 of 6
==================================== ================ ================ ================

The counts of ``ivtc-eco-6`` are taken from its routed DEF by the same rule (inputs less antenna diodes). The
insertion rose by 0.18 ns against ``ivtc-eco-6`` because the latest tap before trimming was now the northeast
tap ``henes`` (2.50 ns), not because of the split, whose tap still took one trim stage.

Sign-off now fails on hold at the fast corner in both modes, at 112 of 85,919 endpoints and by 2.26 ns in all.
The worst path runs between quadrants, from a register on the southwest tap ``hwses`` to one on the southeast tap
``hesws``::

   1.0145 ^ u_ch3.u_slip.slot_seq[49]$_DFFE_PN0P_/CLK
   1.3701 ^ u_ch3.u_slip.slot_seq[8]$_DFFE_PN0P_/CLK
  -0.0478   slack (VIOLATED)

The southwest taps are padded with eight or nine ``sg13g2_buf_2`` trim stages, which shrink at the fast corner with
the cells, while the southeast trunk keeps most of its wire delay (0.33 ns in its second stage). The flow repairs
hold at the fast corner on nominal wires, where ``check-clocks`` and the ECO read 0.099 ns. Sign-off takes
0.88 times the capacitance there. Whether the layout of ``ivtc-eco-6`` misses in the same way was not checked,
because sign-off had not been run on it. Sign-off ran only placement, electrical, slack, clocks and routing on
this layout (27 minutes), and drc, lvs, antenna, equivalence and the other groups were not run.

Off-list cells in the routed netlist
------------------------------------

The check of the approved list had only been run on the synthesized netlist. Run on the routed netlist of commit
36cea77 (``build/layout/final.v``) it failed:

::

    check_cells: rebuffer31933 (sg13g2_buf_1) is off the approved list
    check_cells: FAIL, 491 of 187660 instances in build/layout/final.v

The placed DEF held none of them, and the scan stage's DEF held 576 ``sg13g2_buf_1`` and the one
``sg13g2_and2_1``. The scan stage repairs the nets of its chains and of the ``scan_en`` tree with
``repair_design`` and had never read the don't-use list, which the other stages each read with their own copy of
the same lines. One procedure in ``flow/settings.tcl`` now applies the list, and every stage calls it first. The
flow was run again from the floorplan (run ``ivtc-flow-4``, commit f7230f1), and ``make check-cells-final`` joined
CI.

That run ended at the routing stage's DEF, because the GDS rule depended on the routed database and not on the
ECO's, so ``make gds`` never ran the ECO. Sign-off's slack check found it (hold -0.117 ns at typical and -0.184 ns at
fast, on 259 paths from ``fs_rdata`` to the port registers ``u_fs.r_data``, none with a hold buffer). The GDS rule
now depends on the ECO's database, and run ``ivtc-flow-5`` is the ECO on that routing.

============================== ============== ==============
Figure                         36cea77        ``ivtc-flow-5``
============================== ============== ==============
off-list instances, routed     491            0
instances, routed netlist      187,660        187,447
ECO setup, hold (own timing)   +0.497, +0.148 +0.576, +0.149
router violations              0              0
routed utilization             67.0%          (not measured)
============================== ============== ==============
