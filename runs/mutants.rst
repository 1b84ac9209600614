Mutant checks
=============

Sign-off's mutant check runs in CI on both levels with its default draw. In the run of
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
