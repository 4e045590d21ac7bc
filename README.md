# Currant-MSU

Currant-MSU is the AV1 interintra mode search unit of the encoder core. For each
8x8, 16x16 or 32x32 luma inter candidate it builds the DC, V, H and SMOOTH intra
predictors from reconstructed neighbors, blends each with the inter prediction,
scores the blends by 4x4 Hadamard SATD plus lambda-weighted rate, and returns the
best smooth mode and the best of the 16 wedges. It is hardened flat on ASAP7 at
1.0 GHz with eight SRAM macros and eight blend lanes.

![Currant-MSU layout](doc/layout.png)

The picture shows release 1.0's final layout (`make layout-picture`): standard cells
coloured by unit, the eight RAMs with their names, the 62 spare-cell clusters framed in
white, and the supply straps left out. [doc/layout_rev1.png](doc/layout_rev1.png) shows
revision 1 with its three ECO cells and nine changed nets marked, and
[doc/layout_mend.png](doc/layout_mend.png) the mended layout by unit.

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | units, memories, floorplan, clocking, budgets |
| [doc/interface.rst](doc/interface.rst) | ports, packets, ordering, reset and timing rules |
| [doc/integration.rst](doc/integration.rst) | how to place, connect and constrain the block |
| [doc/design_review.rst](doc/design_review.rst) | review findings, their fixes and the runs that show them |
| [doc/release_notes.rst](doc/release_notes.rst) | what releases 1.0 to 1.3 contain, their known limits, how to rebuild them |
| [runs/README.rst](runs/README.rst) | the flow runs and what each decided |
| [tests/cases/README.rst](tests/cases/README.rst) | the generated test cases |
| [tools/README.rst](tools/README.rst) | the tools, their versions and which step each runs |

## Releases

| Release | What it is | Layout | Signed off |
|---|---|---|---|
| 1.0 | the first hard macro | `make gds`, `build/flow/` | commit `9d77efb`, run 09 |
| 1.1 | release 1.0 and its metal-only revision 1, which sends the unit's revision (1) in bits 27:24 of each result record | `make eco-rev1`, `build/eco/` | commit `1a93fd8` (tag `release-1.1`), run 11 |
| 1.2 | release 1.1 and the fast grade, revision 1 hardened again at 833 ps as a drop-in for release 1.0 | `make fast`, `build/fast/` | commit `dcc9e58` (tag `release-1.2`), run 16 |
| 1.3 | release 1.2 and the recovered fast grade, the fast grade with Vt swapped back where timing allows (27.83 uW of leakage at TT against 78.36) | `make fast-recovery`, `build/fast_recovery/` | commit `a300b58` (tag `release-1.3`), run 19 |

The mended layout (`make mend`, `build/mend/`) is revision 1 with the neighbor unit's mend,
laid out at 1.0 GHz on release 1.0's outline and pins as a drop-in for release 1.0. It meets the
neighbor loop and starts a waiting block however far the record runs on, also while its command
waits in the input stage of `cmd`, which every layout above misses (see the release 1.0 table).
It is signed off in its own configuration (run 21) and is not yet part of a release. Its RTL
change is [eco/neighbor_mend.patch](eco/neighbor_mend.patch), applied after revision 1's patch
to a copy in `build/mend/src` by `scripts/eco_source.py`. It is a new layout run of the patched
sources with release 1.0's flow and two clock tree settings of its own (`flow/mend.mk`), so it
uses none of revision 1's spare-gate ECO stages (`eco-stages` in `flow/eco.mk` and the scripts
they name), the fast grade's settings and hooks or the recovery (`flow/recovery.mk`). Those
stay in the tree for their own layouts, which `make signoff` rebuilds, and stay out of
`make ci`; at commit `6bbc86d` they rebuilt their layouts to the released DEF (run 21).

Revision 1 is an ECO on release 1.0's routed layout, so the release 1.0 RTL and flow stay
as they are and `make` still rebuilds release 1.0's DEF byte for byte. The RTL, bench and
model change is [eco/rev1.patch](eco/rev1.patch), which make applies to a copy in
`build/eco/src`. The ECO joins three spare gates and reroutes nine nets on M1 to M4 only,
so a revision 1 mask set reuses the base layers and every mask from V4 up.

## Targets and results

### Release 1.0

