Sign-off runs
=============

The sign-off command judges the block as configured in ``signoff/ivtc.toml``. Its report and logs go to the run's
own folder under ``build/``. This page keeps what each run decided, with a few lines from its output.

First whole run
---------------

The first whole run (``signoff run signoff/ivtc.toml``) read the layout of run ``ivtc-z4-flow-1`` (``ZONES`` 4,
commit 7392733 with the uncommitted ``ZONES`` change that followed, 141,359 synthesized cells) while the bench's
file list in ``design.json`` was still a placeholder. It was ended by the machine's memory limit after 15 minutes
of its timing and deck checks, when its own process held 14 GB beside the DRC, LVS and timing sessions and other
work on the machine. It printed no verdict. What it had judged by then:

::

    PASS  size         2 of 2 items passed, 38 s
    PASS  placement    3 of 3 items passed, 83 s
    FAIL  structure    4 of 6 items passed, 125 s
            fail constant_output: 30 constant outputs not listed under [[allow]] ...
            fail unread_input: 5 unread inputs not listed under [[allow]] ...
    PASS  grid         7 of 7 items passed, 243 s
    PASS  antenna      1 of 1 items passed, 245 s
    ERROR rtl          0 of 1 items passed, 297 s
            error run: ... read_verilog: yosys exited with 1: rtl/field_writer.sv:471: ERROR: syntax error, unexpected '@'
    PASS  equiv        6 of 6 items passed, 352 s
    PASS  macros       7 of 7 items passed, 667 s
    PASS  crossings    3 of 3 items passed, 763 s
    FAIL  electrical   10 of 19 items passed, 860 s
            fail fanout/func/slow_1p08V_125C: 3 pins over; worst clk_core_hwsws_1/X 17 (at most 8) ...
            fail port_buffers: 112 ports meet logic with no buffer or pad between ...
    PASS  slack        42 of 42 items passed, 873 s

The bench, coverage, mutants, gate simulation and power checks could not build the bench, and so failed. The
kit's DRC decks ran to their end in the run's folder after the run was gone, with no marker in the front-end,
back-end and well tables, but the run did not judge them, so DRC counts as not run.

The fixes that followed: the constant outputs and unread inputs are listed under ``[[allow]]`` with their reason;
the concurrent assertions became immediate checks in clocked blocks, which every reader of the RTL parses; the
ports get buffers before placement; clock nets are split to the fanout limit of 8; and the repair keeps a 15%
capacitance margin (``runs/route.rst``, "Electrical sign-off").

Function
--------

``signoff run signoff/ivtc.toml --only lock,design,bench,mutants,coverage -j 4`` on commit e0575d6:

::

    PASS  bench        16 of 16 items passed, 360 s
    PASS  coverage     3 of 3 items passed, 489 s
    FAIL  mutants      1 of 2 items passed, 749 s
            fail all: 63.333 % (at least 85), 19 of 30 caught (0 others proved equivalent)

The control draw passed with 14 of 20. The prover could not try the survivors for equivalence, because the RTL's
register arrays read as memories that it cannot model. The eleven survivors of the full draw are in the luma store's
landing and stale-beat handling (four), lost resets in the pairing unit, the statistics engine and the control
reset synchronizer (four), bit 5 of the shadowed height, one bit of the zone history in the repeat test, and bit 15
of a sequence number, which no short run reaches.

The testbench then checked the reset windows through the third clock edge after the release, ran a 40-line
picture and counted the skips of failed luma reads, which caught two more (the control reset synchronizer and bit 5
of the height): 21 of 30 and 14 of 20, with the twelve runs at 34.2 s together. Nine survivors remain: three in the
luma store's landing entries and stale beats, a beat valid bit that only 1,920-pixel lines reach, one zone history
bit, three lost resets that do not show at the ports after a reset, and bit 15 of a sequence number.

Electrical and slack on the repaired layout
-------------------------------------------

``signoff run signoff/ivtc.toml --only electrical,slack,clocks,placement,routing -D layout=build/closure`` on run
``ivtc-eco-7``:

::

    PASS  placement, routing, clocks, electrical (19 of 19)
    FAIL  slack        40 of 42
            hold/func/fast_1p32V_m40C: -0.04778 ns, u_ch3.u_slip.slot_seq[49]$_DFFE_PN0P_/Q to
            u_ch3.u_slip.slot_seq[8]$_DFFE_PN0P_/SCD; 112 endpoints

Setup slack at the slow corner is 0.426 ns. The hold miss is on paths between two quadrant trunks at the fast
corner, which sign-off times with 0.88 times the nominal capacitance that the ECO stage repairs against.

============================== ============== ==============
Figure                         first run      ``ivtc-eco-7``
============================== ============== ==============
setup slack, slow              passed         +0.426 ns
hold slack, fast               passed         -0.048 ns
electrical items               10 of 19       19 of 19
worst clock fanout             17             8
worst capacitance, slow        311.9 fF       254.6 fF
============================== ============== ==============

Second whole run
----------------

``signoff run signoff/ivtc.toml -j 4`` on the layout that the committed flow built at commit 97ce239 (netlist of
141,359 cells). It was again ended by the memory limit, after 53 minutes, while its DRC, LVS, gate simulation and
mutant runs went on beside a CI rehearsal on the same machine, and it printed no verdict. What it had judged:

