Top clock tree and routing
==========================

The top was taken from its placement to the final layout with ``make route
LEVEL=tce_top NUM_THREADS=4`` on the routed tile's views (run E,
``build/tce_top``). The views were written by ``make views LEVEL=tce_tile
VIEW_SOURCE=final``, one corner a session, from the SDC without
``set_driving_cell`` and with the tile's clock propagated. Their SS model
carries 228 to 288 ps of ``min_clock_tree_path`` and ``max_clock_tree_path``
at ``clk`` (134 to 169 ps at FF). Runs A to D led up to run E, each on four
threads, and no stage of any run took over 40 s.

.. list-table:: Run E, figures from ``reports/STAGE.scenes.txt`` and ``STAGE.clocks.txt``
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF, func / shift (ps)
     - Tile pins, SS (ps)
     - Adjacent tile pins, SS / FF (ps)
     - Hold buffers
     - Overflow, violations
   * - detail_place
     - 4
     - +63.0 / 0
     - not timed
     - ideal
     -
     -
     -
   * - cts
     - 31
     - -16.5 / -24.2
     - not timed
     - 164.9 to 175.7
     - 9.4 / not timed
     - 0
     -
   * - cts_repair
     - 18
     - +3.4 / 0
     - +0.5 / +0.5
     - 164.9 to 175.7
     - 9.4 / 7.9
     - 1,159, 4.44%
     -
   * - global_route
     - 14
     - +17.8 / 0
     - +0.4 / +0.4
     - 164.1 to 176.9
     - 12.7 / 11.6
     - 1,179, 4.48%
     - 0 congested gcell edges
   * - detail_route
     - 13
     - +32.3 / 0
     - +0.9 / +0.9
     - 141.1 to 153.1
     - 6.8 / 4.1
     - 1,179, 4.48%
     - 0 rule violations
   * - final
     - 4
     - +32.3 / 0
     - +0.9 / +0.9
     - 141.1 to 153.1
     - 6.8 / 4.1
     - 1,179, 4.48%
     - 0 rule violations

Tile pins are the mid arrival (early and late averaged) at each tile's
``clk``, derates included. The hold buffer share is of the top's own cell
area (2,162.2 um2 at the end), the macros left out. SLVT is 2.3% of the
cells. In the final layout the top's registers arrive at 399.8 to 426.8 ps
(mean 416.3 ps) at SS, 6.4 ps after the tiles' registers as the model places
them (409.9 ps), and 7.3 ps after at FF. The layout has 13,990 cells and
174,714 um of signal wire on M1 to M7, none on M8 or M9, and ``final.gds``
holds the eight tiles from ``build/tce_tile/final.gds``.

