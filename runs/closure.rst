Closure on the 3:2 outline
==========================

The layouts of this record were built on the die of 3,727.20 x 2,487.24 um (``doc/plan_floorplan.rst``) from the
frozen netlist (141,453 cells), each from ``make`` with the scripts of the commit named in ``runs.csv``, rows
``ivtc-flow-6`` to ``ivtc-flow-15``. Their timing is the flow's own on sign-off's extraction (``runs/parasitics.rst``),
each corner and mode in a session of its own; the clock figures are ``make check-clocks`` on the same SPEFs. A run
of the place-to-GDS stages took 6 to 10 minutes on 8 threads.

Clock balance
-------------

On sign-off's extraction the trunks, in stages of up to 1,800 um, were mostly wire. Wire delay does not scale with
the corner and the tree stage's placement estimate does not see it (changing the estimate's clock wire resistance
moved no tap), so the trim balanced the taps on figures that routing then changed: the northeast quadrant arrived
0.30 ns after the southwest. Trunk stages of 700 um are mostly buffer delay, which the estimate and the trim follow.

================================== ================ ================
Quadrant mean arrival (ns)         Fifth run, slow  ivtc-flow-6, slow
================================== ================ ================
SW                                 2.143            2.543
SE                                 2.141            2.646
NW                                 2.186            2.605
NE                                 2.441            2.633
spread                             0.298            0.103
================================== ================ ================

The shorter stages add four buffers to the longest trunk and about 0.3 ns of insertion. Insertion and skew over
every ``clk_core`` register and macro clock pin on ``ivtc-flow-15``, the frozen netlist:

====== ============ ======== ===========================================
Corner Insertion    Skew     Macro clock lead over the capture flops
====== ============ ======== ===========================================
slow   2.841 ns     0.520 ns 0.185 to 0.326 ns (held to 0.15 to 0.35)
typ    1.900 ns     0.363 ns within 0 to 0.35
fast   1.343 ns     0.280 ns within 0 to 0.35
====== ============ ======== ===========================================

