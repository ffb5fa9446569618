Function faults after release 1.4
=================================

Directed tests at the ports of ``ivtc`` found seven faults in the RTL of release 1.4 (commit 0c28adf, the RTL of
release 1.3), with inputs that the interface allows. The RTL had been frozen since 2a55ef9, and these faults are
the reason for the RTL changes of this record. Each fault got a mend of its cause and a test in a new extra bench of
``signoff/ivtc_common.toml`` (``tb/README.rst``, sections Queue bench and Port benches). Every new run below except
the two ``+drop`` runs fails on the RTL of 0c28adf and passes on the mended RTL; each was run both ways in its own
Verilator build with the sign-off command's flags.

Faults, mends and tests
-----------------------

======================================= ================================ ===============================================
Fault                                   Test (bench, run)                On 0c28adf
======================================= ================================ ===============================================
mixed frames while locked, before the   ``ivtc_queue_tb`` ``fill``       cycle 23,291: channel 1 line 0 has film 0, and
queue serves                                                             channels 0 and 2 each send a mixed frame
slots rewritten while their frame is    ``ivtc_queue_tb`` ``slow``       10 black lines from failed slot checks on each
shown, house 15 to 25% slower                                            of the 2:3:3:2 channels at 20% and 25%
frames selected before their slots are  ``ivtc_queue_tb`` ``late``       cycle 15,842: a black line while field 0 was
valid                                                                    valid, 224 black lines on the video channel
write stalls drop bursts inside the     ``ivtc_stall_tb`` W and AW       cycle 75,267: 6 bursts dropped at channel 0
stated figure                           runs at 36 clocks                with W stalls, 2 with AW stalls
settings loaded while the output runs   ``ivtc_load_tb`` ``width_line``  a 512-pixel line held ``vout_valid`` 1,792
                                                                         clocks past its end
                                        ``ivtc_load_tb`` ``width_pass``  pixel 320 of a 448-pixel line shows line 0
                                                                         of another pass with ``vout_blank`` 0
                                        ``ivtc_load_tb`` ``base``        ``STATUS`` after field 6 differs from the
                                                                         model, and a line of frame 3 shows memory
                                                                         never written for its field
rejection needs d for the field itself  ``ivtc_vote_tb`` ``drop_s``      cycle 84,681: channel 1, field 16 combs in role
                                                                         S and is not rejected
                                        ``ivtc_vote_tb`` ``cut_s``       cycle 27,890: channel 0 line 0 shows field 4
                                                                         with film 0 where field 2 with film 1 was due
                                                                         (the first fault, see below)
``CTRL.APPLY`` lost at the load's edge  ``ivtc_apply_tb`` ``edge``       cycle 71,239: ``CTRL`` = 2 written at the take
                                                                         reads 0 and is never loaded
``CTRL.APPLY`` taken during a core      ``ivtc_apply_tb``                cycle 6,629: ``CTRL`` reads 0 during the reset
reset                                   ``core_reset``
======================================= ================================ ===============================================

The run ``cut_s`` came after the mends. Its runs below were built with the Verilator flags of ``make seq-wrap``, and
on the mended RTL it also passes in a build with the sign-off command's flags. It sends a still picture of 11 or 12
fields and then a cut to 2:3:3:2 with ``MOTION_MIN`` 128 and ``COMB_MIN`` 64, so that the first field of a later film
frame combs (K = 96) without a change (C = 96) and comes in role S. On the RTL of 0c28adf its first failure is the
first fault's. With only the vote line of 0c28adf put back into the mended RTL it fails on the vote::

    BENCH FAIL at cycle 113501: channel 0: field 22, the first of film frame 6, combs in role S without a change and was not rejected (STATUS 0016009b)

In a copy of the bench that goes on after a failure and leaves out the line compare, the same build fails this check
on all four channels, at field 22 on channels 0, 1 and 3 (locked on 3:2 at phase 3) and at field 23 on channel 2
(locked on 2:2 at phase 1). On 0c28adf itself, in a copy of the bench without the line compare and the film bit of
``STATUS``, the run fails at the same cycle on the same field (``STATUS`` 0016001b). Without the ``STATUS`` checks as
well, 0c28adf sends the frame of fields 21 and 22 (film frames 5 and 6) with ``vout_film`` 1 at cycle 125,780. With
the present model and bench, ``drop_s`` also fails first at cycle 27,890 on 0c28adf, and at cycle 84,681 as above
with the vote line alone.