With the tiles' inner trees counted (``report_clock_latency
-include_internal_latency``) the latency runs from 308.3 to 455.0 ps at SS
and from 190.4 to 277.0 ps at FF. Both ends are on purpose or on derates:
the earliest is ``u_out_ram0``, which is clocked ahead (below), and the
latest a writer register, late-derated. Between the tiles' registers
(``u_tile6/clk`` at 132.1 ps early, plus the model's 228 ps) and the
top's registers the derated spread at SS is about 95 ps.

Placement on the routed views
-----------------------------

The first placement on the new views missed setup by 70.4 ps, where run
top-3 on the placed views had +82.3 ps. Every failing path ran from a
feeder register to ``u_tile0/in_w_data``, through 17 buffers, because the
register stood at x = 586 um, at the east end::

  u_feeder/in_w_data[89]$_DFF_P_ ... 766.2 data arrival time
                                     741.8 ^ u_tile0/clk (tce_tile)
                                     -70.4 slack (VIOLATED)

Timing-driven global placement had buffered ``scan_en`` at its iteration
70, on a half-spread placement, and the buffers of that tree joined feeder
flops with east-end flops. ``top_global_place.tcl`` now holds ``scan_en``
with ``set_dont_touch`` during global placement, and repair buffers it on
the legal placement. Setup went to +63.0 ps.

SRAM clocks and hold
--------------------

Run A hung each SRAM on the register leaf nearest it. ``in_ram2`` and
``in_ram3`` have their clock pins at the top of the die, 50 to 61 um from
any register, and came 50 to 55 ps after the registers. With the
fakeram's 50 ps of hold, repair stopped at its buffer limit
(``RSZ-0508 ... hold repair stopped after inserting 2836 buffers``) and
left -67.5 ps of hold at FF (TNS -8,383 ps). The worst ends were the SRAMs'
write inputs, ``u_tile7`` into the collector and the west stream into the
writer.

Run B gave each SRAM a buffer of its own on the tree net that clocks it
nearest 70 ps ahead of the registers, placed at that net's driver or half
way to the SRAM. Hanging the SRAM's pin on a tree net directly had slowed
the whole subtree by 84 ps. In run E four SRAMs lead the registers by 77 to
88 ps at SS and two by 33 ps, and their writes keep their setup. Hold
closed after the tree, but global routing brought the hold buffers from
1,188 to 2,456. Run C lowered the hold margin from 6 to 0 ps and came to
2,567 (212.1 um2, 9.04% of the cell area), over the limit of 8%. A scratch
run of the repair on global routes showed why: it closed every end after
150 buffers and then went on to 1,606 with the worst slack unchanged at
+2.3 ps. Run D adds ``-hold_missed_only`` to the top's repairs
(``tools/``). The repairs on global routes then inserted 13 and 26 buffers,
and the final layout had 1,194 hold buffers (4.57%).

Tile clock pins
---------------

Up to run D the tree clocked ``u_tile4``, the tile nearest the root, 21 to
27 ps ahead of its neighbours, within the 40 ps limit but at half of it.
Run E puts a buffer in front of every tile pin more than 10 ps ahead of the
tiles' median and picks its size by timing (``u_tile4 clock delayed from
148.7 to 173.2 ps by BUFx4_ASAP7_75t_L, tiles' median 173.4 ps``). The
largest step between neighbours fell from 21.0 to 6.8 ps at SS.

.. list-table:: Final stage by run
   :header-rows: 1

   * - Run
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Hold buffers
     - Adjacent tile pins, SS (ps)
   * - A, SRAMs on register leaves
     - +1.8 (cts_repair)
     - -67.5 (cts_repair)
     - 1,407 kept, limit reached
     - 26.4 (cts_repair)
   * - B, SRAMs ahead, margin 6 ps
     - +19.3 (global_route)
     - +6.3 (global_route)
     - 2,456, 8.4%
     - 26.4 (cts)
   * - C, margin 0 ps
     - +24.8
     - +4.2
     - 2,567, 9.04%
     - 20.9
   * - D, missed ends only
     - +31.9
     - +0.8
     - 1,194, 4.57%
     - 21.0
   * - E, tile pins balanced
     - +32.3
     - +0.9
     - 1,179, 4.48%
     - 6.8

Sign-off reading
----------------

A partial sign-off run on run E's ``final.def`` (``--only
slack,clocks,electrical``, from a configuration in the scratch folder that
differs from the top's only in the DEF) passed all three checks::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
          note: timed by the project's Liberty views as given, not flat: tce_tile
  PASS  clocks       10 of 10 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Flow, ``final``
   * - setup slack, SS, func (ps)
     - +84.4
     - +32.3
   * - hold slack, FF, func and shift (ps)
     - +7.3
     - +0.9
   * - mean clock arrival at the top's registers, SS (ps)
     - 417.2
     - 416.3
   * - clock skew at the top's registers (ps)
     - 29.1
     -
   * - port register skew (ps)
     - 11.4
     -
   * - clock slew, TT (ps)
     - 26.7
     -

``make pin-alignment LEVEL=tce_top ALIGN_STAGE=final`` passed on the routed
top (``1862 nets checked, 0 failures``).

Not checked
-----------

Flat timing across the row with the tile's netlists and parasitics, IR
drop, power, equivalence of ``final.v``, and DRC and LVS of the merged GDS
were not run. The SRAM figures rest on the fakeram's typical view and are
estimates, and the kit has no SRAM layout, so the SRAMs are empty cells in
``final.gds``. Sign-off's hold slack of +7.3 ps at FF leaves little for
flat timing, which read the tile 4 to 6 ps worse than its own run. The skew across the
hierarchy is an estimate from the tile's model, not a flat reading.

Second pass: chain order, bumps and SRAM clocks
-----------------------------------------------

The first sign-off of run top-4 failed on IR drop and on the equivalence of the first
tile's scan inputs, and its SRAMs were clocked well ahead of the registers. Runs top-5
and top-6 changed the following, each with ``make route LEVEL=tce_top NUM_THREADS=4``
on the same tile views (about 2 minutes a run).

* Scan chains run from ``scan_in`` straight into ``u_tile0``, through the eight tiles,
  then through the top's east and west flops, and leave on the west edge. A first try
  left ``scan_out`` on the last tile during global placement: the placer then timed and
  buffered a net across the whole row (-4.2 ns estimated) and pulled feeder flops
  under the row, which cost -101.5 ps of setup after the tree. The stage now holds the
  ports off the tile until the stitch.
* The M8 and M9 straps moved from a 21.6 um to a 10.8 um pitch, and the bumps from
  alternate VDD and VSS columns to a 40 um checkerboard of 16 um pads over the whole
  core (40 pads a net, 275 and 260 feed points).
* The routed repair padded 903 hold buffers onto a layout where four ends missed hold
  by under 3 ps. It now pads only ends that miss, which put in four.
* The SRAMs aim at the registers' mean clock arrival instead of 70 ps ahead of it, and
  the nearest tap within 10 ps on estimated wires is taken.

.. list-table:: Routed top, flow figures at SS (setup) and FF (hold) in ``func``
   :header-rows: 1

   * - Figure
     - top-4
     - top-5
     - top-6
   * - Setup WNS (ps)
     - +32.3
     - +16.3
     - +33.3
   * - Hold WNS at FF (ps)
     - +0.9
     - +0.6
     - +0.6
   * - Hold buffers, share of the top's own cell area
     - 1,179, 4.48%
     - 1,262, 4.90%
     - 1,346, 5.20%
   * - SRAM clock against the registers' mean at SS (ps)
     - not recorded
     - -44 to -108
     - -39 to +8
   * - Latency across the hierarchy at SS, early to late (ps)
     - 190.4 to 277.0 (placement)
     - 303.1 to 475.9
     - 365.7 to 475.2
   * - Signal wire (um)
     - 174,714
     - 183,922
     - 183,928

In top-6, ``u_in_ram0``, ``u_in_ram1`` and both output SRAMs are clocked within 8 ps of the
registers' mean at SS. ``u_in_ram2`` and ``u_in_ram3`` are 38.8 and 21.5 ps early, because no
tree net has a driver within 87 um of their clock pins, and routing made those far taps
faster than estimated. The latency spread of 109.4 ps in the table counts the derates as
well (early minimum to late maximum). The mid arrivals of every sink of the top lie
between 388.9 and 436.1 ps at SS, and the tiles' registers by their model between 422.6
and 435.1 ps (mean 429.1 ps).
