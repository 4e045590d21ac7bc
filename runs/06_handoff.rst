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
     - 78.0 mW, of which 52.6 mW in the RAMs and 1.05 mW leakage
   * - Static IR drop, VDD / VSS
     - 2.72% (19.0 mV) / 1.74% (12.1 mV), limit 3%

Gatesim passed all 24 runs of the final netlist, and the power and IR checks ran on the 19 us
workload. The drop was computed with the feed points of ``[power] sources`` in the sign-off
configuration, where the chip's M8 is taken to cross the block's M7 straps every 40 um (92 points
a net). The worst VDD point is at the north-west pixel RAM ``u_src_buf.u_ram0`` (0.681 V), 13 to
23 um north of the last VDD feed row at y = 140 um, so the margin to the limit rests on where the
chip's stripes fall.

Not checked
-----------

The full sign-off of run 04 ran on this exact layout. The ``record`` check needs a row in
``runs/signoff.csv``, which only a run with ``--record`` writes.
