Run 03: clock tree to GDS
=========================

This run took the placed layout of run 02 through the clock tree, repair, global and
detailed routing, the routed ECO, Vt recovery and the final layout to a merged GDS. The
stages are ``make cts``, ``make route``, ``make eco``, ``make vt-recovery``, ``make final``
and ``make gds``.

Clock tree
----------

The eight RAM clock pins are taken off the clock net, the tree is built to the 11,485
registers and the 12 clock gates with buffers only, and each RAM then gets a BUFx8 of its own
hung on a net of the register tree. The tree had 435 buffers, a latency of 238.3 to 251.7 ps at
SS and 13.5 ps of skew by the tree builder's count. The RAMs were aimed 40 ps ahead of the mean
register arrival, so that the 50 ps of hold at their inputs costs few buffers.

Timing repair behind the tree read the constraints again with propagated clocks, so that the
port budgets count from the mean register arrival. It left setup at +20.8 ps at SS and hold at
+7.0 ps at FF, with about 1,500 hold buffers, most of them on the scan shift paths (QN to SI)
that the layout constraints leave free.

Route
-----

Global routing on M2 to M7 ended with no overflow. The router reported 66 gcell edges over the
capacity left after the 25% reserve, all with free tracks, the tightest at (166, 71) um beside
the mask RAMs. Repair on the global routes met setup and hold again. Detailed routing ended
with 0 violations after five iterations, in under a minute. The kit's LEF files have no
antenna rules, so no antenna repair runs.

Faults found and fixed
----------------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Fix
   * - Fill stopped with DPL-0050 (no fill for LVTN)
     - LVT and SLVT cells carry their own implant, and only RVT fill was listed
     - Fill and decap cells of all three Vt in ``FILL_CELLS``
   * - Routed slack read +79.7 ps at SS
     - ``extract_parasitics`` keeps its result in the database, so the timer saw no wires
     - ``extract_wires`` writes a SPEF and reads it for each corner
   * - Routed ECO resized cells without routing their nets again
     - A resized cell kept its place, and only pin changes were caught
     - A net is routed again when a cell on it changes footprint, and repairs run only for what fails
   * - Vt recovery broke hold at FF (10.8 to 4.3 ps)
     - Clock buffers and gates were swapped to RVT, because their outputs did not read as clock pins
     - The clock network is found by a walk from ``clk``, and its 455 cells keep their Vt
   * - Sign-off electrical failed on 29 ports
     - Inputs met logic directly where repair had not buffered them
     - ``buffer_ports`` after scan stitching

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - RVT / LVT / SLVT (%)
   * - detailed placement, ideal clocks
     - +17.1
     - 0.0
     - 79.3 / 20.6 / 0.0
   * - clock tree repair
     - +20.8
     - +7.0
     - 80.3 / 18.4 / 1.3
   * - global route, after repair
     - +12.5
     - +10.1
     - 79.9 / 15.5 / 4.6
   * - detailed route, extracted
     - +13.4
     - +9.2
     - 79.9 / 15.5 / 4.6
   * - Vt recovery and final
     - +10.0
     - +9.2
     - 93.4 / 4.9 / 1.8

Vt recovery swapped 9,486 cells to RVT and cut the standard-cell leakage at TT from
42.52 uW to 21.31 uW (1,073.7 to 1,052.5 uW with the RAMs).

Sign-off's slack, electrical and clocks checks on this layout passed. Its worst setup slack was
+4.9 ps (``src_valid`` to ``u_src_buf.credit_q[8]``) where the flow read +10.0 ps, and its worst
hold slack was +9.1 ps at FF. The layout before ``buffer_ports`` had read +12.7 ps and +10.9 ps
there, and failed electrical.

Not checked
-----------

The RAMs were hung on the nearest early tree net rather than the one closest to the aim, so the
above-line RAM was clocked at 131.5 ps against a register mean of 247.1 ps. Run 04 changes that.
The full sign-off was not run on this layout.
