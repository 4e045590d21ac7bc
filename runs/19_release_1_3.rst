Run 19: release 1.3
===================

This run rebuilt release 1.0, revision 1, the fast grade and the recovered grade in a clean
checkout of commit ``a300b58``, into an empty build folder, and signed off the four
configurations, one after the other, under the release bars::

    make signoff THREADS=4 SIGNOFF_ARGS=--release

Make rebuilt release 1.0's flow to GDS and its checks (clock tree, scan shift, idle power 6.3%,
the four-state checks on the RTL and the netlist, views); revision 1 from release 1.0's DEF and
the same checks of it; the fast grade from revision 1's sources and its checks (views, clock
tree, Vt mix after every stage, floorplan, scan shift, idle power 7.0%, four-state checks,
``make lef-pins``); and the recovered grade from the fast grade's DEF. The recovery stage swapped
16,838 cells with SS loaded, and its rounds took back 483, 59 and 6 cells, with round 4 clean
and 16,240 swaps kept, as in run 18. The recovered grade's standard cells leak 27.83 uW at TT
(78.36 uW before; limit 39.2), its GDS differs from the grade's on 97/0 and 98/0 only (39
layers compared), its idle power is 6.9% (2.786 of 40.566 mW), its LEF keeps the released size
and every signal pin, and its scan shift and four-state checks pass. The hand-off test passed
636 of 636 items on the four sets of built views at SS, TT and FF, and 324 of 324 on the two
grades' views in a top balanced to release 1.0's. No ``--record`` run was needed: the rows in
``runs/signoff.csv`` are run 09's, run 10's, run 15's and run 18's, and every configuration met
them.

Every layout came out byte for byte as before: release 1.0's, revision 1's and the fast grade's
DEF, GDS, netlist and SPEF as in run 16, and the recovered grade's views as committed in
``views/fast_recovery`` from run 18.

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - release 1.0, ``build/flow/6_final.def``
     - ``824093d60089252a0e58074b7ba61865c313fc18e3c07b48571477968bbe35b9``
   * - release 1.0, ``build/flow/6_final.gds``
     - ``dc0505d160aafc12af01387504595f8bb689c4d3330d36b9b73460b1960216da``
   * - release 1.0, ``build/flow/views/currant_msu.v``
     - ``ebe3f95b1230edc8143fabc2c56514cc042b6abe776537821ae7b40aed767a8d``
   * - release 1.0, ``build/flow/views/currant_msu_slow.spef``
     - ``742314557a8cac4fe4094aa7d2f5f438c2675013776c05e10d6c13b36db91ccf``
   * - release 1.0, ``build/flow/views/currant_msu_fast.spef``
     - ``a2c665505c984515ec4b5960f597ac15829e3f1272997d8ddc5ea5ab82784043``
   * - revision 1, ``build/eco/6_final.def``
     - ``8b17ce920150b48a07587ab58f99776c18605006f6b2f008d0fe89844dfb006b``
   * - revision 1, ``build/eco/6_final.gds``
     - ``00a0987cc0cf5bfb11e3ebfa87c7f1db9699ba6fa4874b79db87481834984c68``
   * - revision 1, ``build/eco/views/currant_msu.v``
     - ``71836075d454f0248df989bde158f0f1a5940027ef328fb526035258a7ec31cc``
   * - revision 1, ``build/eco/views/currant_msu_slow.spef``
     - ``061fe54c2ec182188c97b4f778e85f05b443017af46d14ecacb3c4edcd658e40``
   * - revision 1, ``build/eco/views/currant_msu_fast.spef``
     - ``f568a9f4f041908a9eb20d4f32d8f4d405fbb0485a79f2bea79136cc06e52088``
   * - fast grade, ``build/fast/6_final.def``
     - ``aa6e566b23afa8e1823a6ffec8ac71bb48b10c879787f13efddb25b4f5aae87e``
   * - fast grade, ``build/fast/6_final.gds``
     - ``c95f416d0a4a8976a905aea7212311cd36666384dd82fbacc6dcc5e0a3a4670c``
   * - fast grade, ``build/fast/views/currant_msu.v``
     - ``644b3bcd431ca1daf09dfc03015ed5c7707f98a68d2798a78a375a5e7b38dfe0``
   * - fast grade, ``build/fast/views/currant_msu_slow.spef``
     - ``36b1e0410af5c8113c3291532f37ae3e10cac4500be281688cf5c4b1a1062ff7``
   * - fast grade, ``build/fast/views/currant_msu_fast.spef``
     - ``86e67da671e315bd9a9e4da43e4176bd67a5b0a4d4a0549cb7ec8104acca78dc``
   * - recovered grade, ``build/fast_recovery/6_final.def``
     - ``a8e218428c44fba11091244154797cd55033a847edd4e3d9ce0793be0249af2c``
   * - recovered grade, ``build/fast_recovery/6_final.gds``
     - ``d88c69de773c4ac9327918dfb86c1e784a4bd913a71cecb345ffc844ddb5af03``
   * - recovered grade, ``build/fast_recovery/views/currant_msu.v``
     - ``582a834a8322086499bf755dfee85c9972bec79c3ca318f693367b5d0f634693``
   * - recovered grade, ``build/fast_recovery/views/currant_msu_slow.spef``
     - ``0c1955e3aed6c863c0b8efe340abc081acac22566d9d1275b1070e8c22042cf0``
   * - recovered grade, ``build/fast_recovery/views/currant_msu_fast.spef``
     - ``9669aa285e2bd755b370920e0f4b87153b343da38e004bf4a416528b8ded9f1c``

