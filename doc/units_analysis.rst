Analysis units
==============

The analysis path of a channel measures every input pixel against the two previous fields and turns the counts into
the channel's cadence. ``vin_port`` registers the input and numbers the fields, ``luma_store`` fetches the luma of
fields ``n-1`` and ``n-2`` into macro 0 and aligns it with each pixel, ``stats_engine`` decides per pixel whether it
changed or combs and increments the zone counters, ``ZONES`` instances of ``zone_tracker`` keep the zone histories,
and ``cadence_vote`` makes the field-end evaluation. All run on ``clk_core``.

Latency
-------

A pixel passes these registers, one clock each.

======== ==========================================================================
Register Contents
======== ==========================================================================
1        port register, and ``field_boundary`` for a ``vin_sof`` pixel
2        settings stage, where the shadows loaded with ``field_boundary`` are used
3        ``px_*``
10       ``ref_*`` at the ``luma_store`` output
14       ``zone_change_inc``, ``zone_comb_inc``
15       zone counter
======== ==========================================================================

``fld_end`` is high in the clock after the last pixel's ``px_*``. ``ref_end`` and ``zone_end`` follow the last
pixel's ``ref_*`` and increments by one clock in the same way, so a counter is final when ``zone_end`` is high.

Signals within the path
-----------------------

================================== ======= ============================================================
Signal                             Width   Meaning
================================== ======= ============================================================
``ref_valid``                      1       a pixel with its references, seven clocks after its ``px_*``
``ref_start``, ``ref_end``         1       first pixel of a field, and the clock after its last pixel
``ref_luma``                       8       ``P``, the cut luma of the pixel
``ref_a``, ``ref_b``               8       ``A`` and ``B`` of field ``n-1``
``ref_o``                          8       ``O`` of field ``n-2``
``ref_pair``                       1       both neighbours exist, so the pixel may comb
``ref_skip``                       1       a reference is missing and the pixel is skipped
``ref_zone``                       5       zone number
``zone_start``                     1       the counters restart with this increment
``zone_end``                       1       the counters are final
``zone_change_inc[z]``             ZONES   increment ``C`` of zone ``z``
``zone_comb_inc[z]``               ZONES   increment ``K`` of zone ``z``
``zone_consistent[17z+h]``         17 x Z  zone ``z`` is consistent with hypothesis ``h``
``zone_moving``, ``zone_video``    ZONES   window flags including the newest field
``zone_video_before``              ZONES   the zone followed video in the ten fields before the newest
``zone_d``, ``zone_k``             ZONES   the bits of the newest field
================================== ======= ============================================================

Input port
----------

``vin_port`` samples the pins into a port register and raises ``field_boundary`` for a ``vin_sof`` pixel in the
same edge, whether or not the channel is enabled, so that an apply can always take effect. The pixel then waits one
clock in the settings stage, where the shadows loaded with ``field_boundary`` are already visible, and the position
logic counts it with them. Settings are used as registered last positions (``WIDTH``-1, ``HEIGHT``-2, ``ZONE_W``-1,
``ZONE_H``-1), which are valid one clock after a load, and are first needed thousands of clocks later.

Positions use comparisons for equality only. The line stays open until pixel ``WIDTH``-1, and the field until that
pixel of the last line. Zone columns and rows are counted (``ZONE_W`` pixels, ``ZONE_H`` lines) and stop at the last
one, and the zone number is the row's first zone plus the column. The luma cut adds the rounding bit unless
``Y10[9:2]`` is already 255.

A field takes a sequence number only when it completes. ``fld_seq`` and ``fld_slot`` step in the edge that raises
``fld_end``, so they show the next field from then on. A ``vin_sof`` while a field is open raises ``fld_abort`` and
``inc_short_field`` one clock before the new field's ``fld_start``, and the new field reuses the number.

Macro 0
-------

============ ========== ========================================================================
Words        Beats      Content
============ ========== ========================================================================
0 to 239     0 to 59    line buffer 0, the even lines of field ``n-1``
240 to 479   60 to 119  line buffer 1, the odd lines of field ``n-1``
480 to 511   120 to 127 ring of field ``n-2``, four reads of two beats in stream order
============ ========== ========================================================================

