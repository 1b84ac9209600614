Rebuild at one lane a tile
==========================

The trial synthesis of the tile at each lane count put ``LANES`` = 1 nearest the planned tile
size, so both levels were built again from synthesis at ``LANES`` = 1: run tile-4
(``make route LEVEL=tce_tile NUM_THREADS=4``) and run top-7 (``make route LEVEL=tce_top
NUM_THREADS=8``). The tile took 26 s of synthesis, 25 s to detailed placement, 58 s of
``cts_repair`` and about 4 minutes of routing; the top took about 6 minutes in all. The
block time is now 400 cycles and the engine takes one block every 50 cycles.

.. list-table:: ``LANES`` = 2 (tile-3, top-6) against ``LANES`` = 1 (tile-4, top-7)
   :header-rows: 1

   * - Figure
     - ``LANES`` = 2
     - ``LANES`` = 1
   * - Tile cells, synthesized and routed
     - 38,733 and 45,058
     - 33,816 and 38,634
   * - Tile cell area after routing (um2)
     - 6,665.8
     - 5,852.0
   * - Tile outline (um), die area (um2)
     - 57.456 x 170.640, 9,804
     - 54.432 x 162.000, 8,818
   * - Top outline (um), die area (um2)
     - 628.02 x 181.98, 112,309
     - 600.372 x 171.180, 102,772
   * - Tile setup at SS, placed (ideal clocks) and signed off
     - +9.7 ps and +6.8 ps
     - +12.5 ps and +44.1 ps
   * - Tile hold at FF, signed off
     - +7.8 ps
     - +6.0 ps
   * - Top setup and hold, signed off
     - +69.8 ps and +7.8 ps
     - +73.9 ps and +5.4 ps
   * - Tile hold cells, share of cell area
     - 4,071 buffers, 4.88%
     - 2,770 (2,218 delay cells), 3.12%
   * - Top hold cells, share of its own cell area
     - 5.20%
     - 675, 2.54%
   * - SLVT share, tile and top
     - 15.2% and 2.9%
     - 15.7% and 3.7%
   * - Static IR drop, tile and top
     - 0.19%, 0.99% (VDD) and 1.26% (VSS)
     - 0.39% and 1.55%
   * - Power on the workload at TT, tile and top
     - 8.40 mW and 127.2 mW
     - 6.33 mW and 110.4 mW

Tile figures come from the sign-off run of tile-4 (``build/signoff/tile_full``), top
figures from that of top-7 (``build/signoff/top_rec``), cell counts and hold cells from
``make check-routed``. The tile's power is lower mainly because it encodes a block every
400 cycles instead of every 256.

Tile timing
-----------

The trial synthesis estimated -208 ps of worst slack at ``LANES`` = 1, on ``u_stats.sum``
from the sequencer's row and texel selects and on ``u_fit.setup.scaled`` through the
``second_now`` select into the 7x18 multiply. Placement with scan flops, clock gates,
5% OCV and 30 ps of uncertainty met setup with +13.6 ps in a first placement and +12.5 ps
in tile-4, within 5% of the period, so no RTL change was made for timing. The placement's
repair sized the cells on those paths, and the placed worst paths were not compared with
the estimate's one by one. The routed tile signed off at +44.1 ps of setup at SS.

Hold and the bus hop
--------------------

At ``LANES`` = 2 the west bus inputs used 313 of their 320 ps at SS, because the hold
repair padded each with five buffers to meet a minimum input delay of -25 ps. Two changes
address that. The hold repair after the clock tree may now use the kit's delay cells
(``HB1xp67`` to ``HB4xp67``), which the platform bars with every ``xp`` cell: from the
same placement ``cts_repair`` left 1,918 hold cells (126.8 um2, 2.17% of the cell area)
against 2,463 buffers (200.9 um2, 3.39%). The hop was then shared again from the routed
figures (*Tile constraints*, section *Port budgets*). The east outputs now must take at
least 35 ps from the mean clock arrival, which holds the launch register's own offset
inside the launching tile, and the west inputs' minimum rose from -25 to +10 ps. After
that no west input path is among the worst hold paths of ``cts_repair``. The routed tile
uses 403 ps of the output part and 391 ps of the input part at SS (470 and 450 ps
budgeted) and keeps 17.2 ps and 16.2 ps of hold at FF on them. The top's adjacent tile pins
differ by at most 4.1 ps at SS (``report_tile_clocks`` on top-7, limit 25 ps).

