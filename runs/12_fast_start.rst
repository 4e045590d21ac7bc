Run 12: fast grade, the starting run at 833 ps
=============================================

This run measured where the fast grade starts. It ran the flow as release 1.0 has it, on
revision 1's sources, with only what the grade cannot do without: the function constraints at
833 ps (``constraints/fast/``), release 1.0's outline of 598 rows and every pin placed from
release 1.0's final DEF. Synthesis mapped to RVT and LVT, SLVT stayed out of placement repair,
and the grid was release 1.0's. The folder was ``build/fast``; ``make fast`` ran it.

Synthesis at 833 ps gave 9,674 um2 of standard cells against 9,005 um2 at 1 GHz (+7.4%), all
of it logic: 43,155 cells of logic against 37,587. The flow closed every internal path by
global route. What it could not close were the five port-to-port paths from ``rst_n``
through the one gate that forces each ready and ``res_valid`` low in reset.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - TNS (ps)
     - Hold WNS at FF (ps)
     - Utilization
   * - detailed placement (ideal clocks)
     - -55.9
     - -1,969.9
     - +3.2
     - 
   * - repair behind the tree
     - -70.6
     - -7,353.6
     - +3.0
     - 57.6%
   * - global route, after repair
     - -41.2
     - -122.5
     - +5.4
     - 57.9%
   * - routed ECO
     - -27.2
     - -69.7
     - +6.2
     - 57.9%
   * - final, after Vt recovery
     - -27.3
     - -25,943.8
     - +6.2
     - 57.9%

The flow's figures are in ``func`` with ``scan_en`` free, and the last row is the final
report's. ``make path-groups`` at global route, in ``func``, found five failing endpoints::

    start            end               count   worst       tns depth
    rst_n            src_ready             1   -42.4     -42.4     9
    rst_n            inter_ready           1   -37.5     -37.5     8
    rst_n            wb_ready              1   -24.3     -24.3     5
    rst_n            res_valid             1   -15.6     -15.6    10
    rst_n            cmd_ready             1    -5.9      -5.9     8

Reset paths to the ports
------------------------

The budget of each of these paths is what the reset's 200 ps and the output's budget leave of
833 ps less 30 ps of uncertainty: 103 ps to ``wb_ready``, 153 ps to ``src_ready`` and
``inter_ready``, 203 ps to ``cmd_ready`` and ``res_valid``. Both budgets count from the mean
register clock, which the launch reads late and the capture early, so the 5% derates on the
250 ps clock path take another 34 to 38 ps. ``rst_n`` enters at the middle of the south edge
(127.3, 0.0 um), and ``src_ready`` leaves the west edge at (0.0, 106.2 um), 233 um away.
At global route its path was::

    rst_n (in)                                475.2
    input7435/Y (BUFx12f_ASAP7_75t_SL)        496.7
    five inverters, INVx8 and INVx5           584.7
    _075375_/Y (NOR2x2_ASAP7_75t_SL)          600.1
    output7650/Y (BUFx6f_ASAP7_75t_SL)        625.2
    src_ready (out)                           627.2   required 584.8, slack -42.4

``wb_ready`` is 12 um from ``rst_n``; its path is the input buffer, an inverter, a NOR2 and
the output buffer (84 ps), where 65 ps are left.

Vt recovery
-----------

With the worst slack at -27 ps from the reset paths, the recovery's floor at SS fell to
-27 ps, so its swaps brought 1,518 endpoints of the predictor, the lanes, the neighbor unit
and the rank down to the worst slack. The recovery now also keeps the total negative slack
at each corner (``flow/vt_recovery.tcl``), which changes nothing where every end meets.

.. list-table::
   :header-rows: 1

   * - Netlist
     - RVT
     - LVT
     - SLVT
   * - repair behind the tree
     - 77.1%
     - 19.0%
     - 3.9%
   * - detailed route
     - 71.0%
     - 22.1%
     - 6.9%
   * - final
     - 92.3%
     - 5.4%
     - 2.4%

Leakage of the standard cells at TT was 71.56 uW before the recovery and 29.52 uW after.

Supply drop
-----------

``signoff run signoff/currant_msu_fast.toml --only ir`` on this layout, with the chip's M8
rows at the worst offset of release 1.0 (24 um), read 3.20% (22.4 mV) on ``VDD`` at
``u_src_buf.u_ram0`` in the north-west corner, over the 3% limit (release 1.0: 2.87%).
Standard cells in the channel beside the pixel RAMs read 10 to 20 mV, and cells below the top
feed row at y = 124 um under 5 mV, so most of the drop lies along the M7 straps that carry the
current of the four pixel RAMs and their neighbors up from that row.

Clock tree
----------

The tree builder put the mean register clock at 254.2 ps at SS on placement estimates,
against 254.7 ps for release 1.0.

What failed
-----------

The five reset paths, the supply drop, and the Vt recovery that spread the reset paths'
slack over the core. The utilization of 57.9% left no room under the floorplan check's 58%.
Timing at sign-off and the project's checks were not run on this layout.
