Release 1.2
===========

Release 1.2 is commit ``0c85bab``. ``make release`` ran on a fresh clone of it beside the
locked limits, with an empty build folder and an empty ``HOME``, on eight threads. It
started at 09:07:42 UTC on 2026-12-26 and ended after 7,528 s (125 min 28 s) with exit code
0. It built release 1.1's three levels and the two-lane derivative's two, signed off all
five at the release bars with nothing open, ran every own check of ``make signoff`` at each
level, and wrote the five hand-off folders and their manifest.

::

  pass tile_route (191 s)                pass eco_signoff (1669 s)
  pass tile_placed_checks (1 s)          pass eco_flat_timing (33 s)
  pass tile_routed_checks (1 s)          pass eco_pin_alignment (8 s)
  pass tile_handoff (38 s)               pass eco_scan_shift (4 s)
  pass tile_signoff (751 s)              pass eco_reset_xcheck (0 s)
  pass top_route (75 s)                  pass lanes2_tile_route (140 s)
  pass top_placed_checks (2 s)           pass lanes2_tile_placed_checks (1 s)
  pass top_routed_checks (3 s)           pass lanes2_tile_routed_checks (2 s)
  pass top_handoff (22 s)                pass lanes2_tile_handoff (36 s)
  pass top_bumps (0 s)                   pass lanes2_tile_signoff (755 s)
  pass top_signoff (1635 s)              pass lanes2_top_route (77 s)
  pass flat_timing (33 s)                pass lanes2_bench (28 s)
  pass pin_alignment (6 s)               pass lanes2_top_placed_checks (2 s)
  pass tile_scan_shift (1 s)             pass lanes2_top_routed_checks (3 s)
  pass top_scan_shift (5 s)              pass lanes2_top_handoff (23 s)
  pass reset_xcheck (0 s)                pass lanes2_top_bumps (0 s)
  pass eco_route (34 s)                  pass lanes2_top_signoff (1804 s)
  pass eco_bench (42 s)                  pass lanes2_flat_timing (41 s)
  pass eco_unit (5 s)                    pass lanes2_pin_alignment (7 s)
  pass eco_placed_checks (5 s)           pass lanes2_tile_scan_shift (1 s)
  pass eco_routed_checks (5 s)           pass lanes2_top_scan_shift (5 s)
  pass eco_handoff (31 s)                pass lanes2_reset_xcheck (1 s)
  pass eco_lef_pins (1 s)                pass manifest (1 s)
  pass eco_bumps (0 s)                   
  SIGNOFF PASS tce_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS tce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS tce_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS tce_tile_lanes2: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS tce_top_lanes2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  47 passed, 0 failed

Release 1.1's three GDS files have the SHA-256 sums of run record *Release 1.1*
(``735c87de...07cae2f1`` for the tile, ``29f70ecb...c91d116c`` for the release 1.0 top and
``6569d5bf...29254357`` for the ECO top), so ``make`` still rebuilds them unchanged. The
derivative's GDS files (``4e5cde1a...54c1d1755`` for ``tce_tile_lanes2`` and
``2a5dad42...89542310`` for ``tce_top_lanes2``) have the sums of runs tile2-1 and top2-1,
whose sign-off runs recorded the derivative's rows. The record check found every recorded
figure within its bar of ``runs/signoff.csv``: 15 of 15 items for the tile, 16 of 16 for the
top, 17 of 17 for the ECO level, 15 of 15 for ``tce_tile_lanes2`` and 17 of 17 for
``tce_top_lanes2``. The manifest lists 68 files, 13 or 14 for each level.

The engine bench's ``hold_valid`` case changed after release 1.1 (473 blocks). Release
1.1's levels passed their bench, gate simulation, coverage and mutant checks with it, with
the same mutant survivor at the top as before.

Goals of the derivative
-----------------------

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - Measured
   * - ``bench_cycles_per_block``
     - at most 32.0
     - 32.0
   * - ``bench_drain_cycles``
     - at most 534
     - 530
   * - ``die_area_um2`` of ``tce_tile_lanes2``
     - at most 9,805.0
     - 9,804.3
   * - ``die_area_um2`` of ``tce_top_lanes2``
     - at most 114,288.0
     - 112,309.1

Figures of the derivative
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tce_tile_lanes2``
     - ``tce_top_lanes2``
   * - Setup slack at SS, ``func``, sign-off
     - +42.5 ps
     - +76.8 ps
   * - Hold slack at FF, sign-off
     - +7.1 ps
     - +6.7 ps
   * - Power at TT
     - 7.87 mW, tile bench
     - 123.2 mW, engine workload
   * - Synthesized cells
     - 38,116
     - 10,255 of the top's own logic

Own checks of the derivative:

* Flat timing with the eight tiles: setup +38.7 ps at SS and hold +6.8 ps at FF in
  ``func``, spread 44.5 ps over 54,436 clock pins, latest arrival 445.5 ps.
* Pin alignment (1,862 nets, 0 failures), scan shift of both levels, the placed and routed
  checks, the reset check on the derivative's sources, the bump file, and the engine bench
  at two lanes with its probes (twelve runs).
* The hand-off's plain SDC and shift-model checks of both levels.
