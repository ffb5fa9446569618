Specification
=============

Butterfish-IVTC is the inverse-telecine stage of a film-origin broadcast converter. Each of its four channels takes
1080i50 or 1080i59.94 video from an SDI receiver, writes every field to an external frame store, finds the film
cadence of the material (3:2, 2:2 or 2:3:3:2) in a grid of zones, and emits whole film frames as progressive video
at house reference timing. The ports and registers are given in ``doc/interface.rst``, the clocks and floorplan in
``doc/plan.rst``.

Fields
------

Every complete field of a channel gets a sequence number ``n``, counted from 0 after a core reset, and is written to
slot ``n`` mod 12. An abandoned field gets no number, and the next field takes its number and slot. ``STATUS``
shows the sequence number of the newest complete field. Sequence numbers wrap at 65,536, and the slot is kept by a
counter of its own, so it stays ``n`` mod 12 of the unwrapped count. The field-end evaluation of field ``n`` is made after its last pixel has been counted and before
the first pixel of field ``n+1`` is accepted. Field ``n-1`` is the field before it and field ``n-2`` the one before
that, of the same parity in normal interlaced video.

For re-lock, fields are counted from the edit. Field 1 is the first field of the new material, and the channel must
be locked after the field-end evaluation of field 12 at the latest, once the new material has a clean cadence from
field 1 on (``relock_fields`` is the number of the field whose evaluation sets lock). Fields 1 and 2 still compare
against the old material, and the ten-field window first holds only new comparisons at field 12.

A core reset is not an edit. After a core reset the history holds no ``d`` or ``k``, so the first voting fields
agree with several hypotheses and the lowest-numbered one wins. With a clean cadence from the first field after a
core reset, counted as field 1, the channel can therefore first lock on another hypothesis that the fields seen so
far allow, and it holds the right one from the evaluation of field 13 at the latest.

Luma cut
--------

The statistics use an 8-bit luma ``Y8`` taken from the 10-bit ``Y10`` in ``vin_data[19:10]``. ``Y10 / 4`` is rounded
to nearest with ties to even, which the reference "VHDL fixed-point arithmetic extensions package" (operator list,
``convergent``) calls convergent rounding, and then saturated at 255 (see "VHDL-2008 fixed generic package" forum
thread, on saturation). So ``Y8 = min(255, Y10[9:2] + r)``, where ``r`` is 1 if ``Y10[1:0]`` is 3, or if it is 2 and
``Y10[2]`` is 1, and 0 otherwise. Examples: 0x002 gives 0, 0x006 gives 2, 0x3FE gives 255, 0x3FD gives 255.

The luma plane in the frame store holds ``Y8``.

Statistics
----------

For each pixel ``P`` at ``(x, y)`` of field ``n``:

* ``O`` is the pixel at ``(x, y)`` of field ``n-2``;
* ``A`` and ``B`` are the pixels at ``x`` of the two lines of field ``n-1`` that lie above and below line ``y`` in the
  frame: lines ``y`` and ``y+1`` if field ``n`` is a bottom field, lines ``y-1`` and ``y`` if it is a top field.

The pixel has changed if ``|P - O| > CHANGE_T``. It combs if ``P > max(A, B) + COMB_T`` or ``P + COMB_T < min(A, B)``.
A pixel without both neighbours (the first line of a top field, the last line of a bottom field) never combs.
Where field ``n-1`` or ``n-2`` is not a valid slot with the expected sequence number, or its data did not land in
time, the pixel is skipped: it counts as neither, and ``SKIPPED`` counts it.

Zones
-----

The picture is a grid of ``ZONES/4`` columns by 4 rows. The zone of ``(x, y)`` is column ``x / ZONE_W`` and row
``y / ZONE_H``, each limited to the last one, and the zone's number is ``row x (ZONES/4) + column``. Each zone counts its changed pixels ``C`` and combing pixels ``K`` of the field, in 18-bit counters, and at
the field end keeps two bits of the field in a ten-field history:

* ``d`` (differs): ``C >= MOTION_MIN``;
* ``k`` (combs): ``K >= COMB_MIN``.

A zone is *moving* if any field of its window has ``d``. A moving zone follows *video* if at least three fields of
its window have ``d`` and every one of them also has ``k``. Video overlays, captions and scrolls follow video, and film
with motion never does, because the second field of a film frame differs from the field two back without combing. A
zone is *starting* if one or two fields of its window have ``d`` and each of them has ``k``. The first field of a
shot after a still picture differs and combs against the still, and so does the second when it begins a new film
frame. A zone whose only fields with ``d`` are these is starting and does not follow video.

Cadence hypotheses
------------------

