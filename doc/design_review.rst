Design review
=============

The plan was reviewed before design work by reading the requirements and the plan alone, with concrete cases worked
by hand. A second reading of the plan added cases S1 to S6. Each finding below has its fix and the test or run that
covers it. The status column says whether that test or run exists and passes, as of the commit that the README's
status table names.

First review
------------

==== ========= ==================================================== ======================================================= =========================================== ========
Case Severity  Failing case                                         Fix                                                     Test or run                                 Status
==== ========= ==================================================== ======================================================= =========================================== ========
O1   serious   Refill beats back to back after a stall collide      Video reads first at the macro port, landing space for  ``test=workload`` (refresh-like stalls),    passes
               with prefetch reads; a beat lands in a full register a whole burst reserved at issue, two words read ahead   ``test=faults``
O2   serious   3:2 with motion in one zone of 24 and a dropped      Every zone checks every field of a locked channel, and  ``test=zone_drop``                          passes
               field is outvoted by static zones, a mixed frame     a moving zone that combs in a second field rejects
O3   moderate  Single-beat reads miss DDR2 rows                     Two-beat reads, one DDR2 burst of eight                 ``test=workload`` (skipped and black        passes
                                                                                                                            counters at zero)
O4   moderate  A late refill of the last fifth shows old pixels     Per-beat valid bits, black from the first missing word  ``test=refill`` (refill beats past pixel    passes
                                                                                                                            1,536 of a 1,920-pixel line 2,500 clocks
                                                                                                                            late), ``test=faults``
O5   moderate  Newest-frame choice at each pulse drops and repeats  Queue of confirmed frames, one taken per pulse          ``test=house_phase`` sets 0 to 2 (3:2 at    passes
               frames in a fifth of house phases                                                                            ten house phases in quarter-field steps),
                                                                                                                            ``test=slip``
L1   serious   A late or failed beat is used as the wrong pixels    Buffer pass in every read, OKAY and current beats only  ``test=faults`` (R low 2,000 clocks,         passes
                                                                                                                            SLVERR on a tail beat)
L2   serious   A control reset alone changes the channels'          Apply bit per channel, cleared by the load and by a     ``test=reset_ctrl``                         passes
               settings one field later                             control reset
L3   serious   Field slots have no valid state after a core reset   Valid bit and sequence number per slot                  ``test=reset_core``, ``test=faults``,       passes
               or a dropped burst                                                                                           four-state run
L4   moderate  A control reset drops BVALID under a manager that    The AXI4-Lite segment is reset with ``rst_ctrl_n``      ``test=reset_ctrl`` (each cycle of a        passes
               is not reset                                         (``doc/integration.rst``)                               write and a read)
L5   serious   Requests paused in mid-frame show a later film frame Slot check at every line fetch, black with film 0       ``test=pause``                              passes
               under the first, flagged as film                     until the next frame request
B1   serious   Pin channel and port strip too small for the         140 um strip, 190 um channel, sized again from the      trial placement density and global route    passes
               landing and capture logic                            trial placement                                         (``runs/``)
B2   serious   Macro clocked after its capture flops loses its      Macro clock joined to the register tree one leaf level  macro clock offset script, slack of the     passes
               0.6 ns read margin                                   ahead                                                   read paths after the tree
B3   moderate  2.0 mm2 cannot hold the planned registers            Utilization on the synthesized netlist, outline fixed   trial synthesis (``runs/synth.rst``)        passes
                                                                    at RTL freeze
B4   moderate  Headroom rests on single-beat reads                  As O3                                                   as O3                                       passes
==== ========= ==================================================== ======================================================= =========================================== ========

Second review
-------------

==== ========= ==================================================== ======================================================= =========================================== ========
Case Severity  Failing case                                         Fix                                                     Test or run                                 Status
==== ========= ==================================================== ======================================================= =========================================== ========
S1   serious   Eight slots cannot hold a 2:3:3:2 frame until its    Twelve slots, sized from the longest time from a        ``test=house_phase`` sets 2 to 4 (2:3:3:2   passes
               last read at some house phases                       field's write to its last read with the slip window     at ten house phases, no black line),
                                                                                                                            ``test=slip``
S2   serious   A cut from a still picture in mid frame is not       Any zone that changes and combs in a second field       ``test=cut_phase`` (a cut at each of the 17 passes
               rejected, since no zone follows a cadence            rejects, unless it follows video, which takes three     cadence positions), ``test=still_cut``,
                                                                    fields with d. A zone whose one or two fields with d    ``ivtc_vote_tb`` ``still_n``, ``still_s``
                                                                    all comb votes for no hypothesis
S3   serious   Dropping a redundant input field cannot correct the  Output time in house fields, holds of two or three,     ``test=slip`` (house faster and slower)     passes
               queue, which drifts until slots are overwritten      a slip changes one hold by one field
S4   moderate  The output source while unlocked is undefined        The newest two complete fields of opposite parity,      ``test=unlocked``                           passes
                                                                    film 0, switched only at a frame pulse
S5   moderate  Skew between the two clock pins is taken as zero,    0.15 ns allowed skew (``doc/integration.rst``), added   the SDC (``doc/constraints.rst``), timing   passes
               so hold between the domains can fail on the chip     to the uncertainty between the clocks
S6   moderate  A core reset alone returns the shadows to defaults   Shadows load once from the register file after each     ``test=reset_core``                         passes
               while the register file keeps the programmed values  core reset, without the apply bit
==== ========= ==================================================== ======================================================= =========================================== ========

The twelve runs of the testbench must finish in 40 seconds together, so O4, O5, S1 and S2 are covered by further runs
of the same testbench outside that set (``test=refill``, ``test=house_phase`` with sets 0 to 4 and ``test=cut_phase``
with sets 0 to 2), which hold 3.0 million clocks and take 53 seconds more. The house phases of O5 and S1 are 2,050
clocks plus 0 to 9 quarter fields after a field end, in fields of 9,740 clocks. While the queue settled, 3:2 slipped
once at phases 4 to 7 and 2:3:3:2 two or three times at every phase, as the specification allows in the first ten
(twenty for 2:3:3:2) house fields of service, and no phase slipped after that. The statuses of O4, O5, S1 and S2 come
from those runs on the testbench of this revision, and the others from the testbench on commit e0575d6 and the layout
runs recorded in ``runs/``.

Power and area recovery
-----------------------

The plan of release 1.3 (clock gates on the landing and entry registers, hold cells fixed at their cause) was read
against the release 1.2 repository for changes that would break a passing check.

==== ========= ==================================================== ======================================================= =========================================== ========
Case Severity  Failing case                                         Fix                                                     Test or run                                 Status
==== ========= ==================================================== ======================================================= =========================================== ========
P1   serious   A gated capture register would gate its SRAM's       The capture registers (``word_a``, ``word_b``,          ``equiv-final`` and the macro leads of      see README
               clock, since each macro joins the sub-tap above its  ``word_o``, ``window_low``, ``window_high``) stay       ``check-clocks`` on ``ivtc-flow-32``,
               capture flops                                        ungated                                                 gate simulation in the release run