Currant-MSU **release 1.0** is signed off at commit `9d77efb`. In a clean checkout,
`make signoff` rebuilt every stage, the hand-off views and the project's own checks, all of
which passed, and the sign-off run under `--release` then gave SIGNOFF PASS (31 checks passed,
3 not applicable) with nothing open (run 09 in `runs/`, which gives the order of the steps). Figures are from that run unless the row says otherwise. The RTL is that
of commit `1711451`. [doc/release_notes.rst](doc/release_notes.rst) lists what 1.0 contains
and its known limits.

| Target | Limit | Result | Run |
|---|---|---|---|
| setup, `func`, SS, 1.0 GHz | slack >= 0 | +19.5 ps (TT +157.8, FF +194.8) | sign-off, run 09 |
| hold, `func` | slack >= 0, at least +6 ps at FF for flat chip timing | +9.2 ps at FF (TT +19.1, SS +33.0) | sign-off, run 09 |
| setup and hold, `shift`, 100 MHz, `scan_en` timed | slack >= 0 | +5,654.7 ps at SS, +9.2 ps at FF | sign-off, run 09 |
| clock tree | slew at most 60 ps, port skew at most 50 ps | latency 229.6 ps, skew 23.4 ps, port skew 16.3 ps, slew 32.0 ps at SS | sign-off, run 09 |
| routing | M2 to M7, no violation | 0 overflow, 0 router markers, 0 DRC, LVS clean | sign-off, run 09 |
| 32x32 throughput | at most 700 cycles | 655 cycles | bench `workload`, run 09 |
| 16x16 throughput | at most 200 cycles | 174 cycles | bench `workload`, run 09 |
| mixed-stream throughput | reported | 441.4 cycles a block | bench `workload`, run 09 |
| neighbor loop | at most 8 cycles | **missed: 12 cycles** on the workload's loop cases (a 32x32 block behind two back-to-back writebacks 10, handovers 11 and 12); 7 on the dependent chain alone, as run 09 measured | bench `workload` run on past the RTL's assertion, run 20 |
| placed instances | at most 100,000 (50,000 planned) | 71,499 placed, of which 1,054 spare cells; 63,101 synthesized | sign-off, run 09 |
| die area and utilization | at most 41,225 um2 (locked goal), 54% at the floorplan | 248.670 x 165.780 um = 41,224.5 um2, 55.8% final | sign-off, run 09 |
| SLVT share, every stage | at most 28% | at most 0.9% (after the clock tree to the ECO), 0.3% final | `scripts/vt_mix.py`, run 09 |
| RVT share after recovery | at least 35% | 92.4% (spare cells, all RVT, counted apart) | `scripts/vt_mix.py`, run 09 |
| leakage, TT, standard cells | reported | 24.11 uW before recovery, 15.40 uW after | Vt recovery report, run 09 |
| power, TT, workload | reported | 77.91 mW, of which 52.61 mW in the RAMs and 1.05 mW leakage | sign-off, run 09 |
| idle power, TT | at most 15% of workload | 6.3% (2.025 mW against 32.274 mW) | `make idle-power`, run 09 |
| static IR drop | at most 3% a rail, at any offset of the chip's M8 | VDD 2.87% (20.1 mV), VSS 1.12% at the worst offset (24 um); over six offsets at most 2.87% VDD, 2.58% VSS | sign-off, run 09; `make ir-offsets`, run 08 |
| scan | 8 chains within one flop, shift works | 1,435 to 1,436 flops, every chain passes flush and pattern | `make scan-shift`, run 09 |
| four-state reset | no unknown control output after reset | passes with a one-edge reset | `make xcheck`, run 09 |
| hand-off views | read by a chip top, budgets met | 106 of 106 items at SS and FF; the models' latency within 3.7 ps and port arcs within 3.3 ps of the block's own timing, but `res_ready` hold 8.7 ps to the safe side; at TT too since run 10 (latency within 3.5 ps, arcs within 2.0 ps) | `make handoff-test`, run 09 and run 10 |
| coverage | 90% lines and branches | 100% and 100% | sign-off, run 09 |
| mutants | 85% of all, 70% of control | 93.3% and 90.0% at the release, where the extra gate bench does not count (28 of 30, 18 of 20) | sign-off, run 09 |
| waiting block after the record runs on | starts (interface, order of neighbors and writebacks) | **missed**: a block that waits for writeback `n` never starts once 128 or more writebacks complete after `n` before it starts; the `wb_sweep` run hangs | bench `wb_sweep`, run 20 |

