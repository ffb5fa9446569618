Integration
===========

``ivtc`` is delivered as one flat hard macro in IHP SG13G2: a die of 3,727.20 x 2,487.24 um with twelve SRAM macros
along its north edge, signal pins on Metal2 and Metal3 at the die edges, supply pins on TopMetal1 and nothing drawn
on TopMetal2. The chip places it, routes over it on TopMetal2, feeds its supply from TopMetal2 and times it with
its Liberty models. This page gives what that takes without the RTL. The views in ``views/`` are those of the layout
``ivtc-flow-38``, built from the RTL that mends the faults found after release 1.4 and not yet signed off. The
views of release 1.4 are those of commit 93aaa53, the layout ``ivtc-flow-36`` and its views ``handoff-5``. The
section Speed grades gives the figures of both layouts. The other sections give the figures of release 1.3, the layout ``ivtc-flow-32`` and its views
``handoff-4``, unless a figure names another run (see Runs at the end); they were not measured again on release 1.4.
Release 1.3 adds 36 clock gates, 56 in all, reworks the hold repair and rebuilds the clock tree.
Release 1.2 changed only the testbench and the sign-off configuration, and its run ``signoff-9`` rebuilt the
release 1.1 layout (``ivtc-flow-25``, ``handoff-3``) byte for byte with the same figures, so the tables give these
once, as release 1.1 and 1.2. Some tables also give the figures of release 1.0 (``ivtc-flow-18``) or of the
previous outline (3,710.40 x 2,498.58 um) for comparison.

Views
-----

``make handoff`` writes the views of the routed block into ``build/handoff``, and ``make views`` copies the abstract,
the three timing models and the four constraint sets into ``views/``, where they are committed. The abstract and the
timing models say so in their first line. The abstract and timing models in ``views/`` are those of ``handoff-4``.

====================== ============================================================== ===========================
View                   Contents                                                       In ``views/``
====================== ============================================================== ===========================
``ivtc.lef``           abstract: outline, pins, obstructions                          yes
``ivtc_slow.lib``      timing model, slow corner (1.08 V, 125 C)                      yes
``ivtc_typ.lib``       timing model, typical corner (1.20 V, 25 C)                    yes
``ivtc_fast.lib``      timing model, fast corner (1.32 V, -40 C)                      yes
``ivtc.gds``           the layout with the kit's cells and the SRAM macros            no, built
``ivtc.v``             routed netlist, without fill, decap, tap and antenna cells     no, built
``ivtc_CORNER.spef``   parasitics of the routed nets, one file a corner               no, built
``ivtc_func_126.sdc``  functional constraints of the 126 MHz grade                    yes, from release 1.4
``ivtc_shift_126.sdc`` scan shift constraints of the 126 MHz grade                    yes, from release 1.4
``ivtc_func_133.sdc``  functional constraints of the 133.33 MHz grade                 yes, from release 1.4
``ivtc_shift_133.sdc`` scan shift constraints of the 133.33 MHz grade                 yes, from release 1.4
====================== ============================================================== ===========================

Speed grades
------------

One block serves two speed grades, 126 MHz and 133.33 MHz, the latter for a chip variant on DDR2-533 memory. The
layout is closed at the faster grade, so both grades use the same GDS, abstract, netlist and parasitics, and one
timing model for each corner. They differ only in their constraint sets.

==================================== ========================== ==========================
Figure                               126 MHz                    133.33 MHz
==================================== ========================== ==========================
functional constraints               ``ivtc_func_126.sdc``      ``ivtc_func_133.sdc``
scan shift constraints               ``ivtc_shift_126.sdc``     ``ivtc_shift_133.sdc``
``clk_core`` period                  7.936 ns                   7.5 ns
``clk_ctrl`` period                  15.872 ns                  15.0 ns
setup uncertainty, ``clk_core``      0.238 ns                   0.225 ns
setup uncertainty, ``clk_ctrl``      0.476 ns                   0.45 ns
setup uncertainty, core to control   0.626 ns                   0.600 ns
setup uncertainty, control to core   0.388 ns                   0.375 ns
reset wires bounded to               7.936 ns                   7.5 ns
==================================== ========================== ==========================

The hold uncertainty, the derates, the drivers and loads and the scan shift clocks are the same in both sets, and
so is every port budget of the Port timing section, in ns. The faster grade leaves the chip's paths to the pins the
same time and takes the difference from the block's side. The timing models contain no clock uncertainty, so the
chip applies that of its grade. The models also give ``clk_core`` a minimum period, which must not exceed 7.5 ns at
the slow corner for the faster grade. On the models of release 1.4 (``handoff-5``) it is 7.369 ns at slow,
4.533 ns at typ and 3.112 ns at fast (7.541, 4.567 and 2.946 ns on release 1.3, ``handoff-4``, which the faster
grade could not use).

