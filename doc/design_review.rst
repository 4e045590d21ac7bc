Currant-MSU design review
=========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later by reading the plan against the
requirements. Each row gives a failing case that the review worked through,
its severity, the fix now in the design, and the test or run that covers it.
Bench runs are named by their ``+test`` plusarg.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 14

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 16x16 blocks in Z-order at (32,0), (48,0), (32,16): block (32,16) waits
       for the bottom row of (32,0) while its left column is resident. A DC sum
       of the above line alone gives 95 where AV1 gives 80.
     - serious
     - While a block waits, every resident neighbor that the awaited writeback
       does not cover is summed, and the forwarded pixels are added by position
       on either edge.
     - ``coding_order``, ``workload``
   * - R2
     - Block D waits for writeback 12, but its above row comes from writeback
       11, which arrives after D's command. A read taken while D waits, or one
       that wins over the write half of a read-modify-write, returns the old row.
     - serious
     - Neighbor reads start only once every older writeback is written, with no
       read-modify-write pending on the words read.
     - ``coding_order``
   * - R3
     - With the reset registered once, readies stay high for two edges after
       ``rst_n`` falls, so beats are taken and lost, and a cut record can leave.
     - serious
     - Readies and ``res_valid`` are forced low while ``rst_n`` or its
       registered copy is low, and partners restart at a packet boundary.
     - ``reset``
   * - R4
     - After a reset the record of writeback 57 is lost and a re-sent block that
       waits for 57 deadlocks.
     - serious
     - Writeback headers carry sequence numbers, compared modulo 256, and a
       command sets the record after a reset.
     - ``reset``, ``record``
   * - R5
     - Gate enable flops inside the units that they gate get no clock in idle,
       so the unit never wakes.
     - serious
     - Enable flops run on the free-running clock beside their gate.
     - ``idle``, with the gate monitor of the extra bench
   * - R6
     - Lambda 256, block A, lambda 512, block B: one register set gives A the
       wrong costs, and holding the packet delays B.
     - moderate
     - Lambda and the rate table are bound to each block when its command is
       taken, and a mask load waits for earlier blocks.
     - ``reconfig``
   * - R7
     - Running the next block's smooth pass between a block's smooth and wedge
       passes overwrites the neighbor registers.
     - moderate
     - No overlap of blocks, and the ranking latency fits in the gap.
     - ``workload``, ``coding_order``
   * - R8
     - A 32x32 after an 8x8 waits 129 beats for its buffer half and misses 700
       cycles.
     - moderate
     - Sustained is defined on a stream of one size, and the mixed case is
       stated and measured separately.
     - ``workload`` (figure ``cycles_mixed``)
   * - R9
     - The kit's fakeram models OR writes into the old word and drive unknown
       when idle, so a mask reload of 30 over 32 reads 62.
     - moderate
     - The project's own overwrite models with a held output, under the kit's
       pin names.
     - ``reconfig``
   * - R10
     - A stage from one unit to another loses about 30 ps to the unshared part
       of its clock below the unit gates.
     - moderate
     - The stage budget takes 30 ps more off stages that cross units.
     - placed timing (runs table)
   * - R11
     - The core sized before the scan swap reads 55% after it, and about 1,200
       macro inputs with 50 ps of hold need thousands of buffers.
     - moderate
     - The core sizing adds the scan growth, and the macro clock pins hang late
       on the register tree.
     - floorplan check, hold-buffer count after repair
   * - R12
     - The cell ceiling was read as 75,000 synthesized cells.
     - none
     - The ceiling is 1.5 times the ``cells`` setting of 100,000.
     - none needed

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 14

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Reset in the middle of a wedge pass while the rank unit is asleep: its
       gate stays closed, so its pass state survives the reset and the next
       smooth result is ranked as a wedge pass.
     - serious
     - The registered reset is ORed into every architectural gate's enable
       after the enable flop, so every gated control flop sees edges during a
       reset of any length.
     - ``reset``, ``reset_gates`` (one-cycle resets in a wedge pass, then the
       gate monitor while the unit must be asleep), four-state check with a
       one-edge reset from an unknown state
   * - S2
     - A block that takes the neighbor registers after some beats of its awaited
       writeback were accepted never sees those beats.
     - serious
     - The accepted beats of the writeback in progress are kept in a staging
       register, from which the block copies what it needs.
     - ``wb_sweep``
   * - S3
     - An 8x8 and a 32x32 candidate at (64,64) both wait for writeback n. The
       8x8's writeback n+1 replaces row 63 and column 63 before the 32x32 reads
       them.
     - moderate
     - The interface forbids a writeback that writes a neighbor of a block whose
       result is outstanding, unless the block waits for it. The testbench
       asserts the rule on its stimulus.
     - assertion in every bench run
   * - S4
     - A one-cycle reset: in the cycle after ``rst_n`` rises the ready flops
       still hold 1 while the logic resets, so a header is taken and lost.
     - serious
     - Readies and ``res_valid`` are forced low while either ``rst_n`` or its
       registered copy is low, and each input stage's ready flop also samples
       the registered reset. The ``reset_pulse`` run found that, without the
       second part, a one-cycle reset let the source port take a beat before
       any command, because the ready flop sampled the buffer's credit from
       before the reset.
     - ``reset_pulse``, four-state check with a one-edge reset
   * - S5
     - A set-record command for 4, queued behind mask loads, is decoded after
       writeback 5 has completed and puts the record back, so the next block
       waits for 5 forever.
     - serious
     - The set-record command takes effect only if no writeback has completed
       since the reset.
     - ``record``

