# Butterfish-IVTC

Butterfish-IVTC is the four-channel inverse-telecine cadence detector and slip synchronizer of a film-origin
broadcast converter. Each channel takes 1080i50 or 1080i59.94 video, writes every field to an external frame store
over a shared 256-bit AXI4 manager, finds the 3:2, 2:2 or 2:3:3:2 film cadence in a grid of zones, and emits whole
film frames as progressive video at house reference timing. The block is one flat level, `ivtc`, in IHP SG13G2 on
an approved cell list, with twelve 512x64 SRAM macros along its north edge. One layout serves two speed grades,
126 MHz and 133.33 MHz, the latter for a chip variant on DDR2-533 memory.

**Main holds the mends of eleven function faults found by directed tests at the ports, laid out as `ivtc-flow-41`, which meets setup and hold at both grades and the clock targets, and is not signed off at either grade.** The first seven were found in the RTL of release 1.4 (mixed frames while the queue fills, frames shown after their slots are rewritten at a slower house, frames selected before their slots are valid, write bursts dropped inside the stated stall, settings loads that reached lines already under way, a rejection that needed `d` for the field itself, and two faults of the `CTRL.APPLY` handshake). The last four were found in the RTL of 2a1ff3f: the write path now rides out a W or AW stall of 96 clocks with all four channels at the active pixel rate, a zone after a still picture needs three fields with `d` before it counts as video, a read that lands after its buffer pass has ended is discarded, and frame pulses three clocks apart are served (`runs/faults.rst`). Each fault has a test in an extra bench that fails on the RTL before its mend and passes on this one. The write stall mend adds 5,026 registers, so the synthesized netlist fills 66.21% of the frozen core and 73.09% routed, over the 70% bar (open). On `ivtc-flow-41` setup passes with +0.514 ns at 126 MHz and +0.091 ns at 133.33 MHz, and the clock tree's skew at slow is 0.524 ns. The sign-off command's layout and timing checks were run on this layout, but no whole sign-off: DRC, LVS and the RTL check have not run on it, and the mutant bar stays open (24 of 30 in CI's configuration). Release 1.4 (commit 93aaa53, `signoff-12`) stays the signed-off release at 133.33 MHz and release 1.3 (682b359, `signoff-11`) at 126 MHz, both with the faults of `runs/faults.rst`.

![routed layout](runs/ivtc_final.png) ![placement by unit, with the clock trunks](runs/ivtc_units.png)

The pictures are of `ivtc-flow-41`, the layout of the mended RTL. The second shows each channel's units in their own colours (legend below it), the macros and the clock trunks and taps of `clk_core` (solid) and `clk_ctrl` (dashed).

## Status

The RTL was frozen at commit 2a55ef9 and the outline fixed from its synthesized area: a die of 3,727.20 x 2,487.24 um (9.27 mm2, aspect ratio 1.4985) at 62% utilization (`doc/plan_floorplan.rst`). Four RTL changes followed: the field writer's check of short lines, for a failing test (commit af7c2e1), the clock gates of release 1.3 (commit eb7e1cb, for the rows of `runs/power.rst`), the mends of `runs/faults.rst` after release 1.4 (commits 10595a1 to 592f196), and the four mends after 2a1ff3f (commits 0766dc2, 222131a, 2bf98e9 and 3b17888). The outline stays as it was frozen, and the floorplan stage lays out the grown netlist in it. The flow times the routed block on sign-off's own extraction (`runs/parasitics.rst`) and closes it at 7.5 ns, and each grade's sign-off times the same layout with its own constraints (`doc/constraints.rst`).

The table gives each target against its measured figure on the RTL of commit 116db0c and its layout `ivtc-flow-41` (flow commit 626b2e6, views and records from 8a4a5fe on), with the run that produced it (`runs/runs.csv`). `ivtc-flow-41` is the layout of `ivtc-flow-39` with the tree, route and ECO stages run again after the clock tree and ECO changes of 869fa7d and 626b2e6 (`runs/signoff.rst`, Clock tree and setup of the denser layout). `layout-41` is the sign-off command at 126 MHz on that layout without the function checks, stopped by the machine's memory limit after 41 minutes with 17 checks passed, `rest-41` the remaining light checks, and `slack133-41` the timing checks at 133.33 MHz. `fn-1` is CI's function group at 73fbd06, with the new tests for mutants 91 and 103, and `units-1` the unit and bench runs made with the four mends. The first mends' figures (`ivtc-flow-38`, `signoff-13`) are in the next section. A figure that no run has given on this RTL or layout is marked not run.

| Target | Limit | 126 MHz | 133.33 MHz | Run, commit |
|---|---|---|---|---|
| testbench on RTL, 12 runs | BENCH PASS, under 40 s | 12 of 12, `relock_fields` 12, `mixed_frames` 0, 49.5 s of simulation beside other runs | not run | units-1 |
| further bench runs and port benches (`signoff/ivtc_common.toml`) | BENCH PASS; each run of a mend fails before it | every run passes (built directly with the sign-off command's flags); the runs of the four mends fail on 2a1ff3f | `late_read` and both `close` runs pass, the others not run | units-1; `runs/faults.rst` |
| write stall with four channels at the active rate (`ivtc_stall_tb`) | no dropped burst up to 96 clocks of W stall | 96 clocks of W or AW stall, the first drop at 97 | 103 clocks, the first drop at 104 | units-1 |
| frame pulses three clocks apart (`ivtc_queue_tb +test=close +spacing=3`) | BENCH PASS | pass | pass | units-1 |
| cut after a still picture at 32 zones (`make vote32`) | BENCH PASS | pass | not run | units-1 |
| slip sequence through bit 15 (`ivtc_seq_tb`, 32,792 fields) | BENCH PASS | pass with the pairing mends alone (58 min); not run on the four mends together | not run | units-1 |
| sequence numbers past 32,767 and the wrap at 65,536 | BENCH PASS | not run on this RTL | not run | |
| line and branch coverage | at least 90% | 98.9% lines, 97.8% branches, every extra run passing | not run | fn-1 |
| mutants caught | 26 of 30, 14 of 20 | 24 of 30 (open) and 17 of 20 in CI's configuration; `video_hold` and the stall bench's W data check catch 91 and 103, and 92, 105 and 109 are argued equivalent (`tb/README.rst`) | not run | fn-1 |
| gate-level simulation | every run passes | 24 of 24 on the synthesized and the final netlist | not run | layout-41 |
| routed netlist equal to the synthesized one, and that to the RTL | proved | the command's equiv check 6 of 6 on this layout; `make equiv` passes on the unchanged synthesized netlist (ivtc-flow-39); the command's rtl check and `make equiv-final` not run | the same | layout-41 |
| cells (ZONES 4) | about 110,000 | 135,565 synthesized at 7.5 ns, 50,455 registers, one netlist for both grades | the same | ivtc-flow-39 |
| final netlist | at most 166,600 instances (release 1.4's target) | 181,067 instances, 0 off the list: over release 1.4's target | the same | ivtc-flow-41 |
| utilization | 62% synthesized, tolerance 0.5 points; at most 70% routed | 66.21% on this netlist's area (62.00% on the frozen area), 73.09% routed (open, `signoff/pending`) | the same | `make check-util` in ivtc-flow-41 |
| setup, slow 1.08 V 125 C, OCV 5% | WNS >= 0 | +0.514 ns; the command's slack check 42 of 42 | +0.091 ns (u_ch3.u_luma's macro reads); the command's slack check 42 of 42 | `make timing-final` in ivtc-flow-41; layout-41, slack133-41 |
| hold, every corner, both modes | WNS >= 0 | +0.037 ns (fast), +0.089 ns (typ), +0.150 ns (slow) | the same | ivtc-flow-41; slack133-41 |
| core clock insertion | at most 3.0 ns (bar 2.85 ns) | 2.790 ns slow, 1.981 typ, 1.483 fast | the same | `make check-clocks` in ivtc-flow-41 |
| core clock skew | at most 0.6 ns (bar 0.57 ns) | 0.524 ns slow, 0.474 typ, 0.407 fast | the same | `make check-clocks` in ivtc-flow-41 |
| macro clock lead over its capture flops | 0.15 to 0.32 ns at slow | 0.160 to 0.275 ns, all twelve in the band | the same | `make check-clocks` in ivtc-flow-41 |
| global route overflow | 0 | 633 tracks on 534 gcell edges over the adjusted capacity, all with free tracks; detailed route 0 violations | the same | ivtc-flow-40 (route stage) |
| die area, aspect ratio | at most 9,280,000 um2; 1.495 to 1.505 | 9,270,441 um2, 1.4985 | the same | `make check-floorplan` in ivtc-flow-39 |
| electrical limits, parasitics, corners, placement, grid, antennas, macros, structure, crossings | PASS | all pass (electrical 19 of 19) | electrical, parasitics, corners pass; the others not run | layout-41, slack133-41 |
| power on the workload | at most 233 mW | the check passed 4 of 4; its figure was lost with the stopped run (its instance table sums to 205.1 mW) | not run | layout-41 |
| scan shift, four-state run, TopMetal2, approved cells | PASS | all pass | the same | ivtc-flow-41 |
| static IR drop, VDD and VSS | at most 3% | 0.127%, 0.111% | not run | rest-41 |
| routing, port skew, SDC, constraints, exceptions | PASS | routing 6 of 6 with no router violation, port skew 0.148 ns, the rest pass | clocks 16 of 16, the rest not run | rest-41, slack133-41 |
| DRC, LVS, RTL check, timing model | as in the next section | not run on this layout | not run | |

## Function mends after release 1.4

`runs/faults.rst` gives each fault with its test and the failing line on the RTL before its mend. The specification, interface, plan, unit manuals and integration notes state the mended rules: a frame or pair is shown only when its slots are valid and its first field is at most seven fields old, and while locked the output never shows the unlocked pair; the write path rides out a W or AW stall of 96 clocks with four channels at the active pixel rate; a line keeps the `WIDTH` of its request, a load that changes `WIDTH`, `HEIGHT` or `BASE` invalidates every slot, and a read that lands after its buffer pass has ended is discarded; a role S field that combs in a moving zone is rejected, and a zone follows video only with three fields with `d` in its window; frame pulses may come three clocks apart; and `CTRL.APPLY` keeps a write made at the edge of a load and stays pending through a core reset.

The first round of mends was laid out as `ivtc-flow-38` and signed off at 126 MHz once (`signoff-13`, SIGNOFF FAIL on the RTL check, mended in 7278e74, with the mutants open). The second round grows the netlist by 5,026 registers for the write stall, the fourth burst slot of each writer and a W queue of 13 beats, which were the cheapest of the options measured (`runs/faults.rst`). The outline is fixed, so the layout is denser. On `ivtc-flow-39` the clock tree missed the skew limit and setup missed 133.33 MHz. The tree stage now cuts a gated branch without the macro rows where they leave a sub-tap group over 600 um wide, the ECO buffers a macro clock only where its earliest capture flop keeps its lead, and the hold ECO resizes the buffers and inverters of paths under 0.05 ns of setup slack, which gave `ivtc-flow-41` (`runs/signoff.rst`). What stays open:

- a whole sign-off of each grade on `ivtc-flow-41`, and `--release`: the 126 MHz run `layout-41` was stopped by the machine's memory limit after 17 checks had passed, with DRC, LVS, the RTL check and static IR drop unfinished, and `rest-41` ran the lighter checks that remained, so DRC, LVS and the RTL check have not run on this layout (`runs/runs.csv`);
- utilization of 66.21% synthesized and 73.09% routed on the frozen outline (`signoff/pending`, `check-util`);
- the mutant bars: 24 of 30 in CI's configuration (`fn-1`), whose six survivors are five argued equivalent and the slip sequence bit caught only by `ivtc_seq_tb`, and 23 of 30 in `make signoff` on the first mends (`signoff-13`);
- a line requested after `HEIGHT` grows past a frame's last line is sent with `vout_blank` and counted in `BLACK_LINES`, where the specification asks for neither (`make load-height`, open in `signoff/pending`);
- `make equiv-final` (INCONCLUSIVE in `signoff-13`), not run on this RTL;
- 181,067 instances against release 1.4's target of 166,600.

| Figure | Release 1.4 (`ivtc-flow-36`) | First mends (`ivtc-flow-38`) | Second mends (`ivtc-flow-41`) |
|---|---|---|---|
| setup at slow, 126 and 133.33 MHz | +0.558, +0.135 ns | +0.559, +0.136 ns | +0.514, +0.091 ns |
| hold, worst corner | +0.046 ns | +0.033 ns | +0.037 ns |
| core insertion and skew at slow | 2.656, 0.477 ns | 2.754, 0.581 ns | 2.790, 0.524 ns |
| synthesized cells | 120,932 | 128,410 | 135,565 |
| final netlist instances | 158,695 | 169,349 | 181,067 |
| utilization, synthesized and routed | 59.63%, 65.29% | 62.28%, 68.50% | 66.21%, 73.09% |
| power on the workload, typ, 126 and 133.33 MHz | 197.4, 208.9 mW | 202.3, 214.0 mW | not run |
| static IR drop at 133.33 MHz, VDD and VSS | 0.144%, 0.124% | 0.157%, 0.115% | not run |
| registers | 42,494 | 45,429 | 50,455 |
| W or AW stall with four channels at the active rate | no drop at 16 clocks, drops at 32 | no drop up to 36 clocks, drops at 48 | no drop up to 96 clocks, drops at 97 |

The figures of `ivtc-flow-38` come from `signoff-13` (126 MHz), `ci-16` and `partial-1` (133.33 MHz). On that layout every layout check of the sign-off command passed at 126 MHz: DRC with no marker, LVS 10 of 10, gate-level simulation 24 of 24, port skew 0.104 ns, electrical limits 19 of 19, IR drop 0.149% and 0.109%, and the hand-off views 8 of 8.

## Release 1.4

Release 1.4 of `ivtc` is the same hard block at two speed grades: one GDS, one abstract, one Liberty model per corner, and a constraint set for each grade (`doc/integration.rst`, section Speed grades; `views/` now holds the views of `ivtc-flow-38`, and release 1.4's are those of commit 93aaa53). The RTL is that of release 1.3. The flow now closes at 7.5 ns, and each grade's sign-off times the same layout with its own constraints. Each grade gets a release run of its own, from a clean checkout of the release commit with an empty build folder, an empty HOME and nothing else on the machine.

- 133.33 MHz (`signoff-12`, `release-5`): `make signoff SIGNOFF_CONFIG=signoff/ivtc_133.toml SIGNOFF_FLAGS=--record THREADS=8` rebuilt `ivtc-flow-36` (the DEF byte for byte that of CI's rehearsal `ci-14`), passed 24 of its 24 targets in 207 minutes, and its sign-off command ended SIGNOFF PASS with 30 checks passing after 192 minutes and wrote 19 figures to `runs/signoff.csv` under `ivtc_133`. `signoff run signoff/ivtc_133.toml --release` on the same layout in the same clone (`release-5`) ended SIGNOFF FAIL in 61 minutes: 30 checks and its record check (21 of 21) passed, and the mutants failed with 25 of 30 caught (83.3%, at least 85% needed), because a release counts the main bench alone and runs no extra bench; the survivors are those of releases 1.2 and 1.3 (`tb/README.rst`).
- 126 MHz: not run on release 1.4, because the function faults of `runs/faults.rst` came first; release 1.3 stays the signed-off release of that grade.

A first start of the 133.33 MHz run, at afdd76e, was stopped after 31 minutes, as its sign-off command began, because its GDS differed from CI's build of the same DEF in 1,254 bytes, all of them header dates. The GDS is now written without time stamps (93aaa53), so that the two grades' runs can show the same bytes. After the run only `runs/runs.csv`, `runs/signoff.csv`, `runs/signoff.rst`, this README and the figures that the runs gave to `doc/integration.rst` were committed.

| Figure | Release 1.3 (`signoff-11`, `ivtc-flow-32`) | Release 1.4 (`signoff-12`, `ivtc-flow-36`) |
|---|---|---|
| setup at slow, 126 MHz (7.936 ns) | +0.396 ns | +0.558 ns (`timing-126-1`) |
| setup at slow, 133.33 MHz (7.5 ns) | -0.027 ns at 1 of 85,888 endpoints (`speed-1`) | +0.135 ns |
| hold at slow, typ, fast, both grades | +0.145, +0.086, +0.018 ns | +0.218, +0.112, +0.046 ns |
| core insertion at slow, typ, fast | 2.826, 1.916, 1.375 ns | 2.656, 1.854, 1.393 ns |
| core skew at slow, typ, fast | 0.597, 0.395, 0.290 ns | 0.477, 0.362, 0.318 ns |
| macro lead at slow | 0.153 to 0.275 ns | 0.180 to 0.300 ns |
| minimum period of the slow timing model | 7.541 ns (`handoff-4`) | 7.369 ns (`handoff-5`) |
| power on `test=workload`, typ, 126 MHz | 198.5 mW | 197.4 mW (`power-2`) |
| clock, sequential, combinational, macro groups, 126 MHz | 69.1, 102.4, 8.1, 18.9 mW | 68.3, 102.3, 7.9, 18.9 mW (`power-2`) |
| power on `test=workload`, typ, 133.33 MHz | not run | 208.9 mW (72.3, 108.3, 8.3, 20.0 mW) |
| static IR drop, VDD and VSS | 0.123%, 0.103% at 126 MHz | 0.144%, 0.124% at 133.33 MHz |
| synthesized cells | 120,724 | 120,932 (at 7.5 ns) |
| final netlist instances | 158,118 | 158,695 |
| registers, clock gates | 42,494, 56 | 42,494, 56 |
| logic, buffers, inverters, delay cells | 53,912, 32,191, 25,448, 1,519 | 54,004, 32,538, 25,425, 1,680 |
| hold cells (buffers, delay cells) | 1,524 | 1,675 (347, 1,328) |
| clock trims, gated-branch buffers | 3,100, 5,721 | 2,919, 5,656 |
| utilization, synthesized and routed | 59.63% (62.00% on the frozen area), 65.22% | 59.63% (62.00%), 65.29% |
| `make signoff` | 45 min for the 23 other targets (`signoff-10`) and 130 min for the sign-off command alone (`signoff-11`) | 207 min in one run, 192 of them the sign-off command, whose mutant check ends last (11,502 s from its start) |

The cell counts by kind are by master name in the routed netlist, and the hold cells, trims and gated-branch buffers by the power table's kinds (`make power-table`); the 126 MHz power is from `power-2` on the layout that `ci-14` rebuilt, byte for byte the DEF of `signoff-12`.

What changed since 1.3 (`runs/speed.rst`, `doc/constraints.rst`, `doc/plan.rst`):

- both grades' constraints from one pair of SDCs that read `CORE_PERIOD_NS`, set by each grade's sign-off configuration (`signoff/ivtc.toml`, `signoff/ivtc_133.toml`) and by the flow at 7.5 ns; the block's share of each port budget is 2.875 ns for the frame store, 4.075 ns for video and 6.65 ns for AXI4-Lite at 133.33 MHz;
- the timing of release 1.3's layout at 7.5 ns first (`speed-1`): one endpoint failed, by 27 ps, set by placement and the tree, and the macro reads stood at +0.108 ns, so no RTL stage was added;
- every layout stage aims at 7.5 ns; the ECO takes clock trims out of sub-taps that the route extraction finds over 0.08 ns past the median sub-tap (81 trims), and buffers a macro clock pin only for a lead over 0.32 ns;
- `make check-clocks` judges at the release's bars (2.85 ns insertion, 0.57 ns skew, a lead band of 0.15 to 0.32 ns at slow) and prints the specification's limits beside them; `make timing-final` times the routed block at both periods; `make handoff` writes a constraint set for each grade; `make speed-table` writes the tables of `runs/speed.rst`;
- the GDS carries no time stamps.

Release 1.3 (682b359, `signoff-11`) for comparison: SIGNOFF PASS at 126 MHz with mutants 26 of 30, 158,118 instances, 198.5 mW, core insertion 2.826 ns and skew 0.597 ns at slow, setup +0.396 ns (-0.027 ns at 7.5 ns, `speed-1`), hold at fast +0.018 ns, IR 0.123% and 0.103%, `--release` failing on the mutants (`release-4`), `make signoff` in 45 minutes and the sign-off command in 130.

Release 1.2 (9ef9050, `signoff-9`): SIGNOFF PASS with mutants 26 of 30, 185,129 instances, 259.4 mW, core insertion 2.462 ns and skew 0.475 ns at slow, setup +0.560 ns, hold at fast +0.078 ns, `--release` failing on the mutants (`release-3`). Release 1.1 (d46358e, `signoff-8`): SIGNOFF OPEN on the mutants (25 of 30), with release 1.2's layout figures. Release 1.0 (fc19b29, `signoff-7`): SIGNOFF OPEN on the mutants (25 of 30), core insertion 3.279 ns at slow (open), skew 0.573 ns, power 254.6 mW.

The chip team's notes are `doc/integration.rst`; the approved cell list and its check are `doc/cells.rst`.

## Use

    make test        # the checks that CI runs (.ci/run calls this)
    make synth       # synthesis on the approved cell list
    make place       # floorplan, power grid and placement
    make gds         # scan, clock tree, routing, ECO and the GDS
    make handoff     # GDS, LEF, Liberty and SPEF per corner, netlist and the SDC of each grade in build/handoff
    make views       # copies the LEF and Liberty into views/, where sign-off compares them
    make signoff     # the whole flow from the RTL, the sign-off command at 126 MHz, the project's own checks and the views
    make signoff SIGNOFF_CONFIG=signoff/ivtc_133.toml   # the same with the sign-off command at 133.33 MHz
    make speed-table # setup endpoints near failing at 7.5 ns by unit and kind, the 20 worst paths and the port paths (runs/speed.rst)
    make function    # bench, coverage and mutants as CI runs them (FUNCTION_CONFIG=signoff/ivtc.toml adds the slip sequence run)
    make vote32      # the cut after a still picture at 32 zones (CI runs it with the function group)
    make seq-wrap    # the sequence-number run through the wrap at 65,536, about two hours, outside CI

The thread count `THREADS` (8 unless given) is among each stage's inputs, so a layout made at another count is
another layout; the layouts of `runs/runs.csv` were made at 8. The build folder is `build/`, best a link to a folder outside the checkout. The
flow needs the installed tools that `tools/README.rst` lists with their versions and the step that each one runs, and
the sign-off command `signoff`, which judges the result against `signoff/ivtc.limits.toml` (126 MHz) or
`signoff/ivtc_133.limits.toml` (133.33 MHz). A whole sign-off run needs the machine to itself: 38 of the machine's 47 GB
were in use at one reading during the DRC of `signoff-12`, and the release 1.3 run was killed by the memory limit while another mutant check ran beside it
(`signoff-10`).

## Documents

The specification is in `doc/`: `specification.rst` (function), `interface.rst` (ports, registers, frame-store
map), `plan.rst` (budgets and sizes), `units.rst` and the three unit manuals, `plan_floorplan.rst`,
`plan_backend.rst`, `constraints.rst`, `cells.rst`, `integration.rst` and `design_review.rst`. The testbench plan is
`tb/README.rst` and the reference model's manual `model/README.rst`. Run records are in `runs/`, with every run in
`runs/runs.csv` and the sign-off figures in `runs/signoff.csv`; `runs/speed.rst` gives the timing at 133.33 MHz and
`runs/signoff.rst` the sign-off runs. The hand-off views that the chip team reads are in `views/`.
