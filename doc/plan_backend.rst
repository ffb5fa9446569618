Back end
========

The placed design is taken to a routed DEF and a GDS in five stages. Each stage reads the database of the stage
before it from ``build/layout`` and writes its own database and DEF there. The make targets are named after the
stages, and a stage runs again only when the content of one of its inputs has changed (``tools/`` names the
tools that run them).

======== ==================== ================ ======================================================
Stage    Script               Reads            Writes
======== ==================== ================ ======================================================
scan     ``flow/scan.tcl``    ``place.odb``    ``scan.odb``, ``scan.def``, ``scan.v``, ``scan_chains.txt``
cts      ``flow/cts.tcl``     ``scan.odb``     ``cts.odb``, ``cts.def``
route    ``flow/route.tcl``   ``cts.odb``      ``route.odb``, ``final.def``
eco      ``flow/eco.tcl``     ``route.odb``    ``eco.odb``, ``final.def``
gds      ``flow/gds.py``      ``final.def``    ``ivtc.gds``
======== ==================== ================ ======================================================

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
chain starts and ends near the south edge where the scan pins are. Chains are assigned to the ``scan_in`` and
``scan_out`` pins from west to east.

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
trunk of its own. It starts with an ``sg13g2_buf_16`` at the clock pin and runs along the south edge and then
north to the centre of the quadrant, with an ``sg13g2_buf_16`` at most 700 um apart, and the buffer at the
quadrant's centre drives the four tap buffers of its squares. Tree buffers that would fall on a macro are moved to
12 um beside it. The trunk nets carry the rule ``clock_trunk`` of double width and double spacing, and the router lays
them on Metal4 and Metal5. Sign-off's extraction gives a trunk the resistance of a plain wire, about 0.6 ohm a
micron, whatever its width. Stages of 1,800 um were then mostly wire, which no corner scales and the tree stage's
estimate does not see, and the northeast quadrant arrived 0.30 ns after the southwest at sign-off
(``runs/parasitics.rst``). Stages of 700 um are mostly buffer delay, which the trim balances at every corner. A tap
with no sink of a clock is not built for that clock, nor is a quadrant without a tap.

The trunks are not balanced against each other, because the trim below evens out the taps. The squares of the
southwest quadrant hold most of the clock gates (the writer gates ``u_ch*.u_writer``), and their registers lie
behind a gate and the tree of the gate, about 0.4 ns later than those of a tap without gates. That quadrant
lies next to the pins and has the shortest trunk, which makes up for the gates.

=========== ============ ===============================================
Quadrant    Trunk        ``sg13g2_buf_16`` from the pin to a tap input
=========== ============ ===============================================
southwest   1,490 um     3
northwest   2,700 um     4
southeast   3,330 um     5
northeast   4,540 um     7
=========== ============ ===============================================

Below the taps the tree builder makes the leaf levels in clusters of at most eight sinks, because the
Liberty's fanout limit of 8 binds clock nets too. It builds with ``sg13g2_buf_2`` to ``sg13g2_buf_16``, since
``sg13g2_buf_1`` is off the list, and with no inverters. A clock gate whose registers lie in several squares is
copied once for each square, and the trees behind the gates are built first, so that the tap trees see the
delay behind each gate.

The tree builder leaves the clock gates of a tap on the tap net beside its own top buffers, so a tap net can end
with more than eight loads (15 and 17 were seen on taps with gates). After the tree, every net from the clock
ports through buffers and clock gates is searched. The loads of a net with more than eight are sorted along the
longer side of their spread and cut into equal groups of at most eight, each behind an ``sg13g2_buf_8`` at the
centre of its group. Every load of that net then passes one more stage, and the trim below evens out the taps. A
macro clock pin joins only a net with fewer than eight loads, and the stage stops with an error if any clock net
still drives more than eight after the repairs.

The taps are then trimmed. Each tap whose mean register arrival lies more than 0.08 ns before the latest tap
gets ``sg13g2_buf_2`` stages (about 0.11 ns each at the slow corner) ahead of its tap buffer. The target is the
latest tap of both clocks before trimming, so the two trees meet at their registers and the paths between
``clk_core`` and ``clk_ctrl`` keep their hold margin.

The macro clock pins are taken off the tree before it is built. Each is then joined to the clock net above its
capture flops whose lead over their mean arrival comes nearest to 0.25 ns, estimated at the driver of the net. On
sign-off's extraction the routed leads came within 0.12 ns of that estimate either way, 0.01 ns shorter on the
mean. The ECO therefore reads every lead on the extraction and moves a macro whose lead lies outside 0.17 to
0.33 ns to the candidate net whose lead, with the wire to the clock pin as it stands, comes nearest 0.25 ns. A macro
whose net leads by over 0.35 ns at the tree stage gets one ``sg13g2_buf_2`` at its clock pin. The capture flops
are found through any buffers that placement put on the read data.

The insertion follows from the latest tap before trimming: the northeast trunk of seven stages reaches its taps at
about 1.5 ns at the slow corner, and a tap adds about 1.2 ns below its input. The trim then leaves the tap means
within 0.1 ns of each other. Taps in different quadrants share no clock path but the port, so a path between
quadrants gets no credit for clock reconvergence.

=================================================== ========== ========== ==========
Figure, routed ``clk_core`` (``ivtc-flow-15``)      slow       typ        fast
=================================================== ========== ========== ==========
insertion at the latest sink                        2.841 ns   1.900 ns   1.343 ns
skew over every sink                                0.520 ns   0.363 ns   0.280 ns
lead of the macros over their capture flops         0.185 to   0.115 to   within
                                                    0.326 ns   0.230 ns   0 to 0.35
=================================================== ========== ========== ==========

After the tree, the SDC is read again, the clocks are propagated and setup and hold are repaired. The hold
margin is 0.1 ns at the tree and after the global route, as paths into the SRAMs need at this kit, and 0.05 ns
in the ECO on extracted wires.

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
writes ``final.def``. ``make timing-final``, ``make check-clocks`` and the hand-off views read the extraction of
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
``check-clocks``  ``check_clocks.tcl``      insertion (at most 3.0 ns) and skew (at most  ``clock_chain.def``: half
                                            0.6 ns) over every ``clk_core`` register and  of the registers behind 24
                                            macro clock pin, at the slow, typical and     buffers
                                            fast corner, and the lead of each macro over
                                            its capture flops (0.15 to 0.35 ns at slow,
                                            0 to 0.35 ns at the others)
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