Sign-off closure review
-----------------------

The signed-off layout of run 07 was read against what a chip team needs at
integration (README, run records, constraints, floorplan and flow scripts,
layout picture, integration notes). No flow was run for the reading itself.
Each row names the run that closes it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 14

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - F1
     - The integration notes promise LEF, Liberty, SPEF and SDC, but the flow
       writes no abstract LEF and no Liberty model.
     - serious
     - ``make views`` writes the abstract, Liberty at SS, TT and FF (one corner
       a session, no driving cell on ``clk``), netlist, SPEF, SDC and a scan
       description. The reviewable views are committed and the sign-off's
       ``rebuilt`` check compares them.
     - ``make handoff-test``, run 09
   * - F2
     - The SDCs source the sign-off tool's helper by a machine path, so the
       chip team cannot read them as they are.
     - moderate
     - The delivered SDCs are written with the budgets as numbers against a
       named register clock pin at the mean arrival.
     - ``views/currant_msu_func.sdc``, run 09
   * - F3
     - ``scan_en`` is held by case analysis in both sign-off modes, so its
       tree to about 11,500 SE pins and every clock gate is timed in neither.
     - serious
     - ``scan_en`` is free in ``shift`` with the tester's 2 ns budget, and the
       final report gives its slack and insertion delay at each corner.
     - sign-off ``slack``, run 08 and run 09
   * - F4
     - The IR figure rests on one alignment of the chip's M8 stripes. With the
       top ``VDD`` stripe at y = 130 um instead of 140 um the drop was 4.81%.
     - serious
     - M7 straps every 3.6 um instead of 10.8 um, and the pixel RAMs on a
       grid of their own with M5 straps every 1.08 um. The drop is computed
       at six offsets and the configuration keeps the worst.
     - ``make ir-offsets``, run 08
   * - F5
     - No spare cells for a metal-only change.
     - moderate
     - 62 clusters of 17 cells (1,054 cells, 1.5% of the placed cells) after
       placement, inputs on tie cells, kept out of the Vt-mix figure.
     - stage ``3_5_spares``, run 08
   * - F6
     - Two mutants survive the default draw, one argued and not shown
       equivalent.
     - moderate
     - The interface document bounds header acceptance and the port checker
       asserts it, which catches the delayed inter credit. The proof of the
       ``slot_have_left`` mutant is undecided, so it stays a listed survivor.
     - sign-off ``mutants``, run 09; ``make mutant-proof``
   * - F7
     - Run records give the sign-off figures but no worst paths.
     - minor
     - ``scripts/worst_paths.py`` takes the worst ``func`` and ``shift`` paths
       out of the sign-off's reports into the run records.
     - run 09
   * - F8
     - The die-area goal stood only in the project's configuration.
     - minor
     - The goal is in the locked limits, and the project's copy is gone.
     - sign-off ``lock`` and ``goals``, run 09
   * - F9
     - Hold at FF is +7.0 ps, within what flat chip timing usually costs a
       block (4 to 6 ps).
     - moderate
     - Hold at FF must stay at least +6 ps, and the integration notes give the
       margin that the block leaves.
     - sign-off ``slack``, run 09