A hypothesis is a cadence and the position ``p`` of the newest field in its cycle. Each position has a role:

=========== ====== ===================================================================================
Cadence     Cycle  Role of positions 0, 1, ... (N new frame, S second field, R repeated field)
=========== ====== ===================================================================================
3:2         5      N S N S R
2:2         2      N S
2:3:3:2     10     N S N S R N S R N S
=========== ====== ===================================================================================

This gives 17 hypotheses, numbered 0 to 4 for 3:2 at ``p`` = 0 to 4, 5 and 6 for 2:2, and 7 to 16 for 2:3:3:2. A
field at ``j`` fields before the newest has position ``(p - j)`` mod the cycle. A field is consistent with its role
as follows: N always; S if it has no ``k``; R if it has no ``d``. A zone is consistent with a hypothesis when it is not
starting and all ten fields of its window are.

Vote and lock
-------------

At each field end, the zones that are moving and do not follow video are the *voting* zones. For each hypothesis the
vote counts the voting zones consistent with it, and the best hypothesis is the one with the largest count, the
lowest number winning a tie. An unlocked channel locks when there is at least one voting zone and every voting zone
is consistent with the best hypothesis. A starting zone votes for no hypothesis, so the channel does not lock while
one is in the window. Lock adds no hysteresis, so a clean window locks at once.

A locked channel advances its hypothesis by one position at each field end and checks the new field in every zone. A
zone that does not follow video rejects a field in role S if it is moving and has ``k`` for the field, and a field
in role R if it has ``d`` for the field. The zone is moving when any field of its window, the new one included, has
``d``, so a field in role S that combs is rejected even when it shows no change against the field two back. Whether
the zone follows video is judged on the ten fields before the new one, because a cut seen in the new field would
otherwise look like video. This holds for zones that were still or starting before the field, so a cut from a
still picture to another shot is rejected in the middle of a film frame, and so is a new film frame of the shot
that comes in role S at the field after the cut. Any rejection unlocks the channel at that field end, and
``UNLOCKS`` counts it. The channel cannot lock again in the same evaluation.
A locked channel with no moving zone stays locked (a still picture confirms every frame).

A zone that starts to show video after a still picture, such as a video insert, is starting at its first two fields
with ``d`` and follows video from the third. A locked channel checks the first three of these fields as film, and
any three consecutive positions of each cadence include one in role S, so the insert unlocks the channel. The
channel can lock again on its other zones from the evaluation of the insert's third field, or of its fourth when
the third was rejected.

Confirmation
------------

While the channel is locked after the field end of a field in role S, the film frame made of that field and the one
before it is confirmed and enters the channel's frame queue. Its hold is 3 fields if the next position is R and 2
otherwise. A channel that locks at a field in role S confirms that field's frame at once. A frame whose second
field is rejected is never confirmed, and since the queue holds only confirmed
frames, no locked output frame mixes fields of two film frames.

Output timing
-------------

The output counts time in house fields, two for each ``vout_frame_req``. Each confirmed frame is held for its hold
in house fields. At a frame pulse the output takes the frame at the head of the queue for the whole output frame,
then consumes two house fields from the queue, removing every frame whose hold is used up. A 3:2 source at
59.94 fields a second thus gives the 29.97 Hz house frames A, B, B, C, D in each cycle of four film frames, and a 2:2
source gives one film frame for each house frame.

