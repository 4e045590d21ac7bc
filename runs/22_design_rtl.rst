Run 22: the mended RTL as the design's RTL
==========================================

Releases 1.0 to 1.3 carry the release RTL, whose neighbor unit misses the neighbor loop (12
cycles against 8) and never starts a waiting block once the record has run 128 or more past
its writeback. Run 21 laid out the mend as a patch beside that RTL. In this run the RTL in
``rtl/`` became the patched one (commit ``59d6ff6``): ``eco/rev1.patch`` and then
``eco/neighbor_mend.patch`` applied to the release sources, with 1 in the revision field. The
flow that ``make gds`` runs became release 1.0's flow with run 21's settings (the outline of
598 rows, release 1.0's pins, the RAM clocks on the tree's leaves, the clock root within 45 um
of the clock pin), and the design's own configuration, ``signoff/currant_msu.toml``, signs its
layout off. The run, at commit ``8a9e229``::

    make gds THREADS=4
    make signoff THREADS=4 SIGNOFF_ARGS=--record
    make ir-offsets THREADS=4
    make ir-offsets THREADS=4 IR_OFFSETS=0,4,8,16,24,32 IR_JOBS=6 IR_DIR=build/ir_offsets_six
    make mutant-hazard mutant-proof-pair mutant-proof THREADS=4

Layout
------

The layout is run 21's, byte for byte:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``build/flow/6_final.def``
     - ``69a8845b472dc9e67878921415044352c02c04e5b65b58a5412e5919d5ca80a2``
   * - ``build/flow/6_final.gds``
     - ``6c16ec2c70eff90d97023569547cc32526fe8d913e9da1cf75f123a8df53e57f``
   * - ``build/flow/views/currant_msu.v``
     - ``034c105f2a6270e04ecbf487d9e375918a0f76891b6eb3087b763baa0b285c30``
   * - ``build/flow/views/currant_msu_slow.spef``
     - ``68a8e43b536652dc533d1db95bd17398d5e5d861066259d91485734ea6f37f78``
   * - ``build/flow/views/currant_msu_fast.spef``
     - ``2868aa6a02b62870ddd0097055ec41831da21c5a397236fe7e55c9e4ad95ef57``

Every view that ``make views`` built equals the one committed from run 21, now in ``views/``.
Release 1.0's views moved to ``views/release_1_0``.

Release 1.0's outline and pins are no longer read from a release 1.0 layout built first.
``flow/release_1_0_pins.def`` holds release 1.0's header, outline, rows, the eight RAMs with
their places and the PINS section, cut by ``scripts/pins_def.py`` (``make pins-def``) from
release 1.0's final DEF, which ``make gds`` rebuilt at commit ``5907234`` with the released
sha256 (``824093d6...``). The floorplan writes its pin placement from that file, and the
sign-off's ``frozen`` check compares the final DEF with it. A first form of the file held the
header, outline and pins only; the ``frozen`` check then failed with "start.v holds no cell",
and with the RAMs but no rows it read the core as the whole die. With rows and RAMs it passes
(ports, pins, pin order and outline, 0 changes).

Tests
-----

``make bench`` on the tree's RTL: 12 of 12 runs pass, ``wb_sweep`` with 90 of 90 records and
the workload with a neighbor loop of 8 cycles, 652 and 172 cycles, 441.7 for the mixed stream.
On the release RTL the same cases stop the workload at the loop assertion (12 cycles) and hang
``wb_sweep`` after 85 records (run 21). ``make test`` passes 78 tests, among them four new ones
of ``scripts/pins_def.py``: it fails on a DEF of another layout (sha256), on one without pins
and on one without RAMs. The case files still hold 0 in the revision field of the expected
records, as the bench's result monitor puts the unit's revision there, and regenerate byte for
byte from the model, which now sends 1.

