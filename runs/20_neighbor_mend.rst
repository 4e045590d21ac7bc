Run 20: neighbor mend
=====================

The workload's loop figure had been taken over the dependent chain only, where each awaited
writeback comes alone and 200 cycles late on an idle unit, so it read 7 cycles on every layout.
Two cases that legal traffic produces were missing from it: a block whose awaited 8x8
writeback follows another 8x8 writeback right behind, and a block whose awaited writeback
lands as the block ahead issues its last row. A third fault hid behind the record: a block
that waits for writeback ``n`` never started once 128 or more writebacks had completed after
``n``. This run put the three cases into the testbench, mended the neighbor unit as a patch on
revision 1's sources, laid the patched sources out once as the mended layout, and signed it
off in its own configuration::

    make mend-checks THREADS=4
    signoff run signoff/currant_msu_mend.toml --record

The layout comes from commit ``c38a659``. It was checked and signed off with the
configuration as it stands at commit ``72dda7f``, and its views are committed in ``4270bbc``.

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``build/mend/6_final.def``
     - ``62db46a2c458c2bb1c2ba6670d05d8e2b4f92445045df6c6cadd0622b91d356a``
   * - ``build/mend/6_final.gds``
     - ``51f7d765fc0b199efa117e5b622ce23a065fa88c3ab6798c5fb12de9e7d36c27``

Cases
-----

The workload's dependent segment now goes on with a block of each size that waits, on an idle
unit, for the second of two 8x8 writebacks sent back to back, and with three pairs whose second
block (16x16, 8x8, 32x32) waits for an 8x8 writeback that ends in the cycle in which the first
block issues its last row, 12 cycles before that block's first result beat. The ``wb_sweep``
case ends with an 8x8 block that waits behind a 32x32 block whose source is held until the
awaited writeback and 130 more are in. The bench itself is unchanged, so the figure and the
goal apply to every layout.

.. list-table:: Loop of each block of the workload's dependent segment, cycles
   :header-rows: 1

   * - Blocks
     - Case
     - Release RTL
     - Mended RTL
   * - 33 to 37
     - chain, 32x32 to 8x8
     - 7
     - 7
   * - 38, 39, 40
     - 32x32, 16x16, 8x8 behind two back-to-back 8x8 writebacks
     - 10, 8, 8
     - 8, 7, 7
   * - 42, 44, 46
     - 16x16, 8x8, 32x32 whose writeback lands at the handover
     - 11, 7, 12
     - 7, 7, 7
   * - figure
     -
     - 12
     - 8

On the release RTL the workload run stops on the RTL's assertion ("neighbor loop over 8
cycles"); the figures above come from the same bench run on past it
(``+verilator+error+limit+1000``), which then fails with "neighbor loop of 12 cycles, over 8".
The ``wb_sweep`` run hangs after 85 of 86 records and fails on the bench's watchdog ("no
transfer on any port for 20000 cycles"). Every other run passes on both RTLs.

Causes and mend
---------------

In the release RTL a waiting block read its resident above neighbors only once no writeback
was completing or draining, the awaited one included, and then gave the single RAM port to the
next writeback's prefetch and drain. Behind another block it could not read at all before the
handover at that block's last row, so its reads met the awaited writeback's complete and drain.
The load order and the start compared the live record with ``wait_seq`` modulo 256 in every
cycle, so a record 128 or more past read as not reached again.

``eco/neighbor_mend.patch`` changes ``msu_neighbor`` only:

- Each decoder slot has its own above registers (256 flops more), and the predictor and the DC
  sum read the owner's. The block after the owner reads its above words while it waits, as
  soon as every writeback before its awaited one is in; the owner's reads go first. A waiting
  slot whose awaited writeback completes before it owns the registers drops its words and reads
  again.
- A waiting block's reads no longer wait for drains, because the drain of the writeback before
  the awaited one takes the RAM port first and the awaited one is forwarded.
- An 8x8 writeback's prefetch reads in the header's own cycle.
- Whether the record has reached each slot's ``wait_seq`` is held from the command until the
  slot empties.

