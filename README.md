# Currant-MSU

Currant-MSU is the AV1 interintra mode search unit of the encoder core. For each
8x8, 16x16 or 32x32 luma inter candidate it builds the DC, V, H and SMOOTH intra
predictors from reconstructed neighbors, blends each with the inter prediction,
scores the blends by 4x4 Hadamard SATD plus lambda-weighted rate, and returns the
best smooth mode and the best of the 16 wedges. It is hardened flat on ASAP7 at
1.0 GHz with eight SRAM macros and eight blend lanes.

![Currant-MSU layout](doc/layout.png)

The picture shows the final layout of runs 06 and 07 (`make layout-picture`): the RAMs
hatched, standard cells grey, M7 in pink.

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | units, memories, floorplan, clocking, budgets |
| [doc/interface.rst](doc/interface.rst) | ports, packets, ordering, reset and timing rules |
| [doc/integration.rst](doc/integration.rst) | how to place, connect and constrain the block |
| [doc/design_review.rst](doc/design_review.rst) | review findings, their fixes and the runs that show them |
| [runs/README.rst](runs/README.rst) | the flow runs and what each decided |
| [tests/cases/README.rst](tests/cases/README.rst) | the generated test cases |
| [tools/README.rst](tools/README.rst) | the tools, their versions and which step each runs |

## Targets and results

Currant-MSU is **signed off**: `make signoff` from a clean checkout of commit
`44521f5` gave SIGNOFF PASS (28 checks passed, 6 not applicable), and the
project's own checks passed in the same run (run 07 in `runs/`). Layout figures
are from that run unless the row says otherwise. The RTL is that of commit
`1711451`.

| Target | Limit | Result | Run |
|---|---|---|---|
| setup, `func`, SS, 1.0 GHz | slack >= 0 | +21.9 ps (TT +147.6, FF +191.0) | sign-off, run 07 |
| hold, `func` | slack >= 0 | +7.0 ps at FF (TT +14.7, SS +29.0) | sign-off, run 07 |
| setup and hold, `shift`, 100 MHz | slack >= 0 | +5,659.7 ps at SS, +7.0 ps at FF | sign-off, run 07 |
| clock tree | slew at most 60 ps, port skew at most 50 ps | latency 238.1 ps, skew 29.9 ps, port skew 19.3 ps, slew 27.9 ps at SS | sign-off, run 07 |
| routing | M2 to M7, no violation | 0 overflow, 0 router markers, 0 DRC, LVS clean | sign-off, run 07 |
| 32x32 throughput | at most 700 cycles | 655 cycles | bench `workload` |
| 16x16 throughput | at most 200 cycles | 174 cycles | bench `workload` |
| mixed-stream throughput | reported | 441.4 cycles a block | bench `workload` |
| neighbor loop | at most 8 cycles | 7 cycles | bench `workload` |
| placed instances | at most 100,000 (50,000 planned) | 70,469 without taps and fill, 63,101 synthesized | sign-off, run 07 |
| outline and utilization | 1.5:1, 54% | 248.670 x 165.780 um, 54.6% at the floorplan, 55.5% final | `scripts/check_floorplan.py`, sign-off, run 07 |
| SLVT share, every stage | at most 28% | at most 1.1% (after the clock tree to the ECO), 0.4% final | `scripts/vt_mix.py`, run 07 |
| RVT share after recovery | at least 35% | 92.9% | `scripts/vt_mix.py`, run 07 |
| leakage, TT, standard cells | reported | 25.47 uW before recovery, 15.30 uW after | Vt recovery report, run 07 |
| idle power, TT | at most 15% of workload | 6.2% (2.018 mW against 32.306 mW) | `make idle-power`, run 07 |
| static IR drop | at most 3% a rail | VDD 2.72% (19.0 mV), VSS 1.74%, with the chip's M8 every 40 um | sign-off, run 07 |
| scan | 8 chains within one flop, shift works | 1,435 to 1,436 flops, every chain passes flush and pattern | `make scan-shift`, run 07 |
| four-state reset | no unknown control output after reset | passes with a one-edge reset | `make xcheck`, run 07 |
| coverage | 90% lines and branches | 100% and 100% | sign-off, run 07 |
| mutants | 85% of all, 70% of control | 96.7% and 95.0% (27 of 30 and 18 of 20 without the extra gate bench) | sign-off, run 07 |

