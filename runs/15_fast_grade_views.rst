Run 15: fast grade whose models agree with its own timing
=========================================================

Run 14's layout passed its sign-off at 833 ps, but its views failed five agreement items of the
hand-off test. This run found that three of the five were the test's own fault, mended the
test, changed the layout for the other two, and signed the grade off again with
``signoff run signoff/currant_msu_fast.toml --record``, which rewrote the grade's rows in
``runs/signoff.csv``. Each build below is ``make gds GRADE=fast THREADS=4`` into ``build/fast``
from the settings of the commit named; the layout repeats exactly from the same settings (build
e gave build a's DEF byte for byte up to the Vt stage).

The layout:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``build/fast/6_final.def``
     - ``aa6e566b23afa8e1823a6ffec8ac71bb48b10c879787f13efddb25b4f5aae87e``
   * - ``build/fast/6_final.gds``
     - ``c95f416d0a4a8976a905aea7212311cd36666384dd82fbacc6dcc5e0a3a4670c``

The hand-off test compared different edges
-------------------------------------------

In the test's top, the longest path through a block from ``rst_n`` to ``res_valid`` is found by
its slack at the capture register, whose setup differs between a rising and a falling D; the
block's own figure is its longest path to the pin on either edge. On run 14's SS model the
arc's rising delay is 124.9 ps and its falling delay 135.8 ps at the pin's slew and load, and
the top took the rising path (132.2 ps derated) against the block's falling one (143.1 ps).
``scripts/handoff_test.tcl`` now finds each edge at the output pin on its own and takes the
longest. On run 14's views the three reset items then pass, and two items fail:
``cmd_data[44]`` setup (+5.8 ps) and the FF clock latency (5.1 ps). A new fault,
``output_corner`` in ``tests/cases/handoff/faults.txt`` (``res_valid``'s arcs taken from
another corner's model), fails the reset item at SS: 101.1 ps through the model against
157.1 ps.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Sign-off slack (``--only slack``)
     - Hand-off test
   * - (stopped)
     - every port buffer held with dont_touch from detailed placement (the trial of run 14)
     - not run: placement's repair stalled on the clock gates' scan enables, -37.4 ps at
       placement
     - not run
   * - a
     - the scan enable's buffer left free (``2d23fa6``); the reset's budget at 170 ps in the
       layout constraints; the stream pads in front of their loads; clock tree levels 0 and 1
       on SLVT (9 cells)
     - setup +8.2 ps (``rst_n`` to ``src_ready``), hold at FF +5.8 ps (``inter_data[3]``),
       short of the 6 ps goal
     - 159 of 159; balanced 162 of 162, insertion -6.2, -1.4, +2.3 ps
   * - b
     - a, and the stream data asked to hold 5 ps longer in the layout constraints
     - setup +0.1 ps, hold +10.1 ps
     - clock latency 9.6 to 9.7 ps off at every corner; insertion -19.3 ps at SS
   * - c
     - b, and the tree's root buffer moved to the clock pin after the tree
     - not run: the flow read -25.3 ps at SS after the routed ECO
     - not run
   * - d
     - b, and a BUFx24 in front of the root at the clock pin instead
     - setup +6.6 ps, hold +10.1 ps
     - latency within 0.7 ps; insertion +12.2, +16.8, +20.6 ps
   * - e
     - a, and the Vt stage's hook gives the stream pads RVT where hold at FF is under 9 ps
       (``1b3d38b``)
     - setup +8.2 ps, hold +8.4 ps
     - 159 of 159; balanced 162 of 162, insertion -6.2, -1.4, +2.3 ps

What the builds showed:

- Held port buffers keep their size: ``rst_n``'s input buffer stays a BUFx3 (run 14: BUFx12f)
  and the ready outputs' buffers BUFx3 (BUFx6f). With them the flow reads the reset's paths
  to the ready outputs short, as run 13 found (about 34 ps worse than sign-off), and repair
  stalls on them. The layout constraints (``constraints/fast/flow.sdc``) give the reset 170 ps
  instead of 200; sign-off times 200.
- The models' clock latency departs from the block's own timing with the wire from the clock
  pin to the tree's root buffer: with the root 56 um from the pin (run 14) it differed by
  5.1 ps at FF, with 60 um (build a) by 4.9 ps, and with 73 um (build b) by 9.6 to 9.7 ps at
  every corner. The tree builder places the root, and a change anywhere before it moves it. Moving the root to the pin unbalanced the
  tree (c); a buffer at the pin makes the models agree but adds a stage, and the tree then
  comes 12 to 21 ps later than release 1.0's (d). Build a's root distance is kept as it is.
- The flow's stages read their constraints before the wires are extracted, so the port
  budgets' reference register is chosen on unextracted arrivals, and the stream data's hold
  at FF read +16.8 ps in the flow against +5.8 ps at sign-off (``inter_data[3]``). Read again
  behind the extracted wires, as the views are timed, it read +6.7 ps. The Vt stage's hook now
  does that, and moves the hold pads of 19 inputs under 9 ps to RVT one at a time: 3 pads
  moved, and the least such hold in the flow is 8.0 ps. The release flow is not changed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 14
   * - setup WNS at SS, TT, FF (sign-off, ``func``)
     - +8.2, +39.7, +52.9 ps
     - +5.2, +41.1, +54.1 ps
   * - hold WNS at FF, TT, SS
     - +8.4, +11.2, +19.2 ps
     - +10.3, +18.2, +30.1 ps
   * - TNS
     - 0 at every corner
     - 0
   * - Vt shares after synthesis, placement, tree, route, final (RVT / LVT / SLVT)
     - 65.5 / 21.5 / 13.0; 68.7 / 23.9 / 7.4; 68.2 / 24.4 / 7.4; 68.8 / 22.7 / 8.5;
       69.2 / 22.4 / 8.4%
     - 65.5 / 21.5 / 13.0; 65.9 / 25.4 / 8.7; 65.4 / 25.9 / 8.7; 64.9 / 21.1 / 14.1;
       65.1 / 20.9 / 14.1%
   * - leakage of the standard cells at TT
     - 78.36 uW (no recovery)
     - 111.4 uW
   * - power at TT on the workload
     - 88.58 mW, 56.90 mW of it in the RAMs, 1.14 mW leakage
     - 88.97 mW
   * - IR drop, worst of six offsets
     - 2.43% ``VDD`` (17.0 mV) at 24 um; 2.22% ``VSS`` at 4 um
     - 2.43% ``VDD`` at 24 um
   * - clock insertion against release 1.0's views (at the block's pin slew; at zero slew)
     - -6.2, -1.4, +2.3 ps; -2.4, +1.3, +4.0 ps
     - -0.9, +4.8, +8.9 ps; +3.1, +7.6, +10.6 ps
   * - clock tree at SS (sign-off)
     - latency 231.0 ps, skew 44.4 ps, port skew 24.1 ps (limit 41.7), slew 25.1 ps
     - latency 237.6 ps, skew 31.7 ps, port skew 17.1 ps, slew 26.0 ps
   * - hand-off test
     - 159 of 159; 162 of 162 balanced
     - 154 of 159; 157 of 162 (with the mended test: 157 of 159)
   * - utilization, placed instances
     - 57.2%, 77,754
     - 57.3%, 78,150

Worst paths
-----------

From the sign-off's reports::

    func setup, SS: slack +8.2 ps, rst_n to src_ready (port to port, budgets 200 + 450 ps)
    func setup, SS, registers: slack +11.3 ps, u_neighbor.owner_dc_use[6] to u_neighbor.dc_part_q[75]
    func hold, FF: slack +8.4 ps, wb_data[41] to u_wb_skid.skid_data_q[41]
    shift setup, SS: slack +5,793.4 ps, rst_n to cmd_ready

Sign-off
--------

``signoff run signoff/currant_msu_fast.toml --record``::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  frozen       4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        6 of 6 items passed
    PASS  faults       7 of 7 items passed
    figures: period_ns=0.833 setup_slack_ns=0.008164 hold_slack_ns=0.008436 power_mw=88.575
    SIGNOFF PASS currant_msu-fast: 31 passed; not applicable: antenna, levels, record

All seven faults of the grade fail as they should, the two of the hand-off test among them,
which could not be judged in run 14. The project's own checks (``make fast-check-steps
GRADE=fast``) passed: Vt mix after every stage, clock tree, floorplan, scan shift on the 8
chains (1,435 to 1,436 flops), idle power 7.0% (2.878 mW against 40.933 mW), the four-state
check on the RTL and on the final netlist, and ``make lef-pins`` (release 1.0's size and 349
signal pins; 103 supply straps of each net against 69).

``make ir-offsets GRADE=fast`` (six offsets, 26 minutes)::

    offset_um  VDD_pct  VSS_pct  check  worst VDD point
          0.0     0.98     0.70  pass   u_src_buf.u_ram0.u_macro (10.52, 152.784)
          4.0     1.05     2.22  pass   u_inter_buf.u_ram0.u_macro (10.52, 127.152)
          8.0     1.05     1.95  pass   u_inter_buf.u_ram0.u_macro (10.52, 127.152)
         16.0     0.76     1.34  pass   clkbuf_2_2__f__012644_ (199.584, 96.93)
         24.0     2.43     0.97  pass   u_src_buf.u_ram0.u_macro (10.52, 152.784)
         32.0     1.78     1.03  pass   u_src_buf.u_ram0.u_macro (10.52, 152.784)
    ir_offsets: worst drop 2.43% at offset 24 um

What failed or was not run
--------------------------

The clock latency of the models agrees with the block's own timing within 4.9 ps at FF
(4.7 ps at SS and TT), against the test's 5 ps; it rests on where the tree builder puts the
root buffer, which the flow does not control. The clean-checkout ``make signoff`` of release
1.0, revision 1 and the grade under ``--release`` is run 16.
