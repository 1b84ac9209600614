Release 1.4
===========

Release 1.4 is commit ``1687e7f``. ``make release`` ran on a fresh clone of it beside the
locked limits, with an empty build folder and an empty ``HOME``, with the layout stages on
eight threads (``NUM_THREADS=8``) and each sign-off on four (``SIGNOFF_THREADS=4``). It
started at 20:18:27 UTC on 2026-12-26 and ended after 10,729 s (178 min 49 s) with exit code 0. It
built release 1.1's three levels, the two-lane derivative's two, its speed grade's two and
its power recovery's two, signed off all nine at the release bars with nothing open, ran
every own check of ``make signoff`` at each level, compared each top's hand-off models with
its sign-off and wrote their corrected models, and wrote the nine hand-off folders, the
five folders of corrected models and their manifest. A CI run on the same commit shared
the machine for its first 48 minutes and passed 29 of 29 steps.

Split
-----

The levels ran in four chains side by side, each with its steps in order and its output in
``build/release/logs/chain_NAME.out``. The chains share only the variants' sources, which
the first step copies. The three checks that read another chain's results, the grade's
early grid judgement (which reads the derivative top's sign-off) and the two footprint
checks (which read the derivative's hand-off LEFs), run after all four chains have ended.

.. list-table:: Chains of the release run
   :header-rows: 1

   * - Chain
     - Levels
     - Steps
     - Time (s)
     - Longest step
   * - ``release10``
     - ``tce_tile``, ``tce_top``, ``tce_top_eco1``
     - 31
     - 10,717
     - ``top_signoff``, 4,156 s
   * - ``lanes2``
     - ``tce_tile_lanes2``, ``tce_top_lanes2``
     - 18
     - 6,968
     - ``lanes2_top_signoff``, 4,509 s
   * - ``grade``
     - ``tce_tile_lanes2_1100``, ``tce_top_lanes2_1100``
     - 21
     - 7,208
     - ``grade_top_signoff``, 4,591 s
   * - ``lp``
     - ``tce_tile_lanes2_lp``, ``tce_top_lanes2_lp``
     - 23
     - 7,391
     - ``lp_top_signoff``, 4,617 s

The steps of all four chains add up to 32,284 s, against 10,729 s of the run. Side by
side each sign-off took about twice its time alone: the tile sign-offs 1,755 to 1,815 s
against 751 to 1,116 s in release 1.3, and the top sign-offs 3,923 to 4,617 s against 1,970
to 2,242 s, because the four tops' sign-offs ran at the same time. They also took the machine
to 45.9 GB of its 47 GB at 21:06, while a CI run shared it, so four chains at four sign-off
threads are at the memory limit of this machine.

Verdicts
--------

::

  pass sources (1 s), then four chains side by side:
  release10  31 steps, 10,717 s, top_signoff 4,156 s and eco_signoff 3,923 s
  lanes2     18 steps,  6,968 s
  grade      21 steps,  7,208 s
  lp         23 steps,  7,391 s
  pass grade_grid_early (7 s)    pass lp_tile_footprint (0 s)
  pass lp_top_footprint (1 s)    pass manifest (3 s)
  SIGNOFF PASS tce_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS tce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS tce_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS tce_tile_lanes2: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS tce_top_lanes2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS tce_tile_lanes2_1100: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS tce_top_lanes2_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS tce_tile_lanes2_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS tce_top_lanes2_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  98 passed, 0 failed

The seven released GDS files have the SHA-256 sums of release 1.3 (``735c87de...07cae2f1``
for ``tce_tile``, ``29f70ecb...c91d116c`` for ``tce_top``, ``6569d5bf...29254357`` for ``tce_top_eco1``,
``4e5cde1a...4c1d1755`` for ``tce_tile_lanes2``, ``2a5dad42...89542310`` for
``tce_top_lanes2``, ``8404fa77...ee21339c`` for ``tce_tile_lanes2_1100`` and
``4351c150...94c51416`` for ``tce_top_lanes2_1100``), so ``make`` still rebuilds them
unchanged with four chains side by side. The power recovery's GDS files
(``f419836e...8512a3e42`` for ``tce_tile_lanes2_lp`` and ``f48d723f...dce702d42b`` for
``tce_top_lanes2_lp``) have the sums of runs lp tile-3 and lp top-1, whose sign-off runs
recorded the recovery's rows. The record check found every recorded figure within its bar
of ``runs/signoff.csv``: 15 of 15 items for the tile, 16 of 16 for the top, 17 of 17 for
the ECO level, 15 of 15 for ``tce_tile_lanes2``, 17 of 17 for ``tce_top_lanes2``, 15 of 15
for ``tce_tile_lanes2_1100``, 17 of 17 for ``tce_top_lanes2_1100``, 15 of 15 for
``tce_tile_lanes2_lp`` and 17 of 17 for ``tce_top_lanes2_lp``. The grade's tile now passes
28 checks, against 27 in release 1.3, because its limits gained the die area goal of its
frozen outline. The manifest lists 156 files.

Power recovery
--------------

The recovery's figures in the release run are those of runs lp tile-3 and lp top-1 (run
record *Power recovery of the two-lane derivative*): 6.951 mW for the tile and 114.8 mW for
the engine, setup +51.4 ps and hold +8.8 ps at the tile's sign-off, +100.2 ps and +5.9 ps at
the top's, and:

.. code-block:: text

   flat func SS setup +51.0 ps at u_tile0/u_fit.setup.bc1_palette[71]$_DFF_P_/D
   flat func SS clock: 401.4 to 436.8 ps over 54548 clock pins, spread 35.4 ps, latest late arrival 469.5 ps
   flat func FF hold +5.1 ps at u_writer/spare_data[84]$_DFFE_PP_/D from s_axis_tdata[84]
   arrival pass rst_n 251.4 ps after the tile's registers, within its budget of 450.0 ps
   537 pins of build/tce_tile_lanes2/handoff/tce_tile.lef, 0 differences in build/tce_tile_lanes2_lp/handoff/tce_tile.lef
   299 pins of build/tce_top_lanes2/handoff/tce_top.lef, 0 differences in build/tce_top_lanes2_lp/handoff/tce_top.lef

The grade's ``rst_n`` check read its budget of 300 ps from the grade tile's constraints
(``arrival pass rst_n 211.7 ps after the tile's registers, within its budget of 300.0 ps``),
and the recovery's read 450 ps from the derivative's.

Timing models
-------------

``make model-correct`` compared the hand-off models of all five tops with their sign-off
runs. At every top every class gives less slack than sign-off, except the ``rst_n`` setup
arc against its bound to the synchronizer, which the corrected models move.

.. list-table:: ``rst_n`` setup arc, model slack less sign-off slack (ps)
   :header-rows: 1

   * - Top
     - ``func`` SS
     - ``func`` FF
     - ``shift`` SS
     - ``shift`` FF
   * - ``tce_top`` and ``tce_top_eco1``
     - +375.2 and +375.1
     - +226.0 and +225.9
     - +371.2 and +371.1
     - +223.0 and +223.0
   * - ``tce_top_lanes2``
     - +343.8
     - +209.2
     - +338.9
     - +205.9
   * - ``tce_top_lanes2_1100``
     - +331.7
     - +204.7
     - +320.6
     - +195.5
   * - ``tce_top_lanes2_lp``
     - +383.6
     - +232.8
     - +380.3
     - +229.9

What was not checked
--------------------

The release run judged what ``make release`` runs. The mutant proofs of the equivalence
checker are not part of it (run record *Mutant checks*), and sign-off's rule deck still runs
on a sample of windows.
