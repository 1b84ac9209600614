SUTTON-TCE integration notes
============================

SUTTON-TCE is a BC1/BC7 texture compression engine, delivered as one hard macro
(``tce_top``) of 600.372 x 171.180 um on ASAP7, timed at 1.0 GHz. It contains eight
encoder tiles (``tce_tile``) in a row, four input SRAMs at its west end and two output SRAMs
at its east end. The SoC places two engines. Release 1.2 adds a two-lane derivative of the
same engine, with a larger outline and a higher rate (section *Two-lane derivative of
release 1.2*), and release 1.3 a 1.1 GHz speed grade of the derivative (section *1.1 GHz
speed grade of release 1.3*). The other sections describe release 1.1's engine unless they
say otherwise. This document gives what you need to place, connect, time and test them. The behaviour at the ports is specified in *SUTTON-TCE
interface*, and the floorplan, clocking and budgets are derived in *SUTTON-TCE plan*.

Changes in release 1.1
----------------------

Release 1.1 is the engine of release 1.0 with one change: after an output stall it drains
its output buffer at one block a cycle, less one cycle for each block that the collector
writes into the SRAM of the next read, where release 1.0 sent one block every two cycles
(*SUTTON-TCE interface*, section *Flow control and capacity*). A full backlog of 512 blocks
now leaves in 528 cycles in the engine bench's ``narrow_stall`` run, against 1,054 cycles
for release 1.0. The change is a functional ECO of the stream reader on the routed
release 1.0 engine, built and signed off as level ``tce_top_eco1``. Its hand-off folder is
``build/tce_top_eco1/handoff``, with the same file names as the engine's folder of
release 1.0 (the cell is still ``tce_top``). The tile and its views do not change.

.. list-table:: What changes for the SoC between release 1.0 and 1.1
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - Ports, pins, outline, LEF
     - 299 pins
     - the same 299 pins, shapes and layers; the LEF pins are checked equal by ``make
       release``
   * - Block order, labels, latency, throughput
     - as in *SUTTON-TCE interface*
     - unchanged, and every block is the same bit for bit
   * - Drain after an output stall
     - one block every two cycles (1,054 cycles for 512 blocks)
     - one block a cycle less one for each write in the window (528 cycles)
   * - Views
     - GDS, LEF, Liberty at SS, FF and TT, netlists, SPEF, SDC, chain file, bumps
     - the same files written anew from the ECO's layout, and shift-mode Liberty at SS and
       FF (added at both levels)
   * - Scan chains
     - 820, 819, 819 and 818 top flops after the tiles (12,810 to 12,820 a chain)
     - 886, 886, 886 and 884 top flops (12,876 to 12,886 a chain), new chain file
   * - Registers of the top
     - 3,276
     - 3,542
   * - Power at TT, engine workload
     - 110.4 mW
     - 110.9 mW
   * - ``m_axis_tready`` setup and hold slack, SS and FF
     - +25.9 ps and +33.2 ps
     - +26.6 ps and +5.9 ps
   * - ``m_axis`` outputs' setup and hold slack, SS and FF
     - +120.8 ps and +14.7 ps
     - +94.2 ps and +37.4 ps
   * - Sign-off slack of the engine, setup at SS and hold at FF
     - +73.9 ps and +5.4 ps
     - +68.7 ps and +5.4 ps

The port slacks are the flow's own report of the final stage (runs top-7 and the ECO level
on commit ``f83c815``), the other figures the sign-off of each level (run record *Output
drain ECO*). The port budgets of release 1.1 keep the values and the rule of release 1.0:
they count from the mean clock arrival of the top's registers, which the 266 added
registers moved, so the SDC names another reference register. The ``s_axis`` inputs,
which the ECO did not touch, read +16.2 ps of setup slack at SS against +21.3 ps for that
reason alone.

Two-lane derivative of release 1.2
----------------------------------

Release 1.2 adds a derivative of release 1.1's engine with two projection lanes a tile
(``LANES`` = 2). It sends one block every 32 cycles (500 Mtexel/s) where release 1.1 sends
one every 50 (320 Mtexel/s), at the price of a larger outline and more power. It is built
from synthesis as the levels ``tce_tile_lanes2`` and ``tce_top_lanes2``, and its hand-off
folders are ``build/tce_tile_lanes2/handoff`` and ``build/tce_top_lanes2/handoff``. The hard
macros keep the cell names ``tce_tile`` and ``tce_top`` and the same file names as release
1.1's, so one SoC links one variant, never both. Take every view of a variant from that
variant's folders.

The ports, the interface and the protocol do not change (*SUTTON-TCE interface*). Every
block is the same bit for bit, in the same order, with the same labels. The input and
output capacities (512 blocks, 32 strips) and the drain of one block a cycle after an
output stall are release 1.1's. The pin names, their order along each edge, their layers
and their spacing are the same as well. Only their positions move with the outline.

.. list-table:: What changes for the SoC between release 1.1 and the derivative
   :header-rows: 1

   * - Item
     - Release 1.1 (``tce_top_eco1``)
     - Derivative (``tce_top_lanes2``)
   * - Outline of ``tce_top``
     - 600.372 x 171.180 um
     - 624.564 x 179.820 um
   * - Outline of ``tce_tile``, pitch in the row
     - 54.432 x 162.000 um, 62.208 um
     - 57.456 x 170.640 um, 65.232 um
   * - West and east pin stacks
     - ``s_axis_tdata[0]`` at y = 79.356 um, ``m_axis_tdata[0]`` at x = 600.222 um
     - 4.320 um higher, ``s_axis_tdata[0]`` at y = 83.676 um; the east pins at the new
       edge, x = 624.414 um
   * - South pins
     - ``clk`` at x = 301.068 um
     - 11.232 um further east, ``clk`` at x = 312.300 um
   * - Bump feed points
     - 400, in ``tce_top.bumps.toml``
     - 535, in the derivative's ``tce_top.bumps.toml``, on the same 40 um grid centred on
       the larger core
   * - Throughput
     - one block every 50 cycles
     - one block every 32 cycles
   * - Latency, every block
     - 346 cycles (limit 425)
     - 250 cycles (limit 272)
   * - Drain of a full output buffer
     - 528 cycles
     - 530 cycles over the held blocks and the first round of results
   * - Power at TT, engine workload
     - 110.9 mW
     - 123.2 mW

Power of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

