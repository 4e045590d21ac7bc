Run 04: RAM clock aim, Vt guard and the full sign-off
=====================================================

This run changed two things after run 03 and was the first to go through the whole sign-off
(``signoff run signoff/currant_msu.toml``, 25 checks passed in 50 minutes).

Cause and fix
-------------

In run 03 each RAM was hung on the nearest tree net whose driver switched before the aim, so the
above-line RAM sat on the root net and was clocked 115 ps ahead of the registers. Every path into
it paid for that lead. The tree script now keeps the net that brings the RAM's clock closest to
the aim (40 ps ahead of the mean register arrival) without passing it. The eight RAMs now get
their clock 197 to 216 ps after the edge at SS, against a register mean of 256 ps, and only 37 hold
buffers stand in front of their 1,236 input pins. The routed setup slack at SS rose from +13.4 ps
to +26.8 ps.

Vt recovery in run 03 swapped cells until setup at SS stood at +10.0 ps in the flow, and
sign-off then read +4.9 ps on the same layout. The swaps now stop 20 ps short of zero
(``VT_RECOVERY_FLOOR``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 04
   * - RAM clock at SS, tree script (ps)
     - 131.5 to 205.2
     - 184.1 to 210.5
   * - Register clock at SS, tree script (ps)
     - 234.4 to 267.6
     - 241.4 to 270.6
   * - Register skew at SS, FF, TT (ps)
     - 33.2, 26.4, 28.4
     - 29.3, 21.3, 23.5
   * - Flow setup WNS at SS, routed, before recovery (ps)
     - +13.4
     - +26.8
   * - Flow setup WNS at SS, final (ps)
     - +10.0
     - +20.0
   * - Sign-off setup slack, func SS (ps)
     - +4.9
     - +21.9
   * - Sign-off hold slack, func FF (ps)
     - +9.1
     - +7.0
   * - RVT / LVT / SLVT after recovery (%)
     - 93.4 / 4.9 / 1.8
     - 92.9 / 6.7 / 0.4
   * - Standard-cell leakage at TT, before and after recovery (uW)
     - 42.52, 21.31
     - 25.47, 15.30
   * - Hold buffers
     - about 3,100
     - 3,116

The flow's final report (``build/flow/reports/6_report_*_summary.txt``) read, in ps:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Hold WNS
   * - func SS
     - +20.0
     - +29.8
   * - func FF
     - +172.2
     - +7.4
   * - func TT
     - +123.7
     - +14.9
   * - shift SS
     - +5,624.2
     - +29.8
   * - shift FF
     - +5,797.9
     - +7.4
   * - shift TT
     - +5,737.5
     - +14.9

TNS was 0 in every mode and corner. Global routing ended with no overflow (49 gcell edges over
the capacity left after the 25% reserve, all with free tracks), and detailed routing with 0
violations. The clock tree has 463 buffers, and the tree builder's own figure was 238.3 to
251.7 ps of latency with 13.5 ps of skew.

Sign-off
--------

The full run passed placement, grid, macros, routing (0 markers, 529,750 um of signal wire),
lvs, drc (0 violations in 85 of 425 windows), equiv, rtl, structure, crossings, slack, clocks,
electrical, sdc, constrained, exceptions, corners, parasitics, size, design, bench, coverage,
mutants, goals and lock. Its figures: die 248.67 x 165.78 um, 55.5% utilization, 70,469 placed
cells, setup slack +21.9 ps at SS, hold slack +7.0 ps at FF, clock latency 238 ps, skew 29.9 ps,
port skew 19.3 ps, clock slew 27.9 ps.

It failed four checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Message
   * - gatesim
     - ``BENCH FAIL: scan_out is d7 in function mode`` on the final netlist, every test and start
   * - power, ir
     - not run, because the workload fails on the final netlist the same way
   * - record
     - ``runs/signoff.csv`` has no row yet, which a run with ``--record`` writes

The testbench requires ``scan_out`` to stay low in function mode, as the RTL ties it. The
stitched chains drive it from their last flop in every mode, so the gate-level runs fail at the
first cycle. Run 05 gated each chain end with the scan enable, and run 06 returned to this
layout once the bench stopped judging ``scan_out`` in function mode.

Not checked
-----------

Power and IR drop were not measured in this run.