Release 1.0 review
------------------

Release 1.0 was read again, and rebuilt from a clean checkout, before the
metal-only revision 1. Each row names the run that closes it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 14

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - G1
     - The flow SDC says that the sign-off holds ``scan_en`` by case analysis
       in each mode, but since run 08 the ``shift`` mode leaves it free and
       times it.
     - minor
     - The comment now says that ``func`` holds it low and ``shift`` times it
       against the tester's 2 ns budget. The rebuilt release layout is
       unchanged (same DEF sha256).
     - ``make eco-start``, run 10
   * - G2
     - The hand-off test times SS and FF only, so nothing reads the TT Liberty
       model that the views deliver.
     - moderate
     - The test times SS, TT and FF, on release 1.0's views and on revision
       1's. At TT the model's clock latency is within 3.5 ps of the block's
       own and every port arc within 2.0 ps on the unsafe side.
     - ``make handoff-test``, run 10 and run 11
   * - G3
     - The layout picture is dominated by the 136 M7 supply straps, so the
       units, the macros and the port edges cannot be told apart.
     - minor
     - ``flow/picture.py`` colours the cells by unit (unnamed cells by a vote
       of their neighbours on shared nets), outlines the macros and spare
       clusters, leaves the straps out and, for revision 1, marks the ECO's
       cells and nets.
     - ``doc/layout_release_1_0.png``, ``doc/layout_rev1.png``, run 10
   * - G4
     - No bench case makes the freed buffer half the binding edge of the
       header acceptance bound.
     - moderate
     - The ``backpressure`` run holds the record of block n-2 until block n's
       command and headers are offered, so that the freed half binds four
       times, and it fails if it never does. A design that frees the half a
       cycle after the record is taken (``tests/cases/mutants/200_*``) fails
       the bound in nine runs, and its on-time control passes all twelve.
     - ``make bench``, run 10
   * - G5
     - The ``slot_have_left`` mutant (108) is undecided after 1,800 s of a
       whole-unit proof.
     - minor
     - The decoder alone differs at its own output ``slot_have_left[0]`` (9 s),
       so it cannot be proved there. The decoder with the neighbor registers
       differs after 35 s only for an input sequence that the unit never
       produces (a release with no block owned). With the sequencer, skids and
       reset added, the proof is undecided after 1,352 s. A property proof on
       the whole unit then shows that the neighbor, the one reader of the
       mutated register, never copies it while it may differ; a control patch
       fails the same proof. The mutant changes no output in function mode
       from a reset.
     - ``make mutant-proof-decoder``, ``make mutant-proof-pair``, run 10;
       ``make mutant-hazard``
   * - G6
     - The GDS carries the date of its writing, so no rebuild reproduces the
       release record's GDS sha256.
     - moderate
     - The GDS is written without time stamps. The same DEF now gives the
       same GDS bytes, and release 1.1's record gives both layouts' GDS
       hashes from the clean checkout.
     - ``make gds``, run 11

Fast grade review
-----------------

