Release 1.0
===========

Release 1.0 is commit ``dbc70f8``. ``make release`` ran on a fresh clone of it beside the
locked limits, with an empty build folder and an empty ``HOME``, on eight threads. It
started at 19:57:59 UTC on 2026-12-25 and ended after 3,023 s (50 min 23 s) with exit code
0. Both levels were built from synthesis, signed off at the release bars with nothing
open, checked by every own check of ``make signoff``, and handed off with their manifest.

::

  pass tile_route (201 s)            pass top_signoff (1808 s)
  pass tile_placed_checks (1 s)      pass flat_timing (35 s)
  pass tile_routed_checks (2 s)      pass pin_alignment (7 s)
  pass tile_handoff (25 s)           pass tile_scan_shift (1 s)
  pass tile_signoff (832 s)          pass top_scan_shift (4 s)
  pass top_route (82 s)              pass reset_xcheck (1 s)
  pass top_placed_checks (3 s)       pass manifest (0 s)
  pass top_routed_checks (3 s)
  pass top_handoff (18 s)
  pass top_bumps (0 s)
  SIGNOFF PASS tce_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS tce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  17 passed, 0 failed

The layouts are the same as those of runs tile-4 and top-7. ``final.def`` of each level has
the checksum of those runs, and the record check of each level found every recorded figure
within its bar of ``runs/signoff.csv``, so the file was not written again.

Goals
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Goal
     - Bound
     - Measured
   * - ``tce_tile``
     - ``die_area_um2``
     - at most 8,818.0
     - 8,817.984 (54.432 x 162.000 um)
   * - ``tce_top``
     - ``die_area_um2``
     - at most 102,772.0
     - 102,771.679 (600.372 x 171.180 um)
   * - ``tce_top``
     - ``bench_cycles_per_block``
     - at most 50.0
     - 50.0

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tce_tile``
     - ``tce_top``
   * - Setup slack at SS, hold slack at FF
     - +44.1 ps, +6.0 ps
     - +73.9 ps, +5.4 ps
   * - Static IR drop
     - 0.39%
     - 1.55%
   * - Power on the workload, typical corner
     - 6.33 mW
     - 110.4 mW
   * - Line and branch coverage
     - 100%, 100%
     - 100%, 100%
   * - Mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 20 of 20
   * - Synthesized and routed cells
     - 33,816 and 38,634
     - 9,398 and 12,776 of the top's own

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check`` (placed), both levels
     - every check passes; at the top, 8 tiles with 7.776 um channels and 4 chains of 818
       to 820 top flops after the tiles
   * - ``make check-routed``, both levels
     - every check passes; top SLVT 3.7%, hold cells 2.54% of its own cell area and 3.09%
       across the hierarchy
   * - ``make flat-timing``, ``func``
     - setup +43.6 ps at SS, hold +5.5 ps at FF; clock spread 25.6 ps over 51,274 pins,
       latest arrival 464.1 ps at SS, and 21.4 ps and 279.2 ps at FF
   * - ``make flat-timing``, ``shift``
     - setup +507.2 ps at SS, hold +5.5 ps at FF
   * - ``make pin-alignment LEVEL=tce_top ALIGN_STAGE=final``
     - 1,862 nets checked, 0 failures
   * - ``make scan-shift``
     - tile 6,000 bits, top 8,016 bits compared, 0 failures
   * - ``make reset-xcheck``
     - 1,003 cycles, 0 with unknown control outputs
   * - bump feed points
     - the top's ``bumps.toml`` equals ``signoff/tce_top.bumps.toml``
   * - plain SDC against the level's own timing (``make handoff``)
     - every difference within 0.04 ps, see below