::

    PASS  structure    7 of 7 items passed, 98 s
    ERROR rtl          0 of 1 items passed, 337 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2;
            read_verilog: yosys exited with 1: rtl/zone_tracker.sv:38: ERROR: syntax error, unexpected TOK_ID
    PASS  crossings    3 of 3 items passed, 358 s
    PASS  antenna      1 of 1 items passed, 437 s
    PASS  equiv        6 of 6 items passed, 781 s
    PASS  coverage     3 of 3 items passed, 1688 s
    PASS  bench        16 of 16 items passed, 2361 s
    PASS  electrical   19 of 19 items passed, 2821 s
    PASS  slack        42 of 42 items passed, 2830 s
    PASS  power        4 of 4 items passed, 3082 s

The RTL check's Verilog reader takes no ``return`` and no unpacked array in a constant function, and its SystemVerilog
reader leaves the register arrays as memories that it cannot compare. Commit 2a55ef9 rewrote the four files
concerned without changing their function (the bench passes unchanged), so the next run's RTL check can read them.
DRC, LVS, IR drop, gate simulation, mutants, clocks, sdc, constrained, exceptions and goals were not judged in this
run. A whole run at this size needs the machine to itself: both times its own process held 14 GB when it was
ended. The fast-corner hold of ``ivtc-eco-7`` passed here and in the CI flow at 2a55ef9, after the ECO's hold margin was
raised to 0.15 ns for the fast corner's reduced capacitance.

Third whole run
---------------

``signoff run signoff/ivtc.toml -j 4`` on commit 36cea77, alone on the machine, on the layout that the committed flow
built from the netlist of 141,453 cells. It ran to its end in 103 minutes, with 14.8 GB in its own process, and
gave its verdict:

::

    PASS  drc          3 of 3 items passed, 2981 s
    PASS  slack        42 of 42 items passed, 3622 s
    PASS  power        4 of 4 items passed, 4210 s
    PASS  lvs          10 of 10 items passed, 4306 s
    PASS  ir           2 of 2 items passed, 5283 s
    PASS  gatesim      24 of 24 items passed, 6085 s
    FAIL  rtl          4 of 6 items passed, 6116 s
            fail registers: 3224 of 42703 registers' next states differ from the RTL: u_ch0.u_pair.land_beat[0][0], ...
            fail macros: 8 of 3408 macro inputs differ from the RTL: u_ch3.u_pair.u_sram_b.u_macro/A_MEN, ...
    OPEN  mutants      1 of 2 items passed, 6210 s
            fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ivtc: run once with --record, and commit it
    SIGNOFF FAIL ivtc (not signed off): 27 passed; failed: rtl, record; open: mutants

Every other check passed: structure, antenna, equiv, placement, crossings, coverage, grid, bench, macros, parasitics,
electrical (19 of 19), corners, exceptions, constrained, clocks, sdc and routing. DRC ran the kit's 590 rules
without the extra rules and found no marker, and LVS compared 448,345 instances, 188,880 nets and 1,003 ports with
no fault. The static drop was 0.11% on VDD and 0.12% on VSS, fed from the block's TopMetal1 supply pins. Gate-level
simulation passed every run from three random starts and from all ones.

============================== ==============================
Figure                         Third run
============================== ==============================
setup slack, slow, func        +0.271 ns
hold slack, fast, func         +0.046 ns
hold slack, slow, func         +0.374 ns
static drop, VDD and VSS       0.112%, 0.123% (1.47 mV)
power on ``test=workload``     239.1 mW at typ (clock 69.8 mW)
DRC markers, LVS faults        0, 0
============================== ==============================

The RTL check pairs the registers of the routed netlist with those of its own reading of the RTL by name. Its reader
turns the pairing unit's two-dimensional register arrays (``land_data [2][2]``, ``land_beat [2][2]``, ``land_full``,
``land_tag``, ``drain_entry``, ``head_words``, ``mem_wdata`` and the rest) into memories and numbers their words
``[0]`` to ``[3]``, while synthesis names each bit by element and bit (``land_beat[0][10]`` is bit 2 of element
``[0][1]``). Every mismatch is in ``u_pair`` of the four channels, 24 RTL registers and 1,100 netlist registers have
no partner, and the macro enables that these registers drive differ in turn. ``make equiv`` proves every register of
the synthesized netlist equal to the RTL, and the sign-off equiv check proves the routed netlist equal to the
synthesized one, so the pairing unit's registers are listed under ``[[retimed]]`` with that reason, which leaves
what they feed to the check's random runs.

The same run showed that the routed netlist held 490 ``sg13g2_buf_1`` and one ``sg13g2_and2_1``, both off the
approved list, which the check of the synthesized netlist could not see. The scan stage repaired its new nets
before reading the don't-use list. Every stage now reads the list through one procedure in ``flow/settings.tcl``,
and ``make check-cells-final`` checks the routed netlist in CI.

Fourth and fifth whole runs
---------------------------

The fourth run (commit 53eb29a) was stopped after 45 minutes, when ``--only slack`` on the same layout found hold
missed at the fast corner: that layout was the routing stage's, because ``make gds`` did not run the ECO
(``runs/route.rst``). Two ECO changes followed, a SPEF for each corner and the constraints read after extraction,
and each was judged by ``--only slack`` before the fifth run.

The fifth run, ``signoff run signoff/ivtc.toml -j 4 --record`` on commit 703e392 and the layout that its flow built
(run ``ivtc-flow-5`` with that ECO), ran in 81 minutes, the first ten beside an ``--only slack`` run:

::

    FAIL  slack        40 of 42 items passed, 2025 s
            fail hold/func/fast_1p32V_m40C: -0.089708 ns (at least 0), fs_rdata[24] to u_fs.r_data[24]$_DFF_P_/D;
                 195 of 85914 endpoints miss, by 6.005 ns in all
            fail hold/shift/fast_1p32V_m40C: -0.089708 ns (at least 0), fs_rdata[24] to u_fs.r_data[24]$_DFF_P_/D
    FAIL  rtl          4 of 6 items passed, 4223 s
            fail registers: 1289 of 22460 registers' next states differ from the RTL: u_ch0.u_slip.pulse_pending, ...
            fail macros: 608 of 3408 macro inputs differ from the RTL: u_ch3.u_pair.u_sram_b.u_macro/A_ADDR[0], ...
    OPEN  mutants      1 of 2 items passed, 4809 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL ivtc (not signed off): 26 passed; failed: rtl, slack; open: mutants

