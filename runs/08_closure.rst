Run 08: supply feed at any offset, spare cells, timed scan enable
=================================================================

This run took the signed-off layout of run 07 through the changes that a chip team
needs before integration, on the frozen RTL, and judged each at the stage it touches.
The final layout is that of commit ``51b3f4e`` (``make views THREADS=4``, then
``make ir-offsets``), and the sign-off's layout and timing groups were run on it with
``--only``. Run 09 rebuilds the same layout from a clean checkout and signs it off.

Supply feed
-----------

The block's supply pins are its M7 straps, and the chip's M8 stripes, one ``VDD`` and
one ``VSS`` every 40 um, land on them wherever the chip puts them. The run-07 figure of
2.72% held for one alignment only. ``scripts/ir_offsets.py`` writes a copy of the
sign-off configuration for each offset of the rows and runs the sign-off's ``ir`` check
on each. On the run-07 grid the drop passed 3% as soon as the top ``VDD`` or ``VSS`` row
moved below y = 140 um:

.. list-table::
   :header-rows: 1

   * - Grid
     - Offsets (um)
     - Worst ``VDD``
     - Worst ``VSS``
   * - run 07: M7 every 10.8 um
     - 0, 10, 20, 30
     - 4.81% at 30
     - 4.47% at 10
   * - M7 every 3.6 um
     - 5, 15, 25, 35
     - 3.34% at 25
     - 2.98% at 5
   * - M7 every 3.6 um, pixel RAMs with M5 every 1.08 um
     - 5, 25
     - 2.82% at 25
     - 2.52% at 5

The worst point is always a pixel RAM in the north-west corner, the part of the die
farthest above the top row. M7 is the only layer that carries current north and south
from the rows, and its width table stops at 0.544 um, so the straps went from 10.8 to
3.6 um apart. That left about 15 mV that did not scale with the strap count. The drop
map showed it inside the pixel RAMs: the sign-off joins each 128x64 RAM to the grid
through its own M4 supply bars, and the core grid's M5 straps crossed those bars only
every 5.4 um (84 vias on ``VDD``). A macro grid of their own with M5 every 1.08 um gives
420 vias, and took the worst offset from 3.34% to 2.82%.

On the final layout (``make ir-offsets IR_OFFSETS=0,4,8,16,24,32 IR_JOBS=6``, 28
minutes):

::

    offset_um  VDD_pct  VSS_pct  check  worst VDD point
          0.0     1.11     0.78  pass   u_src_buf.u_ram0.u_macro (10.52, 152.784)
          4.0     1.22     2.58  pass   u_inter_buf.u_ram0.u_macro (10.52, 127.152)
          8.0     1.22     2.28  pass   u_inter_buf.u_ram0.u_macro (10.52, 127.152)
         16.0     0.81     1.58  pass   u_inter_buf.u_ram0.u_macro (10.52, 127.152)
         24.0     2.87     1.12  pass   u_src_buf.u_ram0.u_macro (10.52, 152.784)
         32.0     2.11     1.20  pass   u_src_buf.u_ram0.u_macro (10.52, 152.784)
    ir_offsets: worst drop 2.87% at offset 24 um

Offsets 4 and 24 put the top ``VSS`` and ``VDD`` row at y = 124 um, just below where the
next row would land on the straps' ends, which is the farthest the north edge can be
from a row. The sign-off configuration now feeds the grid at 24 um. The margin to 3% is
0.13 points. The denser M7 cost no routing: the sign-off's routing check found 0 violations.

Spare cells
-----------

Stage ``3_5_spares`` puts 62 clusters of 17 RVT cells (1,054 cells, 1.5% of the placed
cells) on a 12 by 8 grid clear of the RAMs and their channels. The mix follows the
synthesized netlist, which is mostly inverters, AND-OR gates, full adders with their
XORs and one flop in six: three INVx1, BUFx2, two NAND2x1, two NOR2x1, AOI21x1, OAI21x1,
AOI22x1, OAI22x1, AO22x1 (the kit has no 2:1 mux), XOR2x2, XNOR2x2 and a DFFHQNx1, with a
TIELOx1 that drives every input, the flop's clock included. The gates are dont_touch and
the flops are not, because a dont_touch flop stops the tree builder once an ECO puts it
on the clock. The clock tree still has 11,485 sinks, and no later stage resizes, swaps
or disconnects a spare. The structure, constrained, equivalence and ``rtl`` checks passed
on a trial layout with the spares and needed no allowance. The placed-cell figure of the
sign-off counts them (71,510 with 1,054 spares); the Vt mix counts them apart.

Scan enable
-----------

``scan_en`` is now free in ``shift`` with the tester's 2 ns either side of the edge.
The sign-off's ``slack`` group passes with it, and its timed endpoints rose from 48,386 to
59,887. The sign-off reports only the worst paths of each mode, so the enable's own
figures come from the flow's final shift report (``6_report_scan_enable.txt``, the
flow's extraction):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup slack (ps)
     - Hold slack (ps)
     - Insertion, port to SE pin (ps)
   * - SS
     - +7,421.2
     - +116.2
     - 172.1 to 429.0
   * - TT
     - +7,578.6
     - +82.5
     - 125.2 to 309.0
   * - FF
     - +7,668.7
     - +62.2
     - 104.7 to 242.7

Timing
------

Sign-off's ``slack`` group on this layout (``--only`` with routing, drc, lvs, grid and the
timing checks, all passed):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 08
   * - Setup, ``func``, SS
     - +21.9 ps
     - +19.5 ps
   * - Hold, ``func``, FF
     - +7.0 ps
     - +9.2 ps
   * - Setup, ``shift``, SS
     - +5,659.7 ps
     - +5,654.7 ps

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

The setup margin at SS lost 2.4 ps on the ``wb_valid`` input, which has 500 ps of the
period outside the block. Inside, the valid's load select reaches the skid's 64 data bits
through one BUFx5 (86 ps at a fan-out of 64), and two hold buffers on the D pin, which the
fast ``wb_data`` path asks for, add 60 ps. The next step would be to split that buffer
by ECO, so that each half drives 32 bits. Hold at FF gained 2.2 ps; its worst path is
still a scan connection inside one lane (QN to SI of the next flop).

Not checked
-----------

The sign-off's gate-level, power, ``rtl`` and DRC checks of this layout were left to run
09. The scan enable figures are the flow's, not the sign-off's.
