Frame-store units
=================

Each channel writes its fields through a ``field_writer``, which packs the pixel stream into 256-bit beats and
hands four-beat bursts to the shared ``fs_manager``. The manager owns the AXI4 port. It arbitrates the four writers
and the twelve read clients and broadcasts every landed read beat to the channels. The ``slip_sync`` of a channel
keeps the slot table and the frame queue and chooses the source of each output frame. The ``pairing_unit`` fetches
the lines of that frame into macros 1 and 2 and sends them on request. All four units run on ``clk_core`` and reset
asynchronously on ``rst_n``.

Field writer
------------

Packing
^^^^^^^

The pixel plane holds pixel ``p`` of a line at bits ``20p+19:20p`` of the line's bit stream, and beat ``b`` is bits
``256b+255:256b``. Pixel ``x`` of a 64-pixel group starts at nibble ``o = 5x mod 64`` of beat ``m = 5x div 64``
of the group, both taken from ``px_x[5:0]``, and covers nibbles ``o`` to ``o+4``. A beat is complete when ``o`` is
59 or more. Nibbles beyond 63 (``o`` of 60 or more) carry into nibbles 0 to 3 of the next beat. Because 64 is one
less than a multiple of 5, nibble ``n`` of beat ``m`` always holds pixel nibble ``(n - m) mod 5``, and a carry
nibble holds pixel nibble ``(n - m - 1) mod 5``. The pixel is therefore rotated once by ``m``, and each nibble of
the assembly register selects between its rotated nibble and its own value, which leaves a five-way choice only
in front of the 20 rotation outputs. The complete beat is the register with the current pixel merged into nibbles
59 to 63, and it is written in the clock of its last pixel.

The luma plane is a 256-bit shift register that takes ``px_luma`` at the top on every pixel. At byte
``px_x[4:0]`` = 31 it holds the whole beat, and that beat is written in the next clock, when the last byte is in
the register. The pixel after a luma completion begins a luma beat and never completes a pixel beat, so the two
planes never write in the same clock and share one write bus. ``WIDTH`` is a multiple of 64, so both planes end a
line on a beat boundary, and the last pixel of a line completes a beat in each plane.

Burst slots
^^^^^^^^^^^

The 16-beat FIFO is four burst slots of four beats, shared by the two planes. A plane takes the lowest free slot
when the first beat of a burst completes and writes the following beats of the burst into it. Each slot is a
four-beat shift register. A written beat enters at the top and the others move down one place, so after four
shifts the first beat of the burst is at the bottom. A burst closes after its fourth beat, or at the end of the
line, where the slot is shifted once for each missing beat in the following clocks and the missing beats are
marked as padding. Closed bursts enter a queue of eight entries in the order they close, and the manager takes
them in that order. The head burst gives its slot back before its last pop, so the queue can hold five bursts.

The output register ``wd_data`` is loaded from the bottom of the slot that holds the next beat, and that slot
shifts in the same clock. A load happens when the register is empty or is popped, so the read side selects among
four beats. A slot is free again when its fourth beat has moved into ``wd_data``, which happens at the third pop
of its burst.

The slots, the luma shift register and ``wd_data`` load through ``clock_gate`` instances, one for each slot and
one each for the other two, because an enable multiplexer on each of these 4,608 registers would double the cell
count. The gates' ``test_en`` inputs are tied low in the RTL, and scan stitching connects them to ``scan_en``.

When a burst starts and no slot is free, the whole burst is dropped: its beats are discarded up to the next burst
start, ``inc_dropped_burst`` pulses, and the field is marked bad. ``wb_urgent`` is set while two or more closed
bursts hold beats in the FIFO (half of its 16 beats or more). A line start (``px_sol``) gives the slot of an open
burst back. A line start that follows a line without its last pixel (``px_eol``) marks the field bad, because that
line was not written completely. A short line can end with no burst open (a line of 12 pixels or fewer opens none),
so the check follows the line end and not the bursts. ``fld_abort`` gives the open slots back.

Stall margin
^^^^^^^^^^^^