Every other check passed, DRC (590 rules, no marker), LVS, IR drop, gate simulation, electrical and clocks among
them. The hold rows were added to ``signoff/pending`` after the run had started, so it judged them as failures.

==================================== ================ ================
Figure                               Third run        Fifth run
==================================== ================ ================
setup slack, slow, func              +0.271 ns        +0.346 ns
hold slack, fast, func               +0.046 ns        -0.090 ns
static drop, VDD and VSS             0.112%, 0.123%   0.114%, 0.118%
power on ``test=workload``, typ      239.1 mW         253.8 mW
line and branch coverage             passed           97.4%, 96.5%
mutants caught, all and control      21 of 30         24 of 30, 17 of 20
RTL check                            failed           failed
DRC markers, LVS faults              0, 0             0, 0
==================================== ================ ================

The hold misses are all on ``fs_`` input ports whose port registers take their clock from the northeast trunk,
while the port budgets count from a register on the northwest trunk. Sign-off's extraction gives the double-width
trunk nets about 1.5 times the resistance that the flow's own extraction gives (952 against 615 ohm on
``clk_core_trunk_en_1_net``), so at sign-off the port registers clock 0.34 ns after the reference at the fast
corner, and in the ECO 0.12 ns. Neither ECO change closed that gap: sign-off read -0.102 ns after the first ECO,
-0.067 ns with the constraints read after extraction, and -0.090 ns with a SPEF for each corner as well. The
next step is an ECO that reads sign-off's own parasitics, or a trunk of normal width that both extractions agree on.

The RTL check passed in ``--only rtl`` on the third run's layout once the pairing unit's registers were listed under
``[[retimed]]``, and failed in the fifth run with half of the RTL's registers unpaired. The cause was found later:
the fifth run's ``report.json`` lists the same DEF (sha256 673c19c3) and the same RTL files as an ``--only rtl``
run alone on that layout, which passed, and the same check on the third run's layout gives an identical
``points.txt``. The registers that lost their partners (the writers' ``slot_beat``, the pairing units' registers
and ``rq_addr``) are those that the check pairs by behaviour rather than by name, in a search with a wall-clock
limit: in the whole run its first comparison took 54 minutes, alone 6.5. Its reader's warnings of driver
conflicts on ``land_full``, which each buffer's own process writes as one element of a shared array, appear in the
passing run too; they leave those bits to the check's random runs. With ``[[retimed]]`` narrowed to the landing
arrays (``u_ch*.u_pair.land_*``) the check alone proves 41,330 of 42,482 registers and 3,400 of 3,408 macro
inputs, with no difference in its random runs. A whole run must therefore have the machine to itself.

Sixth whole run
---------------

