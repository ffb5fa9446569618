# Butterfish-IVTC

Butterfish-IVTC is the four-channel inverse-telecine cadence detector and slip synchronizer of a film-origin
broadcast converter. Each channel takes 1080i50 or 1080i59.94 video, writes every field to an external frame store
over a shared 256-bit AXI4 manager, finds the 3:2, 2:2 or 2:3:3:2 film cadence in a grid of zones, and emits whole
film frames as progressive video at house reference timing. The block is one flat level, `ivtc`, in IHP SG13G2 on
an approved cell list, with twelve 512x64 SRAM macros along its north edge. One layout serves two speed grades,
126 MHz and 133.33 MHz, the latter for a chip variant on DDR2-533 memory.

**Main holds the mends of seven function faults that directed tests at the ports found in the RTL of release 1.4, laid out once (`ivtc-flow-38`) and not signed off at either grade.** The faults are mixed frames while the queue fills, frames shown after their slots are rewritten at a slower house, frames selected before their slots are valid, write bursts dropped well inside the stated stall, settings loads that reached lines already under way, a rejection that needed d for the field itself, and two faults of the `CTRL.APPLY` handshake (`runs/faults.rst`). Each has a test in a new extra bench that fails on the RTL of 0c28adf and passes on this one. The whole sign-off at 126 MHz (`signoff-13`, commit 781e1bd) rebuilt the layout byte for byte and passed every layout check (setup +0.559 ns, hold +0.033 ns, 202.3 mW, IR 0.149%, no DRC marker, LVS, gate-level simulation of every run on both netlists) and the slip sequence run, but ended SIGNOFF FAIL on the RTL check and with the mutant bar open. The RTL check could not read a `return` of the mended slip unit. Commit 7278e74 writes the two functions without it, with the synthesized netlist unchanged byte for byte, and the RTL check then passed on the same layout (`rtl-1`). The mutant bar stays open at 23 of 30 in that run, 25 expected with the runs added since, because five survivors are equivalent by reasoning and the command's prover cannot try them (`signoff/pending`, `tb/README.rst`). The project's own direct proof of the routed netlist against the RTL (`equiv-final`) ended inconclusive, while the two-step proof through the synthesized netlist passes, and the core skew of 0.581 ns at slow meets the specification's 0.6 ns but not the release bar of 0.57 ns. The 133.33 MHz grade's whole run has not been made on this layout; its main bench passes at 7.5 ns (`bench133-1`). Release 1.4 (commit 93aaa53, `signoff-12`) stays the signed-off release at 133.33 MHz and release 1.3 (682b359, `signoff-11`) at 126 MHz, both with the faults of `runs/faults.rst`.

![routed layout](runs/ivtc_final.png) ![placement by unit, with the clock trunks](runs/ivtc_units.png)

The pictures are of `ivtc-flow-38`, the layout of the mended RTL. The second shows each channel's units in their own colours (legend below it), the macros and the clock trunks and taps of `clk_core` (solid) and `clk_ctrl` (dashed).

## Status

The RTL was frozen at commit 2a55ef9 and the outline fixed from its synthesized area: a die of 3,727.20 x 2,487.24 um (9.27 mm2, aspect ratio 1.4985) at 62% utilization (`doc/plan_floorplan.rst`). Three RTL changes followed: the field writer's check of short lines, for a failing test (commit af7c2e1), the clock gates of release 1.3 (commit eb7e1cb, for the rows of `runs/power.rst`), and the mends of `runs/faults.rst` (commits 10595a1 to 592f196). The flow times the routed block on sign-off's own extraction (`runs/parasitics.rst`) and closes it at 7.5 ns, and each grade's sign-off times the same layout with its own constraints (`doc/constraints.rst`).

The table gives each target against its measured figure on the mended RTL and its layout `ivtc-flow-38`, with the run that produced it (`runs/runs.csv`). `signoff-13` is the whole sign-off at 126 MHz at 781e1bd, `rtl-1` the RTL check alone at 7278e74 on that run's layout, `function-ci-4` CI's function checks at 8441ea3 with the bench runs added after the mends, `bench133-1` the main bench at 7.5 ns, `ci-16` CI's rehearsal at 54ea2de, which first built the layout, and `partial-1` the sign-off command's power, IR, clock, electrical, structure and crossing checks at 133.33 MHz on ci-16's build. Since 54ea2de only the benches, the documents and the two functions of 7278e74 have changed, and the synthesized netlist and the layout are the same byte for byte: CI's rehearsal `ci-19` rebuilt the layout from the RTL at 3f07eaf with the same final DEF, passed its layout group with `check-clocks` open, and its function group with the mutants open at 24 of 30. A figure that no run has given is marked not run.

