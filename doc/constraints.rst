Timing constraints
==================

The block has two modes, each with its own constraint file. ``flow/ivtc_func.sdc`` times the functional mode and
``flow/ivtc_shift.sdc`` times scan shift at 25 MHz. One layout is signed off at two speed grades, 126 MHz and
133.33 MHz, and the functional file takes the core period of the grade from the variable ``CORE_PERIOD_NS``.
Synthesis and the layout read the functional file, and sign-off reads both. Every figure below that the limits of
the specification fix is the limit itself, and no constraint is looser than it.

Clocks
------

Both clocks enter at the southwest corner from the chip's clock divider. ``clk_ctrl`` is declared as a clock
generated from ``clk_core`` divided by 2 at its own port, with rising edges aligned, so the paths between the two
domains are timed as synchronous paths.

========= ============ ============ ====== ========= ============= ============ ==========================
Mode      Grade        Clock        Source Period    Setup margin  Hold margin  Declared as
========= ============ ============ ====== ========= ============= ============ ==========================
``func``  126 MHz      ``clk_core`` port   7.936 ns  0.238 ns      0.05 ns      clock
``func``  126 MHz      ``clk_ctrl`` port   15.872 ns 0.476 ns      0.05 ns      ``clk_core`` divided by 2
``func``  133.33 MHz   ``clk_core`` port   7.5 ns    0.225 ns      0.05 ns      clock
``func``  133.33 MHz   ``clk_ctrl`` port   15.0 ns   0.45 ns       0.05 ns      ``clk_core`` divided by 2
``shift`` both         ``clk_core`` port   40 ns     1.2 ns        0.05 ns      clock
``shift`` both         ``clk_ctrl`` port   40 ns     1.2 ns        0.05 ns      clock
========= ============ ============ ====== ========= ============= ============ ==========================

The setup margin is 3% of the period of each clock and the hold margin is 0.05 ns. The functional file derives the
setup margins from the core period, as 3% of it for ``clk_core`` and 6% of it for ``clk_ctrl``, and rounds them to
the picosecond. In shift mode the tester drives both clock ports at 25 MHz, so ``clk_ctrl`` is a clock of its own
there, and the shift file is the same at both grades but for the reset bound.

No path inside the block leads from the ``clk_core`` port to the ``clk_ctrl`` port. Once clocks are propagated, the
timer warns of that and takes the source latency of ``clk_ctrl`` as zero, which is intended, because both clocks
count from their own ports. The tree builder accepts the generated clock and builds a tree for each port, and
the two trees must then be balanced against each other.

The chip delivers the two clocks to their ports at most 0.15 ns apart (see the Integration document, section
Clocks). That skew is added to the margin of the capturing clock on every path between the domains, in both
directions:

========= ==================== ========================== ========================== ======================
Mode      Path                 Setup margin, 126 MHz      Setup margin, 133.33 MHz   Hold margin
========= ==================== ========================== ========================== ======================
``func``  core to control      0.626 ns (0.476 + 0.15)    0.600 ns (0.45 + 0.15)     0.2 ns (0.05 + 0.15)
``func``  control to core      0.388 ns (0.238 + 0.15)    0.375 ns (0.225 + 0.15)    0.2 ns (0.05 + 0.15)
``shift`` either direction     1.35 ns (1.2 + 0.15)       1.35 ns (1.2 + 0.15)       0.2 ns (0.05 + 0.15)
========= ==================== ========================== ========================== ======================

The setup and hold figures of the tools count from the mean clock arrival at the registers. Before the clock
tree exists that is the ideal clock edge. Once the flow sets ``clock_tree_built`` to 1 and reads the file again,
every port delay is taken against the register nearest the mean arrival (``at_mean_arrival`` of the sign-off
helper ``/opt/signoff/sdc.tcl``), so the same file serves before and after the tree.

Port budgets
------------

A budget is the part of the period spent outside the block, from the mean clock arrival at the registers. Every
port with a budget has a minimum delay of 0, so its hold check stays. Every input is driven by ``sg13g2_buf_4``,
clocks included, and every output drives 10 fF.

================================================= ========= ======= ============ ============ =====================
Ports                                             Clock     Budget  Inside at    Inside at    Side
                                                                    126 MHz      133.33 MHz
================================================= ========= ======= ============ ============ =====================
``vin_*``, ``vout_frame_req``, ``vout_line_req``  clk_core  3.2 ns  4.50 ns      4.075 ns     west and east, inputs
``vout_valid``, ``vout_data``, ``vout_film``,     clk_core  3.2 ns  4.50 ns      4.075 ns     east, outputs
``vout_blank``
``fs_*``                                          clk_core  4.4 ns  3.30 ns      2.875 ns     north, both directions
``csr_*``                                         clk_ctrl  7.9 ns  7.50 ns      6.65 ns      south, both directions
``scan_en``, ``scan_in``, ``scan_out`` (func)     clk_core  4.4 ns  3.30 ns      2.875 ns     south
every port but clocks and resets (shift)          own clock 10 ns   28.8 ns      28.8 ns      all
================================================= ========= ======= ============ ============ =====================