The sixth run (``signoff run signoff/ivtc.toml --record``, commit d90ef3d, layout ``ivtc-flow-15`` on the 3:2 outline
with the flow timed on sign-off's extraction) was killed by the kernel's memory limit after 55 minutes, in its DRC
and LVS steps, because an equivalence trial, the project's own checks and a testbench job shared the machine with
it. It wrote no report. Its log up to then:

::

    PASS  lock, design, size, structure, antenna, placement, grid, equiv, crossings, coverage, macros,
          parasitics, corners
    PASS  bench        16 of 16 items passed, 181 s
    OPEN  mutants      1 of 2 items passed, 306 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    FAIL  electrical   18 of 19 items passed, 636 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: rst_ctrl_n, scan_in[4]
    PASS  slack        42 of 42 items passed, 691 s

Setup and hold passed in both modes at every corner: setup +0.261 ns at slow and hold +0.079 ns at fast in func,
against the fifth run's -0.090 ns (``runs/parasitics.rst``). ``rst_ctrl_n`` never had a port buffer and the repair
after the tree had taken out the scan stage's buffer on ``scan_in[4]``; the ECO now buffers every input that meets
logic. DRC, LVS, IR drop, gate simulation, power, the RTL check, clocks and activity did not run. The bench and
mutants ran on the testbench of that commit (24 of 30), before the one that catches 25.

Release run
-----------

The release run is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone of commit fc19b29 with an
empty build folder. It rebuilt every stage from the RTL to the GDS and the hand-off views (layout ``ivtc-flow-18``,
whose DEF is byte for byte the one built in the working tree), then ran the whole sign-off alone on the machine,
in 45 minutes, and the project's own checks. The sign-off run wrote its figures to ``runs/signoff.csv``.

::

    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  electrical   19 of 19 items passed, 800 s
    PASS  slack        42 of 42 items passed, 836 s
    OPEN  mutants      1 of 2 items passed, 1538 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  clocks       16 of 16 items passed, 1538 s
    PASS  ir           2 of 2 items passed, 1870 s
    PASS  lvs          10 of 10 items passed, 2011 s
    PASS  drc          3 of 3 items passed, 2109 s
    PASS  rtl          7 of 7 items passed, 2683 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF OPEN ivtc (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

================================== ============================== ==============================
Figure                             Fifth run (703e392)            Release run (fc19b29)
================================== ============================== ==============================
die                                3,710.40 x 2,498.58 um         3,727.20 x 2,487.24 um
die aspect ratio                   1.485                          1.4985
setup slack, slow, func            +0.346 ns                      +0.433 ns
hold slack, fast, func and shift   -0.090 ns                      +0.086 ns
port skew, ``clk_core``, slow      0.284 ns                       0.291 ns
static drop, VDD and VSS           0.114%, 0.118%                 0.120%, 0.125%
power on ``test=workload``, typ    253.8 mW                       254.6 mW
line and branch coverage           97.4%, 96.5%                   98.6%, 97.2%
mutants caught, all and control    24 of 30, 17 of 20             25 of 30, 17 of 20
gate simulation                    12 of 12 runs                  12 of 12 runs, 4 starts each
RTL check                          failed                         7 of 7 (41,334 of 42,486 regs)
DRC markers, LVS faults            0, 0                           0 (590 rules), 0
placed cells, routed utilization   187,447, 68.6%                 176,335, 67.26%
================================== ============================== ==============================

Every check passed but the mutants, which stay open at 25 of 30 with the five survivors of ``tb/README.rst``. The
RTL check, run with the machine to itself, passed with the narrowed ``[[retimed]]`` entry. The project's own checks
that followed are in the README's table; ``check-clocks`` fails on the core insertion of 3.279 ns at slow and is
open in ``signoff/pending``, and ``equiv-final`` ends without an answer as before.

``signoff run signoff/ivtc.toml --release --out build/signoff/release`` then ran on the same layout in the same
clone, in 47 minutes, beside the release run's last project checks:

::

    FAIL  mutants      1 of 2 items passed, 436 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL ivtc (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

The release bars admit no open row, so the mutant bar that the release run left open fails them. Every other check
passed, and the figures in ``runs/signoff.csv`` matched the rebuilt block (``record``, 21 of 21).

Release 1.1 run
---------------

The release 1.1 run is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone of commit d46358e with
an empty build folder and an empty ``HOME``. It rebuilt every stage from the RTL to the GDS and the hand-off views
(layout ``ivtc-flow-25``, whose DEF is byte for byte the one built in the working tree) and ran the whole sign-off
and the project's own checks. The sign-off run took about 50 minutes and wrote its figures to
``runs/signoff.csv``; ``make signoff`` as a whole took 60 minutes and ended with 24 of its 24 targets passed. The
machine ran nothing else but one single-threaded simulation of ``make seq-wrap`` (about 2 GB, at the lowest
priority), which the session could not otherwise have finished.

::

    PASS  rebuilt      4 of 4 items passed, 6 s
    PASS  bench        16 of 16 items passed, 303 s
    PASS  coverage     3 of 3 items passed, 544 s
    PASS  slack        42 of 42 items passed, 1035 s
    PASS  gatesim      24 of 24 items passed, 1470 s
    PASS  power        4 of 4 items passed, 1507 s
    OPEN  mutants      1 of 2 items passed, 1696 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  clocks       16 of 16 items passed, 1791 s
    PASS  ir           2 of 2 items passed, 1978 s
    PASS  lvs          10 of 10 items passed, 2159 s
    PASS  drc          3 of 3 items passed, 2264 s
    PASS  rtl          7 of 7 items passed, 2991 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF OPEN ivtc (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

==================================== ============================== ==============================
Figure                               Release 1.0 (fc19b29)          Release 1.1 (d46358e)
==================================== ============================== ==============================
core clock insertion, slow / typ /   3.279 / 2.152 / 1.498 ns       2.462 / 1.635 / 1.182 ns
fast (``make check-clocks``)
core clock skew, slow                0.573 ns                       0.475 ns
port skew, ``clk_core``, slow        0.291 ns                       0.147 ns
clock-pin slew, typ                                                 59.7 ps
setup slack, slow, func              +0.433 ns                      +0.560 ns
hold slack, fast, func and shift     +0.086 ns                      +0.078 ns
static drop, VDD and VSS             0.120%, 0.125%                 0.129%, 0.099%
power on ``test=workload``, typ      254.6 mW                       259.4 mW
line and branch coverage             98.6%, 97.2%                   98.6%, 97.2%
mutants caught, all and control      25 of 30, 17 of 20             25 of 30, 17 of 20
gate simulation                      12 of 12 runs, 4 starts each   12 of 12 runs on both netlists,
                                                                    4 starts each
RTL check                            7 of 7                         7 of 7 (41,334 of 42,486 regs)
direct equivalence (``equiv-final``) no answer                      EQUIVALENT in 30 s
DRC markers, LVS                     0 (590 rules), clean           0 (590 rules), clean, 446,818
                                                                    instances
final netlist, off-list cells        176,186 instances, 0           185,129 instances, 0
routed utilization                   67.26%                         67.97%
==================================== ============================== ==============================

Every check passed but the mutants, which stay open at 25 of 30: the one survivor that a run could reach, bit 15
of the slip sequence, is caught by ``make seq-wrap`` outside the checks, whose runs are limited to 60 minutes
(``tb/README.rst``). The final netlist holds 8,943 more instances than release 1.0's. By ``flow/count_cells.py`` on the two DEFs,
the clock tree has 9,050 cells against 7,596, the hold repair 10,672 buffers and 5,228 delay cells against 3,093
and 2,523, and the clock gates 20 against 99. Why the hold repair grew threefold with the new tree was not
analysed. The power on the workload rose by 4.8 mW. The project's own checks all passed:
``check-clocks`` at every corner, ``equiv-final`` and ``equiv-final-gates``, ``check-util``, ``check-tm2``, the
four-state run, the scan shift through all 16 chains, the cell check of the final netlist, the hand-off checks, and
each bad case failing as it must.

``signoff run signoff/ivtc.toml --release --out build/signoff/release`` then ran on the same layout in the same
clone, beside the same simulation, in 43 minutes:

::

    PASS  coverage     3 of 3 items passed, 354 s
    FAIL  mutants      1 of 2 items passed, 436 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 2088 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  rtl          7 of 7 items passed, 2574 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL ivtc (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

The release bars admit no open row and count the main bench alone, so the mutants fail them at 25 of 30, as they
did on release 1.0. Every other check passed, and the figures in ``runs/signoff.csv`` matched the rebuilt block.

Release 1.2 run
---------------

The release 1.2 run is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone of commit 9ef9050 with
an empty build folder and an empty ``HOME``. Its one change against release 1.1 is the second extra bench,
``ivtc_seq_tb +fields=32792`` (``tb/README.rst``, "Slip sequence bench"), with ``patience`` 6 and CI's function
checks moved to ``signoff/ivtc_ci.toml``. The RTL, the flow and the layout are those of release 1.1: the rebuilt DEF is
byte for byte that of ``ivtc-flow-25``, and the 19 figures that ``--record`` wrote equal those in
``runs/signoff.csv`` already. The sign-off command ended SIGNOFF PASS, and ``make signoff`` passed 24 of its 24
targets in 141 minutes, with nothing else on the machine for its first 50 minutes and CI's rehearsal (below) beside it
for the next 27.

::

    PASS  bench        16 of 16 items passed, 584 s
    PASS  slack        42 of 42 items passed, 1204 s
    PASS  gatesim      24 of 24 items passed, 1934 s
    PASS  lvs          10 of 10 items passed, 2249 s
    PASS  drc          3 of 3 items passed, 2414 s
    PASS  coverage     3 of 3 items passed, 2767 s
    PASS  rtl          7 of 7 items passed, 3356 s
    PASS  mutants      2 of 2 items passed, 7841 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS ivtc: 30 passed; not applicable: frozen, levels, faults, record

The mutants reached 26 of 30 (86.7%) and 17 of 20 in control logic. The new run caught mutant 2, bit 15 of the slip
unit's ``last_bot_seq`` stuck at 0, which was the survivor of release 1.1. The other four survivors of the draw over all
modules are those of ``tb/README.rst``. The luma store's entry slot bit is inverted in a lookup whose entries ``e``
and ``e^1`` are always taken together with the same slot bits, so it finds the same data. The pairing unit's
``settle`` holds 2 at most and counts down in every clock, its ``top_slot`` is read only while a selection is held and
loads in the same clock as the flag that the reset clears, and the statistics' ``s1_end`` loads a reset register in
the first clock in reset, so none of the three lost resets shows after the two clocks of reset that the synchronizer
gives after any release. All four are called equivalent from that reasoning and from the runs that were tried on
each, not from a proof: the command did not try them for equivalence, because its prover could not model the
design. Coverage stayed at 98.6% of lines and 97.2% of branches.

The times of the checks that run the benches, as the command prints them, before and after:

============================== ========================= =========================
Check                          release 1.1, ``signoff-8`` release 1.2, ``signoff-9``
============================== ========================= =========================
bench                          303 s                     584 s
coverage                       544 s                     2,767 s
mutants                        1,696 s                   7,841 s
the sign-off command           about 50 min              131 min
``make signoff`` as a whole    60 min                    141 min
============================== ========================= =========================

The mutant check ran on the command's default core count, with no ``-j``. It ran the baselines of ``ivtc_seq_tb``
one after the other, 2,403 s from a plain start and 1,929 s from the all-ones start, then the 42 mutants that the
other 22 runs catch, and last the eight survivors of those runs (five of the draw over all modules, three of the draw
in control logic) through the new run side by side, 2,314 to 2,774 s each. The new run took 2,727 s in the coverage
build. Every one of these times is under half of the 120 minutes that ``patience`` 6 gives a run, which the 60 minutes
of ``patience`` 3 would not have been. The bench check took longer than in ``signoff-8`` because it shared the start
of the run with the builds of the coverage and mutant checks.

The project's own checks all passed with the figures of release 1.1: ``check-clocks`` (insertion 2.462 / 1.635 /
1.182 ns, skew 0.475 / 0.257 / 0.184 ns), ``equiv-final`` and ``equiv-final-gates`` (EQUIVALENT), ``check-util``
(61.99%), ``check-tm2``, the four-state run, the scan shift through all 16 chains, the cell check of the final
netlist (185,129 instances of 39 cells, none off the list), the hand-off checks and every bad case failing as it must.

CI was rehearsed on the same commit: ``bash .ci/run`` in a fresh clone with an empty build folder, at the lowest
priority beside the sign-off run, passed in 27 minutes. The layout group passed 28 of 28 targets, and the function
group's sign-off run of ``signoff/ivtc_ci.toml`` ended with the mutants open at 25 of 30 (``ivtc_ci:mutants:all``).
The same function checks, run alone on the working tree as ``function-ci-1``, took 30 minutes on four threads.

``signoff run signoff/ivtc.toml --release --out build/signoff/release`` then ran on the same layout in the same
clone, with nothing else on the machine, in 44 minutes. A release counts the main bench alone (its coverage and
mutant checks took 432 and 444 s, so the slip sequence run was not among their runs), and the mutants stood at 25 of
30 and failed:

::

    PASS  coverage     3 of 3 items passed, 432 s
    FAIL  mutants      1 of 2 items passed, 444 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 2140 s
    PASS  rtl          7 of 7 items passed, 2612 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL ivtc (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

Release 1.2 therefore passes ``make signoff`` and fails the release bars on the mutant bar alone.

Release 1.4 runs
----------------

Release 1.4 signs off one layout at two grades, each in a release run of its own: ``make signoff
SIGNOFF_CONFIG=signoff/ivtc_133.toml SIGNOFF_FLAGS=--record THREADS=8`` for 133.33 MHz and the same with
``signoff/ivtc.toml`` for 126 MHz, each in a clean clone of the release commit with an empty build folder, an empty
``HOME`` and nothing else on the machine, then ``signoff run ... --release`` on the same layout in the same clone.
The 133.33 MHz grade's runs are below; the 126 MHz grade's have not been made yet.

A first start of the 133.33 MHz run, at commit afdd76e, was stopped after 31 minutes, as its sign-off command began,
because its GDS differed from the one that CI's rehearsal ``ci-14`` had built from the same DEF in 1,254 bytes, all
of them in the dates of the library and structure headers, where KLayout writes the time of writing. The GDS writer
then left the time stamps out (commit 93aaa53, ``flow/gds.py``), and two writes of ``ci-14``'s layout gave the same
bytes. The run was started again at 93aaa53.

The 133.33 MHz run (``signoff-12``) rebuilt ``ivtc-flow-36``: its ``final.def`` is byte for byte that of ``ci-14``
(MD5 9bb8d8ce1225e482c955964033b93736), and its ``ivtc.gds`` byte for byte the GDS that the writer of 93aaa53 made
from ``ci-14``'s layout (MD5 b66f393f8b261dfd796cae9ac748f677). ``make signoff`` passed 24 of its 24 targets in 207
minutes, and the sign-off command ended SIGNOFF PASS with 30 checks passing::

    PASS  rebuilt      8 of 8 items passed, 6 s
    PASS  bench        16 of 16 items passed, 824 s
    PASS  slack        42 of 42 items passed, 1392 s
    PASS  gatesim      24 of 24 items passed, 2320 s
    PASS  power        4 of 4 items passed, 2423 s
    PASS  drc          3 of 3 items passed, 2757 s
    PASS  lvs          10 of 10 items passed, 2782 s
    PASS  ir           2 of 2 items passed, 3049 s
    PASS  coverage     3 of 3 items passed, 3632 s
    PASS  rtl          7 of 7 items passed, 4145 s
    PASS  mutants      2 of 2 items passed, 11502 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
    figures: ... power_mw=208.89 period_ns=7.5 setup_slack_ns=0.13481 hold_slack_ns=0.046395 ...
    SIGNOFF PASS ivtc_133: 30 passed; not applicable: frozen, levels, faults, record

The mutants stood at 26 of 30 and 17 of 20 in control logic, with the survivors of releases 1.2 and 1.3
(``tb/README.rst``); the slip sequence run caught mutant 2, bit 15 of ``last_bot_seq``, at 7.5 ns as at 7.936 ns.
The mutant check ended 192 minutes after the command started. Its last step, the eight survivors of the other runs
through the slip sequence run side by side, took 63 to 74 minutes a run, where ``signoff-9`` gave 39 to 46, so these
runs stand at up to 62% of the 120 minutes that ``patience`` 6 allows. The static drop at 133.33 MHz is 0.144% on
``VDD`` (1.72 mV) and 0.124% on ``VSS`` (1.49 mV), and the power on the workload 208.9 mW, the 126 MHz figure of
``power-2`` (197.4 mW) times the ratio of the clocks, as the bench runs the same cycles.

The project's own checks passed: ``check-clocks`` (insertion 2.656 / 1.854 / 1.393 ns, skew 0.477 / 0.362 /
0.318 ns, leads 0.180 to 0.300 ns at slow), ``timing-final`` (setup at slow +0.557 ns at 7.936 ns and +0.134 ns at
7.5 ns, hold +0.218 / +0.112 / +0.046 ns at both), ``equiv-final`` and ``equiv-final-gates`` (EQUIVALENT),
``check-util`` (59.63%, 62.00% on the frozen area, 65.29% routed), ``check-tm2``, the four-state run, the scan shift
through all 16 chains, the cell check of the final netlist (158,695 instances of 39 cells, none off the list), the
hand-off checks with ``check-model`` (5,784 figures, 0 faults), and every bad case failing as it must.

``signoff run signoff/ivtc_133.toml --release --out build/signoff/release_133`` then ran on the same layout in the
same clone, with nothing else on the machine, in 61 minutes (``release-5``). A release counts the main bench alone,
and the mutants stood at 25 of 30 and failed, as in ``release-3`` and ``release-4``::

    PASS  coverage     3 of 3 items passed, 483 s
    FAIL  mutants      1 of 2 items passed, 944 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 2863 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL ivtc_133 (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

The 133.33 MHz grade therefore passes ``make signoff`` and fails the release bars on the mutant bar alone, as
releases 1.2 and 1.3 do at 126 MHz.

Mended RTL at 126 MHz
---------------------

``signoff-13`` was the first whole run on the mended RTL and its layout ``ivtc-flow-38``: ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` at commit 781e1bd, in a clean clone with an empty build folder and HOME, beside
bench builds, CI's function checks (``function-ci-4``), the RTL check ``rtl-1``, ``make seq-wrap`` and, in its last
80 minutes, CI's rehearsal ``ci-19``. It rebuilt the layout byte for byte (``final.def`` MD5
eb314efc, as ``ci-16`` and ``ci-18``), and ran for 266 minutes, 247 of them the sign-off command, whose mutant check
ended last::

    PASS  rebuilt      8 of 8 items passed, 9 s
    ERROR rtl          0 of 1 items passed, 664 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog: yosys exited with 1: rtl/slip_sync.sv:130: ERROR: syntax error, unexpected TOK_ID
    PASS  gatesim      24 of 24 items passed, 2889 s
    PASS  lvs          10 of 10 items passed, 3051 s
    PASS  drc          3 of 3 items passed, 3535 s
    PASS  coverage     3 of 3 items passed, 4699 s
    OPEN  mutants      1 of 2 items passed, 14800 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL ivtc (not signed off): 28 passed; failed: rtl; open: mutants; not applicable: frozen, levels, faults, record

Every layout check passed: setup at slow +0.559 ns, hold +0.033 ns at fast, power on the workload 202.3 mW, static
drop 0.149% (1.78 mV), port skew 0.104 ns, no DRC marker, LVS, antennas, the timing model against the routed
timing, the rebuilt views, and gate-level simulation of every run on both netlists. The slip sequence run of
``ivtc_seq_tb`` (32,792 fields) passed in the coverage and mutant builds, and caught bit 15 of ``last_bot_seq``.

The RTL check reads the RTL with two readers in turn. The first leaves the arrays that gated clocks write as
memories, on this RTL as on release 1.4's, so the check falls back to Yosys's own reader, which does not parse a
``return`` in a function. The mends had brought two such functions into the slip unit. Commit 7278e74 writes them
with an assignment to the function's name. It synthesizes to the same netlist byte for byte (MD5 86690b04), so the
layout stands, and the RTL check alone then passed on the layout of this run (``rtl-1``)::

    PASS  rtl          7 of 7 items passed, 2750 s
            note: not a full proof: 1160 of 140130 compare points rest on 20000 random cycles

The mutants stood at 23 of 30 and 16 of 20 at commit 781e1bd. Of the seven survivors, the runs ``parity`` and
``high`` that came after it catch two (``function-ci-4``). The other five are the equivalent survivors of
``tb/README.rst``, which the command's prover cannot try, so the mutant bar stays open in ``signoff/pending``.

Of the project's own checks, 21 passed, ``check-clocks`` stood open on the skew (0.581 ns against the release bar
of 0.57 ns), and ``equiv-final`` failed. That job proves the routed netlist against the RTL directly, and on the
mended RTL it ended INCONCLUSIVE after 108 s, with 24 registers of the reference without a partner in the routed
netlist. The first of them is channel 0's ``last_pixel`` in the pairing unit, one of the line geometry registers
that the mend of the settings loads added; the others were not traced. ``make equiv`` (RTL against the synthesized netlist), ``equiv-final-gates`` (synthesized against routed)
and the sign-off command's equiv check passed. The same job with the reset named (``rst_core_n`` and ``rst_ctrl_n``
at 0 for 4 ticks), as the tool's diagnosis suggested, ran out of its budget after 941 s with the same registers
unpaired (``eqfinal-1``), so ``equiv-final`` stands open in ``signoff/pending``. The figures that ``--record`` wrote into the clone's
``runs/signoff.csv`` were not committed, because the run failed. The table keeps release 1.3's figures at 126 MHz.

Layout of the second mends
--------------------------

``ivtc-flow-39`` is the layout of the RTL with the write stall, still picture, late read and pulse spacing mends
(commit 116db0c), made by ``make cells synth place scan cts route eco THREADS=8`` and followed in the same build by
``make timing-final speed-table`` and CI's layout checks. The write stall mend adds 5,026 registers, and the
synthesized netlist needs 66.21% of the frozen core. The floorplan stage stopped above 62.5% and now lays the netlist
out in the frozen outline. ``check-util`` reports the share and stays open::

    check_utilization: synthesized 5891480 um2 in 135565 instances, 66.21 % (target 62.0 %, tolerance 0.5)
    check_utilization: routed 6538402 um2 without 230618 fillers, 73.48 % (at most 70.0 %)
    check_utilization: frozen netlist 3715354 um2 of cells, 62.00 % (target 62.0 %, tolerance 0.5)

On sign-off's extraction the 126 MHz grade meets setup with 0.407 ns at slow, and the command's slack check passes
42 of 42 items. At 7.5 ns eight endpoints fail by up to 0.016 ns, all read data bits 0 to 7 of channel 3's luma
store macro::

    1  ``u_ch3.u_luma.u_sram.u_macro`` ``u_ch3.u_luma.u_sram.rdata[7]``  -0.016 0      6.772 0.000 +0.069 0.124 0.225   0.326
    9  ``u_ch3.u_luma.u_sram.u_macro`` ``u_ch3.u_luma.u_sram.rdata[59]`` +0.098 0      6.773 0.000 -0.079 0.157 0.225   0.325

The macro's capture flops lie on two sub-taps whose clocks differ by about 0.15 ns. The ECO judges a macro's lead on
the mean of its capture flops, found 0.332 ns, over the band of 0.17 to 0.32 ns, and put a buffer at the macro's
clock pin, which left the early sub-tap's flops with too little lead. Global routing ended with 566 tracks on 501
gcell edges over the adjusted capacity, all with free tracks, against 2 on ``ivtc-flow-38``.

The clock tree is the main open item. ``make check-clocks`` reads an insertion of 2.986 ns and a skew of 0.705 ns at
slow, over the specification's 0.6 ns::

    check_clocks slow: insertion 2.986 ns at u_ch3.u_luma.entry_data\[0\]\[108\]$_DFF_P_ (bar 2.85, limit 3.0)
    check_clocks slow: skew 0.705 ns, earliest 2.280 ns at u_ch1.u_luma.u_sram.u_macro (bar 0.57, limit 0.6)
    check_clocks slow: u_ch1.u_luma.u_sram.u_macro        0.358 ns ahead of 64 capture flops (0.15 to 0.32) MISS
    check_clocks slow: u_ch3.u_luma.u_sram.u_macro        0.121 ns ahead of 64 capture flops (0.15 to 0.32) MISS

The latest sinks are the luma stores' entry registers next to their macros, in the crowded band between the macro
rows. The tree was not reworked for the grown netlist, and no whole sign-off was run on this layout. ``make equiv``
and ``make equiv-final-gates`` passed, and ``check-cells-final`` found 184,870 instances with none off the list.

Clock tree and setup of the denser layout
-----------------------------------------

On ``ivtc-flow-39`` the two latest sub-taps of ``clk_core`` were gated sub-taps of the channel 3 luma store's entry
registers (``clk_core_gate0_0_sub3`` and ``clk_core_gate0_2_sub3``). Their registers lay in two clusters about 900 um
apart, at x 1,300 to 1,414 um and x 2,267 to 2,336 um, and the parting by macro rows gave each such part a single
sub-tap whose middle buffer drove leaves at both ends. They arrived at 2.90 to 2.99 ns at slow, 0.2 ns after every
other sub-tap (2.78 ns at most), and set both the insertion and the skew. The earliest sink was
``u_ch1.u_luma``'s macro, whose own clock buffer the ECO had taken out at a lead of 0.161 ns, so that the lead became
0.358 ns.

The tree stage now cuts a gated branch without the macro rows where the row cut leaves a group wider than 600 um and
the plain cut's widest group is narrower (36 of the 73 gates), and the ECO keeps a macro's clock buffer until its lead
falls under 0.15 ns and puts one in only where the earliest capture flop keeps 0.08 ns of lead. The tree, route and
ECO stages were run again on the placement of ``ivtc-flow-39`` (``ivtc-flow-40``)::

    check_clocks slow: insertion 2.790 ns at u_ch3.u_pair.land_beat\[1\]\[0\]\[0\]$_DFF_P_ (bar 2.85, limit 3.0)
    check_clocks slow: skew 0.524 ns, earliest 2.266 ns at u_ch0.u_luma.u_sram.u_macro (bar 0.57, limit 0.6)
    check_clocks slow: PASS

All twelve macro leads lie in their band (0.160 to 0.275 ns at slow). At 7.5 ns one endpoint missed by 0.004 ns in
``make timing-final``, ``scan_out[3]`` in the functional mode, from ``u_ch2.u_luma.entry_data[2][68]`` through two
``sg13g2_inv_4`` driving 0.36 and 0.50 pF (0.30 and 0.73 ns). The ECO's setup repair had not acted on it, and a
``repair_timing -setup`` on the final extraction changed nothing either, because the tool weighs each step's area
against its gain. The hold ECO now tries each buffer or inverter on a path under 0.05 ns of setup slack at four
times its drive and keeps it where the endpoint gains; it resized the two inverters, and the endpoint gained
0.64 ns on the stage's view (``ivtc-flow-41``).

======================================== ================= ================= =================
Figure at slow                           ``ivtc-flow-39``  ``ivtc-flow-40``  ``ivtc-flow-41``
======================================== ================= ================= =================
core insertion                           2.986 ns          2.790 ns          2.790 ns
core skew                                0.705 ns          0.524 ns          0.524 ns
macro leads                              0.121 to 0.358 ns 0.160 to 0.275 ns 0.160 to 0.275 ns
setup at 7.936 ns (``timing-final``)     +0.407 ns         +0.419 ns         +0.514 ns
setup at 7.5 ns (``timing-final``)       -0.016 ns         -0.004 ns         +0.091 ns
hold at fast                             +0.033 ns         +0.037 ns         +0.037 ns
routed utilization                       73.48%            73.09%            73.09%
======================================== ================= ================= =================

At typ the insertion is 1.981 ns and the skew 0.474 ns, at fast 1.483 and 0.407 ns. The worst path at 7.5 ns is now the
read data of ``u_ch3.u_luma``'s macro (+0.091 ns). Global routing ended with 633 tracks on 534 gcell edges over
the adjusted capacity, all with free tracks, and the detailed route with no violation. ``check-cells-final`` found
181,067 instances with none off the list, and ``check-tm2``, ``fourstate`` and ``scan-shift`` passed on the layout.

The sign-off command was run on ``ivtc-flow-41`` without its function checks, whose RTL CI's function group had just
run (``fn-1``). The machine's memory limit stopped it after 41 minutes, while DRC and LVS ran beside its other checks,
and it wrote no report. These checks had passed (``layout-41``)::

    PASS  equiv        6 of 6 items passed, 547 s
    PASS  electrical   19 of 19 items passed, 1204 s
    PASS  slack        42 of 42 items passed, 1329 s
    PASS  gatesim      24 of 24 items passed, 1745 s
    PASS  power        4 of 4 items passed, 1904 s

with lock, rebuilt, design, size, placement, structure, grid, antenna, crossings, macros, parasitics and corners. The
133.33 MHz grade's timing checks passed on their own (``slack133-41``)::

    PASS  slack        42 of 42 items passed, 848 s
    PASS  clocks       16 of 16 items passed, 1964 s
    figures: period_ns=7.5 setup_slack_ns=0.091529 hold_slack_ns=0.036907

The remaining lighter checks were run alone afterwards (``rest-41``)::

    PASS  clocks       16 of 16 items passed, 1872 s
    PASS  sdc          23 of 23 items passed, 1873 s
    PASS  ir           2 of 2 items passed, 2198 s
    PASS  routing      6 of 6 items passed, 2370 s
    ERROR goals        0 of 6 items passed, 0 s

Static IR drop is 0.127% on VDD and 0.111% on VSS, and port skew 0.148 ns. ``goals`` reads figures of the bench and the
die, which come from checks that ``--only`` left out, so its error belongs to the partial run. DRC, LVS and the RTL
check have not run on this layout, and no whole sign-off has run at either grade.