Top placement
-------------

The first top at ``LANES`` = 1 placed with -462.4 ps of setup and routed with -565.2 ps
(TNS -26.9 ns). Global placement had let 157 cells of the feeder drift into the strip under
the row and 43 to the east end, among them bus registers of ``u_feeder/in_w_data``::

  u_feeder/capture0[93]$_DFF_P_  ( 29970 28890 )
  u_feeder/in_w_data[93]$_DFF_P_ ( 573426 158220 )

Their nets reach only the west end and ``u_tile0``, and the same happened without
timing-driven placement. The top's global placement now fences the units of each end between
the die edge and the row's channel.

The cause lies in the placer's density term, not in a net. Global placement was run again
without the fence on a copy of top-7's ``scan_swap`` database, once for each variant below
(placement trials in ``build/h5``). The tiles cover the core above the strip for about
490 um, but for the 7.8 um channels, and ``u_tile0``'s west pins sit on the row's west
edge. The feeder's bus registers and the inverters that drive those pins are pulled against
that edge and partly onto ``u_tile0``. As the weight of density grows, the cells lying over
a tile are pushed off it, and some travel east over the tiles until they find free room in
a channel, the strip or the east end. The placement blockages in the channels play no part,
because the unfenced run without its nine hard blockages gave the same counts and the same
worst slack. The unfenced timing-driven run reproduces the drift (205 west-end cells
outside the west end: 157 over the row, 6 in the strip and 42 at the east end), and 181 of
the 205 are on a net to ``u_tile0``. ``u_feeder/in_w_data[93]`` lands at x = 578.7 um with
these nets::

  CLK=clk (3291 pins, x 19-581)      SE=scan_en (3285 pins, x 22-579)
  D=u_feeder/_1638_ (2 pins, x 35-578)
  QN=SI=u_feeder/_0262_ (3 pins, x 578-579, its own SI and the inverter to u_tile0)

Stopping the same placement at higher overflows shows the cells gather in the 7.8 um gap
in front of ``u_tile0`` first and cross the tiles only at the end:

.. list-table:: West-end cells during the unfenced timing-driven placement
   :header-rows: 1

   * - Overflow at the stop
     - 0.30
     - 0.15
     - 0.08
     - 0.02 (full run)
   * - In the gap in front of ``u_tile0``
     - 216
     - 133
     - 108
     - 7
   * - Over ``u_tile0``, over ``u_tile1`` to ``u_tile7``
     - 5, 0
     - 42, 0
     - 55, 4
     - 67, 68
   * - Outside the west end in all
     - 221
     - 175
     - 171
     - 205

A tie cell that drives the 130 tied inputs of ``u_tile0`` (``res_w_data``, ``res_w_valid``),
all at x = 63.7 um, ended at x = 279.9 um, which no wire length can explain. The scan nets,
the clock and the reset are not the cause. Until the stitch the scan flops' SE pins are on
``scan_en`` (3,285 pins across the die) and their SI pins on their own QN. ``scan_en`` and
``clk`` (3,291 pins) are both in the placer's view, but taking the 3,276 SE pins, and the
clock pins as well, off during placement left the drift as it was. Taking ``u_tile0``'s 533
signal pins off instead cut it to about a quarter, and taking the west reset net off as
well did not cut it further:

.. list-table:: West-end cells outside the west end after global placement
   :header-rows: 1

   * - Variant
     - Timing-driven
     - Not timing-driven
   * - Fence, as the flow
     - 0 (WNS -2,024.7 ps, as top-7)
     - not run
   * - No fence
     - 205 (WNS -4,970.9 ps)
     - 259
   * - No fence, SE pins off ``scan_en``
     - 209
     - 273
   * - No fence, SE and clock pins off
     - not run
     - 287
   * - No fence, ``u_tile0``'s signal pins off
     - 63
     - 66
   * - No fence, ``u_tile0``'s signal pins and the west reset net off
     - 65
     - 82

