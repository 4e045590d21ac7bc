Run 18: leakage recovery of the fast grade
==========================================

The fast grade of release 1.2 (``build/fast/6_final.def``, sha256 ``aa6e566b...``) closes
833 ps, but 8.4% of its cells are SLVT and 22.4% LVT, and its standard cells leak 78.36 uW at TT.
This run swaps Vt on its routed layout and nothing else. Each attempt is
``make fast-recovery THREADS=4`` into ``build/fast_recovery`` (``recovery-stages`` on the
released grade), with the floors of run 17, and the sign-off of the result is
``signoff run signoff/currant_msu_fast_recovery.toml``.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - (stopped)
     - Cells ranked by leakage saved against delay added, swapped in batches of 1,000 that halve
       on a failure, as the flow's own Vt stage does, timed with SS and FF loaded
     - stopped after 40 timing updates of about 12 s each had tried 997 of 6,385 SLVT
       cells: the best-ranked cells sit on near-critical paths, so nearly every batch failed
   * - a
     - Slack bands from 400 ps down, a band swapped at once, and the band's cells on paths under
       a floor taken back; fill given the Vt of its left neighbour by each cell's origin
     - 5,733 SLVT to LVT and 10,091 LVT to RVT in 45 timing updates; 26.13 uW. Not signed off:
       a flipped cell's origin lies on its top or right edge, so rows were mixed and 10,673
       fill and decap cells took another Vt than their neighbour (``FILLER_0_2141`` RVT beside
       the SLVT ``output8101``). In the L to R band from 25 ps all 2,200 cells went back,
       because the failing paths had no swapped cell on them: swapped loads slowed their nets
   * - b
     - Cells that load a failing path's nets go back too; the fill rule moved to the final
       stage, by each cell's box, counting every core cell class (tie cells too)
     - 5,690 SLVT to LVT and 11,158 LVT to RVT in 42 updates; 26.08 uW; every fill cell takes
       its left neighbour's Vt. The stage read +5.2 ps at SS, the sign-off -12.2 ps
       (``u_rank.start_q`` to ``u_rank.product_high_q[2][21]``), 34 endpoints under zero
   * - c
     - The swaps chosen with SS alone loaded; then rounds of fresh sessions on the swapped DEF,
       with SS and FF loaded together, take back the swaps on every path under its floor
     - cut off in its fourth round, when the machine was shut down (rounds 1 to 3 read -12.2,
       +0.5 and +2.8 ps at SS and took back 483, 59 and 6 cells). Not finished
   * - d
     - As c, but each round times the swapped DEF in two sessions of one corner each, SS and
       FF side by side, as the sign-off loads corners (``flow/recovery_rounds.sh``), reading
       the swap stage's extraction, since no wire changes
     - 16,240 swaps kept after four rounds, 27.83 uW; SIGNOFF PASS (below)

Attempt d
---------

Built on a new machine from commit ``a42e1f3``: ``make fast THREADS=4`` rebuilt release 1.0's
and the grade's DEF to the released sha256 (``824093d6...`` and ``aa6e566b...``, and the grade's
GDS ``c95f416d...``) in 17 minutes, and ``make recovery-stages GRADE=fast
FLOW_DIR=build/fast_recovery THREADS=4`` ran the stage in 16 minutes: 6_1 in about 7, the
four rounds in 6, the final layout, GDS and layer comparison in 2. ``make eco-rev1`` rebuilt
revision 1 to its released DEF and GDS (``8b17ce92...``, ``00a0987c...``).

The swap stage (``logs/6_1_recovery.log``), SS alone loaded:

.. code-block:: text

   setup, every path    start    8.2 ps, floor    5.1 ps, end    5.2 ps
   setup, input ports   start   44.2 ps, floor   12.5 ps, end   12.6 ps
   setup, output ports  start    8.2 ps, floor    5.1 ps, end    8.1 ps
   519 cells in the clock network keep their Vt; 23,028 LVT and SLVT cells outside it
   SL to L, bands from 400 ps to the floor: 6,134 tried, 5,690 swapped, 444 kept, 14 timing updates
   L to R,  bands from 400 ps to the floor: 15,210 tried, 11,148 swapped, 4,062 kept, 28 timing updates
   16,838 swaps

The rounds (``logs/6_2_recovery_check.log``), each a fresh session at SS and one at FF:

.. list-table::
   :header-rows: 1

   * - Round
     - Swaps
     - Worst setup at SS
     - Setup paths under a floor
     - Worst hold at FF
     - Cells taken back
   * - 1
     - 16,838
     - -12.2 ps
     - 109
     - +10.8 ps
     - 483
   * - 2
     - 16,312
     - +0.5 ps
     - 16
     - +10.8 ps
     - 59
   * - 3
     - 16,247
     - +2.8 ps
     - 1
     - +10.8 ps
     - 6
   * - 4
     - 16,240
     - +5.1 ps
     - 0
     - +10.8 ps
     - none