Every 256 pixels, and at every line end, both planes close a burst in the same clock. The margin is set by four
channels in step at the standard's active pixel rate, one pixel per 1.699 clocks of 126 MHz. A double close then
leaves two closed bursts in each of the four writers. Each writer opens its next pixel burst about 22 clocks later
in its third slot and its next luma burst about 54 clocks after the close in its fourth. The pixel burst after
that opens about 109 clocks after the close and needs one of the two closed bursts to have given its slot back.

All four writers are urgent after a double close, so the manager takes one burst from each of them first, and the
fourth writer's first burst gives its slot back at the 15th pop. The W path holds 14 beats (13 in the W queue and
one in the port register), so a W stall that starts at the first beat holds that pop until the port moves a beat
again. During an AW stall the port register stays empty, because no beat may lead its address, and the W queue
fills with 13 beats. Either stall is ridden out up to 96 clocks, and a stall of 97 clocks drops a burst at the
worst phases (see the Testbench document, section Port benches). With the 1,920 pixels of a line spread evenly
over 3,733 clocks, the figure is 104 clocks for W and 103 for AW. At 7.5 ns the standard's pixel rate is one
pixel per 1.798 clocks, which moves the pixel burst later and the figure to 103 clocks for either stall.

Burst addresses
^^^^^^^^^^^^^^^