Word ``w`` of a line holds pixels ``8w`` to ``8w+7``, pixel ``8w+i`` in bits ``8i+7:8i``. A read of 64 bytes fills
two beats, which are eight words.

Reads for pixels
^^^^^^^^^^^^^^^^

A pixel whose ``px_x`` is a multiple of 8 starts a word. Its reads take the port in three consecutive clocks: ``A``
(upper line ``l-1``) in the clock of its ``px_*``, ``B`` (lower line ``l``) one clock later and ``O`` two clocks
later, where ``l`` is ``y`` for a top field and ``y+1`` for a bottom field. Each word lands in its own register two
clocks after its read, and every pixel of the word picks its byte from that register at a fixed stage (``A`` at
stage 4, ``B`` at 5, ``O`` at 6), so the next word can land before the last pixel of the current one has passed.
The output register is stage 7.

Reads have priority. Landing writes take the other clocks, at least five in eight while pixels arrive every
clock. A word that starts while the two reads of the previous word are still pending (only after a line shorter
than ``WIDTH``) is not read and its pixels are skipped.

Landing
^^^^^^^

Four beat registers hold the landing space for two reads in flight. At 1080i59.94 a channel needs 60 reads in a line period of 3,733 clocks, one every 62 clocks, so two reads in flight keep up with a round trip of up to about 120 clocks. A read is requested only when the next two
registers are free, and they are reserved with the beats that the read fills. Beats of client ``3c`` land in
request order into the next reserved register, and each is written into the macro as four words in free clocks.
The beat's valid bit is set when its last word is written, if ``bc_ok`` was 1 and its pass has not expired. A
landed beat with ``bc_ok`` 0 raises ``inc_read_error``.

Buffer passes
^^^^^^^^^^^^^

A pass is the assignment of a beat of the macro to one line and position. A new read for a beat starts a new pass
of it, clears its valid bit and expires every read of the same beat that is still held, landed or not. A new field
(``fld_end`` or ``fld_abort``) expires every held read and clears every valid bit, and a ring resynchronisation
does the same for the ring. An expired beat is discarded when it reaches the head of the landing registers.

Fetch
^^^^^

Line ``k`` of field ``n-1`` goes to line buffer ``k`` mod 2. The fetch runs through the field in order, one read
of 64 pixels at a time, and may fetch line ``k`` when ``k`` is at most ``l``, or when ``k`` is ``l+1`` and the
reads of line ``l-1`` have passed the read's 64 pixels. So the next line is refilled behind the read pointer, and
lines 0 and 1 are fetched during the field blanking for either parity. With the ring's first four reads that is 64 reads at 1,920 pixels, against a blanking of at least 7,466 clocks. A fetch that has fallen behind the upper
line jumps to it at the next line start.

The ring holds the next four reads of field ``n-2`` in stream order and is refilled as each 64 pixels are passed.
It is filled during the field blanking with the first 256 pixels. When the reads fall behind, the position of each
read that is passed unfetched is skipped. A line start after a line shorter than ``WIDTH`` resynchronises the ring
at the new line.

The ring is served first while fewer than two of its reads are held, and the lines otherwise. A pixel uses a
word only when the fetch has passed its position, the beat is valid, and the slot check of its field passed.

Addresses and slot check
^^^^^^^^^^^^^^^^^^^^^^^^

