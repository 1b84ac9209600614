Runs
====

Each run is named by its level and number. Stage is the last stage reached, slack is the
flow's own report at SS in ``func`` before the clock tree (ideal clocks, estimated wires),
and area is the placed cell area without taps. Runs that stop at placement have no
overflow or DRC count.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells, area (um2)
     - Record
   * - tile-1
     - first complete tile, ``81bb5b3``
     - detailed placement
     - +23.0
     - 0
     - not timed
     - not routed
     - not run
     - 51,738, 7,888
     -
   * - tile-2
     - ``c6823dc``
     - detailed placement
     - +9.7
     - 0
     - not timed
     - not routed
     - not run
     - 40,505, 6,290
     - *Trial synthesis of the tile at each lane count*
   * - tile-3
     - ``c6823dc``
     - final layout and GDS
     - +5.7 (propagated clocks, extracted wires)
     - 0
     - +0.3 at FF
     - none (2 gcell edges over the adjusted capacity, all with free tracks)
     - 0
     - 45,058, 6,666
     - *Tile clock tree and routing*
   * - tile-4
     - ``6964403``, ``LANES`` = 1
     - final layout and GDS
     - +36.0 (flow), +44.1 (sign-off)
     - 0
     - +4.5 (flow), +6.0 (sign-off) at FF
     - none (2 gcell edges over the adjusted capacity)
     - 0
     - 38,634, 5,852
     - *Rebuild at one lane a tile*
   * - top-1
     - ``f6f5339``
     - detailed placement
     - -444.6
     - -218,236.6
     - not timed
     - not routed
     - not run
     - 11,149, 2,029
     - *Control paths across the row*
   * - top-2
     - registered credits, not committed
     - detailed placement
     - -165.0 to -1,236.9
     - -1,991 to -43,850
     - not timed
     - not routed
     - not run
     - about 11,000
     - *Control paths across the row*
   * - top-3
     - ``74ca09b``
     - detailed placement
     - +82.3
     - 0
     - +4.2
     - not routed
     - not run
     - 11,108, 1,999
     - *Control paths across the row*
   * - top-4
     - ``2ebed05``
     - final layout and GDS
     - +32.3 (flow), +84.4 (sign-off)
     - 0
     - +0.9 (flow), +7.3 (sign-off) at FF
     - none
     - 0
     - 2,162 um2 of the top's own cells
     - *Top clock tree and routing*, *First sign-off of the routed top*
   * - top-5
     - ``90c7c40``, chains after the tiles, bump checkerboard
     - final layout and GDS
     - +16.3 (flow)
     - 0
     - +0.6 (flow) at FF
     - none
     - 0
     - 2,153 um2 of the top's own cells
     - *Top clock tree and routing*, section *Second pass*
   * - top-6
     - ``90c7c40``, SRAMs balanced to the registers
     - final layout and GDS
     - +33.3 (flow), +69.8 (sign-off)
     - 0
     - +0.6 (flow), +7.8 (sign-off) at FF
     - none
     - 0
     - 2,211 um2 of the top's own cells
     - *Top clock tree and routing*, *Sign-off of the routed top*
   * - top-7
     - ``6964403``, ``LANES`` = 1, SRAM pair taps
     - final layout and GDS
     - +21.3 (flow), +73.9 (sign-off)
     - 0
     - +0.6 (flow), +5.4 (sign-off) at FF
     - none
     - 0
     - 2,078 um2 of the top's own cells
     - *Rebuild at one lane a tile*
   * - release 1.0
     - ``dbc70f8``, ``make release`` from a fresh clone
     - both levels to GDS, sign-off at the release bars, hand-off
     - +36.0 tile, +21.3 top (flow); +44.1 and +73.9 (sign-off)
     - 0
     - +4.5 tile, +0.6 top (flow); +6.0 and +5.4 (sign-off) at FF
     - none
     - 0
     - the layouts of tile-4 and top-7, byte-equal
     - *Release 1.0*
   * - eco1
     - ``f83c815``, release 1.1 patches, ECO on the routed top-7
     - final layout and GDS
     - +16.0 (flow), +68.7 (sign-off)
     - 0
     - +0.8 (flow), +5.4 (sign-off) at FF
     - none
     - 0
     - 2,294 um2 of the top's own cells; 2,606 cells added, 979 removed
     - *Output drain ECO*
   * - release 1.1
     - ``b6dd89e``, ``make release`` from a fresh clone
     - three levels to GDS, sign-off at the release bars, hand-off
     - +36.0 tile, +21.3 top, +16.0 ECO (flow); +44.1, +73.9 and +68.7 (sign-off)
     - 0
     - +4.5 tile, +0.6 top, +0.8 ECO (flow); +6.0, +5.4 and +5.4 (sign-off) at FF
     - none
     - 0
     - the layouts of tile-4, top-7 and eco1, byte-equal
     - *Release 1.1*
   * - tile2-1
     - ``dc2c460``, release 1.1 sources at ``TCE_LANES=2``
     - final layout and GDS
     - +33.6 (flow), +42.5 (sign-off)
     - 0
     - +6.0 (flow), +7.1 (sign-off) at FF
     - none
     - 0
     - 43,336, 6,478
     - *Two-lane derivative*
   * - top2-1
     - ``dc2c460``, release 1.1 sources at ``TCE_LANES=2``, on tile2-1
     - final layout and GDS
     - +13.5 (flow), +76.8 ps (sign-off)
     - 0
     - +0.2 (flow), +6.7 ps (sign-off) at FF
     - none
     - 0
     - 2,253 um2 of the top's own cells
     - *Two-lane derivative*
   * - release 1.2
     - ``0c85bab``, ``make release`` from a fresh clone
     - five levels to GDS, sign-off at the release bars, hand-off
     - +36.0 tile, +21.3 top, +16.0 ECO, +33.6 tile2, +13.5 top2 (flow); +44.1, +73.9,
       +68.7, +42.5 and +76.8 (sign-off)
     - 0
     - +4.5 tile, +0.6 top, +0.8 ECO, +6.0 tile2, +0.2 top2 (flow); +6.0, +5.4, +5.4, +7.1
       and +6.7 (sign-off) at FF
     - none
     - 0
     - the layouts of tile-4, top-7, eco1, tile2-1 and top2-1, byte-equal
     - *Release 1.2*
   * - grade trial-0
     - the derivative's copy with no patch of the grade, provisional budgets
     - repair behind the tree
     - +10.6 placed, -84.2 tree, +0.1 repair (flow)
     - 0 after the repair
     - not timed
     - none
     - none
     - 41,065, 6,397 placed
     - *1.1 GHz speed grade*
   * - grade tile-1
     - ``f80660c``, fix 1
     - final layout and GDS
     - +2.8 placed, +24.5 final (flow), +33.3 (sign-off)
     - 0
     - +4.9 (flow), +6.5 (sign-off) at FF
     - none
     - 0
     - 44,174, 6,619
     - *1.1 GHz speed grade*
   * - grade top-1
     - ``f80660c``, fix 1, on grade tile-1
     - final layout and GDS
     - +35.7 placed, -36.8 repair, +10.9 final (flow)
     - 0
     - +0.2 (flow) at FF
     - none
     - 0
     - 2,246 um2 of the top's own cells
     - *1.1 GHz speed grade*
   * - grade top-2
     - fixes 1 and 2, committed in ``5364e4b`` with fix 3
     - final layout and GDS
     - +31.6 placed, -6.1 repair, +13.1 final (flow)
     - 0
     - +0.4 (flow) at FF
     - none
     - 0
     - 2,283 um2 of the top's own cells
     - *1.1 GHz speed grade*
   * - grade top-3
     - ``5364e4b``, fixes 1 to 3, on grade tile-1
     - final layout and GDS
     - +20.2 placed, -3.9 repair, +23.1 final (flow), +63.4 (sign-off)
     - 0
     - +0.3 (flow), +4.8 (sign-off) at FF
     - none
     - 0
     - 2,257 um2 of the top's own cells
     - *1.1 GHz speed grade*
   * - release 1.3
     - ``0ae5f26``, ``make release`` from a fresh clone
     - seven levels to GDS, sign-off at the release bars, hand-off
     - the five released levels as in release 1.2; +24.5 grade tile, +23.1 grade top
       (flow); +33.3 and +63.4 (sign-off)
     - 0
     - the five released levels as in release 1.2; +4.9 and +0.3 (flow), +6.5 and +4.8
       (sign-off) at FF
     - none
     - 0
     - the layouts of tile-4, top-7, eco1, tile2-1, top2-1, grade tile-1 and grade top-3,
       byte-equal
     - *Release 1.3*
   * - lp tile-1
     - recovery patches 1 and 2 on the derivative's copy, first power tree
     - final layout and GDS, sign-off's power check alone
     - +9.4 placed, +19.3 final (flow)
     - 0
     - +4.3 (flow) at FF
     - none
     - 0
     - 40,130, 6,313 placed; 7.095 mW
     - *Power recovery of the two-lane derivative*
   * - lp tile-2
     - patches 1, 2 and 4, the tree's leaf clusters to the slew bar
     - final layout and GDS, whole sign-off (27 checks pass)
     - +9.7 placed, +42.4 final (flow), +46.6 (sign-off)
     - 0
     - +6.1 (flow), +6.9 (sign-off) at FF
     - none
     - 0
     - 40,809, 6,350 placed; 7.042 mW
     - *Power recovery of the two-lane derivative*
   * - lp tile-3
     - lp tile-2 with the ECO stage's downsizing
     - final layout and GDS, whole sign-off with ``--record`` (27 checks pass)
     - +9.7 placed, +41.0 final (flow), +51.4 (sign-off)
     - 0
     - +8.3 (flow), +8.8 (sign-off) at FF
     - none
     - 0
     - 40,809, 6,350 placed, 45,389 routed; 6.951 mW
     - *Power recovery of the two-lane derivative*
   * - lp top-1
     - patches 1 to 4, on lp tile-3
     - final layout and GDS, whole sign-off with ``--record`` (29 checks pass)
     - +46.5 placed, +34.4 final (flow), +100.2 (sign-off)
     - 0
     - +0.0 (flow), +5.9 (sign-off) at FF
     - none
     - 0
     - 2,165 um2 placed of the top's own cells; 114.8 mW
     - *Power recovery of the two-lane derivative*
   * - release 1.4
     - ``1687e7f``, ``make release`` from a fresh clone, four chains side by side
     - nine levels to GDS, sign-off at the release bars, hand-off
     - the seven released levels as in release 1.3; +41.0 lp tile, +34.4 lp top (flow);
       +51.4 and +100.2 (sign-off)
     - 0
     - the seven released levels as in release 1.3; +8.3 and +0.0 (flow), +8.8 and +5.9
       (sign-off) at FF
     - none
     - 0
     - the layouts of tile-4, top-7, eco1, tile2-1, top2-1, grade tile-1, grade top-3,
       lp tile-3 and lp top-1, byte-equal
     - *Release 1.4*
   * - spares-1 to spares-4
     - patches 1 to 4 of the power recovery, with the spare plans of run record *Spare
       cells and the metal-only change*, on lp tile-3
     - final layout and GDS, the change's trials 1 to 12 on each
     - +20.8, +14.9, +6.3 and +64.2 final (flow)
     - 0
     - -0.1, -0.0, -0.9 and +0.1 (flow) at FF
     - none
     - 0
     - 477 to 524 spares and 55 to 169 ties
     - *Spare cells and the metal-only change*
   * - spares-5
     - as spares-4, one ``INVx2`` fewer a bin group and no ``BUFx4`` in small groups
     - final layout and GDS, the change's trial 13, whole sign-off with ``--record`` (29
       checks pass)
     - +35.7 final (flow), +107.2 (sign-off)
     - 0
     - +0.1 (flow), +6.4 (sign-off) at FF
     - none
     - 0
     - 471 spares and 146 ties in 55 groups, 2,339 um2 of the top's own cells; 114.8 mW
     - *Spare cells and the metal-only change*
   * - eco2-1
     - the version field on spares-5, trial 13
     - ECO and final stages, whole sign-off with ``--record`` (30 checks pass)
     - +11.8 through the spares (flow), +107.2 (sign-off)
     - 0
     - +6.5 through the spares (flow), +6.4 (sign-off) at FF
     - none
     - 0
     - 17 spares used, 0 cells added, removed, resized or moved, 34 nets rerouted; 114.8 mW
     - *Spare cells and the metal-only change*
