Two-lane derivative
===================

The derivative of release 1.2 is release 1.1's engine at ``LANES`` = 2 (*SUTTON-TCE plan*,
section *Release 1.2: two-lane derivative*), built as the levels ``tce_tile_lanes2`` and
``tce_top_lanes2``. This record covers its first layout of each level, runs tile2-1 and
top2-1, from ``make route`` on commit ``dc2c460`` with eight threads for the tile and six
for the top, and their whole sign-off runs with ``--record``. Both levels went from
synthesis to a routed layout with no violation at the first attempt, so no closure fix was
needed, and no script or constraint was changed for the derivative.

Synthesis and outlines
----------------------

Synthesis of the tile at two lanes gave 38,116 cells, 6,362 of them registers, and
5,545.3 um2 of cells, with an estimated slack of -29 ps on the tile link's tag path to
``in_e_tag[2]``. The floorplan stage sized the outline from that area by the rule of
release 1.0, and the top's floorplan stage placed the row at the new pitch:

.. code-block:: text

   cell area 5545.3 um2, die 57.456 x 170.640 um
   die 624.564 x 179.820 um, tile pitch 65.232 um, channels 7.776 um
   west channel 20.000 um, east logic 20.304 um, strip 8.100 um

Both outlines are under the ceilings of the specification's limits (9,804.3 against
9,805.0 um2, and 112,309.1 against 114,288.0 um2). The derivation is in the plan. The
tile's core starts at 57.8% and is 68.1% full after routing. Sign-off counts 10,255
synthesized cells of the top's own logic, with 3,534 registers, against 10,456 and 3,542
for release 1.1's top. The top's RTL is the same, and the lane header reaches it only
through the block time, so the feeder's eight block timers are one bit narrower at 256
cycles than at 400.

Power grid
----------

