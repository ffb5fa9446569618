# Butterfish-IVTC

Butterfish-IVTC is the four-channel inverse-telecine cadence detector and slip synchronizer of a film-origin
broadcast converter. Each channel takes 1080i50 or 1080i59.94 video, writes every field to an external frame store
over a shared 256-bit AXI4 manager, finds the 3:2, 2:2 or 2:3:3:2 film cadence in a grid of zones, and emits whole
film frames as progressive video at house reference timing. The block is one flat level, `ivtc`, in IHP SG13G2 on
an approved cell list at 126 MHz, with twelve 512x64 SRAM macros along its north edge.

**The block is not signed off.** The release run (`make signoff` from a clean checkout of commit fc19b29) ended SIGNOFF OPEN: every check of the sign-off command passed but the mutant bar, open at 25 of 30 mutants caught for 26 needed. Of the project's own checks, the core clock insertion is over its target (3.279 ns at slow with OCV, 3.0 ns allowed) and the direct equivalence job of the routed netlist against the RTL gives no answer; both stand in `signoff/pending` with the mutants, each with the attempts made (`runs/closure.rst`, `runs/signoff.rst`).

![routed layout](runs/ivtc_final.png)

## Status

The RTL was frozen at commit 2a55ef9 and the outline fixed from its synthesized area: a die of 3,727.20 x 2,487.24 um (9.27 mm2, aspect ratio 1.4985) at 62% utilization (`doc/plan_floorplan.rst`). One RTL change followed, for a failing test (the field writer's check of short lines, commit af7c2e1). The flow times the routed block on sign-off's own extraction (`runs/parasitics.rst`). The table gives each target against its measured figure, with the run and the commit that produced it (`runs/signoff.rst`, `runs/runs.csv`); `signoff-7` is the release run and `ivtc-flow-18` its layout, both at fc19b29.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| testbench on RTL, 12 runs | BENCH PASS, under 40 s | 12 of 12 pass, 28.5 s together | signoff-7, fc19b29 |
| further bench runs (review cases O4, O5, S1, S2, short lines) | BENCH PASS | 10 of 10 pass | signoff-7 (extra bench in the coverage check), fc19b29 |
| `vout_pixels_per_clock` | at least 1.0 | 1.0 | signoff-7, fc19b29 |
| `line_latency_cycles` (line request to first pixel) | at most 7 | 6 | signoff-7, fc19b29 |
| `relock_fields` | at most 12 | 12 | signoff-7, fc19b29 |
| `mixed_frames` | 0 | 0 | signoff-7, fc19b29 |
| line and branch coverage | at least 90% | 98.6%, 97.2% | signoff-7, fc19b29 |
| mutants caught | 26 of 30, 14 of 20 | **25 of 30 (open)**, 17 of 20 | signoff-7, fc19b29 |
| gate-level simulation | every run passes | 12 of 12 from three random starts and all ones | signoff-7, fc19b29 |
| cells (ZONES 4) | about 110,000 | 141,284 synthesized (131,915 without buffers and ties) | synthesis, af7c2e1 |
| die area | at most 9,280,000 um2 | 9,270,441 um2 | signoff-7, fc19b29 |
| die aspect ratio | 1.495 to 1.505 | 1.4985 | signoff-7, fc19b29 |
| utilization | 62% synthesized | 61.99% synthesized, 67.26% routed | `make check-util`, ivtc-flow-18 |
| setup, slow 1.08 V 125 C, OCV 5% | WNS >= 0 | +0.433 ns (func), +6.077 ns (shift) | signoff-7, fc19b29 |
| hold, slow, typ and fast | WNS >= 0 | +0.243, +0.145, +0.086 ns (func and shift) | signoff-7, fc19b29 |
| core clock insertion | at most 3.0 ns | **3.279 ns at slow (open)**, 2.152 typ, 1.498 fast | `make check-clocks`, ivtc-flow-18 |
| core clock skew | at most 0.6 ns | 0.573 ns slow, 0.390 typ, 0.291 fast | `make check-clocks`, ivtc-flow-18 |
| port skew at the port registers | at most 0.5 ns | 0.291 ns (`clk_core`, slow) | signoff-7, fc19b29 |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | 19 of 19 pass | signoff-7, fc19b29 |
| global route overflow, router violations, antennas | 0 | 1 track, 0, 0 | ivtc-flow-18 |
| power on the workload | (recorded) | 254.6 mW at typ | signoff-7, fc19b29 |
| static IR drop | at most 3% per rail | 0.120% VDD, 0.125% VSS | signoff-7, fc19b29 |
| DRC and LVS | no marker, no fault | 0 markers (590 rules), 0 faults | signoff-7, fc19b29 |
| RTL check of the routed netlist | pass | 7 of 7 (41,334 of 42,486 registers proved, 0 random differences) | signoff-7, fc19b29 |
| routed netlist equal to the RTL | proved | RTL to synthesized and synthesized to routed pass; the direct job gives no answer (open) | `make equiv`, `make equiv-final-gates`, signoff-7 |
| off-list cells in the final netlist | 0 | 0 in 176,186 instances | `make check-cells-final`, ivtc-flow-18 |
| scan shift, four-state run, TopMetal2 | pass | 16 chains shift, no control output unknown, nothing on TopMetal2 | release run's project checks, fc19b29 |
| timing model against the routed timing | within 2% or 5 ps | 5,784 figures, largest difference 4.4 ps | `make check-model`, handoff-2 |
| hand-off views rebuilt equal to `views/` | equal | 4 of 4 | signoff-7, fc19b29 |

## Release 1.0

Release 1.0 of `ivtc` is commit fc19b29: its release run `signoff-7` (`make signoff` from a clean checkout) gave the figures above: the sign-off command ended SIGNOFF OPEN with 29 checks passing, and `make signoff` as a
whole ended with 22 of its 24 targets passed and 2 open (`check-clocks`, `equiv-final`), in 64 minutes. `views/` holds its LEF abstract and its Liberty models at slow, typ and fast, which sign-off rebuilt and found equal. The block is handed over as not signed off, with three rows open in `signoff/pending`:

- mutants: 25 of 30 caught, 26 needed; the five survivors are one equivalent mutant, three lost resets that the reset synchronizer's two clocks of reset clear, and a sequence bit above 32,767 (`tb/README.rst`);
- `check-clocks`: core insertion 3.279 ns at slow with OCV against 3.0 ns, after three trunk layouts (`runs/closure.rst`);
- `equiv-final`: the direct equivalence job ends without an answer on the clock tree's copies of the clock gates; the two-step chain through the synthesized netlist passes.

`signoff run signoff/ivtc.toml --release` on the same layout (run `release-1`) ended SIGNOFF FAIL: 30 checks
passed and the mutants failed, because a release admits no open row (25 of 30 caught; its DRC also leaves out the
kit's extra rules, as it does for a release of over 10,000 cells). Release 1.0 is therefore not a signed-off release.

The chip team's notes are `doc/integration.rst`; the approved cell list and its check are `doc/cells.rst`.

## Use

    make test        # the checks that CI runs (.ci/run calls this)
    make synth       # synthesis on the approved cell list
    make place       # floorplan, power grid and placement
    make gds         # scan, clock tree, routing, ECO and the GDS
    make handoff     # GDS, LEF, Liberty and SPEF per corner, netlist and SDC in build/handoff
    make views       # copies the LEF and Liberty into views/, where sign-off compares them
    make signoff     # the whole flow from the RTL, the sign-off command, the project's own checks and the views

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
