Currant-MSU plan
================

Currant-MSU searches the AV1 interintra modes of one luma inter candidate at a
time. For each 8x8, 16x16 or 32x32 candidate it builds the DC, V, H and SMOOTH
intra predictors from reconstructed neighbors, blends each with the
candidate's 8-bit inter prediction, and ranks the blends by 4x4 Hadamard SATD
plus lambda-weighted rate. A smooth pass scores the four modes at once, and
four wedge passes then score the 16 wedges with the best mode, four at a time.
Each of the SoC's two encoder cores carries one unit. The unit is hardened flat
on ASAP7 at 1.0 GHz with eight SRAM macros, and the ports, packets and rules
that you see from outside are in the Currant-MSU interface document.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - clock
     - ``clk`` at 1.0 GHz, setup at SS 0.63 V 100 C, hold at SS and FF
   * - uncertainty
     - 30 ps setup, 10 ps hold, with 5% on-chip variation
   * - modes
     - ``func`` and ``shift`` (scan shift at 100 MHz), full scan in 8 chains
   * - port budgets
     - cmd 400 ps, src and inter 450 ps, wb 500 ps, res 400 ps, both directions
   * - throughput at 8 lanes
     - 32x32 at most 700 cycles, 16x16 at most 200 cycles, sustained
   * - neighbor loop
     - at most 8 cycles from the last writeback beat to the first blended pixel
   * - Vt mix
     - SLVT at most 28% of instances at every stage, RVT at least 35% after closure
   * - idle power
     - at most 15% of full-load standard-cell power, TT, workload activity
   * - outline
     - rectangle 1.5:1, wider than tall, 54% utilization
   * - static IR drop
     - 3% per rail
   * - cells
     - about 50,000 placed instances planned

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_decoder``
     - ``msu_decoder``
     - parses command packets, binds lambda and rates to each block, writes mask words
   * - ``u_sequencer``
     - ``msu_sequencer``
     - starts a block when it is ready and walks its five passes tile by tile
   * - ``u_src_buf``, ``u_inter_buf``
     - ``msu_pixel_buffer``
     - a ping-pong pair of 128x64 RAMs each, filled in raster order, read in tile order
   * - ``u_neighbor``
     - ``msu_neighbor``
     - writeback decoder, above-line RAM, left column, neighbor registers, DC sum
   * - ``u_predictor``
     - ``msu_predictor``
     - DC, V, H and SMOOTH for eight pixels a cycle, and the smooth-pass weights
   * - ``u_masks``
     - ``msu_masks``
     - three 256x256 mask RAMs and their two read registers
   * - ``u_lane0`` to ``u_lane3``
     - ``msu_lane``
     - blend, residual, Hadamard and SATD accumulator for one candidate
   * - ``u_rank``
     - ``msu_rank``
     - cost, minimum with ties to the lower index, result queue

Every input port lands in a two-entry skid buffer next to its pin, and every
ready output comes from a flop of that buffer. The only combinational paths
from port to port are from ``rst_n`` to the readies and ``res_valid``, which
are forced low while ``rst_n`` or its registered copy is low.

Pipeline and throughput
-----------------------

The lanes walk a block in tiles of eight columns by four rows, one row a cycle,
so that each 4x4 Hadamard closes inside one tile. At ``LANES`` = 8 a pass takes
128 cycles on a 32x32 block, 32 on a 16x16 and 8 on an 8x8, so the five passes
take 640, 160 and 40 cycles. That leaves 60 and 40 cycles of the sustained
limits for the ranking after the smooth pass and the switch between blocks.
Blocks are not overlapped, because the lanes and the left neighbor registers
hold one block, but the next block reads its above neighbors into registers of
its own slot while the previous block drains through the lanes. At ``LANES`` = 4 the passes would take twice as long and the limits
could not be met, so the unit is built with 8 lanes.

