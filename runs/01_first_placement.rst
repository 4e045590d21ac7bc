Run 01: first placement of the full RTL
=======================================

This was the first run of the flow on the full RTL, from synthesis to detailed
placement, without timing repair at placement.

Synthesis and floorplan
-----------------------

Synthesis gave 63,566 logic cells with 11,507 registers and 8,861 um2 of standard
cells (20,089 um2 with the macros), all in RVT (79.6%) and LVT (20.4%). That is
above the planned 50,000 placed instances but well under the ceiling of 150,000
logic cells. The registers are more than twice the number that the plan assumed,
so the scan growth matters more than planned.

The floorplan script sizes the core from these figures:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Standard cells as synthesized
     - 9,082
   * - Growth to SDFH, 11,507 x 0.073
     - 840
   * - Macros
     - 11,228
   * - Taps and end caps (about 6,000 estimated, 5,775 placed)
     - 175
   * - Total at 54%
     - 39,580

The result is a die of 249.102 x 166.050 um (1.500:1) with a core of
244.782 x 161.730 um, 599 rows. After the scan swap and the taps the placed
layout reads 54.7% as sign-off counts it (cells, taps and macros over the core).

Timing
------

Placed timing at SS missed by 66.2 ps, with 25 failing endpoints and a TNS of
-737.4 ps. The worst paths:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
   * - -66.2
     - ``u_neighbor.dc_part_q[15]``
     - ``u_neighbor.dc_value_q[6]``
     - 23
   * - -62.0
     - ``u_lane2.weight_q[6][2]``
     - ``u_lane2.blend_q[6][6]``
     - 17
   * - -47.6
     - ``u_predictor.operand_above_q[14]``
     - ``u_predictor.product_vertical_q[1][13]``
     - 20
   * - -33.9
     - ``u_lane3.blend_q[5][1]``
     - ``u_lane3.horizontal_q[1][2][10]``
     - 14
   * - -32.7
     - ``u_predictor.operand_left_q[1]``
     - ``u_predictor.product_horizontal_q[0][16]``
     - 26

All are stages inside one unit, made of full-adder chains in RVT (FAx1 at 40 to
95 ps each). The DC stage adds the partial sums and rounds in one cycle. The blend
stage forms both weight products and the rounded sum in one cycle. The predictor
stage multiplies an above pixel by its SMOOTH weight. No port path and no path
into a clock-gate enable is among them. The paths from ``rst_n`` and from
``rst_n_q`` to the readies and ``res_valid`` have 79 ps or more.

Cause and fix
-------------

The netlist was never sized on placed wires: timing-driven global placement
buffers and sizes, but no setup repair ran before the report. The next run adds
``repair_timing -setup`` after stitching, with SLVT barred.

Checks
------

The flow's checks each stopped an earlier attempt once before this run: a pixel
RAM placed 3.98 um from its neighbor (halo check), flops whose SI was still open
(unconstrained endpoints), and the supply grid check run on cells that were not
yet legal. Each was fixed in the scripts. Sign-off's early run on this DEF passed
lock, placement (taps), exceptions and constrained, and failed sdc only where the
limits have no budget for ``rst_n``, the scan ports in function mode, and all ports
in shift mode.
