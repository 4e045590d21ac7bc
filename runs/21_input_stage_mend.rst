Run 21: record comparison from the input stage of cmd
=====================================================

The mended RTL of run 20 compared the record with a block's ``wait_seq`` only from the cycle
in which the block entered a decoder slot. A third block command waits at the head of the
input stage of ``cmd`` until the older of the two blocks has finished its passes, and ``cmd``
takes one more beat behind it. If the record ran 128 or more past the awaited writeback in
that time, the block never started. This run put the case into the testbench, moved the start
of the comparison to the edge at which ``cmd`` takes the command, laid the mended layout out
again and signed it off in its own configuration::

    make mend THREADS=4
    make mend-check-steps GRADE=mend THREADS=4
    signoff run signoff/currant_msu_mend.toml --record

The layout comes from commit ``6bbc86d``.

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``build/mend/6_final.def``
     - ``69a8845b472dc9e67878921415044352c02c04e5b65b58a5412e5919d5ca80a2``
   * - ``build/mend/6_final.gds``
     - ``6c16ec2c70eff90d97023569547cc32526fe8d913e9da1cf75f123a8df53e57f``

Case
----

``wb_sweep`` now ends with a 16x16 block whose source is held back and an 8x8 block, which
take both slots, and two 8x8 block commands that wait for the writeback completed just before
them. The first waits at the head of the input stage of ``cmd`` and the second behind it.
128 writebacks then run the record to where the modulo comparison reads the awaited one as not
reached, and only then is the source released.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``wb_sweep``
   * - release RTL
     - hangs after 85 records, at the case of run 20
   * - mended RTL of run 20 (``c38a659``)
     - hangs after 88 of 90 records: neither waiting block starts
   * - mended RTL of this run
     - passes, 90 records

The bench's watchdog ("no transfer on any port for 20000 cycles") is the liveness check.

Mend
----

``eco/neighbor_mend.patch`` now also changes ``msu_skid`` and ``currant_msu``:

- ``msu_skid`` shows the beat in its skid entry (``held_valid``, ``held_data``). Only the
  skid of ``cmd`` connects them.
- ``msu_neighbor`` keeps a flag for the beat at the head of the input stage and one for the
  beat in the skid entry. A flag starts at 0 in the cycle after ``cmd`` takes the beat, is set
  in any cycle in which the next record has reached the beat's ``wait_seq``, and moves with the
  beat from the skid entry to the head. In the cycle in which the decoder takes a block command
  from the head, the head's flag is registered and goes into the slot's flag in the slot's
  first cycle. It replaces the comparison with the record of the cycle before the slot fills.

A first form of the flags took the port's take strobe and the wait_seq bits of ``cmd_data``
into the neighbor unit (commit ``2713d1e``). Laid out, the layout's repair removed the buffer
of ``cmd_valid``, which then met logic directly, and the sign-off's ``electrical`` check failed
(``port_buffers``). The form above (commit ``c24ec12``) reads registers only.

Three mutants of the flags, each one line in a scratch copy, were run on ``wb_sweep``: the head
flag not carried over from the skid entry, the skid entry's flag not held, and the slot not
taking the carried flag. Each hangs, after 89, 88 and 89 of 90 records. Every other bench run
passes on the mended RTL, with loop 8, 652 and 172 cycles and 441.7 for the mixed stream, as in
run 20. The four-state check passes, and the mutant 108 hazard proof and both covers pass on the
patched copy.

Clock tree
----------

The first layout of the patched sources (the first form above) gave the registers' mean clock
arrival 14.7, 14.3 and 14.5 ps after release 1.0's at SS, TT and FF in the hand-off test's top
balanced to release 1.0, against its 10 ps. The clock tree stage hangs each RAM on the tree
net that brings the RAM's clock nearest 40 ps ahead of the registers. Three RAMs had taken the
root's own net and two a net one level below, each with 130 to 240 um of wire, and the root's
net then reached the level below it 14 ps later than in release 1.0 (49 to 56 ps at FF against
38 to 40). A trial that kept the RAMs off the two top levels hung them on nets one level lower,
and the registers came out 24 ps late at SS. A trial with a hook that moved the top of the tree
to SLVT or RVT, chosen by the flow's own timing of the mean arrival, left SS 11.7 ps early by the
views, because the flow's constraints and the views time the clock differently.

