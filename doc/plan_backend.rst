Back end
========

The placed design is taken to a routed DEF and a GDS in five stages. Each stage reads the database of the stage
before it from ``build/layout`` and writes its own database and DEF there. The make targets are named after the
stages, and a stage runs again only when the content of one of its inputs has changed (``tools/`` names the
tools that run them).

======== ====================== ================ ======================================================
Stage    Script                 Reads            Writes
======== ====================== ================ ======================================================
scan     ``flow/scan.tcl``      ``place.odb``    ``scan.odb``, ``scan.def``, ``scan.v``, ``scan_chains.txt``
cts      ``flow/cts.tcl``       ``scan.odb``     ``cts.odb``, ``cts.def``
route    ``flow/route.tcl``     ``cts.odb``      ``route.odb``, ``route.def``
eco      ``flow/eco.tcl``       ``route.odb``    ``eco.odb``, ``eco.def``
eco_hold ``flow/eco_hold.tcl``  ``eco.odb``      ``final.odb``, ``final.def``
gds      ``flow/gds.py``        ``final.def``    ``ivtc.gds``
======== ====================== ================ ======================================================

Every stage after placement reads the functional SDC with ``::clock_tree_built`` set once the tree exists. The
clock tree, routing and ECO stages load the slow and the fast Liberty as two corners, so that setup is repaired
at the slow corner and hold at both. The layout leaves ``scan_en`` free of its case analysis and sets a false path from it,
so that the shift paths into the scan inputs get hold repair while the static enable itself is not timed.

Scan chains
-----------

Synthesis already maps every register onto a scan flop. The scan stage reads the scan pins of each flop from the
test cell in the slow Liberty (``SCD`` scan in, ``SCE`` enable, ``Q`` out for every ``sg13g2_sdf*`` cell) and stops
on any register without them. The clock of each register is traced back to its port through buffers and clock
gates.

The 16 chains are shared between the domains in proportion to their registers, with at least one chain for
``clk_ctrl``, so that no chain mixes the clocks and no lockup latch is needed. Each domain is cut into vertical
stripes of equal register count, and each stripe is walked as a snake over an even number of columns, so that a
chain starts and ends near the south edge where the scan pins are. Within a stripe the registers of one clock
branch follow each other in that order, a branch being the clock gate in front of a register or, for an ungated
register, the quadrant of the tree that it lies in. The gates and the quadrants reach back to the pin on buffers of
their own, so a scan link between two branches shares no clock cell, gets no credit for clock reconvergence and
needed a hold cell nearly every time: such links took 8,061 of the 10,672 hold cells of release 1.2. With the
branches kept together, a stripe crosses from one branch to the next only a few times, 483 links over the 16
chains. Chains are assigned to the ``scan_in`` and ``scan_out`` pins from west to east.

The four flops of ``u_rst_core`` and ``u_rst_ctrl`` are left off the chains with their scan pins tied low, so
no chain starts or ends on a synchronizer. Every ``scan_in`` port gets a buffer, and every ``scan_out`` port keeps
the buffer that drove its tie in the RTL, now driven by the last register of its chain. The enable pins of all
scan flops and the test pin (``SCE``) of every ``sg13g2_slgcp_1`` go to ``scan_en`` through a tree of
``sg13g2_buf_4`` with at most eight loads a buffer.

``build/layout/scan_chains.txt`` lists each chain as a line ``chain INDEX CLOCK SCAN_IN SCAN_OUT LENGTH`` followed
by its registers from scan in to scan out, one a line.

=============================== ==================================
Figure                          Value
=============================== ==================================
scan registers                  42,486
``clk_core`` chains             15 of 2,796 or 2,797 registers
``clk_ctrl`` chain              1 of 536 registers
synchronizer flops left off     4
``scan_en`` buffers             6,077 in 5 levels
=============================== ==================================

Clock trees
-----------

Both clocks enter at the southwest corner and get the same structure. The core is divided into a four by four
grid of squares, and each sink goes to the tap at the centre of its own square. Each quadrant of the core has a
trunk of its own. It starts with an ``sg13g2_buf_16`` at the clock pin, which keeps the port's load small, and runs
along the south edge and then north to the centre of the quadrant, from where an H-tree branch runs to each of its
four taps. Trunks and branches are chains of ``sg13g2_inv_16`` at most 1,100 um apart, with an even number of
inverters on every wire, so that every tap is in phase with the pin. Tree cells that would fall on a macro are
moved to 12 um beside it. A tap with no sink of a clock is not built for that clock, nor is a quadrant without a tap.

