Run 10: revision 1, a metal-only ECO of release 1.0
===================================================

Revision 1 adds the unit's revision to bits 27:24 of each result record's first beat (1
here, 0 in release 1.0). The RTL, bench and model change is ``eco/rev1.patch``; the layout
change is a script on release 1.0's routed database. ``make eco-rev1`` checked that the
rebuilt release DEF is release 1.0's (sha256 ``824093d6...``), patched a copy of the
sources into ``build/eco/src``, synthesized it, planned the change from spare cells and
routed it. ``make eco-checks`` ran the project's own checks on the result, and
``signoff run signoff/currant_msu_eco.toml --record`` signed it off.

The cone that differs
---------------------

``scripts/eco_diff.py`` compared release 1.0's final netlist with the patched synthesis
on 2,048 random vectors over every register, macro output and input port, with
``scan_en`` held low and the ``scan_out`` ports left out. Of 12,822 endpoints one
differs: the D input of ``u_rank.res_data_q[24]``, which rises on 819 of the vectors and
never falls. The patched synthesis builds it with three cells that the release lacks
(AO21x1, OA331x1, OR2x2); in the release the register's D is an INVx1 on an OA332x1. The
new function is the old one ORed with the load of a record's first beat, which is the
record queue's load select (``_047755_``) while no pop (``_047753_``) is under way.

The plan reads no net that has wires on M5 to M7 or V4 to V6 (10,714 of 78,187 nets on
the release layout), because every net whose pins change is routed again on M2 to M4. It
found 950 circuits of one to three spare gates in 102 sets of nets read, and wrote the
best six by a fixed order: none reads the old D net, which would add a stage behind the
released logic; the gate that drives D reads only the released D logic's last net and
the new gates; then fewest gates, simplest cells and fewest pins on the nets read. Each
was checked on another 2,048 vectors against the patched synthesis at every endpoint.

Spares, nets and masks
----------------------

``flow/eco_spares.tcl`` placed each gate on the nearest free spare of its type, aiming a
gate that drives D at the register and any other gate at the drivers of its inputs. It
took the spare's inputs off the cluster's tie net, routed the changed nets on M2 to M4
with every other net marked special and so held as it was, and extracted and timed the
result. ``scripts/eco_trials.py`` routed the six alternatives, three at a time, and kept
the one with the most setup slack at SS:

::

    alternative  status  violations  setup ss (ps)  hold ff (ps)  plan
              1       0           0           16.2           9.6  2_plan_1.tcl.txt
              2       0           0           17.1           9.6  2_plan_2.tcl.txt
              3       0           0           13.0           9.6  2_plan_3.tcl.txt
              4       0           0           15.4           9.6  2_plan_4.tcl.txt
              5       0           0           17.7           9.6  2_plan_5.tcl.txt
              6       0           0           11.5           9.6  2_plan_6.tcl.txt
    kept: alternative 5, the most setup slack at the slow corner

The kept circuit is ``BUFx2(_047755_)``, ``NAND2(_047753_, that)`` and
``NAND2(_047835_, that)`` into D, where ``_047835_`` is the OA332's output. The INVx1
that drove D stays in place with its output open.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cluster
     - Distance to its logic
     - Role
   * - ``spare_c10_r03_bufx2_0``
     - ``spare_c10_r03``
     - 12.53 um
     - copies the load select
   * - ``spare_c10_r03_nand2x1_0``
     - ``spare_c10_r03``
     - 5.98 um
     - load of a first beat, inverted
   * - ``spare_c11_r02_nand2x1_0``
     - ``spare_c11_r02``
     - 12.07 um
     - drives the register's D

.. list-table::
   :header-rows: 1

   * - Net
     - Pins, release 1.0 / revision 1
     - Routed length, release 1.0 / revision 1
   * - ``_047753_``, no pop
     - 8 / 9
     - 4.37 / 12.86 um
   * - ``_047755_``, load select
     - 5 / 6
     - 4.52 / 12.57 um
   * - ``_047835_``, OA332 output
     - 2 / 3
     - 0.05 / 12.65 um
   * - ``_047836_``, old D
     - 2 / 1
     - 0.34 / 0 um
   * - ``eco_rev1_n0``, ``eco_rev1_n1``, ``eco_rev1_n2``
     - new, 2 each
     - 1.15, 41.09, 12.46 um
   * - ``spare_c10_r03_low``, ``spare_c11_r02_low``
     - 37 / 34, 37 / 35
     - 9.92 / 10.01, 6.91 / 5.82 um

Nine nets changed. ``scripts/eco_layers.py`` compared the two DEFs: no cell added,
removed, moved or resized, and the nine nets' wires and vias differ on M1 to M4 and V1 to
V3 only. M5, M6, M7 and V4 to V6 are unchanged, so of the metal masks only M1 to M4 and V1
to V3 change.

Checks
------

``make eco-checks`` on the ECO's layout:

- clock tree at SS, TT and FF: pass (registers' insertion 238.2 to 262.9 ps at SS, skew
  24.7 ps, worst clock pin slew 40.6 ps, as release 1.0);
- scan shift: 8 chains of 1,435 to 1,436 flops, 4,372 or 4,373 bits each, none wrong;
- idle power with the patched bench: 2.025 mW idle against 32.275 mW on the workload,
  6.3%;
