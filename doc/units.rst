Units
=====

The block is one flat level, ``ivtc``. It holds the shared frame-store manager, the register file and four
instances of ``ivtc_channel``, each of which holds the units of one channel. Every unit is one module in one file
under ``rtl/``. All units of a channel run on ``clk_core`` and take the synchronized core reset ``rst_n``, which is
asserted asynchronously and released on a clock edge.

============== ========= =====================================================================================
Module         Per       Function
============== ========= =====================================================================================
vin_port       channel   input register, position and zone counters, luma cut, field numbering
field_writer   channel   packs pixels and luma into beats, 16-beat FIFO, bursts toward the manager
luma_store     channel   fetches field n-1 and n-2 luma into macro 0 and aligns it with the input pixels
stats_engine   channel   per-pixel changed and comb decisions, zone increments
zone_tracker   zone      counters, ten-field history, consistency with the 17 hypotheses
cadence_vote   channel   vote, lock, rejection, confirmation of film frames
slip_sync      channel   slot table, frame queue with holds, slips, source of each output frame
pairing_unit   channel   line prefetch into macros 1 and 2, output pixels
fs_manager     block     AXI4 manager, write arbiter, read arbiter, read-data broadcast
csr_regs       block     AXI4-Lite register file on clk_ctrl, shadows and status on clk_core
sram_512x64    macro     wrapper of RM_IHPSG13_1P_512x64_c2_bm_bist with its capture flops
clock_gate     gate      wrapper of sg13g2_slgcp_1
reset_sync     reset     two-stage reset synchronizer
ivtc_channel   channel   connects the units of one channel
ivtc           block     top level
============== ========= =====================================================================================

Signals between units
---------------------

The tables name the signals that cross between modules written apart. A unit may add signals to units of its own.

Settings (``csr_regs`` to each channel, constant between field boundaries):
``cfg_enable``, ``cfg_width[10:0]``, ``cfg_height[9:0]``, ``cfg_zone_w[10:0]``, ``cfg_zone_h[9:0]``,
``cfg_change_t[7:0]``, ``cfg_comb_t[7:0]``, ``cfg_motion_min[15:0]``, ``cfg_comb_min[15:0]``, ``cfg_base[4:0]``,
``cfg_slip_low[3:0]``, ``cfg_slip_high[3:0]``, ``cfg_slip_start[3:0]``. ``vin_port`` raises ``field_boundary`` for
one clock when it accepts a ``vin_sof`` pixel, and the shadows load in that clock if the apply bit is set (or once
after a core reset). Every unit sees new settings from the next clock on, and ``vin_port`` counts the new field with
them.

Pixel stream (``vin_port`` to ``stats_engine``, ``luma_store``, ``field_writer``):

================ ====== ==========================================================
Signal           Width  Meaning
================ ====== ==========================================================
px_valid         1      an active pixel of a field in progress
px_data          20     the pixel as received
px_luma          8      the cut luma
px_x, px_y       11, 10 position in the field
px_sol, px_eol   1      first and last pixel of a line
px_sof, px_eof   1      first and last pixel of the field
px_bottom        1      the field is a bottom field
px_zone          5      zone number
fld_start        1      with the first pixel: a field starts, with fld_seq, fld_slot
fld_seq          16     sequence number of the field in progress
fld_slot         4      its slot, 0 to 11
fld_end          1      the clock after the last pixel: the field is complete
fld_abort        1      the field in progress was abandoned
================ ====== ==========================================================

Read clients (``luma_store`` as client ``3c``, ``pairing_unit`` as clients ``3c+1`` and ``3c+2``, to
``fs_manager``): ``rq_valid``, ``rq_ready``, ``rq_addr[31:0]`` for a two-beat read, and the broadcast of landed
beats, shared by all clients: ``bc_valid``, ``bc_id[3:0]``, ``bc_data[255:0]``, ``bc_ok``, ``bc_last``. A client
takes the beats that carry its own id, which arrive in the order of its requests, one beat a clock at most and
without back pressure. A client raises ``rq_valid`` only when it has landing space for both beats.

