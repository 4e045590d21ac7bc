Run 05: scan outputs held low in function mode
==============================================

The testbench requires ``scan_out`` to stay low in function mode, as the RTL ties it, and
sign-off runs the bench on the final netlist. In run 04 the stitched chains drove ``scan_out``
from their last flop in every mode, so every gate-level run failed at its first cycle, and the
power and IR checks, which run the workload on that netlist, could not start.

Cause and fix
-------------

Stitching now ends each chain in an AND gate (``scan_out_gate_N``, AND2x2 in RVT) whose other
input is ``scan_en``, ahead of the port buffer. The port stays low while ``scan_en`` is low and
follows the chain while it shifts, and the equivalence and RTL comparisons, which hold
``scan_en`` low, see the RTL's constant. The floorplan check traces a chain's last link through
that gate.

The layout constraints free ``scan_en`` so that repair sees the shift paths, and they keep the
function budgets of 400 ps on ``scan_en`` and 500 ps on ``scan_out``. The new path from one port
to the other then read -292 ps at SS, which no repair can mend, and Vt recovery, whose floor
follows the worst slack, swapped 17,365 cells and left function setup at -199 ps. The flow now
leaves the arc from ``scan_en`` through these gates untimed (``set_disable_timing -from B -to Y``,
in ``read_constraints``), and marks the gates dont-touch, so that repair cannot move the enable to
pin A. The exception stands in the flow alone, not in the committed constraints. Its reason is
that ``scan_en`` is a constant in both sign-off modes (0 in func, 1 in shift), so no mode times a
path from it through these gates.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
   * - Setup WNS at SS, placement, ideal clocks (ps)
     - +17.1
     - -10.7
   * - Setup WNS at SS after clock tree repair (ps)
     - +26.8
     - +23.0
   * - Hold WNS at FF after clock tree repair (ps)
     - +7.5
     - +7.2
   * - Global route overflow, tracks
     - 0
     - 0
   * - Detailed route violations
     - 0
     - 0
   * - Flow setup WNS at SS, routed, before recovery (ps)
     - +26.8
     - +29.1
   * - Flow setup / hold WNS, func SS / FF, final (ps)
     - +20.0 / +7.4
     - +20.0 / +8.4
   * - RVT / LVT / SLVT after recovery (%)
     - 92.9 / 6.7 / 0.4
     - 93.3 / 4.9 / 1.7
   * - Standard-cell leakage at TT, before and after recovery (uW)
     - 25.47, 15.30
     - 42.60, 21.54
   * - Hold buffers
     - 3,116
     - 3,665
   * - Register clock at SS, tree script (ps)
     - 241.4 to 270.6
     - 235.2 to 260.7
   * - RAM clock at SS, tree script (ps)
     - 184.1 to 210.5
     - 173.8 to 199.8
   * - Standard cells and taps (um2)
     - 10,687
     - 10,746

The one placed miss (``u_lane1.weight_q[7][1]`` to ``u_lane1.blend_q[7][6]``, ideal clocks) was
met by the repair behind the tree. The higher leakage before recovery follows from a placement
that needed more SLVT (4.4% against 1.1% at global route). The clock tree has 467 buffers, and the
tree builder's figure was 230.3 to 242.3 ps of latency with 12.0 ps of skew.

Sign-off
--------

Sign-off ran every layout, timing and gate-level check on this layout (``--only`` with 19
checks, ``build/signoff_final``), and all 19 passed: placement, macros, grid, routing (0 markers),
drc (0 violations), lvs, gatesim (24 of 24 runs), equiv, structure, power, ir, slack, clocks,
electrical, sdc, constrained, exceptions, corners and parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - Setup slack, func SS / TT / FF (ps)
     - +20.1 / +161.7 / +193.7
   * - Hold slack, func FF / TT / SS (ps)
     - +8.2 / +17.7 / +29.1
   * - Setup slack, shift SS (ps)
     - +5,666.2
   * - Clock latency at SS, skew, port skew, clock slew
     - 231.8 ps, 25.2 ps, 13.0 ps, 24.0 ps
   * - Power at TT on the workload (mW)
     - 78.1, of which 52.6 in the RAMs and 1.06 leakage
   * - Static IR drop, VDD / VSS
     - 2.72% (19.0 mV) / 1.73%
   * - Die, utilization
     - 248.67 x 165.78 um, 55.7%
   * - Placed cells, signal wire
     - 71,041, 530,391 um

The worst VDD drop lies at the north-west pixel RAMs (``u_src_buf.u_ram0`` at 0.681 V), 13 to
23 um north of the last VDD feed row at y = 140 um, so the margin to the 3% limit rests on where
the chip's M8 stripes fall.

Outcome
-------

This layout is not the one handed on. While it ran, the interface document was changed to say
that in the layout each ``scan_out`` bit carries the last flop of its chain and has no meaning in
function mode, and the bench stopped judging it there. Run 06 takes the gates and the flow's
disabled arc out again, which returns the layout of run 04.

Not checked
-----------

The function checks (design, bench, coverage, mutants) were not run again on this layout,
because neither the RTL nor the bench changed. The equivalence of the final and the synthesized
netlist was run and passed. The IR figure holds for the assumed M8 pitch and phase only.
