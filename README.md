# Butterfish-IVTC

Butterfish-IVTC is the four-channel inverse-telecine cadence detector and slip synchronizer of a film-origin
broadcast converter. Each channel takes 1080i50 or 1080i59.94 video, writes every field to an external frame store
over a shared 256-bit AXI4 manager, finds the 3:2, 2:2 or 2:3:3:2 film cadence in a grid of zones, and emits whole
film frames as progressive video at house reference timing. The block is one flat level, `ivtc`, in IHP SG13G2 on
an approved cell list at 126 MHz, with twelve 512x64 SRAM macros along its north edge.

**The block is not signed off.** The release 1.1 run (`make signoff` from a clean checkout of commit d46358e) ended SIGNOFF OPEN: every check of the sign-off command passed but the mutant bar, open at 25 of 30 mutants caught for 26 needed, and every one of the project's own checks passed, the core clock insertion (2.462 ns at slow with OCV, 3.0 ns allowed) and the direct equivalence of the routed netlist with the RTL among them. The mutant bar is the one row in `signoff/pending`: the only survivor that a run can reach shows after 32,768 fields, and the run that reaches it (`make seq-wrap`) is longer than the sign-off checks allow (`tb/README.rst`).

![routed layout](runs/ivtc_final.png) ![placement by unit, with the clock trunks](runs/ivtc_units.png)

The second picture shows each channel's units in their own colours (legend below it), the macros and the clock trunks and taps of `clk_core` (solid) and `clk_ctrl` (dashed).

## Status