P2   serious   ``check-floorplan`` fails once the synthesized area  The frozen netlist's area as ``CELL_AREA_UM2``, the     ``check-floorplan``, ``check-util``         passes
               falls below the 62% band                             current share reported beside it
P3   serious   A gate hung below a sub-tap pulls the trim target    New gates on the clock net, fed by trunks of their own  ``check-clocks`` at every corner            passes
               and the insertion late; past 32 gates the pin needs  (11 feeds), the split stage budgeted in
               a split stage                                        ``doc/plan_backend.rst``
P4   serious   The release run compares the new block with release  Views, ``check-model`` and the integration notes        ``rebuilt`` in the release run              see README
               1.2's committed views                                committed before the clean-checkout run
P5   serious   The mutant bar has no slack, and the edited enables  ``make function`` with ``signoff/ivtc.toml`` on the     the mutant check of that run and of the     see README
               move the draw                                        first gated commit                                      release run
P6   moderate  A proof against release 1.2's RTL fails on a change  The clock-gating commit proved before any macro change, ``make equiv-gating``                        passes
               to the macros' idle pins                             the macros' idle pins were not changed
==== ========= ==================================================== ======================================================= =========================================== ========

Speed grade
-----------

The plan of release 1.4, one layout signed off at 126 MHz and at 133.33 MHz, was read against the release 1.3
repository for cases that would break a passing check or a fixed behaviour of the block.

==== ========= ==================================================== ======================================================= =========================================== ========
Case Severity  Failing case                                         Fix                                                     Test or run                                 Status
==== ========= ==================================================== ======================================================= =========================================== ========
G1   serious   Both grades' release runs in one run take 365 to 393 One release run for each grade, each recorded on its    the records of the two release runs in      see README
               min, more than a run can hold (for each grade about  own, from a clean checkout of the same release commit.  ``runs/runs.csv``
               130 min of sign-off command and 44 of ``--release``, The second run rebuilds the DEF and GDS byte for byte
               and 17 to 45 min of flow and checks)
G2   moderate  The block's share of a port budget is taken without  Shares of period less budget less the 3% setup margin:  the port paths in ``runs/speed.rst``        see README
               the setup margin (3.1 instead of 2.875 ns for the    2.875 ns for the frame store, 4.075 ns for video and
               frame store at 7.5 ns), so the port paths are closed 6.65 ns for AXI4-Lite
               against too much time
G3   moderate  The gap at 7.5 ns is taken as the 0.44 ns of period, Expected WNS and failing endpoints counted first, and   the breakdown of release 1.3's layout at    see README
               where release 1.3's worst path stands at +0.396 -    the tree and placement tried before any RTL change      7.5 ns (``speed-1``, ``runs/speed.rst``)
               0.436 + 0.013 = -0.027 ns, so RTL work is planned
               that the layout may not need
G4   moderate  A register stage added for speed breaks a fixed      Neither path takes a stage, and the line latency stays  the bench's latency figure                  see README
               behaviour: each zone counter updates in its pixel's  at 7 clocks or less                                     (``bench_line_latency_cycles``) and the
               clock, and a line request gets its first pixel                                                               benches, which the lock check holds
               within 7 clocks                                                                                              unchanged
G5   moderate  The skew bar is shared with the macros' deliberate   The 0.57 ns split into a lead band of 0.15 to 0.32 ns   ``check-clocks`` at every corner, and the   see README
               lead (0.597 ns = 0.321 ns of register spread + 0.275 and at most 0.25 ns of register spread, with the read   macro read paths at slow
               ns of lead on release 1.3), and the same lead        budget beside it (Plan, section Clock skew).
               carries the macro read budget                        ``check-clocks`` fails at the release's bars
G6   moderate  The grade's limits are not among the locked limits,  ``signoff/ivtc_133.limits.toml`` in place before the    the lock check in every run                 see README
               so its configuration has no locked limits file of    work, included by ``signoff/ivtc_133.toml``. The lock
               its own to include                                   check passes only with it
==== ========= ==================================================== ======================================================= =========================================== ========
