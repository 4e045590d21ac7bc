# Currant-MSU

Currant-MSU is the AV1 interintra mode search unit of the encoder core. For each
8x8, 16x16 or 32x32 luma inter candidate it builds the DC, V, H and SMOOTH intra
predictors from reconstructed neighbors, blends each with the inter prediction,
scores the blends by 4x4 Hadamard SATD plus lambda-weighted rate, and returns the
best smooth mode and the best of the 16 wedges. It is hardened flat on ASAP7 at
1.0 GHz with eight SRAM macros and eight blend lanes.

![Currant-MSU layout](doc/layout.png)

The picture shows the placed layout of run 02 (`make layout-picture`).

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

Figures are from commit `484c020` unless the row says otherwise. Placement figures
are on estimated wires with ideal clocks; routed figures are not in yet.

| Target | Limit | Result | Run |
|---|---|---|---|
| setup at SS, `func`, 1.0 GHz | WNS >= 0 | +11.4 ps at placement, TNS 0 | `make place` |
| hold at FF, `func` | WNS >= 0 | +0.2 ps at placement | `make place` |
| 32x32 throughput | at most 700 cycles | 655 cycles | bench `workload` |
| 16x16 throughput | at most 200 cycles | 174 cycles | bench `workload` |
| mixed-stream throughput | reported | 441.4 cycles a block | bench `workload` |
| neighbor loop | at most 8 cycles | 7 cycles | bench `workload` |
| placed instances | at most 100,000 (50,000 planned) | 66,959 and 5,768 taps | `make place` |
| outline and utilization | 1.5:1, 54% | 249.102 x 166.050 um, 54.7% | `make check-floorplan` |
| SLVT share, every stage | at most 28% | 0.0% at placement | `scripts/vt_mix.py` |
| RVT share after recovery | at least 35% | 78.1% at placement, recovery not run | `scripts/vt_mix.py` |
| idle power, TT | at most 15% of workload | not measured | |
| static IR drop | at most 3% a rail | not measured | |
| sign-off | SIGNOFF PASS | not run on a routed layout | |

The design is **not signed off**. Items that are open are listed in
`signoff/pending` with their figures and in the status section below.

## Running it

You need GNU make, Python 3 with pytest, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Verilator and the
`signoff` command of the machine, which is the project's sign-off. The
synthesis, place-and-route, simulation and equivalence tools, and how each is
called, are listed in [tools/README.rst](tools/README.rst).

Make `build/` a link to a roomy folder first, for example
`ln -s /var/cache/currant_msu/build build`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the four-state check, the flow through placement with its checks, the equivalence proof, the sign-off function checks (lock, design, bench, mutants) and the early sign-off of the placed layout |
| `bash .ci/run` | installs what `make ci` needs and runs it, as CI does |
| `make test` | the model and script tests (`pytest tests`) |
| `make bench`, `make bench-verilator` | every testbench run in the simulator or in Verilator |
| `make xcheck` | four-state run from an unknown state; no control output may be unknown after reset |
| `make place` | synthesis through detailed placement, with timing at SS and FF |
| `make equiv` | proves the stitched placement netlist equal to the RTL, scan held off |
| `make signoff` | every stage to GDS, the project's scripts, then `signoff run signoff/currant_msu.toml` |
| `python3 -m model.gen_cases` | regenerates the test cases in `tests/cases/` from the reference model |

A stage of the flow runs again only when the content of its inputs changes.

## Status

Closed:

- Reference model, full RTL of every unit with all eight macros, the self-checking
  testbench (11 runs, each under a second) and the sign-off configuration.
- Constraints for `func` and `shift`, the flow through detailed placement with a
  designed floorplan, scan in 8 chains, timing met at placement.
- The plan review's findings R1 to R12 and the second review's S1 to S5, each with
  its run (see the design review document).

Open:

- Clock tree, routing, GDS and the full sign-off run.
- Idle power ratio, leakage at TT before and after Vt recovery, IR drop.
- Scan shift simulation of the final netlist.
- Coverage in CI and RTL freeze with the die area.