Recovered fast grade
--------------------

::

    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 43 s
    PASS  grid         7 of 7 items passed, 53 s
    PASS  size         2 of 2 items passed, 57 s
    PASS  structure    6 of 6 items passed, 70 s
    PASS  bench        15 of 15 items passed, 73 s
    PASS  macros       15 of 15 items passed, 101 s
    PASS  design       14 of 14 items passed, 120 s
    PASS  crossings    4 of 4 items passed, 156 s
    PASS  parasitics   3 of 3 items passed, 181 s
    PASS  electrical   13 of 13 items passed, 184 s
    PASS  coverage     3 of 3 items passed, 185 s
    PASS  slack        36 of 36 items passed, 192 s
    PASS  corners      11 of 11 items passed, 204 s
    PASS  equiv        6 of 6 items passed, 213 s
    PASS  frozen       20 of 20 items passed, 256 s
    PASS  mutants      2 of 2 items passed, 267 s
    PASS  lvs          7 of 7 items passed, 358 s
    PASS  routing      6 of 6 items passed, 404 s
    PASS  gatesim      24 of 24 items passed, 406 s
    PASS  power        3 of 3 items passed, 514 s
    PASS  exceptions   3 of 3 items passed, 519 s
    PASS  clocks       10 of 10 items passed, 521 s
    PASS  constrained  19 of 19 items passed, 521 s
    PASS  sdc          20 of 20 items passed, 521 s
    PASS  drc          3 of 3 items passed, 607 s
    PASS  ir           2 of 2 items passed, 657 s
    PASS  rtl          7 of 7 items passed, 1282 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       7 of 7 items passed, 334 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS currant_msu-fast-recovery: 32 passed; not applicable: antenna, levels

Release 1.0
-----------

::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 31 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    6 of 6 items passed, 45 s
    PASS  design       14 of 14 items passed, 46 s
    PASS  bench        15 of 15 items passed, 47 s
    PASS  grid         7 of 7 items passed, 47 s
    PASS  coverage     3 of 3 items passed, 79 s
    PASS  macros       15 of 15 items passed, 89 s
    PASS  crossings    4 of 4 items passed, 106 s
    PASS  equiv        6 of 6 items passed, 136 s
    PASS  electrical   13 of 13 items passed, 167 s
    PASS  parasitics   3 of 3 items passed, 168 s
    PASS  corners      11 of 11 items passed, 172 s
    PASS  slack        36 of 36 items passed, 173 s
    PASS  mutants      2 of 2 items passed, 235 s
    PASS  lvs          7 of 7 items passed, 246 s
    PASS  routing      6 of 6 items passed, 403 s
    PASS  gatesim      24 of 24 items passed, 404 s
    PASS  power        3 of 3 items passed, 424 s
    PASS  exceptions   3 of 3 items passed, 465 s
    PASS  constrained  19 of 19 items passed, 465 s
    PASS  clocks       10 of 10 items passed, 465 s
    PASS  sdc          20 of 20 items passed, 466 s
    PASS  drc          3 of 3 items passed, 501 s
    PASS  ir           2 of 2 items passed, 528 s
    PASS  rtl          7 of 7 items passed, 1216 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       6 of 6 items passed, 302 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS currant_msu: 31 passed; not applicable: frozen, antenna, levels

Revision 1
----------