The figures below are from the power report of the derivative top's sign-off, on the
workload run of the engine bench at two lanes (``test=workload``, 761 blocks in strips of 1
to 128 blocks, at one block every 32 cycles), and the tile's from the tile's own sign-off.

.. list-table:: Power of the derivative at TT
   :header-rows: 1

   * - Part
     - Power (mW)
     - Workload of the figure
   * - Eight tiles
     - 8 x 7.87 = 62.9
     - the tile's own sign-off, on the tile bench's ``test=spaced`` run at two lanes (one
       block every 256 cycles, the rate at which the engine's workload feeds each tile)
   * - Six SRAMs
     - 6 x 8.82 = 52.9
     - 6.0 mW assumed for each SRAM in the sign-off limits, plus 2.82 mW that the
       fakeram's typical Liberty view gives on the engine's workload
   * - The top's own cells
     - 7.3
     - the engine's workload: 5.46 mW internal, 1.82 mW switching, 0.02 mW leakage
   * - Engine
     - 123.2
     - the engine's workload

The SRAMs are read and written 1.56 times as often as in release 1.1, but the fakeram's
Liberty view gives almost the same power at either rate, so the SRAM figure is an estimate
that may be low for the derivative.

1.1 GHz speed grade of release 1.3
----------------------------------

Release 1.3 adds a speed grade of the two-lane derivative for the SoC's faster bin. It runs
``clk`` at 1.1 GHz (0.909 ns) and sends one block every 32 cycles, 550 Mtexel/s. It is
built from synthesis as the levels ``tce_tile_lanes2_1100`` and ``tce_top_lanes2_1100``,
whose hand-off folders are ``build/tce_tile_lanes2_1100/handoff`` and
``build/tce_top_lanes2_1100/handoff``. The cell names stay ``tce_tile`` and ``tce_top``, so
one SoC links one variant. The ports, the interface, the pin order along each edge, every
output bit and the cycle counts of the derivative do not change. Three RTL fixes of the
grade shorten paths inside the tile and the top without changing a port or a cycle
(*SUTTON-TCE plan*, section *RTL freeze*).

.. list-table:: What changes for the SoC between the derivative and the speed grade
   :header-rows: 1

   * - Item
     - Derivative (``tce_top_lanes2``)
     - Speed grade (``tce_top_lanes2_1100``)
   * - ``func`` clock
     - 1.0 GHz, 1000 ps
     - 1.1 GHz, 909 ps
   * - Rate
     - 500 Mtexel/s
     - 550 Mtexel/s
   * - Outline of ``tce_top``
     - 624.564 x 179.820 um
     - 628.020 x 181.980 um
   * - Outline of ``tce_tile``, pitch in the row
     - 57.456 x 170.640 um, 65.232 um
     - 57.888 x 172.800 um, 65.664 um
   * - West and east pin stacks
     - ``s_axis_tdata[0]`` at y = 83.676 um, the east pins at x = 624.414 um
     - 1.056 um higher, ``s_axis_tdata[0]`` at y = 84.732 um, the east pins at the new edge,
       x = 627.870 um
   * - South pins
     - ``clk`` at x = 312.300 um
     - 1.728 um further east, ``clk`` at x = 314.028 um
   * - Bump feed points
     - 535
     - 525 in the grade's ``tce_top.bumps.toml``, on the same 40 um grid centred on the
       larger core
   * - Latency, every block
     - 250 cycles, 250 ns
     - 250 cycles, 227.3 ns
   * - Drain of a full output buffer
     - 530 cycles
     - 530 cycles
   * - Power at TT, engine workload
     - 123.2 mW
     - 134.3 mW
   * - Static IR drop of the top
     - 1.34%
     - 1.24%

The port budgets keep their absolute values at 1.1 GHz, so the engine's own part of each
path is 91 ps shorter. The SDC of each mode counts them from the engine's mean clock
arrival at its registers, with a BUFx4 of the LVT cells on each input and 10 fF on each
output.

.. list-table:: Port budgets of the speed grade
   :header-rows: 1

   * - Ports
     - Outside the engine
     - The engine's part in ``func``
     - Slack of the engine's part at SS, setup and hold at FF
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tvalid``
     - 450 ps input delay
     - 459 ps
     - +63.4 ps, +19.7 ps
   * - ``s_axis_tready``
     - 450 ps output delay
     - 459 ps
     - +256.5 ps, +61.5 ps
   * - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tuser``,
       ``m_axis_tvalid``
     - 400 ps output delay
     - 509 ps
     - +257.2 ps, +60.1 ps
   * - ``m_axis_tready``
     - 400 ps input delay
     - 509 ps
     - +80.5 ps, +45.2 ps
   * - ``scan_in``, ``scan_en``
     - 450 ps input delay
     - 459 ps
     - +120.8 ps, +17.5 ps
   * - ``scan_out``
     - 400 ps output delay
     - 509 ps
     - +285.1 ps, +47.9 ps
   * - ``rst_n``
     - no budget, a 909 ps bound from the pin to the synchronizer
     - 909 ps
     - +443.5 ps, no hold check

The slacks are those of the grade top's sign-off (run grade top-3). The timing models of
the grade follow the convention of section *Hand-off views*. Compared with the sign-off of
the same layout (``make model-compare LEVEL=tce_top_lanes2_1100``), every arc of the
grade's ``tce_top`` models gives 4.6 ps or more less slack than sign-off, so you add
nothing to them, except the ``rst_n`` setup arc, which gives 195.5 to 331.7 ps more. Read
the corrected models of ``build/tce_top_lanes2_1100/handoff_corrected``, in which only that
arc is moved.

Power of the speed grade
~~~~~~~~~~~~~~~~~~~~~~~~

The figures come from the power report of the grade top's sign-off, on the workload run of
the engine bench at 0.909 ns (``test=workload +period_ns=0.909``), and the tile's from the
tile's own sign-off on the tile bench's ``test=spaced`` run at 0.909 ns.

.. list-table:: Power of the speed grade at TT
   :header-rows: 1

   * - Part
     - Power (mW)
     - Against the derivative
   * - Eight tiles
     - 8 x 8.96 = 71.6
     - 8 x 7.87 = 62.9, 13.8% more for 10% more clock and the larger tile
   * - Six SRAMs
     - 6 x 9.09 = 54.5
     - 6 x 8.82 = 52.9, the assumed 6.0 mW each and the fakeram's Liberty figure
   * - The top's own cells
     - 8.1
     - 7.3
   * - Engine
     - 134.3
     - 123.2

The SRAM figure is an estimate, as for the derivative, and may be low at the grade's access
rate.

Power recovery of release 1.4
-----------------------------

Release 1.4 re-implements the two-lane derivative with less power at the same 1.0 GHz clock
and 500 Mtexel/s, as the levels ``tce_tile_lanes2_lp`` and ``tce_top_lanes2_lp``, whose
hand-off folders are ``build/tce_tile_lanes2_lp/handoff`` and
``build/tce_top_lanes2_lp/handoff``. You can take it in place of the derivative without a
change of the SoC's floorplan. The cell names stay ``tce_tile`` and ``tce_top``, and the
outlines (624.564 x 179.820 um for ``tce_top``, 57.456 x 170.640 um for ``tce_tile``), the
pin order and every pin's position and layer are the derivative's. ``make footprint``
compares each level's hand-off LEF with the derivative's, outline and every pin's layers
and shapes, and fails on any difference. The bump feed points, the port budgets, the
function, the cycle counts and every output bit are the derivative's too.

Four RTL patches put clock gates on registers whose value is not read in some cycles: the
refit dividers, the projection lanes' data registers, the solver's difference register, and
the feeder's and the stream reader's capture registers (*SUTTON-TCE plan*, sections *RTL
freeze* and *Release 1.4: power recovery of the derivative*). Each new gate takes
``scan_en`` as its test enable and is forced on while reset is asserted, so scan and reset
behave as in the derivative. The tile's clock tree is built for power, and the routed
layouts are downsized where slack allows.

.. list-table:: Power at TT against the derivative
   :header-rows: 1

   * - Part
     - Derivative (mW)
     - Power recovery (mW)
   * - Eight tiles
     - 8 x 7.865 = 62.9
     - 8 x 6.951 = 55.6
   * - Six SRAMs, assumed 6.0 mW each and the fakeram's Liberty figure
     - 52.9
     - 53.0
   * - The top's own cells
     - 7.30
     - 6.22
   * - Engine
     - 123.2
     - 114.8

The tile's figure comes from its own sign-off on the tile bench's ``test=spaced`` run, and
sign-off counts each tile instance at it. That bench drives random data on both buses in
idle cycles, where the engine's feeder drives zero, so each bit of the tile's west bus pins
toggles 0.50 times a cycle there and 0.038 times or less in the engine's workload. The
through-bus registers, their logic and the east pins' drivers take 1.56 mW of the recovered
tile, and most of that is bench traffic. As an estimate, the tile figure is about 1 mW high
for a tile in the engine, and the engine figure about 8 mW high. The buses are not gated,
so that the tile's pins behave as the derivative's at every edge.

The timing models are written from the recovery's own layouts, and you must read them in
place of the derivative's. The top's mean clock latency at SS is 422.4 ps against the
derivative's 387.6 ps (sign-off's ``clock_latency``), and its arcs move with it. They follow the convention of section *Hand-off views*.
Compared with the sign-off of the same layout (``make model-compare LEVEL=tce_top_lanes2_lp``), every arc of
the recovery's ``tce_top`` models gives 2.3 ps or more less slack than sign-off, so you add
nothing to them, except the ``rst_n`` setup arc, which gives 229.9 to 383.6 ps more. Read
the corrected models of ``build/tce_top_lanes2_lp/handoff_corrected``, in which only that
arc is moved. The figures are those of runs lp tile-3 and lp top-1 (run record *Power
recovery of the two-lane derivative*).