The mends, with the registers that each adds:

* Slip synchronizer (``rtl/slip_sync.sv``): each queue entry carries its age in input fields, and a pulse shows a
  frame or pair only when both slots are valid and it is at most 7 fields old. While locked and filling, the pulse
  shows the ready head with film 1 without consuming it, or black, and never the unlocked pair. A frame that turns 8
  leaves as a drop, a filling queue starts at a ready head of age 4, and a serving queue whose head is 5 or more old
  cuts a hold of 3 to 2. The slot checks are registered, so ``sel_valid`` comes three clocks after the pulse. 99
  registers a channel. The testbench's ``mixed_frames`` now counts every frame sent while locked, whatever its
  film flag.
* Frame-store manager (``rtl/fs_manager.sv``): a four-entry address queue and a shared ring of 10 W beats that pops
  one beat a clock, and grants that no longer wait for the address. With four channels at the active pixel rate a W
  or AW stall of up to 36 clocks drops no burst (the specification's 96 clocks came from the line average of one
  writer alone). In ``fs_manager`` alone, synthesized at 7.5 ns, 2,259 flops became 4,478.
* Pairing unit and channel (``rtl/pairing_unit.sv``, ``rtl/ivtc_channel.sv``, ``rtl/luma_store.sv``): a line keeps
  the ``WIDTH`` of its request and a pass the geometry and ``BASE`` of its start, and a load that changes ``WIDTH``,
  ``HEIGHT`` or ``BASE`` clears every slot of the channel. 83 flops a channel.
* Cadence vote (``rtl/cadence_vote.sv``): a role S field that combs in a zone moving in its window is rejected,
  whether or not it has d. No register added.
* Control registers (``rtl/csr_regs.sv``, ``rtl/csr_shadow.sv``): ``CTRL.APPLY`` is a toggle request that the take
  copies, and the take waits for the released core reset. 12 registers.

Bars of the layout
------------------

The mended netlist needs more cells than the frozen RTL from which the outline was fixed. Its layout met two bars of
the flow that the release 1.4 layout had not come near.

The floorplan stage stopped the first build (``ci-15``, commit 592f196): 3,740,253 um2 of cells with the macros
fill 62.28% of the frozen core, and the stage stopped at 62.05% while ``check-floorplan`` and ``check-util`` allow
62.5%. The stage now stops at 62.5%. The die, core and pins are those of RTL freeze.

On the layout of commit 4c5265e (``ivtc-flow-37``, without the slip synchronizer's change) sign-off read setup
+0.1425 ns at 7.5 ns and failed hold at fast on seven endpoints by up to 0.0135 ns, from ``u_fs.bc_data`` to
``u_ch1.u_pair.land_data``. The ECO had read +0.051 ns on its own view. The launch and the capture sub-tap of the
worst path had each lost a trim in the ECO, and the ECO times the clock nets that it changes on its estimates::

    fail hold/func/fast_1p32V_m40C: -0.013515 ns (at least 0), u_fs.bc_data[415]$_DFF_P_/Q to
    u_ch1.u_pair.land_data[0][0][159]$_DFF_P_/D; 7 of 90976 endpoints miss, by 0.05649 ns in all

A hold ECO on the extraction of the ECO's result (``flow/eco_hold.tcl``, ``doc/plan_backend.rst``) was added. On
the same layout the extraction of ``eco.def`` read hold -0.013 ns, as sign-off had, and the stage added 44 hold
buffers::

    before the hold ECO: setup -0.028 ns, hold -0.013 ns
    [INFO RSZ-0032] Inserted 44 hold buffers.
    after the hold ECO: setup -0.028 ns, hold 0.032 ns

The mended layout
-----------------

CI's rehearsal ``ci-16`` (54ea2de) built ``ivtc-flow-38`` from the mended RTL, and ``ci-18`` (e19d394, the same
RTL and flow) rebuilt it byte for byte (final DEF MD5 eb314efc). Its layout checks pass but one, at both grades:

=========================================== ========================== ==========================
Figure                                      126 MHz (7.936 ns)         133.33 MHz (7.5 ns)
=========================================== ========================== ==========================
setup at slow, sign-off's slack check       +0.559 ns                  +0.136 ns
hold, every corner                          +0.033 ns                  +0.033 ns
power on the workload, typ                  202.3 mW (``partial-2``)   214.0 mW (``partial-1``)
core insertion and skew at slow             2.754 ns, 0.581 ns         the same
synthesized cells, final instances          128,410, 169,349           the same
=========================================== ========================== ==========================

``make check-clocks`` fails at slow on the release bar of 0.57 ns for the skew, which stands open in
``signoff/pending``. The latest sinks are the W queue entries of the frame-store manager (``u_fs.wq_data[9]`` at
2.754 ns), whose bits lie under their ``fs_wdata`` pins along the whole north edge behind one clock gate each; on
this layout the wire from that gate's buffer to one of its sub-taps takes 0.743 ns. Four gates for each entry
(``ci-17``, 4e93028) gave the tree stage 96 gates instead of 66, one of them 932 um from its feed, and a trim target
of 2.971 ns with 7,619 trim buffers, so the change was reverted. The sign-off command's DRC, LVS, gate-level
simulation and RTL checks and the slip sequence run were not run on this layout.

Frame pulses close together
---------------------------

The interface had asked for frame pulses at least three clocks apart, a figure read from the RTL of 0c28adf, whose
slip unit answered a pulse in two clocks. The mended slip unit answers in three. The queue bench's run ``close``
(``ivtc_queue_tb``, commit f24d0ea) sends bursts of three and then two pulses and requests lines after the last
pulse of each burst. At three clocks apart it fails on the mended RTL on the 2:2 and 2:3:3:2 channels::

    BENCH FAIL at cycle 62257: channel 1 line 0 pixel 0: be100 (tag 8), expected be140 of field 10 line 0, film 1
    BENCH FAIL at cycle 70749: channel 1 output frame 6 mixes film frames (film 1, locked at the pulse 1)

At four and five clocks apart it passes. By the RTL, the pairing unit's ``sel_valid`` for the earlier pulse comes in
the clock in which the later pulse clears ``have_selection``, and sets it again with the earlier selection, so the
pass of lines 0 and 1 starts from that one. The interface now asks for four clocks, and the sign-off's list runs
``close`` at four. The run at three clocks stays in the bench as a listed miss (``tb/README.rst``). In a copy of the
RTL, taking ``sel_valid`` only in a clock without a pulse (``sel_valid && !frame_req``) passed ``close`` at three and
four clocks and the queue bench's other five runs. That mend changes the netlist, so it waits for the next layout.

Write stalls of 96 clocks
-------------------------

The specification had asked the writers to ride out a W stall of 96 clocks at the standard's pixel rate, and the mend
of the address and W queues lowered that figure to the 36 clocks that the design met, which still loses fields in a
DDR2 refresh of a 4 Gb part (tRFC 327.5 ns, 41 clocks of 126 MHz) with its precharge. The figure is 96 clocks again,
for W and for AW, with all four channels writing in step at one pixel per 1.699 clocks.

After a double close each writer holds two closed bursts, opens a pixel burst and a luma burst in its free slots, and
about 109 clocks after the close opens the next pixel burst. With three slots that burst needs both closed bursts
gone, which is 31 pops of the four writers into a W path of 11 beats. With four slots it needs one, and the fourth
writer's first burst is free at the 15th pop, so the W path needs 14 beats. The stall bench measured these options at
both pixel spreads, with the stall every 505 clocks from clocks 300 to 304 of the video and every 497, 516, 442, 449,
463, 521, 611 and 389 clocks, 26 runs for each length. Registers are counted at 258 for a W queue beat, 1,063 for a
writer's fourth slot with its address and queue entries, and 34 for an address queue entry:

============================================ ================= ====================== ======================
Writer slots, W queue, address queue         Registers added   Longest W stall        Longest AW stall
============================================ ================= ====================== ======================
3, 10, 4 (2a1ff3f)                           0                 36                     36
3, 20, 8                                     about 2,720       78                     not run
3, 26 / 27 / 28, 8                           about 4,260 /     90 / 92 / 94           not run
                                             4,520 / 4,780
