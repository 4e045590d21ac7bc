Currant-MSU integration notes
=============================

Currant-MSU is delivered as a hard macro for the encoder core, one instance in each of
the chip's two encoder cores. This page tells you what is delivered, how to place, feed,
clock and constrain the block, and how to hook up reset and scan. The ports and packets
are specified in the Currant-MSU interface document. Figures name the run in ``runs/``
that gave them. The block is the layout that ``make gds`` builds from the design's RTL
(run 22); it takes the place of release 1.0's layout in the chip, and `Layouts of releases
1.0 to 1.3`_ lists what differs for those.

Deliverables
------------

Every view is made from the final layout by ``make views``, one session for each corner
where the view depends on the corner. The small views are committed in ``views/`` and
the sign-off's ``rebuilt`` check compares them with the ones it builds. The large ones
are rebuilt by make, and the release record gives their sha256.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
   * - GDS
     - ``build/flow/6_final.gds``
     - ``make gds``, the routed layout merged with the kit's cell layouts. The RAMs
       are empty cells, because the kit has no layout for them.
   * - DEF
     - ``build/flow/6_final.def``
     - ``make final``
   * - Abstract
     - ``views/currant_msu.lef``
     - ``flow/views_abstract.tcl``: size, signal pins on their edges and layers,
       ``VDD`` and ``VSS`` on the M7 straps, obstructions on M1 to M7 over all metal
   * - Timing models, ``func``
     - ``views/currant_msu_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``flow/views.tcl`` in a session of its own corner, from the function-mode SDC
       without a driving cell on ``clk``, then ``scripts/views_finish.py``
   * - Netlist
     - ``build/flow/views/currant_msu.v``
     - the final netlist without taps, fill and decap cells
   * - Parasitics
     - ``build/flow/views/currant_msu_slow.spef``, ``_fast.spef``
     - one extraction each; the kit has one set of RC rules, so the two are the same
       but for the order of a few hundred lines
   * - Constraints
     - ``views/currant_msu_func.sdc``, ``views/currant_msu_shift.sdc``
     - ``flow/views_sdc.tcl``: the block's SDCs with every port budget written out
       against a named register clock pin
   * - Scan description
     - ``views/currant_msu_scan.json``
     - ``scripts/scan_description.py``: each chain's ports, length, flop order and
       parity
   * - Port timing of the block
     - ``views/currant_msu_func_*_ports.tsv``
     - ``flow/views_ports.tcl``: each port's setup, hold and output figures as the
       block's own timing reads them, the reference for the hand-off test

The small views of the layouts of releases 1.0 to 1.3 stay in ``views/release_1_0``,
``views/rev1``, ``views/fast`` and ``views/fast_recovery``; a checkout of commit ``5907234``
rebuilds their large views.

``make handoff-test`` reads the abstract and the timing models into OpenROAD as a chip
would, builds a top with two blocks and a register on every port, and times it at SS,
TT and FF. It checks that every port group leaves the chip its budget and that the
models' latency and port arcs agree with the block's own timing.

Placement in the core
---------------------

The block is 248.670 um wide and 165.780 um high. The command, source and
inter-prediction ports are on the west edge, on M4, beside the motion-compensation unit.
The writeback port is on the south edge, on M5, toward the reconstruction loop, with
``clk`` and ``rst_n`` near the middle of that edge. The result port and ``scan_out``
are on the east edge, on M4, toward mode decision. ``scan_en`` and ``scan_in`` are on
the west edge.

Place each instance in ``R0`` or ``MY``. ``MY`` mirrors the block about its vertical
axis, so the west ports face east; use it for the second core when its
motion-compensation unit is on the other side. The rows, the supply straps and the feed
analysis below hold for both. Other orientations move the writeback port off the south
edge and were not analysed. The block routes its signals on M2 to M7 only, so the chip
may route over it on M8 and M9.

Power
-----

The block's supply pins are its M7 straps, 0.544 um wide and 3.6 um apart for each net
(68 of ``VDD`` and 68 of ``VSS``), running the full height of the core. The chip's grid
must land on them from M8 with one ``VDD`` and one ``VSS`` stripe every 40 um, 20 um
apart, crossing every strap. Any offset of those stripes is allowed: the static drop was
computed with the rows shifted across their pitch, at nine offsets, and the worst was 2.87%
(20.1 mV) on ``VDD`` (rows at 4, 44, 84 and 124 um above the block's bottom edge) and 2.58% on
``VSS``, both at a pixel RAM in the north-west corner (run 22). The sign-off uses the worst
offset. A chip
grid with a wider pitch than 40 um needs the drop computed again with
``make ir-offsets``.

The drop analysis adds these macro powers to the standard cells' power on the workload:

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances
     - Power each
   * - ``fakeram7_256x256`` (wedge masks)
     - 3
     - 6.0 mW
   * - ``fakeram_256x128`` (above line)
     - 1
     - 4.0 mW
   * - ``fakeram7_128x64`` (source and inter pixels)
     - 4
     - 2.0 mW

Power at TT (0.7 V, 25 C), with the activity of the bench's ``workload`` run on the final
netlist (run 22):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Total on the workload
     - 77.12 mW
   * - Of which the RAMs, at the powers above
     - 52.61 mW
   * - Of which the clock network
     - 4.47 mW
   * - Leakage
     - 1.05 mW, of which 21.5 uW in standard cells
   * - Standard cells, idle against workload (``make idle-power``)
     - 1.931 mW against 32.724 mW (5.9%)

In the idle measurement every port is held for 2,000 cycles after the last result, and the
clock gates stop every event-loaded register group, so the idle figure is mostly the free
clock tree and the registers that stay on it.

Clock and reset
---------------

``clk`` is the only clock, at 1.0 GHz in function mode and 100 MHz in scan shift. There
is no asynchronous input. ``rst_n`` must be synchronous to ``clk``, and the block's
budget assumes that it arrives 200 ps after the clock edge at the pin. While ``rst_n`` is
low, and in the first two cycles with it high, every ready output and ``res_valid`` are low.

The block's clock tree reaches its registers 225.5 ps after the pin at SS (166.6 ps at TT,
134.5 ps at FF, mean register arrival), with 26.7 ps of skew between registers and 15.8 ps
between the registers on port paths (run 22). The RAMs hang on the tree's leaf nets and are
clocked ahead of the registers on purpose. The tree's root buffer stands within 45 um of the
clock pin, so your tree's last stage sees that wire. The timing models state the mean arrival
from the clock pin at zero input slew (200 ps at SS, 151 ps at TT, 124 ps at FF), rising with
the slew at the pin, and agree with the block's own timing within 3.7 ps at the slew that its
sign-off saw. Balance the chip's tree to the models' latency at the slew that your tree
delivers; a tree balanced to release 1.0 needs no change (`In place of release 1.0`_). The
block leaves +8.8 ps of hold at FF and +21.6 ps of setup at SS on its own (run 22); flat timing
at the chip typically costs a block 4 to 6 ps of hold, so check hold on the flat netlist if
your tree is balanced only coarsely.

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
   * - ``scan_en``
     - west
     - held low in function mode, 2 ns in shift

Every port is driven and loaded as a BUFx4 cell with 10 fF. Delays count from the mean
clock arrival at the block's registers. In the timing models both clock tree paths state
that mean arrival, so a top that times the block on its models with an ideal clock at the
pin reads the budgets as the block's sign-off does. The setup and hold arcs of the models
already hold the block's 5% on-chip variation. The clock-to-output arcs and the arcs from
``rst_n`` to the readies do not, so give the instance the block's derates
(``set_timing_derate -early 0.95`` and ``-late 1.05`` on cell delays) when you time the
chip on the models.

Scan
----

The block has full scan in eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, with
the clock gates' test enables on ``scan_en``. The chains are built from SDFH flops, which
pass on the complement of what they hold, so a chain of an odd length delivers the
complement of the data that went in.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Data at ``scan_out``
   * - 0 to 6
     - 1,468
     - as shifted in
   * - 7
     - 1,467
     - inverted

``views/currant_msu_scan.json`` gives the order of the flops in each chain. Hold
``scan_en`` low in function mode. In shift it is timed as a data input against the shift
clock, with 2 ns outside the block either side of the edge, so raise it before the first
shift edge and drop it before the capture edge within that budget. On release 1.0's layout
its tree reached every SE pin 172 to 429 ps after the port at SS (105 to 243 ps at FF), with
+7,421 ps of setup and +62 ps of hold slack at the worst corners (run 08, the flow's final
shift report); on this layout the sign-off meets ``shift`` with +5,673.5 ps of setup at SS
and +8.8 ps of hold at FF over all its paths (run 22).

Spare cells
-----------

For a metal-only change the block carries 62 clusters of spare cells, 1,054 cells in
all, on a 12 by 8 grid clear of the RAMs. Each cluster holds three INVx1, a BUFx2, two
NAND2x1, two NOR2x1, AOI21x1, OAI21x1, AOI22x1, OAI22x1, AO22x1 (use it with an inverter
as a 2:1 mux), XOR2x2, XNOR2x2 and a DFFHQNx1, all RVT. Every input, the flop's clock
included, is tied low through the cluster's TIELOx1 on the net ``spare_cCC_rRR_low``, and
every output is open. The instances are named ``spare_cCC_rRR_CELL_N`` after their
column and row on the grid. The layout picture in the README marks them. A spare flop
that is put to use is on no scan chain.

In place of release 1.0
-----------------------

The block has release 1.0's outline, ports, signal pin positions and pin order, so it takes
release 1.0's place in the chip's floorplan and routing. What changes for the chip against
release 1.0 (run 22):

- The behaviour at the ports. The neighbor loop stays within 8 cycles in every case of the
  interface, and a waiting block starts however far the record runs on, also while its
  command waits in the input stage of ``cmd``. Blocks can start a few cycles earlier, so a
  stream's cycles differ from release 1.0's, and every result record carries 1 in the
  revision field (release 1.0: 0).
- The timing models. Use ``views``; release 1.0's are in ``views/release_1_0``. Every item of
  the hand-off test passes, alone and in a top balanced to release 1.0, where the mean
  register arrival is within -4.9, -3.2 and -2.3 ps of release 1.0's at SS, TT and FF, so a
  tree balanced to release 1.0 needs no change.
- Power. 77.12 mW at TT on the workload (release 1.0: 77.91 mW), 1.05 mW of it leakage, and
  idle power 5.9% of the workload's. The neighbor unit's 256 added above flops sit behind its
  clock gate; its three record flags run on the free clock.
- Scan. The chains hold 1,467 to 1,468 flops (release 1.0: 1,435 to 1,436).

What does not change: the outline, the signal pins and their order, the M7 supply straps every
3.6 um, the feed from the chip's M8 rows, the clock period, the port budgets, the SDCs' modes
and the scan chains' count.

Layouts of releases 1.0 to 1.3
------------------------------

Release 1.0, revision 1 (release 1.1), the fast grade (release 1.2) and the recovered fast
grade (release 1.3) carry the release RTL, with the neighbor loop and record faults that the
release notes list among release 1.0's known limits. Their views stay in ``views/release_1_0``,
``views/rev1``, ``views/fast`` and ``views/fast_recovery``, and a checkout of commit
``5907234`` rebuilds their layouts. The sections below give how each differs from release 1.0
at the chip.

Revision 1
~~~~~~~~~~

Revision 1 differs from release 1.0 in one field at the ports: bits 27:24 of a result
record's first beat carry the unit's revision, 1 here and 0 in release 1.0. Every other bit,
every handshake and every cycle are the same. Your mode-decision unit and firmware can read
the field to tell the two apart.

The change is metal-only. Revision 1 has release 1.0's cells in release 1.0's places, its
pins, outline, clock tree and scan chains, and its M5, M6 and M7 wires and V4 to V6 vias. Only
M1 to M4 and the vias V1 to V3 differ, on nine nets around three spare cells in the south-east
of the block, so a mask set for revision 1 reuses every base-layer mask and the masks from V4
up. Release 1.0's and revision 1's views differ as follows:

- The abstract has the same size and the same 351 pins on the same layers. Its M3 and M4
  obstructions differ where the ECO's wires run, and its M5 to M7 obstructions are the same.
- The port timing differs where the ECO's nets run beside the result port's logic. At SS
  ``res_ready`` needs 7.1 ps more setup, ``rst_n`` 3.5 ps more, and ``res_data[5]`` leaves
  6.3 ps later (5.0, 5.0 and 3.9 ps at TT, 3.8, 3.8 and 2.6 ps at FF). Every other port
  moves by at most 0.93 ps. The timing models follow, every budget still holds, and the
  hand-off test passes on both revisions' views.
- The SDCs and the scan description are the same.

The ECO used three spare cells, a BUFx2 and a NAND2x1 of cluster ``spare_c10_r03`` and a
NAND2x1 of ``spare_c11_r02``. The other 1,051 spare cells stay as delivered, tied low, and
every cluster still has its DFFHQNx1.

Fast grade
~~~~~~~~~~

The fast grade is revision 1 laid out again to run at 833 ps (1.2 GHz). It has release 1.0's
outline, ports, signal pin positions and pin order, so it takes release 1.0's place in the
chip's floorplan and routing. Its views are in ``views/fast``, with the netlist and SPEF in
``build/fast/views``. It is released in release 1.2 (run 16), and these are the differences
that you see.

- The clock. Run the block's ``clk`` at up to 1.2 GHz. The port budgets stay as they are in
  picoseconds, so each is a larger share of the period: 303 ps are left inside the block for the
  writeback inputs, and 103 ps for the reset's path to ``wb_ready``.
- The clock tree. The grade's mean register arrival is within 10 ps of release 1.0's at SS, TT
  and FF at the clock slew that the block's sign-off saw at its pin (-6.2, -1.4 and +2.3 ps),
  and at zero input slew (-2.4, +1.3 and +4.0 ps), so a tree balanced to release 1.0 needs no
  change. The tree's root buffer stands about 60 um from the clock pin, so your tree's last
  stage sees that wire; the models' clock latency agrees with the block's own timing within
  4.9 ps with it.
- The timing models. Use ``views/fast`` at 833 ps. Their setup, hold and clock-to-output arcs
  differ from release 1.0's. Every port buffer is a BUFx2 or BUFx3, and every item of the
  hand-off test agrees with the block's own timing within 5 ps (run 15).
- The supply pins. The M7 straps stand every 2.4 um for each net instead of 3.6 um, 103
  straps of ``VDD`` and 103 of ``VSS``, each 0.544 um wide over the full height of the core. The
  chip's M8 rows land on them as before. The abstract's size and its 349 signal pins are
  release 1.0's; its supply pins and obstructions differ, so the whole LEF differs.
- Power. The standard cells switch a fifth more often, and the grade keeps 8% of its cells in
  SLVT and 22% in LVT, so it draws more current and leaks more than release 1.0 (run 15
  gives the figures). The grid that the chip's M8 must feed is the same 40 um pitch.
- The ports, packets, reset behaviour and revision field are revision 1's.

Recovered fast grade
~~~~~~~~~~~~~~~~~~~~

The recovered grade is the fast grade with the threshold voltage of standard cells swapped back
where timing allows (run 18). It is part of release 1.3, signed off with the other three
layouts in run 19. Its views are in ``views/fast_recovery``, with the netlist and SPEF in
``build/fast_recovery/views``.

What changes for the chip against the fast grade:

- The timing models. Use ``views/fast_recovery`` at 833 ps. Their arcs differ from the grade's
  because the port buffers moved to higher Vt (of the 232 input buffers 226 are RVT, 5 LVT, 1
  SLVT; of the 77 output buffers 72 RVT, 1 LVT, 4 SLVT; the grade's were all SLVT), and so did
  the stream data's hold pads. Every item of the hand-off test passes, alone and in a top
  balanced to release 1.0, where every port path keeps at least +12.8 ps at SS.
- Leakage and power. The standard cells leak 27.83 uW at TT instead of 78.36 uW; the workload
  draws 88.27 mW at TT (the grade 88.58 mW), and idle power is 6.9% of it.
- The masks. Only the Vt implant layers differ from the grade's GDS (97/0 and 98/0); every
  other layer, metal and via is the grade's.

What does not change: the outline, the ports, the signal pins, their order and the abstract's
metal obstructions (the LEF differs only in its implant obstructions); the supply pins; the
clock tree, whose mean register arrival stays within -6.2, -1.4 and +2.3 ps of release 1.0's at
SS, TT and FF; the SDCs and the scan description, which are the grade's byte for byte.

Modes and constraints
---------------------

``constraints/func.sdc`` and ``constraints/shift.sdc`` constrain the two modes in ps and
fF. They source the sign-off helper that places the port budgets at the mean clock
arrival, so that they stay right after the clock tree is built. The delivered SDCs in
``views/`` are the same constraints with the budgets written out against the register
clock pin that stands at the mean arrival, and read in any timer.