No hold path came under 6.1 ps at FF in any round, and no input or output path under its
floor. The final stage applied the 16,240 swaps to the grade's database in the place-and-route
tool, 614 of them to port buffers held at their size, gave 12,137 fill and decap cells the Vt
of their left neighbour, and found 0 routing violations.

Leakage at TT
~~~~~~~~~~~~~

``reports/6_leakage.txt``, in the session setup of run 15's Vt stage, which gives 78.36 uW on
the start (J10), and by instance for the table:

.. code-block:: text

   by unit                         before     after   saved
   command decoder                   6.12      1.65   73.0%
   sequencer                         1.06      0.35   66.6%
   skid buffers                      5.85      0.69   88.1%
   source and inter buffers          1.26      0.39   69.3%
   neighbor registers               10.40      2.77   73.4%
   predictor                         9.98      3.93   60.6%
   masks                             3.43      0.75   78.2%
   lane 0                            7.38      2.78   62.3%
   lane 1                            6.84      2.69   60.7%
   lane 2                            7.25      3.01   58.5%
   lane 3                            6.43      2.46   61.7%
   rank                              9.75      3.74   61.6%
   clock tree                        2.49      2.49    0.0%
   spare cells                       0.11      0.11    0.0%

   by Vt                           before     after   saved
   RVT                               6.12      6.94  -13.5%
   LVT                              14.20     10.95   22.9%
   SLVT                             58.04      9.93   82.9%

   total                            78.36     27.83   64.5%   (at most 39.2 uW: PASS)

The clock tree's 2.49 uW stays, as the tree is frozen. The low-Vt cells that stay are on the
near-critical register paths of the predictor, the lanes and the rank (each still 2.5 to
3.9 uW), where the setup floor of 5.1 ps binds: the worst endpoints at sign-off are in
``u_predictor`` and ``u_lane0``/``u_lane1`` at +5.1 to +5.2 ps.

Cells swapped
~~~~~~~~~~~~~

``reports/6_swaps.txt``, the final layout against the grade, by unit and Vt step:

.. code-block:: text

   unit                            LVT to RVT   SLVT to RVT   SLVT to LVT   LVT to SLVT    total
   command decoder                        165           336            72             0      573
   sequencer                               64            36            49             0      149
   skid buffers                           474           448            42             0      964
   source and inter buffers               132            36            48             0      216
   neighbor registers                     873           469           191             0     1533
   predictor                             1143           337           341             0     1821
   masks                                   82           244            34             0      360
   lane 0                                 969           268           321             0     1558
   lane 1                                 986           293           271             0     1550
   lane 2                                1072           270           288             0     1630
   lane 3                                 893           257           284             0     1434
   rank                                   601           351           155             0     1107
   taps, fill and decap                  6521          3730          1878             8    12137
   total                                13975          7075          3974             8    25032

12,895 logic cells changed Vt: 7,454 LVT to RVT, 3,345 SLVT to RVT (two steps) and 2,096 SLVT
to LVT. The 8 fill cells that went from LVT to SLVT are the grade's 8 fill cells that did not
follow their neighbour (J9). Vt mix of the logic cells (``make check-final-vt-mix``): RVT 83.3%,
LVT 15.4%, SLVT 1.3% of 76,700 (grade: 69.2%, 22.4%, 8.4%); every earlier stage is the grade's,
at most 13.0% SLVT.

Port buffers and hold pads: the grade's 232 input and 77 output buffers were all SLVT; after
the recovery 226 input buffers are RVT, 5 LVT and 1 SLVT, and 72 output buffers RVT, 1 LVT and
4 SLVT. The 103 SLVT hold pads on the stream data went to RVT (all 256 pads are RVT now). The
hand-off test below judges the resulting views.

Masks and views
~~~~~~~~~~~~~~~

``reports/6_layers.txt`` (``scripts/gds_layers.py``) compared 39 GDS layers of the recovered
layout with the grade's by XOR: only 97/0 (SLVT) and 98/0 (LVT) differ, as allowed.
The abstract (``views/fast_recovery/currant_msu.lef``) has the grade's size, pins and metal
obstructions on M1 to M7 shape for shape; only its implant obstructions (RVTN/P, LVTN/P,
SLVTN/P) differ, so the file differs from ``views/fast``. The SDCs and the scan description are
the grade's byte for byte; the three Liberty models and the port tables differ.