Release 1.4 is closed at 7.5 ns and timed at both periods. The figures below come from sign-off's timing checks on
``ivtc-flow-36`` at each grade (``timing-133-1``, ``timing-126-1``), from ``make check-clocks`` on the same
layout, from sign-off's power check at 126 MHz (``power-2``) and from the release run of the 133.33 MHz grade
(``signoff-12``). The release run of the 126 MHz grade has not been made yet, so its static drop on this layout is
not measured.

==================================== ========================== ==========================
Figure, ``ivtc-flow-36``             126 MHz                    133.33 MHz
==================================== ========================== ==========================
setup slack at slow, functional      +0.558 ns                  +0.135 ns
hold slack at fast, both modes       +0.046 ns                  +0.046 ns
core insertion at slow, typ, fast    2.656, 1.854, 1.393 ns     the same
core skew at slow, typ, fast         0.477, 0.362, 0.318 ns     the same
final netlist instances              158,695                    the same
power on the workload, typ           197.4 mW (``power-2``)     208.9 mW (``signoff-12``)
static drop, ``VDD``                 not measured               0.144%, 1.72 mV (``signoff-12``)
static drop, ``VSS``                 not measured               0.124%, 1.49 mV (``signoff-12``)
==================================== ========================== ==========================

The layout of the mended RTL, ``ivtc-flow-38``, went through the whole sign-off at 126 MHz (``signoff-13``), which
passed every layout check, DRC and LVS among them, and failed on the RTL check and the mutant bar. At 133.33 MHz
sign-off's power, IR drop, clock and electrical checks were run on it alone (``partial-1``). Its core skew at slow is
within the specification's 0.6 ns but over the release bar of 0.57 ns.

==================================== ========================== ==========================
Figure, ``ivtc-flow-38``             126 MHz                    133.33 MHz
==================================== ========================== ==========================
setup slack at slow, functional      +0.559 ns                  +0.136 ns
hold slack, every corner             +0.033 ns                  +0.033 ns
core insertion at slow, typ, fast    2.754, 1.982, 1.505 ns     the same
core skew at slow, typ, fast         0.581, 0.485, 0.425 ns     the same
final netlist instances              169,349                    the same
power on the workload, typ           202.3 mW (``signoff-13``)  214.0 mW (``partial-1``)
static drop, ``VDD``                 0.149%, 1.78 mV            0.157%, 1.89 mV
static drop, ``VSS``                 0.109%, 1.31 mV            0.115%, 1.38 mV
==================================== ========================== ==========================

Placement and pins
------------------

The block is placed with its southwest corner, where the clock and reset pins are, next to the chip's clock
divider. The pins are 0.2 x 1.0 um rectangles on the routing grid of their layer, flush with the die edge. Their
exact positions are in the abstract.

=========== ========== ==================================================== ======= ========
Edge        Layer      Ports                                                Inputs  Outputs
=========== ========== ==================================================== ======= ========
north       Metal2     ``fs_*``, spread over the port strip above the SRAMs 272     390
west        Metal3     ``vin_*``, each channel at the height of its SRAM    96      0
                       row, channel 0 northmost
east        Metal3     ``vout_*``, placed as ``vin_*``                      8       92
south       Metal2     ``clk_core``, ``clk_ctrl``, ``rst_core_n``,          4       0
                       ``rst_ctrl_n``, in that order from the west,
                       between 20 and 140 um east of the core's west edge
south       Metal2     ``csr_*``, from there to the middle of the edge      65      41
south       Metal2     ``scan_*``, from the middle to the east end          17      16
=========== ========== ==================================================== ======= ========

On ``ivtc-flow-32``, as on ``ivtc-flow-25`` and ``ivtc-flow-18``, ``clk_core``, ``clk_ctrl``, ``rst_core_n`` and
``rst_ctrl_n`` lie at x = 65.28, 95.04, 125.28 and 155.04 um of the south edge.

The abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole die and names no TopMetal2 shape. The signal
pins are therefore reached from outside the die edge on their own layer. The pins keep the antenna areas of the
routed nets behind them, so the chip's router can repair antennas on the nets that it adds. ``make check-abstract``
checks the abstract against the routed DEF: its size, every pin with its layer and shape, each signal pin on the
edge of the table above, the clocks and resets west of every other south pin, the supply pins on TopMetal1 alone,
obstructions that cover the die on Metal1 to Metal5 and TopMetal1, and no TopMetal2. ``make check-abstract-bad``
adds a TopMetal2 obstruction to a copy of the abstract (``tests/cases/abstract_tm2.sed``), and the check fails on it.