The RTL was frozen at commit 2a55ef9 and the outline fixed from its synthesized area: a die of 3,727.20 x 2,487.24 um (9.27 mm2, aspect ratio 1.4985) at 62% utilization (`doc/plan_floorplan.rst`). One RTL change followed, for a failing test (the field writer's check of short lines, commit af7c2e1). The flow times the routed block on sign-off's own extraction (`runs/parasitics.rst`). The table gives each target against its measured figure, with the run and the commit that produced it (`runs/signoff.rst`, `runs/runs.csv`); `signoff-8` is the release 1.1 run and `ivtc-flow-25` its layout, both at d46358e.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| testbench on RTL, 12 runs | BENCH PASS, under 40 s | 12 of 12 pass | signoff-8, d46358e |
| further bench runs (review cases O4, O5, S1, S2, short lines) | BENCH PASS | 10 of 10 pass | signoff-8 (extra bench in the coverage check), d46358e |
| sequence numbers past 32,767 and the wrap at 65,536 | BENCH PASS | BENCH PASS over 65,560 fields on four channels, 0 failures (`make seq-wrap`, outside CI) | seq-wrap-1, d46358e |
| `vout_pixels_per_clock` | at least 1.0 | 1.0 | signoff-8, d46358e |
| `line_latency_cycles` (line request to first pixel) | at most 7 | 6 | signoff-8, d46358e |
| `relock_fields` | at most 12 | 12 | signoff-8, d46358e |
| `mixed_frames` | 0 | 0 | signoff-8, d46358e |
| line and branch coverage | at least 90% | 98.6%, 97.2% (98.1%, 97.1% by the main bench alone) | signoff-8, d46358e |
| mutants caught | 26 of 30, 14 of 20 | **25 of 30 (open)**, 17 of 20 | signoff-8, d46358e |
| gate-level simulation | every run passes | 12 of 12 on the synthesized and the routed netlist, from three random starts and all ones | signoff-8, d46358e |
| cells (ZONES 4) | about 110,000 | 141,284 synthesized (131,915 without buffers and ties) | synthesis, af7c2e1 |
| die area | at most 9,280,000 um2 | 9,270,441 um2 | signoff-8, d46358e |
| die aspect ratio | 1.495 to 1.505 | 1.4985 | signoff-8, d46358e |
| utilization | 62% synthesized | 61.99% synthesized, 67.97% routed | `make check-util`, ivtc-flow-25 |
| setup, slow 1.08 V 125 C, OCV 5% | WNS >= 0 | +0.560 ns (func), +26.4 ns (shift) | signoff-8, d46358e |
| hold, slow, typ and fast | WNS >= 0 | +0.221, +0.129, +0.078 ns (func and shift) | signoff-8, d46358e |
| core clock insertion | at most 3.0 ns | 2.462 ns slow, 1.635 typ, 1.182 fast | `make check-clocks`, ivtc-flow-25 |
| core clock skew | at most 0.6 ns | 0.475 ns slow, 0.257 typ, 0.184 fast | `make check-clocks`, ivtc-flow-25 |
| macro clock lead over its capture flops | 0.15 to 0.35 ns at slow | 0.174 to 0.324 ns | `make check-clocks`, ivtc-flow-25 |
| port skew at the port registers | at most 0.5 ns | 0.147 ns (`clk_core`, slow) | signoff-8, d46358e |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | 19 of 19 pass | signoff-8, d46358e |
| global route overflow, router violations, antennas | 0 | 1 track, 0, 0 | ivtc-flow-25 |
| power on the workload | (recorded) | 259.4 mW at typ | signoff-8, d46358e |
| static IR drop | at most 3% per rail | 0.129% VDD, 0.099% VSS | signoff-8, d46358e |
| DRC and LVS | no marker, no fault | 0 markers (590 rules), 0 faults (446,818 instances) | signoff-8, d46358e |
| RTL check of the routed netlist | pass | 7 of 7 (41,334 of 42,486 registers proved, 0 random differences) | signoff-8, d46358e |
| routed netlist equal to the RTL | proved | EQUIVALENT in one job (`make equiv-final`, 30 s); RTL to synthesized and synthesized to routed pass | signoff-8's `make signoff`, d46358e |
| off-list cells in the final netlist | 0 | 0 in 185,129 instances | `make check-cells-final`, ivtc-flow-25 |
| scan shift, four-state run, TopMetal2 | pass | 16 chains shift, no control output unknown, nothing on TopMetal2 | signoff-8's `make signoff`, d46358e |
| timing model against the routed timing | within 2% or 5 ps | 5,784 figures, largest difference 3.7 ps | `make check-model`, handoff-3 |
| hand-off views rebuilt equal to `views/` | equal | 4 of 4 | signoff-8, d46358e |

The global route leaves one track of overflow at the corner of a prefetch macro where the column gap meets the port strip, which the detailed route closes with no violation; pin order and spacing were found not to be its cause (`runs/closure.rst`).

## Release 1.1

Release 1.1 of `ivtc` is commit d46358e. Its release run `signoff-8` (`make signoff SIGNOFF_FLAGS=--record` from a clean checkout with an empty build folder) rebuilt every stage and gave the figures above: the sign-off command ended SIGNOFF OPEN with 29 checks passing and the mutants open, and `make signoff` as a whole passed 24 of its 24 targets in 60 minutes. `signoff run signoff/ivtc.toml --release` on the same layout (run `release-2`, 43 minutes) ended SIGNOFF FAIL: 30 checks passed and the mutants failed, because a release admits no open row and counts the main bench alone (25 of 30 caught); the figures in `runs/signoff.csv` matched the rebuilt block (record, 21 of 21). Release 1.1 is therefore not a signed-off release.

What changed since 1.0:

- the clock tree (`doc/plan_backend.rst`, `runs/closure.rst`, `runs/clock.rst`): trunks of inverters at their derived spacing, a fixed eight sub-taps on every tap with two levels below, clock gates no longer copied and fed by trunks of their own, macros on their sub-taps with a buffer that the ECO puts in or takes out, no double-width rule. Insertion fell from 3.279 to 2.462 ns at slow and skew from 0.573 to 0.475 ns; the same tree on the frozen netlist gave 2.386 ns;
- the direct equivalence job of the routed netlist against the RTL now ends EQUIVALENT, since no gate is copied;
- the run `test=seq_wrap` and `make seq-wrap`, which reach sequence 32,768 and the wrap at 65,536 and catch the surviving mutant of bit 15, outside the sign-off checks;
- the placement picture by unit, the clock breakdown (`make clock-breakdown`) and the `scan_en` delay on the release layout (`make scan-en-delay`, 9.60 ns at slow);
- figures that moved: setup +0.433 to +0.560 ns, hold at fast +0.086 to +0.078 ns, port skew 0.291 to 0.147 ns, power 254.6 to 259.4 mW, final netlist 176,186 to 185,129 instances, routed utilization 67.26% to 67.97%.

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
    make seq-wrap    # the sequence-number run through the wrap at 65,536, about two hours, outside CI

The build folder is `build/`, best a link to a folder outside the checkout. The flow needs the installed tools that
`tools/README.rst` lists with their versions and the step that each one runs, and the sign-off command `signoff`,
which judges the result against `signoff/ivtc.limits.toml`. A whole sign-off run needs the machine to itself: it
peaks near 31 GB.

## Documents

The specification is in `doc/`: `specification.rst` (function), `interface.rst` (ports, registers, frame-store
map), `plan.rst` (budgets and sizes), `units.rst` and the three unit manuals, `plan_floorplan.rst`,
`plan_backend.rst`, `constraints.rst`, `cells.rst`, `integration.rst` and `design_review.rst`. The testbench plan is
`tb/README.rst` and the reference model's manual `model/README.rst`. Run records are in `runs/`, with every run in
`runs/runs.csv` and the sign-off figures in `runs/signoff.csv`. The hand-off views that the chip team reads are in
`views/`.