.. list-table:: Plain SDC check of ``make handoff``, worst slack in ps
   :header-rows: 1

   * - Level, scene
     - Flow
     - Plain SDC
   * - ``tce_tile``, ``func`` setup at SS, hold at FF
     - 36.00, 4.50
     - 35.96, 4.46
   * - ``tce_tile``, ``shift`` setup at SS, hold at FF
     - 7,718.70, 4.50
     - 7,718.66, 4.46
   * - ``tce_top``, ``func`` setup at SS, hold at FF
     - 21.30, 0.60
     - 21.27, 0.59
   * - ``tce_top``, ``shift`` setup at SS, hold at FF
     - 507.50, 0.60
     - 507.47, 0.59

The flow's slack is lower than sign-off's (tile setup +36.0 against +44.1 ps) because the
flow counts the port budgets from the register that it picks when it reads the
constraints, and sign-off picks its own at each corner and extracts on its own.

ECO stage
---------

The ``eco`` stage found nothing under its margins of 0 at either level and kept
``detail_route.odb`` as it was, so ``final`` wrote the signed-off layouts:

::

  no change: eco.odb is a copy of detail_route.odb
  cells added 0
  cells resized 0
  cells moved 0
  cells removed 0
  nets rerouted 0

The stage at work on real violations is shown in the run record *ECO stage*.

Manifest
--------

``build/release/manifest.txt`` lists 23 files with their SHA-256 sums.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - ``tce_tile/tce_tile.gds``
     - 55,521,862
   * - ``tce_tile/tce_tile.lef``
     - 85,587
   * - ``tce_tile/tce_tile_ss.lib``, ``_ff.lib``, ``_tt.lib``
     - 1,516,872, 1,520,951, 1,523,197
   * - ``tce_tile/tce_tile.v``, ``tce_tile.lvs.v``
     - 4,737,320, 12,261,389
   * - ``tce_tile/tce_tile.spef``
     - 37,675,000
   * - ``tce_tile/tce_tile_func.sdc``, ``_shift.sdc``
     - 2,864, 2,966
   * - ``tce_tile/tce_tile.scan_chains.txt``
     - 287,372
   * - ``tce_top/tce_top.gds``
     - 95,263,850
   * - ``tce_top/tce_top.lef``
     - 53,408
   * - ``tce_top/tce_top_ss.lib``, ``_ff.lib``, ``_tt.lib``
     - 786,390, 805,484, 801,601
   * - ``tce_top/tce_top.v``, ``tce_top.lvs.v``
     - 2,227,165, 17,591,071
   * - ``tce_top/tce_top.spef``
     - 20,859,485
   * - ``tce_top/tce_top_func.sdc``, ``_shift.sdc``
     - 3,979, 3,965
   * - ``tce_top/tce_top.scan_chains.txt``
     - 166,885
   * - ``tce_top/tce_top.bumps.toml``
     - 11,014

``tce_top.gds`` has the SHA-256 sum ``29f70ecb...d116c`` and ``tce_tile.gds``
``735c87de...ae2f1``, the same as the GDS files of top-7 and tile-4.

Rehearsal
---------

A first release run, on a fresh clone of ``960bcef`` with six threads, failed three steps.
The release mode wrote the tile's sign-off to a folder of its own, so the top's power, IR
and levels checks found no tile report, the top's record check then missed the power
figure, and the flat timing found no tile netlist. Every other step passed, the tile's
sign-off at the release bars included. Both modes now keep the sign-off runs in
``build/signoff/tile_full`` and ``build/signoff/top_full``.

What the release does not show
------------------------------

* Sign-off's rule deck ran on 36 of the tile's 102 windows and 220 of the top's 1,098, and
  did not judge 11,512 and 140,842 markers in the rules that the kit's own cells break.
  ASAP7 has no LVS deck, so LVS traced metal and vias without extracting devices, and the
  kit has no antenna rules.
* The SRAMs are the typical-only fakeram, so SRAM timing and power are estimates and the
  SRAMs are empty cells in the GDS.
* The four mutants that survive the draw were not proved equivalent (*Mutant checks*,
  section *Equivalence of the survivors*). The mutant proofs are not part of
  ``make release``.
* At the tile, 809 of 18,250 compare points of sign-off's RTL check rest on 20,000 random
  cycles.