The top keeps release 1.0's grid, which was not analysed again before placement. These
figures bear on it. The tile's sign-off gives 7.87 mW on its own bench at one block every
256 cycles, against 6.33 mW for release 1.0's tile, so the eight tiles draw 12.3 mW more
and the engine about 11% more than release 1.1's 110.9 mW. The die grows by 9%, and the
bump grid keeps its 40 um pitch over the larger core, with 535 feed points against 400.
Release 1.0's top measured 1.55% at 110 mW, and the first top at ``LANES`` = 2 (run
top-6), with a tile of 8.39 mW, 1.26%. The derivative top's sign-off measured 1.34% of
static drop (9.4 mV on VSS at the input SRAM pair's clock tap, and 0.99% on VDD) against
the top's share of 2%, and the tile's 0.17% against 1%.

Closure
-------

The tile's worst setup path after the clock tree was a west bus input,
``res_w_data[45]`` to ``u_link.res_e_data[45]``, at -5.4 ps, because the hold repair had
put a 140 ps delay cell (``HB1xp67``) at the port. The repair after global routing resized
and changed the threshold of 11,300 cells and reached +23.4 ps, and detailed routing gave
+33.6 ps. The class that run tile-3 closed with +6.8 ps, the west inputs padded for hold,
was therefore met by the flow's own repair. The top met setup from its repair onwards, and
its hold at FF stayed just above zero, as the top's hold margin of 0 ps intends.

.. list-table:: Worst slack of the flow by stage, ``func``
   :header-rows: 1

   * - Stage
     - Tile setup at SS (ps)
     - Tile hold at FF (ps)
     - Top setup at SS (ps)
     - Top hold at FF (ps)
   * - global placement
     - -14.7
     - not timed
     - -1,941.8
     - not timed
   * - repair, detailed placement
     - +38.7, +29.9
     - not timed
     - +44.0, +42.2
     - not timed
   * - clock tree
     - -85.9
     - not timed
     - -19.7
     - not timed
   * - repair behind the tree
     - -5.4
     - +6.0
     - +9.1
     - +0.1
   * - global routing
     - +23.4
     - +6.0
     - +0.6
     - +0.5
   * - detailed routing, eco and final
     - +33.6
     - +6.0
     - +13.5
     - +0.2
   * - sign-off
     - +42.5
     - +7.1
     - +76.8
     - +6.7

Global placement of the top times the row crossings before their register stages are
fixed in the strip, hence its large negative figure. Global routing reported 0
congested gcell edges at both levels, and both have 0 rule markers after detailed routing.

.. list-table:: Routed levels, final stage of the flow
   :header-rows: 1

   * - Figure
     - ``tce_tile_lanes2``
     - ``tce_top_lanes2``
   * - Cells, taps aside
     - 43,336
     - 14,181
   * - Cell area
     - 6,478.4 um2
     - 2,253.1 um2 of the top's own cells
   * - SLVT share
     - 16.2%
     - 2.7%
   * - Hold buffers
     - 2,999, 2.93% of cell area
     - 600, 2.06% of the top's own cells, 2.90% across the hierarchy
   * - Clock latency at SS, skew in the level
     - 233.8 to 296.1 ps
     - 343.4 to 429.2 ps across the hierarchy, with the tiles' models
   * - Wire length
     - 205,908 um
     - 179,895 um

The adjacent tile pins of the top differ by at most 5.6 ps at SS (``u_tile1`` to
``u_tile2``, limit 25 ps), and the SRAM taps land 4.4 to 14.0 ps ahead of the top
registers' mean.

.. image:: tce_tile_lanes2_routed.png
   :width: 20%

.. image:: tce_top_lanes2_routed.png
   :width: 75%

The pictures show the routed tile and top without supply nets, as ``make record-picture
RECORD_STAGE=final`` draws them.

Function
--------

The engine bench at two lanes (``make bench-top LEVEL=tce_top_lanes2``) passes all twelve
runs with the derivative's bench patch. The workload run gives 32.0 cycles a block, every
block's latency is 250 cycles (result step 234, checked limit 266, required limit 272), and
the full-buffer drain of ``test=narrow_stall`` takes 530 cycles against its limit of 534.
The tile bench passes its five runs with ``FIGURE result_cycle 234``.

Two runs failed at two lanes before their fixes:

* ``test=narrow_stall`` with only release 1.1's patches, as DR-21 predicts:
  ``drain 3 took 552 cycles, limit 548 for 528 blocks, 16 writes and a fill of 4``. The
  derivative's patch ends the window after the held blocks and the first round of results.
  On the release 1.0 stream reader the patched check fails with ``drain 3 took 1038 cycles,
  limit 534``, and its random drain with 49 ready edges without a block against 12.
* ``test=hold_valid`` with the case of 351 blocks: ``a packet waited 0 edges with
  s_axis_tready low``. At 32 cycles a block the engine takes the case's last packets before
  the input rings fill. The case now holds 473 blocks, and a packet waits 128 edges at two
  lanes and 273 at one.

Sign-off
--------

``signoff run signoff/tce_tile_lanes2.toml --record -j 8`` gave ``SIGNOFF PASS
tce_tile_lanes2: 27 passed`` in 15 minutes, and ``signoff run signoff/tce_top_lanes2.toml
--record -j 8`` gave ``SIGNOFF PASS tce_top_lanes2: 29 passed`` in 34 minutes. Their figures are the levels' rows in
``runs/signoff.csv``.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - ``tce_tile_lanes2``
     - ``tce_top_lanes2``
   * - Setup slack at SS, ``func``
     - +42.5 ps
     - +76.8 ps
   * - Hold slack at FF
     - +7.1 ps
     - +6.7 ps
   * - Power at TT
     - 7.87 mW, tile bench
     - 123.2 mW, engine workload
   * - Static IR drop
     - 0.17% (1.21 mV)
     - 1.34% (9.4 mV on VSS at the input SRAM pair's clock tap, 0.99% on VDD)
   * - Coverage, lines and branches
     - 100% and 100%
     - 100% and 100%
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30 and 20 of 20
   * - Synthesized cells
     - 38,116
     - 10,255

Sign-off's worst paths at SS in ``func``:

.. code-block:: text

   tce_tile_lanes2  setup  +42.5 ps  u_fit.lanes[0].lane.product5[2][0] to u_fit.product_sum[0][2][17]
   tce_tile_lanes2  hold   +20.2 ps  u_link.beat_data[51] to u_buffer.format_bar (SI)
   tce_top_lanes2   setup  +76.8 ps  s_axis_tvalid to u_writer/held_words[4]
   tce_top_lanes2   period +33.6 ps  u_tile0/clk, the tile's own minimum period

At two lanes the tile's worst path is the lanes' product sum, inside the tile, where run
tile-3 had been limited by its bus inputs. The west inputs keep +206.9 ps at TT and the
tag output +165.1 ps at SS.

The tile's mutant survivors are those of release 1.0's tile: ``~rst_n`` stuck at 0 in the
hand gate of the fit set-up, and the axis unit's shift-step compare stuck at 1.

Own checks
----------

Every own check of ``make signoff`` passed on both derivative levels:

* ``make check``: the tile's floorplan, 266 west and east pin pairs and 3 south pins, and
  four chains of 1,591, 1,591, 1,590 and 1,590 flops in the recorded order; the top's eight
  tiles in one row with 7.776 um channels, the SRAMs with their pins facing the logic, and
  four chains of 884, 884, 884 and 882 top flops after the tiles.
* ``make check-routed``: the figures of the table in section *Closure*, under 35% SLVT
  and 8% hold cells, also across the hierarchy.
* ``make pin-alignment LEVEL=tce_top_lanes2 ALIGN_STAGE=final``: 1,862 nets, 0 failures.
* ``make scan-shift``: 6,364 bits through the tile's chains and 8,022 through the top's,
  with 0 failures.
* ``make reset-xcheck LEVEL=tce_top_lanes2``: 710 cycles from unknown state with no
  control output unknown, on the derivative's sources at ``TCE_LANES=2``.
* ``make handoff``: the plain SDC of each level gives the flow's final slacks within
  0.04 ps, and each shift model holds every scan arc within 2.0 ps of the level's timing.
  The model's clock to output lies 5.7 to 43.9 ps under the signed-off figure, which
  carries the derates that the model leaves out.
* ``make flat-timing`` with both derivative sign-off folders, all eight tiles and their
  parasitics:

.. code-block:: text

   flat func SS setup +38.7 ps at u_tile5/u_fit.product_sum[0][2][17]$_DFF_P_/D
   flat func SS clock: 369.5 to 414.0 ps over 54436 clock pins, spread 44.5 ps, latest late arrival 445.5 ps
   flat func FF hold +6.8 ps at u_collector/write_data[115]$_DFF_P_/SI
   flat func FF clock: 224.3 to 253.7 ps over 54436 clock pins, spread 29.4 ps, latest late arrival 271.2 ps
   flat shift SS setup +517.4 ps, hold +20.2 ps; flat shift FF setup +720.2 ps, hold +6.8 ps

The clock spreads 44.5 ps across the hierarchy at SS, against 30.4 ps for release 1.1's
engine and the limit of 100 ps, and arrives by 445.5 ps at the latest, against 595 ps.

Not done
--------

* No closure fix was tried, because none was needed. The tile keeps +42.5 ps of setup at
  sign-off, against +6.8 ps for run tile-3, so its worst paths were read but not changed.
* The SRAM power is the fakeram's Liberty figure and the assumed 6 mW, which do not grow
  with the derivative's higher access rate.
* The mutant survivors of the derivative were not put to the equivalence checker.
* The top's grid was not analysed before placement. Only sign-off's drop analysis of the
  routed top judged it.
