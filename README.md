# Currant-MSU

Currant-MSU is the AV1 interintra mode search unit of the encoder core. For each
8x8, 16x16 or 32x32 luma inter candidate it builds the DC, V, H and SMOOTH intra
predictors from reconstructed neighbors, blends each with the inter prediction,
scores the blends by 4x4 Hadamard SATD plus lambda-weighted rate, and returns the
best smooth mode and the best of the 16 wedges. It is hardened flat on ASAP7 at
1.0 GHz with eight SRAM macros and eight blend lanes.

![Currant-MSU layout](doc/layout.png)

The picture shows the design's final layout (`make layout-picture`): standard cells coloured by
unit, the eight RAMs with their names, the 62 spare-cell clusters framed in white, and the
supply straps left out. [doc/layout_release_1_0.png](doc/layout_release_1_0.png) shows release
1.0's layout the same way, and [doc/layout_rev1.png](doc/layout_rev1.png) revision 1 with its
three ECO cells and nine changed nets marked.

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | units, memories, floorplan, clocking, budgets |
| [doc/interface.rst](doc/interface.rst) | ports, packets, ordering, reset and timing rules |
| [doc/integration.rst](doc/integration.rst) | how to place, connect and constrain the block |
| [doc/design_review.rst](doc/design_review.rst) | review findings, their fixes and the runs that show them |
| [doc/release_notes.rst](doc/release_notes.rst) | what releases 1.0 to 1.3 and the design after them contain, their known limits, how to rebuild them |
| [runs/README.rst](runs/README.rst) | the flow runs and what each decided |
| [tests/cases/README.rst](tests/cases/README.rst) | the generated test cases |
| [tools/README.rst](tools/README.rst) | the tools, their versions and which step each runs |

## The design

The RTL in `rtl/` is frozen at commit `59d6ff6` (see [RTL freeze](#rtl-freeze)). Its neighbor
unit keeps the neighbor loop within 8 cycles and holds whether the record has reached a block's
awaited writeback from the edge at which `cmd` takes the block's command, so a waiting block
starts however far the record runs on. Every result record carries 1 in its revision field.

`make gds` lays it out at 1.0 GHz into `build/flow/`, on release 1.0's outline, ports, signal
pin positions and pin order (`flow/release_1_0_pins.def`), so that the block takes release
1.0's place in the chip without a change to the chip's floorplan or routing.
`signoff/currant_msu.toml` signs it off with the specification's locked limits, and
`signoff/pending` is empty. The layout is run 21's, byte for byte (DEF sha256 `69a8845b...`,
GDS `6c16ec2c...`). In a clean checkout of commit `6f12a66`, `make signoff THREADS=4
SIGNOFF_ARGS=--release` rebuilt it with the same sha256, and the sign-off under the release
bars gave SIGNOFF PASS (32 passed, 2 not applicable) with nothing open (run 22). It is not yet
named as a release.

### Targets and results

Figures are from run 22 in `runs/`, at commit `8a9e229`: `make gds THREADS=4` ran every stage
from synthesis, and `make signoff THREADS=4 SIGNOFF_ARGS=--record` then built the views and ran
the project's own checks, all of which passed, and the sign-off, which gave SIGNOFF PASS (31
passed, 3 not applicable). The last column gives release 1.0's figure (run 09) where the two
differ.