Project checks (``make recovery-check-steps GRADE=fast FLOW_DIR=build/fast_recovery``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   clock tree, SS   registers 231.0 to 276.4 ps, mean 247.0, skew 45.4; slew 38.4 ps   PASS
   clock tree, TT   registers 171.9 to 208.9 ps, mean 184.4, skew 37.1                   PASS
   clock tree, FF   registers 137.3 to 172.3 ps, mean 150.7, skew 35.0                   PASS
   floorplan        utilization 57.16%, 8 chains, 11,485 scan flops                     PASS
   scan shift       8 chains of 1,435 to 1,436 flops                                     PASS
   idle power       2.786 mW idle against 40.566 mW workload, 6.9% (grade 7.0%)          PASS
                    leakage 30.5 uW on the workload window, 46.9 uW idle
   four-state       no control output unknown after reset on the final netlist          PASS
   lef pins         349 signal pins and size as released                                PASS

The grade's clock report, run again on this machine, gives the same register insertion at
every corner (SS mean 247.0 ps, TT skew 37.0 ps against 37.1), as the tree's cells keep
their Vt.

Hand-off test (``make handoff-test HANDOFF_SETS=views/fast_recovery``, and with
``HANDOFF_BALANCE=views``): 159 of 159 items alone and 162 of 162 in the top balanced to
release 1.0. The clock insertion is -6.2, -1.4 and +2.3 ps from release 1.0's at SS, TT and FF,
as the grade's; the models' latency agrees with the block's own timing within 4.7, 4.8 and
4.9 ps. The least port margin at SS in the balanced top is +12.8 ps (``scan_out[5]``
clock-to-output) and +14.2 ps for the inputs (``cmd_valid``), so every port path keeps +5 ps.

Sign-off
~~~~~~~~

``signoff run signoff/currant_msu_fast_recovery.toml --record`` at commit ``a42e1f3`` with the
views of ``a5100dc``: 30 checks passed and ``faults`` failed, because the planted metal fault ran
``make recovery-layers`` on release 1.0's folder, where the sign-off's copy of the project has
no GDS. The fault now names ``FLOW_DIR=build/fast_recovery``; ``--only faults`` then passed 5 of 5.
The figures it wrote to ``runs/signoff.csv`` stand (the layout is the same).
Then ``signoff run signoff/currant_msu_fast_recovery.toml`` on the same layout at commit
``a5100dc``: SIGNOFF PASS, 32 passed (``record`` 20 of 20 against those rows, ``faults`` 5 of 5,
``frozen`` 20 of 20 with 0 cells added, removed or moved and 0 nets rerouted, ``slack`` 36 of
36, ``drc``, ``lvs``, ``ir``, ``equiv`` and ``gatesim`` among them); not applicable: antenna,
levels. It took 68 minutes.

Slack per mode and corner (sign-off, ``timing/*/*/setup.rpt`` and ``hold.rpt``), in ps:

.. list-table::
   :header-rows: 1

   * - Mode, check
     - SS
     - TT
     - FF
     - Grade (run 15)
   * - ``func`` setup
     - +5.1
     - +39.7
     - +52.9
     - +8.2 / +39.7 / +52.9
   * - ``func`` hold
     - +30.9
     - +18.4
     - +10.8
     - FF +8.4
   * - ``shift`` setup
     - +5,791.0
     - +5,836.3
     - +5,860.9
     - SS +5,793.4
   * - ``shift`` hold
     - +30.9
     - +18.4
     - +10.8
     - FF +8.4

TNS is 0 at every corner. Worst paths: setup at SS ``u_predictor.operand_horizontal_q[4]`` to
``u_predictor.product_horizontal_q[2][11]`` (+5.141 ps; the next are in ``u_lane0`` and
``u_lane1`` at +5.16 ps); hold at FF ``u_neighbor.owner_dc_use[2]`` to
``u_neighbor.owner_dc_use[1]`` (+10.8 ps); ``shift`` setup ``rst_n`` to ``res_valid``.

Setup slack at SS by endpoint (function mode, 24,193 endpoints):

.. code-block:: text

   slack (ps)       0-5    5-10   10-20   20-50   50-100  100-200   >=200
   grade              0       2      32     522     1132     4240    18265
   recovered          0     213     480    1752     2171     3536   16041

The grade's row is the recovery stage's one-corner session on the grade
(``scripts/endpoint_slacks.tcl``, ``TIMER=stage``, SS), which reads every endpoint as the
sign-off does (run 17); the recovered row is the sign-off's ``timing/func/SS/sta.tsv``.

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

* Attempt d's first start stopped in round 1: a cell swapped SLVT to LVT and then LVT to RVT has
  two lines in the swap list, and the check wanted each line's new master in the layout. It now
  wants the last one.
* The sign-off's planted metal fault (above).

IR drop and correlation on the recovered layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make ir-offsets GRADE=fast FLOW_DIR=build/fast_recovery IR_CONFIG=signoff/currant_msu_fast_recovery.toml``
ran with the default four offsets, not run 15's six (``IR_OFFSETS=0,4,8,16,24,32``)::

    offset_um  VDD_pct  VSS_pct  check  worst VDD point
          0.0     0.98     0.70  pass   u_src_buf.u_ram0.u_macro (10.52, 152.784)
         10.0     1.01     1.84  pass   u_inter_buf.u_ram0.u_macro (10.52, 127.152)
         20.0     0.76     0.93  pass   clkbuf_2_2__f__012644_ (199.584, 96.93)
         30.0     1.98     1.05  pass   u_src_buf.u_ram0.u_macro (10.52, 152.784)
    ir_offsets: worst drop 1.98% at offset 30 um

Then at run 15's six offsets (``IR_OFFSETS=0,4,8,16,24,32``), the same figures as the grade's
to the hundredth::

    offset_um  VDD_pct  VSS_pct  check  worst VDD point
          0.0     0.98     0.70  pass   u_src_buf.u_ram0.u_macro (10.52, 152.784)
          4.0     1.05     2.22  pass   u_inter_buf.u_ram0.u_macro (10.52, 127.152)
          8.0     1.05     1.95  pass   u_inter_buf.u_ram0.u_macro (10.52, 127.152)
         16.0     0.76     1.34  pass   clkbuf_2_2__f__012644_ (199.584, 96.93)
         24.0     2.43     0.97  pass   u_src_buf.u_ram0.u_macro (10.52, 152.784)
         32.0     1.78     1.03  pass   u_src_buf.u_ram0.u_macro (10.52, 152.784)
    ir_offsets: worst drop 2.43% at offset 24 um

``make recovery-correlation GRADE=fast FLOW_DIR=build/fast_recovery`` on the recovered layout,
against this run's sign-off (``build/correlation_recovery/table.txt``), gap in ps:

.. code-block:: text

   setup at SS: 24193 endpoints in the sign-off
   class                  timer    ends    worst  sign-off  mean gap  largest gap
   reset to port          flow        5    -27.9       8.1     -36.4        -37.3
   reset to register      flow       13     -7.2      17.0     -21.8        -29.7
   input port             flow      612     -9.2      12.5     -14.9        -26.2
   output port            flow       72      5.3      29.9     -21.6        -26.6
   register, 200 worst    flow      200    -21.4       5.1     -10.2        -27.8
   register, all          flow    23491    -21.4       5.1      -6.9        -30.0
   reset to port          stage       5      8.1       8.1      +0.0         +0.0
   reset to register      stage      13     17.0      17.0      -0.0         -0.0
   input port             stage     612     12.5      12.5      -0.0         +0.0
   output port            stage      72     29.9      29.9      -0.0         -0.0
   register, 200 worst    stage     200      5.1       5.1      -0.0         -0.0
   register, all          stage   23491      5.1       5.1      +0.0         +0.0

   hold at FF: 24193 endpoints in the sign-off
   reset to port          flow        5     10.7      32.4     -22.9        -24.8
   reset to register      flow        1     41.6      31.5     +10.1        +10.1
   input port             flow      463     22.4      11.5      +8.5        +12.9
   output port            flow       72     36.9      64.1     -27.1        -30.2
   register, 200 worst    flow      200     11.1      10.8      +0.5         +1.8
   register, all          flow    23652     11.1      10.8      -0.2        -13.9
   reset to port          stage       5     32.4      32.4      +0.0         +0.0
   reset to register      stage       1     31.5      31.5      +0.0         +0.0
   input port             stage     463     11.5      11.5      +0.0         -0.0
   output port            stage      72     64.1      64.1      -0.0         +0.0
   register, 200 worst    stage     200     10.8      10.8      +0.0         +0.0
   register, all          stage   23652     10.8      10.8      -0.0         -0.0

The stage, one corner a session, reads every endpoint of the recovered layout as the sign-off
does, the 200 worst register endpoints (now at the floor) included. The flow's timer stays
up to 37 ps apart, as on the grade (run 17), and its input paths now read 26 ps worse at most:
a recovery steered by it would have stopped far short.

Not done
~~~~~~~~

* Release 1.3: the clean-checkout ``make signoff THREADS=4 SIGNOFF_ARGS=--release`` of the four
  configurations has not run, so the recovered grade is signed off on its own only.
* Release 1.0's, revision 1's and the grade's sign-offs were not run again on this machine;
  ``make fast`` and ``make eco-rev1`` rebuilt their DEFs and GDS to the released sha256.
