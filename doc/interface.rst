Interface
=========

The block has four video channels, one AXI4 manager toward the frame store and one AXI4-Lite subordinate for control.
Channel ``c`` (0 to 3) of a per-channel port occupies the bits ``c`` of a one-bit-per-channel vector, or the bits
``20c+19`` down to ``20c`` of a pixel vector. Every input is sampled on the rising edge of its clock, and every output
is driven from a register.

Clocks and resets
-----------------

=============== ===== ========== ===================================================================
Port            Dir   Clock      Description
=============== ===== ========== ===================================================================
``clk_core``    in               core clock, 126 MHz (period 7.936 ns)
``clk_ctrl``    in               control clock, ``clk_core`` divided by 2, rising edges aligned
``rst_core_n``  in    async      core reset, active low, asserted asynchronously
``rst_ctrl_n``  in    async      control reset, active low, asserted asynchronously
=============== ===== ========== ===================================================================

Each reset is released inside the block through a two-stage synchronizer in its own domain. The minimum asserted
length of ``rst_core_n`` is 16 ``clk_core`` cycles, and of ``rst_ctrl_n`` 8 ``clk_ctrl`` cycles (16 ``clk_core``
cycles). That covers the synchronizers, the three-stage read-data broadcast and the zone evaluation pipeline, which
are the deepest structures that a reset clears. The logic behind a port is in reset from the assertion of its reset
until two clock cycles of its domain after the release. During that time no transfer is accepted:

* while the core is in reset, ``fs_awvalid``, ``fs_wvalid``, ``fs_arvalid``, ``fs_bready`` and ``fs_rready`` are 0,
  ``vout_valid`` is 0, and ``vin_`` inputs are ignored;
* while the control logic is in reset, ``csr_awready``, ``csr_wready``, ``csr_arready``, ``csr_bvalid`` and
  ``csr_rvalid`` are 0.

A core reset alone clears the channels, the frame-store manager and every status counter, and leaves the register
file intact. After its release each channel loads its shadow settings once from the register file before it accepts
its first field, without the apply bit. A control reset alone returns the register file to its reset values and
clears every apply bit, and the channels go on with their shadow settings unchanged. A status read during a core reset
returns 0 in every status field.

Video input (west edge)
-----------------------

================= ===== ======== ==============================================================
Port              Dir   Width    Description
================= ===== ======== ==============================================================
``vin_valid``     in    4        pixel valid, one pixel per clock at most
``vin_data``      in    80       per channel: luma in bits 19:10, multiplexed Cb/Cr in 9:0
``vin_sol``       in    4        first pixel of a line, qualified by ``vin_valid``
``vin_sof``       in    4        first pixel of a field, qualified by ``vin_valid``, with ``vin_sol``
``vin_field``     in    4        field parity, 0 for the top field and 1 for the bottom, read with ``vin_sof``
================= ===== ======== ==============================================================

The input has no back pressure. Pixel positions are counted from ``vin_sof`` (line 0, pixel 0) and ``vin_sol``
(next line, pixel 0). Pixels at or beyond the programmed width or height are ignored. A field is complete when its
pixel (``WIDTH``-1, ``HEIGHT``-1) is accepted. A ``vin_sof`` that arrives before the field in progress is complete
abandons that field: its slot stays invalid, no evaluation is made for it, and ``SHORT_FIELDS`` counts it. A
``vin_sof`` abandons an open field also when the load in its clock sets ``ENABLE`` to 0.

The source must keep these rules, which the standard's timing meets (3,733 clocks a line at 1080i59.94):

* at most three valid pixels in any five consecutive clocks, which the standard's 74.25 MHz pixel rate gives in the
  126 MHz clock;
* a line period, from one ``vin_sol`` to the next, of at least 1.9 x ``WIDTH`` clocks;
* a field blanking, from the last active pixel of a field to the next ``vin_sof``, of at least two line periods.

Video output (east edge)
------------------------