| Target | Limit | Result | Release 1.0 | Run |
|---|---|---|---|---|
| setup, `func`, SS, 1.0 GHz | slack >= 0 | +21.6 ps (TT +136.1, FF +174.8), TNS 0 | +19.5 ps | sign-off, run 22 |
| hold, `func` | slack >= 0, at least +6 ps at FF for flat chip timing | +8.8 ps at FF (TT +17.9, SS +30.9) | +9.2 ps | sign-off, run 22 |
| setup and hold, `shift`, 100 MHz, `scan_en` timed | slack >= 0 | +5,673.5 ps at SS, +8.8 ps at FF | +5,654.7, +9.2 ps | sign-off, run 22 |
| clock tree | slew at most 60 ps, port skew at most 50 ps | latency 225.5 ps, skew 26.7 ps, port skew 15.8 ps, slew 35.5 ps at SS | 229.6, 23.4, 16.3, 32.0 ps | sign-off, run 22 |
| routing | M2 to M7, no violation | 0 overflow, 0 router markers, 0 DRC, LVS clean | | sign-off, run 22 |
| 32x32 throughput | at most 700 cycles | 652 cycles | 655 | bench `workload`, run 22 |
| 16x16 throughput | at most 200 cycles | 172 cycles | 174 | bench `workload`, run 22 |
| mixed-stream throughput | reported | 441.7 cycles a block | 441.4 | bench `workload`, run 22 |
| neighbor loop | at most 8 cycles | 8 cycles on the workload's loop cases (7 on the chain and the handovers, 8 for the 32x32 behind two back-to-back 8x8 writebacks) | 12, missed | bench `workload`, run 22 |
| waiting block after the record runs on | starts (interface, order of neighbors and writebacks) | starts, also while its command waits in the input stage of `cmd`; `wb_sweep` passes with 90 of 90 records | hangs | bench `wb_sweep`, run 22 |
| placed instances | at most 100,000 (50,000 planned) | 74,715 placed, of which 1,054 spare cells; 65,327 synthesized | 71,499; 63,101 | sign-off, run 22 |
| die area and utilization | at most 41,225 um2 (locked goal) | 248.670 x 165.780 um = 41,224.5 um2, release 1.0's outline; 56.7% final | 55.8% | sign-off, run 22 |
| outline, ports, pins, pin order | release 1.0's | the same; the abstract's size and 349 signal pins equal release 1.0's | | sign-off `frozen`, `make lef-pins`, run 22 |
| clock insertion | mean register arrival within 10 ps of release 1.0's | -4.9, -3.2, -2.3 ps at SS, TT, FF | | `make handoff-test HANDOFF_BALANCE=views/release_1_0`, run 22 |
| SLVT share, every stage | at most 28% | at most 3.9% (global route to the ECO), 1.6% final | at most 0.9%, 0.3% | `make vt-mix-stages`, run 22 |
| RVT share after recovery | at least 35% | 92.5% (spare cells, all RVT, counted apart) | 92.4% | `make vt-mix-stages`, run 22 |
| leakage, TT, standard cells | reported | 40.01 uW before recovery, 21.54 uW after | 24.11, 15.40 uW | Vt recovery report, run 22 |
| power, TT, workload | reported | 77.12 mW, of which 52.61 mW in the RAMs and 1.05 mW leakage | 77.91 mW | sign-off, run 22 |
| idle power, TT | at most 15% of workload | 5.9% (1.931 mW against 32.724 mW) | 6.3% | `make idle-power`, run 22 |
| static IR drop | at most 3% a rail, at any offset of the chip's M8 | VDD 2.87% (20.1 mV) at the worst offset (24 um), which the sign-off uses; over nine offsets at most 2.87% VDD, 2.58% VSS | the same | sign-off `ir`, `make ir-offsets`, run 22 |
| scan | 8 chains within one flop, shift works | 1,467 to 1,468 flops, every chain passes flush and pattern | 1,435 to 1,436 | `make scan-shift`, run 22 |
| four-state reset | no unknown control output after reset | passes on the RTL and the final netlist | | `make xcheck`, `make xcheck-netlist`, run 22 |
| hand-off views | read by a chip top, budgets met | 159 of 159 items at SS, TT and FF; 162 of 162 in a top balanced to release 1.0; the models' latency within 3.7 ps of the block's own timing | 106 of 106 | `make handoff-test`, run 22 |
| coverage | 90% lines and branches | 100% and 100% | | sign-off, run 22 |
| mutants | 85% of all, 70% of control | 93.3% and 90.0% (28 of 30, 18 of 20) | | sign-off, run 22 |

## Releases

Releases 1.0 to 1.3 were built from the release RTL, frozen at commit `1711451`, and revision 1's
patch to it. Each stays as it was released: its tag rebuilds it, and
[doc/release_notes.rst](doc/release_notes.rst) gives its contents and its known limits at its
release. Every one of these layouts misses the neighbor loop (12 cycles on the workload's loop
cases against 8) and hangs once the record runs 128 or more past a waiting block's writeback.

| Release | What it is | Layout, at its commit | Signed off |
|---|---|---|---|
| 1.0 | the first hard macro | `make gds` | commit `9d77efb`, run 09 |
| 1.1 | release 1.0 and its metal-only revision 1, which sends the unit's revision (1) in bits 27:24 of each result record | `make eco-rev1`, `build/eco/` | commit `1a93fd8` (tag `release-1.1`), run 11 |
| 1.2 | release 1.1 and the fast grade, revision 1 hardened again at 833 ps as a drop-in for release 1.0 | `make fast`, `build/fast/` | commit `dcc9e58` (tag `release-1.2`), run 16 |
| 1.3 | release 1.2 and the recovered fast grade, the fast grade with Vt swapped back where timing allows (27.83 uW of leakage at TT against 78.36) | `make fast-recovery`, `build/fast_recovery/` | commit `a300b58` (tag `release-1.3`), run 19 |