``make mutant-hazard``: the proof passes, both covers are reached (solver steps 13 and 11), and
the control fails at step 37. ``make mutant-proof-pair``, with the wrapper now also wiring the
neighbor's inputs from the input stage of ``cmd``, fails as it must: the mutant is found
different at ``left[11]`` after 19 s and the control at ``left[101]`` after 20 s. That
counterexample was not read. ``make mutant-proof`` on the whole unit ends undecided, as on the
release RTL: the equivalence checker's search for a register relation gave up after 1,231 s
(exit 2).

Sign-off
--------

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      10 of 10 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 46 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  design       14 of 14 items passed, 63 s
    PASS  structure    6 of 6 items passed, 67 s
    PASS  grid         7 of 7 items passed, 72 s
    PASS  bench        15 of 15 items passed, 73 s
    PASS  coverage     3 of 3 items passed, 87 s
    PASS  macros       15 of 15 items passed, 125 s
    PASS  crossings    4 of 4 items passed, 166 s
    PASS  frozen       4 of 4 items passed, 214 s
    PASS  equiv        6 of 6 items passed, 218 s
    PASS  parasitics   3 of 3 items passed, 230 s
    PASS  electrical   13 of 13 items passed, 230 s
    PASS  slack        36 of 36 items passed, 236 s
    PASS  corners      11 of 11 items passed, 238 s
    PASS  mutants      2 of 2 items passed, 252 s
    PASS  lvs          7 of 7 items passed, 379 s
    PASS  routing      6 of 6 items passed, 507 s
    PASS  gatesim      24 of 24 items passed, 519 s
    PASS  power        3 of 3 items passed, 626 s
    PASS  exceptions   3 of 3 items passed, 638 s
    PASS  clocks       10 of 10 items passed, 639 s
    PASS  constrained  19 of 19 items passed, 639 s
    PASS  sdc          20 of 20 items passed, 640 s
    PASS  drc          3 of 3 items passed, 672 s
    PASS  ir           2 of 2 items passed, 757 s
    PASS  rtl          7 of 7 items passed, 1538 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       7 of 7 items passed, 53 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS currant_msu: 31 passed; not applicable: antenna, levels, record

``signoff/pending`` is empty. ``--record`` wrote the ``currant_msu`` rows of
``runs/signoff.csv``, which held release 1.0's figures of run 09 until now.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, ``func`` (ps)
     - +21.6
     - +136.1
     - +174.8
   * - Hold slack, ``func`` (ps)
     - +30.9
     - +17.9
     - +8.8
   * - Setup slack, ``shift`` (ps)
     - +5,673.5
     - +5,762.7
     - +5,813.9
   * - Hold slack, ``shift`` (ps)
     - +30.9
     - +17.9
     - +8.8
   * - Mean register clock arrival (ps)
     - 225.5
     - 166.6
     - 134.5

TNS is 0 in every mode and corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Clock skew, port skew, clock slew at SS
     - 26.7 ps, 15.8 ps, 35.5 ps
   * - Routing
     - 0 router violations, 568,251 um of wire, 736,700 vias
   * - DRC, LVS
     - 0 violations in the judged rules (85 of 425 windows), LVS clean
   * - Static IR drop at the sign-off's feed offset (24 um)
     - ``VDD`` 2.87% (20.1 mV)
   * - Power at TT on the workload
     - 77.12 mW, of which 52.61 mW in the RAMs, 4.47 mW in the clock network and 1.05 mW
       leakage
   * - Idle power at TT (``make idle-power``)
     - 5.9% (1.931 mW against 32.724 mW)
   * - Die, utilization, placed cells
     - 248.670 x 165.780 um (41,224.5 um2), 56.7%, 74,715 of which 1,054 spare cells;
       65,327 synthesized
   * - Vt mix (``make vt-mix-stages``, spares apart)
     - RVT 92.5%, LVT 5.8%, SLVT 1.6% final; SLVT at most 3.9% at any stage
   * - Leakage at TT, standard cells with the spares
     - 40.01 uW before Vt recovery, 21.54 uW after
   * - Coverage, mutants at the release bars
     - 100% lines and branches; 93.3% of all and 90.0% of control by the design's own bench
       (28 of 30, 18 of 20); survivor 107 is the decoder's ``have_left`` mutant, 108 of
       release 1.0's draw
   * - Faults
     - 7 of 7 caught
   * - Project checks
     - clock tree at SS, TT and FF, Vt mix at every stage, floorplan, scan shift (8 chains of
       1,467 to 1,468 flops), idle power, four-state checks on the RTL and the netlist,
       ``make lef-pins`` (size and 349 signal pins as released): all pass
   * - Hand-off test
     - 159 of 159 items at SS, TT and FF; 162 of 162 in a top balanced to release 1.0, with
       the clock insertion -4.9, -3.2 and -2.3 ps from release 1.0's and the models' latency
       within 3.7 ps of the block's own timing