Supply
------

======= ====== ============ ================================================================================
Pin     Use    Layer        Shapes
======= ====== ============ ================================================================================
``VDD`` power  TopMetal1    two 5 um ring sides and vertical straps 3 um wide, 75.6 um apart, over the core
``VSS`` ground TopMetal1    the same, inside the ``VDD`` ring and offset from the ``VDD`` straps
======= ====== ============ ================================================================================

The chip joins the straps from its own TopMetal2 grid through TopVia2, with no other layer over the block. On
``ivtc-flow-32``, as on ``ivtc-flow-25`` and ``ivtc-flow-18``, ``VDD`` has 48 straps and ``VSS`` 49, each
2,459.76 um long.

Over the block the chip's TopMetal2 must keep rule TM2.bR: two TopMetal2 lines that run side by side for more than
50 um, one of them wider than 5 um, must be at least 5 um apart. ``make check-tm2`` counts those markers in a GDS.

The static drop limit is 3% of the supply on each rail, from the chip's supply pins to the cells. The block's own
grid, fed at its TopMetal1 pins, uses the share below on the workload, so the chip may spend the rest on its grid
and bumps.

========================== ======================== =============================== =============================== ==============================
Figure                     Previous outline         Release 1.0                     Release 1.1 and 1.2             Release 1.3
========================== ======================== =============================== =============================== ==============================
static drop, ``VDD``       0.114% (``signoff-5``)   0.120%, 1.44 mV (``signoff-7``) 0.129%, 1.55 mV (``signoff-8``) 0.123%, 1.47 mV (``signoff-11``)
static drop, ``VSS``       0.118% (``signoff-5``)   0.125%, 1.50 mV (``signoff-7``) 0.099%, 1.19 mV (``signoff-8``) 0.103%, 1.24 mV (``signoff-11``)
power on the workload, typ 253.8 mW (``signoff-5``) 254.6 mW (``signoff-7``)        259.4 mW (``signoff-8``)        198.5 mW (``power-1``)
========================== ======================== =============================== =============================== ==============================

The power of release 1.3 was first read by sign-off's power check alone on ``ivtc-flow-32`` (``power-1``), and its
release run gave the same 198.5 mW. Its static drop was measured by the sign-off command of that release run
(``signoff-11``), on ``ivtc-flow-32`` as the run rebuilt it byte for byte.

Clocks
------

Both clocks enter at the southwest corner from the chip's clock divider. ``clk_core`` runs at 126 MHz (7.936 ns),
or at 133.33 MHz (7.5 ns) in the faster grade.
``clk_ctrl`` must be ``clk_core`` divided by 2, with its rising edges on rising edges of ``clk_core``, because the
paths between the two domains are timed as synchronous paths. The chip must deliver the two clocks to their pins at
most 0.15 ns apart, in both directions and at every corner. The block's constraints add these 0.15 ns to the setup
and hold uncertainty of every path between the clocks.

Each clock pin drives a tree of its own inside the block. ``clk_core`` reaches part of its registers through 56
clock gates (``sg13g2_slgcp_1``): 20 in the writers, 16 on the pairing units' landing entries, 16 on the luma
stores' entry data and 4 on the broadcast regions' data. The gates are fed from the pin through one split stage,
over eleven feeds of their own, and each gate drives its registers through an ``sg13g2_buf_16`` of its own.

The timing models give each pin's capacitance and its insertion delay, from the pin to the earliest and the latest
register or SRAM clock pin, as clock tree path arcs that the chip's tree builder and timer read. The chip's tree
treats each clock pin as a sink with that insertion delay, so that the block's registers, not its pins, are
balanced with the chip's own.

============ ====== =========== ======== ======== =========================== ========================== ==========================
Clock        Corner Capacitance Earliest Latest   Release 1.1 and 1.2         Release 1.0                Previous outline
============ ====== =========== ======== ======== =========================== ========================== ==========================
``clk_core`` slow   24.2 fF     1.957 ns 2.759 ns 122.1 fF, 1.568 to 2.209 ns 70.3 fF, 2.306 to 3.122 ns 70.1 fF, 1.657 to 2.508 ns
``clk_core`` typ    24.4 fF     1.341 ns 1.877 ns 128.9 fF, 1.101 to 1.475 ns 74.1 fF, 1.502 to 2.053 ns 74.0 fF, 1.118 to 1.750 ns
``clk_core`` fast   24.9 fF     0.961 ns 1.352 ns 137.0 fF, 0.811 to 1.080 ns 78.7 fF, 1.037 to 1.438 ns 78.6 fF, 0.804 to 1.317 ns
``clk_ctrl`` slow   20.1 fF     2.250 ns 2.682 ns 20.1 fF, 2.105 to 2.489 ns  19.6 fF, 2.461 to 2.843 ns 37.3 fF, 1.952 to 2.220 ns
``clk_ctrl`` typ    20.8 fF     1.458 ns 1.731 ns 20.8 fF, 1.374 to 1.603 ns  20.4 fF, 1.571 to 1.815 ns 39.0 fF, 1.263 to 1.464 ns
``clk_ctrl`` fast   21.7 fF     1.029 ns 1.215 ns 21.7 fF, 0.972 to 1.123 ns  21.3 fF, 1.094 to 1.260 ns 41.1 fF, 0.882 to 1.035 ns
============ ====== =========== ======== ======== =========================== ========================== ==========================

