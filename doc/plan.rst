Plan
====

Butterfish-IVTC is closed as one flat level, ``ivtc``, in IHP SG13G2 on the approved cell list (see the Approved
cell list). One layout is signed off at two speed grades: 126 MHz, and 133.33 MHz for a chip variant on DDR2-533
memory. The layout is closed at the faster grade, and each grade's sign-off times it at its own period. The block
holds 120,932 synthesized cells at 7.5 ns after the clock gates of release 1.3 (141,453 at the RTL freeze) and
twelve RM_IHPSG13_1P_512x64_c2_bm_bist macros, three for
each channel. The sizing parameter ``ZONES`` is 4, the value in its range of 4 to 32 that comes nearest the
specification's estimate of about 110,000 cells (see Trial synthesis). The block stays above that estimate at every
value, because its registers (landing space, writer FIFOs, port registers and 42,490 scan flops in all) and not its
zones set its size. The locked limits plan 220,000 cells, a ceiling that sign-off's size check applies and that the
block meets. The function is specified in the Specification, the ports and registers in the Interface document, the
units in the Units document, the floorplan in the Floorplan document and the constraints in the Timing constraints
document. This page derives the main sizes and margins.

Clocks and modes
----------------

============ ========== ============ ========== ================= ===================================================
Clock        Mode       Grade        Period     Setup uncertainty Source
============ ========== ============ ========== ================= ===================================================
``clk_core`` func       126 MHz      7.936 ns   0.238 ns (3%)     frame-store controller's user clock, DDR2-504 at 1:2
``clk_ctrl`` func       126 MHz      15.872 ns  0.476 ns (3%)     ``clk_core`` divided by 2, generated at its own pin
``clk_core`` func       133.33 MHz   7.5 ns     0.225 ns (3%)     frame-store controller's user clock, DDR2-533 at 1:2
``clk_ctrl`` func       133.33 MHz   15.0 ns    0.45 ns (3%)      ``clk_core`` divided by 2, generated at its own pin
both         shift      both         40 ns      1.2 ns (3%)       scan shift at 25 MHz
============ ========== ============ ========== ================= ===================================================

Hold uncertainty is 0.05 ns everywhere, and 0.15 ns of allowed skew between the two clock pins is added to both
uncertainties on the paths between them. The setup uncertainty from core to control is then 0.626 ns at 126 MHz and
0.600 ns at 133.33 MHz, from control to core 0.388 and 0.375 ns, and the hold uncertainty 0.2 ns both ways. Sign-off
applies 5% on-chip variation to cells and nets. The layout is closed at 7.5 ns, so at 126 MHz every ``clk_core``
path has 0.423 ns more (0.436 ns of period less 0.013 ns of uncertainty). The reset wires are bounded to one core
period, 7.5 ns in the layout.

The clock tree starts at the southwest corner. Its insertion delay at the slow corner must stay at or below 3.0 ns
and its skew at or below 0.6 ns, the specification's limits. Release 1.4 keeps both 5% inside these limits, at
2.85 and 0.57 ns, so that an ECO on the released layout can still add a clock cell, and ``make check-clocks`` fails
at these bars at every corner. Each quadrant of the die gets its own buffered trunk from the clock pin, with double
width and spacing, and the buffer at the quadrant's centre drives its four tap points. Below the taps the tree
builder makes leaf clusters of at most eight sinks, because the Liberty's fanout limit of 8 binds clock nets too.
The smallest buffers are off the list, so the trunk is placed by script, and the taps nearest the pin are trimmed
with the list's buffers to the latest one. The structure and its figures are in the Back end document.

Budgets
-------

============================== ================================== ==================================
Path                           126 MHz, slow corner               133.33 MHz, slow corner
============================== ================================== ==================================
macro read data to capture     7.936 - 0.238 - 6.77 - 0.3 =       7.5 - 0.225 - 6.77 - 0.3 =
                               0.63 ns plus the macro clock lead  0.205 ns plus the macro clock lead
``fs_`` pin to port register   7.936 - 4.4 - 0.238 = 3.30 ns      7.5 - 4.4 - 0.225 = 2.875 ns
``vin_``, ``vout_`` pins       7.936 - 3.2 - 0.238 = 4.50 ns      7.5 - 3.2 - 0.225 = 4.075 ns
``csr_`` pins                  15.872 - 7.9 - 0.476 = 7.50 ns     15.0 - 7.9 - 0.45 = 6.65 ns
read-data broadcast            port register, regional copy for   the same
                               each channel, landing register:
                               one clock each
zone counter update            zone select and an 18-bit          the same
                               increment in one clock
field-end evaluation           pipelined over at most 1,000       the same
                               clocks, against a field blanking
                               of at least two lines
============================== ================================== ==================================