The 63 that remain are mostly the feeder's strip counters (``issued_strips``,
``returned_strips``), which were not traced further. The fence stays, because it keeps the
units west of the gap in front of ``u_tile0``, so they never reach the tiles. Nothing in
the flow can take ``u_tile0``'s pins out of the placer's view without hiding the bus's own
wire length, and no unfenced run was taken on to detailed placement. The tie cell is
outside the fenced units and still drifts to x = 214.1 um with the fence, but detailed
placement of top-7 puts it at x = 36.4 um in the west end.

A first fence that stayed on through legalization pushed the clock tree's buffers out of
the ends and put the SRAM clocks 50 to 112 ps behind the registers, so the fences now come
down after global placement. Placed setup went to +90.9 ps and the routed top to +33.6 ps
setup and +1.3 ps hold in the flow, and to +21.3 ps and +0.6 ps with the SRAM taps below
(top-7).

SRAM clocks
-----------

The SRAMs used to be taken off the clock before the tree and tapped afterwards from a
tree net within 150 um, chosen on placement estimates. In the first routed top at
``LANES`` = 1 they landed, against the mean mid arrival of the top's registers:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Tap length
     - After ``cts`` (ps)
     - Routed, SS (ps)
     - Routed, FF (ps)
   * - ``u_in_ram0``, ``u_in_ram1``
     - 20 and 16 um
     - +12.4, +10.3
     - +12.6, +10.8
     - +7.7, +5.8
   * - ``u_in_ram2``, ``u_in_ram3``
     - 132 and 117 um
     - +9.0, +3.5
     - -15.3, -16.5
     - -2.3, -3.5
   * - ``u_out_ram0``, ``u_out_ram1``
     - 24 and 99 um
     - +8.0, -2.7
     - +3.8, -49.9
     - +2.8, -20.8

The upper pair at the west end and ``u_out_ram1`` have no register leaf near them, and
their long taps came out faster once routed. The top's clock tree stage now pairs each SRAM
with the SRAM whose clock pin is nearest, places one ``BUFx4`` tap between the two pins and
lets the tree builder balance the tap's input like a register's clock pin. In top-7:

.. list-table::
   :header-rows: 1

   * - SRAM pair
     - Clock pins apart
     - After ``cts``, SS (ps)
     - Routed, SS (ps)
     - Routed, FF (ps)
   * - ``u_in_ram0``, ``u_in_ram1``
     - 20 um
     - -3.7, -3.6
     - -4.4, -4.0
     - -1.9, -1.6
   * - ``u_in_ram2``, ``u_in_ram3``
     - 20 um
     - -4.2, -5.0
     - -6.1, -6.2
     - -3.6, -3.7
   * - ``u_out_ram0``, ``u_out_ram1``
     - 3 um
     - -6.1, -4.2
     - -4.1, -3.2
     - -5.4, -2.8

Every SRAM clock pin now lands within 6.2 ps of the registers' mean. The top's hold cells
fell from 905 to 675, and flat timing of the routed top reads a clock spread of 25.6 ps
over 51,274 clock pins at SS, against 69.9 ps with the old taps.

Scan enable, scan shift and the tile picture
--------------------------------------------

``scan_en`` is now timed in ``shift`` at both levels, and held by case analysis in ``func``
only (*Tile constraints*, section *Scan enable*). The tile's ``shift`` mode signed off
with +7,797.4 ps of setup at SS and +6.0 ps of hold at FF. A timing session on each routed
level in ``shift``, with its extracted parasitics, read the paths from ``scan_en``:

.. list-table::
   :header-rows: 1

   * - Level
     - Latest arrival, setup slack at SS
     - Hold slack at FF
   * - tile-4
     - 2,261.6 ps (``u_score_gate.u_icg`` test enable), +7,719.6 ps
     - +11.6 ps (``u_fit.solvers[0].solver.timeline[7]``)
   * - top-7, its own flops
     - 2,479.6 ps (``u_record_fifo/storage[12][2]``), +7,836.8 ps
     - +24.6 ps (``u_record_hop5/out_bits[10]``)