Their figures are in the runs that signed them off (runs 09, 10, 15 and 18 give the tables), and
their hand-off views stay in `views/release_1_0`, `views/rev1`, `views/fast` and
`views/fast_recovery`. The scripts and patches that built them, and run 21's mend as a patch on
a copy, stay in the tree outside the build and CI: `eco/rev1.patch`, `eco/neighbor_mend.patch`
(which `make mend` applies at that commit), `flow/eco.mk` with the ECO
stages (`flow/eco_spares.tcl`, `flow/eco_final.tcl`, `scripts/eco_diff.py`,
`scripts/eco_layers.py`, `scripts/eco_trials.py`, `scripts/eco_source.py`), the fast grade's
`flow/fast.mk`, `constraints/fast/` and stage hooks, the recovery's `flow/recovery.mk` and the
scripts it names, and the sign-off configurations `signoff/currant_msu_eco.toml`,
`signoff/currant_msu_fast.toml` and `signoff/currant_msu_fast_recovery.toml`. They run in a
checkout of commit `5907234`, the last whose RTL is release 1.0's: there `make signoff` rebuilds
all four layouts to their released DEF, and their sign-off fails at the bench and the checks
behind it, as that commit's `signoff/pending` lists.

## Running it

You need GNU make, Python 3 with pytest, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Verilator, Yosys with read_slang, SymbiYosys, bc,
pngquant and the `signoff` command of the machine, which is the project's
sign-off. The synthesis, place-and-route, simulation and equivalence tools,
and how each is called, are listed in [tools/README.rst](tools/README.rst).

Make `build/` a link to a roomy folder first, for example
`ln -s /var/cache/currant_msu/build build`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model and script tests, the four-state check, the mutant 108 hazard proof, the flow through placement with its checks, the equivalence proof, the sign-off function checks (lock, design, bench, coverage, mutants), the early sign-off of the placed layout, the scan shift on the placed netlist and the hand-off test of the committed views (about 10 minutes) |
| `bash .ci/run` | installs what `make ci` needs and runs it, as CI does |
| `make test` | the model and script tests (`pytest tests`) |
| `make bench`, `make bench-verilator` | every testbench run in the simulator or in Verilator |
| `make xcheck` | four-state run from an unknown state; no control output may be unknown after reset |
| `make xcheck-netlist` | the same four-state run on the final netlist with the kit's cell models |
| `make place` | synthesis through detailed placement, with timing at SS and FF |
| `make equiv` | proves the stitched placement netlist equal to the RTL, scan held off |
| `make gds` | every stage to the final layout and the merged GDS, written without time stamps so that the same DEF gives the same bytes |
| `make scan-shift`, `make idle-power`, `make clock-report` | the project's own checks of the final layout |
| `make views` | the hand-off views of the final layout into `build/flow/views/`; `make views-commit` copies the reviewable ones into `views/` |
| `make handoff-test` | times two blocks on the committed views in a small top at SS, TT and FF (under a minute); `HANDOFF_BALANCE=views/release_1_0` balances the top's clock to release 1.0's views |
| `make vt-mix-stages`, `make lef-pins` | the Vt mix after every stage; the abstract's size and signal pins against release 1.0's |
| `make ir-offsets` | the sign-off's IR check with the chip's M8 rows at the offsets in `IR_OFFSETS` (0, 10, 20 and 30 um by default; run 22 also ran 0, 4, 8, 16, 24 and 32), `IR_JOBS` at a time (about 12 minutes) |
| `make pins-def RELEASE_DEF=...` | writes `flow/release_1_0_pins.def` from release 1.0's final DEF, which `make gds` rebuilds in a checkout of commit `5907234`, after checking its sha256 |
| `make path-groups` | failing setup endpoints of a stage at SS, grouped by start and end unit (`PATHS_STAGE`, `PATHS_PARASITICS`, `PATHS_DETAIL`) |
| `make mutant-proof`, `make mutant-proof-decoder`, `make mutant-proof-pair` | try to prove the surviving mutant equivalent on the unit, the decoder alone and the decoder with its reader (none succeeds) |
| `make mutant-hazard` | proves in SymbiYosys that the register that mutant 108 changes is never read while it may differ, covers the case, and checks that a control patch fails the proof (about 10 s) |
| `make signoff` | every stage to GDS, the views, the project's own checks and the hand-off tests, then `signoff run signoff/currant_msu.toml` (log `build/flow/logs/signoff.log`); add `SIGNOFF_ARGS=--release` for the release bars, which compare the figures with `runs/signoff.csv`; after a change that moves them, renew that file first with a run under `--record` |
| `python3 -m model.gen_cases` | regenerates the test cases in `tests/cases/` from the reference model |

A stage of the flow runs again only when the content of its inputs changes. Keep `THREADS=4`:
the thread count is part of each stage's inputs, and the layout repeats exactly only with the
same count.