The first version of the patch (commit ``0896d49``) issued the prefetch a cycle after the
header, as the release RTL does. It passed every bench run with a loop figure of 8, and its
layout gave SIGNOFF PASS (31 passed, setup +23.0 ps at SS, hold +11.0 ps at FF). Directed
sweeps then found a loop of 10 on it for a 32x32 block whose awaited 8x8 writeback is the first
after a reset with the record empty: such a block can read only once the awaited header is in,
and the prefetch and the drain took two of its three cycles. Commit ``c38a659`` moved the
prefetch into the header's cycle, and the layout below was made from it.

Directed sweeps
---------------

A scratch bench, not committed, drove the unit with directed and random streams and measured
each block's first result beat against the latest of its command, its last source and inter
beats, its awaited writeback's last beat and the second result beat of the block ahead.

.. list-table:: Worst first result beat after the latest edge, less ``F``, cycles (runs)
   :header-rows: 1

   * - Streams
     - Release RTL
     - Mended RTL
   * - waiting blocks, every size pair, writeback before or after the command, traffic
     - 10 (37,440)
     - 8 (37,440)
   * - blocks that do not wait, with traffic
     - 8 (1,428)
     - 8 (1,428)
   * - a block behind another
     - 10 (29,160)
     - 8 (29,160)
   * - random streams that keep the interface's rules
     - 10 (10,000 episodes)
     - 8 (6,000 episodes)
   * - random streams
     - 10 (13,000 episodes)
     - 8 (6,000 episodes)

With the record 128 or more past a waiting block's writeback, the release RTL gave no result in
3,000 cycles; the mended RTL starts the block. The committed workload has no block whose
awaited writeback is the first after a reset, because its loop figure is taken after one
reset only, so that case rests on these sweeps.

The same bench confirmed the interface's rules that the RTL keeps, cycle 1 being the first
with ``rst_n`` high: ``cmd_ready`` and ``wb_ready`` were 0, 0, 1, 1 in cycles 1 to 4 after a
reset of an idle unit and of a busy one; a third block command taken at 5 was decoded at 363,
after the older block's slot freed at 362; a waiting block with the set writeback record
packet behind two more block commands, or behind a mask load, gave no record in 5,000 cycles,
and all three records when the packet came first; types 0 and 6 to 15 on ``cmd`` were taken
in one beat and dropped; a reset in the cycle of a mask word's fourth beat or later kept that
word.

Layout
------

The mended layout runs release 1.0's flow and settings at 1.0 GHz with the pins read from
release 1.0's final DEF (``flow/mend.mk``), so the outline, 598 rows, pins and pin order are
release 1.0's.

::

    SIGNOFF PASS currant_msu-mend: 31 passed; not applicable: antenna, levels, record
    PASS  bench        15 of 15 items passed
    PASS  mutants      2 of 2 items passed
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
    PASS  frozen       4 of 4 items passed
    PASS  ir           2 of 2 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - First mend (``0896d49``)
     - Mended layout (``c38a659``)
     - Release 1.0 (run 09)
   * - setup at SS, TT, FF (ps)
     - +23.0, +138.4, +174.8
     - +23.6, +146.1, +184.9
     - +19.5, +157.8, +194.8
   * - hold at FF, TT, SS (ps)
     - +11.0, +21.7, +35.5
     - +8.0, +16.5, +26.1
     - +9.2, +19.1, +33.0
   * - loop figure, 32x32 and 16x16 cycles
     - 8, 652, 172
     - 8, 652, 172
     - 12 (run on), 655, 174
   * - placed cells, synthesized cells
     - 73,225, 65,034
     - 72,878, 64,820
     - 71,499, 63,101
   * - utilization
     - 56.5%
     - 56.4%
     - 55.8%
   * - power at TT
     - 77.06 mW
     - 76.85 mW
     - 77.91 mW
   * - IR drop at the 24 um feed offset
     - 2.88%
     - 2.87%
     - 2.87%
   * - clock latency, skew, port skew, slew at SS
     - 231.8, 31.3, 16.8, 27.5 ps
     - 224.5, 34.1, 21.8, 29.9 ps
     - 229.6, 23.4, 16.3, 32.0 ps

