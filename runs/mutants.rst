Mutant checks
=============

Sign-off's mutant check runs in CI on both levels with its default draw. The sections up to
*Rebuild at LANES = 1* were run at ``LANES`` = 2. In the run of
commit ``ace054e``'s CI (a fresh clone, 9 min 48 s for all of CI) both levels passed their
bars: the tile caught 27 of 30 mutants over all modules and 19 of 20 in control logic,
and the top 29 of 30 and 20 of 20.

Five mutants survived that draw. Each was then tried on a mutated copy of the RTL against
the tile bench.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
   * - ``tce_refit_divider.v:37``, ``negative`` stuck at 0
     - caught after two ramp blocks were added, whose refit pushes an endpoint below 0
   * - ``tce_quantize_mode1.v:47``, ``> 8'd2`` stuck at 1 in ``odd_square``
     - caught after six blocks were added in which the p-bit choice hinges on the square
       of a channel at 1
   * - ``tce_clock_gate.v:12``, ``~rst_n`` stuck at 0 in ``u_fit.setup.hand_gate``
     - cannot change an output: the registers behind that gate have no reset and are
       loaded again in every slot before any lane reads them
   * - ``tce_axis.v:118``, ``at == SHIFT_STEP`` stuck at 1
     - cannot change an output: the covariance is frozen from ``COV_READY`` on, so extra
       loads of ``matrix`` repeat the same value or are overwritten at ``SHIFT_STEP``
       before it is read
   * - ``tce_fit_setup.v:139``, bit 16 of ``value * 683`` stuck at 0 (top, ``u_tile6``)
     - cannot change an output: the BC1 palette feeds only the BC1 candidate's error, which
       never reaches the mode choice or the packing

Second draw
-----------

A second draw (``--seed 1``) also passed on both levels, with the tile at 28 of 30 overall
and 19 of 20 in control and the top at 30 of 30 and 19 of 20. It left four other survivors.
Each was applied by hand to a copy of the RTL and run against both benches.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
   * - ``tce_partition_score.v:361``, ``high_later1`` inverted in ``high_from1``
     - caught after eight BC1 blocks were added in which two texels of different colours
       tie at one end of the axis, one in each subset of the first shape. Every tile run
       fails 4 blocks and ``test=patterns`` fails 32.
   * - ``tce_feeder.v:194``, the reset inverted in ``tile_timer`` (top)
     - caught by the new run ``test=reset_timing``, in which the eighth block after two of
       the three resets leaves late
   * - ``tce_fit_setup.v:170``, ``kind[0]`` stuck at 1 in the mode 6 item of ``factor``
     - cannot change an output: only threshold 12 of a BC1 pass changes, which no BC1
       texel reads
   * - ``tce_endpoint_fit.v:245``, ``issue_last`` stuck at 0
     - cannot change an output: the extra issue cycles carry no valid texel, and the fit's
       clock stops before the issue count can wrap

The tie mutant changes which texel starts the BC1 fit when the highest projections of the
two subsets of the first shape are equal. It then takes the later texel instead of the
lowest. Random blocks almost never hold two colours with exactly the same projection. The
new blocks put every red and green level on two texels whose blues lie either side of a
middle value, so blue has no covariance with red or green, the axis has no blue component
and every pair ties. ``tests/make_cases.py`` keeps the blocks whose BC1 result changes
when the start takes the tied texel of the other subset, four at the high end and four at
the low end. They follow the narrow blocks in the tile cases (416 blocks now) and are sent
eight times each in ``test=patterns``.

The timer mutant leaves the block timer of ``u_tile7`` uncleared by a reset, so after the
reset the feeder waits for the stale count before it sends that tile a block. Only the
timing changes, and no run compared timing across a reset, although *SUTTON-TCE interface*
requires the engine to behave after reset exactly as after power-up. ``test=reset_timing``
sends a 16-block BC1 strip after power-up and then, three times, full-rate traffic cut by
a reset followed by the same strip. Each reset comes just after every tile has started a
block. Segment flag 16 makes the bench record the edge, counted from the rise of
``rst_n``, at which each block leaves, and compare every flagged segment with the first.
On the mutated copy it reports:

.. code-block:: text

   cycle 6907: segment 2 block 7 left at edge 514 after rst_n rose, segment 0's at edge 356
   ERROR cycle 6907: segment 2: 16 blocks leave at the same edges after rst_n rises as in segment 0
   cycle 6907: segment 4 block 7 left at edge 418 after rst_n rose, segment 0's at edge 356