## RTL freeze

The RTL is frozen at commit `59d6ff6`. A later change needs a reason from a
report, a review or a failing test.

The outline is release 1.0's, 248.670 x 165.780 um, 41,224.5 um2, and the
floorplan keeps it (`FLOORPLAN_ROWS`, 598 rows). Release 1.0's floorplan step
sized it from release 1.0's synthesized netlist: 9,004.5 um2 of cells, 838.4 um2
of growth from 11,485 flops to scan flops, about 6,025 taps and 11,228.1 um2 of
macros, at 54% utilization in a 1.5:1 outline. Snapped to the rows and tracks,
the core is 244.350 x 161.460 um, and the die adds 2.16 um on each side. The
present netlist fills that core to 56.7% after routing (run 22). The
specification's locked limits hold the die area as a goal (`die_area_um2` at
most 41,225).

## Status

Figures in this README come from run 22 (commit `8a9e229`) unless a row names another run.

Closed:

- Reference model, full RTL of every unit with all eight macros, the
  self-checking testbench (12 runs, each under two seconds) and the sign-off
  configuration.
- Constraints for `func` and `shift`, with `scan_en` timed in `shift`; the flow
  from synthesis to GDS with a designed floorplan, scan in 8 chains, spare cells,
  the RAM clocks hung on the register tree's leaves, a scripted ECO on the routed layout and
  Vt recovery.
- A supply grid that keeps the static drop within 3% at any offset of the chip's
  M8 stripes (run 08 on release 1.0's layout, run 22 on this one).
- The hand-off views, committed and compared by the sign-off, the hand-off test,
  and the integration notes.
- The plan review's findings R1 to R12, the second review's S1 to S5, the
  closure findings F1 to F9 and the later findings G, H and J, each with its run
  (see the design review document).
- The project's own checks, each seen to fail on a bad input and planted as a
  fault in the sign-off: scan shift, four-state reset, Vt mix, idle power,
  floorplan, clock tree, the abstract's pins and the hand-off test.
- Releases 1.0 (run 09), 1.1 (run 11), 1.2 (run 16) and 1.3 (run 19), as the release notes
  list them.
- The neighbor unit's mend is the design's RTL: the neighbor loop within 8 cycles behind
  back-to-back writebacks and at a handover, and a waiting block that starts however far the
  record runs on, also while its command waits in the input stage of `cmd`. `make` lays it
  out, and the design's own configuration signs it off with nothing pending (run 22). The
  workload's loop figure and the `wb_sweep` run measure these cases.
- Mutant 108 of release 1.0's draw, 107 in the present RTL's (a block command taken into slot 1 also writes its
  `have_left` bit into slot 0 of the decoder) is shown to change no output in function mode
  from a reset: `make mutant-hazard` proves on the whole unit that the neighbor, the one reader
  of that register, never copies it while it may differ, and a control patch fails the same
  proof (see the test cases' README). The equivalence proofs on the unit and on its parts stay
  undecided or end on input sequences that were not shown to be possible.
- The interface's rules on the readies after reset, the order of command packets, prompt
  command beats, a mask load cut by a reset, unknown command types, source and inter headers,
  the readies of an idle unit, scan shift and a block's start latency (F + 10 cycles).

Open:

- The design's layout, signed off under the release bars, is not yet named as a release, and
  its records carry 1 in the revision field, as revision 1's and the fast grades' do, so
  firmware cannot tell them apart by the field.
- The workload's loop figure has no block whose awaited writeback is the first after a reset.
  That case was measured only by a scratch bench in run 20 (8 cycles on that run's RTL), which
  was not committed and was not run on the present RTL. The generated cases cannot hold it as
  they stand: the model needs every neighbor that a block reads to be written within the same
  case, so a 32x32 block whose awaited 8x8 writeback is the first of its case would read words
  that nothing wrote.
- The sign-off `rtl` check leaves about 1,280 lane registers (`u_lane*.blend_q`) to
  20,000 random cycles instead of a proof, as its own note says.
- The IR margin is 0.13 points at the worst feed offset, for the assumed chip grid
  (M8 every 40 um). A sparser chip grid needs `make ir-offsets` again.
- Every figure that rests on the fakeram timing views is an estimate, because the
  kit gives those macros a typical view only.
- The freed buffer half binds the header bound only by the bench's timing: the unit frees the
  half 11 cycles before the record is taken, so a unit that frees it up to 11 cycles later
  would still pass at the ports (measured on the release RTL, whose sequencer and buffers the
  present RTL keeps).
- Releases 1.0 to 1.3 keep the release RTL's faults, as the release notes list.
