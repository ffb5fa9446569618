Timing constraints
==================

The block has two modes, each with its own constraint file. ``flow/ivtc_func.sdc`` times the functional mode at
126 MHz and ``flow/ivtc_shift.sdc`` times scan shift at 25 MHz. Synthesis and the layout read the functional
file, and sign-off reads both. Every figure below that the limits of the specification fix is the limit itself,
and no constraint is looser than it.

Clocks
------

Both clocks enter at the southwest corner from the chip's clock divider. ``clk_ctrl`` is declared as a clock
generated from ``clk_core`` divided by 2 at its own port, with rising edges aligned, so the paths between the two
domains are timed as synchronous paths.

============ ============ ========= ========= ============= ============ =================================
Mode         Clock        Source    Period    Setup margin  Hold margin  Declared as
============ ============ ========= ========= ============= ============ =================================
``func``     ``clk_core`` port      7.936 ns  0.238 ns      0.05 ns      clock
``func``     ``clk_ctrl`` port      15.872 ns 0.476 ns      0.05 ns      ``clk_core`` divided by 2
``shift``    ``clk_core`` port      40 ns     1.2 ns        0.05 ns      clock
``shift``    ``clk_ctrl`` port      40 ns     1.2 ns        0.05 ns      clock
============ ============ ========= ========= ============= ============ =================================

The setup margin is 3% of the period and the hold margin is 0.05 ns. In shift mode the tester drives both clock
ports at 25 MHz, so ``clk_ctrl`` is a clock of its own there.

No path inside the block leads from the ``clk_core`` port to the ``clk_ctrl`` port. Once clocks are propagated, the
timer warns of that and takes the source latency of ``clk_ctrl`` as zero, which is intended, because both clocks
count from their own ports. The tree builder accepts the generated clock and builds a tree for each port, and
the two trees must then be balanced against each other.

The chip delivers the two clocks to their ports at most 0.15 ns apart (``doc/integration.rst``). That skew is
added to the margin of the capturing clock on every path between the domains, in both directions:

========= ==================== ========================== ========================
Mode      Path                 Setup margin               Hold margin
========= ==================== ========================== ========================
``func``  core to control      0.626 ns (0.476 + 0.15)    0.2 ns (0.05 + 0.15)
``func``  control to core      0.388 ns (0.238 + 0.15)    0.2 ns (0.05 + 0.15)
``shift`` either direction     1.35 ns (1.2 + 0.15)       0.2 ns (0.05 + 0.15)
========= ==================== ========================== ========================

The setup and hold figures of the tools count from the mean clock arrival at the registers. Before the clock
tree exists that is the ideal clock edge. Once the flow sets ``clock_tree_built`` to 1 and reads the file again,
every port delay is taken against the register nearest the mean arrival (``at_mean_arrival`` of the sign-off
helper ``/opt/signoff/sdc.tcl``), so the same file serves before and after the tree.

Port budgets
------------

A budget is the part of the period spent outside the block, from the mean clock arrival at the registers. Every
port with a budget has a minimum delay of 0, so its hold check stays. Every input is driven by ``sg13g2_buf_4``,
clocks included, and every output drives 10 fF.

================================================= ========= ======= ======= =========================
Ports                                             Clock     Budget  Inside  Side
================================================= ========= ======= ======= =========================
``vin_*``, ``vout_frame_req``, ``vout_line_req``  clk_core  3.2 ns  4.50 ns west and east, inputs
``vout_valid``, ``vout_data``, ``vout_film``,     clk_core  3.2 ns  4.50 ns east, outputs
``vout_blank``
``fs_*``                                          clk_core  4.4 ns  3.30 ns north, both directions
``csr_*``                                         clk_ctrl  7.9 ns  7.50 ns south, both directions
``scan_en``, ``scan_in``, ``scan_out`` (func)     clk_core  4.4 ns  3.30 ns south
every port but clocks and resets (shift)          own clock 10 ns   28.8 ns all
================================================= ========= ======= ======= =========================

The time left inside is the period less the budget and the setup margin, for example 7.936 - 4.4 - 0.238 =
3.30 ns for a frame-store input. That is why each ``fs_`` port has a register at the pin and no port path joins
two pins. In shift mode the control ports count against ``clk_ctrl`` and the rest against ``clk_core``.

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
``set_max_delay 7.936``                   both    the resets are asynchronous and reach only the clear pins of their
``-ignore_clock_latency`` from the                synchronizers, so they have no input delay and their wires are
resets                                            bounded to one core period instead
``set_false_path -hold`` from the resets  both    the release is taken care of by the two-stage synchronizer
========================================= ======= ===================================================================

The reset bound of 7.936 ns is the longest maximum delay that the limits allow. It holds for ``rst_ctrl_n`` too,
although its domain has twice the period.

Use in the flow
---------------

Synthesis reads ``flow/ivtc_func.sdc``, and writes a copy as ``build/synth/ivtc.sdc`` beside the netlist for the
layout. With the scan enable held at 0, the shift paths get no hold repair in a flow that reads only this file.
They run at 40 ns, and a flow that repairs them must read the shift file as a second mode. Scan inputs of
unstitched flops are tied low, so the scan ports drive or read nothing until the chains are stitched.
