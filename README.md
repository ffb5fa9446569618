# Butterfish-IVTC

Butterfish-IVTC is the four-channel inverse-telecine cadence detector and slip synchronizer of a film-origin
broadcast converter. Each channel takes 1080i50 or 1080i59.94 video, writes every field to an external frame store
over a shared 256-bit AXI4 manager, finds the 3:2, 2:2 or 2:3:3:2 film cadence in a grid of zones, and emits whole
film frames as progressive video at house reference timing. The block is one flat level, `ivtc`, in IHP SG13G2 on
an approved cell list at 126 MHz, with twelve 512x64 SRAM macros along its north edge.

![routed layout](runs/ivtc_final.png)

## Status

The block is not signed off: the fifth whole sign-off run (commit 703e392) failed on hold at the fast corner and on
its RTL check, with the mutant bar open, and passed every other check, DRC, LVS and IR drop among them. The RTL is
frozen at commit 2a55ef9, and the outline was fixed from its synthesized
area: die 3,710.40 x 2,498.58 um (9.27 mm2), core 3,649.92 x 2,438.10 um, 61.99% utilization
(`doc/plan_floorplan.rst`). The table gives each target against its measured figure, with the run and the commit
that produced it (`runs/signoff.rst`, `runs/runs.csv`). Open items stand in `signoff/pending`, and the checks that
the project runs itself are named in the last column.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| testbench on RTL, 12 runs | BENCH PASS, under 40 s | 12 of 12 pass, 26 to 33 s | fifth sign-off run, 703e392 |
| `vout_pixels_per_clock` | at least 1.0 | 1.0 | workload run, 703e392 |
| `line_latency_cycles` | at most 7 | 6 | workload run, 703e392 |
| `relock_fields` | at most 12 | 12 | workload run, 703e392 |
| `mixed_frames` | 0 | 0 | workload run, 703e392 |
| line and branch coverage | at least 90% | 97.4%, 96.5% | fifth sign-off run, 703e392 |
| mutants caught | 26 of 30, 14 of 20 | 24 of 30 (open), 17 of 20 | fifth sign-off run, 703e392 |
| gate-level simulation | every run passes | 12 of 12 from three random starts and all ones | fifth sign-off run, 703e392 |
| cells (ZONES 4) | about 110,000 | 141,453 (132,055 without buffers) | synthesis of the frozen RTL, 2a55ef9 |
| utilization | 62% synthesized | 61.99%, 68.6% routed | `make check-util`, `ivtc-flow-5` |
| setup, slow 1.08 V 125 C, OCV 5% | WNS >= 0 | +0.346 ns | fifth sign-off run, 703e392 |
| hold, slow and typical | WNS >= 0 | passes | fifth sign-off run, 703e392 |
| hold, fast | WNS >= 0 | -0.090 ns on 195 `fs_` input paths (open) | fifth sign-off run, 703e392 |
| core clock insertion | at most 3.0 ns | 2.237 ns slow (flow extraction) | `make check-clocks`, `ivtc-flow-5` |
| core clock skew | at most 0.6 ns | 0.530 ns slow (flow extraction) | `make check-clocks`, `ivtc-flow-5` |
| slew, capacitance, fanout | Liberty and SDC limits | 19 of 19 pass | fifth sign-off run, 703e392 |
| router violations, antennas | 0 | 0, passes | ECO stage, fifth sign-off run, 703e392 |
| power on the workload | (recorded) | 253.8 mW at typ | fifth sign-off run, 703e392 |
| static IR drop | at most 3% per rail | 0.114% VDD, 0.118% VSS | fifth sign-off run, 703e392 |
| DRC and LVS | no marker, no fault | 0 markers (590 rules), 0 faults | fifth sign-off run, 703e392 |
| routed netlist equal to the RTL | proved | RTL to synthesized and synthesized to routed pass; the direct job and sign-off's RTL check are open | `make equiv`, `make equiv-final-gates`, fifth sign-off run |
| off-list cells in the final netlist | 0 | 0 in the synthesized and the routed netlist | `make check-cells`, `make check-cells-final`, `ivtc-flow-5` |
| scan shift, four-state run, TopMetal2 | pass | 16 chains shift, no control output unknown, nothing on TopMetal2 | `make backend-checks`, `ivtc-flow-4` |

## Use

    make test        # the checks that CI runs (.ci/run calls this)
    make synth       # synthesis on the approved cell list
    make place       # floorplan, power grid and placement
    make gds         # scan, clock tree, routing, ECO and the GDS
    make handoff     # GDS, LEF, Liberty and SPEF per corner, netlist and SDC in build/handoff
    make signoff     # the sign-off command on the routed block, then the project's own checks

The build folder is `build/`, best a link to a folder outside the checkout. The flow needs the installed tools that
`tools/README.rst` lists with their versions and the step that each one runs, and the sign-off command `signoff`,
which judges the result against `signoff/ivtc.limits.toml`.

## Documents

The specification is in `doc/`: `specification.rst` (function), `interface.rst` (ports, registers, frame-store
map), `plan.rst` (budgets and sizes), `units.rst` and the three unit manuals, `plan_floorplan.rst`,
`plan_backend.rst`, `constraints.rst`, `cells.rst`, `integration.rst` and `design_review.rst`. The testbench plan is
`tb/README.rst` and the reference model's manual `model/README.rst`. Run records are in `runs/`, with every run in
`runs/runs.csv`.
