Run 02: setup repair at placement
=================================

This run adds ``repair_timing -setup`` between scan stitching and detailed
placement, with SLVT still barred, so that sizing and buffering use RVT and LVT only.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
     - Run 02
   * - Setup WNS at SS (ps)
     - -66.2
     - +4.7
   * - Setup TNS at SS (ps)
     - -737.4
     - 0.0
   * - Hold WNS at FF, ideal clocks (ps)
     - +1.5
     - +1.5
   * - Placed cells, without taps
     - 67,832
     - 67,355
   * - Placed area without macros (um2)
     - 10,428
     - 10,418
   * - LVT share of placed cells
     - 20.2%
     - 22.5%
   * - SLVT share
     - 0%
     - 0%
   * - Utilization (cells, taps, macros over core)
     - 54.7%
     - 54.7%

The repair found 25 failing endpoints, removed 927 buffers, inserted 450 and
resized 12,072 cells, 9,467 of them by Vt alone. The end of the worst path
reads::

    -------------------------------------------------------------------------
                                 927.0   data required time
                                -922.3   data arrival time
    -------------------------------------------------------------------------
                                   4.7   slack (MET)

Most of the resizing is a swap to LVT on paths that were already met, which the
repair does to gain area. The worst paths are now the SMOOTH products of the
predictor (``u_predictor.operand_above_q[57]`` to
``u_predictor.product_vertical_q[7][16]``, +4.7 ps, 24 cells) and the cost
products of the ranking (``u_rank.pass_q[0]`` to ``u_rank.product_high_q[1][20]``,
+16.0 ps). The DC stage of run 01 now has +16.3 ps.

The scan chains check failed once on this layout, because the repair had moved
some SI pins behind a pair of inverters on the previous flop's QN. The trace in
``scripts/check_floorplan.py`` now follows buffers and inverters, and the eight
chains of 1,438 and 1,439 flops trace from scan_in to scan_out.

Not checked
-----------

Timing here has ideal clocks and estimated wires. Hold at FF is read before the
clock tree and before any hold repair, so it says little about the 50 ps of hold
that the macro inputs need. The margin of +4.7 ps is small, and the clock tree
will take about 30 ps more from stages that cross units.