Spare cells and the metal-only change of release 1.5
----------------------------------------------------

Release 1.5 adds two levels on the power recovery's tile, with the recovery top's outline,
pins, bump feed points and timing budgets. ``tce_top_lanes2_lp_spares`` is the recovery's
engine built again with spare cells in the top's own logic, and its function and
interface are the recovery's. ``tce_top_lanes2_lp_eco2`` is that layout after a change made
in metal only, whose hand-off folder is ``build/tce_top_lanes2_lp_eco2/handoff``. Both keep
the cell name ``tce_top`` and the tile ``tce_tile_lanes2_lp``, whose GDS is release 1.4's.

The change is one of the interface. On ``tce_top_lanes2_lp_eco2``, bits 127:120 of a
configuration packet are its version, and a packet of any version but 0 is accepted and
changes nothing (*SUTTON-TCE interface*, section *Version field of release 1.5's change*).
You must write bits 127:120 as 0 in every packet that must apply. A driver that leaves
junk in those bits, which every earlier level ignores, loses those packets' configuration
on this level, and its strips are then framed with the configuration in force.

The base and the change share every base layer: wells, implants, active, gate, the local
interconnect and contacts below M1, fill included, so a change of the metal masks alone
makes the ECO level from the base's wafers. ``make eco2-masks`` compares the two GDS files
layer by layer and lists the masks that differ.

.. list-table:: Release 1.5's levels at sign-off (runs spares-5 and eco2-1)
   :header-rows: 1

   * - Figure
     - ``tce_top_lanes2_lp``
     - ``tce_top_lanes2_lp_spares``
     - ``tce_top_lanes2_lp_eco2``
   * - Setup slack at SS, ``func``
     - +100.2 ps
     - +107.2 ps
     - +107.2 ps
   * - Hold slack at FF
     - +5.9 ps
     - +6.4 ps
     - +6.4 ps
   * - Power at TT, engine workload
     - 114.8 mW
     - 114.8 mW
     - 114.8 mW
   * - Static IR drop
     - 1.36%
     - 1.25%
     - 1.25%
   * - Cells placed in the top, tiles and SRAMs among them
     - 14,000
     - 15,484
     - 15,484

The spare cells make 3.2% of the top's own cells. The top's own cells draw 6.21 mW on the
base and 6.22 mW on the recovery. The spare gates do not switch, and the 50 spare flops
hold a tied value on the clock tree. The change leaves every cell of the base in place, and sign-off's [frozen]
check counts 0 cells added, removed, resized or moved and 34 nets rerouted. The timing
models and the corrected models of both levels follow the convention of section *Hand-off
views*. Their ``rst_n`` setup arc gives 230.3 to 388.7 ps more slack than sign-off, as at
the other tops, and ``build/LEVEL/handoff_corrected`` moves only that arc.

The tile holds no spare cells, because its GDS is shared by the eight instances. A change
inside the tile needs a new tile base.

Spare cell map
~~~~~~~~~~~~~~

The groups below are those of the routed base, from ``make spare-map
LEVEL=tce_top_lanes2_lp_spares``, which also lists, for each group, the spares in use. The
cells of each kind of group are given in *SUTTON-TCE plan*, section *Release 1.5: spare
cells and a metal-only change*. Every bin group and port group also holds two spare
``SDFHx1`` flops, clocked from the top's tree and stitched into its scan chains with D on
a tie. Each spare gate's inputs sit on a ``TIELOx1`` of its group, named
``GROUP_tieN``, whose net is ``GROUP_tie_lowN``.

.. list-table:: Spare groups of ``tce_top_lanes2_lp_spares`` (run spares-5), boxes in um
   :header-rows: 1

   * - Group
     - Kind
     - x
     - y
     - Free gates
   * - ``spare_bin0``
     - bin
     - 25.9 to 34.1
     - 32.4 to 33.5
     - 11
   * - ``spare_bin1``
     - bin
     - 24.5 to 32.4
     - 56.2 to 57.2
     - 11
   * - ``spare_bin2``
     - bin
     - 22.2 to 30.0
     - 97.7 to 98.5
     - 11
   * - ``spare_bin3``
     - bin
     - 24.4 to 32.6
     - 128.2 to 129.3
     - 11
   * - ``spare_bin4``
     - bin
     - 21.0 to 28.8
     - 165.2 to 166.1
     - 11
   * - ``spare_bin5``
     - bin
     - 29.0 to 36.7
     - 13.8 to 14.3
     - 11
   * - ``spare_bin6``
     - bin
     - 42.4 to 50.2
     - 91.8 to 92.6
     - 11
   * - ``spare_bin7``
     - bin
     - 86.3 to 97.4
     - 3.8 to 6.5
     - 11
   * - ``spare_bin8``
     - bin
     - 150.6 to 161.7
     - 3.2 to 6.5
     - 11
   * - ``spare_bin9``
     - bin
     - 216.3 to 227.4
     - 2.2 to 5.9
     - 11
   * - ``spare_bin10``
     - bin
     - 283.0 to 294.3
     - 3.2 to 6.2
     - 11
   * - ``spare_bin11``
     - bin
     - 346.4 to 357.2
     - 3.0 to 5.7
     - 11
   * - ``spare_bin12``
     - bin
     - 412.6 to 424.3
     - 3.8 to 6.2
     - 11
   * - ``spare_bin13``
     - bin
     - 479.6 to 490.5
     - 3.0 to 5.9
     - 11
   * - ``spare_bin14``
     - bin
     - 543.5 to 554.3
     - 3.2 to 6.2
     - 11
   * - ``spare_bin15``
     - bin
     - 587.7 to 595.7
     - 32.9 to 33.8
     - 11
   * - ``spare_bin16``
     - bin
     - 589.2 to 596.9
     - 58.3 to 59.1
     - 11
   * - ``spare_bin17``
     - bin
     - 589.6 to 597.5
     - 97.5 to 98.0
     - 11
   * - ``spare_bin18``
     - bin
     - 593.2 to 601.1
     - 124.2 to 124.7
     - 11
   * - ``spare_bin19``
     - bin
     - 595.8 to 603.5
     - 35.1 to 35.9
     - 11
   * - ``spare_bin20``
     - bin
     - 595.6 to 603.5
     - 59.1 to 59.9
     - 11
   * - ``spare_bin21``
     - bin
     - 603.3 to 611.7
     - 92.3 to 93.2
     - 11
   * - ``spare_bin22``
     - bin
     - 595.8 to 603.5
     - 125.8 to 126.6
     - 11
   * - ``spare_small23``
     - small
     - 585.4 to 587.0
     - 5.7 to 6.2
     - 3
   * - ``spare_small24``
     - small
     - 6.2 to 7.9
     - 86.7 to 87.5
     - 3
   * - ``spare_small25``
     - small
     - 255.1 to 257.0
     - 6.5 to 7.3
     - 3
   * - ``spare_small26``
     - small
     - 319.3 to 321.8
     - 4.6 to 5.7
     - 3
   * - ``spare_small27``
     - small
     - 143.7 to 146.8
     - 5.1 to 6.2
     - 3
   * - ``spare_small28``
     - small
     - 115.3 to 118.3
     - 5.7 to 6.2
     - 3
   * - ``spare_small29``
     - small
     - 337.9 to 340.2
     - 5.4 to 5.9
     - 3
   * - ``spare_small30``
     - small
     - 372.1 to 376.2
     - 5.1 to 5.9
     - 3
   * - ``spare_small31``
     - small
     - 438.7 to 441.6
     - 5.7 to 6.2
     - 3
   * - ``spare_small32``
     - small
     - 585.5 to 586.9
     - 58.0 to 58.3
     - 3
   * - ``spare_small33``
     - small
     - 199.9 to 202.8
     - 5.7 to 6.2
     - 3
   * - ``spare_small34``
     - small
     - 371.6 to 375.2
     - 5.1 to 6.2
     - 3
   * - ``spare_small35``
     - small
     - 494.3 to 497.6
     - 5.1 to 6.2
     - 3
   * - ``spare_small36``
     - small
     - 449.3 to 451.6
     - 6.5 to 8.4
     - 3
   * - ``spare_small37``
     - small
     - 213.8 to 216.6
     - 5.1 to 6.2
     - 3
   * - ``spare_small38``
     - small
     - 587.6 to 589.1
     - 167.4 to 167.7
     - 3
   * - ``spare_small39``
     - small
     - 97.4 to 99.6
     - 4.3 to 4.9
     - 3
   * - ``spare_small40``
     - small
     - 345.3 to 348.8
     - 5.1 to 6.2
     - 3
   * - ``spare_small41``
     - small
     - 451.6 to 453.1
     - 5.9 to 7.3
     - 3
   * - ``spare_small42``
     - small
     - 502.9 to 505.8
     - 5.7 to 6.2
     - 3
   * - ``spare_small43``
     - small
     - 35.4 to 36.7
     - 144.7 to 145.3
     - 3
   * - ``spare_small44``
     - small
     - 35.2 to 36.7
     - 119.6 to 120.2
     - 3
   * - ``spare_small45``
     - small
     - 35.4 to 36.7
     - 55.6 to 56.2
     - 3
   * - ``spare_small46``
     - small
     - 35.3 to 36.7
     - 122.0 to 122.3
     - 3
   * - ``spare_small47``
     - small
     - 35.4 to 36.7
     - 149.6 to 150.1
     - 3
   * - ``spare_small48``
     - small
     - 161.3 to 163.6
     - 4.6 to 5.9
     - 3
   * - ``spare_small49``
     - small
     - 472.8 to 476.1
     - 5.4 to 6.2
     - 3
   * - ``spare_small50``
     - small
     - 585.5 to 586.8
     - 82.1 to 83.2
     - 3
   * - ``spare_small51``
     - small
     - 253.6 to 255.0
     - 6.5 to 7.0
     - 3
   * - ``spare_small52``
     - small
     - 79.9 to 82.8
     - 5.7 to 6.2
     - 3
   * - ``spare_port53``
     - port
     - 9.1 to 30.2
     - 88.6 to 89.6
     - 39
   * - ``spare_port54``
     - port
     - 601.2 to 620.0
     - 86.7 to 87.8
     - 39

Making a change in metal only
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A later change follows release 1.5's:

#. Write the change as patches to the sources under ``eco/``, with the model's and the
   benches' patches, and let ``make`` apply them to a copy. Synthesize the copy, since
   sign-off proves the changed layout against that netlist.
#. Write the change file that the ECO stage sources (``flow/eco2_changes.tcl`` is the
   example). It finds the cells and nets of the change by structure in the routed base,
   maps each new gate onto the nearest free spare with ``map_gate``, moves pins with
   ``rewire``, and routes with ``route_round``, as often as it needs to time and add
   spare delay cells.