With the present test cases the testbench's `workload` and `wb_sweep` runs fail on the release
RTL, which every layout of releases 1.0 to 1.3 carries. The sign-off of those layouts therefore
fails at the bench, at the checks that need every run to pass (gate-level simulation, coverage,
mutants), at power, IR and the record of figures, which take the workload run's activity or
figures, and at the goals whose figures the stopped `workload` run does not print, as
`signoff/pending` lists. Their other figures, the coverage and mutant scores above included,
come from runs with the cases of their time. The mended layout below carries the mend.

Release 1.1 was signed off at commit `1a93fd8` (run 11): in a clean checkout `make signoff
SIGNOFF_ARGS=--release` rebuilt both layouts, their views and the project's checks, all of which
passed, and gave SIGNOFF PASS for release 1.0 (31 passed, 3 not applicable) and for revision 1
(32 passed, 2 not applicable) with nothing open. Release 1.0's figures above are the same in
that run, and its DEF has run 09's sha256.

### Revision 1

Revision 1 has its own sign-off configuration, `signoff/currant_msu_eco.toml`, with the same
locked limits, the frozen layers and cells, and its own goals. Its figures come from run 10 at
commit `3af413e` and are the same in run 11. Every release 1.0 figure above that the ECO could
move came out the same, and the goals of the ECO are met:

| Target | Limit | Result | Run |
|---|---|---|---|
| cells added, removed, moved or resized | 0 | 0, 0, 0, 0 | sign-off `frozen`, run 10 |
| nets rerouted | at most 9 (the cone's three read nets, old D net, three new nets, two tie nets) | 9 | sign-off `frozen`, run 10 |
| held masks | M5 to M7 and V4 to V6 unchanged | unchanged; M1 to M4 and V1 to V3 change on the nine nets | sign-off `frozen`, `scripts/eco_layers.py`, run 10 |
| setup, `func`, SS | at least +17.5 ps (release 1.0 less 2 ps) | +19.5 ps | sign-off, run 10 |
| hold, `func`, FF | at least +7.2 ps (release 1.0 less 2 ps) and +6 ps | +9.2 ps | sign-off, run 10 |
| equivalence | ECO netlist equal to the patched RTL's synthesis | proved | sign-off `equiv`, run 10 |
| revision field | 1 in every record | every record of the 12 bench runs, RTL and netlist | sign-off `bench`, `gatesim`, run 10 |
| the project's checks | as release 1.0 | scan shift, four-state on the RTL and the netlist, idle power (6.3%), clock tree, floorplan, Vt mix pass | `make eco-checks`, run 10 and run 11 |
| hand-off views | read by a chip top, budgets met | 318 of 318 items, both revisions at SS, TT and FF | `make handoff-test`, run 10 |

### Fast grade

The fast grade is revision 1 laid out again at 833 ps (1.2 GHz) on release 1.0's outline,
ports, pin positions and pin order, with its own sign-off configuration,
`signoff/currant_msu_fast.toml`. [doc/layout_fast.png](doc/layout_fast.png) shows it by unit.
Its figures come from run 15, built and signed off from the settings of commit `a51eed9`
(SIGNOFF PASS, 31 passed, with `--record`), beside release 1.0's from run 09. It is
released as part of release 1.2 (run 16: a clean checkout of commit `dcc9e58` rebuilt the
same layout and signed off all three configurations under `--release`).

| Target | Limit | Fast grade | Release 1.0 | Run |
|---|---|---|---|---|
| setup, `func`, SS | slack >= 0 at 833 ps | +8.2 ps (TT +39.7, FF +52.9) | +19.5 ps at 1.0 GHz | sign-off, run 15 |
| hold, `func` | slack >= 0, at least +6 ps at FF | +8.4 ps at FF (TT +11.2, SS +19.2) | +9.2 ps at FF | sign-off, run 15 |
| setup and hold, `shift`, 100 MHz | slack >= 0 | +5,793.4 ps at SS, +8.4 ps at FF | +5,654.7 ps, +9.2 ps | sign-off, run 15 |
| period | at most 0.833 ns | 0.833 ns | 1.0 ns | sign-off `period_ns`, run 15 |
| port budgets | unchanged in ps (400, 450, 500, 400, reset 200) | met; reset to `src_ready` +8.2 ps at SS, the tightest | met | sign-off `slack`, run 15 |
| outline, ports, pins, pin order | release 1.0's | the same; the abstract's 349 signal pins equal release 1.0's | | sign-off `frozen`, `make lef-pins`, run 15 |
| clock insertion | mean register arrival within 10 ps of release 1.0's at SS, TT and FF | -6.2, -1.4, +2.3 ps at the block's pin slew; -2.4, +1.3, +4.0 ps at zero slew | | `make handoff-test HANDOFF_BALANCE=views`, run 15 |
| utilization | at most 58% of the core | 57.2% final | 55.8% | sign-off, run 15 |
| SLVT share, every stage | at most 28% | at most 13.0% (after synthesis), 8.4% final | at most 0.9% | `make vt-mix-stages`, run 15 |
| RVT share after closure | at least 35% | 69.2% (no cell swapped back for leakage) | 92.4% | `make vt-mix-stages`, run 15 |
| LVT share, final | reported | 22.4% | 7.3% | `make vt-mix-stages`, run 15 |
| leakage, TT, standard cells | reported | 78.4 uW (no recovery) | 24.11 uW before recovery, 15.40 uW after | Vt recovery report, run 15 |
| power, TT, workload | reported | 88.58 mW, of which 56.90 mW in the RAMs and 1.14 mW leakage | 77.91 mW | sign-off, run 15 |
| idle power, TT | at most 15% of workload | 7.0% (2.878 mW against 40.933 mW, switching scaled to 833 ps) | 6.3% | `make idle-power GRADE=fast`, run 15 |
| static IR drop | at most 3% a rail at the worst of six offsets | VDD 2.43% (17.0 mV) at the worst offset (24 um), VSS at most 2.22%; every offset passes | 2.87% VDD | `make ir-offsets GRADE=fast`, run 15 |
| throughput, loop | 32x32 <= 700, 16x16 <= 200 cycles, loop <= 8 | 655, 174 cycles; **loop missed, 12 cycles** on the workload's loop cases (7 on the chain alone) | the same | sign-off `bench`, run 15; loop, run 20 |
| placed instances | at most 100,000, same spare plan | 77,754 placed, of which 1,054 spare cells in 62 clusters; 66,711 synthesized | 71,499 | sign-off, run 15 |
| clock tree | slew at most 60 ps, port skew within limits | latency 231.0 ps, skew 44.4 ps, port skew 24.1 ps (limit 41.7), slew 25.1 ps at SS | 32.0 ps slew, 16.3 ps port skew | sign-off `clocks`, run 15 |
| scan | 8 chains, shift works | 1,435 to 1,436 flops, every chain passes | same | `make scan-shift GRADE=fast`, run 15 |
| four-state reset | no unknown control output after reset | passes on the RTL and the final netlist | same | `make xcheck`, `make xcheck-netlist`, run 15 |
| hand-off views | read by a chip top at 833 ps, SS, TT and FF | 159 of 159 items; 162 of 162 in a top balanced to release 1.0 | 106 of 106 | `make handoff-test`, run 15 |

Open:

- The fast grade has revision 1's RTL, so the neighbor loop of 12 cycles and the hang of a
  waiting block once the record runs 128 past its writeback hold for it (release 1.0's table),
  and its sign-off fails at the bench and the checks behind it.
- The models' clock latency agrees with the block's own timing within 4.9 ps at FF against the
  hand-off test's 5 ps. It rests on where the tree builder puts the root buffer (about 60 um
  from the clock pin), which the flow does not set; run 15 shows the builds that moved it.

### Recovered fast grade

The recovered grade is release 1.2's fast grade with the threshold voltage of standard cells
swapped back where timing allows, on the grade's routed layout: no cell moves and no wire
changes, so a part with it needs new Vt implant masks only. `make fast-recovery` writes it into
`build/fast_recovery/`, and `signoff/currant_msu_fast_recovery.toml` signs it off, with the
grade's layout as its frozen start. The plan's section on the leakage recovery gives the
method; [doc/layout_fast_vt.png](doc/layout_fast_vt.png) shows the grade and the recovered
grade by Vt. Figures from run 18 (layout of commit `a42e1f3`, views and sign-off figures of
`a5100dc`), beside the grade's from run 15. It is part of release 1.3 (run 19), whose rebuild
from a clean checkout gave the same layout and views and SIGNOFF PASS again.

| Target | Limit | Recovered grade | Fast grade | Run |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 32 passed, `signoff/currant_msu_fast_recovery.toml` | PASS (run 15) | run 18 |
| setup, `func`, SS | at least +5 ps at sign-off | +5.1 ps (TT +39.7, FF +52.9), TNS 0 | +8.2 ps | sign-off, run 18 |
| hold, `func` | at least +6 ps at FF, every corner met | +10.8 ps at FF (TT +18.4, SS +30.9) | +8.4 ps | sign-off, run 18 |
| `shift` | setup and hold met at SS and FF | +5,791.0 ps setup at SS, +10.8 ps hold at FF | +5,793.4, +8.4 ps | sign-off, run 18 |
| port paths in a top balanced to release 1.0 | at least +5 ps | least +12.8 ps (`scan_out[5]`), inputs +14.2 ps (`cmd_valid`) | | `make handoff-test HANDOFF_BALANCE=views`, run 18 |
| leakage, TT, standard cells | at most 39.2 uW | 27.83 uW (RVT 6.94, LVT 10.95, SLVT 9.93) | 78.36 uW (6.12, 14.20, 58.04) | `make recovery-stages`, run 18 |
| what changes | Vt only | 12,895 logic cells (7,454 LVT to RVT, 3,345 SLVT to RVT, 2,096 SLVT to LVT) and 12,137 fill and decap cells; 0 cells added, removed or moved, 0 nets rerouted | | sign-off `frozen`, `goals`, run 18 |
| masks | only the Vt implant layers differ | only 97/0 and 98/0 differ of 39 GDS layers | | `make recovery-layers`, run 18 |
| clock insertion | within 10 ps of release 1.0's | -6.2, -1.4, +2.3 ps at SS, TT, FF | the same | `make handoff-test HANDOFF_BALANCE=views`, run 18 |
| Vt mix | SLVT at most 28% every stage, RVT at least 35% | RVT 83.3%, LVT 15.4%, SLVT 1.3% | 69.2%, 22.4%, 8.4% | `make check-final-vt-mix`, run 18 |
| idle power, TT | at most 15% of workload | 6.9% (2.786 against 40.566 mW) | 7.0% | `make idle-power`, run 18 |
| power, TT, workload | reported | 88.27 mW | 88.58 mW | sign-off, run 18 |
| static IR drop | at most 3% a rail at the worst of six offsets | VDD 2.43% at the worst of six offsets (24 um), VSS at most 2.22% | 2.43% VDD | `make ir-offsets`, sign-off `ir`, run 18 |
| hand-off views | read by a chip top at 833 ps, SS, TT and FF | 159 of 159 items; 162 of 162 balanced to release 1.0 | the same counts | `make handoff-test`, run 18 |
| abstract | the grade's | size, 349 signal pins and metal obstructions the same; implant obstructions differ | | `make lef-pins`, run 18 |
| throughput, loop | the locked goals | 655, 174 cycles; **loop missed, 12 cycles** on the workload's loop cases (7 on the chain alone) | the same | sign-off `bench`, run 18; loop, run 20 |

The fast grade's open items hold for the recovered grade too: the neighbor loop and the record
hang of revision 1's RTL, and the models' clock latency (4.9 ps against 5 ps at FF), since its
clock tree is the grade's.

### Mended layout

The mended layout is revision 1 with the neighbor unit's mend (`eco/neighbor_mend.patch`),
laid out at 1.0 GHz with release 1.0's settings and two clock tree settings of its own on
release 1.0's outline, ports, pin positions and pin order (`flow/mend.mk`), with its own
sign-off configuration, `signoff/currant_msu_mend.toml`. Its figures come from run 21: the
layout of commit `6bbc86d`, signed off with `--record` (SIGNOFF PASS, 31 passed), beside
release 1.0's from run 09.

| Target | Limit | Mended layout | Release 1.0 | Run |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 31 passed, 3 not applicable | PASS (run 09) | run 21 |
| neighbor loop | at most 8 cycles | 8 cycles on the workload's loop cases (7 on the chain and the handovers, 8 for the 32x32 behind two back-to-back 8x8 writebacks) | 12, missed | sign-off `bench`, run 21 |
| waiting block after the record runs on | starts | starts, also with its command in the input stage of `cmd`; `wb_sweep` passes | hangs | sign-off `bench`, run 21 |
| 32x32, 16x16 throughput | at most 700, 200 cycles | 652, 172 cycles (mixed 441.7) | 655, 174 (441.4) | sign-off `bench`, run 21 |
| setup, `func`, SS | slack >= 0 | +21.6 ps (TT +136.1, FF +174.8), TNS 0 | +19.5 ps | sign-off, run 21 |
| hold, `func` | slack >= 0, at least +6 ps at FF | +8.8 ps at FF (TT +17.9, SS +30.9) | +9.2 ps | sign-off, run 21 |
| `shift` | setup and hold met | +5,673.5 ps setup at SS, +8.8 ps hold at FF | +5,654.7, +9.2 ps | sign-off, run 21 |
| outline, ports, pins, pin order | release 1.0's | the same; the abstract's size and 349 signal pins equal release 1.0's | | sign-off `frozen`, `make lef-pins`, run 21 |
| clock tree | slew at most 60 ps, port skew within limits | latency 225.5 ps, skew 26.7 ps, port skew 15.8 ps, slew 35.5 ps at SS | 229.6, 23.4, 16.3, 32.0 ps | sign-off `clocks`, run 21 |
| clock insertion | within 10 ps of release 1.0's | -4.9, -3.2, -2.3 ps at SS, TT, FF | | `make handoff-test HANDOFF_BALANCE=views`, run 21 |
| routing | M2 to M7, no violation | 0 router markers, 0 DRC, LVS clean | the same | sign-off, run 21 |
| placed instances | at most 100,000 | 74,715 placed, of which 1,054 spare cells; 65,327 synthesized | 71,499; 63,101 | sign-off, run 21 |
| die area and utilization | at most 41,225 um2 | 41,224.5 um2, 56.7% final | 41,224.5 um2, 55.8% | sign-off, run 21 |
| SLVT share, every stage | at most 28% | at most 3.9% (global route to the ECO), 1.6% final | at most 0.9%, 0.3% | `make vt-mix-stages`, run 21 |
| RVT share after recovery | at least 35% | 92.5% | 92.4% | `make vt-mix-stages`, run 21 |
| leakage, TT, standard cells | reported | 40.01 uW before recovery, 21.54 uW after | 24.11, 15.40 uW | Vt recovery report, run 21 |
| power, TT, workload | reported | 77.12 mW, of which 52.61 mW in the RAMs and 1.05 mW leakage | 77.91 mW | sign-off, run 21 |
| idle power, TT | at most 15% of workload | 5.9% (1.931 mW against 32.724 mW) | 6.3% | `make idle-power`, run 21 |
| static IR drop | at most 3% a rail, at any offset of the chip's M8 | VDD 2.87% (20.1 mV) at the sign-off's offset (24 um); the other five offsets were not run again for this layout (run 20's layout: every one of six passed) | 2.87% | sign-off `ir`, run 21 |
| scan | 8 chains within one flop, shift works | 1,467 to 1,468 flops, every chain passes | 1,435 to 1,436 | `make scan-shift`, run 21 |
| four-state reset | no unknown control output after reset | passes on the RTL and the final netlist | the same | `make xcheck`, `make xcheck-netlist`, run 21 |
| hand-off views | read by a chip top, budgets met | 159 of 159 items; 162 of 162 in a top balanced to release 1.0; model latency within 3.7 ps of the block's own timing | 106 of 106 | `make handoff-test`, run 21 |
| coverage, mutants | 90%; 85% of all, 70% of control | 100% and 100%; 93.3% and 90.0% (the decoder's `have_left` survivor, as in release 1.0) | the same | sign-off, run 21 |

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
| `make ci` | the test command: model and script tests, the four-state check, the mutant 108 hazard proof, the flow through placement with its checks, the equivalence proof, the sign-off function checks (lock, design, bench, coverage, mutants) of release 1.0's sources, whose failures `signoff/pending` lists, and of the mended sources, the early sign-off of the placed layout, the scan shift on the placed netlist and the hand-off test of the committed views (about 15 minutes) |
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
| `make handoff-test` | times two blocks on the committed views of both revisions in a small top at SS, TT and FF (under two minutes) |
| `make eco-rev1` | release 1.0's layout, then revision 1: checks the release DEF's sha256, patches a copy of the sources, synthesizes it, plans the change from spare gates, routes it and writes `build/eco/` |
| `make eco-checks` | revision 1's views and the project's own checks of its layout |
| `make ir-offsets` | the sign-off's IR check with the chip's M8 rows at six offsets (about 30 minutes, 30 GB); `GRADE=fast` for the fast grade, `GRADE=mend IR_SOURCES=signoff/currant_msu.release.toml` for the mended layout, which has release 1.0's grid |
| `make fast` | release 1.0's layout, then the fast grade: revision 1's sources at 833 ps on release 1.0's outline and pins, into `build/fast/` |
| `make mend` | release 1.0's layout, then the mended layout: checks the release DEF's sha256, patches a copy of the sources with revision 1's and the neighbor mend's patches, and runs the whole flow at 1.0 GHz on release 1.0's outline and pins into `build/mend/` |
| `make mend-checks` | the mended layout's views and the project's own checks of it, as for the fast grade |
| `make fast-recovery` | the fast grade, then its leakage recovery: checks the grade DEF's sha256, swaps Vt by slack at SS, checks the swaps in rounds at SS and FF, and writes `build/fast_recovery/` |
| `make recovery-checks` | the recovered grade's views and the project's own checks of it; `make recovery-layers FLOW_DIR=build/fast_recovery` compares its GDS with the grade's layer by layer; `make recovery-correlation` reads the flow's and the stage's endpoint slacks against the sign-off's |
| `make fast-checks` | the fast grade's views and the project's own checks of it, including `make vt-mix-stages` and `make lef-pins` |
| `make path-groups` | failing setup endpoints of a stage at SS, grouped by start and end unit (`PATHS_STAGE`, `PATHS_PARASITICS`, `PATHS_DETAIL`) |
| `make mutant-proof`, `make mutant-proof-decoder`, `make mutant-proof-pair` | try to prove the surviving mutant equivalent on the unit, the decoder alone and the decoder with its reader (none succeeds) |
| `make mutant-hazard` | proves in SymbiYosys that the register that mutant 108 changes is never read while it may differ, covers the case, and checks that a control patch fails the proof (about 10 s) |
| `make signoff` | every stage to GDS for release 1.0, revision 1, the fast grade, the recovered grade and the mended layout, their views, the project's own checks and the hand-off tests, then `signoff run` on `signoff/currant_msu_mend.toml`, `signoff/currant_msu_fast_recovery.toml`, `signoff/currant_msu.toml`, `signoff/currant_msu_eco.toml` and `signoff/currant_msu_fast.toml`, one after the other (logs `signoff_mend.log`, `signoff_fast_recovery.log`, `signoff_release_1_0.log`, `signoff_revision_1.log` and `signoff_fast_grade.log` in `build/flow/logs/`); add `SIGNOFF_ARGS=--release` for the release bars, which compare the figures with `runs/signoff.csv`; after a change that moves them, renew that file first with a run of its own under `--record` |
| `python3 -m model.gen_cases` | regenerates the test cases in `tests/cases/` from the reference model |

A stage of the flow runs again only when the content of its inputs changes. Keep `THREADS=4`:
the thread count is part of each stage's inputs, and the layout repeats exactly only with the
same count.

## RTL freeze

The RTL is frozen at commit `1711451`. A later change needs a reason from a
report, a review or a failing test.

The die area that follows from it is 248.670 x 165.780 um, 41,224.5 um2. The
floorplan step sizes the core from the synthesized netlist: 9,004.5 um2 of
cells, 838.4 um2 of growth from 11,485 flops to scan flops, about 6,025 taps
and 11,228.1 um2 of macros, at 54% utilization in a 1.5:1 outline. Snapped to
the rows and tracks, the core is 244.350 x 161.460 um, and the die adds
2.16 um on each side. The specification's locked limits hold the die area as a goal
(`die_area_um2` at most 41,225).

## Status

Closed:

- Reference model, full RTL of every unit with all eight macros, the
  self-checking testbench (12 runs, each under a second) and the sign-off
  configuration.
- Constraints for `func` and `shift`, with `scan_en` timed in `shift`; the flow
  from synthesis to GDS with a designed floorplan, scan in 8 chains, spare cells,
  the RAM clocks hung on the register tree, a scripted ECO on the routed layout and
  Vt recovery.
- A supply grid that keeps the static drop within 3% at any offset of the chip's
  M8 stripes (run 08).
- The hand-off views, committed and compared by the sign-off, the hand-off test,
  and the integration notes.
- The plan review's findings R1 to R12, the second review's S1 to S5 and the
  closure findings F1 to F9, each with its run (see the design review document).
- The project's own checks, each seen to fail on a bad input and planted as a
  fault in the sign-off: scan shift, four-state reset, Vt mix, idle power,
  floorplan, clock tree and the hand-off test.
- Release 1.0 (run 09).
- Revision 1, the metal-only ECO with the revision field, signed off in its own
  configuration (run 10), and release 1.1 with both layouts (run 11).
- Release 1.2 (run 16): release 1.0, revision 1 and the fast grade rebuilt from a clean
  checkout and signed off under `--release`.
- The fast grade at 833 ps: its own sign-off configuration passes (run 15), with the grid,
  clock tree and port paths planned in the plan's fast grade section, the fast grade
  review's findings H1 to H9 each with its fix, and views that pass every item of the
  hand-off test, alone and in a top balanced to release 1.0.
- Release 1.3 (run 19): the four layouts rebuilt from a clean checkout of commit `a300b58`
  to the same sha256 and signed off under `--release`, each with SIGNOFF PASS.
- The leakage recovery of the fast grade (run 18): 27.83 uW at TT against 78.36 uW, a Vt-only
  change with SIGNOFF PASS in its own configuration (32 passed), with the correlation of the flow's timing
  against the sign-off's (run 17) and the review's findings J1 to J10.
- The release 1.0 review's findings G1 to G6: the flow SDC's `scan_en` comment, TT in
  the hand-off test, the layout picture by unit, a bench case where the freed buffer
  half binds the header bound (caught by a late-freeing mutant), the proofs of
  mutant 108 on smaller parts, and a GDS without time stamps.
- Mutant 108 of release 1.0's draw (a block command taken into slot 1 also writes its
  `have_left` bit into slot 0 of the decoder) is shown to change no output in function mode
  from a reset: `make mutant-hazard` proves on the whole unit that the neighbor, the one reader
  of that register, never copies it while it may differ, and a control patch fails the same
  proof (see the test cases' README). The equivalence proofs on the unit and on its parts stay
  undecided or end on input sequences that the unit cannot produce.

- The mended layout (run 21): the neighbor loop within 8 cycles behind back-to-back writebacks,
  at a handover and after a reset, and a waiting block that starts however far the record runs
  on, also while its command waits in the input stage of `cmd`, as one patch on revision 1's
  sources, laid out at 1.0 GHz on release 1.0's outline and pins and signed off in its own
  configuration. The workload's loop figure and the `wb_sweep` run measure these faults.
- The interface's rules on the readies after reset, the order of command packets, prompt
  command beats, a mask load cut by a reset, unknown command types, source and inter headers,
  the readies of an idle unit, scan shift and a block's start latency (F + 10 cycles).

Open:

- Every layout of releases 1.0 to 1.3 misses the neighbor loop (12 cycles against 8) and hangs
  once the record runs 128 or more past a waiting block's writeback. Their sign-off at this
  commit fails at the bench and at what follows from it, as `signoff/pending` lists. The mended
  layout carries the mend but is not yet part of a release, and it sends 1 in the revision
  field like revision 1, so firmware cannot tell the two apart by the field.
- The workload's loop figure has no block whose awaited writeback is the first after a reset;
  that case was measured only by the directed runs of run 20 (8 cycles on the mended RTL of
  that run), which were not run again on run 21's RTL.
- `make ir-offsets` was not run again on run 21's mended layout; its drop of 2.87% is at the
  sign-off's offset only.
- The sign-off `rtl` check leaves about 1,280 lane registers (`u_lane*.blend_q`) to
  20,000 random cycles instead of a proof, as its own note says.
- The IR margin is 0.13 points at the worst feed offset, for the assumed chip grid
  (M8 every 40 um). A sparser chip grid needs `make ir-offsets` again.
- Every figure that rests on the fakeram timing views is an estimate, because the
  kit gives those macros a typical view only.
- On the release RTL the freed buffer half binds the header bound only by the bench's
  timing: the unit frees the half 11 cycles before the record is taken, so a unit that
  frees it up to 11 cycles later would still pass at the ports.
- Revision 1's views differ from release 1.0's in port timing by up to 7.1 ps
  (`res_ready` setup at SS), as the integration notes list; its LEF differs in M3 and M4
  obstructions only.
