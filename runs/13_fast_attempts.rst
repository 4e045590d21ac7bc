Run 13: fast grade, closure attempts at 833 ps
=============================================

Run 12 left three things open at 833 ps: the reset's port-to-port paths, the area (57.9% of the
core against the floorplan check's 58%) and the supply drop at the north-west pixel RAMs. This
run made six attempts, each from synthesis in a folder of its own (``build/fast_a1`` to
``build/fast_a6``), and kept in ``flow/fast.mk`` and the grade's stage hooks what each showed.
Figures are the flow's own at SS in ``func`` with ``scan_en`` free, unless a line says
otherwise.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Behind the tree
     - Global route
     - Final
     - Utilization
   * - run 12
     - none (the starting run)
     - -70.6 / -7,353.6
     - -41.2 / -122.5
     - -27.3 / -25,943.8
     - 57.9%
   * - a1
     - SLVT in synthesis and in placement repair, repair at high effort, the reset's nets
       to the ports on M6 and M7, Vt recovery that keeps the total negative slack
     - -29.0 / -69.2
     - -10.9 / -247.6
     - -6.1 / -13.6
     - 56.8%
   * - a2
     - a1 and the port buffers of the five reset outputs taken off
     - -18.0 / -63.5
     - -27.1 / -67.2
     - -13.4 / -34.1
     - 57.2%
   * - a3
     - a2, M7 straps every 2.4 um, 8 ps of hold padding, long late nets widened
     - -29.0 / -77.8
     - -23.7 / -59.4
     - -17.3 / -56.5
     - 57.1%
   * - a4
     - a3 and the reset's nets three tracks wide
     - -21.3 / -90.1
     - -18.0 / -47.0
     - stopped in Vt recovery
     - 
   * - a5
     - a4 and the reset's gates held on their ports
     - -23.4 / -47.0
     - stopped
     - 
     - 
   * - a6
     - a4 with every port buffer kept, and the hold padding of the stream data on the data
       nets instead of the skid registers' D pins
     - -31.4 / -91.3
     - -16.7 / -35.0
     - -10.7 / -28.2
     - 57.3%

The pairs are WNS / TNS in ps.

SLVT in synthesis
-----------------

Synthesis at 833 ps with RVT and LVT grew the logic by 12% (5,609 um2 against 4,993 um2 at
1 GHz). With SLVT added, the same netlist needs 9,328 um2 of standard cells against 9,674 um2,
with 13.0% of its cells in SLVT; higher synthesis effort gave the same netlist. This is what took
utilization from 57.9% to about 57%.

Reset paths
-----------

With SLVT and high effort everything but the reset paths closed at global route. The flow reads
these paths against a reference register whose late and early clock arrivals differ by 34 ps at
SS and 23 ps at FF. ``wb_ready`` is 12 um from ``rst_n``, so its path is the input buffer, the
reset's AND gate and the output buffer, and in the flow's reading it has 69 ps at SS and must
take at least 33 ps at FF. a4's routed layout read -10.8 ps of setup at SS and +6.7 ps of hold at
FF on it, so the flow could not meet both. Taking the port buffers off (a2, a5) shortened the
path, but sign-off requires a buffer on every port that switches, and without the buffer the
output missed hold. a5 was stopped and its change dropped.

The sign-off reads these paths differently. ``signoff run --only slack`` on a3's final layout
gave ``rst_n`` to ``wb_ready`` +16.5 ps of setup at SS and +34.6 ps of output hold at FF, and
every reset path passed. Its one miss was ``wb_valid`` to the writeback skid registers::

    fail setup/func/SS: -0.002 ns, wb_valid to u_wb_skid.main_data_q[41]$_DFFE_PP_/D;
         2 of 24116 endpoints miss, by 0.003084 ns in all
    figures: period_ns=0.833 setup_slack_ns=-0.002 hold_slack_ns=0.009772

Writeback valid
---------------

That path is the one that the review's finding H2 names: ``wb_valid`` selects the mux in front of
each of the 128 skid registers, and hold repair had padded the D pin behind that mux with three
BUFx2 (88 ps at SS), which the data's hold needs and the valid's setup pays for::

    wb_valid (in)                                    760.5
    input8576/Y (BUFx3_ASAP7_75t_SL)                 784.4
    remap10023/Y, _105161_/Y (NAND2x1, NAND2x1)      823.8
    _112884_/Y (AO32x1_ASAP7_75t_R)                  930.8
    hold32882/Y, hold32883/Y, hold35618/Y (BUFx2)   1018.5

In a6 the hold padding goes on each data bit's own net ahead of the mux, before repair behind the
tree (532 BUFx2 on the 192 data inputs of the source, inter and writeback streams), so the
valid's path carries none.

Supply drop
-----------

With M7 straps every 2.4 um for each net instead of 3.6 um, ``signoff run --only ir`` on a3's
layout read 2.43% (17.0 mV) on ``VDD`` at the same pixel RAM and the same chip-grid offset where
run 12 read 3.20%, and 0.97% on ``VSS``.

What failed
-----------

The flow's own timing never closed the reset paths at 833 ps, in any attempt, and it reads them
about 34 ps worse than the sign-off, about what the 5% derates take between the late and the
early clock of the budgets' reference register. Vt recovery ran up to 18,600 timing updates where ends
already missed. a4 and a5 were stopped before their final reports.
