Runs
====

Each row is one run of the flow on the full Currant-MSU RTL, from synthesis as far
as the stage named. Setup slack is read at the slow corner (SS, 0.63 V, 100 C) and
hold at the fast corner (FF), both with the scan flops in, the clock gates, 5% OCV,
the 10% derate on the SRAMs and the uncertainty. Placed runs are timed on estimated
wires and ideal clocks. Routed runs show sign-off's figures in function mode, on its own
extraction with propagated clocks, and the flow's own figures are in each run's record.
Area is the placed standard-cell area including taps, without the 11,228 um2 of the
macros. Figures that rest on the fakeram timing views are estimates, because the kit
gives those macros a typical view only. Overflow and DRC count are blank until the
design is routed. Overflow counts tracks over the full capacity of a gcell edge, and
DRC counts the router checker's markers on the final layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `01_first_placement <01_first_placement.rst>`_
     - detailed placement
     - -66.2
     - -737.4
     - +1.5
     -
     -
     - 10,428
   * - `02_placement_repair <02_placement_repair.rst>`_
     - detailed placement
     - +4.7
     - 0.0
     - +1.5
     -
     -
     - 10,418
   * - `03_first_route <03_first_route.rst>`_
     - GDS
     - +4.9
     - 0.0
     - +9.1
     - 0
     - 0
     - 10,695
   * - `04_full_signoff <04_full_signoff.rst>`_
     - GDS, full sign-off
     - +21.9
     - 0.0
     - +7.0
     - 0
     - 0
     - 10,687
   * - `05_scan_out_gates <05_scan_out_gates.rst>`_
     - GDS, sign-off of layout and timing
     - +20.1
     - 0.0
     - +8.2
     - 0
     - 0
     - 10,746
   * - `06_handoff <06_handoff.rst>`_
     - GDS, sign-off as run 04 with gatesim, power and IR
     - +21.9
     - 0.0
     - +7.0
     - 0
     - 0
     - 10,687
   * - `07_release <07_release.rst>`_
     - GDS from a clean checkout, SIGNOFF PASS
     - +21.9
     - 0.0
     - +7.0
     - 0
     - 0
     - 10,687

   * - `08_closure <08_closure.rst>`_
     - GDS, sign-off of layout and timing, IR at six feed offsets
     - +19.5
     - 0.0
     - +9.2
     - 0
     -
     - 10,618

   * - `09_release_1_0 <09_release_1_0.rst>`_
     - GDS from a clean checkout, SIGNOFF PASS under the release bars
     - +19.5
     - 0.0
     - +9.2
     - 0
     - 0
     - 10,618

   * - `10_eco_rev1 <10_eco_rev1.rst>`_
     - metal-only ECO of release 1.0 to GDS, SIGNOFF PASS of ``currant_msu-eco``
     - +19.5
     - 0.0
     - +9.2
     - 0
     - 0
     - 10,618

   * - `11_release_1_1 <11_release_1_1.rst>`_
     - both layouts from a clean checkout, SIGNOFF PASS of both under the release bars
     - +19.5
     - 0.0
     - +9.2
     - 0
     - 0
     - 10,618

   * - `12_fast_start <12_fast_start.rst>`_
     - fast grade at 833 ps, the flow as release 1.0's, GDS (flow's figures)
     - -27.3
     - -25,943.8
     - +6.2
     - 0
     - 0
     - 11,598

   * - `13_fast_attempts <13_fast_attempts.rst>`_
     - six attempts at 833 ps to GDS (flow's figures of a6)
     - -10.7
     - -28.2
     - +8.5
     - 0
     - 0
     - 11,316

   * - `14_fast_grade <14_fast_grade.rst>`_
     - fast grade to GDS, SIGNOFF PASS of ``currant_msu-fast``
     - +5.2
     - 0.0
     - +10.3
     - 0
     - 0
     - 11,379

   * - `15_fast_grade_views <15_fast_grade_views.rst>`_
     - fast grade to GDS, SIGNOFF PASS of ``currant_msu-fast``, views that pass the hand-off test
     - +8.2
     - 0.0
     - +8.4
     - 0
     - 0
     - 11,156

   * - `16_release_1_2 <16_release_1_2.rst>`_
     - release 1.2: the three layouts from a clean checkout, SIGNOFF PASS of all three under ``--release``
     - +8.2
     - 0.0
     - +8.4
     - 0
     - 0
     - 11,156

   * - `17_correlation <17_correlation.rst>`_
     - the flow's and the recovery stage's timing against the sign-off's, endpoint by endpoint, on the fast grade
     - +8.2
     - 0.0
     - +8.4
     - 0
     - 0
     - 11,156

   * - `18_leakage_recovery <18_leakage_recovery.rst>`_
     - the fast grade's leakage recovery, Vt swaps only: 27.83 uW at TT against 78.36 uW
     - +5.1
     - 0.0
     - +10.8
     - 0
     - 0
     - 11,156

   * - `19_release_1_3 <19_release_1_3.rst>`_
     - release 1.3: the four layouts from a clean checkout, SIGNOFF PASS of all four under ``--release``
     - +5.1
     - 0.0
     - +10.8
     - 0
     - 0
     - 11,156

   * - `20_neighbor_mend <20_neighbor_mend.rst>`_
     - the mended layout: revision 1 with the neighbor unit's mend at 1.0 GHz on release 1.0's outline and pins, SIGNOFF PASS in its own configuration
     - +23.6
     - 0.0
     - +8.0
     - 0
     - 0
     - 10,838

   * - `21_input_stage_mend <21_input_stage_mend.rst>`_
     - the mended layout again: the record comparison from the input stage of ``cmd``, RAM clocks on the tree's leaves and the clock root near its pin, SIGNOFF PASS in its own configuration
     - +21.6
     - 0.0
     - +8.8
     - 0
     - 0
     - 10,963

   * - `22_design_rtl <22_design_rtl.rst>`_
     - the mended RTL as the design's RTL: ``make gds`` rebuilt run 21's layout byte for byte, SIGNOFF PASS in the design's own configuration
     - +21.6
     - 0.0
     - +8.8
     - 0
     - 0
     - 10,963

``signoff.csv`` holds the main figures written by the sign-off command with ``--record``: the
design's rows (``currant_msu``) in run 22, revision 1's (``currant_msu-eco``) in run 10, the fast
grade's (``currant_msu-fast``) in run 15 and the recovered grade's (``currant_msu-fast-recovery``)
in run 18. The last three configurations run at commit ``5907234``, where the ``currant_msu``
rows are release 1.0's of run 09. Later runs are compared with it. Rows 12 and 13 give the flow's own figures at 833 ps, which read the
reset's port paths about 34 ps worse than the sign-off. The area of rows 12 to 14 is summed over
the final netlist's cells from their LEF sizes, taps and spare cells in, fill and decap out;
counted so, release 1.0 has 10,786 um2. Rows 15, 20, 21 and 22 give the sign-off's ``cell_area_um2``
instead, which read 11,211 um2 for run 14's layout.

Run a placement yourself with ``make place``. The timing summary is printed at
the end and the paths are in ``build/flow/reports/3_4_timing.rpt``.