==================== ===== ======== ==============================================================
Port                 Dir   Width    Description
==================== ===== ======== ==============================================================
``vout_frame_req``   in    4        house reference frame pulse, one clock wide
``vout_line_req``    in    4        line request, one clock wide
``vout_valid``       out   4        output pixel valid
``vout_data``        out   80       output pixel, same format as ``vin_data``
``vout_film``        out   4        the line belongs to a confirmed film frame
``vout_blank``       out   4        the pixel was replaced by black because its data was missing
==================== ===== ======== ==============================================================

A ``vout_frame_req`` starts an output frame, and the line requests after it are numbered 0, 1, 2 and so on. Output
line ``L`` is line ``L/2`` of the frame's top field for even ``L`` and line ``(L-1)/2`` of its bottom field for odd
``L``, so a frame has 2 x ``HEIGHT`` lines. For each request the block sends ``WIDTH`` pixels in ``WIDTH``
consecutive clocks, with the ``WIDTH`` in force when the request is sampled. With the request sampled in clock 0, the
first pixel is valid in clock 7 at the latest (``line_latency_cycles``). ``vout_film`` and ``vout_blank`` are valid
with ``vout_valid``, and ``vout_film`` is constant over a line. Black is luma 64 and chroma 512 (``vout_data`` =
``20'h10200`` per channel).

The requester must keep these rules, which the house formatter meets:

* line requests at least 1.9 x ``WIDTH`` clocks apart, with the ``WIDTH`` of the earlier request (3,648 at 1,920
  pixels, where 1080p29.97 gives 3,737);
* the first line request of a frame at least twice that after its ``vout_frame_req``;
* frame pulses at least three clocks apart;
* at most 2 x ``HEIGHT`` line requests per frame. A request beyond them is answered with a black line, film 0.

A line request before the first ``vout_frame_req`` after a core reset is answered with a black line, film 0.

Frame store manager (north edge)
--------------------------------

AXI4 manager with 256-bit data, 32-bit addresses, INCR bursts of 32-byte beats (``AxSIZE`` = 5), and no
``AxCACHE``, ``AxPROT``, ``AxLOCK``, ``AxQOS`` or user signals (the interconnect ties them to their defaults).

==================== ===== ======= ==================================================================
Port                 Dir   Width   Description
==================== ===== ======= ==================================================================
``fs_awvalid``       out   1       write address valid
``fs_awready``       in    1
``fs_awid``          out   2       writing channel
``fs_awaddr``        out   32      128-byte aligned
``fs_awlen``         out   8       always 3 (four beats)
``fs_awsize``        out   3       always 5
``fs_awburst``       out   2       always 1 (INCR)
``fs_wvalid``        out   1
``fs_wready``        in    1
``fs_wdata``         out   256
``fs_wstrb``         out   32      all ones on data beats, all zeros on padding beats
``fs_wlast``         out   1
``fs_bvalid``        in    1
``fs_bready``        out   1       1 outside reset
``fs_bid``           in    2
``fs_bresp``         in    2
``fs_arvalid``       out   1
``fs_arready``       in    1
``fs_arid``          out   4       read client: 3 x channel + buffer (0 line store, 1 prefetch A, 2 prefetch B)
``fs_araddr``        out   32      64-byte aligned
``fs_arlen``         out   8       always 1 (two beats)
``fs_arsize``        out   3       always 5
``fs_arburst``       out   2       always 1
``fs_rvalid``        in    1
``fs_rready``        out   1       1 outside reset
``fs_rid``           in    4
``fs_rdata``         in    256
``fs_rresp``         in    2
``fs_rlast``         in    1
==================== ===== ======= ==================================================================

The manager keeps ``fs_rready`` and ``fs_bready`` at 1 outside reset, because landing space for every read is
reserved when the read is issued. A write burst's four beats are in the block before its address is sent, and the
data beats follow the addresses in the same order. Each of ``fs_awready``, ``fs_wready`` and ``fs_arready`` reaches
only its own valid flop, so every transfer on AW, W and AR is followed by one clock with the valid low: W carries at
most one beat in two clocks and AR one read in three. Responses with different IDs
may return in any order, and responses with one ID return in the order of their requests, as AXI4 requires. The
interconnect is reset with ``rst_core_n`` (``doc/integration.rst``), so no response arrives for a request issued
before a core reset.

Frame store map
^^^^^^^^^^^^^^^

Each channel has twelve field slots. The byte address of line ``y`` of slot ``s`` of channel ``c`` is
``{BASE[4:0], s[3:0], y[9:0], 13'b0}``, where ``BASE`` is the channel's ``BASE`` register. Within a line:

=========== ============ ===================================================================================
Offset      Beats        Content
=========== ============ ===================================================================================
0           5 per 64 px  20-bit pixels: pixel ``64g+i`` is bits ``20i+19:20i`` of the 1,280 bits of group ``g``,
                         which fill beats ``5g`` to ``5g+4``, low bits in the lower beat
6,144       1 per 32 px  8-bit luma: pixel ``32b+i`` is byte ``i`` of beat ``b``
=========== ============ ===================================================================================

Each plane of a line is written as four-beat bursts from its start, and its last burst is completed with padding
beats whose ``fs_wstrb`` is zero (a 1,920-pixel line is 152 pixel beats, 2 of them padding, and 60 luma beats).
Slot ``s`` of a channel's field with sequence number ``n`` is ``n`` mod 12, counted from 0 after a core reset.

Write and read ordering
^^^^^^^^^^^^^^^^^^^^^^^

* Writers. The four channels' writers compete for the AW channel. The arbiter is round robin, except that a
  channel with two or more complete bursts waiting in its beat FIFO of 16 beats is served before the others. When a writer's FIFO
  cannot take a whole burst, that burst is dropped whole, ``DROPPED_BURSTS`` counts it and the field's slot stays
  invalid.
* Readers. The twelve read clients compete for the AR channel in round robin. A client requests only when it has
  landing space for both beats. Every read carries the buffer pass that it fills, and a beat whose pass has expired
  is discarded when it lands.
* One macro port. Each macro has one port. Video reads have priority, and landing writes take the free cycles.
  Their order is free otherwise, and no landed beat is ever lost, since the space is reserved.
* Slot use. A slot is valid after its field has been written completely with every response OKAY. The writer's
  first burst of a new field clears the slot's valid bit, so a read that meets a slot being rewritten sees it invalid.

Control interface (south edge)
------------------------------

AXI4-Lite subordinate on ``clk_ctrl``, 32-bit data, 12-bit byte address. Accesses are word accesses; ``csr_wstrb``
selects bytes, and unmapped addresses read 0 and ignore writes, with response OKAY.

================= ===== ======= ==================
Port              Dir   Width
================= ===== ======= ==================
``csr_awvalid``   in    1
``csr_awready``   out   1
``csr_awaddr``    in    12
``csr_wvalid``    in    1
``csr_wready``    out   1
``csr_wdata``     in    32
``csr_wstrb``     in    4
``csr_bvalid``    out   1
``csr_bready``    in    1
``csr_bresp``     out   2
``csr_arvalid``   in    1
``csr_arready``   out   1
``csr_araddr``    in    12
``csr_rvalid``    out   1
``csr_rready``    in    1
``csr_rdata``     out   32
``csr_rresp``     out   2
================= ===== ======= ==================

A write completes when both its address and its data have been accepted, in either order. One write and one read
are handled at a time. When a write and a read are pending in the same cycle, the write is performed first, so the
read returns the written value.

Software writes a channel's settings and then sets ``CTRL.APPLY``. The shadows copy every setting of the channel in
one core cycle at the first field boundary after that, and the same cycle clears ``APPLY``, so a load is never
partial. A setting written while ``APPLY`` is already pending may or may not be included in that load (the order is
free), and is included in the next one. A write of 1 to ``APPLY`` is served by a load that comes after it, so a
``CTRL`` write performed at the clock edge of a load leaves ``APPLY`` at 1 for the next boundary. An ``APPLY`` that is
pending at a core reset reads 1 through the reset and is served by the load after the release.

Scan
----

=============== ===== ======= ====================================================
Port            Dir   Width   Description
=============== ===== ======= ====================================================
``scan_en``     in    1       shift enable, 0 in functional mode
``scan_in``     in    16      chain inputs
``scan_out``    out   16      chain outputs, 0 in the RTL before stitching
=============== ===== ======= ====================================================

Registers
---------

Global registers:

======= ============== ===== ========================================================================
Offset  Name           Type  Fields
======= ============== ===== ========================================================================
0x000   ``BLOCK_ID``   RO    ``32'h49565443``
0x004   ``CONFIG``     RO    7:0 ``ZONES``, 11:8 channels (4), 15:12 slots (12)
======= ============== ===== ========================================================================

Channel ``c`` has the registers below at ``0x100 x (c+1)`` plus the offset. Settings (RW) take effect through the
channel's shadow registers, which load at the first field boundary after ``CTRL.APPLY`` is set. Status (RO) is kept on
``clk_core`` and cleared by a core reset; counters saturate at their largest value.

======= ================== ===== ======== ===========================================================
Offset  Name               Type  Reset    Fields
======= ================== ===== ======== ===========================================================
0x00    ``CTRL``           RW    1        0 ``ENABLE``; 1 ``APPLY``, write 1 to set, reads 1 until a load after the write
0x04    ``GEOMETRY``       RW    540/1920 10:0 ``WIDTH`` (256 to 1920, a multiple of 64), 25:16 ``HEIGHT`` (8 to 540)
0x08    ``ZONE_SIZE``      RW    135/320  10:0 ``ZONE_W`` pixels, 25:16 ``ZONE_H`` lines, each at
                                          least 1
0x0C    ``THRESH``         RW    16/16    7:0 ``CHANGE_T``, 15:8 ``COMB_T``
0x10    ``ZONE_LIMITS``    RW    64/64    15:0 ``MOTION_MIN``, 31:16 ``COMB_MIN``
0x14    ``BASE``           RW    c        4:0 ``BASE``, address bits 31:27 of the channel's slots
0x18    ``SLIP``           RW    2/5/3    3:0 ``LOW``, 7:4 ``HIGH``, 11:8 ``START``, in house fields.
                                          Supported up to the defaults (``LOW`` 2, ``HIGH`` 5,
                                          ``START`` 3), for which the Plan derives the life of the
                                          slots.
0x40    ``STATUS``         RO    0        0 locked, 2:1 cadence (0 none, 1 3:2, 2 2:2, 3 2:3:3:2), 6:3 phase,
                                          7 film output, 31:16 field sequence number
0x44    ``SKIPPED``        RO    0        15:0 pixels skipped for missing reference data
0x48    ``BLACK_LINES``    RO    0        15:0 output lines with black pixels in place of missing data
0x4C    ``DROPPED_BURSTS`` RO    0        15:0 write bursts dropped whole
0x50    ``WRITE_ERRORS``   RO    0        15:0 write responses other than OKAY
0x54    ``READ_ERRORS``    RO    0        15:0 read beats other than OKAY
0x58    ``SLIPS``          RO    0        15:0 drops, 31:16 repeats
0x5C    ``UNLOCKS``        RO    0        15:0 transitions from locked to unlocked
0x60    ``SHORT_FIELDS``   RO    0        15:0 fields abandoned before completion
======= ================== ===== ======== ===========================================================

The ``ZONE_SIZE`` default is 1920 / (``ZONES`` / 4) pixels by 540 / 4 lines (1920 by 135 at the 4 zones that the block is built with, 320 by 135 at 24). A pixel beyond
the last zone column or row counts in that last column or row. ``CTRL.ENABLE`` at 0 makes the channel ignore its
input, so it writes nothing and its slots keep their state; the output side runs on.