- four-state check on the patched RTL with the patched bench: pass; on the ECO netlist
  (``make xcheck-netlist``, added after this run's sign-off and run on the same netlist):
  pass;
- Vt mix and floorplan of the final layout: pass;
- hand-off test on release 1.0's and revision 1's views at SS, TT and FF: 318 of 318
  items.

The patched bench checks the revision field in every record of every run, and the
sign-off's ``bench`` and ``gatesim`` ran it on the patched RTL and the ECO netlist.

Sign-off
--------

``signoff run signoff/currant_msu_eco.toml --record`` on the ECO's build (61 minutes)
gave SIGNOFF PASS, 31 checks passed, with antenna and levels not applicable and the
record written. Among them ``frozen`` held ports, pins, pin order, outline, placement,
base layers and clock tree against release 1.0's final DEF, and M5 to M7 and V4 to V6;
``equiv`` proved the ECO netlist against the patched synthesis, and ``rtl`` against the
patched RTL with the same 1,277 lane registers left to random cycles as in release 1.0.

::

    PASS  frozen       13 of 13 items passed, 696 s
    PASS  equiv        6 of 6 items passed, 596 s
    PASS  rtl          7 of 7 items passed, 2984 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       4 of 4 items passed, 90 s
    SIGNOFF PASS currant_msu-eco: 31 passed; not applicable: antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 09)
     - Revision 1 (run 10)
     - Goal of revision 1
   * - cells added, removed, moved, resized
     - -
     - 0, 0, 0, 0
     - 0 each
   * - nets rerouted
     - -
     - 9
     - at most 9
   * - setup, ``func``, SS / TT / FF
     - +19.5 / +157.8 / +194.8 ps
     - +19.5 / +157.8 / +194.8 ps
     - SS at least +17.5 ps
   * - hold, ``func``, FF / TT / SS
     - +9.2 / +19.1 / +33.0 ps
     - +9.2 / +19.1 / +33.0 ps
     - FF at least +7.2 ps
   * - setup, ``shift``, SS
     - +5,654.7 ps
     - +5,654.7 ps
     -
   * - clock latency, skew, port skew, slew at SS
     - 229.6, 23.4, 16.3, 32.0 ps
     - 229.6, 23.4, 16.3, 32.0 ps
     -
   * - router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
     -
   * - power at TT, workload
     - 77.91 mW
     - 77.91 mW
     -
   * - static drop, ``VDD``
     - 2.87% (20.1 mV)
     - 2.87% (20.1 mV)
     - at most 3%
   * - placed cells, synthesized cells
     - 71,499, 63,101
     - 71,499, 63,235
     -
   * - mutants, all / control
     - 93.3% / 90.0%
     - 100% / 95.0%
     - 85% / 70%
   * - coverage, lines / branches
     - 100% / 100%
     - 100% / 100%
     - 90%

The synthesized count is the patched RTL's (``files.synth``). The mutant figures of this
run count the extra gate bench too; under the release bars (run 11) the bench alone gives
93.3% and 90.0%, with the same survivors as release 1.0. The worst paths of the
revision are those of release 1.0; the ECO's own paths, through ``res_data_q[24]`` and
the record bits that share its load select, all have more slack at sign-off:

::

    func setup, SS: slack +19.5 ps, 9 cells
        from wb_valid
        to   u_wb_skid.main_data_q[20]$_DFFE_PP_
    func hold, FF: slack +9.2 ps, 2 cells
        from u_lane1.blend_source_q[6][0]$_DFFE_PP_
        to   u_lane1.source_q[6][2]$_DFFE_PP_
    shift setup, SS: slack +5654.7 ps, 7 cells
        from rst_n
        to   res_valid

The flow's own report of the ECO layout reads +17.7 ps at ``u_rank.res_data_q[8]``
(release 1.0: +20.0 ps at the ``wb_valid`` path, and +27.0 ps at ``res_data_q[8]``); the
sign-off's extraction gives that path more than +19.5 ps.

What failed on the way
----------------------

- A first plan put one AO22 behind the old D net (``D' = D | load``). It added a stage
  after the released logic: setup at SS fell to +6.0 ps at ``res_data_q[24]`` (flow).
- The detailed router, given M4 as its top layer, lays anew every net that has a wire
  above M4, 10,688 nets, and started from 82,167 violations. With the full layer range
  it routed the ECO's nets on M5 too. Holding every other net as special and routing the
  changed ones on M2 to M4 kept the upper masks.
- Reading ``_047758_``, the inverted load enable with 60 pins and wires up to M7, moved
  its wires off M5 to M7 and cost 11 ps at ``res_data_q[8]`` (setup -3.2 ps). Nets with
  wires on the held layers are now left out of the plan.
- A single OAI21 in place of the inverter, placed by the centroid of all its pins, ended
  29 um from the register: setup -11.6 ps. Gates that drive D are now aimed at the
  register.
- Plans that route a new branch on a net of the result port's load enable slow the
  other record bits (``res_data_q[8]`` had 27.0 ps in release 1.0 and 16.2 ps after the
  first two-NAND plan). The trials of six alternatives measure this instead of guessing it.
