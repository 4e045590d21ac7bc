Currant-MSU integration notes
=============================

Currant-MSU is delivered as a hard macro for the encoder core, with its GDS,
LEF, Liberty views, netlist, SPEF and SDC. This page tells you how to connect
and constrain it. The ports and packets are specified in the Currant-MSU
interface document.

Placement in the core
---------------------

The command, source and inter-prediction ports are on the west edge, beside
the motion-compensation unit. The writeback port is on the south edge, toward
the reconstruction loop, with ``clk`` and ``rst_n`` near the middle of that
edge. The result port and ``scan_out`` are on the east edge, toward mode
decision. ``scan_en`` and ``scan_in`` are on the west edge.

The block routes its signals on M2 to M7. M8 and M9 are left to the chip's
power grid, which lands on the block's M7 supply straps (``VDD`` and ``VSS``).
The M7 straps run north to south, 10.8 um apart for each net. The static drop
of 2.72% on ``VDD`` (limit 3%) was computed with the chip's M8 crossing them
every 40 um, a ``VDD`` stripe at y = 20, 60, 100 and 140 um and a ``VSS``
stripe 20 um above each. The worst point is at the north-west pixel RAMs, above
the last ``VDD`` row, so a grid that feeds the block less often, or leaves the
north edge further from a ``VDD`` stripe, needs the drop computed again.

Clock and reset
---------------

``clk`` is the only clock, at 1.0 GHz in function mode and 100 MHz in scan
shift. There is no asynchronous input. ``rst_n`` must be synchronous to
``clk``, and the block's budget assumes that it arrives 200 ps after the clock
edge at the pin. While ``rst_n`` is low, and in the first cycle after it
rises, every ready output and ``res_valid`` are low.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Input and output delay outside the block
   * - ``cmd_*``
     - west
     - 400 ps
   * - ``src_*``, ``inter_*``
     - west
     - 450 ps
   * - ``wb_*``
     - south
     - 500 ps
   * - ``res_*``
     - east
     - 400 ps
   * - ``rst_n``
     - south
     - 200 ps
   * - ``scan_in``, ``scan_out``
     - west, east
     - 500 ps in function mode, 2 ns in shift

Every port is driven and loaded as a BUFx4 cell with 10 fF. Delays count from
the mean clock arrival at the block's registers, so the chip's clock tree must
deliver ``clk`` to the pin with the latency that the block's Liberty view
states.

Scan
----

The block has full scan in eight chains from ``scan_in[7:0]`` to
``scan_out[7:0]``, with the clock gates' test enables on ``scan_en``. The
chains are built from SDFH flops, which have only an inverted output, so
each stage of a chain inverts what it passes on. A chain of an odd length
therefore delivers the complement of the data that went in. Hold ``scan_en``
low in function mode.

Modes and constraints
---------------------

``constraints/func.sdc`` and ``constraints/shift.sdc`` constrain the two modes
in ps and fF. The SDCs source the sign-off helper that places the port budgets
at the mean clock arrival, so that they stay right after the clock tree is
built.
