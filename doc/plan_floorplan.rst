Floorplan
=========

The block is one flat level in a 3:2 outline, long side east-west. The twelve macros form a band of three columns
and four rows along the north edge, below a strip for the frame-store port logic. The zone trackers, votes and slip
synchronizers of the four channels fill the southern part of the core, with the register file, the scan ports and
the clock entry along the south edge. The scripts are ``flow/floorplan.tcl``, ``flow/macros.tcl``,
``flow/pins.tcl``, ``flow/pdn.tcl`` and ``flow/place.tcl``, with their settings in ``flow/settings.tcl``. They find
macros and ports by query, so the floorplan follows a new netlist without edits. The commands that run them are in
``tools/``.

Outline
-------

Utilization is the cell area of the synthesized netlist, scan flops included, plus the macro area, over the core
area. The outline was fixed at RTL freeze (commit 2a55ef9 holds the frozen RTL) from the synthesized netlist of that
RTL at ``ZONES`` = 4. The die, not the core, is the 3:2 rectangle: its height follows from the core area for 62%,
the core margin and a width of 1.5 times the height, and the core is then rounded up to whole rows of 3.78 um and
whole sites of 0.48 um. The cell area is measured on the netlist from the cells' LEF outlines, which comes within
0.03% of the Liberty area in the synthesis summary. ``flow/settings.tcl`` holds the outline as 642 rows of 7,639
sites, and ``flow/floorplan.tcl`` stops on a netlist that would need more than 62.5% of it, the half point over
62% that the floorplan and utilization checks allow.

====================================== ====================================================================
Quantity                               Value (frozen RTL, ``ZONES`` 4)
====================================== ====================================================================
cells in the netlist                   141,453
cell area                              3,715,354 um2
macro area                             12 x 784.48 x 191.34 um = 1,801,229 um2
core area for 62%                      (3,715,354 + 1,801,229) / 0.62 = 8,897,715 um2
die height H                           (1.5 H - 60.48) (H - 60.48) = 8,897,715 um2, so H = 2,486.0 um
core height                            2,486.0 - 60.48 = 2,425.5 um, so 642 rows, 2,426.76 um
core width                             8,897,715 / 2,426.76 = 3,666.5 um, so 7,639 sites, 3,666.72 um
utilization                            62.00% (61.996%)
core margin                            30.24 um on each side (63 sites, 8 rows)
die                                    3,727.20 x 2,487.24 um, 9,270,441 um2, aspect ratio 1.4985
====================================== ====================================================================

The one RTL change after the freeze (``doc/plan.rst``) gives 141,284 cells and 3,714,783 um2, 61.99% of this core.

The specification's limits bound the die to 9,280,000 um2 and its aspect ratio to 1.495 to 1.505. The first outline
of the frozen RTL made the core 3:2 (645 rows of 7,604 sites) and gave a die of 3,710.40 x 2,498.58 um, whose
aspect ratio of 1.485 missed that range.

The margin holds the supply ring, whose outer edge lies 16.5 um outside the core, and keeps the core more than the
20 um inside the die that the kit's ring wants.

Macro band
----------

Each row holds one channel, channel 0 at the top. The west column holds the line stores (macro 0, ``u_luma``),
the centre column prefetch A (``u_sram_a``) and the east column prefetch B (``u_sram_b``). The macro pins lie on
one long edge, the south edge in R0. Rows 1 and 3 are mirrored (MX), so their pins face north.

========================= =========== ================ ====================================================
Band element, north first Orientation Height (um)      Content
========================= =========== ================ ====================================================
port strip                            141.30           ``fs_`` registers, R-channel buffer, broadcast
row 1, channel 0          MX          191.34           pins face the strip
back to back                          20.34            halos only, no rows
row 2, channel 1          R0          191.34           pins face the channel
pin channel                           243.36           capture, landing and address logic of rows 2 and 3
row 3, channel 2          MX          191.34           pins face the channel
back to back                          20.34            halos only, no rows
row 4, channel 3          R0          191.34           pins face the logic below
========================= =========== ================ ====================================================