The project's own checks of the mended layout (``make mend-checks``) passed: the clock tree
at SS, TT and FF, the Vt mix after every stage (SLVT at most 4.3%, RVT 92.5% final), the
floorplan, scan shift on 8 chains of 1,468 to 1,469 flops, idle power 6.0% (1.956 mW against
32.337 mW), the four-state checks on the RTL and the netlist, and ``make lef-pins`` (size and
349 signal pins as released, 69 straps a net). The Vt recovery took standard-cell leakage at TT
from 40.86 uW to 21.69 uW with 9,155 swaps. The hand-off test passed 159 of 159 items on
``views/mend`` and 162 of 162 in a top balanced to release 1.0, where the mean register
arrival is +0.4, +0.9 and +1.1 ps from release 1.0's at SS, TT and FF. The sign-off draws the
decoder's ``have_left`` mutant as release 1.0's does (number 107 in this draw), and the hazard
proof of ``make mutant-hazard``, run once on the patched copy of the sources, passed with both
covers reached.

``make ir-offsets GRADE=mend IR_SOURCES=signoff/currant_msu.release.toml
IR_OFFSETS=0,4,8,16,24,32`` ran the sign-off's IR check with the chip's M8 rows at six offsets,
as for release 1.0 in run 08::

    offset_um  VDD_pct  VSS_pct  check  worst VDD point
          0.0     1.12     0.78  pass   u_src_buf.u_ram0.u_macro (10.52, 152.784)
          4.0     1.23     2.58  pass   u_inter_buf.u_ram0.u_macro (10.52, 127.152)
          8.0     1.22     2.28  pass   u_inter_buf.u_ram0.u_macro (10.52, 127.152)
         16.0     0.92     1.58  pass   _097396_ (111.564, 85.59)
         24.0     2.87     1.12  pass   u_src_buf.u_ram0.u_macro (10.52, 152.784)
         32.0     2.11     1.20  pass   u_src_buf.u_ram0.u_macro (10.52, 152.784)
    ir_offsets: worst drop 2.87% at offset 24 um

The worst offset is release 1.0's, so the sign-off's feed points at 24 um stand for the mended
layout too.

Older layouts at this commit
----------------------------

Release 1.0, revision 1, the fast grade and the recovered grade were rebuilt to their released
DEF (``824093d6...``, ``8b17ce92...``, ``aa6e566b...``, ``a8e21842...``). Only the sign-off
checks that read the bench's cases were run on them, with
``signoff run CONFIG --only bench,gatesim,coverage,mutants,power,size,goals,faults``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Open (on ``signoff/pending``)
     - Failed besides
   * - ``currant_msu``
     - FAIL
     - bench, coverage, mutants, gatesim
     - power, goals (rows not yet in)
   * - ``currant_msu-eco``
     - FAIL
     - bench, coverage, mutants, gatesim
     - power, goals (rows not yet in)
   * - ``currant_msu-fast``
     - FAIL
     - bench, coverage, mutants, gatesim, power
     - goals, faults
   * - ``currant_msu-fast-recovery``
     - FAIL
     - bench, coverage, mutants, gatesim, power
     - goals

The goals that failed besides are ``die_area_um2``, ``period_ns`` and
``hold_slack_func_FF_ns``, whose figures come from checks that ``--only`` left out, and the
three bench goals, which ``signoff/pending`` now covers. The fault that failed on the fast grade
is ``fast_abstract_not_release``, whose command reads the grade's built views, which this run
had not made. With the power rows in, the function checks that ``make ci`` runs on release
1.0's sources end with SIGNOFF PARTIAL and every failure open.

A full ``signoff run signoff/currant_msu.toml`` on release 1.0's layout at commit ``72dda7f``,
after its views and checks were rebuilt, gave 23 passed, with bench, coverage, mutants,
gatesim, power and goals open, and failed two checks that the rows did not cover yet: ``ir``,
whose drop analysis takes its power from the failing workload run, and ``record``, for which five
recorded figures went unmeasured. Every other check passed as in run 09, setup +19.5 ps and hold
+9.2 ps among them. ``signoff/pending`` now lists both for the four older configurations, and a
run of ``power`` and ``ir`` on revision 1's layout then ended with both open. The full sign-off
of revision 1, the fast grade and the recovered grade was not run at this commit.

What was not run: the full sign-off of revision 1, the fast grade and the recovered grade at
this commit (their layout checks read nothing that changed), and the sign-off of the mended
layout under ``--release``.