======================= ==========================================================================
Plane                   ``wb_addr``
======================= ==========================================================================
pixel, burst ``j``      ``{cfg_base, slot, y, j[5:0], 7'b0}``, ``j`` = 0 to 37
luma, burst ``j``       ``{cfg_base, slot, y, 2'b11, j[3:0], 7'b0}`` (offset 6,144 + 128 ``j``)
======================= ==========================================================================

Slots and responses
^^^^^^^^^^^^^^^^^^^

``slot_clear`` pulses in the clock after ``fld_start``. The writer counts the bursts that have taken a slot and
have no response yet, and a burst given back before it closes leaves the count. A burst enters the count in the
clock after it takes its slot, which is no later than the clock of ``fld_end``. At ``fld_end`` this count is copied
into a tail counter, which each response then decrements, and ``slot_done`` pulses when it reaches 0.
``slot_done_ok`` is 1 when the field had no dropped burst, no short line and no response other than OKAY. If the
next field starts before the tail counter reaches 0, the older field is reported with ``slot_done_ok`` at 0. Every
non-OKAY response pulses ``inc_write_error``. A response other than OKAY also marks bad the field being written when
it arrives, whichever field's burst it answers.

======================= ===== =====================================================================
Port                    Dir   Meaning
======================= ===== =====================================================================
``cfg_base[4:0]``       in    address bits 31:27
``px_valid``            in    pixel stream of ``doc/units.rst``: ``px_data[19:0]``, ``px_luma[7:0]``,
                              ``px_x[10:0]``, ``px_y[9:0]``, ``px_sol``, ``px_eol``
``fld_start``           in    with ``fld_seq[15:0]`` and ``fld_slot[3:0]``; ``fld_end``, ``fld_abort``
``wb_valid``            out   a closed burst waits for the manager, at ``wb_addr[31:0]``
``wb_urgent``           out   two or more closed bursts in the FIFO
``wb_ready``            in    the manager took the burst at the head of the queue
``wd_pop``              in    the manager takes ``wd_data[255:0]`` and ``wd_pad`` in this clock
``wr_resp``             in    a write response, with ``wr_resp_ok``
``slot_clear``          out   with ``slot_clear_id[3:0]``
``slot_done``           out   with ``slot_done_id[3:0]``, ``slot_done_seq[15:0]``, ``slot_done_ok``
``inc_dropped_burst``   out   one clock for each dropped burst
``inc_write_error``     out   one clock for each non-OKAY response
======================= ===== =====================================================================

``wb_valid``, ``wb_addr``, ``wd_data`` and ``wd_pad`` are registered and show the state after the current clock's
grant and pop, so a burst that closes is offered two clocks later and the head beat is ready when the first pop
arrives.

Frame-store manager
-------------------

Writes
^^^^^^

A write burst is granted when the previous grant has issued its four pops and the four-entry address queue has
room. A writer with two complete bursts waiting in its FIFO (``wb_urgent``) is served first, and round robin from
the last writer served decides among the candidates. The grant is registered as the ``wb_ready`` pulse, and in
that clock, while the writer still shows the granted address, the burst's ID and address enter the address queue.
The queue loads the AW register whenever ``fs_awvalid`` is low. The four beats are popped one a clock into the W
queue, a ring of 13 beats shared by the writers, as long as it has a free place and without waiting for the
address. A beat moves from the W queue into the W port register only once the address of its burst has been
accepted, because the store may refuse data that leads its address. With the port register the W path holds 14
beats. B responses are registered at the pin and routed to ``wr_resp[fs_bid]`` in the next clock, with
``wr_resp_ok`` set for OKAY.

Reads
^^^^^

The read arbiter grants one client in round robin from the last client served, when ``fs_arvalid`` is low and no
grant is in flight. The grant is registered as the one-hot ``rq_ready`` pulse, and the next clock loads the AR
register from the granted client's address, with ``fs_arid`` = client. The client holds ``rq_addr`` until it has
seen ``rq_ready``.

The R channel is registered at the pins (``fs_rready`` is 1 outside reset), and a second register stage makes one
copy for each channel, loaded only by beats whose ``fs_rid`` belongs to that channel (3c to 3c+2). The copy is
placed with the channel's units, and each client lands the beat in its own register, so a beat reaches its landing
register three clocks after the pins.

Port handshakes
^^^^^^^^^^^^^^^

Every ``fs_`` input goes to a register at the pin. ``fs_awready``, ``fs_wready`` and ``fs_arready`` each drive one
gate in front of their own channel's valid flop and nothing else, because the 3.30 ns that the external delay
leaves cannot also cover the hold enable of a wide port register. A valid flop clears itself in the clock after its
transfer, and the port register behind it is loaded only while the valid is low, so every transfer is followed by
at least one clock with the valid low. The rest of the manager learns of a transfer from the fall of the valid one
clock later, so the fall of ``fs_awvalid`` releases the beats of its burst to the W port register.

======= ================================================ ============ ==========================================
Channel Peak                                             Beats/clock  Needed, four channels at 1080i59.94
======= ================================================ ============ ==========================================
W       one beat every two clocks, a burst every eight   0.50         0.22
R       one two-beat read every three clocks             0.67         0.28
======= ================================================ ============ ==========================================

======================= ===== =====================================================================
Port                    Dir   Meaning
======================= ===== =====================================================================
``wb_valid[3:0]``       in    per writer, with ``wb_urgent[3:0]`` and ``wb_addr[127:0]`` (32 bits each)
``wb_ready[3:0]``       out   one clock for the writer whose burst was started
``wd_pop[3:0]``         out   beat pop, ``wd_data[1023:0]`` and ``wd_pad[3:0]`` per writer
``wr_resp[3:0]``        out   write response per writer, with ``wr_resp_ok[3:0]``
``rq_valid[11:0]``      in    per client, with ``rq_addr[383:0]`` (32 bits each)
``rq_ready[11:0]``      out   one clock for the granted client
``bc_valid[3:0]``       out   a landed beat for channel ``c``, with ``bc_id[15:0]``, ``bc_data[1023:0]``,
                              ``bc_ok[3:0]``, ``bc_last[3:0]`` (one field of each per channel)
``fs_*``                      the AXI4 port of ``doc/interface.rst``; the burst attributes are constants
======================= ===== =====================================================================

Slip synchronizer
-----------------

Slot table
^^^^^^^^^^

``slot_clear`` clears ``slot_valid[s]``. ``slot_done`` with ``slot_done_ok`` sets it and stores the sequence number
in ``slot_seq[16s+15:16s]``. ``slot_flush`` clears every valid bit (see "Layout loads"). A core reset clears
every slot.

Frame queue
^^^^^^^^^^^

Each confirmed frame is an entry with its top and bottom field (slot and sequence number), its remaining hold in
house fields and its age, a 4-bit count that starts at 1 when the frame enters and grows by one at every field event
up to 15. The occupancy is the sum of the holds. The queue has eight entries. An evaluation that unlocks empties the
queue and stops it. Field events are taken one clock at a time. A frame pulse first registers its checks
(``check_head``, ``check_last``, ``check_pair``, ``check_previous`` and the age and hold compares) in the clock
after ``frame_pulse``, and is served in the next, with no field event in between, so ``sel_valid`` comes three
clocks after ``frame_pulse``. A field event also waits out the clock of ``sel_valid``, so that the registered expiry
flag (``expire``) and the occupancy left by an expiry (``base``) are current when it is served. Frame pulses must
come at least three clocks apart, and a pulse's ``sel_valid`` then comes at the latest in the clock of the next
pulse, where the pairing unit ignores it. A frame is ready when ``slot_valid`` is set for both of its slots. Within
its age of 7 a slot can hold no other field, so the check needs no sequence compare.

============================= ================================================================================
Event                         Action
============================= ================================================================================
field event                   every age grows. A head frame at age 7 leaves (age 8) and counts one
                              ``inc_slip_drop``.
``ev_confirm``                the frame enters with ``ev_hold`` (2 or 3). The queue starts when the occupancy
                              reaches ``START`` + 2.
``ev_confirm``, over ``HIGH`` the queue is started and the occupancy with the new frame is above ``HIGH``. A
                              hold of 3 enters as 2, and a 2:2 frame is not entered. Either counts one
                              ``inc_slip_drop``. A full queue also drops the frame whole. A frame that a
                              full queue drops counts one drop, also when it lost a field above ``HIGH``
                              first.
frame pulse, filling          a ready head frame at age 4 or more starts the queue, and the pulse is served as
                              below. Otherwise a ready head is selected with film 1 and not consumed.
frame pulse, started          a ready head frame is selected with film 1. With the occupancy below ``LOW`` its
                              hold first grows by 1 (by 2 for 2:2) and ``inc_slip_repeat`` pulses. Otherwise,
                              with the head at age 5 or more, the hold of the head or of the next frame is cut
                              from 3 to 2 and ``inc_slip_drop`` pulses. Then two house fields are consumed from
                              the front, removing every frame whose hold reaches 0.
frame pulse, started, no      the frame of the previous pulse is selected again with film 1 when it is ready
ready head                    and at most 7 old, else black. ``inc_slip_repeat`` pulses.
frame pulse, unlocked         the unlocked pair with film 0 when ready and at most 7 old, else the previous
                              pair, else the frame of the previous pulse, each under the same terms, else black
============================= ================================================================================

``HIGH`` is compared with the occupancy that includes the new frame at its full hold, after a frame that leaves at
the same event, and ``LOW`` with the occupancy before the pulse consumes its two fields. An event that both removes
an old frame and drops a field of the new one pulses ``inc_slip_drop`` in two consecutive clocks (``drop_owed``).
The frame of the previous pulse is kept in ``last_*`` with its own age, and a change of lock state clears it. At
the house rate the queue can drop once or twice after it starts while it settles into its window. A 3:2 or 2:2
source then never slips at any house phase, and a 3:2 source gives holds 2, 3, 2, 3 and five pulses show A, B, B,
C, D. A 2:3:3:2 source can still drop a repeated field within the first twenty house fields of service.

Unlocked source
^^^^^^^^^^^^^^^

Every evaluation (``ev_newest_seq``, ``ev_newest_slot``, ``ev_newest_bottom``) is compared with the field before
it. When the sequence numbers are consecutive and the parities differ, the two fields become the unlocked pair,
with age 1, and the pair they replace is kept as ``previous_*``. Both ages grow with every later evaluation, and a
pair is shown only up to age 7, as a queue frame. Without a usable pair or previous frame the frame is black
(``sel_black``, slots and sequence numbers 0).

======================= ===== =====================================================================
Port                    Dir   Meaning
======================= ===== =====================================================================
``cfg_slip_low[3:0]``   in    ``LOW``, ``HIGH`` (``cfg_slip_high``), ``START`` (``cfg_slip_start``)
``slot_clear``          in    with ``slot_clear_id``; ``slot_done`` with ``slot_done_id``,
                              ``slot_done_seq``, ``slot_done_ok``
``slot_valid[11:0]``    out   with ``slot_seq[191:0]``, to ``luma_store`` and ``pairing_unit``
``ev_valid``            in    with ``ev_locked``, ``ev_cadence``, ``ev_unlock``, ``ev_confirm``,
                              ``ev_first_seq``, ``ev_first_slot``, ``ev_first_bottom``, ``ev_hold``,
                              ``ev_newest_seq``, ``ev_newest_slot``, ``ev_newest_bottom``
``frame_pulse``         in    from ``pairing_unit``
``sel_valid``           out   with ``sel_top_slot``, ``sel_top_seq``, ``sel_bot_slot``,
                              ``sel_bot_seq``, ``sel_film``, ``sel_black``
``inc_slip_drop``       out   ``inc_slip_repeat``, and ``st_film`` (film flag of the last selection)
======================= ===== =====================================================================

Pairing unit
------------

Buffers
^^^^^^^

Output line ``L`` of a frame is held in macro 1 (``u_sram_a``, client 3c+1) for even ``L`` and macro 2
(``u_sram_b``, client 3c+2) for odd ``L``, so macro 1 always holds top-field lines. A line has ``5 WIDTH / 16``
words (600 at 1,920 pixels). Line word ``w`` holds bits ``64w+63:64w`` of the line's bit stream, beat ``b`` is words
``4b`` to ``4b+3``, and word ``w`` is at macro address ``w`` below 480 and ``w - 480`` above. The last fifth of a
1,920-pixel line (beats 120 to 149) thus overwrites words 0 to 119 after the output has read them.

A buffer pass is the fill of one line into one macro. A pass starts at each frame pulse, once the selection is in
and the macro is not being read, and after the output of the macro's line, for the line two further on. It takes the
field's slot and sequence number from the selection, and ``BASE`` and the line's read and beat counts from the
settings. The pass keeps them to its end, so a later load changes neither its addresses nor the beats that it keeps.
A ``sel_valid`` in the clock of a frame pulse belongs to the pulse before and is ignored, so the passes of lines 0
and 1 always start from the selection of the latest pulse.

Fetch
^^^^^

A pass issues two-beat reads in address order, one at a time, when both of its landing registers are free. The first
60 reads (beats 0 to 119) are issued as fast as they land. Read ``r`` of the last fifth is issued only once the
output has read line words up to ``8(r - 59)``. A landed beat is written into the macro as four words in the clocks
that the output leaves free. A non-OKAY beat of the current pass stops the pass, and so does a failed slot check.
The check (``slot_valid`` and ``slot_seq`` of the pass's slot) is registered in two stages and runs in every clock.

A macro has one read in flight at most, from its request until its second beat lands, and a new pass can start while
that read waits for AR or for its data. The read is marked current (``request_current``) when the pass issues it,
and every pass start clears the mark, so a read of an earlier pass lands stale however late it comes. The new pass
issues its first read once the stale one has landed. Each landing register keeps the mark of its beat
(``land_current``), which a pass start also clears. A beat is discarded if it is stale or lies beyond the line (the
padding beat of an odd count).

Word validity is kept as two fill counts per pass, one for words below 480 and one for the last fifth. The beats of
a pass land in address order, because its reads are issued one at a time and the beats of a burst come in order,
and a line turns black at its first missing word anyway. A word is therefore valid exactly when its index is below
the count of its part. Two counts replace 480 flags and a 480-way selection per macro. Only beats of the current
pass's own reads are counted, and the padding beat that it discards is its last, so no count ever covers a word
that the pass did not write.

Fill margin
^^^^^^^^^^^

One read takes its round trip through the store and the manager plus about ten clocks to write eight words and issue
the next read. A pass for line ``L+1`` starts when line ``L-1`` has been sent, at least ``2.8 WIDTH`` clocks before
request ``L+1``.

=============================== ================= =================
Figure                          1,920 pixels      256 pixels
=============================== ================= =================
reads before the request        60                10
time available                  5,376 clocks      717 clocks
time at a 40-clock round trip   3,000 clocks      500 clocks
=============================== ================= =================

The last fifth needs read ``r`` (60 to 74) by output clock ``1536 + 25.6 (r - 60)``. Its reads may start from
output clock 26 and are spaced by the round trip, which leaves about 1,100 clocks of margin at a 40-clock round trip.
Lines 0 and 1 of a frame are filled in parallel within the ``3.8 WIDTH`` clocks before the first request.

Output pipeline
^^^^^^^^^^^^^^^

The request is sampled in clock 0. With it the sequencer takes the line's last pixel and word count, which follow
``cfg_width`` by one clock, and keeps them to the end of the line. A request sampled one clock or more after the
shadows load thus takes the new ``WIDTH``. The sequencer issues the read of word 0 with the request and the read of
word 1 in the next clock, and then reads word ``a+2`` in the clock where pixel ``p`` is the last pixel that starts in
word ``a`` (nibble offset 44 or more). A pixel that starts at offset 48 or more also takes bits of the next word. The
unpack stage holds two words, and the output register selects the pixel from them.

======= ================================================================================
Clock   Pixel 0
======= ================================================================================
0       ``vout_line_req`` registered at the port
1       macro address register loaded with word 0
2       macro access
3       capture flops in ``sram_512x64``
4       word 0 in the unpack register
5       pixel 0 in the output register
6       first pixel valid at the port
======= ================================================================================

Pixel ``p`` reaches the port in clock ``6 + p``. The output reads one word in 3.2 clocks, and the landing writes
take the other 69% of the macro cycles. Each word read carries its validity from the fill counts, and a pixel whose
word (or second word) is not valid starts black with ``vout_blank`` to the end of the line, with one
``inc_black_line``.

Black lines
^^^^^^^^^^^

A line is sent black with ``vout_film`` at 0 and ``vout_blank`` at 0 when the frame is black, when the request is
beyond 2 x ``HEIGHT`` lines, and when the slot check of its pass has failed. A failed check also turns every later
line black until the next frame pulse, and a check that fails while its own line is being sent does so from the
next line on, the rest of that line being black with ``vout_blank`` where its words are missing. These lines are
not counted in ``BLACK_LINES``, which counts missing data only. ``inc_read_error`` pulses for every non-OKAY beat of
the two clients.

Layout loads
^^^^^^^^^^^^

``ivtc_channel`` keeps a copy of ``cfg_width``, ``cfg_height`` and ``cfg_base`` and raises ``slot_flush`` in the
clock after one of them changes, which is the clock of the first ``px_*`` pixel of the field that the load starts.
The flush clears every valid bit of the slot table, fails the slot check of the luma store for that field, and
fails both buffer passes, including one that starts in the same clock. A pass that started before the load has
issued its reads at its own ``BASE``, and a pass that starts after it fails its check before its first read.

The writer gives up a field still waiting for responses at the next field start, so a field written before the load
can still complete in the clock after the flush. Every ``slot_done`` from the load to the next ``slot_clear`` raises
``slot_flush`` again, which keeps such a slot invalid.

======================= ===== =====================================================================
Port                    Dir   Meaning
======================= ===== =====================================================================
``cfg_width[10:0]``     in    with ``cfg_height[9:0]`` and ``cfg_base[4:0]``
``vout_frame_req``      in    channel port, registered; ``vout_line_req`` likewise
``vout_valid``          out   channel port, registered, with ``vout_data[19:0]``, ``vout_film``, ``vout_blank``
``frame_pulse``         out   the registered ``vout_frame_req``, to ``slip_sync``
``sel_valid``           in    with the ``sel_*`` fields of ``slip_sync``
``slot_valid[11:0]``    in    with ``slot_seq[191:0]``
``slot_flush``          in    a load changed ``WIDTH``, ``HEIGHT`` or ``BASE``, from ``ivtc_channel``
``rq_valid[1:0]``       out   bit 0 client 3c+1, bit 1 client 3c+2, with ``rq_addr[63:0]``
``rq_ready[1:0]``       in    from ``fs_manager`` bits 3c+1 and 3c+2
``bc_valid``            in    the channel's broadcast copy, with ``bc_id[3:0]``, ``bc_data[255:0]``, ``bc_ok``
``inc_black_line``      out   and ``inc_read_error``
======================= ===== =====================================================================
