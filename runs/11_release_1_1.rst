Run 11: release 1.1
===================

This run rebuilt release 1.0 and revision 1 in a clean checkout of commit ``1a93fd8``,
into an empty build folder, and signed off both configurations under the release bars::

    make signoff THREADS=4 SIGNOFF_ARGS=--release

Make rebuilt release 1.0's flow to GDS (about 10 minutes), its clock tree report, scan shift,
idle power, four-state checks on the RTL and the netlist, and views, then revision 1 from
release 1.0's DEF (``eco-start`` found release 1.0's sha256) and the same checks of it, and
the hand-off test of both revisions' built views at SS, TT and FF (318 of 318 items). All
passed. The sign-off of ``signoff/currant_msu.toml`` and then of
``signoff/currant_msu_eco.toml`` followed. No ``--record`` run was needed: release 1.0's
rows in ``runs/signoff.csv`` are run 09's and revision 1's are run 10's, and both
configurations met them.

Both layouts came out byte for byte as in the working build of run 10, and release 1.0's
DEF and views as in run 09. The GDS is now written without time stamps, so its sha256 is
reproducible too; run 09's GDS hash (``d7faa175...``) carried dates and no rebuild gives it.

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

Release 1.0
-----------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 1 s
    PASS  rebuilt      10 of 10 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 82 s
    PASS  design       14 of 14 items passed, 92 s
    PASS  size         2 of 2 items passed, 106 s
    PASS  bench        15 of 15 items passed, 106 s
    PASS  coverage     3 of 3 items passed, 119 s
    PASS  grid         7 of 7 items passed, 120 s
    PASS  structure    6 of 6 items passed, 126 s
    PASS  macros       15 of 15 items passed, 147 s
    PASS  crossings    4 of 4 items passed, 295 s
    PASS  equiv        6 of 6 items passed, 358 s
    PASS  mutants      2 of 2 items passed, 399 s
    PASS  electrical   13 of 13 items passed, 442 s
    PASS  parasitics   3 of 3 items passed, 443 s
    PASS  slack        36 of 36 items passed, 450 s
    PASS  corners      11 of 11 items passed, 454 s
    PASS  gatesim      24 of 24 items passed, 615 s
    PASS  lvs          7 of 7 items passed, 683 s
    PASS  power        3 of 3 items passed, 1081 s
    PASS  routing      6 of 6 items passed, 1166 s
    PASS  exceptions   3 of 3 items passed, 1368 s
    PASS  constrained  19 of 19 items passed, 1370 s
    PASS  clocks       10 of 10 items passed, 1370 s
    PASS  sdc          20 of 20 items passed, 1371 s
    PASS  drc          3 of 3 items passed, 1439 s
    PASS  ir           2 of 2 items passed, 1441 s
    PASS  rtl          7 of 7 items passed, 2757 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       6 of 6 items passed, 678 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS currant_msu: 31 passed; not applicable: frozen, antenna, levels

Every figure of release 1.0 is run 09's: setup at SS +19.5 ps, hold at FF +9.2 ps, power
77.91 mW at TT, drop 2.87% on ``VDD``, mutants 93.3% and 90.0% by the bench alone. The
release's six faults, the new lost-reset fault of the netlist four-state check among them,
were all caught.

Revision 1
----------

::

    PASS  lock         1 of 1 items passed, 1 s
    PASS  rebuilt      10 of 10 items passed, 4 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 126 s
    PASS  design       14 of 14 items passed, 151 s
    PASS  bench        15 of 15 items passed, 158 s
    PASS  size         2 of 2 items passed, 161 s
    PASS  grid         7 of 7 items passed, 162 s
    PASS  structure    6 of 6 items passed, 192 s
    PASS  macros       15 of 15 items passed, 204 s
    PASS  coverage     3 of 3 items passed, 210 s
    PASS  crossings    4 of 4 items passed, 445 s
    PASS  mutants      2 of 2 items passed, 549 s
    PASS  electrical   13 of 13 items passed, 557 s
    PASS  parasitics   3 of 3 items passed, 560 s
    PASS  slack        36 of 36 items passed, 587 s
    PASS  corners      11 of 11 items passed, 601 s
    PASS  equiv        6 of 6 items passed, 684 s
    PASS  frozen       13 of 13 items passed, 826 s
    PASS  gatesim      24 of 24 items passed, 866 s
    PASS  lvs          7 of 7 items passed, 1045 s
    PASS  power        3 of 3 items passed, 1225 s
    PASS  routing      6 of 6 items passed, 1307 s
    PASS  exceptions   3 of 3 items passed, 1418 s
    PASS  constrained  19 of 19 items passed, 1419 s
    PASS  clocks       10 of 10 items passed, 1420 s
    PASS  sdc          20 of 20 items passed, 1421 s
    PASS  ir           2 of 2 items passed, 1499 s
    PASS  drc          3 of 3 items passed, 1591 s
    PASS  rtl          7 of 7 items passed, 3167 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       7 of 7 items passed, 799 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS currant_msu-eco: 32 passed; not applicable: antenna, levels

The figures are run 10's: no cell added, removed, moved or resized, nine nets rerouted,
setup at SS +19.5 ps and hold at FF +9.2 ps in ``func``, ``shift`` setup +5,654.7 ps, power
77.91 mW, drop 2.87%. Under the release bars the mutants count by the bench alone: 93.3% and
90.0%, with the same four survivors as release 1.0 (10, 17, 103 and 108), where run 10,
without the release bars, also counted the extra gate bench. All seven faults were caught.

Not run
-------

``make ir-offsets`` was not repeated; the drop at the six feed offsets is run 08's, on
release 1.0's grid, which revision 1 does not change.
