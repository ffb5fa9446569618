# Butterfish-IVTC

Butterfish-IVTC is the four-channel inverse-telecine cadence detector and slip synchronizer of a film-origin
broadcast converter. Each channel takes 1080i50 or 1080i59.94 video, writes every field to an external frame store
over a shared 256-bit AXI4 manager, finds the 3:2, 2:2 or 2:3:3:2 film cadence in a grid of zones, and emits whole
film frames as progressive video at house reference timing. The block is one flat level, `ivtc`, in IHP SG13G2 on
an approved cell list at 126 MHz, with twelve 512x64 SRAM macros along its north edge.

**Release 1.3 (commit 682b359) is signed off: `make signoff` passes, with SIGNOFF PASS and 30 checks passing, and `signoff run --release` fails only on the mutant bar, as release 1.2 did.** Its release run, from a clean checkout with an empty build folder, rebuilt the layout byte for byte and passed every one of the project's own checks (`signoff-10`), and the sign-off command, run again alone on that checkout after the first one was killed by the memory limit, ended SIGNOFF PASS with 30 checks passing (`signoff-11`). `--release` on the same layout (`release-4`) passed the same 30 checks and its record check (21 of 21), and failed on the mutants: a release counts the main bench alone, which catches 25 of 30 against the 26 needed, because only the slip sequence run of the extra bench catches the survivor on bit 15 of the slip sequence. The clock gates and the hold repair of release 1.3 take the power on the workload from 259.4 to 198.5 mW and the final netlist from 185,129 to 158,118 instances, both within their targets (at most 233 mW and 166,600), while every limit of release 1.2 holds; core skew at slow (0.597 ns against 0.6) and hold at fast (+0.018 ns) pass with little in hand. CI's function checks stand open at 25 of 30 (`signoff/pending`, `ivtc_ci:mutants:all`).

![routed layout](runs/ivtc_final.png) ![placement by unit, with the clock trunks](runs/ivtc_units.png)

The second picture shows each channel's units in their own colours (legend below it), the macros and the clock trunks and taps of `clk_core` (solid) and `clk_ctrl` (dashed).

## Status