The plan for a fast grade, revision 1 hardened again at 833 ps as a drop-in for release 1.0,
was read against release 1.0's layout before the grade's first run. Each row names the run
that closes it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 14

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - H1
     - Release 1.0's grid has 0.13 points of margin at the worst M8 offset at 1.0 GHz, and the
       standard cells draw at least a fifth more current at 833 ps.
     - high
     - The starting layout read 3.20% on release 1.0's grid. The grade's M7 straps stand every
       2.4 um for each net instead of 3.6 um, derived in the plan, which took the drop at the
       same offset to 2.43%. The M7 supply pins change, as the integration notes say.
     - sign-off ``ir``, runs 12 and 13; ``make ir-offsets GRADE=fast``, run 14
   * - H2
     - Each input skid buffer's valid reaches the enables of its 128 registers, and at 833 ps
       the writeback valid keeps 303 ps while hold buffers sit on the registers' D pins.
     - high
     - The hold padding of each stream's data goes on the data bit's own net ahead of the mux
       that the valid selects, so the valid's path carries none, and the layout is built with
       20 ps more on every stream budget.
     - sign-off ``slack``, runs 13 and 14
   * - H3
     - Release 1.0 is 92.4% RVT because the flow recovers to RVT; at 833 ps the Vt assignment
       must be planned.
     - moderate
     - Synthesis maps to SLVT too (13% of cells), repair may use SLVT from the first placement
       repair on, and no cell is swapped back, because the recovery's floors failed at
       sign-off both ways (run 13). The shares at every stage and the leakage are reported.
     - ``make vt-mix-stages GRADE=fast``, run 14
   * - H4
     - The grade would be timed at 1.0 GHz if its configuration took the common settings'
       modes.
     - high
     - The modes and the grid's feed points moved out of the common settings into a file of
       each grade; the grade's sign-off reads ``constraints/fast/func.sdc`` and its design
       description says 0.833 ns.
     - sign-off ``period_ns`` 0.833, run 14
   * - H5
     - The reset reaches every ready and ``res_valid`` through one gate, leaving 103 ps to
       ``wb_ready`` at 833 ps.
     - high
     - The reset's nets to these outputs route on M6 and M7 at three times the least width,
       and the port buffers stay, which sign-off requires, at the size that placement gave
       them. The flow reads these paths about 34 ps worse than sign-off, so the layout
       constraints give the reset 170 ps; sign-off times 200 ps and passes them with 8.2 ps
       (run 15). The ports behave as in release 1.0.
     - sign-off ``slack``, runs 13 to 15
   * - H6
     - The floorplan places the pins from the RAM positions, so a moved macro would move pins.
     - moderate
     - The grade's floorplan places every pin from release 1.0's final DEF with place_pin.
     - sign-off ``frozen`` (ports, pins, pin order, outline), run 14
   * - H7
     - A new clock tree that lands away from release 1.0's insertion moves every port budget
       against an unchanged chip.
     - high
     - The grade's tree came out 17 ps later at SS (run 14). The first two levels of each
       clock net's tree move to SLVT after the ECO (run 15: -6.2, -1.4 and +2.3 ps against
       release 1.0 at SS, TT and FF), and the hand-off test times the grade's views in a top
       balanced to release 1.0's and requires the insertion within 10 ps.
     - ``make handoff-test HANDOFF_BALANCE=views``, runs 14 and 15
   * - H8
     - Release 1.0 uses 55.8% of the fixed core, so about 870 um2 stand between it and the
       floorplan check's bound of 58%.
     - moderate
     - SLVT in synthesis saved 345 um2 against RVT and LVT alone. The area budget is in the
       plan.
     - ``make check-final-floorplan GRADE=fast``, run 14
   * - H9
     - The hand-off test timed a path between ports in the top by its worst slack at the
       capture register, whose setup differs between edges, and set it against the block's
       longest path on either edge: on run 14's views the reset's arcs read up to 11 ps short.
     - moderate
     - The top's path is found for each edge at the output pin and the longest taken. A fault
       that gives ``res_valid`` another corner's arcs fails the item.
     - ``make handoff-test HANDOFF_FAULT=output_corner``, run 15


Leakage recovery review
-----------------------

