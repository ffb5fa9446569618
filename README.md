# Butterfish-IVTC

Butterfish-IVTC is the four-channel inverse-telecine cadence detector and slip synchronizer of a film-origin
broadcast converter. Each channel takes 1080i50 or 1080i59.94 video, writes every field to an external frame store
over a shared 256-bit AXI4 manager, finds the 3:2, 2:2 or 2:3:3:2 film cadence in a grid of zones, and emits whole
film frames as progressive video at house reference timing. The block is one flat level, `ivtc`, in IHP SG13G2 on
an approved cell list, with twelve 512x64 SRAM macros along its north edge. One layout serves two speed grades,
126 MHz and 133.33 MHz, the latter for a chip variant on DDR2-533 memory.

**Release 1.4 (commit 93aaa53) closes one layout at 133.33 MHz and times it at both grades. The 133.33 MHz grade is signed off: its release run (`signoff-12`) rebuilt the layout byte for byte, passed every project check (24 of 24 targets) and ended SIGNOFF PASS with 30 checks passing, and `signoff run --release` on the same layout (`release-5`) failed on the mutant bar alone, as releases 1.2 and 1.3 did: a release counts the main bench alone, which catches 25 of 30 against the 26 needed. The 126 MHz grade's release run on the same commit has not been made yet: on the same layout its timing checks pass (`timing-126-1`, setup +0.558 ns at slow), its power on the workload is 197.4 mW (`power-2`) and CI's checks pass (`ci-14`), but until its sign-off command and `--release` have run, release 1.3 (commit 682b359, `signoff-11`) stays the signed-off release at 126 MHz.** The layout, `ivtc-flow-36`, meets 7.5 ns at slow with +0.135 ns, where release 1.3's layout failed one endpoint by 27 ps (`runs/speed.rst`), with no RTL change, and keeps the clock limits 5% in hand: core insertion 2.656 ns and skew 0.477 ns at slow (release 1.3: 2.826 and 0.597 ns). CI's function checks stand open at 25 of 30 mutants (`signoff/pending`, `ivtc_ci:mutants:all`).

![routed layout](runs/ivtc_final.png) ![placement by unit, with the clock trunks](runs/ivtc_units.png)

The pictures are of `ivtc-flow-36`. The second shows each channel's units in their own colours (legend below it), the macros and the clock trunks and taps of `clk_core` (solid) and `clk_ctrl` (dashed).

## Status

The RTL was frozen at commit 2a55ef9 and the outline fixed from its synthesized area: a die of 3,727.20 x 2,487.24 um (9.27 mm2, aspect ratio 1.4985) at 62% utilization (`doc/plan_floorplan.rst`). Two RTL changes followed: the field writer's check of short lines, for a failing test (commit af7c2e1), and the clock gates of release 1.3 (commit eb7e1cb, for the rows of `runs/power.rst`). Release 1.4 changed no RTL. The flow times the routed block on sign-off's own extraction (`runs/parasitics.rst`) and closes it at 7.5 ns, and each grade's sign-off times the same layout with its own constraints (`doc/constraints.rst`).

The table gives each target against its measured figure at each grade, with the run that produced it (`runs/runs.csv`). `signoff-12` is the release run of the 133.33 MHz grade at 93aaa53: `make signoff` with `signoff/ivtc_133.toml`, which rebuilt `ivtc-flow-36` byte for byte and ran that grade's sign-off command. The 126 MHz column gives what has been measured on the same layout at that grade (`timing-126-1`, `power-2`, CI's rehearsal `ci-14`), and names release 1.3's run where a figure depends only on the RTL and the benches, which release 1.4 did not change; its own release run is still to be made.