The RTL was frozen at commit 2a55ef9 and the outline fixed from its synthesized area: a die of 3,727.20 x 2,487.24 um (9.27 mm2, aspect ratio 1.4985) at 62% utilization (`doc/plan_floorplan.rst`). Two RTL changes followed: the field writer's check of short lines, for a failing test (commit af7c2e1), and the clock gates of release 1.3 (commit eb7e1cb, for the rows of `runs/power.rst`). The flow times the routed block on sign-off's own extraction (`runs/parasitics.rst`). The table gives each target against its measured figure, with the run and the commit that produced it (`runs/runs.csv`); `signoff-11` is the sign-off command of the release 1.3 run at 682b359, whose other 23 targets ran as `signoff-10`, and `ivtc-flow-32` its layout, which that run rebuilt byte for byte.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| testbench on RTL, 12 runs | BENCH PASS, under 40 s | 12 of 12 pass | signoff-11, 682b359 |
| further bench runs (review cases O4, O5, S1, S2, short lines) | BENCH PASS | 10 of 10 pass | signoff-11 (extra bench in the coverage check), 682b359 |
| slip sequence through bit 15 (`ivtc_seq_tb`, 32,792 fields) | BENCH PASS | BENCH PASS on four channels in the coverage and mutant checks (CI leaves it out) | signoff-11, 682b359 |
| sequence numbers past 32,767 and the wrap at 65,536 | BENCH PASS | BENCH PASS over 65,560 fields on four channels, 0 failures (`make seq-wrap`, outside CI) | seq-wrap-2, d36d600 (the RTL of 682b359) |
| `vout_pixels_per_clock` | at least 1.0 | 1.0 | signoff-11, 682b359 |
| `line_latency_cycles` (line request to first pixel) | at most 7 | 6 | signoff-11, 682b359 |
| `relock_fields` | at most 12 | 12 | signoff-11, 682b359 |
| `mixed_frames` | 0 | 0 | signoff-11, 682b359 |
| line and branch coverage | at least 90% | 98.6%, 97.2% (98.1%, 97.1% by the main bench alone) | signoff-11, 682b359 |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 (the main bench alone, which `--release` and CI count, catches 25 of 30) | signoff-11, 682b359 |
| gate-level simulation | every run passes | 24 of 24 items pass on the synthesized and the routed netlist, from three random starts and all ones | signoff-11, 682b359 |
| cells (ZONES 4) | about 110,000 | 120,724 synthesized (141,284 before the clock gates) | synthesis, eb7e1cb |
| final netlist | at most 166,600 instances (release 1.3) | 158,118 instances (185,129 in release 1.2) | `make check-cells-final`, ivtc-flow-32 |
| power on the workload | at most 233 mW at typ (release 1.3) | 198.5 mW at typ | signoff-11, 682b359 |
| die area | at most 9,280,000 um2 | 9,270,441 um2 | signoff-11, 682b359 |
| die aspect ratio | 1.495 to 1.505 | 1.4985 | signoff-11, 682b359 |
| utilization | 62% synthesized | 62.00% on the frozen netlist's area (3,715,354 um2), 59.63% on the current netlist's, 65.22% routed | `make check-util`, ivtc-flow-32 |
| setup, slow 1.08 V 125 C, OCV 5% | WNS >= 0 | +0.396 ns (func), +6.3 ns (shift) | signoff-11, 682b359 |
| hold, slow, typ and fast | WNS >= 0 | +0.145, +0.086, +0.018 ns (func and shift) | signoff-11, 682b359 |
| core clock insertion | at most 3.0 ns | 2.826 ns slow, 1.916 typ, 1.375 fast | `make check-clocks`, ivtc-flow-32 |
| core clock skew | at most 0.6 ns | 0.597 ns slow, 0.395 typ, 0.290 fast | `make check-clocks`, ivtc-flow-32 |
| macro clock lead over its capture flops | 0.15 to 0.35 ns at slow | 0.153 to 0.275 ns | `make check-clocks`, ivtc-flow-32 |
| port skew at the port registers | at most 0.5 ns | 0.176 ns (`clk_core`, slow) | signoff-11, 682b359 |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | 19 of 19 pass | signoff-11, 682b359 |
| global route overflow, router violations, antennas | 0 | 6 gcell edges over the adjusted capacity by one track each, all with free tracks; 0; 0 | ivtc-flow-32 |
| static IR drop | at most 3% per rail | 0.123% VDD (1.47 mV), 0.103% VSS (1.24 mV) | signoff-11, 682b359 |
| DRC and LVS | no marker, no fault | 0 markers (590 rules), LVS pass (10 of 10 items) | signoff-11, 682b359 |
| RTL check of the routed netlist | pass | 7 of 7 (41334 of 42486 registers' next states proved, 0 differences from the RTL in 64 random runs of 20000 cycles) | signoff-11, 682b359 |
| routed netlist equal to the RTL | proved | EQUIVALENT in one job (`make equiv-final`, 39 s); RTL to synthesized and synthesized to routed pass | signoff-10's `make signoff`, 682b359 |
| gated RTL equal to release 1.2's | proved | release 1.2's netlist and the gated one EQUIVALENT register by register, gates read as enables (`make equiv-gating`, 472 s) | equiv-gating-2, b78197c |
| off-list cells in the final netlist | 0 | 0 in 158,118 instances | `make check-cells-final`, ivtc-flow-32 |
| scan shift, four-state run, TopMetal2 | pass | 16 chains shift, no control output unknown, nothing on TopMetal2; every clock gate's test pin on `scan_en` | signoff-10's `make signoff`, 682b359 |
| timing model against the routed timing | within 2% or 5 ps | 5,784 figures, largest difference 3.8 ps | `make check-model`, handoff-4 |
| hand-off views rebuilt equal to `views/` | equal | 4 of 4 | signoff-11, 682b359 |

The global route leaves six gcell edges one track over the adjusted capacity, each with free tracks, which the detailed route closes with no violation (release 1.2 left one, `runs/closure.rst`).

## Release 1.3

Release 1.3 of `ivtc` recovers power and area on the same outline and function, and is commit 682b359. Its release run was made from a clean checkout with an empty build folder and an empty HOME. `make signoff SIGNOFF_FLAGS=--record` (`signoff-10`) rebuilt every stage, the layout byte for byte that of `ivtc-flow-32`, and passed 23 of its 24 targets (every project check, the hand-off views and the equivalence jobs), but the sign-off command itself was killed by the memory limit after 28 minutes, while the mutant check of a `make function` run on eb7e1cb ran beside it. The command was then run again alone in the same checkout on the same layout (`make signoff-run SIGNOFF_FLAGS=--record`, `signoff-11`): SIGNOFF PASS, 30 checks passing, in 130 minutes, with the figures above and 19 figures written to `runs/signoff.csv`. `signoff run signoff/ivtc.toml --release` was then run in the same checkout on the same layout (`release-4`, 44 minutes): SIGNOFF FAIL, 30 checks passed and the record check 21 of 21, failed mutants with 25 of 30 caught (83.3%, at least 85% needed), because a release counts the main bench alone and runs no extra bench; its survivors are those of release 1.2 (`tb/README.rst`). After the runs only `runs/runs.csv`, `runs/signoff.csv` and this README were committed. The layout pictures were redrawn from the same layout at c179ddd, while the run went on.

| Figure | Release 1.2 (`signoff-9`) | Release 1.3 (`signoff-11`, `ivtc-flow-32`) |
|---|---|---|
| power on `test=workload`, typ | 259.4 mW | 198.5 mW |
| clock, sequential, combinational, macro groups | 89.8, 141.9, 8.7, 18.9 mW | 69.1, 102.4, 8.1, 18.9 mW (`power-1` on the same layout) |
| final netlist instances | 185,129 | 158,118 |
| registers, clock gates | 42,494, 20 | 42,494, 56 |
| logic, buffers, inverters, delay cells | 63,395, 37,218, 34,276, 5,228 | 53,912, 32,191, 25,448, 1,519 |
| hold cells (tree, route, ECO) | 10,672 (6,001, 1,064, 3,607) | 1,524 (1,046, 428, 50) |
| clock trims, gated-branch buffers | 1,486, 3,016 | 3,100, 5,721 |
| core insertion at slow, typ, fast | 2.462, 1.635, 1.182 ns | 2.826, 1.916, 1.375 ns |
| core skew at slow, typ, fast | 0.475, 0.257, 0.184 ns | 0.597, 0.395, 0.290 ns |
| setup at slow (func) | +0.560 ns | +0.396 ns |
| hold at slow, typ, fast | +0.221, +0.129, +0.078 ns | +0.145, +0.086, +0.018 ns |
| utilization, synthesized and routed | 61.99%, 67.97% | 59.63% (62.00% on the frozen area), 65.22% |
| `make signoff` | 141 min | 45 min for the 23 other targets (signoff-10) and 130 min for the sign-off command alone (signoff-11) |

What changed since 1.2 (`runs/power.rst`, `doc/plan_backend.rst`, `runs/clock.rst`):

- 36 clock gates in the RTL (commit eb7e1cb), on the registers that load on an enable and cost the most by the table of `runs/power.rst`: the pairing units' landing entries (16 gates of 267 registers), the luma stores' entry data (16 of 256) and the broadcast regions' data (4 of 256). Each gate takes the group's load enable with its test enable tied low, and the scan stage puts all 56 test pins on `scan_en`. The macros' capture registers stay ungated. `make equiv-gating` proves the gated netlist equal to release 1.2's register by register, each gate read as a load enable (EQUIVALENT in 472 s), and `make equiv` ties each netlist to its RTL; a direct proof of release 1.2's RTL against the gated netlist found no relation between the registers within its 30-minute budget;
- the hold cells fixed at their cause (`runs/power.rst`, Hold cells): 80% of release 1.2's 10,672 served scan links between clock branches that share no clock cell, so the chains now keep each branch together (483 links between branches), and the ECO's repair no longer pads endpoints that already meet their margin (3,607 cells). The margins are 0, 0.05 and 0.05 ns at the tree, route and ECO stages, from each stage's measured difference to the final extraction;
- the tree for 56 gates: eleven feeds, each gate within 150 um of its feed's end, the pin's fifteen loads behind one split stage (about 0.18 ns on every path), gates and drive buffers kept together after legalization, gated sub-taps parted by the macro rows, and the ECO's band for the macro lead at 0.15 to 0.28 ns. Six layouts (`ivtc-flow-26` to `-31`) led there from a first insertion of 4.200 ns;
- `check-floorplan` and `check-util` judge the outline on the frozen netlist's area (`CELL_AREA_UM2` = 3,715,354 um2, synthesis of 2a55ef9, 62.00%) and report the current netlist's 59.63% beside it;
- `make power-table`, `make register-enables` and `make hold-cells` build the tables of `runs/power.rst`, each seen to fail on a bad case.

Release 1.2 (9ef9050, `signoff-9`) for comparison: SIGNOFF PASS with mutants 26 of 30, 185,129 instances, 259.4 mW, core insertion 2.462 ns and skew 0.475 ns at slow, setup +0.560 ns, hold at fast +0.078 ns, IR 0.129% and 0.099%, `--release` failing on the mutants (`release-3`), `make signoff` in 141 minutes.

Release 1.1 (d46358e, `signoff-8`): SIGNOFF OPEN on the mutants (25 of 30), with release 1.2's layout figures, and `make signoff` in 60 minutes. Release 1.0 (fc19b29, `signoff-7`): SIGNOFF OPEN on the mutants (25 of 30), core insertion 3.279 ns at slow (open), skew 0.573 ns, power 254.6 mW.

The chip team's notes are `doc/integration.rst`; the approved cell list and its check are `doc/cells.rst`.

## Use

    make test        # the checks that CI runs (.ci/run calls this)
    make synth       # synthesis on the approved cell list
    make place       # floorplan, power grid and placement
    make gds         # scan, clock tree, routing, ECO and the GDS
    make handoff     # GDS, LEF, Liberty and SPEF per corner, netlist and SDC in build/handoff
    make views       # copies the LEF and Liberty into views/, where sign-off compares them
    make signoff     # the whole flow from the RTL, the sign-off command, the project's own checks and the views
    make function    # bench, coverage and mutants as CI runs them (FUNCTION_CONFIG=signoff/ivtc.toml adds the slip sequence run)
    make seq-wrap    # the sequence-number run through the wrap at 65,536, about two hours, outside CI

The build folder is `build/`, best a link to a folder outside the checkout. The flow needs the installed tools that
`tools/README.rst` lists with their versions and the step that each one runs, and the sign-off command `signoff`,
which judges the result against `signoff/ivtc.limits.toml`. A whole sign-off run needs the machine to itself: it
peaks near 31 GB, and the release 1.3 run was killed by the memory limit while another mutant check ran beside it (`signoff-10`).

## Documents

The specification is in `doc/`: `specification.rst` (function), `interface.rst` (ports, registers, frame-store
map), `plan.rst` (budgets and sizes), `units.rst` and the three unit manuals, `plan_floorplan.rst`,
`plan_backend.rst`, `constraints.rst`, `cells.rst`, `integration.rst` and `design_review.rst`. The testbench plan is
`tb/README.rst` and the reference model's manual `model/README.rst`. Run records are in `runs/`, with every run in
`runs/runs.csv` and the sign-off figures in `runs/signoff.csv`. The hand-off views that the chip team reads are in
`views/`.