The two survivors that cannot change an output were confirmed by the benches passing on
the mutated copies. The reasons hold at ``LANES`` = 2 with ``scan_en`` held at 0:

* In the netlist that sign-off mutates, ``factor_next`` is a mux tree in which the mode 6
  item is tested ahead of the BC1 item. The mutated comparator is the one for threshold
  12, the first of row 4, whose factor is picked on ``timeline[10]``. A BC1 slot
  therefore gets factor 106 there instead of 25. A BC1 lane forms its position from
  ``above[2:0]`` alone. Row 4 is loaded on the edge that ends setup cycle 12, the pass
  compares its texels in cycles 13 to 20, and the next slot loads row 4 again on the
  edge that ends cycle 24, before its own first compare. No texel of another candidate
  sees the changed value.
* With ``issue_running`` never cleared, ``issue_count`` counts on after the eighth group.
  Groups 8 to 11 give texel numbers of 16 and above, so ``issue_valid`` stays low, and the
  other issue fields reach only lane registers that are taken with a valid bit. A new pass
  would need the 5-bit count to wrap, 32 cycles after a pass begins. Every slot begins a
  new pass after 12 cycles, and the last pass begins at fit step 145. ``u_fit_gate`` runs
  the fit's clock for exactly the ``FIT_CYCLES`` + 1 edges from ``fit_start``, so it stops
  after fit step 164. The next edge that the fit sees is either the next block's start or
  a reset, and both clear the issue state.

.. list-table::
   :header-rows: 1

   * - Draw and level
     - Before (all, control)
     - After (all, control)
     - Run
   * - ``--seed 1``, tile
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - ``build/signoff/mut_seed1_tile``
   * - ``--seed 1``, top
     - 30 of 30, 19 of 20
     - 30 of 30, 20 of 20
     - ``build/signoff/mut_seed1_top``
   * - default, tile
     - 27 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - ``build/signoff/mut_default_tile``
   * - default, top
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - ``build/signoff/mut_default_top``

Each run was ``signoff run signoff/tce_<level>.toml --only bench,mutants -j 4`` with its
own ``--out``, and all four passed both checks. In the second draw the tile's survivors
are the two that cannot change an output, and sign-off reports ``tce_feeder.v:194`` as
caught by ``test=reset_timing`` and ``tce_partition_score.v:361`` by ``test=gaps``. The
default draw's survivors are the clock-gate reset and the ``SHIFT_STEP`` load on the tile
and the BC1 palette bit on the top, all explained above. Sign-off itself proved one tile
mutant and two top mutants of the default draw equivalent. The equivalence reasons above
were not proved with a formal tool, and the new run has not yet been through sign-off's
netlist simulation (``gatesim``).

To repeat a kill, copy ``rtl/`` into a build folder, apply the change there and run the
benches on the copy:

.. code-block:: sh

   make bench BENCH_DIR=build/mut_work/m4/bench BENCH_INCLUDES=-Ibuild/mut_work/m4/rtl \
     BENCH_RTL="$(ls build/mut_work/m4/rtl/*.v) tests/models/fakeram_256x128.v tests/models/icg_model.v"

Rebuild at LANES = 1
--------------------

Both levels were run on 2026-12-25 at ``LANES`` = 1, the header's default, with ``signoff
run signoff/tce_<level>.toml --only lock,design,bench,coverage,mutants -j 4`` and their own
``--out``. Every check passed in every run.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - ``build/signoff/hA_tile``
     - tile
     - 1,014 of 1,014
     - 410 of 410
     - 29 of 30 (1 proved equivalent)
     - 18 of 20 (1 proved equivalent)
   * - ``build/signoff/hA_top``
     - top
     - 1,289 of 1,289
     - 551 of 551
     - 28 of 30 (2 proved equivalent)
     - 20 of 20
   * - ``build/signoff/hA_top2``
     - top, with the late-tile part of ``test=reset_timing``
     - 1,289 of 1,289
     - 551 of 551
     - 29 of 30 (2 proved equivalent)
     - 20 of 20