Release 1.2's fast grade leaks 78.4 uW in its standard cells at TT, five times release 1.0's
after recovery, because no cell was swapped back after closure. Before a recovery on the
grade's routed layout, the flow's timing was read against the sign-off's on that layout. Each
row names the run that closes it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 14

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - J1
     - Read with the flow's timer and extraction and the specification's constraints,
       ``rst_n`` to ``src_ready`` is -26.0 ps at SS where the sign-off reads +8.2 ps (run 17). The flow
       takes another reference register for the port budgets and times its clock late for the
       launch and early for the capture without reconvergence credit (33 to 35 ps apart); the
       sign-off counts one arrival for both.
     - high
     - The recovery times and decides in OpenROAD, as the sign-off does, on an extraction
       equal to the sign-off's, with the constraints read between two reads of the SPEF. The
       reset paths then read as the sign-off's (0.0 ps apart). The place-and-route tool only
       applies the swaps.
     - ``make recovery-correlation``, runs 17 and 18
   * - J2
     - The flow's input paths read up to 14 ps better than the sign-off's at SS and its input
       hold up to 13 ps better at FF, because its reference register is chosen before
       extraction, so a recovery by the flow's figures would break input paths at sign-off.
     - high
     - The stage chooses the reference register on extracted arrivals, with one corner loaded
       a session, and then reads every input path as the sign-off does (run 17). With SS and
       FF loaded together it read them 1.2 ps better, which the input floor's 1.3 ps still
       covers.
     - ``make recovery-correlation``, run 17; rounds of run 18
   * - J3
     - The grade's SLVT cells carry about three quarters of its standard-cell leakage, and many
       of them, and of its LVT cells, have far more setup slack than their Vt needs.
     - moderate
     - SLVT cells go to LVT first and LVT cells to RVT after, from the most slack down, ranked
       by leakage saved against the delay that each step adds.
     - run 18
   * - J4
     - The stream data's hold pads and the port buffers set the port arcs that the chip times
       against, so their Vt changes the models.
     - moderate
     - They may change Vt under the port floors, and the hand-off test judges the recovered
       views alone and in a top balanced to release 1.0. The run record lists the port
       buffers that moved.
     - ``make handoff-test``, run 18
   * - J5
     - A register of another Vt has other clock-to-output, setup and hold times and clock pin
       capacitance, so the insertion and skew move although the tree is frozen.
     - low
     - The clock tree's cells keep their Vt. The clock tree report and the insertion against
       release 1.0 are taken again on the recovered layout.
     - ``make clock-report-only``, ``make handoff-test HANDOFF_BALANCE=views``, run 18
   * - J6
     - The grade's clock reaches its registers 6.2 ps before release 1.0's at SS, and the
       balanced top takes that lead off every input's setup, so an input path recovered to
       +5 ps would read -1.2 ps there.
     - high
     - Input paths keep 5 ps plus the 6.2 ps lead plus the 1.3 ps gap, 12.5 ps in the stage.
     - ``make handoff-test HANDOFF_BALANCE=views``, run 18
   * - J7
     - A floor kept in the stage's own reading fails at sign-off by whatever gap remains.
     - high
     - Each class's floor is 5 ps plus its gap from run 17, and the comparison is taken again on
       the recovered layout, whose worst endpoints differ from the grade's.
     - ``make recovery-correlation``, run 18
   * - J8
     - A load set after the SPEF is not timed until the SPEF is read again, so output paths
       would read about 19 ps optimistic at SS.
     - moderate
     - The stage reads the SPEF, the constraints and the SPEF again, as the sign-off does.
     - ``flow/recovery_session.tcl``, run 17
   * - J9
     - Swapping cells but not the fill between them leaves fill and decap of another Vt as
       implant islands, which the kit's deck does not catch.
     - moderate
     - After the swaps, each fill and decap cell takes the Vt of the nearest cell to its left
       in its row, the flow's own fill rule, which the grade follows at all but 8 of its 97,864
       fill and decap cells.
     - ``scripts/vt_swaps.py`` and ``scripts/gds_layers.py``, run 18
   * - J10
     - Run 15's 78.36 uW comes from the flow's power report with its layout constraints, which
       leave ``scan_en`` free; the sign-off's constraints hold it low and could weight states
       otherwise.
     - low
     - The leakage before and after is taken in one session setup, that of run 15's Vt stage,
       which gives 78.36 uW on the start.
     - ``flow/leakage.tcl``, run 18