The pin capacitance and the earliest and latest insertion delay are those of ``handoff-4``, and the last three
columns give the same figures for release 1.1 and 1.2 (``handoff-3``), release 1.0 (``handoff-2``) and the
previous outline (``handoff-1``). The insertion delays contain the block's 5% derates and are read for a sharp edge
at the pin, at the first entry of each table. The ``clk_core`` pin now drives only the two ``sg13g2_buf_8`` of the
split stage, which drive the four trunks and the eleven feeds of the clock gates. On release 1.1 it drove seven
``sg13g2_buf_16`` (the four trunks and three feeds), so its capacitance has fallen to about a fifth. The insertion
meets the specification's 3.0 ns at every corner. With the constraints' input driver on the pin,
``make check-clocks`` reads the latest ``clk_core`` sink at 2.826 ns at slow, 1.916 ns at typ and 1.375 ns at
fast, and a skew of 0.597, 0.395 and 0.290 ns against its limit of 0.6 ns (``ivtc-flow-32``). On ``ivtc-flow-25``
the latest sink was at 2.462, 1.635 and 1.182 ns.

Resets
------

``rst_core_n`` and ``rst_ctrl_n`` are active low, asserted asynchronously, and released inside the block by a
two-stage synchronizer in their own domain, so the chip can drive them from any source and independently. Each
must stay asserted for at least 16 ``clk_core`` cycles (``rst_core_n``) or 8 ``clk_ctrl`` cycles (``rst_ctrl_n``),
with both clocks running. Their wires inside the block are bounded to one core period (7.936 ns at 126 MHz and
7.5 ns at 133.33 MHz), and no hold arc is given for them.

The frame store's interconnect must be reset with ``rst_core_n``, and the AXI4-Lite segment with ``rst_ctrl_n``.
A core reset drops every AXI4 valid and ready of the block, and a transfer that the interconnect still held would
otherwise complete against logic that no longer expects it. Likewise a control reset drops ``csr_bvalid`` and
``csr_rvalid``, and a manager that is not reset with it would wait for a response that never comes.

A core reset alone keeps the register file, and each channel loads its settings from it once after the release. A
control reset alone returns the register file to its reset values and leaves the channels running on the settings
they hold. To start with software's settings, release ``rst_ctrl_n``, write the registers, then release
``rst_core_n``, or set ``CTRL.APPLY`` afterwards.

Port timing
-----------

The block was closed to the budgets below, which are the same in ns at both speed grades. A budget is the time left
outside the block in the clock period, from the mean clock arrival at the block's registers, and every port with a
budget has a minimum delay of 0. The chip meets them when its paths to and from the pins fit the budget with its
clocks balanced to that mean arrival.

============================================== ========== ============= ============= =======================
Ports                                          Clock      ``func``      ``shift``     Direction
============================================== ========== ============= ============= =======================
``vin_*``, ``vout_frame_req``,                 clk_core   3.2 ns        10 ns         in
``vout_line_req``
``vout_valid``, ``vout_data``, ``vout_film``,  clk_core   3.2 ns        10 ns         out
``vout_blank``
``fs_*``                                       clk_core   4.4 ns        10 ns         in and out
``csr_*``                                      clk_ctrl   7.9 ns        10 ns         in and out
``scan_in``, ``scan_out``, ``scan_en``         clk_core   4.4 ns        10 ns         in and out
============================================== ========== ============= ============= =======================

In ``shift`` both clocks are 40 ns clocks of their own, the ``csr_*`` ports count against ``clk_ctrl``, and every
other port, the scan ports of chain 2 included, against ``clk_core``.