The repeater and its spacing follow from the wire as sign-off extracts it, 0.44 ohm and 0.11 fF a micron at slow on
Metal2 to Metal5 with 80 ohm via stacks at the ends (``runs/clock.rst``). The extraction rules know one width, so a
wider wire has the resistance of a plain one, and the double-width rule that the trunks once carried was dropped.
The stage delay t(L) fits t0 + a L + b L^2, and its delay per length is least at L = sqrt(t0 / b).

================================ ========== ========== =============
Repeater at slow                 Best stage Stage      Delay per mm
================================ ========== ========== =============
``sg13g2_buf_16``, 700 um apart  0.70 mm    0.164 ns   0.234 ns
``sg13g2_buf_16``                2.00 mm    0.349 ns   0.175 ns
``sg13g2_inv_16``                1.13 mm    0.159 ns   0.140 ns
================================ ========== ========== =============

A buffer is two inverter stages, so the inverter chain is the fastest of the approved cells per millimetre. The
nets of the tree above the leaf clusters are routed on Metal4 and Metal5, whose long runs need the fewest vias.

Every tap drives exactly eight sub-taps (``sg13g2_buf_16``), each at the centre of an equal share of the tap's
sinks, and below every sub-tap lie exactly two levels: at most seven middle buffers (``sg13g2_buf_16``) and leaf
clusters (``sg13g2_buf_8``) of at most eight sinks each, because the Liberty's fanout limit of 8 binds clock nets
too. The sinks are cut into groups by halving, and a cut goes into the widest gap along either axis where both
sides still fit, so that no group spans the rows of capture flops on both sides of a macro. The depth below a tap
is therefore the same everywhere and does not depend on how many registers or clock gates fall into its square. The
script builds these levels itself. The tree builder, run on the sub-tap nets, put a root buffer of its own behind
each sub-tap and left up to 52 loads on a net, so that every sub-tap needed a split stage.

The 56 clock gates of ``clk_core`` are not copied, so the routed netlist keeps the synthesized gates and the
direct equivalence check pairs them. Twenty are the writers' (``u_ch*.u_writer``), and 36 load the landing
entries of the pairing units (16), the entry data of the luma stores (16) and the broadcast regions' data (4).
Each gate sits at the centre of its registers, which spread over up to 1,600 by 1,900 um, and drives one
``sg13g2_buf_16`` and eight gated sub-taps with the same two levels below. A gated sub-tap more than 550 um from
its gate is reached through a pair of trunk inverters. A gated branch often lies on both sides of a row of
macros, so its registers are first parted by the macro rows and each part gets its share of the eight sub-taps;
a sub-tap whose wires ran round a macro came out 0.3 ns late. A part can hold more clusters of registers than
sub-taps, and a sub-tap that serves two clusters about 1,000 um apart came out 0.2 ns after every other
(``ivtc-flow-39``, the entry registers of the channel 3 luma store). Where the parting by macro rows leaves a group
wider than 600 um (width plus height), the registers are cut without it if that makes the widest group narrower.
The legalizer can put a gate or its drive buffer
hundreds of microns from the point that they share when that point lies in a full row beside a macro, so after
placement the one of the pair farther from its feed is put back beside the other.

