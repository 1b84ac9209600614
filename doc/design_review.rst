SUTTON-TCE design review
========================

The plan was reviewed before design work started, by reviewers who had no part in it and
who had only the requirements and the plan. They worked concrete cases through it and
reported only faults that they could show. A second reading of the plan against the
requirements added SR-1 and SR-2. SR-3 was found while the tile schedule was built, and SR-4
in the first placement of the top. DR-11 to DR-14 were found when the engine was rebuilt at
``LANES`` = 1, and DR-15 in a review of commit ``da2bf24``. DR-16 to DR-20 were found in
the plan of the output drain change of release 1.1, DR-21 in the plan of the two-lane
derivative of release 1.2, DR-22 to DR-31 in the plan of the 1.1 GHz speed grade of
release 1.3 and its finding on the hand-off timing models, DR-32 to DR-36 in the plan
of the power recovery of release 1.4, and DR-37 to DR-40 in the plan of the spare cells and
the metal-only change of release 1.5. SR-5 to SR-8 were found in that change's trials on
the base's routed database.
Each fault up to SR-4 is fixed in *SUTTON-TCE plan* and
*SUTTON-TCE interface*, DR-11 to DR-15 in the outlines, the plan, the lane header,
testbenches and scripts, DR-16 to DR-20 in the ECO level's patches, scripts and sign-off
configuration, DR-21 in the derivative's bench patch and sign-off configuration, DR-22 to DR-26 in the
model comparison and the integration notes, DR-27 to DR-31 in the speed grade's RTL
patches, constraint files and scripts, and the last column names the test or run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A configuration packet (BC1, 4 blocks) takes effect at the first beat of strip S2
       while the feeder still reads strip S1 (BC7, 16 blocks). S1 is then encoded as BC1
       and blocks 4 to 15 are never sent.
     - serious
     - The writer stores the configuration in force with each strip at its first beat, and
       the feeder takes format, width and tag from the strip it reads.
     - top bench run ``test=config``
   * - DR-2
     - With ``s_axis_tvalid`` high every cycle, a beat waits for a macro that the feeder
       reads, and the beat after it, accepted because ``s_axis_tready`` comes from a flop,
       has nowhere to go.
     - serious
     - A two-entry skid buffer in front of the write ports, with ``s_axis_tready`` high
       only while at most one entry will be occupied.
     - top bench run ``test=hold_valid``, and the skid-buffer overflow assertion in the
       RTL
   * - DR-3
     - The plan's step table gave 94 + 312 / ``LANES`` cycles, 406 at ``LANES`` = 1 against
       a block time of 400, and the fixed 16 cycles outside the tile do not scale with the
       latency limit.
     - serious
     - One header gives block time and result limit for each ``LANES`` to the tile and the
       feeder. A ``LANES`` value whose real schedule misses its row is not legal.
     - sequencer test at ``LANES`` 1 to 4, and the trial synthesis record
   * - DR-4
     - Loading the result register when a 256-cycle schedule ends gives 2 + 9 + 3 + 256 + 2
       = 272 cycles with no margin, and 273 with one more register.
     - minor
     - The result register loads at one fixed step, at most 250 at ``LANES`` = 2, and the
       latency table counts every register.
     - tile bench figure ``result_cycle``, and the latency assertion in the top RTL
   * - DR-5
     - With 1-block strips and ``m_axis_tready`` low, a 16-entry strip-record FIFO stops
       the feeder after 16 blocks with 496 output slots empty.
     - minor
     - 32 strip records, and the interface states the capacity for narrow strips.
     - top bench run ``test=narrow_stall``
   * - DR-6
     - The LVT flop is 1.40 times slower at SS than at TT, so an SRAM read of 218 ps at TT
       is nearer 305 ps at SS than the 240 ps that a 10% derate gives.
     - minor
     - SRAM outputs are registered in the cycle after the read, SRAM paths are budgeted at
       1.4 times their typical delay, and all SRAM timing is marked as an estimate.
     - placed and routed timing reports of the top
   * - DR-7
     - The sequencer resets to idle, so every clock-gate enable is 0 during reset and the
       gated flops never see the synchronous reset.
     - serious
     - Every clock-gate enable is forced on while reset is asserted.
     - four-state reset simulation, and top bench runs ``test=reset_traffic`` and
       ``test=reset_timing``
   * - DR-8
     - ``s_axis_tready`` resets in the same edge as the writer, so a beat completes its
       handshake in the first reset cycle and is dropped. ``m_axis_tvalid`` alike.
     - serious
     - Both are cleared one cycle before the logic enters reset and released one cycle
       after it leaves.
     - top bench runs ``test=reset_traffic`` and ``test=reset_min``
   * - DR-9
     - The top's logic left reset one cycle before the tiles, so the collector wrote a stale
       result of ``u_tile7`` as block 0.
     - minor
     - One distribution stage drives the tiles and the top's logic alike.
     - top bench run ``test=reset_min``
   * - DR-10
     - The platform's SRAM model ORs each write into the old word, so the second strip in a
       half and the second lap of the output ring read back wrong data.
     - serious
     - The project's own SRAM model with plain writes and X on ``rd_out`` when disabled,
       named for sign-off.
     - top bench run ``test=workload``, which goes round every ring more than once, on RTL
       and netlists
   * - SR-1
     - ``rst_n`` falls on the sampling edge of the first synchronizer stage, whose output
       may stay undecided for much of the next cycle. The plan used that output to force
       ``s_axis_tready`` and ``m_axis_tvalid`` low, so the running fabric could sample an
       intermediate level.
     - serious
     - The handshake flops are cleared from the branch stage and held low until the
       distribution stage has released.
     - top bench run ``test=reset_min`` (order of the edges), and the crossing check of
       sign-off on the netlist
   * - SR-2
     - A surface 516 texels wide is sent as strips of 128 and 1 blocks in turn. With fixed
       input halves, the writer waits for the wide strip's half to be read out although
       the other half holds one block, which gives 34.0 cycles a block against 32.
     - serious
     - Each input SRAM is a 256-word ring, a strip takes only its width, each word is freed
       once read, and a 32-entry queue holds the strips' configurations.
     - top bench run ``test=alternate``
   * - SR-3
     - The plan's table lets the result register load at step 409 at ``LANES`` = 1,
       after the block time of 400 has ended and the next block has started.
     - minor
     - The result step is held to the block time less one cycle as well.
     - sequencer test at ``LANES`` = 1
   * - SR-4
     - The plan sends the strip records from the feeder at the west end to the reader at the
       east end, the output credits back, and the distribution stage's reset to every tile,
       each in one cycle across a row of about 630 um. A flop-to-flop path across it takes
       about 1000 ps of repeaters at SS, and the placed top missed 1.0 GHz by 445 ps.
     - serious
     - Records and credits cross in one register stage per tile pitch, and the reset
       reaches every tile and both ends through a balanced register tree, all placed in
       the distribution strip.
     - placed timing of the top, and top bench runs ``test=narrow_stall`` (capacities) and
       ``test=reset_min`` (reset edges)
   * - DR-11
     - At ``LANES`` = 1 the tile's cells take 52.5% of the core of the frozen tile outline,
       which was sized from the synthesis at ``LANES`` = 2. The outline no longer follows
       the plan's sizing rule, and the top's die and bumps follow from it.
     - serious
     - Both outlines and the bump file are derived again from the synthesis at ``LANES`` = 1:
       the tile is 54.432 x 162.000 um and the top 600.372 x 171.180 um (*SUTTON-TCE plan*,
       section *Floorplan*).
     - the placed check of CI (57.6% at the floorplan, outline 1:3.00), the bump step of
       ``make signoff``, and the sign-off verdicts of both levels (runs tile-4 and top-7)
   * - DR-12
     - ``test=reset_timing`` cut traffic at points chosen for ``LANES`` = 2. At ``LANES`` = 1
       the tiles' timers had nearly run out at those points, so a feeder block timer that a
       reset leaves running passed the run (bench and cases of ``67781f2`` on the mutated
       copy, 194 checks passed).
     - serious
     - Each reset follows the last block of a round by a delay derived from the block time
       and the result step, so that ``rst_n`` is first sampled low 15 edges after the eighth
       tile's row-0 read of its next block. A probe in ``make bench`` measures the distance
       and fails the run outside 10 to 20 edges.
     - top bench run ``test=reset_timing`` (15 edges at each of the three resets), and the
       feeder-timer mutant, which that run catches at ``LANES`` = 1 (block 7 leaves at edge
       731 after ``rst_n`` rises instead of 452)
   * - DR-13
     - The unit test scripts passed ``TCE_LANES`` = 2 as a define unless ``LANES`` was set,
       and the define overrides the header. After the header moved to ``LANES`` = 1, every
       unit test but the sequencer's still ran at ``LANES`` = 2.
     - minor
     - The define is passed only when ``LANES`` is set, and every unit log prints the lane
       count and where it came from. The sequencer test still sweeps ``LANES`` 1 to 4.
     - the unit logs of ``make unit``, all 19 of which print ``LANES 1``
   * - DR-14
     - The project's copy of the limits still asked for 32.0 cycles a block, which the
       workload run at ``LANES`` = 1 fails with 50.0, and the lock check saw the copy differ
       from the locked limits. The workload run's own bound was ``BLOCK_CYCLES`` / 8 + 0.5,
       looser than the goal.
     - minor
     - The copy takes the locked goal of 50.0 with the header change, and the bench bound
       is ``BLOCK_CYCLES`` / 8 exactly, 50.0 at ``LANES`` = 1.
     - the lock and bench checks of the top's sign-off, with ``FIGURE cycles_per_block
       50.0`` from ``test=workload`` (run ``build/signoff/hA_top``)
   * - DR-15
     - At ``LANES`` = 1 the plan limited the result step to 399 cycles (block time less one),
       the lane header's ``RESULT_LIMIT`` was 409 and the latency assertion checked
       16 + 409 = 425 cycles. A schedule with a result step of 405 would have broken the
       plan's rule and still passed the assertion.
     - minor
     - The plan derives ``RESULT_LIMIT`` once, as the smaller of the block time less one and
       the scaled latency limit less 16, and the header, the tile bench, the sequencer test
       and the assertion all take 399 from the header.
     - the tile bench's result-step check and the engine's ``latency_within_limit``
       assertion, both seen to fail with a header copy of 329; ``make unit``
   * - DR-16
     - A read issued in cycle t reaches the output register at edge t+3. With the room
       decision taken from registered state and three blocks of storage with the output
       register, cycles 0 to 2 read and cycle 3 finds three blocks held and reads nothing,
       so 512 blocks drain in about 683 cycles. Counting the same cycle's send instead
       puts ``m_axis_tready`` on the SRAM enables.
     - serious
     - Four blocks of storage with the output register: a three-entry FIFO, with a read
       while fewer than four blocks are held in the two pipeline stages, the FIFO and the
       output register. ``m_axis_tready`` moves only the FIFO's read pointer, its count and
       the output register's enable.
     - the engine bench's drain check in ``test=narrow_stall``: 528 cycles for the full
       buffer against a bound of 532 (512 cycles, two for each of the 8 collector writes
       in the window, a fill of 4); seen to fail with 693 cycles on a reader with room for
       three blocks, and with 1,054 on the release 1.0 RTL. Sign-off goal
       ``bench_drain_cycles``
   * - DR-17
     - The top's design description lists twelve bench runs, the most that sign-off
       allows, so a new drain run fails the ECO level's design check.
     - serious
     - The drain measurement sits in the existing ``narrow_stall`` run (24-block strips),
       with ``m_axis_tready`` toggling and random drains there and a reset in mid-drain in
       ``reset_traffic``.
     - sign-off's design and bench checks of ``tce_top_eco1`` (twelve runs); the drain
       check seen to fail on the release 1.0 RTL
   * - DR-18
     - ``runs/signoff.csv`` has no rows for ``tce_top_eco1``, so the level's first whole
       run fails its record check, and ``make release`` never records.
     - minor
     - The ECO level's first whole sign-off ran with ``--record`` and its rows are
       committed.
     - the record check of the release run
   * - DR-19
     - The top's scan shift traces the netlist against the chain file of ``tce_top`` and
       refuses a flop that the file lacks, and an odd count of inserted flops flips the
       recorded inversion of every flop after them. The hand-off would ship the stale file.
     - minor
     - The ECO stage writes its own chain file with positions and inversions, spreads the
       new flops over the four chains within one flop of each other in the east part, and
       the scan shift and the hand-off read that file.
     - ``make scan-shift LEVEL=tce_top_eco1`` on the routed netlist (8,014 bits), which
       refuses the release 1.0 chain file (1,761 traced flops differ); the placed check
       ``make check LEVEL=tce_top_eco1``
   * - DR-20
     - About 300 new scan flops add about 150 fF of clock pins, which one BUFx12 leaf
       drives at about 137 ps transition at TT, above the 60 ps clock-pin slew that
       sign-off applies.
     - minor
     - The new flops are shared over the stream reader's own 25 clock leaves, nearest
       first, each taking back the sinks it loses and at most 20 fF more. No leaf buffer
       is added.
     - sign-off's electrical check (slew) and the ``[frozen]`` clock_tree check of
       ``tce_top_eco1``
   * - DR-21
     - In ``test=narrow_stall`` with 24-block strips, 512 blocks are held and
       ``m_axis_tready`` is then held high. At a block time of 256 cycles the second round
       of results is written from edge 519, as the held blocks run out at about edge 527,
       and blocks then arrive every four edges. Release 1.1's window, which closes after
       more than four empty edges, runs on to about edge 553 for 528 blocks against its
       limit of 548, so the derivative's bench fails.
     - serious
     - The derivative's own bench patch, applied after release 1.1's, ends the timed window
       after the held blocks and the first round's eight results with ``m_axis_tready``
       high, and after the held blocks alone when it toggles or is random. The limit adds one
       cycle for each second-round write that takes a read slot of the window, two for the
       full buffer, so the goal ``bench_drain_cycles`` of ``tce_top_lanes2`` is 534.
     - all twelve runs of the engine bench at ``LANES`` = 2 (``make bench-top
       LEVEL=tce_top_lanes2``): 530 cycles for the full buffer against 534. Release 1.1's
       window failed there with 552 cycles against 548, and the patched check fails on the
       release 1.0 stream reader with 1,038 cycles. Sign-off goal ``bench_drain_cycles`` of
       ``tce_top_lanes2``
   * - DR-22
     - A plan to bake the 5% OCV derates into the tiles' clock-to-output arcs. The top's
       constraints derate every cell delay, the tiles' arcs included, so a derated early arc
       would be derated again at the top and lose about 11 to 13 ps of hold at FF on the
       hops and on ``u_tile7``'s scan outputs, against +6.7 ps of margin on the derivative.
     - serious
     - The plan was withdrawn. The integration notes state the models' convention: delay
       arcs underated, for the reader's own cell-delay derate, and check arcs derated.
     - ``make model-compare`` on the derivative top against its sign-off (run record
       *Timing model convention*), in ``func`` and ``shift`` at SS and FF
   * - DR-23
     - The tiles' views are the macro Liberty of every top layout and are hashed into every
       top stage key, so any change to their text rebuilds the released tops on new models
       and changes their GDS sums.
     - serious
     - A corrected model is written by its own script (``make model-correct``) to its own
       folder and key, ``build/LEVEL/handoff_corrected``, and the flow's views and hand-off
       files stay byte-unchanged.
     - the GDS sums of the released levels in the release run
   * - DR-24
     - The views' constraints have no driving cell, so ``clk`` is timed at 0 ps slew, while
       the tiles' outputs see 1 to 3 fF in a channel and their clock pins the top tree's
       slew. A bound checked at 0 ps and 10 fF is not where the models are read.
     - minor
     - The comparison names the load, the slews and the timing that it refers to: a
       ``BUFx4_ASAP7_75t_L`` on every input, 10 fF on every output, the ``clk`` pin slew of
       the wrapper and of sign-off, and the sign-off command's reports of the same layout.
     - ``make model-compare`` (run record *Timing model convention*, table *Conditions of
       each corner*)
   * - DR-25
     - At the tops ``rst_n`` has a ``set_max_delay -ignore_clock_latency`` bound and a hold
       false path, so a comparison with clocked timing fails or skips it.
     - minor
     - ``rst_n`` is a class of its own, compared with its max-delay path to the first
       synchronizer stage. Its model arc gives 206 to 344 ps more than sign-off on the
       derivative, so the corrected models move only that arc.
     - ``make model-compare`` and ``make model-correct`` of each top in the release run
   * - DR-26
     - Each top's sign-off names the tiles' ``func`` models, which have no ``scan_en`` arcs,
       so the top's ``scan_en`` tree into the eight tiles is not timed by the tops'
       sign-off in ``shift``.
     - minor
     - Flat timing in ``shift`` at SS and FF, which reads the tiles' netlists and
       parasitics, prints the worst setup and hold from ``scan_en`` into each tile and
       fails where a tile has no such path.
     - ``make flat-timing`` in ``shift`` of every top level in the release run
   * - DR-27
     - The grade's tile in the derivative's outline. The floorplan sizes the die from the
       synthesized area at 58%, and the placed checks hold the start to 56% to 60% and the
       placed utilization to 75%, while the derivative grew 16.8% in cell area from
       synthesis to routing at 1.0 ns.
     - serious
     - The grade's outline is derived by release 1.0's rule from its own synthesized area
       at 0.909 ns with its patches, 57.888 x 172.800 um, and frozen at its first full
       pass. The locked limits carry no outline goal.
     - ``make check`` of ``tce_tile_lanes2_1100`` (57.5% at the floorplan, 65.0% placed)
       and the derivation in *SUTTON-TCE plan*, section *Release 1.3*
   * - DR-28
     - ``u_fit.product_sum`` takes the sum of both lanes' products and its own value, so
       its path returns to itself and a later clock on it gains little. A rule that allows
       an RTL fix only far below zero after placement leaves it short at sign-off.
     - serious
     - The trial at 0.909 ns through the tree stage names the classes, and those within
       about 15 ps of failing after placement or failing after the tree get RTL fixes first.
       The flow uses no useful skew.
     - the trial of run record *1.1 GHz speed grade* (the product sum at +44.7 ps placed
       and +41.7 ps behind the tree's repair, so no fix) and the grade's sign-off
   * - DR-29
     - ``rst_n`` reaches the ``ICGx1`` enables through ``enable | ~rst_n``, the gates are
       kept from sizing, and at 0.909 ns with a 450 ps budget about 204 ps is left from the
       pin to ENA.
     - serious
     - The tile's ``rst_n`` budget is derived again from the grade top's measured arrival
       at the tiles' pins, 300 ps against a worst measured 221.9 ps. No registered gate
       enable was needed.
     - ``make tile-pin-arrivals`` of the grade top in the release run, the trial's
       tree-stage timing and the grade's sign-off
   * - DR-30
     - ``s_axis_tvalid`` and ``s_axis_tuser`` reach ``held_words``, ``word_free`` and the D
       input of ``s_axis_tready`` through the stream writer's accept logic, which also
       enables about 140 flops, so at 0.909 ns its budget falls from 520 to 429 ps.
     - minor
     - The grade's RTL fix 2 forms ready and the word count for both outcomes of the accept
       from registers and loads the spare whenever it holds no waiting beat, with the ports
       and the cycle behaviour unchanged.
     - the grade top's trial (-36.8 ps behind the tree's repair before the fix, +0.5 ps
       after), its sign-off and flat timing, and the engine bench at 0.909 ns
   * - DR-31
     - The released constraints hold the period and budgets as figures that the stage keys
       hash, flat timing named the top's 1.0 ns constraints whatever the level, the benches
       default to 1.0 ns and the top's ``rst_n`` bound of 1000 ps is called one period.
     - serious
     - The grade has constraint files of its own with its figures. Flat timing reads the
       level's own constraints, prints the period and fails when it differs from the
       level's. The grade's benches run with ``+period_ns=0.909``, and its ``rst_n`` bound
       is one period of 909 ps.
     - the released GDS sums in the release run, the flat timing's period check seen to
       fail (run record *Flat timing at the level's own period*), and sign-off's power and IR
       checks of the grade
   * - DR-32
     - The power recovery's first plan gated the 128 data bits of both through-buses on a
       valid beat, but the locked tile bench compares ``in_e_data``, ``in_e_format`` and
       ``res_e_data`` with the west pins of the last edge whatever the valid bit, so every
       tile run would fail at the first idle edge.
     - serious
     - The through-bus registers are not gated. The recovered tile's pins behave as the
       derivative's in every cycle.
     - the locked tile bench on ``tce_tile_lanes2_lp`` in the release run, in CI and in
       sign-off's bench and gate-level runs
   * - DR-33
     - The tile's power figure comes from ``test=spaced``, whose random idle-cycle bus data
       the engine's feeder never drives, so gating the buses would have counted bench-only
       toggling as a saving.
     - serious
     - The buses stay as they are, so both figures carry the same bench traffic. The
       breakdown gives the through-bus registers' and their logic's share, and the
       integration notes state that the tile figure is high for the engine by it.
     - the breakdown in run record *Power recovery of the two-lane derivative*, and
       sign-off's power goals of both levels
   * - DR-34
     - A clock gate on a bus register would take its enable from ``in_w_valid`` with no
       cycle to spare, behind the subtree's early clock and the pin's hold pad.
     - minor
     - No gate sits on the through-buses. Every new gate enable is a register output: the
       solver's ``stepping`` and ``forming`` registers, set from the timeline a cycle
       ahead, the lanes' valid bits, and the feeder's and reader's registered read
       enables.
     - the recovered tile's and top's sign-off timing
   * - DR-35
     - The SRAM enables and the block buffer's four gates were already in the RTL, and no
       planned change touched a top register, though all 3,534 of the top's registers ran
       on the free clock.
     - serious
     - The two means are dropped. The feeder's and the stream reader's capture registers
       load only in the cycle after a read, behind gates on the registered read enables
       (RTL means 3).
     - the top's breakdown in the run record and sign-off's power goal of
       ``tce_top_lanes2_lp``
   * - DR-36
     - Nine levels one after another take about 4.7 hours on eight threads, close to the
       time within which a run must end.
     - minor
     - ``make release`` runs four chains of levels side by side (release 1.0 and 1.1's
       three levels, the derivative, the speed grade and the power recovery), with the
       layout stages at the eight threads that the released layouts were made with and
       sign-off at its own thread count.
     - the release 1.4 record, with the split and the time
   * - DR-37
     - The interface gave bits 127:120 of a configuration packet as reserved and ignored,
       and the locked configuration case fills them at random: 6 of its 41 packets have
       non-zero bits 127:120. Beat 149 is the only packet accepted during a 13-block BC7
       strip. Under the version rule it is dropped, and every later strip is framed
       wrongly. The plan's "version 0 applies as now" hid an interface change.
     - serious
     - The change is stated as a change of the interface in *SUTTON-TCE interface*,
       section *Version field of release 1.5's change*, and in the integration notes, with
       bits 127:120 written 0 in every packet that must apply. The ECO level's bench and
       case files are ECO patches on copies (see SR-5). The locked case and bench stay as
       they are for every other level.
     - the ECO level's configuration run, passing on its RTL in CI, in the release run and
       in sign-off's bench and gate-level runs, and seen to fail on the base's RTL by
       ``make eco2-config-check``
   * - DR-38
     - Sign-off takes at most twelve bench runs, and the power recovery's engine bench
       already lists twelve, so a thirteenth run for the version rule fails ``design``.
     - serious
     - The version cases go into the ECO level's configuration run.
     - sign-off's design and bench checks of ``tce_top_lanes2_lp_eco2`` in CI
   * - DR-39
     - The new term lands on the class of ``s_axis_*`` into the accept logic, which sets the
       recovery top's worst slack, where a metal-only change cannot size a cell, and the
       plan measured its slack only after the base was frozen.
     - serious
     - The port groups hold NOR4, NAND4, AND4 and OR4 gates and drive-2 cells, and the ECO
       stage ran as a trial on the base's routed database before the base was signed off.
       Its slack at SS is written down, and each short result changed the spare plan and
       rebuilt the base (SR-6 and SR-7).
     - the trials in run record *Spare cells and the metal-only change* and the ECO level's
       sign-off at SS
   * - DR-40
     - The base's ``levels`` check needs the power recovery tile's sign-off, and a fifth
       top sign-off beside release 1.4's four (about 11 GB each) does not fit the machine.
     - minor
     - The base and the ECO run in the power recovery's chain after its top, one after the
       other, so that chain becomes the longest.
     - the release 1.5 record, with the split, the time and the peak memory
   * - SR-5
     - DR-37's fix kept the locked case's content for the ECO level. The six packets of
       non-zero version are exactly those meant to set a strip's configuration, so under
       the rule only 15 of the 28 strips framed as intended, the run ended inside a strip
       whose blocks were never checked, and no packet of another version stood between
       strips or last before a first beat.
     - serious
     - The ECO level's generator writes version 0 in every packet meant to apply and adds
       48 packets of other versions: 21 in the middle of a strip, 14 alone between strips,
       13 last before a strip after one of version 0, and 3 that wait while
       ``s_axis_tready`` is low. The patched bench counts each position and fails if one
       is missing.
     - the ECO level's configuration run, each position's check seen to fail on a case
       without it
   * - SR-6
     - Taken after their input buffers, some version bits pass the hold delay cells that
       their other loads need, and the new path missed setup. Taken at the ports, the path
       breaks sign-off's rule that every port meets a buffer before any logic.
     - serious
     - Each port group holds eight ``BUFx2``, and the change reads each version bit at its
       port through a spare buffer of its own.
     - sign-off's electrical check of the ECO level and the trials' slack
   * - SR-7
     - Without delay, the load enable from the version bits missed hold at FF by 12 ps, and
       a change that only rewires cannot add hold buffers.
     - serious
     - Bin groups hold an ``HB1xp67`` and port groups two each of ``HB1xp67`` and
       ``HB2xp67``. The ECO stage puts them one at a time between the zero test and each
       new enable, routing and timing after each, until the paths through the enable meet
       5 ps of hold in the flow.
     - the ECO level's sign-off at FF
   * - SR-8
     - One tie cell for a port group's 90 spare inputs was buffered by the timing repair,
       so spares hung on buffers that a change then leaves dangling.
     - minor
     - A tie cell drives at most eight inputs, all of one cell's inputs on one tie.
       ``make spare-map`` fails on a free spare whose input is not on a tie of its group.
     - ``make spare-map`` on the base in the release run