#. Run the level's ``eco`` and ``final`` stages on a copy of the base's routed database
   with its fill. The stage ties the inputs of every gate that the change leaves without a
   load, fails if any cell was added, removed, moved, turned or resized, and routes only
   the nets whose pins changed.
#. Compare the masks with ``make eco2-masks`` or its like, and sign the level off with a
   [frozen] table on the base's routed DEF that keeps ports, pins, pin order, outline,
   base layers and the clock tree, and freezes the supply mesh above the signal layers.

The ECO's masks
~~~~~~~~~~~~~~~

``make eco2-masks`` on the layouts of runs spares-5 and eco2-1 reads the base layers of both
GDS files as equal, and these metal masks as changed:

.. list-table:: Masks changed by the version field
   :header-rows: 1

   * - Masks
     - Shapes in the top cell
     - Via instances in the top cell
   * - M1
     - none
     - 121
   * - M2 to M7
     - 228, 204, 131, 149, 59 and 21
     - 318, 312, 207, 156, 104 and 40
   * - V1 to V6
     - none
     - 121, 197, 115, 92, 64 and 40

M8, M9 and their vias, which carry only the supply mesh, do not change. The tile's cell is
equal in both files.

Hand-off views
--------------

``make handoff LEVEL=tce_top`` writes the engine's views to ``build/tce_top/handoff``, and
``make handoff LEVEL=tce_tile`` the tile's to ``build/tce_tile/handoff``. The tile's views
are needed only to rebuild or inspect the engine. ``make release`` builds both levels from
an empty build folder, signs both off, runs the project's own checks, writes both hand-off
folders and prints a manifest of their files with their sizes and SHA-256 sums.