The timing models describe the functional mode and count from the clock edge at the block's pin, the block's own
insertion delay included. Setup and hold arcs are given at every input with a path to a register, and clock to
output arcs at every output driven from one. The table gives the largest setup and hold and the range of clock
to output at each interface in the models of ``handoff-4``, which agree with the layout within the check's limit.
A negative setup lets data reach the pin after the capturing edge there, because the block's insertion delay
clocks its registers later. Every largest setup is negative on release 1.3, and the largest holds are 0.36 to
0.79 ns larger at slow than on release 1.1, because the rebuilt tree clocks the registers later (latest insertion
2.759 ns against 2.209 ns at slow). At slow on release 1.1 the largest setup of ``vin_`` was 0.225 ns and of
``fs_`` 0.022 ns.

========= ====== ============= ============ ==============================
Interface Corner Largest setup Largest hold Clock to output, early to late
========= ====== ============= ============ ==============================
``vin_``  slow   -0.113 ns     1.959 ns
``vin_``  fast   -0.296 ns     0.952 ns
``vout_`` slow   -0.203 ns     2.047 ns     2.787 to 4.322 ns
``vout_`` fast   -0.299 ns     0.968 ns     1.332 to 1.857 ns
``fs_``   slow   -0.748 ns     2.081 ns     2.801 to 4.433 ns
``fs_``   fast   -0.494 ns     1.029 ns     1.287 to 2.047 ns
``csr_``  slow   -1.041 ns     2.111 ns     2.815 to 3.680 ns
``csr_``  fast   -0.525 ns     0.980 ns     1.257 to 1.603 ns
``scan_`` slow   -0.759 ns     1.931 ns     2.976 to 4.482 ns
``scan_`` fast   -0.447 ns     0.907 ns     1.344 to 1.984 ns
========= ====== ============= ============ ==============================

