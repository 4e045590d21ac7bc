Run 09: release 1.0
===================

This run rebuilt release 1.0 in a clean checkout, into an empty build folder, and signed it
off under the release bars. The steps, in order:

1. ``make signoff THREADS=4 SIGNOFF_ARGS="--release --record"`` in a clean checkout of
   commit ``dcff296``. The flow took 9 minutes to GDS, and the clock tree report, the scan
   shift, the idle power, the four-state check, the views, the floorplan and Vt-mix checks
   and the hand-off test took 11 and all passed. The sign-off then refused to start,
   because a release compares its figures with ``runs/signoff.csv`` and can't write it.
   (An attempt on ``51b3f4e`` before that had stopped in the clock tree report, which
   failed the 62 spare flops as clock pins with no edge; ``dcff296`` counts them apart.)
2. ``signoff run signoff/currant_msu.toml --only bench,placement,exceptions,slack,power,size,constrained,routing --record``
   on that build (19 minutes) renewed the record, which commit ``9d77efb`` holds.
3. The checkout was moved to ``9d77efb``, which differs from ``dcff296`` only in
   ``runs/signoff.csv``, and ``signoff run signoff/currant_msu.toml --release`` ran on the
   same build (60 minutes).

No stage input changed between the steps, so the layout is the one that make builds from
``9d77efb``. It is also byte for byte the layout of run 08.

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``build/flow/6_final.def``
     - ``824093d60089252a0e58074b7ba61865c313fc18e3c07b48571477968bbe35b9``
   * - ``build/flow/6_final.gds``
     - ``d7faa1756c9e4e2c76e3505ab5a92aa82ea91a33256dda520e25593a1672d8d2``
   * - ``build/flow/views/currant_msu.v``
     - ``ebe3f95b1230edc8143fabc2c56514cc042b6abe776537821ae7b40aed767a8d``
   * - ``build/flow/views/currant_msu_slow.spef``
     - ``742314557a8cac4fe4094aa7d2f5f438c2675013776c05e10d6c13b36db91ccf``
   * - ``build/flow/views/currant_msu_fast.spef``
     - ``a2c665505c984515ec4b5960f597ac15829e3f1272997d8ddc5ea5ab82784043``

The GDS carries the date of its writing in its library and cell records. With those
fields masked, it equals the GDS of run 08.

Verdict
-------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 69 s
    PASS  size         2 of 2 items passed, 79 s
    PASS  design       14 of 14 items passed, 85 s
    PASS  bench        15 of 15 items passed, 92 s
    PASS  structure    6 of 6 items passed, 93 s
    PASS  grid         7 of 7 items passed, 103 s
    PASS  coverage     3 of 3 items passed, 141 s
    PASS  macros       15 of 15 items passed, 147 s
    PASS  crossings    4 of 4 items passed, 251 s
    PASS  equiv        6 of 6 items passed, 296 s
    PASS  parasitics   3 of 3 items passed, 379 s
    PASS  electrical   13 of 13 items passed, 380 s
    PASS  slack        36 of 36 items passed, 387 s
    PASS  corners      11 of 11 items passed, 389 s
    PASS  mutants      2 of 2 items passed, 400 s
    PASS  gatesim      24 of 24 items passed, 517 s
    PASS  lvs          7 of 7 items passed, 606 s
    PASS  power        3 of 3 items passed, 942 s
    PASS  routing      6 of 6 items passed, 976 s
    PASS  exceptions   3 of 3 items passed, 1241 s
    PASS  constrained  19 of 19 items passed, 1243 s
    PASS  clocks       10 of 10 items passed, 1244 s
    PASS  sdc          20 of 20 items passed, 1245 s
    PASS  ir           2 of 2 items passed, 1270 s
    PASS  drc          3 of 3 items passed, 1274 s
    PASS  rtl          7 of 7 items passed, 2768 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       5 of 5 items passed, 810 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS currant_msu: 31 passed; not applicable: frozen, antenna, levels

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, ``func`` (ps)
     - +19.5
     - +157.8
     - +194.8
   * - Hold slack, ``func`` (ps)
     - +33.0
     - +19.1
     - +9.2
   * - Setup slack, ``shift`` (ps)
     - +5,654.7
     - +5,760.0
     - +5,817.8
   * - Hold slack, ``shift`` (ps)
     - +33.0
     - +19.1
     - +9.2
   * - Mean register clock arrival (ps)
     - 229.6
     - 169.4
     - 136.5

