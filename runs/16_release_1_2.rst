Run 16: release 1.2
===================

This run rebuilt release 1.0, revision 1 and the fast grade in a clean checkout of commit
``dcc9e58``, into an empty build folder, and signed off the three configurations, one after
the other, under the release bars::

    make signoff THREADS=4 SIGNOFF_ARGS=--release

Make rebuilt release 1.0's flow to GDS, its clock tree report, scan shift, idle power (6.3%),
four-state checks on the RTL and the netlist, and views; then revision 1 from release 1.0's DEF
(``eco-start`` found release 1.0's sha256) and the same checks of it; then the fast grade from
revision 1's sources with the grade's settings, and its checks: views, clock tree, Vt mix after
every stage, floorplan, scan shift, idle power (7.0%), the four-state checks and
``make lef-pins``. The hand-off test passed 477 of 477 items on the three sets of built views at
SS, TT and FF, and 162 of 162 on the grade's views in a top balanced to release 1.0's. The
sign-off of ``signoff/currant_msu.toml``, ``signoff/currant_msu_eco.toml`` and
``signoff/currant_msu_fast.toml`` followed. No ``--record`` run was needed: the rows in
``runs/signoff.csv`` are run 09's, run 10's and run 15's, and every configuration met them.

Every layout came out byte for byte as before: release 1.0's and revision 1's DEF, GDS,
netlist and SPEF as in run 11, and the fast grade's DEF and GDS as in run 15's working build.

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

Release 1.0
-----------

::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      10 of 10 items passed, 2 s
    PASS  lock         3 of 3 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 71 s
    PASS  size         2 of 2 items passed, 80 s
    PASS  design       14 of 14 items passed, 91 s
    PASS  structure    6 of 6 items passed, 94 s
    PASS  bench        15 of 15 items passed, 96 s
    PASS  grid         7 of 7 items passed, 100 s
    PASS  coverage     3 of 3 items passed, 113 s
    PASS  macros       15 of 15 items passed, 160 s
    PASS  crossings    4 of 4 items passed, 234 s
    PASS  equiv        6 of 6 items passed, 281 s
    PASS  mutants      2 of 2 items passed, 353 s
    PASS  electrical   13 of 13 items passed, 359 s
    PASS  parasitics   3 of 3 items passed, 361 s
    PASS  slack        36 of 36 items passed, 373 s
    PASS  corners      11 of 11 items passed, 375 s
    PASS  lvs          7 of 7 items passed, 566 s
    PASS  gatesim      24 of 24 items passed, 821 s
    PASS  routing      6 of 6 items passed, 830 s
    PASS  power        3 of 3 items passed, 949 s
    PASS  exceptions   3 of 3 items passed, 1128 s
    PASS  constrained  19 of 19 items passed, 1128 s
    PASS  clocks       10 of 10 items passed, 1129 s
    PASS  sdc          20 of 20 items passed, 1129 s
    PASS  drc          3 of 3 items passed, 1167 s
    PASS  ir           2 of 2 items passed, 1186 s
    PASS  rtl          7 of 7 items passed, 2374 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       6 of 6 items passed, 594 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS currant_msu: 31 passed; not applicable: frozen, antenna, levels

Revision 1
----------

::

    PASS  lock         2 of 2 items passed, 2 s
    PASS  rebuilt      10 of 10 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 85 s
    PASS  grid         7 of 7 items passed, 99 s
    PASS  size         2 of 2 items passed, 104 s
    PASS  structure    6 of 6 items passed, 120 s
    PASS  bench        15 of 15 items passed, 121 s
    PASS  design       14 of 14 items passed, 132 s
    PASS  macros       15 of 15 items passed, 143 s
    PASS  coverage     3 of 3 items passed, 148 s
    PASS  crossings    4 of 4 items passed, 280 s
    PASS  mutants      2 of 2 items passed, 352 s
    PASS  parasitics   3 of 3 items passed, 381 s
    PASS  electrical   13 of 13 items passed, 382 s
    PASS  slack        36 of 36 items passed, 398 s
    PASS  corners      11 of 11 items passed, 408 s
    PASS  equiv        6 of 6 items passed, 416 s
    PASS  frozen       13 of 13 items passed, 486 s
    PASS  gatesim      24 of 24 items passed, 625 s
    PASS  lvs          7 of 7 items passed, 726 s
    PASS  routing      6 of 6 items passed, 928 s
    PASS  power        3 of 3 items passed, 1066 s
    PASS  exceptions   3 of 3 items passed, 1130 s
    PASS  constrained  19 of 19 items passed, 1131 s
    PASS  clocks       10 of 10 items passed, 1132 s
    PASS  sdc          20 of 20 items passed, 1132 s
    PASS  drc          3 of 3 items passed, 1235 s
    PASS  ir           2 of 2 items passed, 1244 s
    PASS  rtl          7 of 7 items passed, 2264 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       7 of 7 items passed, 632 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS currant_msu-eco: 32 passed; not applicable: antenna, levels

Fast grade
----------

::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  rebuilt      10 of 10 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 90 s
    PASS  size         2 of 2 items passed, 119 s
    PASS  bench        15 of 15 items passed, 120 s
    PASS  grid         7 of 7 items passed, 125 s
    PASS  structure    6 of 6 items passed, 142 s
    PASS  design       14 of 14 items passed, 156 s
    PASS  macros       15 of 15 items passed, 178 s
    PASS  coverage     3 of 3 items passed, 297 s
    PASS  crossings    4 of 4 items passed, 321 s
    PASS  mutants      2 of 2 items passed, 387 s
    PASS  parasitics   3 of 3 items passed, 395 s
    PASS  electrical   13 of 13 items passed, 397 s
    PASS  slack        36 of 36 items passed, 413 s
    PASS  corners      11 of 11 items passed, 426 s
    PASS  equiv        6 of 6 items passed, 439 s
    PASS  frozen       4 of 4 items passed, 475 s
    PASS  gatesim      24 of 24 items passed, 633 s
    PASS  lvs          7 of 7 items passed, 735 s
    PASS  routing      6 of 6 items passed, 1039 s
    PASS  power        3 of 3 items passed, 1067 s
    PASS  exceptions   3 of 3 items passed, 1205 s
    PASS  constrained  19 of 19 items passed, 1207 s
    PASS  clocks       10 of 10 items passed, 1208 s
    PASS  sdc          20 of 20 items passed, 1209 s
    PASS  ir           2 of 2 items passed, 1318 s
    PASS  drc          3 of 3 items passed, 1338 s
    PASS  rtl          7 of 7 items passed, 2554 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       9 of 9 items passed, 669 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS currant_msu-fast: 32 passed; not applicable: antenna, levels

The release bars ran the faults planted only at a release, and compared each configuration's
figures with its rows in ``runs/signoff.csv`` (``record``). The whole run, from an empty build
folder, took about three and a half hours on four threads, of which the three sign-offs took
about 50 minutes each (start 21:54, end 01:24).
