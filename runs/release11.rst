Release 1.1
===========

Release 1.1 is commit ``b6dd89e``. ``make release`` ran on a fresh clone of it beside the
locked limits, with an empty build folder and an empty ``HOME``, on eight threads. It
started at 03:50:48 UTC on 2026-12-26 and ended after 5,692 s (94 min 52 s) with exit code 0. It
built the tile and the top from synthesis, the output drain ECO on the routed top, signed
off all three levels at the release bars with nothing open, ran every own check of ``make
signoff`` at each level, and wrote the three hand-off folders and their manifest.

::

  pass tile_route (162 s)            pass reset_xcheck (0 s)
  pass tile_placed_checks (2 s)      pass eco_route (39 s)
  pass tile_routed_checks (1 s)      pass eco_bench (52 s)
  pass tile_handoff (40 s)           pass eco_unit (6 s)
  pass tile_signoff (848 s)          pass eco_placed_checks (7 s)
  pass top_route (89 s)              pass eco_routed_checks (5 s)
  pass top_placed_checks (3 s)       pass eco_handoff (38 s)
  pass top_routed_checks (4 s)       pass eco_lef_pins (0 s)
  pass top_handoff (29 s)            pass eco_bumps (0 s)
  pass top_bumps (0 s)               pass eco_signoff (2230 s)
  pass top_signoff (2023 s)          pass eco_flat_timing (49 s)
  pass flat_timing (40 s)            pass eco_pin_alignment (11 s)
  pass pin_alignment (7 s)           pass eco_scan_shift (5 s)
  pass tile_scan_shift (2 s)         pass eco_reset_xcheck (0 s)
  pass top_scan_shift (4 s)          pass manifest (1 s)
  SIGNOFF PASS tce_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS tce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS tce_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
  30 passed, 0 failed

The tile's and the top's GDS have the SHA-256 sums of release 1.0 (``735c87de...07cae2f1`` for
the tile, ``29f70ecb...c91d116c`` for the top), so ``make`` still rebuilds release 1.0
unchanged. The ECO level's GDS (``6569d5bf...29254357``) has the sum that the first try
below gave. The record check found every recorded figure within its bar of
``runs/signoff.csv``: 15 of 15 items for the tile, 16 of 16 for the top and 17 of 17 for the
ECO level. The manifest lists 41 files.

This was the second start of the run on ``b6dd89e``. The first passed every step up to the
ECO level's sign-off and was then cut off, because the machine was replaced mid-run; its
build folder was lost with it, and nothing from it is used here.

A first run of the same commit's parent, ``c759115``, passed 29 of its 30 steps, with all
three verdicts ``SIGNOFF PASS``, and failed the manifest: the ECO level's hand-off files
are named after its top cell, ``tce_top``, and the manifest looked for ``tce_top_eco1``.
``b6dd89e`` fixed the manifest and nothing else that the run reads.

Goals of the ECO level
----------------------

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - Measured
   * - ``bench_drain_cycles``
     - at most 532
     - 528
   * - ``cells_added``
     - at most 3,500
     - 2,606
   * - ``cells_removed``
     - at most 1,200
     - 979
   * - ``cells_moved``
     - at most 10
     - 2
   * - ``nets_rerouted``
     - at most 5,000
     - 4,700
   * - ``bench_cycles_per_block``
     - at most 50.0
     - 50.0
   * - ``die_area_um2``
     - at most 102,772.0
     - 102,771.679

Own checks of the ECO level
---------------------------

* Flat timing with the eight tiles: setup +43.6 ps at SS and hold +5.5 ps at FF in
  ``func``, spread 30.4 ps over 51,540 clock pins, latest arrival 465.4 ps.
* Scan shift through every chain: 8,014 bits, 0 failures, on the ECO's chain file.
* Placed and routed checks, pin alignment (1,862 nets, 0 failures), the reset check on
  the patched RTL, the bump file, and the LEF pins equal to release 1.0's (299 pins).
* The engine bench with its probes and the stream reader's unit test on the patched copy.