.. list-table:: Files of ``build/tce_top/handoff``
   :header-rows: 1

   * - File
     - Content
   * - ``tce_top.gds``
     - layout, with the tile's layout merged into each of its eight instances. The six
       SRAMs are empty cells.
   * - ``tce_top.lef``
     - abstract: outline, pins and blockages
   * - ``tce_top_ss.lib``, ``tce_top_ff.lib``, ``tce_top_tt.lib``
     - timing models at SS, FF and TT, written from the routed layout in ``func``
   * - ``tce_top_shift_ss.lib``, ``tce_top_shift_ff.lib``, ``tce_top_shift_tt.lib``
     - timing models at SS, FF and TT, written from the routed layout in ``shift``, for
       test-mode timing
   * - ``tce_top.v``
     - netlist for timing and simulation, without fill and tap cells
   * - ``tce_top.lvs.v``
     - netlist for LVS, with supply pins and every cell of the layout
   * - ``tce_top.spef``
     - parasitics of the top's own nets. The tiles' parasitics are in the tile's folder.
   * - ``tce_top_func.sdc``, ``tce_top_shift.sdc``
     - constraints of the two modes as plain SDC
   * - ``tce_top.scan_chains.txt``
     - order of the scan chains, with the flops that store the inverted value
   * - ``tce_top.bumps.toml``
     - the points at which the bump pads feed the M9 straps, for each net

The tile's folder holds the same set for ``tce_tile``, without bumps. ``make
model-correct`` writes corrected ``func`` and ``shift`` models at SS and FF of each top to
``build/LEVEL/handoff_corrected``, in which only the ``rst_n`` setup arc differs (see
below), and the release manifest lists them with the hand-off folders. The extraction rules of the kit hold
one model, so each level has one SPEF, which serves every timing corner. The corners
differ in their cell libraries only.

The SDC files are written from the timed routed layout, with every port delay as a number
and the register it is counted from named with ``-reference_pin``. Each exception and case
analysis carries its reason as a comment. ``make handoff`` checks that they give the
level's worst setup slack at SS and worst hold slack at FF within 1 ps of the flow's own
timing, and prints both.

Your test-mode timing reads ``tce_top_shift_ss.lib``, ``tce_top_shift_ff.lib`` and
``tce_top_shift_tt.lib``. They are
written as the ``func`` models are, one corner a session from the routed layout with the
clock propagated and extracted wires, but with the ``shift`` constraints. That mode runs
``clk`` at 10 ns and holds no port by case analysis, so the models have setup and hold arcs
from ``scan_en`` and every ``scan_in`` to the rising edge of ``clk``, and late and early
clock-to-output arcs to every ``scan_out``. Their setup arcs leave out the mode's clock
uncertainty, which your own constraints add.

The Liberty models of both levels, ``func`` and ``shift``, follow one convention, and your
timing must read them by it. Their clock-to-output arcs are written without a derate, so
that your own cell-delay derate applies to them as it does to your cells. Their setup and
hold arcs already carry the 5% derates of the engine's constraints and the flow's sign-off
share factor, so you take them as they are. The engine's own constraints read the tiles'
models in the same way, because they derate every cell delay by 0.95 early and 1.05 late,
the tiles' clock-to-output arcs included.