The top's workload run gave ``bench_cycles_per_block`` = 50.0 in both top runs, and the
tile's bench gave ``bench_result_cycle`` = 330. Five mutants survived the first runs.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
   * - ``tce_clock_gate.v:12``, ``~rst_n`` stuck at 0 in ``u_fit.setup.hand_gate`` (tile)
     - cannot change an output, as at ``LANES`` = 2
   * - ``tce_axis.v:118``, ``at == SHIFT_STEP`` stuck at 1 (tile)
     - cannot change an output, as at ``LANES`` = 2. The front half's schedule does not
       depend on the lane count.
   * - ``tce_fit_setup.v:139``, bit 16 of ``value * 683`` stuck at 0 (top, ``u_tile6``)
     - cannot change an output, as at ``LANES`` = 2
   * - ``tce_refit_divider.v:38``, ``load`` inverted as the enable of ``negative`` in
       ``u_fit.solvers[0].solver.dividers[5]`` (tile)
     - cannot change an output at ``LANES`` = 1, see below
   * - ``tce_feeder.v:198``, bit 4 of ``u_tile7``'s ``tile_timer`` stuck at 0 in its
       decrement (top)
     - caught by ``test=reset_timing`` in ``build/signoff/hA_top2``, after its late-tile
       part was added

The timer mutant makes the block timer of ``u_tile7`` run out after 207 cycles instead of
399. The feeder serves the tiles in order, so in a steady stream ``u_tile7`` gets its block
four cycles after ``u_tile6``, whose own timer holds both back, and no run had a gap in the
input just before a block of ``u_tile7``. ``test=reset_timing`` now ends with eight parts,
one for each tile. Each lets the engine go idle, sends blocks up to the tile before the one
under test, holds the input for three block periods and then sends a 16-block strip. The
tile under test starts about half a block time after its neighbour, and the round comes back
to it while its timer still runs. The same change made by hand to a copy of the RTL, with the
assertions left out as sign-off leaves them out, gives:

.. code-block:: text

   ERROR cycle 20605: block 410: got data d58a9bb8c148fc8080ff2af2da3bc740 keep ffff last 0 user b7, model data 14cefdbd7a208ef8962081861811cc2a keep ffff last 0 user b7

With the assertions in, the block latency check fails first (``read_gets_write``). The same
change on the timers of ``u_tile3`` and ``u_tile0`` also fails the run. The workload run
passes for ``u_tile7`` and ``u_tile3`` and fails only for ``u_tile0``, which leads every
round.

The divider mutant lets ``negative`` follow ``below_zero`` in every cycle but the load. The
sixth divider is loaded last, from operands that stay fixed until the solver's next load,
and its quotient is read nine edges later. At ``LANES`` = 1 each solver is loaded at most
once every 20 cycles (one fit slot, measured in ``test=spaced``), so ``below_zero`` cannot
change before the read. A copy of the RTL with this change in the sixth divider of both
solvers passes all five tile runs at ``LANES`` = 1. The same copy at ``LANES`` = 2, where a
slot is 12 cycles, fails 102 blocks of ``test=spaced``. This reason was not proved with a
formal tool.

The feeder timer that a reset does not clear (DR-12) was applied by hand, to ``u_tile7``'s
timer and to all eight, on copies of the RTL at ``LANES`` = 1. Both fail ``test=reset_timing``
and the unchanged RTL passes:

.. code-block:: text

   cycle 22569: segment 2 block 7 left at edge 731 after rst_n rose, segment 0's at edge 452
   ERROR cycle 22569: segment 2: 16 blocks leave at the same edges after rst_n rises as in segment 0

With the bench and cases of ``67781f2``, whose reset points were chosen for ``LANES`` = 2,
the ``u_tile7`` copy passed the run at ``LANES`` = 1 (194 passed, 0 failed). The probe of
``make bench`` reports each reset of the new run 15 edges after the eighth tile's row-0 read:

.. code-block:: text

   probe: rst_n sampled low 15 edges after row-0 read 48 since reset, which went to tile 7
   probe: rst_n sampled low 15 edges after row-0 read 64 since reset, which went to tile 7
   probe: rst_n sampled low 15 edges after row-0 read 80 since reset, which went to tile 7

Sign-off's netlist simulation (``gatesim``) was not run on either level.

Equivalence of the survivors
----------------------------

The current survivors of the default draw at ``LANES`` = 1 are the three tile mutants
numbered 10, 100 and 108 in ``build/signoff/hA_tile`` and the top mutant numbered 4 in
``build/signoff/hA_top2``. Sign-off proved four others of that draw equivalent itself: on
the tile 5 (``tce_partition_score.v:269``, the value after ``empty[tracker] <= 1'b0``
stuck at 0) and 98 (``tce_partition_score.v:202``, the rank window stuck at 1 in the load
of ``first_score``), and on the top 0 (``tce_axis.v:34``, bit 12 of the magnitude
inverted in ``u_tile7``) and 10 (``tce_pack.v:57``, a position bit stuck at 0 in
``u_tile3``). Those four are not repeated here.

