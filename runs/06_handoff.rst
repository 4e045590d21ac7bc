Run 06: layout handed on
========================

The interface document now says that in the layout each ``scan_out`` bit carries the last flop
of its chain and has no meaning in function mode, and the bench no longer judges it there. This
run takes the AND gates of run 05 and the flow's disabled arc out again. With the flow's scripts
and settings as in run 04 the layout came out the same, byte for byte in the DEF
(``build/flow/6_final.def``), and the GDS differs only in the dates that the writer stamps on each
cell. The sign-off results of run 04 therefore stand for every check that neither the bench nor
the workload feeds, and gatesim, power and IR were run again with the changed bench
(``build/signoff_handoff``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 248.67 x 165.78 um, 244.35 x 161.46 um
   * - Utilization (cells, taps and macros over the core)
     - 55.5%
   * - Placed cells, standard cells and taps
     - 70,469, 10,687 um2
   * - Setup slack at SS, func (sign-off)
     - +21.9 ps
   * - Hold slack at FF, func (sign-off)
     - +7.0 ps
   * - Setup / hold slack, shift SS / FF (sign-off)
     - +5,659.7 ps / +7.0 ps
   * - Clock latency at SS, skew, port skew, slew (sign-off)
     - 238.1 ps, 29.9 ps, 19.3 ps, 27.9 ps
   * - Global route overflow, router violations, DRC
     - 0, 0, 0
   * - RVT / LVT / SLVT, final
     - 92.9 / 6.7 / 0.4%
   * - Standard-cell leakage at TT, before and after recovery
     - 25.47 uW, 15.30 uW
   * - Power at TT on the workload
     - POWER_MW
   * - Static IR drop, VDD / VSS
     - IR_DROP

POWER_NOTE

Not checked
-----------

The full sign-off of run 04 ran on this exact layout. The ``record`` check needs a row in
``runs/signoff.csv``, which only a run with ``--record`` writes.