3, 29, 8                                     about 5,040       96                     96
3, 30, 8                                     about 5,300       135                    not run
4, 10, 4                                     about 4,250       90                     90
4, 11 / 12, 4                                about 4,510 /     92 / 94                not run
                                             4,770
4, 13, 4 (the mend)                          5,026             96                     96
4, 14, 8                                     about 5,420       135                    not run
============================================ ================= ====================== ======================

Four slots with a W queue of 13 beats and three slots with 29 need about the same registers. The mend takes four
slots, because the wide multiplexer in front of the W port stays at 13 ways instead of 29, and the added flops lie in
the channels and not among the W queue entries, whose clock tree already sets the skew at the north edge. A deeper
address queue buys nothing with four slots, since AW meets 96 clocks with the four entries it has. An order of service
other than one burst from each urgent writer in turn was not simulated.

The new runs of ``ivtc_stall_tb`` were built with the sign-off command's Verilator flags against the RTL of 2a1ff3f
and against the mend. On 2a1ff3f every no-drop run fails, for example::

    BENCH FAIL at cycle 75267: channel 0: 33 bursts dropped with w stalls of 96 clocks
    BENCH FAIL at cycle 75267: channel 0: 20 bursts dropped with w stalls of 96 clocks      (+even)
    BENCH FAIL at cycle 75267: channel 0: 28 bursts dropped with aw stalls of 96 clocks
    BENCH FAIL at cycle 79607: channel 0: 30 bursts dropped with w stalls of 103 clocks     (+line=3954)

On the mend each passes with 848 bursts written on every channel, and the ``+drop`` runs at 97 clocks drop one burst
each (channel 0 for W every 497 clocks, channel 0 for AW every 516). At 96 clocks the mend also passes W and AW stalls
every 440 to 527 clocks in steps of 3 at both spreads (120 runs). A sweep of the length in the bench gives:

================================================= ====================== ======================
Pixel spread                                      W, longest / first     AW, longest / first
                                                  drop                   drop
================================================= ====================== ======================
one pixel per 1.699 clocks (126 MHz)              96 / 97                96 / 97
1,920 pixels over 3,733 clocks                    104 / 105              103 / 104
7.5 ns, 3,954 clocks a line, both spreads         103 / 104              103 / 104
================================================= ====================== ======================

Synthesized at 7.5 ns, the block has 5,026 registers more (50,455 against 45,429) and 4,080,786 um2 of cells against
3,739,693 on 2a1ff3f. With the macros this fills 66.10% of the fixed core against 62.27%, above the 62.5% at which the
floorplan stage stopped. The floorplan stage now lays out such a netlist in the frozen outline and reports the share,
which ``make check-util`` judges (the layout ``ivtc-flow-39``, in ``runs/signoff.rst``). The sign-off command's bench check
passes its 16 items, and every run of the extra benches in ``signoff/ivtc_common.toml``, each built directly with the
same flags, prints ``BENCH PASS``. The slip sequence run of ``ivtc_seq_tb`` was stopped after 72 minutes without a
result. The equivalence checks, coverage and the mutants were not run on the mend by itself.

Cut after a still picture
-------------------------

A zone followed video when every field of its window with ``d`` also had ``k``. After a still picture the first
field of a new shot differs and combs against the still, and so does the second when it begins a new film frame, so
a zone whose only fields with ``d`` were these passed as video. Such a zone neither rejected a field nor voted. With
the channel locked on 2:3:3:2 and a cut to 2:2 in role N, the first field of the next film frame came in role S with
``d`` and ``k`` in every zone and was not rejected, and the frame of film frames 200 and 201 was confirmed. With a
cut in role S the channel unlocked, but at the next field only the zones where frames 200 and 201 show the same
picture voted. They agreed with 3:2 position 1, so the channel locked in role S and confirmed the same mixed frame,
which the filling queue showed at the next pulse with ``vout_film`` 1.