Each survivor was written as a patch under ``tests/mutants/``, taken from the netlist that
sign-off mutates, in which one place was changed. You apply a patch to a copy of ``rtl/``
in ``build/mut/NAME/rtl`` and never to ``rtl/``. Where the mutated module has several
instances, the patch confines the change to the one instance that sign-off changed, either
through a renamed copy of the module or through a parameter that only that instance sets.

.. list-table::
   :header-rows: 1

   * - Patch
     - Sign-off mutant
     - Change in the copy
   * - ``hand_gate``
     - tile 10, ``tce_clock_gate.v:12``
     - ``u_fit.setup.hand_gate`` instantiates ``tce_clock_gate_hand``, a copy of the
       clock gate whose enable is ``enable | 1'b0``
   * - ``axis_shift``
     - tile 100, ``tce_axis.v:118``
     - ``matrix[0]`` alone loads on every edge of the axis clock
       (``at == SHIFT_STEP || entry == 0``), as in sign-off's netlist, where only the
       enable of entry 0 was changed
   * - ``divider_negative``
     - tile 108, ``tce_refit_divider.v:38``
     - ``negative`` loads when ``load`` is low, ``saturated`` still on ``load``, in
       ``dividers[5]`` of ``solvers[0]`` only (parameters ``MUTANT_DIVIDER`` and
       ``MUTANT``)
   * - ``palette_third``
     - top 4, ``tce_fit_setup.v:139`` in ``u_tile6``
     - bit 16 of the product is cleared in the one call of ``third`` that writes
       ``bc1_palette[31:24]``, the only one of the six products that sign-off changed
   * - ``link_valid``
     - tile 101, ``tce_tile_link.v:80``, caught by ``test=gaps``
     - ``rst_n`` stuck at 0 in the reset of ``res_e_valid``, which then stays low. It
       changes an output and shows that the proof fails.
   * - ``divider_hold``
     - top 93, ``tce_refit_divider.v:38`` in ``u_tile4``, caught by ``test=reset_min``
     - ``negative`` never loads, in ``dividers[5]`` of ``solvers[0]``

Method
~~~~~~

``make mutant-proof MUTANT=NAME`` patches the copy, synthesizes the mutated unit with the
project's synthesis settings, writes a reference of the same unit from the unchanged
``rtl/`` and runs the equivalence checker on the two. ``make mutant-proofs`` runs the four
survivors in turn, prints one verdict line for each and fails unless every one is proved.
A refuted, undecided or failed run counts as a failure. ``MUTANT_THREADS`` (4) and
``MUTANT_WALL_S`` (1800) set the checker's threads and wall budget.

The checker was given these assumptions, which are those of the arguments above:

* ``rst_n`` is asserted for the first two clock edges. After that it is a free input,
  so a reset in the middle of a block is covered. A small trial design, not kept,
  confirmed this: the checker found a difference that only a second reset exposes.
* ``scan_en`` is held at 0.
* ``LANES`` = 1, the header's default, since no define is given.
* The mutant, from any power-up, must behave as the RTL does from some power-up. Every
  other input is free on every cycle.

