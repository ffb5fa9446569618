Integration
===========

The block is one flat hard macro, ``ivtc``, with its signal pins on Metal2 to Metal5 along the die edges and its
supply pins on TopMetal1. TopMetal2 is left free for the chip.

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

============ ======== ===================================================================================
Edge         Prefix   Placement
============ ======== ===================================================================================
north        ``fs_``  spread over the port strip, above the macro band
west         ``vin_`` each channel's pins at the height of its macro row, channel 0 northmost
east         ``vout_`` each channel's pins at the height of its macro row, channel 0 northmost
south        ``csr_``, ``scan_``  beside the register file
southwest    ``clk_``, ``rst_``   corner, next to the chip's clock divider
============ ======== ===================================================================================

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