Worst paths
-----------

From the sign-off's reports (``scripts/worst_paths.py``):

::

    func setup, SS: slack +21.6 ps, 18 cells
        from u_lane3.blend_source_q[6][0]$_DFFE_PP_
        to   u_lane3.horizontal_q[1][0][9]$_DFFE_PP_
        through u_lane3 > top > u_lane3
    func hold, FF: slack +8.8 ps, 2 cells
        from u_lane0.blend_q[7][0]$_DFFE_PP_
        to   u_lane0.blend_q[7][1]$_DFFE_PP_
        through u_lane0
    shift setup, SS: slack +5673.5 ps, 6 cells
        from rst_n
        to   res_valid
        through top

IR drop at six offsets
----------------------

``make ir-offsets`` ran the sign-off's ``ir`` check with the chip's M8 rows at the default four
offsets and then at release 1.0's six (run 08). Every offset passes, and the worst drop is
the sign-off's offset, as on release 1.0's layout, whose grid this layout keeps:

.. list-table::
   :header-rows: 1

   * - Offset (um)
     - ``VDD``
     - ``VSS``
   * - 0
     - 1.12%
     - 0.78%
   * - 4
     - 1.22%
     - 2.58%
   * - 8
     - 1.21%
     - 2.28%
   * - 10
     - 1.17%
     - 2.17%
   * - 16
     - 0.81%
     - 1.58%
   * - 20
     - 0.74%
     - 1.06%
   * - 24
     - 2.87%
     - 1.11%
   * - 30
     - 2.36%
     - 1.22%
   * - 32
     - 2.11%
     - 1.20%

The worst ``VDD`` point is the pixel RAM ``u_src_buf.u_ram0`` in the north-west corner, and
the worst ``VSS`` point is ``u_inter_buf.u_ram0`` below it.

Older layouts
-------------

At commit ``5907234``, the last whose RTL is release 1.0's, ``make gds`` rebuilt release 1.0's
final DEF with its released sha256 on this machine. Later commits no longer build release 1.0,
revision 1, the fast grade or the recovered grade; their scripts stay in the tree for that
commit. Their sign-off was not run in this run.

Release bars
------------

A clean checkout of commit ``6f12a66`` (the later commits change documents only), with an
empty build folder, then ran::

    make signoff THREADS=4 SIGNOFF_ARGS=--release

It rebuilt the layout from synthesis with the same DEF, GDS, netlist and SPEF sha256 as above,
the views equal to the committed ones, and the project's own checks, which passed, with the
hand-off test at 159 of 159 and 162 of 162 items. The sign-off gave::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 212 s
    PASS  faults       9 of 9 items passed, 497 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS currant_msu: 32 passed; not applicable: antenna, levels

with every other check as in the ``--record`` run above and nothing pending. The two faults
that are planted only at a release (scan chain cut, clock gates open) were caught, and every
recorded figure agreed with ``runs/signoff.csv``.

``bash .ci/run`` in another clean checkout of ``6f12a66``, with an empty ``HOME``, passed in
6.5 minutes.

What was not run: the scratch bench of run 20's directed sweeps (it was not committed).
