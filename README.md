# Butterfish-IVTC

Butterfish-IVTC is the four-channel inverse-telecine cadence detector and slip synchronizer of a film-origin
broadcast converter. Each channel takes 1080i50 or 1080i59.94 video, writes every field to an external frame store
over a shared 256-bit AXI4 manager, finds the 3:2, 2:2 or 2:3:3:2 film cadence in a grid of zones, and emits whole
film frames as progressive video at house reference timing. The block is one flat level, `ivtc`, in IHP SG13G2 on
an approved cell list at 126 MHz, with twelve 512x64 SRAM macros along its north edge.

![routed layout](runs/ivtc_final.png)

## Status

The block is not signed off, and the RTL is not frozen. No whole sign-off run has completed: both were ended by the
machine's memory limit. The second, on the layout that the committed flow built at commit 97ce239, passed every
check that it reached, and DRC, LVS, IR drop and gate simulation were not judged (`runs/signoff.rst`). The layout
that CI builds at the current commit comes from a netlist of 141,453 cells, textually newer RTL with the same
function. The table gives each target against its measured figure, with the run and commit that produced it. Open
items stand in `signoff/pending`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| testbench on RTL, 12 runs | BENCH PASS, under 40 s | 12 of 12 pass, 29 to 34 s | sign-off bench, 7b30554 |
| `vout_pixels_per_clock` | at least 1.0 | 1.0 | workload run, 7b30554 |
| `line_latency_cycles` | at most 7 | 6 | workload run, 7b30554 |
| `relock_fields` | at most 12 | 12 | workload run, 7b30554 |
| `mixed_frames` | 0 | 0 | workload run, 7b30554 |
| line and branch coverage | at least 90% | passes | sign-off coverage, 7b30554 |
| mutants caught | 26 of 30, 14 of 20 | 21 of 30 (open), 14 of 20 | sign-off mutants, 7b30554 |
| cells (ZONES 4) | about 110,000 | 141,453 (132,055 without buffers) | CI flow, 2a55ef9 |
| utilization | 62% synthesized | 62.00%, 67.0% routed | check-util, `ivtc-eco-7` |
| setup, slow 1.08 V 125 C, OCV 5% | WNS >= 0 | passes (+0.44 ns on `ivtc-eco-7`) | sign-off slack, 97ce239 and 2a55ef9 |
| hold at every corner | WNS >= 0 | passes | sign-off slack, 97ce239 and 2a55ef9 |
| core clock insertion | at most 3.0 ns | 2.504 ns slow | check-clocks, `ivtc-eco-7` |
| core clock skew | at most 0.6 ns | 0.520 ns slow | check-clocks, `ivtc-eco-7` |
| slew, capacitance, fanout | Liberty and SDC limits | 19 of 19 pass | sign-off electrical, 97ce239 |
| router violations, antennas | 0 | 0, passes | route and ECO stages, sign-off antenna, 97ce239 |
| power on the workload | (recorded) | passes, 4 of 4 items | sign-off power, 97ce239 |
| static IR drop | at most 3% per rail | not yet judged | |
| DRC and LVS | no marker | not yet judged | |
| routed netlist equal to the RTL | proved | RTL to synthesized and synthesized to routed pass; the direct job is open | `make equiv`, `make equiv-final-gates` |
| off-list cells in the final netlist | 0 | 0 in the synthesized netlist | `make check-cells` |

## Use

    make test        # the checks that CI runs (.ci/run calls this)
    make synth       # synthesis on the approved cell list
    make place       # floorplan, power grid and placement
    make gds         # scan, clock tree, routing, ECO and the GDS
    make signoff     # the whole sign-off run

The build folder is `build/`, best a link to a folder outside the checkout. The flow needs the installed tools that
`tools/README.rst` lists with their versions and the step that each one runs, and the sign-off command `signoff`,
which judges the result against `signoff/ivtc.limits.toml`.

## Documents

The specification is in `doc/`: `specification.rst` (function), `interface.rst` (ports, registers, frame-store
map), `plan.rst` (budgets and sizes), `units.rst` and the three unit manuals, `plan_floorplan.rst`,
`plan_backend.rst`, `constraints.rst`, `cells.rst`, `integration.rst` and `design_review.rst`. The testbench plan is
`tb/README.rst` and the reference model's manual `model/README.rst`. Run records are in `runs/`, with every run in
`runs/runs.csv`.