The unit is the tile for the three tile survivors. The fit alone is too small, because its
``result`` bus is compared on every cycle, while the tile shows it only through
``res_e_data`` on the sequencer's result load. On the fit, ``hand_gate`` was refuted at
``result[62]`` in frame 39 and ``divider_negative`` at ``result[0]`` in frame 1,100 (a
frame is half a clock period in the checker's trace). In both traces ``result_valid``
stays low throughout and ``rst_n`` is asserted again after the first reset, so neither
shows a change that the tile could output. ``axis_shift`` needs the tile anyway, because
its argument rests on the sequencer's steps and on the covariance, which is frozen from
``COV_READY`` on. For ``palette_third`` the fit is enough. Its argument is that bit 29 of
``bc1_palette`` never reaches the result of any pass, whatever the fit's inputs are.

Results
~~~~~~~

The runs used 2 threads each, two at a time, and each run's folder is ``build/mut/NAME``.
The run time is the checker's wall time, after 14 s of synthesis for the fit and 30 s to
38 s for the tile.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Unit
     - Verdict
     - Run time
   * - ``hand_gate``
     - tile
     - undecided
     - 1,287 s
   * - ``axis_shift``
     - tile
     - undecided
     - 1,266 s
   * - ``divider_negative``
     - tile
     - undecided
     - 1,337 s
   * - ``palette_third``
     - fit
     - undecided
     - 1,649 s
   * - ``link_valid``
     - tile
     - refuted, ``res_e_valid`` differs in frame 6
     - 88 s
   * - ``divider_hold``
     - fit
     - refuted, ``result[0]`` differs in frame 174
     - 45 s

Each undecided run stopped when its search for a relation between the two designs'
registers had used up its share of the 1,800 s budget. The only points that differed were
at the mutated place: the enable of ``hand_gate``, the 16 data inputs of ``matrix[0]``,
the data input of ``negative`` in the sixth divider and bit 29 of ``bc1_palette``. The
bounded search found no run in which an output differs. Each argument needs an invariant
over the schedule, such as that the hand registers are loaded before any lane takes a
valid texel, or that ``matrix[0]`` is loaded again at ``SHIFT_STEP`` before it is read.
The checker did not find one.

``hand_gate`` was also run with the weaker claim that registers without a reset may hold
any value once the reset ends (``MUTANT_UNSET_REGISTERS`` in the make include, run folder
``build/mut/unset/hand_gate``). It was undecided too, after 1,274 s.

``link_valid`` shows that the proof fails on a mutant that changes an output. In its
counterexample ``res_w_valid`` is high on the first edge after the reset, so the unchanged
tile raises ``res_e_valid`` and the mutant keeps it low. ``make mutant-proofs
MUTANTS=link_valid`` printed its verdict line and exited non-zero. ``divider_hold`` was
refuted on the fit too (``build/mut/runs/fit_level/divider_hold``, kept there with the fit
runs of ``hand_gate`` and ``divider_negative``), but its trace, like the fit traces above,
differs only while ``result_valid`` is low. A run of it on the tile was stopped after 528
s to free its threads and gave no verdict. ``make mutant-proofs`` with the four survivors
was not run as one command, so each survivor was run with ``make mutant-proof MUTANT=NAME
MUTANT_THREADS=2``.

All four mutants therefore stay listed as survivors. Their reasons in the sections above
are still arguments that rest on reasoning and simulation, and none was proved.

Mutants of the release 1.1 stream reader
----------------------------------------

Release 1.1 replaces the stream reader's spare register with a three-entry FIFO. The whole
sign-off of ``tce_top_eco1`` draws its 50 mutants over every module, and only two of them
fell in the reader. To draw them in the reader alone, you run the mutant check from the
project's root with a configuration of your own, kept outside the repository:

.. code-block:: toml

   include = ["signoff/tce_top_eco1.toml"]
   name = "tce_top_eco1_reader"

   [[mutants.keep]]
   module = "tce_feeder"
   reason = "tile feeder, unchanged from release 1.0"

.. code-block:: sh

   signoff run tce_top_eco1_reader.toml --only mutants -j 4 --out build/signoff/mut_reader

The configuration keeps the nine modules that the top instantiates besides the reader
(``tce_reset_sync``, ``tce_reset_stage``, ``tce_row_hop``, ``tce_stream_writer``,
``tce_feeder``, ``tce_collector``, ``tce_fifo``, ``tce_sram_256x128`` and ``tce_tile``), each
with the reason that it is unchanged from release 1.0. Sign-off refuses an entry for the top
(``[[mutants.keep]] cannot name the top``), so mutants still fall on the top's wiring. It
also fails an entry for each of the 17 modules inside the tile (``the design has 0
instances of this module``), because a kept module is read as a black box and the tile's
own modules are then never instantiated. Of the 50 mutants of the default draw, 39 fall in
the reader and 11 on the top's wiring. Two more draws (``--seed 1`` and ``--seed 2``) were
run the same way, with 44 and 45 in the reader.

.. list-table::
   :header-rows: 1

   * - Draw
     - Run
     - Drawn
     - Caught
     - Proved equivalent
     - Survived
   * - default, before
     - ``build/signoff/mut_reader``
     - 50
     - 48
     - 0
     - 2
   * - default, after
     - ``build/signoff/mut_reader_after``
     - 50
     - 48
     - 0
     - 2
   * - ``--seed 1``, before
     - ``build/signoff/mut_reader_seed1``
     - 51
     - 47
     - 1
     - 3
   * - ``--seed 1``, after
     - ``build/signoff/mut_reader_seed1_after``
     - 51
     - 48
     - 1
     - 2
   * - ``--seed 2``, before
     - ``build/signoff/mut_reader_seed2``
     - 50
     - 49
     - 0
     - 1
   * - ``--seed 2``, after
     - ``build/signoff/mut_reader_seed2_after``
     - 50
     - 49
     - 0
     - 1

"After" means after the bench changes below. Every run passed the check, at 28 of 30 overall
and 20 of 20 in control for the default draw. The mutant that sign-off proved equivalent in
the ``--seed 1`` draw is bit 1 of ``fifo_read`` stuck at 0 in the head select of
``fifo_head_last``, and it was replaced by another.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Verdict
   * - ``tce_stream_reader.v:101``, the reset of ``stage1_valid`` lost (default 16)
     - cannot change an output while ``rst_n`` meets its minimum length, see below
   * - ``tce_top.v:656``, ``rst_n`` of ``u_credit_hop0`` stuck at 1 (default 22)
     - outside the reader, and cannot change an output for the same reason
   * - ``tce_stream_reader.v:198``, the reset of ``fifo_write`` lost (``--seed 1``, 95)
     - caught by ``test=reset_min,seed=2`` after the bench change
   * - ``tce_stream_reader.v:73``, ``read_request[0]`` stuck at 1 (``--seed 1``, 6)
     - changes only the pins of the first output SRAM and ``m_axis_tdata`` while
       ``m_axis_tvalid`` is low
   * - ``tce_stream_reader.v:73``, ``read_select`` stuck at 0 in ``!read_select``
       (``--seed 2``, 9)
     - as the mutant above
   * - ``tce_top.v:49``, the clock of ``u_reset_branch_east`` inverted (``--seed 1``, 11)
     - outside the reader, left as a survivor, see below

The reset survivors rest on the reset rule of *SUTTON-TCE interface*, section *Reset*:
``rst_n`` stays low for at least five edges, so at least four samples of it are low, and the
synchronizer and the two register stages pass those four on to every leaf. Without its
reset, ``stage1_valid`` takes ``read_block`` at the first edge of the reset.
``stored_blocks`` is cleared at that edge, so ``read_block`` is low from then on and the
second edge clears ``stage1_valid`` as the reset would have done. In between,
``stage1_valid`` reaches only ``room``, which cannot start a read with ``stored_blocks`` at
zero, and ``stage2_valid`` is held in reset. The credit hop is alike: ``u_credit_hop1``
clears its output at the first edge of the reset, so ``u_credit_hop0`` passes zeros from the
second edge on, and the feeder's ``block_returned`` and ``strip_returned`` ignore the one
stale credit because the feeder is in reset at that edge too. Only a reset of a single edge
at the leaves would show either mutant, and the interface does not allow one.

The two read mutants raise the chip enable of the first output SRAM in cycles without a read
of it. The SRAM model drives ``rd_out`` unknown after every edge without a read, and
``capture0`` is used only two edges after a real read of that SRAM. The extra read lands one
edge after the real one, so ``capture0`` still takes the real data. The extra data reaches
``head_data`` only where the output register loads while ``m_axis_tvalid`` goes low, and the
interface leaves ``m_axis_tdata`` open in those cycles.

The inverted clock makes the east branch stage load ``sync_rst_n`` on the falling edge, so
the east half of the engine, the reader included, enters and leaves reset one edge before
the west half. Read from the RTL, the only change at the ports is ``m_axis_tvalid`` falling
one edge earlier after ``rst_n`` falls, inside the window that the interface allows. This
was not simulated on its own beyond sign-off's runs and not proved.

The ``fifo_write`` mutant leaves the write pointer where it stood when the reset came, while
the read pointer returns to entry 0. The output register takes a block straight from the
read pipeline while the FIFO is empty, and both pointers then move together, so the pointers
matter only once blocks wait in the FIFO. No run held the output soon after a reset, and the
FIFO held blocks after a reset only in stalls that the next reset ended, so those blocks
never left.
``test=reset_min`` now holds ``m_axis_tready`` low for 48 edges when the first block after
each reset appears, and then raises it for 8 edges. The first blocks after a reset leave
four cycles apart, so the hold fills the output register and the FIFO behind it. The run
requires that at least one hold let 4 or more blocks out back to back, and 4 of 7 did in
both seeds. With the hold cut to one edge that check fails:

.. code-block:: text

   ERROR cycle 5370: 0 of 7 output holds after a reset let 4 or more blocks out back to back

A copy of the patched RTL without the reset of ``fifo_write`` passes all twelve runs of the
old bench and fails both ``test=reset_min`` runs of the new one:

.. code-block:: text

   ERROR cycle 919: block 17: got data fec8ec96c96397411f1bffa518861640 keep ffff last 0 user 28, model data 00000000000000000aabbff53a647062 keep 00ff last 1 user 21

A copy without the reset of ``fifo_read`` does the same. The stream reader unit test also
gained a scenario that does not depend on where the pointers stand. It resets the reader,
passes one block (then two) through the FIFO, resets it again and sends six blocks behind a
held output. A pointer that the reset missed then differs from the other in at least one of
the two passes. The old unit test missed the ``fifo_read`` copy, and the new one fails it in
both passes (``FAIL block in order with its labels at cycle 14672``). The ``fifo_write`` copy
fails the new scenario after one block, and an earlier reset scenario as well.

With the released RTL, ``make bench-top LEVEL=tce_top_eco1 BENCH_JOBS=4`` passed all twelve
runs in 9 s of simulation (42 s with the build), and the same twelve runs passed in the
other simulator that ``tools/`` lists. The unit test passed in both simulators.
Coverage and sign-off's netlist simulation (``gatesim``) were not run on the new bench, and
none of the verdicts above was proved with a formal tool.

Two-lane derivative and its 1.1 GHz speed grade
-----------------------------------------------

Sign-off's mutant check drew 52 mutants at each level of release 1.2's two-lane derivative
and of release 1.3's 1.1 GHz speed grade. Each level's runs are in its own folder.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Drawn
     - Caught
     - Proved equivalent by sign-off
     - Survived
   * - ``tce_tile_lanes2``
     - ``build/signoff/tile_lanes2_full``
     - 52
     - 48
     - 2
     - 2
   * - ``tce_top_lanes2``
     - ``build/signoff/top_lanes2_full``
     - 52
     - 49
     - 2
     - 1
   * - ``tce_tile_lanes2_1100``
     - ``build/signoff/tile_lanes2_1100_full``
     - 52
     - 48
     - 2
     - 2
   * - ``tce_top_lanes2_1100``
     - ``build/signoff/top_lanes2_1100_full``
     - 52
     - 49
     - 2
     - 1

Sign-off proved the same four mutants equivalent as in the default draw at ``LANES`` = 1
(tile 5 and 98, top 0 and 10). The survivors are also the same at all four levels, and each
is the mutation of a patch that already exists. In each mutated netlist the mutant's select
bit reaches the same single place as in release 1.0's, so no new patch was written.

.. list-table::
   :header-rows: 1

   * - Sign-off mutant
     - Change
     - Patch
   * - tile 10, ``tce_clock_gate.v:12``
     - ``~rst_n`` stuck at 0 in ``u_fit.setup.hand_gate.enable_or_reset``
     - ``hand_gate``
   * - tile 100, ``tce_axis.v:118``
     - ``at == SHIFT_STEP`` stuck at 1 in the load enable of ``u_axis.matrix[0]`` alone
     - ``axis_shift``
   * - top 4, ``tce_fit_setup.v:139`` in ``u_tile6``
     - bit 16 of ``value * 19'd683`` stuck at 0 in the product that writes
       ``bc1_palette[31:24]``
     - ``palette_third``

The three mutated files are the same in ``rtl/``, in the derivative's copy
``build/lanes2/src/rtl`` and in the grade's copy ``build/lanes2_1100/src/rtl``. The
derivative's copy differs from ``rtl/`` only in the stream reader. The grade's also changes
the feeder, the FIFO, the sequencer, the statistics unit, the stream writer and the tile, so
the tile unit of its proofs is not the derivative's, and the patches still apply to it.

Method
~~~~~~

``make mutant-proof`` now gives ``RTL_DIR`` and ``RTL_DEFINES`` to both the reference and
the mutated synthesis, and ``MUTANT_SDC`` names the constraints, by default those of the
release 1.0 tile. A level's ``LEVEL`` sets the first two, here the copy's ``rtl`` folder and
``TCE_LANES=2``. Without them the release 1.0 proofs run as before. The derivative's tile
takes the release 1.0 tile constraints, and the grade's takes its own at 909 ps.
``palette_third`` is a top mutant but its unit is the fit inside the tile, so it takes the
tile constraints of its level, as at release 1.0. Each run was one command of this form,
with the mutant, ``LEVEL`` and folder of its row in the results:

.. code-block:: sh

   make mutant-proof MUTANT=hand_gate LEVEL=tce_tile_lanes2 MUTANT_DIR=build/mut_lanes2 \
     MUTANT_THREADS=4 MUTANT_WALL_S=1800
   make mutant-proof MUTANT=palette_third LEVEL=tce_top_lanes2 MUTANT_DIR=build/mut_lanes2 \
     MUTANT_THREADS=4 MUTANT_WALL_S=1800
   make mutant-proof MUTANT=hand_gate LEVEL=tce_tile_lanes2_1100 MUTANT_DIR=build/mut_grade \
     MUTANT_SDC=constraints/tce_tile_lanes2_1100.sdc MUTANT_THREADS=4 MUTANT_WALL_S=1800

Each proof had a wall budget of 1,800 s and 4 threads. No more than two ran at a time, and
each started with 31 GB to 46 GB of memory available. The assumptions are those of the
release 1.0 proofs above, except that the lane count is 2 on both sides.

Results
~~~~~~~

The checker time is taken from each run's verdict line. Synthesis took a further 34 s to
37 s for the tile and 19 s to 20 s for the fit.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Unit
     - Verdict
     - Checker time
     - Run folder
   * - ``tce_tile_lanes2``
     - ``hand_gate``
     - tile
     - undecided
     - 1,447 s
     - ``build/mut_lanes2/hand_gate``
   * - ``tce_tile_lanes2``
     - ``axis_shift``
     - tile
     - undecided
     - 1,452 s
     - ``build/mut_lanes2/axis_shift``
   * - ``tce_top_lanes2``
     - ``palette_third``
     - fit
     - undecided
     - 1,684 s
     - ``build/mut_lanes2/palette_third``
   * - ``tce_tile_lanes2_1100``
     - ``hand_gate``
     - tile
     - undecided
     - 1,419 s
     - ``build/mut_grade/hand_gate``
   * - ``tce_tile_lanes2_1100``
     - ``axis_shift``
     - tile
     - undecided
     - 1,370 s
     - ``build/mut_grade/axis_shift``
   * - ``tce_top_lanes2_1100``
     - ``palette_third``
     - fit
     - undecided
     - 1,684 s
     - ``build/mut_grade/palette_third``

No proof was decided, and none was refuted. Each run ended when its search for a relation
between the two designs' registers had used up its share of the budget. The points that
differed were at the mutated place only, as at release 1.0: the enable of ``hand_gate``,
the 16 data inputs of ``matrix[0]`` and the data input of bit 29 of ``bc1_palette``. On the
tile the checker counted the compare points below as undecided. Its report names up to 16
of them, and every one named is a data input of the result register ``u_link.res_e_data``.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Undecided compare points
   * - ``tce_tile_lanes2``
     - ``hand_gate``
     - 107
   * - ``tce_tile_lanes2``
     - ``axis_shift``
     - 31
   * - ``tce_tile_lanes2_1100``
     - ``hand_gate``
     - 7
   * - ``tce_tile_lanes2_1100``
     - ``axis_shift``
     - 60

On the fit the checker found runs in which ``bc1_palette[29]`` differs, but no port showed
the difference. None of the runs found a difference at an output.

The three mutants therefore stay survivors at all four levels. Their reasons in the sections
above, which were argued at ``LANES`` = 2, rest on reasoning and simulation and were not
proved here. The weaker claim that the checker suggested, ``unset_registers:
chosen_after_reset``, was not tried, nor was a larger budget.

Power recovery of release 1.4
-----------------------------

Sign-off's draw at ``tce_tile_lanes2_lp`` leaves release 1.0's two tile survivors
(``hand_gate`` and ``axis_shift``), and at ``tce_top_lanes2_lp`` release 1.0's fit set-up
survivor in ``u_tile6`` and one new control survivor: ``~rst_n`` stuck at 0 in the clock gate
of a projection lane's fifth stage (``u_tile5.u_fit.lanes[0].lane.stages[4]``), whose
registers (``distance6``) have no reset and are read only while ``valid6`` is high. The
mutation was written as ``tests/mutants/stage_gate.patch``, which takes the reset term out
of the fifth stage's gate in both lanes, and tried on the tile with the recovery's RTL:

.. code-block:: text

   make mutant-proof MUTANT=stage_gate LEVEL=tce_tile_lanes2_lp MUTANT_SDC=constraints/tce_tile.sdc \
     MUTANT_DIR=build/mut_lp MUTANT_THREADS=2
   mutant stage_gate on tce_tile from build/lanes2_lp/src/rtl with TCE_LANES=2: undecided after 1578 s:
     no answer within the budget: the search for a relation used up its share at 1565 s;
     no relation between the registers was found (1578 s)

The run shared the machine with the release run, at two threads. The survivor therefore
stays, with its reason argued and not proved.