## Running it

You need GNU make, Python 3 with pytest, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Verilator, bc,
pngquant and the `signoff` command of the machine, which is the project's
sign-off. The synthesis, place-and-route, simulation and equivalence tools,
and how each is called, are listed in [tools/README.rst](tools/README.rst).

Make `build/` a link to a roomy folder first, for example
`ln -s /var/cache/currant_msu/build build`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model and script tests, the four-state check, the flow through placement with its checks, the equivalence proof, the sign-off function checks (lock, design, bench, coverage, mutants), the early sign-off of the placed layout and the scan shift on the placed netlist (about 13 minutes) |
| `bash .ci/run` | installs what `make ci` needs and runs it, as CI does |
| `make test` | the model and script tests (`pytest tests`) |
| `make bench`, `make bench-verilator` | every testbench run in the simulator or in Verilator |
| `make xcheck` | four-state run from an unknown state; no control output may be unknown after reset |
| `make place` | synthesis through detailed placement, with timing at SS and FF |
| `make equiv` | proves the stitched placement netlist equal to the RTL, scan held off |
| `make gds` | every stage to the final layout and the merged GDS |
| `make scan-shift`, `make idle-power`, `make clock-report` | the project's own checks of the final layout |
| `make signoff` | every stage to GDS, the project's own checks, then `signoff run signoff/currant_msu.toml` (log in `build/flow/logs/signoff.log`) |
| `python3 -m model.gen_cases` | regenerates the test cases in `tests/cases/` from the reference model |

A stage of the flow runs again only when the content of its inputs changes.

## RTL freeze

The RTL is frozen at commit `1711451`. A later change needs a reason from a
report, a review or a failing test.

The die area that follows from it is 248.670 x 165.780 um, 41,224.5 um2. The
floorplan step sizes the core from the synthesized netlist: 9,004.5 um2 of
cells, 838.4 um2 of growth from 11,485 flops to scan flops, about 6,025 taps
and 11,228.1 um2 of macros, at 54% utilization in a 1.5:1 outline. Snapped to
the rows and tracks, the core is 244.350 x 161.460 um, and the die adds
2.16 um on each side. The sign-off configuration holds the die area as a goal
(`die_area_um2` at most 41,225).

## Status

Closed:

- Reference model, full RTL of every unit with all eight macros, the
  self-checking testbench (12 runs, each under a second) and the sign-off
  configuration.
- Constraints for `func` and `shift`, the flow from synthesis to GDS with a
  designed floorplan, scan in 8 chains, the RAM clocks hung on the register
  tree, a scripted ECO on the routed layout and Vt recovery.
- The plan review's findings R1 to R12 and the second review's S1 to S5, each
  with its run (see the design review document).
- The project's own checks: scan shift, four-state reset, Vt mix, idle power,
  utilization and outline, leakage at TT.

Open:

- The die area of the RTL freeze (41,224.5 um2) stands as a goal in the
  sign-off configuration. It is not yet among the specification's locked
  limits.
- The IR drop (2.72% against 3%) holds for the assumed chip grid, M8 every
  40 um. The chip's real stripe positions need the drop computed again.
- The sign-off `rtl` check left 1,277 lane registers to 20,000 random cycles
  instead of a proof, as its own note says.
- Two mutants survive the default draw: `u_inter_buf.grant_half_q` inverted,
  which delays an inter credit by a cycle without changing any result, and a
  stuck bit of the decoder's `slot_have_left`, argued but not proved
  equivalent. The bars are met with and without the extra gate bench.
- Setup margin at SS is +21.9 ps and hold at FF +7.0 ps. Every figure that rests
  on the fakeram timing views is an estimate, because the kit gives those
  macros a typical view only.