A change of ``scan_en`` thus settles well within one 10 ns shift period. The arrivals count
from the clock edge and include the port budgets (1,000 ps at the tile, 450 ps at the top). The tile's scan shift now runs
on its routed netlist, as the top's does: four chains of 1,500, 1,500, 1,500 and 1,499
flops shifted 6,000 bits without a miss, and a chain file with one line removed stopped the
run before simulation. The routed tile's picture (``runs/tce_tile_routed.png``) shows its
signal routing without the supply nets.

Sign-off
--------

``signoff run signoff/tce_tile.toml -j 4 --record`` on tile-4 gave ``SIGNOFF PASS
tce_tile`` with 26 checks passed, and wrote its 13 figures into ``runs/signoff.csv``.
``signoff run signoff/tce_top.toml -j 8 --record`` on top-7 (in ``build/signoff/top_rec``,
56 minutes, of which the rule deck took 36) passed 27 checks, wrote its 14 figures and
failed two. The levels check read the tile's first run in ``build/signoff/tile_full``,
whose record check had failed before the figures were recorded, and the crossing check
failed in ``shift``:

::

  fail unlisted/shift: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to
  u_reset_sync.first_stage (clk)

Case analysis used to hold ``scan_en`` at 1 in ``shift``, which blocked that path at the
first stage's scan multiplexer. The reset request is asynchronous in every mode, so its
crossing entry now names both modes, and ``--only crossings`` then passed 5 of 5. The other
figures of both runs are in the table at the top of this record and in the README's table
of targets. The whole sign-off of both levels from a clean checkout is below.

Clean rebuild with make signoff
-------------------------------

``make signoff`` ran on a fresh clone of commit ``f9f2c02`` beside the locked limits, with an
empty home folder, in 109 min 46 s on four threads. It rebuilt both levels from synthesis
to the same layouts as tile-4 and top-7 (equal ``final.def`` checksums), and every step
passed:

::

  pass tile_signoff (1730 s)
  pass top_signoff (4385 s)
  pass flat_timing (64 s)
  pass pin_alignment (7 s)
  pass tile_scan_shift (2 s)
  pass top_scan_shift (6 s)
  pass reset_xcheck (1 s)
  SIGNOFF PASS tce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS tce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  14 passed, 0 failed

The record checks found every figure within 2% of ``runs/signoff.csv``, and the top's
levels check read the tile's passing report of the same run. The figures of the own checks
below are those of this run.

Checks of the routed levels
---------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing`` on top-7, ``func``
     - setup +43.6 ps at SS, hold +5.5 ps at FF; clock 406.1 to 431.7 ps at SS over 51,274
       clock pins (spread 25.6 ps, latest late arrival 464.1 ps); SRAMs 411.4 to 414.7 ps
   * - ``make flat-timing`` on top-7, ``shift``
     - setup +507.2 ps at SS, hold +5.5 ps at FF
   * - ``make pin-alignment LEVEL=tce_top ALIGN_STAGE=final``
     - 1,862 nets of 7 channels aligned, 0 failures
   * - ``make scan-shift LEVEL=tce_tile``
     - 4 chains of 1,499 to 1,500 flops, 6,000 bits compared, routed netlist
   * - ``make scan-shift LEVEL=tce_top``
     - 4 chains of 12,810 to 12,820 flops, 8,016 bits compared, routed netlists
   * - ``make reset-xcheck``
     - 1,013 cycles, no unknown control output
   * - ``make check-routed`` on tile-4 and top-7
     - all pass; hold cells 3.12% of the tile's cells, 2.54% of the top's own, 3.09% across
       the hierarchy; SLVT 15.7% and 3.7%

The worst hold path in both modes is a scan path between two flops of one level: inside a
tile at SS and inside the stream writer at FF. Only the worst path of each mode and corner
was read.