The band is 1,190.70 um tall. The strip, the back-to-back gap and the channel are set as 140, 20 and 240 um, and
each row is snapped down to the placement rows, which makes them slightly larger. The channel was first 190 um. It
was the most congested region of the placements, and at 240 um its global-route overflow fell to a twentieth on the
present netlist (``runs/place.rst``). The four column gaps are equal, (core width - 3 x 784.48) / 4, snapped to the
site grid, which is 328.32 um on this outline. They carry the read-data bus and the north-south routing, since the
macros block Metal1 to Metal4. Every macro origin is on the site and row grid, and so on the 5 nm manufacturing
grid.

Each macro has a 10 um halo on every side. The placement rows within it are removed, so no cell can be placed there.
The 768 capture flops (``rdata`` of every ``sram_512x64``) are fixed before global placement in the two rows just
outside the halo under their ``A_DOUT`` pins, even bits in the nearer row. The pins are 11.24 um apart and the flop
is 16.8 um wide, which is why two rows are needed. Landing and address logic is placed freely.

Pins
----

All signal pins are 0.2 um wide and 1 um long, on a routing track of their layer. Each group is spread evenly over
its stretch of the edge, in name order with bits in ascending order.

============================================ ======= ====================================================== ========
Ports                                        Edge    Stretch                                                Layer
============================================ ======= ====================================================== ========
``fs_`` (662)                                north   the core's width less 20 um at each end                Metal2
``vin_`` of channel c (24)                   west    the height of that channel's macro row                 Metal3
``vout_`` of channel c (26)                  east    the height of that channel's macro row                 Metal3
``clk_core``, ``clk_ctrl``, ``rst_core_n``,  south   120 um from 20 um east of the core's southwest corner   Metal2
``rst_ctrl_n``
``csr_`` (106)                               south   from there to the middle of the edge                   Metal2
``scan_`` (33)                               south   from the middle to 20 um short of the core's east end  Metal2
============================================ ======= ====================================================== ========

A per-channel port is bit c of a 4-bit vector or bits 20c+19 to 20c of a pixel vector, as ``doc/interface.rst``
defines them. The ``fs_`` order by name puts the read data west of the middle and the write data to the east. An
order with the handshake pins in the middle of their buses was tried and raised the global-route overflow
(``runs/place.rst``).

Power grid
----------

The supplies are VDD and VSS. The cells' ``VDD`` and ``VSS`` and the macros' ``VDD!``, ``VDDARRAY!`` and ``VSS!``
are joined to them. The grid ends on TopMetal1, whose straps are the block's supply pins, and nothing is drawn on
TopMetal2.

========================= ========= ========= ========================= =============================================
Layer                     Direction Width     Pitch                     Role
========================= ========= ========= ========================= =============================================
Metal1                    east-west 0.44 um   one rail a row            followpin rails, cut at the macro halos
Metal5 ring, TopMetal1    ring      5 um      2 um apart, 4.5 um        ring around the core
ring                                          outside the core
Metal5                    east-west 2 um      30 um a pair, over each   macro grid, crosses the macros' Metal4 supply
                                              macro only                pins
TopMetal1                 north     3 um      75.6 um a pair, first     core straps and block pins, over the macros
                          south               13.6 um into the core     too
========================= ========= ========= ========================= =============================================

The rails join the TopMetal1 straps through stacked vias, and over each macro the Metal5 straps join the Metal4
pins below and the TopMetal1 straps above. The core has no Metal5 straps. They would run parallel to the rails,
and the grid generator then either leaves the rails beside them unconnected in the column gaps or joins each rail to
the strap above it through every layer along its whole length. ``check_power_grid`` finds both nets connected.
Static drop is judged at sign-off.

Placement
---------

Placement reads the synthesized netlist's constraints (``build/synth/ivtc.sdc``, or ``flow/ivtc_func.sdc``), with
their uncertainties and 5% derates, and the slow-corner Liberty of the cells and of the macro
(``slow_1p08V_125C``). The repairs use the approved cell list (``build/cells/dont_use.txt``).

