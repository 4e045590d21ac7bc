Currant-MSU release notes
=========================

The design after release 1.3 (not released)
-------------------------------------------

The design's RTL is now revision 1's with the neighbor unit's mend, frozen at commit
``59d6ff6``. ``make gds`` lays it out at 1.0 GHz with release 1.0's flow on release 1.0's
outline, ports, signal pin positions and pin order, so that it drops into the chip in place of
release 1.0, and ``signoff/currant_msu.toml`` signs it off with the same locked limits and
nothing pending (run 22 in ``runs/``, commit ``8a9e229``). A clean checkout of commit
``6f12a66`` rebuilt the same layout and passed the sign-off under ``--release`` (run 22). It is
not yet named as a release.

It contains:

- the neighbor unit's mend. Each block slot has its own above registers, and a block reads its
  resident above neighbors while the block ahead is still in the lanes, so that the neighbor
  loop stays within 8 cycles behind other writebacks and at the handover. Whether the record
  has reached a block's awaited writeback is held from the edge at which ``cmd`` takes the
  block's command, through the input stage of ``cmd`` and the block's slot, so a waiting
  block starts however far the record runs on;
- revision 1's result records, with 1 in the revision field;
- the layout in ``build/flow``, with the RAM clocks on the tree's leaf nets and the clock
  root within 45 um of the clock pin;
- its hand-off views in ``views`` and ``build/flow/views``.

What changes for the chip, where the layout takes release 1.0's place (the integration notes
give the details):

- The neighbor loop and the start of a waiting block, as above. Blocks can start a few cycles
  earlier than on revision 1, so the sustained figures are 652 and 172 cycles instead of 655
  and 174. The records are revision 1's, so the field does not tell this layout from
  revision 1.
- The timing models. Use ``views``; the arcs differ from release 1.0's, whose models are now
  in ``views/release_1_0``.

What does not change: the outline, the signal pins and their order, the supply straps, the
clock period, the port budgets and the clock insertion (within 4.9 ps of release 1.0's).

Release 1.3
-----------

Release 1.3 adds the recovered fast grade to release 1.2: the fast grade's routed layout with
the threshold voltage of standard cells swapped back where timing allows (run 18), so that its
standard cells leak 27.83 uW at TT instead of 78.36 uW, and a part with it needs new Vt implant
masks only. It is built from commit ``a300b58`` and signed off by run 19 in ``runs/``: in a
clean checkout ``make signoff`` rebuilt release 1.0, revision 1, the fast grade and the
recovered grade, their views and the project's own checks, and the sign-off of all four
configurations under ``--release`` gave SIGNOFF PASS.

It contains:

- releases 1.0, 1.1 and 1.2 as they were, rebuilt to the same DEF, GDS, netlist and SPEF;
- the recovered grade's layout, made by ``make fast-recovery`` into ``build/fast_recovery``
  from the fast grade's DEF (``flow/recovery.mk`` and the scripts it names);
- the recovered grade's hand-off views in ``views/fast_recovery`` and
  ``build/fast_recovery/views``;
- its sign-off configuration, ``signoff/currant_msu_fast_recovery.toml``, which freezes the
  grade's layout: no cell added, removed or moved, no net rerouted;
- the property proof that mutant 108 changes no output (``make mutant-hazard``).

What changes for the chip, where the recovered grade takes the fast grade's place (the
integration notes give the details):

- The timing models. Use ``views/fast_recovery`` at 833 ps; the port buffers moved to higher
  Vt, so the arcs differ from the grade's. Every item of the hand-off test passes, alone and in
  a top balanced to release 1.0.
- Leakage and power. 27.83 uW of standard-cell leakage at TT, 88.27 mW on the workload, idle
  power 6.9% of it.
- The masks. Only the Vt implant layers (97/0 and 98/0) differ from the fast grade's GDS.

What does not change: the outline, the LEF's pins and metal, the pins' order, the clock
insertion, the supply straps and the ports' behaviour.

Known limits of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of releases 1.0 to 1.2 hold, except the one of release 1.2 on the fast grade's Vt mix,
which the recovered grade answers, and the one of release 1.0 on mutant 108, which the
property proof settles. In addition:

- The recovered grade's setup slack at SS is +5.1 ps, at the 5 ps floor: the recovery spent
  the grade's margin (+8.2 ps) on leakage, so a later change to it has no setup margin to
  spend.