The zone tracker (``rtl/zone_tracker.sv``) now needs three fields with ``d`` in the window, each with ``k``, for a
zone to follow video, both for the vote and for the rejection test on the ten fields before the new one. A zone
whose one or two fields with ``d`` all have ``k`` is starting: it clears its 17 consistency bits, so it counts as a
voting zone that agrees with no hypothesis and the channel cannot lock while it is in the window. No register is
added, only a count of the ten ``d`` bits in each zone. The reference model and its self-test follow the rule
(``make model-check``: 218 checks pass, and 12 of the 20 new ones fail on the model of 2a1ff3f). A video insert that
starts after a still is now checked as film at its first three fields and unlocks a locked channel, which can lock
again on its other zones from the insert's third or fourth field (specification, "Vote and lock").

The vote bench has two new runs (``tb/README.rst``, "Port benches"). ``still_n`` is the case in role N at 4 zones.
``still_s`` is the case in role S, with one column of the shot held at one picture, at the block's 4 zones (a held
row) in the sign-off list and at 32 zones in a build with ``-DVOTE_ZONES=32``. Each was built with the Verilator
flags of ``make seq-wrap``, once with the RTL files of ``design.json`` and once with those of 2a1ff3f, and run with
``+verilator+seed+1 +period_ns=7.936``:

================================ ==================================================== ==========================
Run                              RTL of 2a1ff3f                                       Mended RTL
================================ ==================================================== ==========================
``still_n``, 4 zones             cycle 148,791, channel 3, field 29                   pass, 251,189 clocks
``still_s``, 4 zones             cycle 137,851, channel 0, field 27                   pass
``still_s``, 32 zones            cycle 137,851, channel 0, field 27                   pass
``drop_s``, ``cut_s``            pass                                                 pass
================================ ==================================================== ==========================

::

    BENCH FAIL at cycle 148791: channel 3: locked in role S after field 29, so the frame of fields 28 and 29 (film frames 200 and 201) is confirmed (STATUS 001d00cf)
    BENCH FAIL at cycle 137851: channel 0: locked in role S after field 27, so the frame of fields 26 and 27 (film frames 200 and 201) is confirmed (STATUS 001b000b)

On the mended RTL every channel of both runs reads unlocked from the rejected field and locks on 2:2 again at field
11 of the shot. In a copy of the bench without the ``STATUS`` and pixel compares that goes on after a failure, the
RTL of 2a1ff3f sends these frames with ``vout_film`` 1: in ``still_n`` on channels 1 and 2 (the first line at cycle
184,620, fields 32 and 33), and in ``still_s`` at 4 and at 32 zones on all four channels (the first at cycle
145,260, fields 26 and 27)::

    BENCH FAIL at cycle 184620: channel 1 line 1: film output frame mixes field 32 of film frame 200 and field 33 of film frame 201
    BENCH FAIL at cycle 145260: channel 0 line 1: film output frame mixes field 26 of film frame 200 and field 27 of film frame 201

On the mended RTL ``make bench`` (the sign-off command's lock, design and bench checks, which run the main bench
alone) passed its 12 runs with ``relock_fields`` 12 and ``mixed_frames`` 0, in 49.5 s of simulation while the
machine ran other builds. The 10 further runs of ``ivtc_tb`` in ``signoff/ivtc_common.toml`` and the 18 runs of the
queue, stall, load and apply benches passed in Verilator builds with the flags above. The sign-off command's
coverage, mutant and gate-level checks, ``make synth``, ``make seq-wrap`` and the layout were not run. A run of
``ivtc_seq_tb`` (32,792 fields) in such a build was stopped after 51 minutes beside other jobs, before it printed a
verdict, so the slip sequence is unchecked on the mended RTL.

Late reads over four buffer passes
----------------------------------

A buffer pass took a new two-bit tag at its start, and a landed beat was written and counted when its tag matched
the current pass. Each macro has one read in flight at most, and a new pass can start while that read waits for AR
or for its data. With ``fs_arready`` low for thousands of clocks, four passes started in the same macro while one
read of line 0 was in flight, the fourth with line 0's tag, and line 0's late beats were counted as line 8's first
words. Line 8 then showed another line's pixels with ``vout_blank`` 0, since the fill count says how many words were
written, not which.

