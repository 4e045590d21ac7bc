Run 14: fast grade at 833 ps, signed off on its own configuration
==================================================================

This run built the fast grade from the committed settings with ``make fast`` into
``build/fast``, ran the project's checks on it (``make fast-check-steps GRADE=fast``), wrote and
committed its views (``views/fast``), and signed it off with
``signoff run signoff/currant_msu_fast.toml --record``, which wrote the grade's rows in
``runs/signoff.csv``. The sign-off passed 30 checks and failed one, ``faults``, and the
hand-off test fails five agreement items, so the grade is not released.

With every flow change of runs 12 to 14 in, ``make gds`` still gave release 1.0's DEF and GDS
(sha256 ``824093d6...`` and ``dc0505d1...``) and ``make eco-rev1`` revision 1's (``8b17ce92...``
and ``00a0987c...``), as runs 09 to 11 recorded them. The grade's layout:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``build/fast/6_final.def``
     - ``ee1aefbc3fdc93bd6c988c244ed7a7e2073cbfaf17c642a8daf7014b2ddd9623``
   * - ``build/fast/6_final.gds``
     - ``a802060726da4fb6a6eb262a55998a3f457f4a2db40ef1c39e7afc3bb3728115``

What changed since run 13
-------------------------

a6 of run 13 met the reset paths at sign-off but missed 19 input endpoints by up to 8.5 ps, and
its Vt recovery had swapped cells on those paths to RVT. Three changes followed:

- The layout constraints (``constraints/fast/flow.sdc``) widen the stream and result budgets
  by 20 ps, because the sign-off's mean register clock came out 8 ps later than the flow's and
  its input paths up to 14 ps slower. The sign-off's constraints are unchanged.
- No cell is swapped back to RVT. With the reset paths left out of the recovery's floors, the
  first final build swapped the reset's own buffers and read -87 ps at SS; with them in, the
  floor falls to their slack. ``signoff run --only slack`` on the routed ECO's layout, before
  any recovery, passed every item (+13.5 ps at SS, +10.3 ps of hold at FF).
- The clock tree came out 17.0, 15.2 and 14.5 ps later than release 1.0's at SS, TT and FF in
  the hand-off test balanced to release 1.0's views. The tree builder made 488 buffers, mostly
  BUFx12f, where release 1.0 has 622, mostly BUFx8. The Vt recovery stage's hook now moves the
  74 trunk and clock gate cells above the leaf buffers from LVT to SLVT, which keeps every
  footprint and wire, and the insertion came to -0.9, +4.8 and +8.9 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Fast grade
     - Release 1.0 (run 09)
   * - setup WNS at SS, TT, FF (sign-off, ``func``)
     - +5.2, +41.1, +54.1 ps
     - +19.5, +157.8, +194.8 ps at 1.0 GHz
   * - hold WNS at FF, TT, SS
     - +10.3, +18.2, +30.1 ps
     - +9.2, +19.1, +33.0 ps
   * - TNS
     - 0 at every corner
     - 0
   * - failing endpoints by unit
     - none
     - none
   * - Vt shares after synthesis, placement, tree, route, final (RVT / LVT / SLVT)
     - 65.5 / 21.5 / 13.0; 65.9 / 25.4 / 8.7; 65.4 / 25.9 / 8.7; 64.9 / 21.1 / 14.1;
       65.1 / 20.9 / 14.1%
     - final 92.4 / 7.3 / 0.3%
   * - leakage of the standard cells at TT
     - 111.4 uW (no recovery)
     - 24.11 uW before recovery, 15.40 uW after
   * - power at TT on the workload
     - 88.97 mW, 56.90 mW of it in the RAMs
     - 77.91 mW
   * - idle power, TT
     - 7.2% (2.977 mW against 41.323 mW)
     - 6.3%
   * - IR drop, worst of six offsets
     - 2.43% ``VDD`` (17.0 mV) at 24 um; 2.22% ``VSS`` at 4 um
     - 2.87% ``VDD``
   * - global route
     - 0 edges short of tracks, 0 router violations
     - 0, 0
   * - utilization
     - 57.3%
     - 55.8%

The flow's own final report reads -22.4 ps at SS on ``rst_n`` to ``inter_ready`` and -10.6 ps
on ``wb_valid`` to the writeback skid; the sign-off reads +13.5 ps and +5.2 ps on the same
paths. The first gap is about what the derates take between the late and the early clock of the
budgets' reference register; the sign-off also picks that register on its own extraction.

Worst paths
-----------

From the sign-off's reports::

    func setup, SS: slack +5.2 ps, 7 cells, wb_valid to u_wb_skid.skid_data_q[36]
    func hold, FF: slack +10.3 ps, 2 cells, u_wb_skid.ready_q to u_wb_skid.main_data_q[33] (QN to SI)
    shift setup, SS: slack +5,818.8 ps, 5 cells, rst_n to res_valid

