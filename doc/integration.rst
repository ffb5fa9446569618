Integration
===========

The block is one flat hard macro, ``ivtc``, with its signal pins on Metal2 (north and south edges) and Metal3
(west and east edges) along the die edges and its supply pins on TopMetal1. TopMetal2 is left free for the chip.

Clock entry
-----------

Both clocks enter at the southwest corner from the chip's clock divider. ``clk_ctrl`` must be ``clk_core`` divided
by 2, with its rising edges on rising edges of ``clk_core``. The paths between the two domains are timed as
synchronous paths, so the skew between the two clock pins of the block is part of their timing. The chip must keep
the arrival of ``clk_ctrl`` at its pin within 0.15 ns of the arrival of ``clk_core`` at its pin, in both directions
and at every corner. The block's constraints add those 0.15 ns to the setup and hold uncertainty of every path
between the two clocks.

Resets
------

``rst_core_n`` and ``rst_ctrl_n`` are asserted asynchronously and released inside the block by synchronizers, so the
chip can drive them from any source. Their minimum lengths are 16 ``clk_core`` cycles and 8 ``clk_ctrl`` cycles,
with both clocks running.

The frame store's interconnect must be reset with ``rst_core_n``, and the AXI4-Lite segment with ``rst_ctrl_n``.
A core reset drops every AXI4 valid and ready of the block, and a transfer that the interconnect still held would
otherwise complete against logic that no longer expects it. Likewise a control reset drops ``csr_bvalid`` and
``csr_rvalid``, and a manager that is not reset with it would wait for a response that never comes.

Pins
----

=========== ======================== ===========================================================================
Edge        Prefix                   Placement
=========== ======================== ===========================================================================
north       ``fs_``                  spread over the port strip, above the macro band
west        ``vin_``                 each channel's pins at the height of its macro row, channel 0 northmost
east        ``vout_``                each channel's pins at the height of its macro row, channel 0 northmost
south       ``csr_``, ``scan_``      beside the register file
southwest   ``clk_``, ``rst_``       corner, next to the chip's clock divider
=========== ======================== ===========================================================================

Each port is timed against the mean clock arrival at the block's registers, with the external budgets below. Every
``fs_`` port has a register at the pin, and no port path combines two pins.

=========== =========== ================
Prefix      Clock       Budget each way
=========== =========== ================
``vin_``    clk_core    3.2 ns
``vout_``   clk_core    3.2 ns
``fs_``     clk_core    4.4 ns
``csr_``    clk_ctrl    7.9 ns
``scan_``   shift mode  10 ns
=========== =========== ================

Video timing
------------

The receivers must keep a line period of at least 1.9 x ``WIDTH`` clocks and a field blanking of at least two line
periods, and the formatter must keep line requests at least 1.9 x ``WIDTH`` clocks apart, the first at least twice
that after its frame pulse. At 1080i59.94 and 1080p29.97 the standard's timing gives 3,733 and 3,737 clocks a line.
The formatter must see the first pixel of a line at most 7 clocks after its request and take ``WIDTH`` pixels in
consecutive clocks.

Test
----

In ``shift`` mode both clocks run at 25 MHz and ``scan_en`` is 1. The 16 chains are stitched by location after
placement, and none mixes the two clock domains.

Hand-off views
--------------

``make handoff`` collects the views of the routed block in ``build/handoff`` once ``make gds`` has run. The timing
models and parasitics are written from ``final.def`` in one session for each corner, with only that corner's Liberty
of the cells and of the SRAM loaded, because a session that holds several corners gives the fast view the slow
delays. Each session extracts the routed wires afresh and times the functional mode. Every rule checks its view
against the routed design and fails on a miss. CORNER is one of the three below.

==================== ============================================ ============================================
View                 Written by                                   Checked
==================== ============================================ ============================================
``ivtc.gds``         ``make gds`` (``flow/gds.py``), copied       not empty
``ivtc.lef``         ``flow/handoff.tcl``, ``write_abstract_lef`` macro ``ivtc`` of the die's size, every pin,
                                                                  pin layers as routed
``ivtc_CORNER.lib``  ``flow/handoff.tcl``, ``write_timing_model`` cell ``ivtc`` with every signal port
``ivtc_CORNER.spef`` ``flow/handoff.tcl``, extraction with the    a net for each routed net, and no more
                     platform's rules                             than the signal nets
``ivtc.v``           ``make netlist-final``, copied               module ``ivtc``
``ivtc_func.sdc``    copied from ``flow/``                        a clock
``ivtc_shift.sdc``   copied from ``flow/``                        a clock
==================== ============================================ ============================================

====== ================================== =================================================== ==============
Corner Cells                              SRAM                                                Capacitance
====== ================================== =================================================== ==============
slow   ``sg13g2_stdcell_slow_1p08V_125C`` ``RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C`` 1.12 x nominal
typ    ``sg13g2_stdcell_typ_1p20V_25C``   ``RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C``   nominal
fast   ``sg13g2_stdcell_fast_1p32V_m40C`` ``RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C`` 0.88 x nominal
====== ================================== =================================================== ==============

The SRAM's slow, typical and fast Liberty views are what the kit gives, so the block's models are no more accurate
than they are. The views are the kit's own copies, which give the read data's capacitance limit in pF, and the fast
one is characterized at -55 C where the cells are at -40 C.

The extraction rules are nominal. The slow and fast SPEF carry the spread as their capacitance unit
(``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``), as sign-off times them, so a reader must honour that unit.

The models are written from the functional constraints without their ``set_driving_cell`` line, so that the chip's
own drivers set the slews at the inputs and clock pins. The block's 5% early and late derates are contained in the
arcs and must not be applied to the ``ivtc`` cell again. Clock uncertainty is not contained in them.

``clk_ctrl`` is a clock pin of its own in the models, with its own insertion delay, and the ``csr_`` ports,
``rst_ctrl_n`` and the scan chain of ``clk_ctrl`` are timed against it. The chip must still declare it as ``clk_core``
divided by 2 at its divider, as described under Clock entry. Paths between the two clocks inside the block are not
in the models, and only ``clk_core`` carries a minimum period.

Only the functional mode is modelled. ``scan_en`` is held at 0 there and has no arcs, so shift timing at the chip
needs a flat analysis with the netlist, the SPEF and ``ivtc_shift.sdc``. The reset ports come out with a setup arc
against their own clock and no hold arc. Their release is synchronized inside the block, so the chip may treat
them as asynchronous.

Both SDC files source the sign-off helper ``/opt/signoff/sdc.tcl`` for the port budgets against the mean clock
arrival, which the chip must provide or replace.

In the LEF the signal pins lie on Metal2 (north and south edges) and Metal3 (east and west), as routed, and the
supply pins on TopMetal1. It obstructs every layer from Metal1 to TopMetal1 over the whole die, leaves TopMetal2
free and keeps the antenna areas of the routed pins. The netlist leaves out the fill, decap, tap and antenna cells,
which the GDS holds.