The tags are replaced by a bit per macro (``request_current``), set when the pass issues a read and cleared at every
pass start, and a copy of it in each landing entry (``land_current``), also cleared at a pass start. A read issued
by an earlier pass therefore lands stale however late it comes, and only beats of the current pass's own reads are
counted. Because a pass's reads are issued one at a time and a burst's beats come in order, the two fill counts
cover exactly the words that the pass wrote. The new pass issues its first read once the stale read has landed, as
before. Six flops a channel take the place of the 16 tag flops.

The load bench's new run ``late_read`` (``tb/README.rst``) gives read replies up to 700 clocks late and AR stalls of
100 to 2,100 clocks in overlapping chains, on video at 256 pixels, and compares every line with its own field and
line. Each RTL was built with the Verilator command of ``make seq-wrap``, with the top ``ivtc_load_tb`` and the
files of its ``[[extra_bench]]`` table, and run as ``Vivtc_load_tb +test=late_read``::

    2a1ff3f:  BENCH FAIL at cycle 91348: line 1 of frame 6 pixel 25: 3200c (tag 0 line 12) blank 0, expected be00c of field 13 line 0 (256 wide) in a 256-pixel line
    mended:   [319037] 335 lines with vout_blank, 3 line reads in flight over four lines of their macro, longest read 5359 clocks from AR valid
              BENCH PASS

With seeds 1 to 6 the run also fails on 2a1ff3f (first at cycles 71,381, 35,842, 244,266, 60,679, 42,161 and
62,627) and passes on the mended RTL. The RTL of this mend alone, without the next one, passes as well.

Frame pulses three clocks apart
-------------------------------

The slip unit answers a pulse in three clocks, so with pulses three clocks apart the earlier pulse's ``sel_valid``
reached the pairing unit in the clock in which the later pulse cleared ``have_selection``, set it again, and the
passes of lines 0 and 1 started from the earlier selection. The pairing unit now takes ``sel_valid`` only in a
clock without a pulse (``sel_valid && !frame_req``). That is the only place where the selection of an earlier
pulse can land after a later one, because ``sel_valid`` comes exactly three clocks after its pulse and the slip
unit serves pulses in order. A pass that starts from the earlier selection at four clocks or more is started again
at the later selection, like any pass at a pulse. No register is added, and the interface asks again for frame
pulses at least three clocks apart.

The queue bench's ``close`` run sends pairs of pulses exactly ``+spacing`` clocks apart with no line between them
and lines after the second, on film while locked. Its pair on channel 2 (2:3:3:2) comes with the queue serving and
selects a new film frame at its second pulse, which the run now counts and requires. The sign-off's list runs it at
three clocks again, beside four::

    2a1ff3f, +spacing=3:  BENCH FAIL at cycle 62257: channel 1 line 0 pixel 0: be100 (tag 8), expected be140 of field 10 line 0, film 1
                          BENCH FAIL at cycle 77864: channel 2 line 0 pixel 0: be140 (tag 10), expected 32180 of field 12 line 0, film 1
    mended, +spacing=3:   [91101] 1 pairs of pulses selected a new film frame with the second pulse
                          BENCH PASS
    mended, +spacing=4:   BENCH PASS (2a1ff3f passes as well)

Both mends together, synthesized with ``make synth THREADS=4`` against the RTL of 2a1ff3f in the same way:

=============================== ================ ================
Figure                          2a1ff3f          mended
=============================== ================ ================
cells                           128,410          128,503
registers                       45,429           45,389
cell area                       3,739,693.4 um2  3,737,066.3 um2
estimated slack at 7.5 ns       +0.01 ns         +0.02 ns
=============================== ================ ================

The mends change the netlist, so they need a new layout, which was not built. Equivalence, coverage, mutants and
the layout checks were not run on the mended RTL.

On the mended RTL the main bench passes (12 runs, ``make bench``'s command with ``-j 4``), and every run of the
extra benches of ``signoff/ivtc_common.toml`` passes in builds with the sign-off command's Verilator flags, at
7.936 ns, and ``late_read`` and both ``close`` runs also at 7.5 ns. The slip sequence run of ``ivtc_seq_tb``
(``+fields=32792``) passes in such a build in 58 minutes.
