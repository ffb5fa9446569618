# Butterfish-IVTC

Butterfish-IVTC is the four-channel inverse-telecine cadence detector and slip synchronizer of a film-origin
broadcast converter. Each channel takes 1080i50 or 1080i59.94 video, writes every field to an external frame store
over a shared 256-bit AXI4 manager, finds the 3:2, 2:2 or 2:3:3:2 film cadence in a grid of zones, and emits whole
film frames as progressive video at house reference timing. The block is one flat level, `ivtc`, in IHP SG13G2 on
an approved cell list at 126 MHz, with twelve 512x64 SRAM macros along its north edge.

**The block is signed off by `make signoff`, and not under the release bars.** The release 1.2 run (`make signoff` from a clean checkout of commit 9ef9050, run `signoff-9`) ended SIGNOFF PASS, with every check of the sign-off command and every one of the project's own checks passing: the slip sequence bench `ivtc_seq_tb` now runs inside the coverage and mutant checks and catches the survivor on bit 15 of the slip sequence, so 26 of 30 mutants are caught. `signoff run signoff/ivtc.toml --release` on the same layout (run `release-3`) ended SIGNOFF FAIL on the mutant bar alone, with the other 30 checks passing, because a release counts the main bench alone, which catches 25 of 30 (`tb/README.rst`, "Surviving mutants"). CI's function checks leave the long run out and stand open at 25 of 30 (`signoff/pending`, `ivtc_ci:mutants:all`).

![routed layout](runs/ivtc_final.png) ![placement by unit, with the clock trunks](runs/ivtc_units.png)

The second picture shows each channel's units in their own colours (legend below it), the macros and the clock trunks and taps of `clk_core` (solid) and `clk_ctrl` (dashed).

## Status