TNS is 0 in every mode and corner. ``scan_en`` is timed in ``shift``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Clock skew, port skew, clock slew
     - 23.4 ps, 16.3 ps, 32.0 ps
   * - Routing
     - 0 router violations, 531,808 um of wire, 710,690 vias
   * - DRC, LVS
     - 0 violations in the judged rules (85 of 425 windows), LVS clean
   * - Static IR drop at the worst feed offset
     - ``VDD`` 2.87% (20.1 mV), ``VSS`` 1.12%
   * - Power at TT on the workload
     - 77.91 mW, of which 52.61 mW in the RAMs and 1.05 mW leakage
   * - Idle power at TT (``make idle-power``)
     - 6.3% (2.025 mW against 32.274 mW)
   * - Die, utilization, placed cells
     - 248.670 x 165.780 um (41,224.5 um2), 55.8%, 71,499 of which 1,054 spare cells
   * - Vt mix (``scripts/vt_mix.py``, spares apart)
     - RVT 92.4%, LVT 7.2%, SLVT 0.3%; SLVT at most 0.9% at any stage
   * - Leakage at TT, standard cells with the spares
     - 24.11 uW before Vt recovery, 15.40 uW after
   * - Coverage, mutants at the release
     - 100% lines and branches; 93.3% of all and 90.0% of control (28 of 30, 18 of 20)
   * - Faults
     - 5 of 5 caught
   * - Scan shift, four-state check, clock tree report
     - all pass
   * - Hand-off test
     - 106 of 106 items at SS and FF

The mutant bars at a release count the design's own bench alone. The survivors are
mutants 10 and 17 (all) and 103 (control), which the extra gate-monitor bench catches,
and mutant 108 (control), which no bench catches and whose proof ends undecided.

Worst paths
-----------

From the sign-off's reports (``scripts/worst_paths.py``):

::

    func setup, SS: slack +19.5 ps, 9 cells
        from wb_valid
        to   u_wb_skid.main_data_q[20]$_DFFE_PP_
        through top > u_wb_skid
    func hold, FF: slack +9.2 ps, 2 cells
        from u_lane1.blend_source_q[6][0]$_DFFE_PP_
        to   u_lane1.source_q[6][2]$_DFFE_PP_
        through u_lane1
    shift setup, SS: slack +5654.7 ps, 7 cells
        from rst_n
        to   res_valid
        through top
    shift hold, FF: slack +9.2 ps, 2 cells
        from u_lane1.blend_source_q[6][0]$_DFFE_PP_
        to   u_lane1.source_q[6][2]$_DFFE_PP_
        through u_lane1

Setup at SS is limited by the ``wb_valid`` input: the valid's load select reaches the 64
data bits of the writeback skid through one BUFx5, and two hold buffers sit on the D pin.
Splitting that buffer by ECO would be tried next. Hold at FF is limited by a scan
connection inside a lane, QN to SI of the neighbouring flop, where a delay cell would be
the next step. The ``shift`` setup path runs from ``rst_n`` to ``res_valid`` through the
reset gating of the outputs, with 2 ns budgets at both ends.

Not checked
-----------

The ``rtl`` check proved 34,878 of 36,160 compare points and left 1,282 lane registers
(``u_lane*.blend_q``) to 20,000 random cycles, as its own note says. The DRC deck ran on 85
of the die's 425 windows and set aside 40,143 markers in 14 rules that stock blocks break
too. The RAMs are black boxes in the GDS and in LVS. The IR drop holds for the assumed chip
grid, M8 every 40 um. The TT timing model is written but the hand-off test times SS and FF
only.