Each read is ``{BASE, slot, line, 2'b11, b, 6'b0}`` for read ``b`` of the line's luma plane (offset 6,144 plus
64 ``b``), with the slot ``fld_slot``-1 or ``fld_slot``-2 modulo 12. The slot check compares ``slot_valid`` and
``slot_seq`` of both slots with ``fld_seq``-1 and ``fld_seq``-2 in every clock and is latched with the first
pixel of each field. A load of another ``WIDTH``, ``HEIGHT`` or ``BASE`` raises ``slot_flush`` with that pixel, one
clock before the slot table shows it, so the flush fails the latched check directly ("Frame-store units", "Layout
loads"). The reads issued between ``fld_end`` and the load still use the old ``BASE`` and ``WIDTH``, and they fetch
fields that the flush invalidates, so none of their beats is used.

Skipped pixels
^^^^^^^^^^^^^^

A pixel is skipped (``ref_skip``) when the slot check failed, when its word was not read, when ``O`` is missing,
or when a neighbour that exists is missing. The first line of a top field needs only ``B``, and the last line of a
bottom field only ``A``. A pixel without both neighbours never combs, which ``ref_pair`` 0 marks.

The ring and line buffers are refilled only from ``fld_end`` or ``fld_abort`` on. After an abandoned field the new
field starts one clock later, so its first words are skipped until the reads of lines 0 and 1 land.

Statistics
----------

``stats_engine`` has three stages before its output register:

===== ==============================================================================
Stage Operation
===== ==============================================================================
1     ``P``-``O`` and ``O``-``P`` (9 bits), ``A`` > ``B``
2     changed, ``P`` - max(``A``, ``B``) and min(``A``, ``B``) - ``P``
3     combs, if ``ref_pair``
4     zone decode into ``zone_change_inc`` and ``zone_comb_inc``, ``inc_skipped``
===== ==============================================================================

A difference exceeds a threshold when its sign bit is 0 and its low byte is greater. Skipped pixels give no
increment and one ``inc_skipped`` pulse each.

Zone tracker
------------

Each zone has two 18-bit counters that wrap. With ``zone_start`` they load the first increment, so an abandoned
field leaves no count. At ``zone_end`` the counters are frozen, because the next field starts at least two line
periods later, and ``d`` and ``k`` are compared from them directly without a copy.

===================== ======================================================================
Clock after zone_end  Action
===================== ======================================================================
0                     ``d`` = ``C`` >= ``MOTION_MIN``, ``k`` = ``K`` >= ``COMB_MIN``
1                     history shifts, ``zone_video_before`` from the ten fields before it
2                     ``zone_moving``, ``zone_video`` and the 17 consistency bits registered
3                     outputs valid
===================== ======================================================================

A consistency bit is an AND over the ten fields of fixed masks: fields in role S must have no ``k`` and fields in
role R no ``d``. A core reset leaves a history without ``d`` or ``k``.

The video flags need at least three fields with ``d`` in the window, counted by an adder over the ten bits, and
``k`` in each of them. A window whose one or two fields with ``d`` all have ``k`` is starting: it clears all 17
consistency bits, so the zone counts as a voting zone that agrees with no hypothesis and holds off the lock.

Evaluation
----------

``cadence_vote`` counts four zones per clock, so that every count adds at most four bits in a clock.

========================== =====================================================================
Clocks after zone_end      Step
========================== =====================================================================
1 to 4                     wait for the trackers, the advanced hypothesis is formed
5 to 4 + ``ZONES``/4       17 vote counts, the voting zones and the rejection terms
next 17                    best hypothesis, one compare a clock, lowest number on a tie
next 1                     lock, rejection and confirmation decided
then                       ``ev_valid`` with every ``ev_*`` field
========================== =====================================================================

``ev_valid`` is 40 clocks after ``fld_end`` at 24 zones and 42 at 32, against the 1,000 clocks allowed. The field
under evaluation is taken from ``fld_start`` (``fld_seq``, ``fld_slot``, ``px_bottom``), which the next field
cannot overwrite before the field blanking of two line periods has passed.

A channel locked before the field end advances its hypothesis and checks the new field. A zone that did not follow
video before the field (``zone_video_before``) rejects it in role S when the zone is moving and has ``k``
(``zone_moving`` and ``zone_k``), and in role R when it has ``d`` (``zone_d``). ``zone_moving`` includes the new
field. A rejection unlocks the channel (``ev_unlock``, ``inc_unlock``), and the vote is tried again from the next
field end. An unlocked channel locks when at least one zone votes and the best count equals the number of voting
zones. A field in role S confirms its frame whenever the channel is locked after the evaluation, including the
evaluation that locks. ``ev_first_seq`` and ``ev_first_slot`` are those of the field before, ``ev_first_bottom`` is
the parity of the previous evaluated field, and ``ev_hold`` is 3 when the next position is R and 2 otherwise.

``st_locked``, ``st_cadence`` and ``st_phase`` are the registered ``ev_locked``, ``ev_cadence`` and ``ev_phase``,
which show cadence 0 and phase 0 while unlocked.