Writers (``field_writer`` to ``fs_manager``): ``wb_valid``, ``wb_ready``, ``wb_addr[31:0]`` for a four-beat burst
whose beats are already in the FIFO; ``wd_pop``, ``wd_data[255:0]``, ``wd_pad`` (the head beat, taken by the
manager with ``wd_pop`` in the order of the bursts); ``wr_resp``, ``wr_resp_ok`` for each write response.

Slots (``field_writer`` to ``slip_sync``): ``slot_clear`` with ``slot_clear_id[3:0]`` at the start of a field,
``slot_done`` with ``slot_done_id``, ``slot_done_seq[15:0]`` and ``slot_done_ok`` when the field's last response
has returned, and ``slot_flush`` from ``ivtc_channel`` after a load that changes ``WIDTH``, ``HEIGHT`` or
``BASE``. ``slip_sync`` keeps ``slot_valid[11:0]`` and ``slot_seq`` and gives them to ``luma_store`` and
``pairing_unit``.

Evaluation (``cadence_vote`` to ``slip_sync``), one pulse ``ev_valid`` for each field end: ``ev_locked``,
``ev_cadence[1:0]``, ``ev_phase[3:0]``, ``ev_unlock``, ``ev_confirm`` with ``ev_first_seq[15:0]``,
``ev_first_slot[3:0]``, ``ev_first_bottom`` and ``ev_hold[1:0]`` for the confirmed frame, and ``ev_newest_seq``,
``ev_newest_slot``, ``ev_newest_bottom`` for the field just evaluated.

Output frames (``pairing_unit`` and ``slip_sync``): ``pairing_unit`` registers ``vout_frame_req`` and
``vout_line_req`` at the port and gives ``frame_pulse`` to ``slip_sync``, which answers within four clocks with
``sel_valid``, ``sel_top_slot``, ``sel_top_seq``, ``sel_bot_slot``, ``sel_bot_seq``, ``sel_film`` and ``sel_black``.

Status (each unit to ``csr_regs``): levels ``st_locked``, ``st_cadence[1:0]``, ``st_phase[3:0]``, ``st_film``,
``st_seq[15:0]``, and one-clock pulses ``inc_skipped``, ``inc_black_line``, ``inc_dropped_burst``,
``inc_write_error``, ``inc_read_error``, ``inc_slip_drop``, ``inc_slip_repeat``, ``inc_unlock``,
``inc_short_field``.

Macro wrapper
-------------

``sram_512x64`` has ``clk``, ``cs``, ``we``, ``addr[8:0]``, ``wdata[63:0]`` and ``rdata[63:0]``. The inputs come
from registers of the client. ``rdata`` holds the word read two clocks after the clock in which ``cs`` was high with
``we`` low, from the capture flops at the macro pins. ``A_DLY`` is tied to 1, the BIST inputs to 0, and ``A_BM`` to
all ones.

Instance names
--------------

The layout scripts find cells by these names, so the RTL keeps them.

=================================== =========================================================
Instance                            Module
=================================== =========================================================
``u_csr``, ``u_fs``                 ``csr_regs``, ``fs_manager`` in ``ivtc``
``u_ch0`` to ``u_ch3``              ``ivtc_channel`` in ``ivtc``
``u_rst_core``, ``u_rst_ctrl``      ``reset_sync`` in ``ivtc``
``u_vin``, ``u_writer``, ``u_luma`` ``vin_port``, ``field_writer``, ``luma_store`` in ``ivtc_channel``
``u_stats``, ``u_vote``             ``stats_engine``, ``cadence_vote`` in ``ivtc_channel``
``u_slip``, ``u_pair``              ``slip_sync``, ``pairing_unit`` in ``ivtc_channel``
``g_zone[z].u_zone``                ``zone_tracker`` in ``ivtc_channel``
``u_sram``                          ``sram_512x64`` in ``luma_store`` (macro 0)
``u_sram_a``, ``u_sram_b``          ``sram_512x64`` in ``pairing_unit`` (macros 1 and 2)
``u_macro``                         ``RM_IHPSG13_1P_512x64_c2_bm_bist`` in ``sram_512x64``
=================================== =========================================================