- The fast grade's latency limit (its models give the clock latency within 4.9 ps of the
  block's own timing at FF, against 5 ps) carries over, since the tree is the grade's.

Release 1.2
-----------

Release 1.2 adds the fast grade to release 1.1: revision 1 laid out again at 833 ps (1.2 GHz)
on release 1.0's outline, ports, signal pin positions and pin order, so that it drops into the
chip in place of release 1.0. It is built from commit ``dcc9e58`` and signed off by run 16 in
``runs/``: in a clean checkout ``make signoff`` rebuilt release 1.0, revision 1 and the fast
grade, their views and the project's own checks, and the sign-off of all three configurations
under ``--release`` gave SIGNOFF PASS.

It contains:

- release 1.0 and revision 1 as they were, rebuilt to the same DEF, GDS, netlist and SPEF;
- the fast grade's layout, made by ``make fast`` into ``build/fast`` from revision 1's
  sources with ``flow/fast.mk``, its layout constraints (``constraints/fast/``) and the stage
  hooks in ``tools/hooks/fast``;
- the fast grade's hand-off views in ``views/fast`` and ``build/fast/views``, made as release
  1.0's;
- the grade's sign-off configuration, ``signoff/currant_msu_fast.toml``.

What changes for the chip, where the fast grade takes release 1.0's place (the integration
notes give the details):

- The clock. ``clk`` may run at up to 1.2 GHz; the port budgets stay as they are in
  picoseconds.
- The clock tree's insertion. The grade's mean register arrival is within 6.2 ps of release
  1.0's at SS, TT and FF, so the chip's tree needs no change.
- The timing models. Use ``views/fast``; every port is behind a BUFx2 or BUFx3.
- The supply pins. M7 straps every 2.4 um for each net (103 of ``VDD`` and 103 of ``VSS``)
  instead of 3.6 um; the chip's M8 rows land on them as before, and the worst static drop
  at any of six offsets of those rows is 2.43%.
- Power. 88.58 mW at TT on the workload (release 1.0: 77.91 mW), 1.14 mW of it leakage.

Known limits of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of releases 1.0 and 1.1 hold. In addition:

- The fast grade's models give the clock latency within 4.9 ps of the block's own timing at
  FF, against the hand-off test's 5 ps. It rests on where the tree builder put the root
  buffer, about 60 um from the clock pin, which the flow does not set.
- The flow reads the reset's paths to the ready outputs about 34 ps worse than the sign-off,
  and its layout constraints give the reset 170 ps for that; the sign-off times 200 ps and
  passes them by 8.2 ps at SS, the grade's least setup slack.
- The fast grade's standard cells are 8.4% SLVT and 22.4% LVT, with no recovery to RVT, and
  leak 78.4 uW at TT against release 1.0's 15.4 uW.

Release 1.1
-----------

Release 1.1 adds revision 1 to release 1.0. Revision 1 is a metal-only change of release
1.0's layout that sends the unit's revision in bits 27:24 of each result record's first
beat: 1 in revision 1, 0 in release 1.0. It is built from commit ``1a93fd8`` and
signed off by run 11 in ``runs/``: in a clean checkout ``make signoff`` rebuilt release 1.0
and revision 1, their views and the project's own checks, and the sign-off of both
configurations under ``--release`` gave SIGNOFF PASS.

It contains:

- release 1.0 as it was, rebuilt to the same DEF;
- revision 1's layout, made from release 1.0's by ``make eco-rev1``: three spare cells
  joined and nine nets rerouted on M1 to M4, with every cell, pin and clock tree buffer in
  its place and M5 to M7 and V4 to V6 unchanged;
- revision 1's hand-off views in ``views/rev1`` and ``build/eco/``, made as release 1.0's;
- the RTL, bench and model change as ``eco/rev1.patch``, which make applies to a copy.

What changes for the chip:

- The revision field. Firmware and the mode-decision unit can tell the revisions apart by
  bits 27:24 of a record's first beat. Nothing else at the ports changes.
- The timing models. Revision 1's port timing differs from release 1.0's by up to 7.1 ps
  (``res_ready`` setup at SS), as the integration notes list. Use ``views/rev1`` for
  revision 1.
- The masks. A revision 1 mask set needs new M1 to M4 and V1 to V3 masks only.
- The spares. 1,051 spare cells are left, and every cluster still has its flop.

Known limits of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of release 1.0 hold for both revisions. In addition:

- Mutant 108 is still unproven. Proofs on the decoder alone and on the decoder with the
  neighbor registers find differences, the second only for an input sequence that the unit
  cannot produce, and the proof on the unit is undecided.
- The spare flops were not used, and a change that needs one must also join it to the
  clock tree, which the revision 1 flow does not do.
- The sha256 of both layouts' DEF and GDS are in run 11. Release 1.0's GDS hash there
  (``dc0505d1...``) replaces run 09's, which carried the date of its writing.

Release 1.0
-----------

Release 1.0 is the first Currant-MSU hard macro for chip integration. It is built from
commit ``9d77efb`` and signed off by run 09 in ``runs/``: in a clean checkout the layout, the
views and the project's own checks were rebuilt and passed, and the sign-off run under
``--release`` gave SIGNOFF PASS.

It contains:

- the RTL, frozen at commit ``1711451``, with eight blend lanes and eight SRAM macros;
- the layout on ASAP7 at 1.0 GHz, 248.670 x 165.780 um, with full scan in eight chains,
  clock gates on every event-loaded register group and 1,054 spare cells;
- the hand-off views: GDS, DEF, abstract LEF, timing models of function mode at SS, TT
  and FF, netlist, SPEF, self-contained SDCs of both modes and the scan description, as
  the integration notes list them;
- the hand-off test, which times two instances on the views in a small top.

Known limits of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Every layout of releases 1.0 to 1.3 has the release RTL's neighbor unit, whose loop reaches
  12 cycles against the specification's 8. A waiting block reads its resident neighbors only
  once no writeback is completing or draining and, behind another block, only after the
  handover at that block's last row, so a 32x32 block behind two back-to-back 8x8 writebacks
  takes 10 cycles and a 16x16 or 32x32 block whose 8x8 writeback lands at the handover takes 11
  or 12. The workload's loop figure measures these cases, so the testbench's workload run fails
  on these layouts (the RTL's assertion stops it). The design's present RTL meets 8.
- On the same layouts a block that waits for writeback ``n`` never starts once 128 or more
  writebacks complete after ``n`` before it starts, because the record is compared with its
  ``wait_seq`` modulo 256 in every cycle. The unit then hangs. The testbench's ``wb_sweep`` run
  shows it. The design's present RTL holds whether the record has reached ``n``.
- The kit gives the fakeram macros a typical timing view only. Every path through a RAM
  is timed on that view with a 10% derate, so its slack is an estimate.
- The drop of 2.87% (limit 3%) assumes the chip's M8 stripes every 40 um, one ``VDD``
  and one ``VSS`` 20 um apart, at any offset. A sparser chip grid needs the drop computed
  again.
- The sign-off's ``rtl`` check proves every register next state but those of the lane
  blend registers (``u_lane*.blend_q``, about 1,280 compare points), which it checks on
  20,000 random cycles instead, as its note says.
- One mutant of the sign-off's default draw survives: a block command taken into slot 1
  also writes its ``have_left`` bit into slot 0 of the decoder. It is argued to change no
  output, and ``make mutant-proof`` tries to prove that, but the proof ends undecided.
- Hold slack at FF is the smallest margin of the block (see the targets table in the
  README). Flat timing at the chip typically costs a block 4 to 6 ps of hold.
- The RAMs are empty cells in the GDS, because the kit has no layout for them.

Rebuilding
----------

Clone the repository at the release's tag (release 1.0 at commit ``9d77efb``), make ``build/``
a link to a roomy folder, and run::

    make signoff THREADS=4 SIGNOFF_ARGS=--release

The flow is deterministic at a fixed thread count. The DEF of each layout comes out byte for
byte with the sha256 of the release records, and since release 1.1 so does the GDS, which is
written without time stamps. Run 09's GDS hash was taken with the dates in, so no rebuild
gives it; run 11 gives release 1.0's reproducible GDS hash. ``make ir-offsets`` repeats the
drop at the six feed offsets (about 30 minutes), and ``make handoff-test`` repeats the test
of the committed views in under two minutes.

Commit ``5907234`` is the last whose RTL is release 1.0's. Its ``make signoff`` rebuilds all
four layouts of releases 1.0 to 1.3 to their released DEF. Its testbench has the neighbor loop
and record cases of release 1.0's known limits, so their sign-off there fails at the bench and
at the checks that need it to pass, as that commit's ``signoff/pending`` lists. Later commits build
the design's present RTL only, and keep the scripts and patches of the older layouts outside
the build (the README lists them).