.. list-table:: How your timing reads the models
   :header-rows: 1

   * - Arcs
     - In the model
     - In your timing
   * - Clock to output, late and early
     - without a derate
     - with your cell-delay derate, such as 1.05 late and 0.95 early
   * - Setup and hold
     - derated, with the flow's share factor
     - as written, with no derate on checks

``make model-compare LEVEL=tce_top_lanes2 MODEL_SIGNOFF=build/signoff/top_lanes2_full``
reads each hand-off model of a top by this convention in a wrapper of one instance, and
compares it port by port with the sign-off command's timing of the same layout. As the
sign-off configuration does, it drives every input with a ``BUFx4_ASAP7_75t_L`` and loads
every output with 10 fF. It counts each port delay from the reference register that the
constraints name, at the arrival that sign-off gives that register. The table below gives
the model's slack less the sign-off's slack for the derivative, from the hand-off folder
of ``tce_top_lanes2`` and the sign-off run in ``build/signoff/top_lanes2_full``. Both come
from the layout of run top2-1, whose GDS release 1.2 delivered. A negative figure means
that the model, read by the convention, gives less slack than sign-off.

.. list-table:: The derivative's models against sign-off, model slack less sign-off slack (ps)
   :header-rows: 1

   * - Class
     - ``func`` SS
     - ``func`` FF
     - ``shift`` SS
     - ``shift`` FF
   * - Inputs, setup
     - -76.8 to -34.6
     - -48.7 to -20.0
     - -372.5 to -39.6
     - -220.0 to -24.5
   * - Inputs, hold
     - -61.3 to -25.1
     - -35.1 to -9.9
     - -108.9 to -25.1
     - -55.3 to -9.9
   * - Clock to output, late
     - -89.9 to -10.8
     - -32.4 to -3.1
     - -77.0 to -13.2
     - -40.5 to -6.4
   * - Clock to output, early
     - -62.2 to -15.8
     - -37.1 to -13.4
     - -62.2 to -15.8
     - -37.1 to -13.4
   * - ``rst_n`` against its bound
     - +343.8
     - +209.1
     - +338.9
     - +205.9

Sign-off reports the worst path of each endpoint only, so the hold figures cover the 25 to
33 inputs whose path is the worst one at some register, and the other inputs' hold was not
compared.

With your derate on the clock-to-output arcs, no arc of the derivative's models but the
``rst_n`` arc gives more slack than sign-off, so you add nothing to them by hand. The
closest is the late arc of ``m_axis_tdata[48]``, 3.1 ps inside sign-off at FF in ``func``.
The ``rst_n`` arc gives 206 to 344 ps more than sign-off, close to the clock latency of the
first synchronizer stage (380 ps at SS and 232 ps at FF, midway between early and late).
The model appears to count the 1000 ps bound from the clock's arrival at that stage, which
the constraints' ``set_max_delay -ignore_clock_latency`` leaves out. ``rst_n`` needs no
timing against ``clk`` (section *Reset*). If your timing bounds it all the same, read the
corrected models in ``build/tce_top_lanes2/handoff_corrected``, which ``make model-correct
LEVEL=tce_top_lanes2`` writes. They are the hand-off models with the ``rst_n`` setup tables
raised by 343.9 ps (``func`` SS), 209.2 ps (``func`` FF), 339.0 ps (``shift`` SS) and
206.0 ps (``shift`` FF) and nothing else changed, and the same comparison finds no port of
theirs that gives more slack than sign-off. They are not part of the hand-off folder or its
manifest. The TT models were not corrected, and the ``func`` TT model's ``rst_n`` arc gives
257.7 ps more than sign-off.

The figures below for release 1.1's engine and tile were measured against the flow's own
timing, which carries its share factor, and not against the sign-off command's timing.
Release 1.1's tops were not measured again, because this build holds no hand-off or
sign-off folders of them. Until ``make model-compare`` runs on them, take each figure as
what to add to an arc as written, in place of your derate on that arc. On each path that
starts at an engine output, add the largest late figure of the corner to the arrival for
setup, and subtract the largest early figure for hold (59.2 ps and 30.2 ps at SS, 30.1 ps
and 17.2 ps at FF for the ``func`` model). On the derivative the flow's own timing was more
pessimistic than sign-off's on every port path compared, but this was not checked for
release 1.1.

.. list-table:: Release 1.1's clock-to-output arcs against the flow's own timing, on the layouts of runs tile-4 and top-7
   :header-rows: 1

   * - Model
     - Corner
     - Late arcs earlier by (ps)
     - Early arcs later by (ps)
   * - ``tce_top`` ``func``, all outputs
     - SS
     - 37.3 to 59.2
     - 26.2 to 30.2
   * - ``tce_top`` ``func``, all outputs
     - FF
     - 20.8 to 30.1
     - 15.6 to 17.2
   * - ``tce_top`` ``shift``, ``scan_out``
     - SS
     - 41.4 to 48.2
     - 27.3 to 28.4
   * - ``tce_top`` ``shift``, ``scan_out``
     - FF
     - 23.4 to 25.6
     - 15.9 to 16.4
   * - ``tce_tile`` ``func``, all outputs
     - SS
     - 8.3 to 11.7
     - 20.0 to 24.8
   * - ``tce_tile`` ``func``, all outputs
     - FF
     - 5.4 to 7.0
     - 11.4 to 13.4
   * - ``tce_tile`` ``shift``, ``scan_out``
     - SS
     - 8.6 to 10.6
     - 20.0 to 23.6
   * - ``tce_tile`` ``shift``, ``scan_out``
     - FF
     - 5.3 to 6.7
     - 11.4 to 12.5

The ``shift`` figures are those that ``make handoff`` printed for the four ``scan_out``
ports, and the ``func`` figures come from the same comparison, run once on the release views
outside ``make handoff``. In that run the setup arcs of all inputs but ``rst_n`` agreed with
the flow's timing within 1.7 ps, and the hold arcs within 0.01 ps. You can instead time
these paths from ``tce_top.v``, ``tce_top.spef`` and the SDC of the mode, which give the
signed-off figures. The top's flow and its sign-off read the tiles' models by the
convention, with the constraints' derate on the tiles' arcs, and the flat timing check
(``make flat-timing``) times the paths that leave a tile from the tiles' netlists and
parasitics.