| Target | Limit | 126 MHz | 133.33 MHz | Run, commit |
|---|---|---|---|---|
| testbench on RTL, 12 runs | BENCH PASS, under 40 s | 12 of 12, 49 s of simulation beside other runs | 12 of 12 | 126: signoff-13; 133: bench133-1 |
| further bench runs (review cases O4, O5, S1, S2, short lines) | BENCH PASS | 10 of 10 | not run at 7.5 ns | function-ci-4 |
| port benches (queue, stall, vote, apply, load: 20 runs) | BENCH PASS; the 15 runs of the mends fail on 0c28adf | 20 of 20; the 15 runs of the mends fail on 0c28adf but the two `+drop` runs; `cut_s` and `late_done` also fail there | not run at 7.5 ns | function-ci-4; `runs/faults.rst` |
| frame pulses three clocks apart (`ivtc_queue_tb +test=close +spacing=3`) | not a rule any more: the interface asks for four | fails, a listed miss (`runs/faults.rst`) | not run | bench build of f24d0ea |
| slip sequence through bit 15 (`ivtc_seq_tb`, 32,792 fields) | BENCH PASS | pass, in the coverage and mutant builds | not run | signoff-13 |
| sequence numbers past 32,767 and the wrap at 65,536 | BENCH PASS | pass, 65,560 fields on four channels (`make seq-wrap`) | not run | seq-wrap-3, 781e1bd |
| `vout_pixels_per_clock` | at least 1.0 | 1.0 | 1.0 | signoff-13; bench133-1 |
| `line_latency_cycles` (line request to first pixel) | at most 7 | 6 | 6 | signoff-13; bench133-1 |
| `relock_fields` | at most 12 | 12 | 12 | signoff-13; bench133-1 |
| `mixed_frames`, every frame sent while locked | 0 | 0 | 0 | signoff-13; bench133-1 |
| line and branch coverage | at least 90% | 98.9%, 97.8% with the extra benches; 98.8%, 97.6% by the main bench alone | not run | signoff-13, function-ci-4 |
| mutants caught | 26 of 30, 14 of 20 | 23 of 30 (open) and 16 of 20 in `make signoff` before the runs `parity` and `high`; 24 of 30 and 16 of 20 in CI's configuration with them | not run | signoff-13; function-ci-4 |
| gate-level simulation | every run passes | 24 of 24, on the synthesized and the routed netlist | not run | signoff-13 |
| RTL check of the command (routed netlist against the RTL) | pass | error at 781e1bd (a `return` that one reader cannot parse); 7 of 7 at 7278e74, 1,160 of 140,130 points on random cycles | the same netlist | signoff-13; rtl-1 |
| routed netlist equal to the synthesized one, and that to the RTL | proved | the command's equiv check, `make equiv` and `make equiv-final-gates` pass; the direct job `make equiv-final` ends INCONCLUSIVE | the same | signoff-13 |
| cells (ZONES 4) | about 110,000 | 128,410 synthesized at 7.5 ns, one netlist for both grades | the same | signoff-13 |
| final netlist | at most 166,600 instances (release 1.4's target) | 169,349 instances, 0 off the list: over release 1.4's target | the same | signoff-13 |
| power on the workload, typ | at most 233 mW at 126 MHz; recorded at 133.33 MHz | 202.3 mW (clock 69.9, sequential 105.7, combinational 8.0, macro 18.7 mW) | 214.0 mW (clock 73.9, sequential 111.9, combinational 8.5, macro 19.8 mW) | 126: signoff-13; 133: partial-1 |
| die area, aspect ratio | at most 9,280,000 um2; 1.495 to 1.505 | 9,270,441 um2, 1.4985 | the same | signoff-13 |
| utilization | 62% synthesized, tolerance 0.5 points | 62.28% on this netlist's area (62.00% on the frozen area), 68.50% routed | the same | `make check-util` in signoff-13 |
| setup, slow 1.08 V 125 C, OCV 5% | WNS >= 0 | +0.559 ns | +0.136 ns | 126: signoff-13; 133: `make layout-signoff` in ci-16 |
| hold, every corner, both modes | WNS >= 0 | +0.033 ns (fast), +0.102 ns (typ), +0.188 ns (slow) | +0.033 ns | 126: signoff-13; 133: ci-16 |
| core clock insertion | at most 3.0 ns (bar 2.85 ns) | 2.754 ns slow, 1.982 typ, 1.505 fast | the same | `make check-clocks` in signoff-13 |
| core clock skew | at most 0.6 ns (bar 0.57 ns) | 0.581 ns slow (over the bar, open), 0.485 typ, 0.425 fast | the same | `make check-clocks` in signoff-13 |
| macro clock lead over its capture flops | 0.15 to 0.32 ns at slow | 0.175 to 0.300 ns | the same | `make check-clocks` in signoff-13 |
| port skew at the port registers | at most 0.5 ns | 0.104 ns (`clk_core`, slow) | 0.104 ns | 126: signoff-13; 133: partial-1 |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | 19 of 19 pass | 19 of 19 pass | 126: signoff-13; 133: partial-1 |
| global route overflow, router violations, antennas | 0 | 2 tracks on 2 gcell edges, with free tracks; 0; 0 | the same | ci-16; signoff-13 |
| static IR drop | at most 3% per rail | 0.149% VDD (1.78 mV), 0.109% VSS (1.31 mV) | 0.157% VDD (1.89 mV), 0.115% VSS (1.38 mV) | 126: signoff-13 and partial-2; 133: partial-1 |
| DRC and LVS | no marker, no fault | 0 markers, LVS 10 of 10 | the same GDS | signoff-13 |
| scan shift, four-state run, TopMetal2 | pass | 16 chains shift, no control output unknown, nothing on TopMetal2 | the same | signoff-13 |
| timing model against the routed timing | within 2% or 5 ps | 5,784 figures, 0 faults, one model for both grades; minimum period of the slow model 7.365 ns | the same | signoff-13 |
| hand-off views rebuilt equal to `views/` | equal | 8 of 8 | the same | signoff-13 |

## Function mends after release 1.4

`runs/faults.rst` gives each fault with its test and the failing line on the RTL of 0c28adf. The specification, interface, plan, unit manuals and integration notes state the mended rules: a frame or pair is shown only when its slots are valid and its first field is at most seven fields old, and while locked the output never shows the unlocked pair; the write path rides out a W or AW stall of 36 clocks with four channels at the active pixel rate; a line keeps the `WIDTH` of its request, and a load that changes `WIDTH`, `HEIGHT` or `BASE` invalidates every slot; a role S field that combs in a moving zone is rejected; and `CTRL.APPLY` keeps a write made at the edge of a load and stays pending through a core reset.

The mended netlist needs more area than the frozen RTL: 62.28% of the frozen core, within the half point of tolerance that the floorplan and utilization checks allow, so the floorplan stage now stops at 62.5% as they do. Its layout also added the hold ECO, a last stage on the extraction of the ECO's result, because the ECO timed the clock nets that it changed on estimates and missed hold by 0.0135 ns on one layout (`ivtc-flow-37`, `doc/plan_backend.rst`). The W queue's clock gates span the north edge and hold the latest sinks of the tree, which leaves the skew 11 ps over the release bar; four gates an entry made the tree later (`ci-17`, reverted). What stays open:

- a whole sign-off of each grade on this commit: the 126 MHz run (`signoff-13`) failed on the RTL check, since mended in 7278e74, and the 133.33 MHz run has not been made, nor `--release`;
- the mutant bar: 23 of 30 in `signoff-13`, 25 expected with the runs added since, under the bar of 26, because five survivors are equivalent by reasoning (`signoff/pending`, `tb/README.rst`);
- `make equiv-final`, the direct proof of the routed netlist against the RTL, INCONCLUSIVE on the mended RTL (24 registers of the reference without a partner);
- the core skew at slow, 0.581 ns against the release bar of 0.57 ns (`signoff/pending`);
- 169,349 instances against release 1.4's target of 166,600;
- frame pulses three clocks apart, which the interface no longer allows: the mend that passed in a copy of the RTL changes the netlist and waits for a layout (`runs/faults.rst`).

| Figure | Release 1.4 (`ivtc-flow-36`) | Mended RTL (`ivtc-flow-38`) |
|---|---|---|
| setup at slow, 126 and 133.33 MHz | +0.558, +0.135 ns | +0.559, +0.136 ns |
| hold, worst corner | +0.046 ns | +0.033 ns |
| core insertion and skew at slow | 2.656, 0.477 ns | 2.754, 0.581 ns |
| synthesized cells | 120,932 | 128,410 |
| final netlist instances | 158,695 | 169,349 |
| utilization, synthesized and routed | 59.63%, 65.29% | 62.28%, 68.50% |
| power on the workload, typ, 126 and 133.33 MHz | 197.4, 208.9 mW | 202.3, 214.0 mW |
| static IR drop at 133.33 MHz, VDD and VSS | 0.144%, 0.124% | 0.157%, 0.115% |
| registers | 42,494 | 45,429 |
| W or AW stall with four channels at the active rate | no drop at 16 clocks, drops at 32 | no drop up to 36 clocks, drops at 48 |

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