The time left inside is the period less the budget and the setup margin, for example 7.936 - 4.4 - 0.238 =
3.30 ns for a frame-store input at 126 MHz and 7.5 - 4.4 - 0.225 = 2.875 ns at 133.33 MHz. That is why each ``fs_``
port has a register at the pin and no port path joins two pins. The budgets are the same in ns at both grades,
because they belong to the chip's paths outside the block. The faster grade therefore takes 0.423 ns from the
block's share on every ``clk_core`` port (0.436 ns of period less 0.013 ns of margin) and 0.846 ns on every ``csr_``
port. In shift mode the control ports count against ``clk_ctrl`` and the rest against ``clk_core``.

Derates
-------

Cell and net delays are derated by 5% in both directions (0.95 early, 1.05 late) in both modes. The macro has
slow, typical and fast views, so it needs no derate of its own.

Exceptions
----------

Each exception stands in the file with its reason in a comment right above it.

========================================= ======= ===================================================================
Exception                                 Mode    Reason
========================================= ======= ===================================================================
``set_case_analysis 0`` on ``scan_en``    func    flops take their functional inputs and clock gates their enables
``set_case_analysis 1`` on ``scan_en``    shift   flops take their scan inputs and every clock gate is open
``set_max_delay`` of one core period,     both    the resets are asynchronous and reach only the clear pins of their
``-ignore_clock_latency``, from the               synchronizers, so they have no input delay and their wires are
resets                                            bounded to one core period instead
``set_false_path -hold`` from the resets  both    the release is taken care of by the two-stage synchronizer
========================================= ======= ===================================================================

The reset bound is 7.936 ns at 126 MHz and 7.5 ns at 133.33 MHz, the longest maximum delay that each grade's limits
allow. It holds for ``rst_ctrl_n`` too, although its domain has twice the period. The shift file takes the same bound
from ``CORE_PERIOD_NS``, so a grade bounds the reset wires alike in both modes.

Speed grades
------------

Neither file holds the functional period. ``flow/ivtc_func.sdc`` reads the core period from the environment
variable ``CORE_PERIOD_NS`` and derives from it both clocks, their setup margins, the margins between them and the
reset bound. ``flow/ivtc_shift.sdc`` takes only the reset bound from it. The timer stops with an error on either
file without the variable, while synthesis only warns of a line that it cannot run, so the Makefile sets the
variable for every step and no step falls back on a default period.

The layout is closed at the faster grade, and each grade's sign-off times the same routed block with its own period:

=============================================== ============== ==================================================
Step                                            Core period    Set by
=============================================== ============== ==================================================
synthesis, placement, clock tree, routing, ECO  7.5 ns         the Makefile, which exports ``CORE_PERIOD_NS``
                                                               from ``FLOW_PERIOD_NS`` to every stage
``make timing-final``                           7.936, 7.5 ns  one report for each grade, corner and mode
``make layout-signoff`` (CI)                    7.936, 7.5 ns  ``signoff/ivtc.toml``, then the slack check alone
                                                               with ``signoff/ivtc_133.toml``
sign-off at 126 MHz                             7.936 ns       the modes' ``vars`` in ``signoff/ivtc.toml``, and in
                                                               ``signoff/ivtc_ci.toml`` for CI's function checks
sign-off at 133.33 MHz                          7.5 ns         the modes' ``vars`` in ``signoff/ivtc_133.toml``
hand-off constraint sets                        7.936, 7.5 ns  written into each copy by ``make handoff``
=============================================== ============== ==================================================

Each grade's configuration also names its own design file (``design.json`` with 7.936 and 15.872 ns,
``design_133.json`` with 7.5 and 15.0 ns) and its own locked limits (``signoff/ivtc.limits.toml``,
``signoff/ivtc_133.limits.toml``). The design file and the modes stand in the grade's configuration and not in
``signoff/ivtc_common.toml``, because the values of included files add up and none can override another.
``make signoff SIGNOFF_CONFIG=signoff/ivtc_133.toml`` signs off the 133.33 MHz grade, with its report in
``build/signoff/ivtc_133``. Every stage keeps the flow's period among its inputs (synthesis in
``build/synth/period``, the floorplan and placement stages in their hashes, the later stages in
``build/layout/flow_period.txt``), so a change of ``FLOW_PERIOD_NS`` runs them again.

``make handoff`` writes one constraint set for each grade into ``build/handoff``, with the period written in where
the flow's files read the variable: ``ivtc_func_126.sdc``, ``ivtc_shift_126.sdc``, ``ivtc_func_133.sdc`` and
``ivtc_shift_133.sdc``. ``make views`` copies them to ``views/``. A copy is refused when it declares no clock, lacks
the grade's period or still reads an environment variable. The sets differ only in the period, the setup margins
that follow from it and the reset bound.

Use in the flow
---------------

Synthesis reads ``flow/ivtc_func.sdc``, and writes a copy as ``build/synth/ivtc.sdc`` beside the netlist for the
layout. The copy still reads ``CORE_PERIOD_NS``, which the Makefile passes to every layout stage. With the scan
enable held at 0, the shift paths get no hold repair in a flow that reads only this file. They run at 40 ns, and a
flow that repairs them must read the shift file as a second mode. Scan inputs of unstitched flops are tied low, so
the scan ports drive or read nothing until the chains are stitched.