::

    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 41 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  grid         7 of 7 items passed, 54 s
    PASS  structure    6 of 6 items passed, 65 s
    PASS  bench        15 of 15 items passed, 70 s
    PASS  macros       15 of 15 items passed, 112 s
    PASS  design       14 of 14 items passed, 133 s
    PASS  crossings    4 of 4 items passed, 134 s
    PASS  parasitics   3 of 3 items passed, 172 s
    PASS  electrical   13 of 13 items passed, 174 s
    PASS  slack        36 of 36 items passed, 180 s
    PASS  corners      11 of 11 items passed, 190 s
    PASS  equiv        6 of 6 items passed, 194 s
    PASS  frozen       13 of 13 items passed, 202 s
    PASS  coverage     3 of 3 items passed, 210 s
    PASS  mutants      2 of 2 items passed, 245 s
    PASS  lvs          7 of 7 items passed, 321 s
    PASS  routing      6 of 6 items passed, 408 s
    PASS  gatesim      24 of 24 items passed, 454 s
    PASS  exceptions   3 of 3 items passed, 512 s
    PASS  constrained  19 of 19 items passed, 513 s
    PASS  clocks       10 of 10 items passed, 513 s
    PASS  sdc          20 of 20 items passed, 514 s
    PASS  drc          3 of 3 items passed, 604 s
    PASS  power        3 of 3 items passed, 609 s
    PASS  ir           2 of 2 items passed, 720 s
    PASS  rtl          7 of 7 items passed, 1364 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       7 of 7 items passed, 360 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS currant_msu-eco: 32 passed; not applicable: antenna, levels

Fast grade
----------

::

    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 42 s
    PASS  grid         7 of 7 items passed, 56 s
    PASS  size         2 of 2 items passed, 59 s
    PASS  structure    6 of 6 items passed, 71 s
    PASS  bench        15 of 15 items passed, 73 s
    PASS  design       14 of 14 items passed, 92 s
    PASS  macros       15 of 15 items passed, 121 s
    PASS  crossings    4 of 4 items passed, 171 s
    PASS  parasitics   3 of 3 items passed, 183 s
    PASS  electrical   13 of 13 items passed, 189 s
    PASS  slack        36 of 36 items passed, 194 s
    PASS  corners      11 of 11 items passed, 205 s
    PASS  frozen       4 of 4 items passed, 214 s
    PASS  coverage     3 of 3 items passed, 218 s
    PASS  equiv        6 of 6 items passed, 219 s
    PASS  mutants      2 of 2 items passed, 268 s
    PASS  lvs          7 of 7 items passed, 347 s
    PASS  routing      6 of 6 items passed, 431 s
    PASS  gatesim      24 of 24 items passed, 458 s
    PASS  exceptions   3 of 3 items passed, 515 s
    PASS  constrained  19 of 19 items passed, 516 s
    PASS  clocks       10 of 10 items passed, 516 s
    PASS  sdc          20 of 20 items passed, 517 s
    PASS  power        3 of 3 items passed, 537 s
    PASS  drc          3 of 3 items passed, 582 s
    PASS  ir           2 of 2 items passed, 648 s
    PASS  rtl          7 of 7 items passed, 1270 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       9 of 9 items passed, 371 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS currant_msu-fast: 32 passed; not applicable: antenna, levels

The release bars ran the faults planted only at a release, and compared each configuration's
figures with its rows in ``runs/signoff.csv`` (``record``). The sign-off read, among its
figures: setup slack +5.1 ps and hold slack +10.8 ps for the recovered grade (power 88.27 mW),
+19.5 and +9.2 ps for release 1.0 and revision 1 (77.91 mW), and +8.2 and +8.4 ps for the fast
grade (88.58 mW), as in runs 09, 10, 15 and 18.

The whole run, from an empty build folder, took 2 hours 34 minutes on four threads (start
18:30, end 21:04): about 44 minutes of flow and checks, then the four sign-offs of about 27
minutes each.

A first attempt, from a checkout of commit ``419a9a7`` in a folder beside which the
specification's locked limits did not lie, rebuilt the same 20 files to the same sha256 and
gave SIGNOFF PASS for the recovered grade with ``lock`` not applicable ("nothing was
compared"). It was stopped in release 1.0's sign-off and run again as above, from a folder
where the sign-off finds the locked limits, so that every configuration compares them. Commit
``a300b58`` adds to ``419a9a7`` only the mutant 108 hazard proof and its documents; no flow
input changed, which the equal sha256 show.