A 32x32 block that follows an 8x8 block waits for its buffer half to fill
(129 beats against the 8x8's few dozen cycles), so a mixed stream is slower
than the sustained figure. The testbench reports it separately.

Neighbor loop
-------------

A block that waits for a writeback reads every neighbor pixel that the
writeback does not cover, and sums them for DC, while it waits. Each of the two
block slots has its own above registers, and a block reads its above words from
the RAM as soon as every writeback before the awaited one is in, even while the
block ahead is still in the lanes. The RAM port serves a writeback's drain
first, then the prefetch of an 8x8 writeback's word, then the active block's
reads and last the next block's. A 32x32 block needs two reads, and when its
awaited 8x8 writeback comes right behind another 8x8 writeback, the drain and
the prefetch leave its second read for the cycle in which the awaited writeback
completes. The left neighbors come from
the left column store at the handover. The awaited writeback's beats are kept
in a staging register as they arrive, so that a block that becomes active in
the middle of its writeback still sees every beat. When the last beat is taken
its pixels are forwarded into the neighbor registers by position and added to
the DC sum. The planned cycles after that beat are: port register (1), neighbor registers (2), DC sum (3), DC rounding
and SMOOTH products (4), predictor register (5), lane input register (6) and
blended pixel register (7), and the late second read of a 32x32 block adds
one. An assertion in the RTL checks the bound of 8. Whether the record has
reached a block's awaited writeback is held from the edge at which ``cmd``
takes the block's command: a flag follows each of the two beats of the input
stage of ``cmd``, is set when the record reaches the beat's ``wait_seq``, and
goes into the block's slot with the command, so a record that runs far past it
cannot stall the block, even while the command waits there for a slot.

Clocks, reset and scan
----------------------

There is one clock and no asynchronous input. ``rst_n`` is registered once,
and the registered copy resets control state only. Datapath flops have no
reset.

Architectural clock gates close the lane slices, the predictor, the neighbor
reads, the mask reads, the rank unit and the configuration registers when they
have no work. Each gate is an ICG cell behind ``msu_clock_gate``, with its
test enable on ``scan_en``. The enable of each gate comes from a flop on the
free-running clock beside the gate, so that the unit can wake, and the
registered reset is ORed into the enable after that flop, so that a reset
clears the control state of a unit that is asleep. Registers that load only on
one event have a gate of their own, enabled by that event: the writeback
staging registers, left column store and merge half of the neighbor unit, the
rank unit's block registers and each pixel buffer's output register. Their
enables come straight from registers, because the load follows in the same
cycle. In idle only the port input stages, the sequencer, the decoder's state,
the control registers of the buffers and the neighbor unit, and the gate
enables are clocked, about 760 of the 11,484 flops.

Flops are mapped to DFFHQN cells and swapped to SDFH scan flops after the
floorplan (DFFHQx4 has no scan twin, and SDFH has only QN, so the chains
invert). The scan ports stand in the RTL with ``scan_out`` tied low. Eight
chains are balanced to within one flop and stitched by placement.

Vt plan
-------

Synthesis maps to RVT and LVT. SLVT is used only where repair needs it, at
most 28% of instances after every stage. After closure, a recovery step swaps
cells to RVT wherever every corner keeps its slack, until at least 35% of
instances are RVT.

Floorplan
---------

Data flows from west to east. The four pixel-buffer RAMs form a 2 x 2 group in
the north-west corner with their pins facing east. The three mask RAMs stand in
a row flush with the north edge, right of center, and the above-line RAM is
flush with the south edge, west of center, beside the writeback pins. The
packet decoder and the input skid buffers sit in the south-west near the west
pins, the lane array fills the band below the mask row, and the rank unit and
the result buffer sit at the east edge. All fakeram pins are on one edge on M4,
so macros are placed R0 or MY only, and no macro faces another macro's pins.

Every mask word feeds all 32 blend multipliers, and the mask RAMs cannot stand
beside all of them, so the mask path has a register at the RAM pins and a
second at the lane array. The macro clock pins are taken off the macro tree and
hung on the register tree's leaf nets, so that the macros' 50 ps hold is met with few
buffers. The tree's root buffer stands within 45 um of the clock pin, so that the
registers' clock insertion stays within 10 ps of release 1.0's.

The outline and the signal pins are release 1.0's, so that the block takes release
1.0's place in the chip: the floorplan keeps 598 rows and places each pin from
``flow/release_1_0_pins.def``. Release 1.0's floorplan sized that core from its
synthesized netlist: standard cells, taps and macros over the core area gave 54%,
as OpenROAD counts utilization, with each flop's growth to SDFH (0.073 um2) added,
because the scan swap follows the floorplan. The present netlist fills the same core
to 56.7% after routing (run 22). The macros total 11,230 um2 (three 33.25 x 84.0,
one 16.72 x 84.0 and four 16.72 x 21.6).

Power grid
----------

Signals route on M2 to M7, and M8 and M9 belong to the chip's grid. The block's
grid has M1 and M2 rails, M5 and M6 straps, and M7 straps that are its supply
pins, where the chip's M8 lands. Macros get M5 and M6 straps joined to their M4
supply pins. For IR analysis each 256x256 macro draws 6 mW, the 256x128 4 mW
and each 128x64 2 mW.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Figure
   * - stage logic at SS
     - 1,000 ps less 30 ps uncertainty, 5% derate, clock to output and setup;
       about 30 ps more on a stage that crosses units, where launch and capture
       clocks part above the unit gates
   * - port paths
     - a flop next to each pin, so 400 to 500 ps outside leaves over 400 ps inside
   * - registers on port paths
     - clock within 5% of the period or 30 ps of the mean arrival
   * - placed timing
     - worst slack no worse than -50 ps at SS with scan, gates, derates and uncertainty
   * - cells
     - 50,000 placed instances planned, up to 150,000 synthesized logic cells allowed
   * - IR drop
     - 3% per rail, about 21 mV at TT

Figures that rest on the fakeram views, which are typical-only, are estimates.

Fast grade
----------

The fast grade, part of releases 1.2 and 1.3, is revision 1 of the release RTL hardened again at
833 ps (1.2 GHz) as a drop-in for release 1.0. Its files run at commit ``5907234``, and this
section records its plan.
It keeps release 1.0's outline (248.670 x 165.780 um), ports, pin positions and pin order, which
the floorplan reads from release 1.0's final DEF, and its RAM positions. The port budgets stay
the same in picoseconds, because the neighbors' timing does not follow this block's clock, so
each one takes a larger share of the period. Its settings are in ``flow/fast.mk`` and its
constraints in ``constraints/fast/``.

.. list-table:: Timing budget at SS, by interface
   :header-rows: 1

   * - Path
     - Outside
     - Inside at 833 ps
     - Inside at 1.0 GHz
   * - ``cmd_*`` inputs and ``cmd_ready``
     - 400 ps
     - 403 ps
     - 570 ps
   * - ``src_*``, ``inter_*`` inputs and readies
     - 450 ps
     - 353 ps
     - 520 ps
   * - ``wb_*`` inputs and ``wb_ready``
     - 500 ps
     - 303 ps
     - 470 ps
   * - ``res_ready`` input, ``res_*`` outputs
     - 400 ps
     - 403 ps
     - 570 ps
   * - ``rst_n`` to ``wb_ready``
     - 200 + 500 ps
     - 103 ps
     - 270 ps
   * - ``rst_n`` to ``src_ready``, ``inter_ready``
     - 200 + 450 ps
     - 153 ps
     - 320 ps
   * - ``rst_n`` to ``cmd_ready``, ``res_valid``
     - 200 + 400 ps
     - 203 ps
     - 370 ps
   * - register to register
     - 
     - 803 ps less clock to output, setup and 5% derate
     - 970 ps

The inside figure is the period less 30 ps of uncertainty and the outside budget. Each input
and output is registered next to its pin, so only the skid buffers' valid paths use much of it:
a stream's valid selects the mux in front of all 128 registers of its skid buffer. The hold
padding that the data inputs need goes on each data bit's own net ahead of that mux, so that
the valid's path carries none. The reset's paths to the readies and ``res_valid`` are one gate
between two port buffers, and ``src_ready`` and ``inter_ready`` are 206 to 233 um from
``rst_n``. Those nets are routed on M6 and M7 at three times the least width. Every port
buffer but the scan enable's keeps the size that placement gave it (BUFx2 and BUFx3), so that
the chip's driver and load see the same cells as the block's timing models; the layout
constraints give the reset 170 ps instead of 200 ps, because the flow reads these paths about
34 ps worse than the sign-off and would otherwise stall its repair on them (run 15). Sign-off
times the specification's 200 ps.

The area budget is the floorplan check's bound of 58% of the core (39,452 um2), 22,882 um2 with
the RAMs' 11,228 um2, where release 1.0 uses 55.8%. That leaves about 870 um2 for the grade.
Synthesis at 833 ps with RVT and LVT alone added 670 um2 of logic, so synthesis maps to SLVT too,
which costs no area, and the flow prefers Vt swaps to sizing.

The Vt plan for the grade: synthesis maps to RVT, LVT and SLVT, with about 13% of its cells in
SLVT, which go on the deep paths of the lanes, the predictor, the neighbor unit and the rank;
repair may use SLVT from the first placement repair on; SLVT stays at most 28% of instances
after every stage (13.0% at most in run 15, after synthesis). No cell is swapped back to RVT
after closure, because the flow and the sign-off disagree by up to 34 ps on the port paths,
which leaves the recovery no floor that holds at sign-off. The grade stays at 69% RVT, and its
standard cells leak 78 uW at TT against release 1.0's 15 uW (run 15). The first two levels of
each clock net's tree (9 buffers) are SLVT, which brings the clock to the registers within
6.2 ps of release 1.0's at every corner. The stream data's hold pads are SLVT, whose delay
grows least from FF to SS; where an input's hold at FF is under 9 ps once the constraints are
read behind the extracted wires, its pads go to RVT one at a time (3 pads in run 15).

The grid keeps release 1.0's layers, M5 and M6 pitches and pixel-RAM straps, and sets the M7
straps every 2.4 um for each net instead of 3.6 um. The drop at 1.0 GHz was 2.87% at the worst
offset, nearly all of it at the north-west pixel RAMs, which sit above the chip's top M8 feed
row and draw their current and that of their neighbors up the M7 straps. At 833 ps the standard
cells switch a fifth more often, and the starting layout read 3.20% (22.4 mV) on release 1.0's
grid. The drop along the straps scales with their resistance, so half again as many straps bring
it to about two thirds. The grade's final layout read at most 2.43% (17.0 mV) on ``VDD`` over
six offsets of the chip's rows (runs 14 and 15).


Leakage recovery of the fast grade
----------------------------------

The recovered grade, part of release 1.3, is release 1.2's fast grade with the threshold voltage
of standard cells swapped back where timing allows. Its files run at commit ``5907234``. Every cell keeps its function, drive, footprint and place, and
every wire stays, so a part with it needs new Vt implant masks only (97/0 for SLVT and 98/0 for
LVT in the kit's GDS). ``make fast-recovery`` checks that the start is release 1.2's grade DEF
and writes the recovered layout into ``build/fast_recovery/``. Its settings are in
``flow/recovery.mk``.

The flow's own timing can't steer the swaps, because it reads the grade's port paths up to
37 ps and its register paths up to 30 ps apart from the sign-off (run 17). The stage times
the layout as the sign-off does: OpenROAD, its extraction of the DEF, the specification's
constraints with the reset at 200 ps and no port margin, read between two reads of the SPEF.
With one corner loaded a session, as the sign-off loads them, it reads every endpoint as the
sign-off does (run 17). With SS and FF loaded together it read the ports up to 1.2 ps apart and
some hold paths at FF up to 9 ps apart, so every session of the stage loads one corner.

.. list-table:: Floors of the recovery, setup at SS unless named
   :header-rows: 1

   * - Path class
     - Floor
     - Made of
   * - register to register, reset and output ports
     - 5.1 ps
     - 5 ps, plus 0.1 ps because the stage reads these classes as the sign-off or worse
   * - input ports
     - 12.5 ps
     - 5 ps, the grade's 6.2 ps clock lead over release 1.0, which a top balanced to
       release 1.0 takes off every input, and the stage's 1.3 ps gap
   * - hold at FF, every path
     - 6.1 ps
     - the grade's goal of 6 ps for flat chip timing, plus 0.1 ps

SLVT cells go to LVT first, and LVT cells, those just moved among them, to RVT after. Each step
works in bands of setup slack from the most down (400, 200, 100, 60, 40, 25, 15 ps and the
floor). A band takes every cell whose slack, less twice the delay that the step adds to it at
SS, stays above the band's bottom, ranked by leakage saved against that delay, and swaps it at
once. Where a path of any class then falls under its floor, the band's cells on that path or
loading its nets go back and keep their Vt. The clock tree's cells and the spare cells keep
their Vt. Port buffers and the stream data's hold pads may change under the port floors, and
the hand-off test judges the resulting views.

The swaps are chosen in a session with SS alone loaded, so hold at FF is not read while they
are chosen. The timer also maps a swapped cell's timing arcs by position, and some swapped cells
read faster than they are: a full adder taken from LVT to RVT read its CON to SN arc at 22.1 ps
after the swap and at 33.2 ps in a session that read the swapped layout from its DEF, as the
sign-off does (run 18). The swaps are therefore checked in rounds (``flow/recovery_rounds.sh``).
Each round writes the grade's DEF with the swaps that stand, reads it in two fresh sessions side
by side, one at SS and one at FF, finds every setup path under its floor at SS and every hold
path under 6.1 ps at FF, and takes the swapped cells on those paths, and those loading their
nets, back to the grade's Vt. The rounds end when no path is under a floor, and the stage fails
if that takes more than eight. A cell taken back is faster again, which can shorten a hold path
as it mends a setup path, so every round reads both corners again.

After the swaps each fill and decap cell takes the Vt of the nearest cell to its left in its
row, which is the rule the flow's fill follows, so no implant island is left between cells.

Where the low-Vt cells stay. On the grade the recovery took 12,895 logic cells to a higher Vt
and left 1,005 SLVT and 11,841 LVT cells (run 18). They stay on the register paths that bind
the floor, in the predictor's products, the lanes' group sums and the rank's products, whose
worst endpoints read +5.1 to +5.2 ps at sign-off, so each of those units keeps 2.5 to 3.9 uW of
its leakage. The clock tree (2.49 uW) keeps its Vt because it is frozen.