A macro read takes 6.45 ns of access, 6.77 ns with the 5% derate, and the capture flop 0.3 ns of setup. The capture
flops sit at the macro pins with no logic between. The macro's clock is joined one leaf level ahead of its capture
flops, and that lead adds to the read budget. With the lead in the band of 0.15 to 0.32 ns, a read has 0.355
to 0.525 ns at 133.33 MHz and 0.78 to 0.95 ns at 126 MHz. The port budgets outside the block are the same in ns at
both grades, so each pin's share inside is the period less the budget and the setup uncertainty. Every ``fs_`` port
has a register at the pin for that reason. The zone counter update and the line request path take no further
register stage at either grade, because each zone counter must update in its pixel's clock and the line latency
below must not grow.

Clock skew
----------

``make check-clocks`` measures the skew over every ``clk_core`` sink, the macro clock pins included. The earliest
sink is then a macro, clocked ahead of its capture flops, and the skew falls into two parts: that macro's lead over
the mean of its capture flops, and the register spread from that mean to the latest register. The bar of 0.57 ns at
slow is split between them as follows.

========================== ============================== ===============================
Part at slow               Release 1.3 (``ivtc-flow-32``) Release 1.4, at most
========================== ============================== ===============================
lead of the earliest macro 0.275 ns                       0.32 ns (band 0.15 to 0.32 ns)
register spread            0.321 ns                       0.25 ns
skew                       0.597 ns                       0.57 ns
insertion                  2.826 ns                       2.85 ns
========================== ============================== ===============================

On release 1.3 the earliest sink was ``u_ch1.u_pair.u_sram_b``. The two parts are rounded and add up to 0.596 ns.
The lead and the read budget pull against each other. A shorter lead leaves more of the bar to the registers but
takes it from the read path, which has only 0.205 ns plus the lead at 133.33 MHz, and a longer lead does the
reverse. The ECO stage therefore moves any macro whose lead on the extraction lies outside the band
(``macro_lead_band`` in ``flow/eco.tcl``, which starts at 0.17 ns so that the final extraction stays above 0.15),
and takes trims out of sub-taps that the extraction finds late, which
narrows the register spread. ``make check-clocks`` holds each macro's lead at slow to the band of 0.15 to 0.32 ns
besides the skew bar. The macro read paths at slow are timed by sign-off's slack
check at each grade.

Memories
--------

================= ============================================================= ======== =======================
Macro             Contents                                                      Words    Accesses a pixel
================= ============================================================= ======== =======================
0, line store     two field n-1 luma lines of 240 words (8 pixels a word) and a 512      0.75 at most, half of
                  32-word ring of field n-2 luma                                         them landing writes
1, 2, prefetch    four fifths of an output line, 1,536 pixels of 20 bits        480      0.63 at most
================= ============================================================= ======== =======================

A macro has one port. Video reads go first and landing writes take the free cycles. Reads from the frame store are
two-beat bursts, and space for both beats is reserved when the read is issued, so the R channel never waits.

Field slots
-----------

Each channel keeps twelve field slots in the frame store. The first field of a film frame is written during field
``a``, and slot ``a`` mod 12 is written again from the start of field ``a+12``. The budget is kept in input fields,
because a slower house stretches every house field. A frame's age is the number of complete fields after its first,
and the slip synchronizer acts on the age of the head frame as follows.

=================== ===============================================================================
Age of the head     Action
=================== ===============================================================================
4 at a pulse        a filling queue starts and serves the pulse
5 at a pulse        a serving queue drops the repeated field of its first three-field frame
7 at a pulse        the oldest age at which a frame is shown
8 at a field end    the frame leaves the queue
=================== ===============================================================================

A frame shown at age 7 leaves fields ``a+8`` to ``a+11`` to be completed before its first slot is rewritten, which
takes more than three input field periods from the pulse. An output frame lasts at most one house frame, that is
2.5 input field periods with house fields 25% longer than the input's, the slowest house that 3:2 and 2:3:3:2 can
follow by dropping redundant fields. The last read thus ends half a field period before the rewrite at that rate,
and a full field period before it at matched rates. The drop at age 5 keeps a queue on a slow house from reaching
age 8 with frames not yet shown, so within these rates only the last field of a frame already shown ever leaves at
age 8. Eight slots, as first planned, leave 2:3:3:2 frames to be overwritten before their last read at some house
phases.

Frame-store traffic
-------------------

=========================================================== =============== ===============
Stream, per channel at 1080i59.94                           Bits a clock at Bits a clock at
                                                            126 MHz         133.33 MHz
=========================================================== =============== ===============
field write, 20-bit pixels and 8-bit luma plane             13.8            13.0
statistics read, field n-1 and n-2 luma                     7.9             7.5
output read, both fields of each output frame at 1080p29.97 9.9             9.4
total                                                       31.6            29.9
=========================================================== =============== ===============

Four channels need 126 of the 256 bits a clock that the port moves at 126 MHz, and 119 at 133.33 MHz, because the
streams' bit rates are fixed and the faster clock moves its 256 bits more often. That leaves room for DDR2 refresh,
turnarounds and bank conflicts. Writes are four-beat bursts from a FIFO of 16 beats (four bursts) for each channel,
and with the shared W queue of 13 beats in front of the port they ride out a write stall of 96 clocks (see the
Frame-store units document, section Stall margin).