| Target | Limit | 126 MHz | 133.33 MHz | Run, commit |
|---|---|---|---|---|
| testbench on RTL, 12 runs | BENCH PASS, under 40 s | 12 of 12 | 12 of 12 in 37.0 s of simulation | 126: ci-14, 27d9d06; 133: signoff-12, 93aaa53 |
| further bench runs (review cases O4, O5, S1, S2, short lines) | BENCH PASS | 10 of 10 | 10 of 10 | 126: ci-14; 133: signoff-12 |
| slip sequence through bit 15 (`ivtc_seq_tb`, 32,792 fields) | BENCH PASS | BENCH PASS in the coverage and mutant checks, on the same RTL and benches | BENCH PASS in the coverage and mutant checks | 126: signoff-11, 682b359; 133: signoff-12 |
| sequence numbers past 32,767 and the wrap at 65,536 | BENCH PASS | BENCH PASS over 65,560 fields, 0 failures (`make seq-wrap`, outside CI) | not run at 7.5 ns | 126: seq-wrap-2, d36d600 (the RTL of release 1.3 and 1.4) |
| `vout_pixels_per_clock` | at least 1.0 | 1.0 | 1.0 | 126: signoff-11; 133: signoff-12 |
| `line_latency_cycles` (line request to first pixel) | at most 7 | 6 | 6 | 126: ci-14; 133: signoff-12 |
| `relock_fields` | at most 12 | 12 | 12 | 126: ci-14; 133: signoff-12 |
| `mixed_frames` | 0 | 0 | 0 | 126: ci-14; 133: signoff-12 |
| line and branch coverage | at least 90% | 98.1%, 97.1% by the main bench (CI's configuration); 98.6%, 97.2% with the extra benches on the same RTL | 98.6%, 97.2% (98.1%, 97.1% by the main bench alone) | 126: ci-14 and signoff-11; 133: signoff-12 |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 on the same RTL and benches; CI's configuration 25 of 30, open as listed | 26 of 30, 17 of 20 (the main bench alone, which `--release` and CI count, catches 25 of 30) | 126: signoff-11 and ci-14; 133: signoff-12 |
| gate-level simulation | every run passes | not run on `ivtc-flow-36` at 7.936 ns | 24 of 24 items pass on the synthesized and the routed netlist, from three random starts and all ones | 133: signoff-12 |
| cells (ZONES 4) | about 110,000 | 120,932 synthesized at 7.5 ns, one netlist for both grades | the same | `make check-cells` in signoff-12 |
| final netlist | at most 166,600 instances | 158,695 instances, 0 off the list | the same | `make check-cells-final` in signoff-12 |
| power on the workload, typ | at most 233 mW at 126 MHz; recorded at 133.33 MHz | 197.4 mW | 208.9 mW | 126: power-2, 27d9d06; 133: signoff-12 |
| die area, aspect ratio | at most 9,280,000 um2; 1.495 to 1.505 | 9,270,441 um2, 1.4985 | the same | signoff-12 |
| utilization | 62% synthesized | 62.00% on the frozen netlist's area, 59.63% on the current netlist's, 65.29% routed | the same | `make check-util` in signoff-12 |
| setup, slow 1.08 V 125 C, OCV 5% | WNS >= 0 | +0.558 ns (func), +6.6 ns (shift) | +0.135 ns (func), +6.1 ns (shift) | 126: timing-126-1 and `make timing-final` in signoff-12; 133: signoff-12 |
| hold, slow, typ and fast | WNS >= 0 | +0.218, +0.112, +0.046 ns (func and shift) | the same | `make timing-final` in signoff-12; +0.046 ns by sign-off in timing-126-1 and signoff-12 |
| core clock insertion | at most 3.0 ns (bar 2.85 ns) | 2.656 ns slow, 1.854 typ, 1.393 fast | the same | `make check-clocks` in signoff-12 |
| core clock skew | at most 0.6 ns (bar 0.57 ns) | 0.477 ns slow, 0.362 typ, 0.318 fast | the same | `make check-clocks` in signoff-12 |
| macro clock lead over its capture flops | 0.15 to 0.32 ns at slow | 0.180 to 0.300 ns | the same | `make check-clocks` in signoff-12 |
| port skew at the port registers | at most 0.5 ns | 0.155 ns (`clk_core`, slow) | the same | signoff-12 |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | 19 of 19 pass | 19 of 19 pass | 126: timing-126-1; 133: signoff-12 |
| global route overflow, router violations, antennas | 0 | 4 gcell edges over the adjusted capacity, all with free tracks; 0; 0 | the same | signoff-12 (`ivtc-flow-36`) |
| static IR drop | at most 3% per rail | not run at 126 MHz on `ivtc-flow-36` | 0.144% VDD (1.72 mV), 0.124% VSS (1.49 mV) | 133: signoff-12 |
| DRC and LVS | no marker, no fault | 0 markers (590 rules), LVS pass (10 of 10 items), on the one GDS of both grades | the same | signoff-12 |
| RTL check of the routed netlist | pass | 7 of 7 (41,334 of 42,486 registers' next states proved, 0 differences from the RTL in 64 random runs of 20,000 cycles) | the same | signoff-12 |
| routed netlist equal to the RTL | proved | EQUIVALENT (`make equiv-final`), and register by register against the synthesized netlist (`make equiv-final-gates`) | the same | signoff-12 |
| scan shift, four-state run, TopMetal2 | pass | 16 chains shift, no control output unknown, nothing on TopMetal2 | the same | signoff-12 |
| timing model against the routed timing | within 2% or 5 ps | 5,784 figures, 0 faults, one model for both grades | the same | `make check-model` in signoff-12 |
| hand-off views rebuilt equal to `views/` | equal | 8 of 8: LEF, three Liberty models and the four constraint sets | the same | signoff-12 |

## Release 1.4

Release 1.4 of `ivtc` is the same hard block at two speed grades: one GDS, one abstract, one Liberty model per corner, and a constraint set for each grade (`views/`, `doc/integration.rst`, section Speed grades). The RTL is that of release 1.3. The flow now closes at 7.5 ns, and each grade's sign-off times the same layout with its own constraints. Each grade gets a release run of its own, from a clean checkout of the release commit with an empty build folder, an empty HOME and nothing else on the machine.

- 133.33 MHz (`signoff-12`, `release-5`): `make signoff SIGNOFF_CONFIG=signoff/ivtc_133.toml SIGNOFF_FLAGS=--record THREADS=8` rebuilt `ivtc-flow-36` (the DEF byte for byte that of CI's rehearsal `ci-14`), passed 24 of its 24 targets in 207 minutes, and its sign-off command ended SIGNOFF PASS with 30 checks passing after 192 minutes and wrote 19 figures to `runs/signoff.csv` under `ivtc_133`. `signoff run signoff/ivtc_133.toml --release` on the same layout in the same clone (`release-5`) ended SIGNOFF FAIL in 61 minutes: 30 checks and its record check (21 of 21) passed, and the mutants failed with 25 of 30 caught (83.3%, at least 85% needed), because a release counts the main bench alone and runs no extra bench; the survivors are those of releases 1.2 and 1.3 (`tb/README.rst`).
- 126 MHz: not yet run. Its run on the same commit is to rebuild the DEF and GDS byte for byte and add the `ivtc` rows of the grade.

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