======================================= ============================================================================
Step                                    Setting
======================================= ============================================================================
capture flops                           fixed at the macro pins, as above
port buffers                            an ``sg13g2_buf_4`` on every switching input and output port
global placement                        timing-driven, target density 0.70
repair                                  ``repair_design`` for slew, capacitance and fanout
detailed placement                      legalization in the remaining rows
routing layers                          signals Metal2 to Metal5 (cells' pins on Metal1), capacity cut by 0.3 for the
                                        global route that measures congestion
======================================= ============================================================================

Every port that switches must meet a buffer and nothing else inside the block, because sign-off requires a buffer
at each such port. The repairs buffer only the port nets that break a limit, which left 112 ports (most of
``csr_``, ``vout_data`` and a few ``fs_`` handshake pins) on logic or on a register. The port buffers are
therefore inserted before global placement, which places them with the rest, and later repairs may resize them
but keep them. Clock inputs and constant ports get none. The ``fs_`` port registers stay in the port strip behind
their buffers. The scan stage buffers ``scan_in`` and ``scan_en`` itself, and each ``scan_out`` keeps the buffer
of its tie.

The flow saves a database and a DEF after each of the floorplan, macros, pins, grid and placement steps under
``build/layout/``. A step runs again only when the content of its script, its part of the settings, its inputs or
the step before it has changed.

Placed figures
--------------

Run ``ivtc-flow-15`` placed the frozen netlist on the present outline. Timing is at the slow corner with placement
wire estimates and ideal clocks, before any timing repair, and the global route is the placement stage's trial one
(every layer keeps back 0.3 of its tracks).

=========================== ==================================================================================
Figure                      Value
=========================== ==================================================================================
placed cells                172,701 (3,960,285 um2), after the port buffers and ``repair_design``
WNS, TNS on ``clk_core``    -0.880 ns, -16.145 ns (21 endpoints)
WNS, TNS on ``clk_ctrl``    +3.022 ns, 0
WNS at global route         +0.603 ns on ``clk_core``, +3.810 ns on ``clk_ctrl``
global-route overflow       97 tracks on 96 gcell edges of the adjusted capacity, all with free tracks
=========================== ==================================================================================

======================= ========== ========= ==========
Region                  Free um2   Density   Overflow
======================= ========== ========= ==========
port strip              518,108    52.3%     58
pin channel             892,333    54.1%     8
west gap                344,539    34.7%     0
west-centre gap         344,371    60.4%     0
centre-east gap         344,875    62.5%     20
east gap                344,371    15.9%     4
south logic             4,532,286  60.5%     4
======================= ========== ========= ==========

The density is the cell area placed in a region over its area less the macros. The overflow counts the tracks by
which the gcells of the region exceed their adjusted capacity at this trial route. The routing stage keeps back
less of Metal2 to Metal5 and ends with one track of overflow (``runs/closure.rst``).

Checks
------

``flow/check_floorplan.tcl`` reads a placed DEF and the synthesized netlist and fails on any of these:

* utilization off 62% by more than 0.5 points, a die aspect ratio outside 1.495 to 1.505, or a die over 9,280,000 um2
* a core margin under 20 um
* other than twelve macros, or a macro out of its column, row or orientation, off the manufacturing grid, outside
  the core, overlapping another or not fixed
* a port strip outside 130 to 170 um or a pin channel outside 230 to 270 um
* a cell or a placement row within the halo of a macro
* a signal pin off its edge, off its channel's row height or off Metal1 to Metal5, or a clock or reset pin more than
  300 um from the core's southwest corner
* settings that differ from these targets, a signal layer above Metal5, supply shapes on TopMetal2, or supply pins
  other than on TopMetal1

The scan chains are not checked yet. ``make check-floorplan-turned`` turns prefetch A of channel 1 to MX and
requires the check to fail on it.