``make handoff`` writes the ``shift`` models at SS, FF and TT. The TT model,
``tce_top_shift_tt.lib``, is new, and the hand-off folders of releases 1.1 and 1.2 do not
hold it. ``make handoff`` compares each ``shift`` model with the flow's own timing of the
same layout in ``shift``, prints each comparison, and fails when an arc is missing or a
figure differs by more than 2 ps. The setup of ``scan_en`` and each ``scan_in`` is compared
with the flow's derated timing, and their hold arcs must be present. Both clock-to-output
arcs of each ``scan_out`` are compared with that timing as the model holds it, which is with
the share factor left out and the derate divided out, and the gap to the derated figure is
printed but not judged. On the layouts of runs tile-4 and top-7 all setup figures agreed
within 0.01 ps and all clock-to-output figures within 0.9 ps. On the derivative's layout at
TT, in one run outside ``make handoff``, all 26 figures agreed within 0.8 ps.

Outline, pins and layers
------------------------

The engine is a rectangle of 600.372 x 171.180 um (102,772 um2) with its origin at the lower
left corner. The tile row is 489.888 um long and sits at the top of the
outline, with a distribution strip of standard cells under it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
   * - West, centred on the middle of the edge
     - M4
     - ``s_axis_*`` and the four ``scan_in`` and ``scan_out`` ports
   * - East, centred on the middle of the edge
     - M4
     - ``m_axis_*``
   * - South, at the middle of the edge
     - M5
     - ``rst_n``, ``clk`` and ``scan_en``, west to east

Every side pin is 0.3 um long, on every second M4 track. Place the engine with its west edge
towards the source of the input stream and its east edge towards the consumer of the output
stream. The port budgets below leave the SoC 450 ps of each period on the west stream and
400 ps on the east stream, so place the registers that talk to the engine near its pins.

The engine routes signals on M1 to M7 and its supply mesh on M8 and M9. Its LEF abstract
blocks M1 to M9 over the whole outline, so the SoC must not route over the engine on any
of these layers, nor place cells under it.

Supply and IR drop
------------------

The engine has one supply, ``VDD``, and one ground, ``VSS``. Its grid is
an M8 and M9 mesh of 1.6 um straps at a 10.8 um pitch for each net, fed by 16 um bump pads on
M9 on a 40 um grid centred on the core, with ``VDD`` and ``VSS`` in a checkerboard. Each pad
feeds the M9 straps of its net that lie under it. The LEF gives the M9 straps as the
supply pins. The points at which sign-off feeds the grid are listed in
``tce_top.bumps.toml``, which the top's power grid stage writes and every ``make signoff``
and ``make release`` compares with the copy in ``signoff/``. Your bumps must connect to
every pad at these positions.

The static IR drop limit of 3% a rail is shared between the levels, whose drops add. The
engine's sign-off measured 1.55% in the top's grid with ideal supplies at the bump points,
against its share of 2%, and 0.39% inside each tile, against 1% (runs top-7 and tile-4).
The engine therefore uses 1.94% of the 3%, and 1.06% of the rail voltage is left for the
SoC's bumps, package and grid up to the bump points. The figures assume 6 mW for each SRAM.

Clock
-----

``clk`` enters at the middle of the south edge. The engine's own tree runs along the
distribution strip to every tile and to both ends, and balances the top's registers and
SRAMs to the registers inside the tiles.

.. list-table:: Clock insertion delay from the ``clk`` pin
   :header-rows: 1

   * - Corner
     - Registers, mean
     - Across the hierarchy
     - Run
   * - SS, 0.63 V, 100 C
     - 415.4 ps (top registers), 420.3 ps (tile registers)
     - 25.6 ps spread, latest 464.1 ps, within the limits of 100 ps and 595 ps
     - top-7, flat timing with the tiles' parasitics
   * - FF
     - 252.7 ps (top registers), 251.7 ps (tile registers)
     - 21.4 ps spread, latest 279.2 ps
     - top-7, flat timing and the final stage's tile clock report

Treat the engine as one clock sink whose insertion delay is its registers' mean arrival.
Balance the SoC's tree so that the clock reaches the engine's ``clk`` pin that much earlier
than the SoC's own registers that drive or receive the streams. The port budgets below count
from that mean arrival, so that is where the engine expects the SoC's clock edge to be.

Reset
-----

``rst_n`` is active low and may be asserted asynchronously. The engine synchronizes it in
two flop stages at the middle of the row and then distributes it through two more register
stages, so every flop of the engine enters and leaves reset at the same clock edge, four
edges after ``rst_n`` is sampled. Hold ``rst_n`` low for at least 5 cycles of ``clk``.

``s_axis_tready`` and ``m_axis_tvalid`` are low at every rising edge from the fifth, counted
from the first that samples ``rst_n`` low (the sixth if that sample is lost to
metastability), and stay low through reset. After ``rst_n`` rises, the first beat can be
accepted at the sixth rising edge that samples it high (the seventh if the first sample is
lost to metastability). Release ``rst_n`` with the SoC's reset controller for the ``clk``
domain. It needs no timing against ``clk``, because it enters the synchronizer only.

Scan
----

The engine has four scan chains, from ``scan_in[k]`` to ``scan_out[k]``, both on the west
edge. Every flop of the engine is a scan flop, and ``scan_en`` is also the test enable of
every clock gate.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Chains
     - 4, of 12,810 to 12,820 flops each in release 1.0, 12,876 to 12,886 in release 1.1
   * - Order of each chain
     - the eight tiles west to east, then the east end's flops, then the west end's flops
   * - Shift
     - ``scan_en`` = 1, ``clk`` at up to 100 MHz
   * - Capture
     - ``scan_en`` = 0, ``clk`` at up to 1.0 GHz
   * - Polarity
     - no chain inverts: each ends in an inverter or a buffer, chosen by the parity of its
       flops. The library's scan flop has only an inverted output, so
       ``tce_top.scan_chains.txt`` gives each flop's position and whether it stores its bit
       inverted.

Keep ``scan_en`` at 0 in functional operation. It is timed in the ``shift`` mode like a data
input and reaches the last flop 2.48 ns after the clock edge at SS, so it must settle within
one shift period (run top-7). The flow checked every chain by shifting the routed netlist
(8,016 bits compared in release 1.0 and 8,014 in release 1.1, ``make scan-shift``). No ATPG
patterns are delivered.

Port budgets
------------