Output latency
--------------

A line request is answered in six clocks: request register, read address, macro access, capture, unpack, output
register. The limit is seven clocks at both grades. The line's first four fifths are in the prefetch buffer before
the request can arrive, because a line's fill takes far less than the shortest request spacing.

Benches and the period
----------------------

Sign-off runs every run of the main bench and of the extra benches with ``+period_ns`` set to the first clock of
the grade's design file, 7.936 ns from ``design.json`` and 7.5 ns from ``design_133.json``. The bench part of the two
design files is the same, and sign-off builds the benches with a time unit of 1 ns. Every use of the period and
every delay in ``tb/ivtc_tb.sv``, ``tb/seq_wrap.svh``, ``tb/ivtc_tb_pkg.sv``, ``tb/ivtc_seq_tb.sv``,
``tb/ivtc_seq_pkg.sv``, ``tb/video_source.sv``, ``tb/video_sink.sv``, ``tb/fs_memory.sv`` and
``tb/csr_manager.sv`` is listed below.

=============== ======================================================= =============================== ==============
Use             What the bench does                                     Where                           Counted in
=============== ======================================================= =============================== ==============
clocks          half a period high and half low, ``clk_ctrl`` toggled   ``ivtc_tb``, ``ivtc_seq_tb``    the period
                at each rising edge of ``clk_core``
reset drives    0.3 of a period after an edge, and in ``reset_both`` at ``ivtc_tb``                     parts of a
                a random 5% to 94% of a period                                                          period
waiting         a jump of the target less two clocks plus a quarter,    ``ivtc_tb``, ``video_sink``     clocks
                then rising edges up to the target clock
watchdog        the run's limit times the period: 120,000 to 500,000    ``ivtc_tb``                     clocks
                clocks by run, 4,870 a field plus 100,000 in
                ``seq_wrap``
watchdog        the clock count against the limit, and three field      ``ivtc_seq_tb``                 clocks
                periods without progress
input drive     every input of the design changes 1 ns after the        frame store, control manager,   ns
                rising edge (``assign #1``)                             source and sink
=============== ======================================================= =============================== ==============

The 1 ns drive offset is the one fixed time in the benches. It falls in the high phase of the clock at both grades
(3.968 and 3.75 ns long), so the design samples each input at the same edge as before. The slip sequence bench
drives on the falling edge and uses no delay of its own. The watchdog of ``ivtc_tb`` takes the period at time 0,
from a variable that the clock process sets from ``+period_ns`` in another initial block. Should the block that
starts the run go first, the watchdog would use the default of 7.936 ns and give a run at 7.5 ns 5.8% more clocks,
never fewer.

Every checked figure is counted in clocks or in fields by the bench's clock counter, and none reads the simulation
time. These are the line latency (at most 7 clocks, and a request without a pixel within 12 clocks fails), the
pixels a clock inside a line (at least 1.0), the re-lock in fields (at most 12), the mixed frames (none), the
``STATUS`` reads (2,200 clocks after each field end) with their counters, and the interface rules: three valid
pixels in any five clocks, frame-store reads answered after 22 to 34 clocks and writes after 14, refresh for 20
clocks in each 983, a ready dropped for one clock in eight, and an unanswered control access after 200 control
clocks. The stimulus is timed in clocks too. The source sends pixel ``x`` of a line ``floor(56x/33)`` clocks after
the line starts, which is 74.25 MHz only at 126 MHz. At 7.5 ns the same clocks carry 78.6 MHz, more densely than a
74.25 MHz source would at 133.33 MHz (0.557 pixels a clock), so the bench stays the harder case in clocks. Gate
simulation runs the same benches on netlists without cell delays.

A run at 7.5 ns therefore goes through the same clocks as at 7.936 ns, and one period serves CI, whose function
group stays at 126 MHz on ``signoff/ivtc_ci.toml``. The 133.33 MHz sign-off runs the benches at 7.5 ns as its own
check. The power on the workload is the one figure drawn from the bench runs that depends on the period, because
power counts the workload's switching per unit of time, and it is expected to be higher at 133.33 MHz. It was not
measured at that grade. None of the benches was run at 7.5 ns for this page. The
reference model (``model/ivtc_model_pkg.sv``) was not read for this, and a search of it found no use of the
simulation time.

RTL freeze
----------

The RTL was frozen after the first full pass through layout and sign-off, at commit 2a55ef9, the last change to
``rtl/``. The outline was then fixed from the synthesized area of that RTL (see the Floorplan document). A later
change to the RTL needs a reason from a sign-off report, a review finding or a failing test, and its run record
names that reason.

One change followed the freeze. The testbench run ``test=short_line`` found that the field writer did not flag a
line that ends before its first beat (12 pixels or fewer, among others), so such a field's slot turned valid with the
line unwritten. The writer now checks every line start against the end of the line before (commit af7c2e1). The
netlist then has 141,284 cells and fills 61.99% of the frozen outline.