Sign-off
--------

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  frozen       4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        6 of 6 items passed
    ERROR faults       3 of 7 items passed
    figures: period_ns=0.833 setup_slack_ns=0.005195 hold_slack_ns=0.010328 power_mw=88.97
             ir_drop_pct=2.43 placed_cells=78150 utilisation_pct=57.3 clock_skew_ns=0.0317
             port_skew_ns=0.0171 mutants_percent=100 control_mutants_percent=95
    SIGNOFF FAIL currant_msu-fast (not signed off): 30 passed; failed: faults

Two of the four fault errors were the project's: ``fast_slvt_over_limit`` named only one of the
stage netlists that ``make vt-mix-stages`` reads, and the sign-off's copy of a project over 3 GB
lacks the others, and ``tests/faults/plant.py move-pin`` looked only for placed pins, where the
grade's pins are fixed. Both are mended. The other two, ``fast_abstract_pin_missing`` and
``fast_clock_off_release``, fail because the hand-off test fails without the fault; they stand
in ``signoff/pending``.

``make ir-offsets GRADE=fast`` (six offsets, 26 minutes)::

    offset_um  VDD_pct  VSS_pct  check  worst VDD point
          0.0     1.25     1.20  pass   clkbuf_0_clk (111.834, 46.17)
          4.0     1.26     2.22  pass   clkbuf_0_clk (111.834, 46.17)
          8.0     1.27     1.95  pass   clkbuf_0_clk (111.834, 46.17)
         16.0     1.26     1.34  pass   clkbuf_0_clk (111.834, 46.17)
         24.0     2.43     1.22  pass   u_src_buf.u_ram0.u_macro (10.52, 152.784)
         32.0     1.78     1.23  pass   u_src_buf.u_ram0.u_macro (10.52, 152.784)
    ir_offsets: worst drop 2.43% at offset 24 um

The project's own checks (``make fast-check-steps GRADE=fast``) passed: Vt mix after every
stage, floorplan, scan shift on the 8 chains, idle power (7.2%), the four-state check on the RTL
and on the final netlist, and ``make lef-pins``.

Hand-off test
-------------

``make handoff-test HANDOFF_SETS=views/fast`` passed 154 of 159 items at SS, TT and FF, and in a
top balanced to release 1.0's views (``HANDOFF_BALANCE=views``) 157 of 162,
with the clock insertion within 10 ps at every corner. Every port budget holds in both tops.
The five failures are agreements between the models and the block's own timing::

    FAIL SS cmd inputs agree: worst +5.8 ps at cmd_data[44] setup (limits 5 ps, 15 ps to the safe side)
    FAIL SS rst_n to inter_ready: 126.3 ps through the block (sign-off 133.0 ps)
    FAIL SS rst_n to res_valid: 132.2 ps through the block (sign-off 143.1 ps)
    FAIL TT rst_n to res_valid: 102.3 ps through the block (sign-off 109.2 ps)
    FAIL FF clock latency 140.5 ps in the model, 135.4 ps in the block's sign-off

``cmd_data[44]`` reaches its first buffer 110 um from its pin, so the chip's driver sees that
wire, and the clock pin's root buffer stands 56 um from the pin. On the final layout with the
block's constraints, ``rst_n`` to ``res_valid`` reads 143.0 ps at SS through the input buffer,
an INVx13, a BUFx6f, a NOR3x1 with a 61 ps output edge and the output buffer; without the 5%
derates and with an ideal edge at the pin it reads 136.2 ps, and the model's arc in the top
132.2 ps. Why the models read the reset's arcs faster was not found in this run.

The grade's abstract has release 1.0's size and 349 signal pins (``make lef-pins``); its
supply pins (103 M7 straps of each net against 69 shapes) and obstructions differ.

A trial after the sign-off (``build/fast_x``, hooks not committed) held every port buffer with
dont_touch from detailed placement on, and put the stream data's hold pads in front of their
loads instead of behind the input buffers. Its views passed all 159 items of the hand-off test,
the five agreement items included, but in the top balanced to release 1.0 the insertion at SS
came to -10.5 ps with the trunk on SLVT (FF +3.1 ps, TT -2.4 ps), and the flow's own final
report read -34.8 ps and -518.3 ps of TNS at SS. The sign-off was not run on it.

What failed or was not run
--------------------------

The five hand-off items above, and with them two faults of the sign-off. At zero clock slew the
FF model's clock tree path is 10.6 ps later than release 1.0's. The clean-checkout ``make signoff`` of release 1.0, revision 1
and the grade under ``--release`` was not run, so release 1.2 is not made.