The SDC of each mode gives the budgets as delays counted from the engine's mean clock
arrival at its registers. Each input is assumed to be driven by a BUFx4 of the library's
LVT cells, and each output to see 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the engine
     - Minimum
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tvalid``
     - 450 ps input delay
     - 0 ps
   * - ``s_axis_tready``
     - 450 ps output delay
     - 0 ps
   * - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tuser``,
       ``m_axis_tvalid``
     - 400 ps output delay
     - 0 ps
   * - ``m_axis_tready``
     - 400 ps input delay
     - 0 ps
   * - ``scan_in``, ``scan_en``
     - 450 ps input delay
     - 0 ps
   * - ``scan_out``
     - 400 ps output delay
     - 0 ps
   * - ``rst_n``
     - no budget, a 1000 ps bound from the pin to the synchronizer
     - no hold check

At SS the engine's own part of these paths met its budget with
73.9 ps of setup slack to spare and met hold with 5.4 ps at FF (run top-7).

Timing model
------------

``tce_top_ss.lib`` and ``tce_top_ff.lib`` are the timing model for the SoC. They hold:

* setup and hold arcs from every stream input and ``scan_in`` to the rising edge of ``clk``,
* clock-to-output arcs from ``clk`` to every output, with late and early tables,
* a setup arc on ``rst_n`` from its 1000 ps bound, and no hold arc,
* the insertion delay of ``clk`` to the registers (minimum and maximum clock tree path),
  its minimum period and minimum pulse width.

There are no combinational arcs. ``scan_en`` has no arc in these models, because they are
written in ``func``, where it is held at 0, but the shift models ``tce_top_shift_ss.lib`` and
``tce_top_shift_ff.lib`` have its setup and hold arcs. Setup and hold are counted at the
``clk`` pin and therefore include the insertion delay.

.. list-table:: Examples at the smallest load and input slew, from the views of run top-7
   :header-rows: 1

   * - Arc
     - SS (ps)
     - FF (ps)
   * - ``clk`` insertion delay, minimum and maximum
     - 390.4 and 436.3
     - 231.6 and 262.2
   * - ``s_axis_tvalid`` setup and hold
     - 44.5 and 333.9
     - -4.1 and 213.0
   * - ``m_axis_tready`` setup and hold
     - 100.3 and 274.2
     - 4.7 and 184.4
   * - ``m_axis_tvalid`` clock to output, late and early
     - 663.0 and 539.4
     - 366.0 and 309.3

The SRAM timing inside the model rests on the fakeram's typical view, derated by 10% in
place of the 5% of the other cells, so it is an estimate. Shift timing of ``scan_en`` is in
the shift models, which are described under *Hand-off views*.

Power
-----

The engine's sign-off gives 110.4 mW at the typical corner on the workload run of the top
testbench (``test=workload``, 761 blocks in strips of 1 to 128 blocks, BC1 and BC7 in turn,
at one block every 50 cycles). The figures below are from the power report of the top's
sign-off of run top-7, whose layout release 1.0 reproduced, and the tile's figure from the
tile's sign-off of run tile-4.

.. list-table:: Power of the engine at TT
   :header-rows: 1

   * - Part
     - Power (mW)
     - Workload of the figure
   * - Eight tiles
     - 8 x 6.33 = 50.6
     - the tile's own sign-off, on the tile bench's ``test=spaced`` run (one block every
       400 cycles)
   * - Six SRAMs
     - 6 x 8.82 = 52.9
     - 6.0 mW assumed for each SRAM in the sign-off limits, plus 2.82 mW that the
       fakeram's typical Liberty view gives on the engine's workload
   * - Macros in all
     - 103.5
     - the two rows above
   * - The top's own cells
     - 6.9
     - the engine's workload: 2.3 mW clock, 4.2 mW sequential, 0.4 mW combinational
   * - Engine
     - 110.4
     - the engine's workload

The top's sign-off does not simulate the tiles on the engine's workload. It counts each tile
at the figure of the tile's own sign-off, whose workload gives the tile one block every 400
cycles, the rate at which the engine's workload feeds each of its eight tiles. The report's
leakage of 0.8 mW covers the top's own cells and the SRAMs' Liberty view, and 0.77 mW of it
is the SRAMs'.

Replacing the SRAMs
-------------------

The SRAMs are the kit's 256x128 fakeram, which has a typical Liberty view only and no
layout, behind the wrapper ``tce_sram_256x128``. To use compiled memories of the same size
and ports, change the wrapper only, and then redo:

* the macro's LEF, Liberty at SS and FF, and its simulation model in the benches,
* the constraints' SRAM derate, which stands in for the missing slow and fast views,
* the top's layout from the floorplan on, because the SRAMs' pins and the SRAM clock taps
  are placed from the macro's pin edge,
* the top's sign-off, whose SRAM timing and power are estimates today,
* the top's GDS, in which each SRAM is an empty cell until its layout is merged,
* the top's Liberty, netlist, SPEF and SDC views.

Check that the compiled memory does what *SUTTON-TCE interface* states for a read and a
write in the same cycle.

What sign-off did not cover
---------------------------

Sign-off passed at both levels, but some of its checks are limited by the kit or by the
views, and you should know where.

.. list-table::
   :header-rows: 1

   * - Item
     - What was and was not checked
   * - Design rules
     - The rule deck ran on a sample of the die's windows (36 of 102 at the tile, 220 of
       1,098 at the top). Markers in the rules that the kit's own cells break were counted
       but not judged (11,512 markers in 10 rules at the tile, 140,842 in 13 at the top).
   * - LVS
     - The kit has no LVS deck. The GDS's metal and vias were traced to the cells' pins, and
       no device was extracted. At the top the tiles were traced to their pins only.
   * - SRAMs
     - The fakeram has a typical Liberty view only, so every SRAM path is an estimate with a
       10% derate, and its power is the assumed 6 mW plus the 2.82 mW of its Liberty view,
       which may count part of it twice. The SRAMs are empty cells in the
       GDS, taken as their LEF pins by the rule check and LVS.
   * - Antennas
     - The kit has no antenna rules, so none were checked.
   * - Equivalence
     - Proved with ``scan_en`` at 0. The scan outputs were not compared, and the chains
       were checked by the project's own shift simulation instead. At the tile, 809 of 18,250
       compare points rest on 20,000 random cycles.
   * - Top timing
     - Sign-off timed the top with the tiles' Liberty views. Flat timing with every tile's
       parasitics was run by the project's own check (``make flat-timing``).
   * - Parasitics
     - One set of RC rules serves every corner.
   * - Power
     - Switching activity comes from a simulation without cell delays, so glitch power is
       left out.

These figures come from the sign-off runs of release 1.0, whose layouts are those of
tile-4 and top-7 (run record *Release 1.0*).