The one RTL change after the freeze (the field writer's short-line check, ``doc/plan.rst``) gave a netlist of
141,284 cells whose writers placed their clock gates so that the tree stage made 79 gate copies, where it had made
68, and split an east tap. The east taps then reached 3.01 to 3.08 ns on the mean at slow with OCV, and the latest
sink, a capture flop of ``u_ch2.u_pair.u_sram_b``, 3.279 ns (``ivtc-flow-16``; skew 0.573 ns, typ 2.152 ns, fast
1.498 ns). Trunk stages of 1,000 um took the latest tap before trimming from 2.83 to 2.66 ns on the estimate, but
gave 3.051 ns and a skew of 0.617 ns on the extraction (``ivtc-flow-17``), and were dropped. The insertion target is
open in ``signoff/pending``.

The macro clock leads were set at the tree stage on the placement estimate, and on the extraction two of them came
out at 0.365 and 0.375 ns (``ivtc-flow-8``), then at 0.086 and 0.357 ns with a target of 0.25 in place of 0.3
(``ivtc-flow-9``). The estimate missed the routed lead by up to 0.12 ns either way, 0.01 ns on the mean. The ECO now
reads each lead on the extraction and moves a macro that lies outside 0.17 to 0.33 ns to the net above its capture
flops whose lead, with the wire to the clock pin as it stands, comes nearest 0.25 ns. In ``ivtc-flow-10`` it moved
four macros, expecting 0.189, 0.316, 0.177 and 0.260 ns, and the extraction gave 0.199, 0.282, 0.192 and 0.234.

Hold at the fast corner
-----------------------

The ECO repairs hold at both corners on sign-off's extraction with a margin of 0.05 ns, derived from the measured
difference between its own view and the final extraction (0.017 ns on the worst endpoint of ``ivtc-flow-6``; on
``ivtc-flow-8`` the ten worst endpoints agreed within 0.007 ns, and one output port, ``fs_awaddr[6]``, by 0.052 ns).
Its repair draws from the approved list, delay cells included, and puts them at the endpoints that miss. Hold
before the ECO was already met on the extraction (+0.037 to +0.043 ns), because the tree no longer left the
northeast registers late; the ECO keeps the margin. On ``ivtc-flow-15`` the worst hold is +0.080 ns at fast in both
modes (``fs_rdata`` and ``csr_wdata`` port registers).

Congestion
----------

The global route of the first layout on the new outline overflowed by 1,761 tracks, 1,088 of them on Metal2 in the
gap between the prefetch A and B columns at the height of macro row 3, and most of the rest on Metal3 in the port
strip where the ``fs_rdata`` and ``fs_wdata`` pins meet (x 2,000 to 2,250 um). The named nets there are the write
data port nets, the landing and macro write data of channels 0 and 2 and the read-data broadcast. The gap is the
only passage on Metal2 and Metal4 between the strip and the southern logic for the east half of the band.

=============== =================================================================== ========== ===========
Run             Change                                                              Overflow   Result
=============== =================================================================== ========== ===========
ivtc-flow-6     Metal2 0.65, Metal3 0.5, Metal4 and 5 0.15 kept back (as before)    1,761      routed, 0 DRC
ivtc-flow-7     cells of the column gaps thinned to 50% by a placement blockage     68,094     stopped
ivtc-flow-8     Metal2 0.5                                                          432        routed
ivtc-flow-9     Metal2 0.45, Metal3 0.4                                             171        routed
ivtc-flow-10    Metal3 0.3                                                          16         routed
ivtc-flow-11    Metal2 0.4, Metal4 and 5 0.1                                        3          routed
ivtc-flow-12    Metal2 0.35, Metal4 and 5 0.05                                      1          routed
ivtc-flow-13    Metal2 0.3                                                          1          routed
ivtc-flow-14    every port register fixed at its pin before placement               7          clocks fail
=============== =================================================================== ========== ===========

The blockage pushed the gaps' cells into the pin channel, where 2,394 nets then had to cross an edge with 1,465
tracks, and placed setup fell to -6.0 ns. Fixing the port registers at their pins (846 of them; the ``fs_wdata``
registers had been placed up to 2.8 mm from their pins) lifted placed setup from -0.88 to +0.54 ns, but moved the
overflow into the gap instead of removing it and deepened one tap's tree, so insertion rose to 3.460 ns and skew to
0.671 ns at slow; it was dropped. The layer shares that were kept leave Metal2 at 24% and Metal3 at 31% use. The
detailed router took 13 s and ended with no violation in every run. One track of overflow on Metal3 in the port
strip (x 2,225 um, y 2,362 um) remains; the detailed route closes it.

Cells added by the layout
-------------------------

Instances of ``ivtc-flow-15`` by stage and kind, without fill (``flow/count_cells.py`` on each stage's DEF). The
buffers are sorted by the names that each step gives them.

======================== ========= ========= ========= ========= ========= =========
Kind                     Synthesis Placement Scan      Tree      Route     ECO
======================== ========= ========= ========= ========= ========= =========
all                      141,453   172,713   179,473   175,018   176,622   178,156
logic                    63,497    63,497    63,497    63,425    63,425    63,425
scan flops               42,490    42,490    42,490    42,490    42,490    42,490
inverters                26,036    37,624    37,624    34,660    34,660    34,660
buffers                  9,396     26,584    33,344    30,213    31,014    32,270
delay cells              0         0         0         1,644     2,356     2,634
tie cells                2         2,486     2,486     2,486     2,486     2,486
clock gates              20        20        20        88        88        88
antenna diodes           0         0         0         0         91        91
======================== ========= ========= ========= ========= ========= =========

* Placement (+31,260): the repair of the Liberty limits (fanout 8, slew, capacitance) adds 28,776 buffers and
  inverters, mostly on the enables and selects that reach 64 to 512 registers; the port buffers add 783; the tie
  nets of the registers without a reset and of the scan pins are split to the fanout limit (2,484 tie cells).
* Scan (+6,760): the ``scan_en`` tree of 6,077 buffers to 42,506 pins at a fanout of 8, and repair of the new nets.
* Tree (-4,455): 7,086 tree buffers, 157 trunk, tap and trim buffers and 68 copies of the clock gates are added;
  the repair after the tree removes 12,346 of the placement's buffers and adds 1,913 hold buffers and 1,644 delay
  cells.
* Route (+1,604) and ECO (+1,534): hold buffers and delay cells, design repair, and 91 antenna diodes.

Every added cell answers a limit of the Liberty or the constraints, except those that the ECO's hold margin adds
beyond need. That margin was 0.15 ns, and with it the ECO of ``ivtc-flow-6`` added 11,403 hold cells (187,841
instances in all); at 0.05 ns the ECO adds about 1,800 and the block has 178,156 instances, 46,000 to 36,700 over
the synthesized netlist.

Clock tree of release 1.1
-------------------------

On the release layout ``ivtc-flow-18`` the core insertion was 3.279 ns at slow with the 5% derate, against 3.0 ns
(``runs/clock.rst``). The way to the tap took 1.929 ns over ten 700-um buffer stages, six levels below the tap took
1.252 ns, and a macro-loaded ``sg13g2_buf_2`` alone 0.445 ns. The split tap carried no more than its own trims, so
the split did not set the pace. The tree stage was rebuilt in the layouts below, all on the release netlist with
``make gds check-clocks`` at 8 threads, figures at slow from ``make check-clocks`` on the final extraction.

============= ===================================================================== ========= ===== ================
Layout        Change                                                                Insertion Skew  Result
============= ===================================================================== ========= ===== ================
ivtc-flow-18  release 1.0: 700-um buffer trunks, gate copies, tree builder below    3.279     0.573 insertion over
ivtc-flow-19  eight sub-taps on every tap, two levels of the script's own below,    3.084     0.653 skew and one
              gates not copied and fed by trunks of their own, trim to the latest                       lead over
              ``clk_core`` sub-tap; still 700-um buffer trunks
ivtc-flow-20  ``sg13g2_inv_16`` trunks at most 1,100 um apart, far gated sub-taps   2.584     0.589 one lead at
              reached by inverter pairs                                                               0.124 ns
ivtc-flow-21  groups cut into the widest gap along either axis, so that no leaf     2.503     0.510 pass
              spans the capture flops on both sides of a macro
ivtc-flow-22  double-width rule dropped, tree nets above the leaves on Metal4-5     2.472     0.480 one lead at
                                                                                                        0.353 ns
ivtc-flow-23  macros on the sub-tap above their capture flops                       2.465     0.472 one lead at
                                                                                                        0.355 ns
ivtc-flow-24  gate drives split in two, gates at the middle of their span           2.519     0.559 two leads
                                                                                                        under 0.15 ns
ivtc-flow-25  macro buffer at the pin over 0.28 ns on the estimate, put in or       2.462     0.475 pass
              taken out by the ECO on the extraction
============= ===================================================================== ========= ===== ================

The largest step was the trunk. On the extracted wire (0.44 ohm and 0.11 fF a micron) the inverter at its best
spacing takes 0.140 ns a millimetre against 0.234 for the 700-um buffers, and the way from the pin to the northeast
taps fell from 1.93 to about 1.25 ns. The second was the depth below the tap: the tree builder put a root buffer
of its own behind every sub-tap and left up to 52 loads on a net, so that every sub-tap needed a split stage; the
script's own two levels took that stage and the split out. On ``ivtc-flow-19`` a leaf cluster of eight capture
flops took seven from below ``u_ch3.u_pair.u_sram_b`` and one from above ``u_ch2.u_pair.u_sram_b``, 430 um away
round the macro, and its buffer took 0.63 ns; the cut into the widest gap removed that.

The double-width rule brought nothing: the extraction rules know one width, so the wider trunk had the resistance
of a plain wire, and without the rule the insertion fell by 0.03 ns. The macro leads were the last misses. A macro
on its sub-tap leads its capture flops by the middle and leaf levels, which routed at 0.30 to 0.36 ns, and a buffer
at its pin takes about 0.13 ns off that. Since the buffer is shorter than the ECO's band of 0.17 to 0.33 ns is
wide, putting it in or taking it out on the extraction leaves every lead within the band. On ``ivtc-flow-24`` the
ECO had moved a macro onto a trim buffer's output, whose delay the new load changed (0.278 ns expected, 0.034 ns
routed), and the walk now skips such nets. Splitting each gate's drive in two slowed the gate more than it sped the
drive and was dropped.

Gated branches on a small netlist change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree of ``ivtc-flow-25`` was also built on the frozen netlist (commit 2a55ef9, 169 cells more) from its own
synthesis and placement, as ``ivtc-flow-26``. The stage counts are the same on both, with no split stage.

=========================== ============= ============= ============= ==========
Netlist                     Slow          Typ           Fast          Skew, slow
=========================== ============= ============= ============= ==========
release (``ivtc-flow-25``)  2.462 ns      1.635 ns      1.182 ns      0.475 ns
frozen (``ivtc-flow-26``)   2.386 ns      1.605 ns      1.176 ns      0.528 ns
difference                  0.076 ns      0.030 ns      0.006 ns
=========================== ============= ============= ============= ==========

On the old tree the same two netlists gave 2.841 and 3.279 ns. The 0.076 ns that remains at slow is the trim's
target: on the frozen netlist the latest sub-tap before trimming is ``clk_core_henes_sub4`` at the northeast
(2.384 ns on the estimate), and on the release netlist a gated sub-tap of ``u_ch0.u_writer.g_slot[0]``, whose
registers the placer spread from x 2,053 to 3,673 um (2.524 ns, with the northeast at 2.375 ns). A gated branch
passes the gate (0.20 ns), its buffer (0.22 ns) and on the far side an inverter pair (0.31 ns) where an ungated
one passes the last trunk stages, so the spread of the writers' registers decides which of the two is latest. The
0.05 ns asked for on a small netlist change is met at typ and fast and missed by 0.026 ns at slow.

No other layout of this kind was built.

Global-route overflow
~~~~~~~~~~~~~~~~~~~~~

One track of overflow remains on ``ivtc-flow-18`` and on every layout since. It is not where the pins meet. The
first global route of ``ivtc-flow-18`` overflows on Metal3 at x 2,578 to 2,585 um, y 2,311 to 2,318 um
(``reports/route_congestion.rpt``, capacity 18, usage 18), the northwest corner of ``u_ch0.u_pair.u_sram_b`` at the
foot of the port strip, and after the repair it moves to that macro's southwest corner (y 1,908 um). The edges
there lose capacity at the macro's corner, where the column gap between the centre and east macros meets the strip,
and they carry channel 0's landing and write data, the read data, and ``fs_wdata`` nets whose registers lie south of
the strip. The ``fs_`` pins are spread evenly at 5.28 to 5.76 um, 140 um away on Metal2.

=========================================================== ================= =============
Global route of ``ivtc-flow-18``'s ``cts.odb`` at 4 threads Overflow          Wire length
=========================================================== ================= =============
release route log (8 threads)                               1 track, 1 edge   17,485,000 um
again                                                       2 tracks, 2 edges 17,486,694 um
pins written again by the pin script, same order            2 tracks, 2 edges 17,486,694 um
``fs_`` pins moved 350 um east, 64 wrapped to the west end  0                 17,708,189 um
=========================================================== ================= =============

The one move that clears the track breaks the order of the bus along the edge and lengthens the wire by 1.3%, and
a single track lies within what the runs above vary by between two global routes of the same placement, so the
pins were left as they are. The detailed route closes the track with no violation on every layout.