The age of a frame or field pair is counted in input fields: it is ``N - a``, where ``a`` is the sequence number of
its first field and ``N`` that of the newest complete field. A pulse shows a frame only when it is ready, that is
when the slots of both its fields are valid, and when its age is at most 7. Slot ``a`` mod 12 is rewritten from the
start of field ``a+12``, which begins more than three input field periods after a pulse that finds the frame at
age 7. An output frame shown at age 7 is therefore finished before its slots are rewritten whenever a house frame
lasts at most three input field periods, which covers every house rate that the redundant fields can follow (house
fields up to 25% longer than the input's, with 3:2 or 2:3:3:2).

The queue occupancy is the sum of the remaining holds, in house fields. The channel slips only by a redundant field
while the house rate is one that the cadence can follow:

* After a frame enters a serving queue with occupancy above ``HIGH``, one field is taken from that frame's hold if
  it is 3, so a repeated field is dropped (3:2 and 2:3:3:2). A 2:2 frame has no redundant field and is dropped whole.
* At a frame pulse of a serving queue whose head frame is at age 5 or more and whose occupancy is not below ``LOW``,
  the head frame's hold, or else the next frame's, is cut from 3 to 2 before the pulse consumes its two fields. The
  queue thus keeps its frames young when the house runs slower than the source.
* At a field end, a head frame older than 7 leaves the queue. Within the rates above this only removes the last
  field of a frame already shown.
* At a frame pulse with occupancy below ``LOW``, before the pulse consumes its two fields, the head frame's hold
  grows by one field if it is a three-field cadence, or by two for 2:2, so a field is repeated.
* At a frame pulse that finds a serving queue empty, or its head frame not yet ready, the last frame shown is shown
  again with ``vout_film`` at 1, and the repeat is counted. Nothing is consumed.

``SLIPS`` counts each drop and repeat. The queue starts when the channel locks. It fills until its occupancy
reaches ``START`` + 2, with no drop while it fills, and then serves the next frame pulse. It also starts at a pulse
whose head frame is ready and at age 4 or more, and serves that pulse. While it fills, each pulse shows the head
frame without consuming it, with ``vout_film`` at 1, so no output frame pairs fields of two film frames while the
channel is locked. At matched rates the first house fields of service can slip a few times while the queue settles
into its window. After ten house fields of service for 3:2 and 2:2, and twenty for 2:3:3:2, whose holds of 2, 3, 3
and 2 swing the occupancy furthest, it slips only when the input and house rates differ.

A pulse that can show neither the frame it would take nor the last frame shown (ready and at most 7 old) starts a
black frame with ``vout_film`` at 0. While locked, this happens after a lock until the first confirmed frame is
ready.

Unlocked output
---------------

While the channel is unlocked, each output frame weaves the two newest complete fields of opposite parity with
consecutive sequence numbers, with ``vout_film`` at 0, when the pair is ready and at most 7 old. Otherwise the pair
formed before it is taken under the same conditions, then the frame of the previous pulse, and failing these the
frame is black with ``vout_film`` 0. A field whose last write response has not yet returned at the pulse is
therefore never woven, and a pulse soon after a field end weaves the two fields before it. The output switches
between this source and the queue only at a frame pulse. The frame of the previous pulse serves as a fallback only
within one lock state, so a lock or an unlock clears it. An unlock empties the queue, and the frame in progress is
finished from its source.

Line fetch and missing data
---------------------------

For every line the pairing unit checks that its field's slot is valid and holds the expected sequence number. From a
failed check until the next ``vout_frame_req`` it sends black lines with ``vout_film`` at 0. Since a pulse selects
only ready frames whose slots are not rewritten before the frame ends, a check fails only where a field's write
failed or the line requests of a frame are held back for longer than that. Within a line, black is sent from the
first word that the line's own fetch has not landed with OKAY when the output reaches it, to the end of the line,
with ``vout_blank`` set on each black pixel, and ``BLACK_LINES`` counts the line. A read that lands after the
fetch that issued it has ended is discarded, however long its address or its data was held, so an output line
never shows old pixels of another line.

A line keeps the ``WIDTH`` in force when its request is sampled. A load that changes ``WIDTH``, ``HEIGHT`` or
``BASE`` invalidates every slot of the channel, so a field written at another geometry or base is never fetched
or compared. A line requested after the load whose field was written before it fails its check, so the frame is
black from that line on, with ``vout_film`` at 0 and without a count in ``BLACK_LINES``. A frame shows data again
once the fields that the output selects were written after the load. A line being sent at the load ends at its own
``WIDTH``, and those of its words that were not fetched by then (normally only past pixel 1,536) are black with
``vout_blank``, which ``BLACK_LINES`` counts. The first field after the load has neither field ``n-1`` nor field
``n-2``, and the second has no field ``n-2``, so all pixels of both are skipped (``SKIPPED`` grows by
2 x ``WIDTH`` x ``HEIGHT`` of the new settings), and both fields enter the zone histories without ``d`` or ``k``.

Frame store traffic
-------------------

At 1080i59.94 a channel writes 13.8 bits a clock, reads 7.9 for the statistics and up to 9.9 for the output, which
for four channels is 126 of the 256 bits a clock that the port moves. Each writer's FIFO holds 16 beats (four
bursts) shared by the two planes, and the four writers share a W queue of 13 beats in front of the port. With all
four channels writing at the standard's active pixel rate (one pixel per 1.699 clocks of 126 MHz), a stall of the
write data channel (``fs_wready`` low) or of the write address channel (``fs_awready`` low) of up to 96 clocks is
ridden out with no dropped burst at any channel. At 7.5 ns the same pixel rate is one pixel per 1.798 clocks, and
the figure is 103 clocks. A longer stall can drop whole bursts, and the field's slot then stays invalid.

Resets
------

The behaviour of each reset alone, and the minimum lengths, are in ``doc/interface.rst``. A core reset invalidates
every slot and empties the queue. The first field after a core reset has no field ``n-1`` or ``n-2``, so its pixels
are skipped.