``flow/cts.tcl`` now takes two settings that a grade may give, and ``flow/mend.mk`` gives both:

- ``MACRO_CLOCK_LEAVES_ONLY``: only the tree's leaf nets may take a RAM. On this layout the
  RAMs hung on four leaves, 18.5 to 225.1 um from their drivers.
- ``CLOCK_ROOT_MAX_DISTANCE``: the root buffer stands at most 45 um from the clock pin. With
  the leaves alone it stood 72 um away, and the views' clock latency read 7.6, 7.3 and 7.4 ps
  more than the block's own timing at SS, TT and FF, against the hand-off test's 5 ps. On
  this layout the root buffer moved from 75.1 to 45.0 um of the pin.

Unset, the stage runs as before, and release 1.0 rebuilt to its released DEF with it.

Sign-off
--------

::

    SIGNOFF PASS currant_msu-mend: 31 passed; not applicable: antenna, levels, record
    PASS  bench        15 of 15 items passed
    PASS  electrical   13 of 13 items passed
    PASS  frozen       4 of 4 items passed
    PASS  faults       7 of 7 items passed
    PASS  ir           2 of 2 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21 (``6bbc86d``)
     - Run 20 (``c38a659``)
     - Release 1.0 (run 09)
   * - setup at SS, TT, FF (ps)
     - +21.6, +136.1, +174.8
     - +23.6, +146.1, +184.9
     - +19.5, +157.8, +194.8
   * - hold at FF, TT, SS (ps)
     - +8.8, +17.9, +30.9
     - +8.0, +16.5, +26.1
     - +9.2, +19.1, +33.0
   * - loop figure, 32x32 and 16x16 cycles
     - 8, 652, 172
     - 8, 652, 172
     - 12 (run on), 655, 174
   * - placed cells, synthesized cells
     - 74,715, 65,327
     - 72,878, 64,820
     - 71,499, 63,101
   * - utilization
     - 56.7%
     - 56.4%
     - 55.8%
   * - power at TT
     - 77.12 mW
     - 76.85 mW
     - 77.91 mW
   * - IR drop at the 24 um feed offset
     - 2.87%
     - 2.87%
     - 2.87%
   * - clock latency, skew, port skew, slew at SS
     - 225.5, 26.7, 15.8, 35.5 ps
     - 224.5, 34.1, 21.8, 29.9 ps
     - 229.6, 23.4, 16.3, 32.0 ps

``make mend-check-steps GRADE=mend`` passed: the clock tree at SS, TT and FF, the Vt mix after
every stage (SLVT at most 3.9%, RVT 92.5% final), the floorplan, scan shift on 8 chains of
1,467 to 1,468 flops, idle power 5.9% (1.931 mW against 32.724 mW), the four-state checks on
the RTL and the netlist, and ``make lef-pins`` (size and 349 signal pins as released). The Vt
recovery took standard-cell leakage at TT from 40.01 uW to 21.54 uW. The hand-off test passed
159 of 159 items on ``views/mend`` and 162 of 162 in a top balanced to release 1.0, where the
clock insertion is -4.9, -3.2 and -2.3 ps from release 1.0's at SS, TT and FF, and the models'
clock latency is within 3.7 ps of the block's own timing.

Older layouts at this commit
----------------------------

``flow/cts.tcl`` changed, so the older layouts were rebuilt from the clock tree stage at commit
``6bbc86d``: release 1.0 (``824093d6...``, checked by ``eco-start``), revision 1
(``8b17ce92...``), the fast grade (``aa6e566b...``) and the recovered grade (``a8e21842...``
after ``recovery-start``), each to its released DEF. Their sign-off was not run again.

What was not run: ``make ir-offsets`` on this layout (its drop is at the sign-off's offset
only), the directed sweeps of run 20 on this RTL, the full sign-off of the older layouts, and
the sign-off of the mended layout under ``--release``.