The RTL was frozen at commit 2a55ef9 and the outline fixed from its synthesized area: a die of 3,727.20 x 2,487.24 um (9.27 mm2, aspect ratio 1.4985) at 62% utilization (`doc/plan_floorplan.rst`). One RTL change followed, for a failing test (the field writer's check of short lines, commit af7c2e1). The flow times the routed block on sign-off's own extraction (`runs/parasitics.rst`). The table gives each target against its measured figure, with the run and the commit that produced it (`runs/signoff.rst`, `runs/runs.csv`); `signoff-9` is the release 1.2 run at 9ef9050, and `ivtc-flow-25` its layout, which that run rebuilt byte for byte as release 1.1 had built it at d46358e.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| testbench on RTL, 12 runs | BENCH PASS, under 40 s | 12 of 12 pass | signoff-9, 9ef9050 |
| further bench runs (review cases O4, O5, S1, S2, short lines) | BENCH PASS | 10 of 10 pass | signoff-9 (extra bench in the coverage check), 9ef9050 |
| slip sequence through bit 15 (`ivtc_seq_tb`, 32,792 fields) | BENCH PASS | BENCH PASS on four channels in the coverage and mutant checks (CI leaves it out) | signoff-9, 9ef9050 |
| sequence numbers past 32,767 and the wrap at 65,536 | BENCH PASS | BENCH PASS over 65,560 fields on four channels, 0 failures (`make seq-wrap`, outside CI) | seq-wrap-1, d46358e |
| `vout_pixels_per_clock` | at least 1.0 | 1.0 | signoff-9, 9ef9050 |
| `line_latency_cycles` (line request to first pixel) | at most 7 | 6 | signoff-9, 9ef9050 |
| `relock_fields` | at most 12 | 12 | signoff-9, 9ef9050 |
| `mixed_frames` | 0 | 0 | signoff-9, 9ef9050 |
| line and branch coverage | at least 90% | 98.6%, 97.2% (98.1%, 97.1% by the main bench alone) | signoff-9, 9ef9050 |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 (25 of 30 by the main bench alone, which `--release` and CI count) | signoff-9, 9ef9050 |
| gate-level simulation | every run passes | 12 of 12 on the synthesized and the routed netlist, from three random starts and all ones | signoff-9, 9ef9050 |
| cells (ZONES 4) | about 110,000 | 141,284 synthesized (131,915 without buffers and ties) | synthesis, af7c2e1 |
| die area | at most 9,280,000 um2 | 9,270,441 um2 | signoff-9, 9ef9050 |
| die aspect ratio | 1.495 to 1.505 | 1.4985 | signoff-9, 9ef9050 |
| utilization | 62% synthesized | 61.99% synthesized, 67.97% routed | `make check-util`, ivtc-flow-25 |
| setup, slow 1.08 V 125 C, OCV 5% | WNS >= 0 | +0.560 ns (func), +26.4 ns (shift) | signoff-9, 9ef9050 |
| hold, slow, typ and fast | WNS >= 0 | +0.221, +0.129, +0.078 ns (func and shift) | signoff-9, 9ef9050 |
| core clock insertion | at most 3.0 ns | 2.462 ns slow, 1.635 typ, 1.182 fast | `make check-clocks`, ivtc-flow-25 |
| core clock skew | at most 0.6 ns | 0.475 ns slow, 0.257 typ, 0.184 fast | `make check-clocks`, ivtc-flow-25 |
| macro clock lead over its capture flops | 0.15 to 0.35 ns at slow | 0.174 to 0.324 ns | `make check-clocks`, ivtc-flow-25 |
| port skew at the port registers | at most 0.5 ns | 0.147 ns (`clk_core`, slow) | signoff-9, 9ef9050 |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | 19 of 19 pass | signoff-9, 9ef9050 |
| global route overflow, router violations, antennas | 0 | 1 track, 0, 0 | ivtc-flow-25 |
| power on the workload | (recorded) | 259.4 mW at typ | signoff-9, 9ef9050 |
| static IR drop | at most 3% per rail | 0.129% VDD, 0.099% VSS | signoff-9, 9ef9050 |
| DRC and LVS | no marker, no fault | 0 markers (590 rules), 0 faults (446,818 instances) | signoff-9, 9ef9050 |
| RTL check of the routed netlist | pass | 7 of 7 (41,334 of 42,486 registers proved, 0 random differences) | signoff-9, 9ef9050 |
| routed netlist equal to the RTL | proved | EQUIVALENT in one job (`make equiv-final`, 22 s); RTL to synthesized and synthesized to routed pass | signoff-9's `make signoff`, 9ef9050 |
| off-list cells in the final netlist | 0 | 0 in 185,129 instances | `make check-cells-final`, ivtc-flow-25 |
| scan shift, four-state run, TopMetal2 | pass | 16 chains shift, no control output unknown, nothing on TopMetal2 | signoff-9's `make signoff`, 9ef9050 |
| timing model against the routed timing | within 2% or 5 ps | 5,784 figures, largest difference 3.7 ps | `make check-model`, handoff-3 |
| hand-off views rebuilt equal to `views/` | equal | 4 of 4 | signoff-9, 9ef9050 |

The global route leaves one track of overflow at the corner of a prefetch macro where the column gap meets the port strip, which the detailed route closes with no violation; pin order and spacing were found not to be its cause (`runs/closure.rst`).

## Release 1.2

Release 1.2 of `ivtc` is commit 9ef9050. Its release run `signoff-9` (`make signoff SIGNOFF_FLAGS=--record` from a clean checkout with an empty build folder) rebuilt every stage, the layout byte for byte that of release 1.1, and gave the figures above: the sign-off command ended SIGNOFF PASS with 30 checks passing, and `make signoff` as a whole passed 24 of its 24 targets in 141 minutes. `signoff run signoff/ivtc.toml --release` on the same layout (run `release-3`, 44 minutes) ended SIGNOFF FAIL: 30 checks passed and the mutants failed, because a release counts the main bench alone, which catches 25 of 30; the figures in `runs/signoff.csv` matched the rebuilt block (record, 21 of 21). The four mutants that no run catches are the luma store's entry slot bit, inverted in a lookup whose two entries are always taken with the same slot bits, and three lost resets (the pairing unit's `settle` and `top_slot`, the statistics' `s1_end`) that the two clocks of reset after every release clear. They are called equivalent from that reasoning and from the runs tried on each, not from a proof (`tb/README.rst`, "Surviving mutants").

What changed since 1.1:

- the slip sequence bench `ivtc_seq_tb` (`tb/README.rst`, "Slip sequence bench"), a second extra bench of `signoff/ivtc.toml` with the one run `+fields=32792`. It catches the survivor on bit 15 of the slip sequence at field 32,771, which takes the mutants from 25 to 26 of 30. It simulates 48,000 to 98,000 clocks a second in the sign-off's builds, depending on the build and the load, limited by the design's own evaluation (101,000 for the design alone), against 39,000 to 47,000 for `test=seq_wrap`, which stays as the deeper run of `make seq-wrap`;
- `patience` from 3 to 6, from the measured times of that run: 33 minutes in a plain build and 41 to 55 in the mutant build beside other runs, and in `signoff-9` 40 and 32 minutes for the mutant check's two baselines, 39 to 46 minutes for each of the eight survivors of the other runs, and 45 minutes in the coverage build;
- the times of the checks: bench 303 to 584 s, coverage 544 to 2,767 s, mutants 1,696 to 7,841 s, `make signoff` 60 to 141 minutes;
- CI's function checks run `signoff/ivtc_ci.toml`, the same configuration without the new run, so CI's mutant check gives 25 of 30 and stands open in `signoff/pending` (`ivtc_ci:mutants:all`). `bash .ci/run` on 9ef9050 passed in 27 minutes;
- no figure of the layout moved: the 19 figures that `--record` wrote are those of release 1.1.

Release 1.1 (d46358e, `signoff-8`) for comparison: SIGNOFF OPEN on the mutants (25 of 30), with the layout figures above (core insertion 2.462 ns at slow, skew 0.475 ns, setup +0.560 ns, hold at fast +0.078 ns, power 259.4 mW, IR 0.129% and 0.099%), `--release` failing on the mutants (`release-2`), and `make signoff` in 60 minutes.

Release 1.0 (fc19b29, `signoff-7`) for comparison: SIGNOFF OPEN on the mutants (25 of 30), core insertion 3.279 ns at slow (open), skew 0.573 ns, setup +0.433 ns, hold at fast +0.086 ns, power 254.6 mW, IR 0.120% and 0.125%, direct equivalence without an answer.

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
peaks near 31 GB, and `make signoff` took 141 minutes in the release 1.2 run.

## Documents

The specification is in `doc/`: `specification.rst` (function), `interface.rst` (ports, registers, frame-store
map), `plan.rst` (budgets and sizes), `units.rst` and the three unit manuals, `plan_floorplan.rst`,
`plan_backend.rst`, `constraints.rst`, `cells.rst`, `integration.rst` and `design_review.rst`. The testbench plan is
`tb/README.rst` and the reference model's manual `model/README.rst`. Run records are in `runs/`, with every run in
`runs/runs.csv` and the sign-off figures in `runs/signoff.csv`. The hand-off views that the chip team reads are in
`views/`.