The port budgets count from the register whose clock arrives nearest the mean, 2.449 ns for ``clk_core`` and
2.524 ns for ``clk_ctrl`` at slow on the release 1.3 layout, and the port registers lie within 0.176 ns and
0.101 ns of it (sign-off's clock check on ``ivtc-flow-32``). On release 1.1 and 1.2 the means were 2.234 and
2.327 ns, within 0.147 and 0.098 ns (``signoff-8``), and on release 1.0 2.832 and 2.742 ns, within 0.291 ns
(``signoff-7``). On the previous outline the ``fs_`` input registers clocked late against that mean, and sign-off
read a hold miss of -0.090 ns at the fast corner on those inputs (``signoff-5``). On the release 1.3 layout
sign-off reads +0.018 ns of hold at fast on every endpoint, the ``fs_`` inputs included, against +0.078 ns on
release 1.1 (``signoff-8``) and +0.086 ns on release 1.0.

Inside the models:

* The block's 5% early and late derates are contained in every arc and must not be applied to the ``ivtc`` cell
  again. Clock uncertainty is not contained.
* Arcs count the chip's input slew and output load from their tables. The inputs carry no driver of the block's
  constraints.
* ``clk_ctrl`` is a clock pin of its own, and the ``csr_`` ports, ``rst_ctrl_n``, ``scan_in[2]`` and
  ``scan_out[2]`` have their arcs against it. The chip must still declare it as ``clk_core`` divided by 2. Paths
  between the two clocks inside the block are not in the models, and only ``clk_core`` carries a minimum period.
* Only the functional mode is modelled. ``scan_en`` is held at 0 and has no arc, and the scan ports have their
  functional arcs. Shift timing at the chip needs a flat analysis with ``ivtc.v``, the SPEF and the grade's
  shift constraints (``ivtc_shift_126.sdc`` or ``ivtc_shift_133.sdc``).
* The reset ports have a setup arc against their own clock and no hold arc.
* ``csr_awaddr[1:0]``, ``csr_araddr[1:0]`` and ``fs_rlast`` are read by nothing, and ``csr_bresp``, ``csr_rresp``,
  ``fs_awlen``, ``fs_awsize``, ``fs_awburst``, ``fs_arlen``, ``fs_arsize`` and ``fs_arburst`` are constant, so
  these ports have no arc.

Every constraint set sources the sign-off helper ``/opt/signoff/sdc.tcl`` for the port budgets against the mean
clock arrival, which the chip must provide or replace.

Frame store
-----------

The frame store port is an AXI4 manager on ``clk_core`` with 256-bit data (see the Interface document, section
Frame store manager). The interconnect must accept these request patterns and keep these orders:

* Every transfer on AW, W and AR is followed by at least one clock with its valid low, because each ready reaches
  only its own valid flop. W carries at most one beat in two clocks, AR at most one read in three.
* Writes are INCR bursts of four 32-byte beats to 128-byte aligned addresses, with their data beats in the order of
  their addresses. Reads are INCR bursts of two beats to 64-byte aligned addresses.
* ``fs_bready`` and ``fs_rready`` are 1 outside a core reset, because landing space for every read is reserved when
  it is issued.
* Responses with different IDs may return in any order. Responses with one ID must return in the order of their
  requests. ``fs_arid`` names the read client (3 x channel + buffer), and ``fs_awid`` the writing channel.
* Four channels move 126 of the 256 bits a clock at 1080i59.94 (see the Plan document, section Frame-store
  traffic). With all four channels writing at the standard's active pixel rate, a stall of W or of AW of up to 96
  clocks drops no burst (103 clocks at 7.5 ns). A DDR2 refresh with its precharge fits in that time. A longer stall
  can drop whole bursts of the field being written.

Video
-----

The sources on ``vin_`` must keep a line period of at least 1.9 x ``WIDTH`` clocks, a field blanking of at least
two line periods, and at most three valid pixels in any five clocks. The house formatter on ``vout_`` must keep its
line requests (``vout_line_req``) at least 1.9 x ``WIDTH`` clocks apart, with the ``WIDTH`` of the earlier request,
the first at least twice that after its frame pulse (``vout_frame_req``), at most 2 x ``HEIGHT`` of them a frame,
and its frame pulses at least three clocks apart. At 1080i59.94 and 1080p29.97 the standard's timing gives 3,733 and
3,737 clocks a line, against 3,648 needed at 1,920 pixels.

Film of 3:2 or 2:3:3:2 cadence follows a house up to 25% slower than the source by dropping its redundant fields,
and a frame is selected only while its first field is at most seven fields older than the newest complete one. A line keeps the ``WIDTH`` in force
when it is requested. A load that changes ``WIDTH``, ``HEIGHT`` or ``BASE`` invalidates every slot of the channel,
so its output is black until the fields written after the load can be shown.

With the request sampled in clock 0, the block sends the line's first pixel in clock 7 at the latest and the
``WIDTH`` pixels in consecutive clocks, which the formatter must take. The workload run at commit 703e392 measured 6
clocks.

Test
----

The block has 16 scan chains. Each starts at ``scan_in[i]`` and ends at ``scan_out[i]``, and none mixes the two
clock domains, so no lockup latch is needed between them. Chain 2 holds the ``clk_ctrl`` registers, and the 15
other chains share the ``clk_core`` registers within one register of each other. The four reset synchronizer flops
are on no chain.

=================== ================================ ================================== ================================== ==========================
Figure              Release 1.3 (``ivtc-flow-32``)   Release 1.1 and 1.2                Release 1.0 (``ivtc-flow-18``)     Previous outline
                                                     (``ivtc-flow-25``)                                                    (``handoff-1``)
=================== ================================ ================================== ================================== ==========================
``clk_core`` chains 15 of 2,796 or 2,797 registers   15 of 2,796 or 2,797 registers     15 of 2,796 or 2,797 registers     15 of 2,796 or 2,797
                                                                                                                           registers
``clk_ctrl`` chain  chain 2, 536 registers           chain 2, 536 registers             chain 2, 536 registers             1 of 536 registers
``scan_en`` delay   11.585 ns slow, 6.995 ns typ,    9.602 ns slow, 5.751 ns typ,       11.62 ns slow, 7.12 ns typ,        8.41 ns slow, 3.23 ns fast
                    4.370 ns fast                    3.602 ns fast                      4.48 ns fast
latest enable pin   ``SCE`` of                       ``SCE`` of                         ``SCE`` of a capture flop of
                    ``u_ch1.u_luma.word_o[15]``      ``u_fs.bc_data[734]$_DFFE_PP_``    ``u_ch2.u_luma``
=================== ================================ ================================== ================================== ==========================

The chain lengths were traced in the routed netlist from each ``scan_in`` pin to its ``scan_out`` pin, and on
``ivtc-flow-32``, as on ``ivtc-flow-25``, they hold the registers of ``scan_chains.txt`` in its order. In shift
mode both clocks run at 25 MHz (40 ns), ``scan_en`` is 1, and every port but the clocks and resets has a budget of
10 ns. ``scan_en`` is held constant in each mode, so its switching is timed in neither. The tester switches it
with the clocks stopped, or between two edges: no sooner than the latest clock insertion delay after the first,
and at least the ``scan_en`` delay above plus a flop's setup (about 0.4 ns) before the second. In functional
operation ``scan_en`` must be held at 0.

On release 1.3 the ``scan_en`` delay runs from the port to the latest of its 42,546 enable pins, the ``SCE`` pins
of the 42,490 scan flops and of the 56 clock gates, through 7,372 buffers and inverters, and the latest pin is a
capture flop of the channel 1 luma store (``u_ch1.u_luma.word_o[15]``). The earliest is reached after 0.187 ns at
fast, 0.289 ns at typ and 0.473 ns at slow. The ``scan_en`` delay of release 1.1 runs from the port to the latest
of its 42,510 enable pins, which are the ``SCE`` pins of the 42,490 scan flops and of the 20 clock gates. It was measured on the final extraction of
``ivtc-flow-25`` (``final_CORNER.spef``) at each corner, with the input driver and the 5% derates of the shift
constraints, by ``make scan-en-delay`` (``flow/scan_en_delay.tcl``). The tree behind the port holds 7,315 buffers
and inverters. At every corner the latest pin is a register of the frame store manager
(``u_fs.bc_data[734]$_DFFE_PP_``), 34 of them behind the port. The earliest pin is reached after 0.228 ns at fast,
0.347 ns at typ and 0.557 ns at slow.

On ``ivtc-flow-32`` the port reaches 42,546 enable pins, those of the 42,490 scan flops and of the 56 clock gates,
through 7,372 buffers and inverters. Its delay has not yet been measured on that layout.

Typical-only and abstract views
-------------------------------

* Power and static drop are computed at the typical corner only, with the SRAMs' typical Liberty power.
* The SRAMs are characterized by the kit at slow, typical and fast, but their fast view is at -55 C where the cells
  are at -40 C. The models are no more accurate than these views.
* The extraction sees the SRAMs through their LEF abstract (pins and obstructions), so wiring over them is extracted
  against the obstructions, not the memory's own metal.
* Gate-level simulation of the block uses the kit's behavioural SRAM model.

Hand-off views in detail
------------------------

The parasitics are the sign-off extraction of ``final.def``: OpenROAD reads the technology, cell and SRAM LEFs and the
DEF afresh, extracts once with the kit's rules (``IHP_rcx_patterns.rules``), and writes one SPEF a corner that
differs only in its capacitance unit (``*C_UNIT 1.12 PF`` slow, ``1 PF`` typ, ``0.88 PF`` fast), which a reader
must honour. The layout databases are not used, because the layout stages overwrite the technology's layer and via
resistances there. The hand-off SPEF of each corner is that file.

Each timing model is written in a session of its own, with only that corner's Liberty of the cells and of the SRAM
loaded and that corner's SPEF read, from the functional constraints without their ``set_driving_cell`` line. The
model writer counts the derates into the setup and hold arcs but not into the clock to output and clock tree
delays, so ``flow/handoff.tcl`` scales those tables by 0.95 (early) and 1.05 (late) afterwards.

============ ================================== =================================================== ==============
Corner       Cells                              SRAM                                                Capacitance
============ ================================== =================================================== ==============
slow         ``sg13g2_stdcell_slow_1p08V_125C`` ``RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C`` 1.12 x nominal
typ          ``sg13g2_stdcell_typ_1p20V_25C``   ``RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C``   nominal
fast         ``sg13g2_stdcell_fast_1p32V_m40C`` ``RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C`` 0.88 x nominal
============ ================================== =================================================== ==============

``make check-model`` compares each model with the routed layout at every corner, each side in a session of its own
with the same SPEF and constraints. On the layout side every port is timed with ``report_checks``: setup and hold
from each input, counted from the clock edge at the pin and without the clock uncertainty, and clock to output at
each output with its 10 fF load. On the model side the Liberty is read back into a netlist that holds the block as
one cell, and the same reports are taken without the derates. The clock pins' capacitance and the earliest and
latest insertion delay are compared as well. A figure fails when it is more than 2% or 5 ps off, whichever is
larger, and so does a port or arc that one side has and the other lacks, or an interface (``vin_``, ``vout_``,
``fs_``, ``csr_``, ``scan_``) with fewer than two ports compared. The resets are not compared, because their arc
stands for a bounded wire, not a register check. The full table is written to ``build/handoff/model_check.txt``.
``make check-model-bad`` raises the setup arc of ``fs_rdata[0]`` to 3 ns in a copy of the slow model
(``tests/cases/model_arc.sed``), and the check fails on that arc alone.

On release 1.3 (``handoff-4``) all 5,784 figures of the three corners agree within the limit, the largest
difference being 3.8 ps on a 3.063 ns clock to output (``vout_data[5]``, early, slow). On release 1.1 and 1.2
(``handoff-3``) the largest was 3.7 ps on a 3.286 ns clock to output (``vout_blank[2]``, late, slow). On the
previous outline (``handoff-1``) the largest was 10 ps on a 1.668 ns clock to output (``fs_wdata[227]``, fast).
Models written without the scaling of the clock to output and tree delays failed on 1,022 of 1,928 figures at the
slow corner, every clock to output and tree delay among them, by about 5% (180 ps on ``vout_data[26]``).

Runs
----

================ ================================================================================================
Run              What it was
================ ================================================================================================
``signoff-5``    fifth whole sign-off run, commit 703e392, on the layout of run ``ivtc-flow-5`` (previous
                 outline)
``handoff-1``    ``make handoff`` and ``make check-model`` on the DEF that ``signoff-5`` read, with its sign-off
                 extraction, which equalled the ``signoff-5`` parasitics line for line
``ivtc-flow-18`` the release 1.0 layout, as ``make gds`` builds it at commit fc19b29
``handoff-2``    ``make handoff`` and ``make check-model`` on ``ivtc-flow-18`` (commit fc19b29): 5,784 figures,
                 0 faults, the largest difference 4.4 ps
``signoff-7``    the release 1.0 run: ``make signoff`` in a clean clone of commit fc19b29, SIGNOFF OPEN (mutants)
``ivtc-flow-25`` the release 1.1 and 1.2 layout: the layout of the flow at commit 75ba20d, as ``make gds`` builds
                 it, with 20 clock gates
``handoff-3``    the release 1.1 and 1.2 views: ``make handoff`` and ``make check-model`` on ``ivtc-flow-25``,
                 committed in 75ba20d: 5,784 figures, 0 faults, the largest difference 3.7 ps
``signoff-8``    the release 1.1 run: ``make signoff`` in a clean clone of commit d46358e, which rebuilt
                 ``ivtc-flow-25`` and its views, SIGNOFF OPEN (mutants)
``ivtc-flow-32`` current layout, release 1.3: the layout of the flow at commit 1d21691, as ``make gds`` builds
                 it, with 56 clock gates and the clock tree of the Back end document (section Clock trees),
                 on which sign-off's slack, electrical and clock checks, run alone, pass
``handoff-4``    current views: ``make handoff``, ``make views`` and ``make check-model`` on ``ivtc-flow-32``:
                 5,784 figures, 0 faults, the largest difference 3.8 ps
``ivtc-flow-36`` release 1.4 layout: the flow at commit 1005fac, closed at 7.5 ns, as ``make gds`` builds it
``handoff-5``    release 1.4 views: ``make handoff``, ``make views`` and ``make check-model`` on ``ivtc-flow-36``,
                 committed in b6b00ab: 5,784 figures, 0 faults, with a constraint set for each grade
``timing-133-1`` sign-off's timing checks alone on ``ivtc-flow-36`` with ``signoff/ivtc_133.toml``: 8 of 8 pass
``timing-126-1`` the same with ``signoff/ivtc.toml``: 8 of 8 pass
``power-2``      sign-off's power check alone with ``signoff/ivtc.toml`` on ``ivtc-flow-36`` as CI's rehearsal
                 ``ci-14`` rebuilt it from commit 27d9d06: 197.4 mW on the workload at 126 MHz
``signoff-12``   the release run of the 133.33 MHz grade: ``make signoff`` with ``signoff/ivtc_133.toml`` in a clean
                 clone of commit 93aaa53, which rebuilt ``ivtc-flow-36`` byte for byte: SIGNOFF PASS, 208.9 mW
``ivtc-flow-38`` layout of the mended RTL: the flow at commit 54ea2de, with the hold ECO, as ``make gds`` builds
                 it; its views were written by ``make views`` on the build of CI's rehearsal ``ci-16``
``ci-16``        CI's rehearsal at commit 54ea2de, which built ``ivtc-flow-38``: every layout check passes but
                 ``check-clocks``, whose skew at slow is over the release bar; ``ci-18`` rebuilt it byte for byte
``partial-1``    sign-off's power, IR, clock, electrical, structure and crossing checks alone on ``ivtc-flow-38``
                 with ``signoff/ivtc_133.toml``: 6 of 6 pass, 214.0 mW
``partial-2``    sign-off's power and IR checks alone on ``ivtc-flow-38`` with ``signoff/ivtc.toml``: 2 of 2 pass,
                 202.3 mW
``signoff-13``   ``make signoff`` with ``signoff/ivtc.toml`` in a clean clone of commit 781e1bd, which rebuilt
                 ``ivtc-flow-38`` byte for byte: SIGNOFF FAIL on the RTL check (since mended without a netlist
                 change, ``rtl-1``) with the mutants open, every layout check passing, 202.3 mW
``power-1``      sign-off's power check alone on ``ivtc-flow-32`` (commit 1d21691): 198.5 mW on the workload
``signoff-11``   the sign-off command of the release 1.3 run, in the clean clone of commit 682b359 whose
                 ``make signoff`` (``signoff-10``) rebuilt ``ivtc-flow-32`` byte for byte: SIGNOFF PASS, 198.5 mW
================ ================================================================================================