The gates are fed by trunks of their own from the pin. A feed ends at the centre of its gates and reaches each
over a bare wire, so the gates are cut into as many groups as keep every gate within 150 um of its feed's end:
eleven groups of up to eight. The pin then drives the four quadrant trunks and eleven feeds, more than the
Liberty's fanout limit of 8, so the tree stage parts these fifteen loads behind two ``sg13g2_buf_8`` at the pin.
That stage adds about 0.18 ns to every path at the slow corner. With the gated sub-taps setting the trim target
(2.70 ns on the stage's estimate, against 2.52 ns with 20 gates), the budget is as follows.

=================================================== ========================== ==========================
Clock gates and their cost, slow corner              release 1.2 (20 gates)     release 1.3 (56 gates)
=================================================== ========================== ==========================
feeds and loads at the pin                           3 feeds, 7 loads           11 feeds, 15 loads behind
                                                                                two split buffers
split stage                                          none                       about 0.18 ns on every path
trim target on the tree stage's estimate             2.524 ns                   2.703 ns
insertion at the latest sink (``check-clocks``)      2.462 ns                   2.826 ns
skew over every sink, macros included                0.475 ns                   0.597 ns
=================================================== ========================== ==========================

Every sub-tap is then trimmed. Each sub-tap whose mean register arrival lies more than 0.08 ns before the latest
sub-tap of ``clk_core`` gets ``sg13g2_buf_2`` stages (about 0.11 ns each at the slow corner) ahead of it. The
``clk_ctrl`` sub-taps are brought to the same target, so that the two trees meet at their registers and the paths
between the two clocks keep their hold margin. Any clock net left with more than eight loads, the pin's among
them, is parted behind split buffers before the trim, and the stage stops with an error where one split level
would not do.

The macro clock pins are taken off the tree before it is built. Each then joins the sub-tap above most of its
capture flops, which lie two levels below, and every sub-tap keeps a free load for it. The routed leads come out up
to 0.12 ns off the tree stage's estimate either way, so the ECO reads every lead on the extraction and holds it in a
band of 0.17 to 0.32 ns around 0.215 ns. At 7.5 ns the read data have 0.205 ns besides the lead, which sets the
lower end, and the skew bar leaves the registers 0.25 ns, which sets the upper end (Plan, Clock skew). A macro whose
lead exceeds 0.32 ns gets an ``sg13g2_buf_8`` of its own at its clock pin, which takes 0.155 to 0.165 ns off the
lead, unless that would leave its earliest capture flop less than 0.08 ns behind the macro, since the read path
binds at that flop. A macro with such a buffer whose lead is under 0.15 ns, the lower end of the band of
``check-clocks``, loses it, because taking the buffer out adds up to 0.2 ns. The buffer is shorter than the band is
wide, so a lead that it moves lies within the band. Any other macro whose lead lies outside the band moves to the
net above its capture flops whose lead comes nearest 0.215 ns, never to a net behind an inverter or a trim buffer.
The capture flops are found through any buffers that placement put on the read data.

The insertion follows from the way to the farthest sub-taps and the three levels below them. On the release 1.2
netlist the latest were gated sub-taps at the east end of the writers' registers, which lay about 0.15 ns behind the
northeast taps on the tree stage's estimate, so the trim padded every other sub-tap to them. In release 1.3 the
latest are the entry gates of the channel 3 luma store, whose registers lie on both sides of that channel's
prefetch macros. The trunk reaches the
northeast taps at about 1.25 ns at the slow corner, and a sub-tap with its two levels adds about 0.36 ns. Taps in
different quadrants share no clock path but the port, so a path between quadrants gets no credit for clock
reconvergence.

=================================================== ========== ========== ==========
Figure, routed ``clk_core`` (``ivtc-flow-25``)      slow       typ        fast
=================================================== ========== ========== ==========
insertion at the latest sink                        2.462 ns   1.635 ns   1.182 ns
skew over every sink                                0.475 ns   0.257 ns   0.184 ns
lead of the macros over their capture flops         0.174 to   within     within
                                                    0.324 ns   0 to 0.35  0 to 0.35
=================================================== ========== ========== ==========

After the tree, the SDC is read again, the clocks are propagated and setup and hold are repaired. Each stage's
hold margin follows from the difference between its own view and the final extraction on the release 1.2 layout
(``runs/power.rst``, Hold cells). The tree stage repairs only endpoints that miss hold (margin 0), because its
placement estimate is off by up to 0.32 ns and the later stages repair again. The route stage keeps 0.05 ns, the
99th percentile of its difference, and the ECO 0.05 ns on the extraction, three times the 0.017 ns that it read
too well on the first extracted layout. Every repair runs with ``-hold_missed_only``, since the router's repair
otherwise pads endpoints that already meet the margin (3,607 cells at the ECO of release 1.2, which sign-off did
not need).

Routing
-------

Signals route on Metal2 to Metal5. Metal1 carries the rails and the cell pins, and TopMetal1 the supply straps.
The global router keeps back 0.3 of Metal2 and Metal3 and 0.05 of Metal4 and Metal5. Larger shares, which spare
the detailed router on Metal2, left up to 1,761 tracks of overflow in the gap between the prefetch columns and in
the port strip (``runs/closure.rst``); at these shares one track remains and the detailed route takes 13 s. After the global route the design is repaired
again in an incremental session, and antenna violations are repaired with ``sg13g2_antennanp`` diodes at a ratio
margin of 30%. The rows are then filled with ``sg13g2_fill_8`` to ``sg13g2_fill_1`` before the detailed route.
Decap cells are not used, because they break rule M1.b.

The extraction rules are nominal, and sign-off times the slow corner with 1.12 times their capacitance. Every
``repair_design`` after the global route, at the route and in the ECO, therefore keeps 15% of each capacitance
limit in hand. Without the margin a read-data net of 278 fF from a capture flop of ``u_ch0.u_pair.u_sram_a``
to a gate 1,100 um away met its limit of 300 fF in the flow and read 312 fF at sign-off. The capture flops are
fixed at the macro pins, and a repair puts the buffer next to the flop.

The layout stages estimate wires with the platform's layer resistances, which they also write into their
databases, so no extraction is made from a saved database. ``flow/extract.tcl`` reads the routed DEF afresh with
the LEFs in its own session, extracts with the kit's rules, and writes one SPEF a corner with 1.12, 1 and 0.88
times the nominal capacitance, which reproduces sign-off's SPEF (``runs/parasitics.rst``). The ECO starts from the
routed database with those SPEFs, reads the constraints after them, so that the port budgets count from a
register chosen on extracted clock nets, sets the macro clock leads, removes the fillers, and repairs capacitance,
setup and hold (margin 0.05 ns) inside an incremental global route. It then destroys the wires of every net on a
new or resized cell and of every clock net that lost or gained a macro, routes them again, fills the rows and
writes ``eco.def``. The clock nets that the ECO changes keep its estimates until they are extracted, and on one
layout the extraction read a hold path between two sub-taps that had each lost a trim 0.065 ns worse than the ECO
had. The hold ECO (``flow/eco_hold.tcl``) therefore reads the extraction of ``eco.def``. On each path that has less
than 0.05 ns of setup slack there, every buffer or inverter is tried at four times its drive and kept where its
endpoint gains more than 0.01 ns, because the ECO's setup repair weighs area against slack and left two
``sg13g2_inv_4`` driving 0.36 and 0.50 pF on the way to ``scan_out[3]`` (``ivtc-flow-40``). The stage then repairs
the endpoints that still miss hold with a margin of 0.03 ns, routes the nets of its new and resized cells again and
writes ``final.def``.
``make eco`` runs both. ``make timing-final``, ``make check-clocks`` and the hand-off views read the extraction of
that DEF.

The GDS is merged by KLayout from ``final.def``, the technology, cell and macro LEF and the kit's cell and macro
GDS. The platform's map file puts pin shapes on datatype 2 and pin names on datatype 25 of each metal, which the
kit's decks read. The block draws nothing on TopMetal2.

Checks
------

Each check is a short script that prints its figures and exits 1 on a miss. Each is seen to fail on a bad
input in ``tests/cases``, by a make target with the suffix ``-bad`` that expects the failure.

================= ========================= ============================================= ==========================
Target            Script                    Measures                                      Bad input
================= ========================= ============================================= ==========================
``check-clocks``  ``check_clocks.tcl``      insertion (at most 2.85 ns) and skew (at most ``clock_chain.def``: half
                                            0.57 ns) over every ``clk_core`` register and of the registers behind 24
                                            macro clock pin, at the slow, typical and     buffers
                                            fast corner, judged at the release bars and
                                            printed beside the specification's limits of
                                            3.0 and 0.6 ns, and the lead of each macro
                                            over its capture flops (0.15 to 0.32 ns at
                                            slow, 0 to 0.35 ns at the others)
``check-util``    ``check_utilization.tcl`` cells and macros over the core, synthesized   ``util_dense.def``: a
                                            (at most 62.5%) and routed without fillers    core at 94%
                                            (at most 70%)
``check-tm2``     ``check_tm2.py``          shapes on TopMetal2 (none), and TM2.bR        ``tm2_lines.gds``: two
                                            spacing (5 um between lines over 5 um wide    wide lines 3 um apart
                                            running side by side over 50 um)
``fourstate``     ``fourstate_tb.sv``       no control output unknown after reset, over   ``fourstate_unreset.sv``:
                                            reset and three fields of 256 by 8 pixels,    ``csr_bvalid`` from a
                                            in four states                                register without reset
``scan-shift``    ``scan_shift_tb.sv``      a pattern shifted through every chain of      ``scan_cut.sed``: chain 3
                                            ``scan.v`` appears at its ``scan_out`` after  cut off its port
                                            exactly its length
================= ========================= ============================================= ==========================

Insertion is the latest late arrival at a sink, with the 5% derate. Skew is the spread of the late arrivals
over the sinks, the macro pins included. The clock check extracts the routed wires, or estimates them from the
placement where the DEF holds none. It uses the one set of extraction rules at every corner.

The four-state testbench has a frame-store responder that answers every burst in order and a line requester of
its own. The scan shift runs the stitched netlist with cell models written from the slow Liberty, a model of
the clock gate (which the Liberty's state table leaves out) and the kit's SRAM model, and holds the resets
released during the shift.
