SUTTON-TCE integration notes
============================

SUTTON-TCE is a BC1/BC7 texture compression engine, delivered as one hard macro
(``tce_top``) of 600.372 x 171.180 um on ASAP7, timed at 1.0 GHz. It contains eight
encoder tiles (``tce_tile``) in a row, four input SRAMs at its west end and two output SRAMs
at its east end. The SoC places two engines. This document gives what you need to place,
connect, time and test them. The behaviour at the ports is specified in *SUTTON-TCE
interface*, and the floorplan, clocking and budgets are derived in *SUTTON-TCE plan*.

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

The tile's folder holds the same set for ``tce_tile``, without bumps. The extraction rules of the kit hold
one model, so each level has one SPEF, which serves every timing corner. The corners
differ in their cell libraries only.

The SDC files are written from the timed routed layout, with every port delay as a number
and the register it is counted from named with ``-reference_pin``. Each exception and case
analysis carries its reason as a comment. ``make handoff`` checks that they give the
level's worst setup slack at SS and worst hold slack at FF within 1 ps of the flow's own
timing, and prints both.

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
edges after ``rst_n`` is sampled. Hold ``rst_n`` low for at least 4 cycles of ``clk``.

``s_axis_tready`` and ``m_axis_tvalid`` fall at the fifth rising edge that samples
``rst_n`` low and stay low through reset. After ``rst_n`` rises, the first beat can be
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
     - 4, of 12,810 to 12,820 flops each
   * - Order of each chain
     - the eight tiles west to east, then the east end's flops, then the west end's flops
   * - Shift
     - ``scan_en`` = 1, ``clk`` at up to 100 MHz
   * - Capture
     - ``scan_en`` = 0, ``clk`` at up to 1.0 GHz
   * - Polarity
     - each chain may invert, because the library's scan flop has only an inverted output.
       ``tce_top.scan_chains.txt`` gives each flop's position and whether it stores the
       inverted value.

Keep ``scan_en`` at 0 in functional operation. It is timed in the ``shift`` mode like a data
input and reaches the last flop 2.48 ns after the clock edge at SS, so it must settle within
one shift period (run top-7). The flow checked every chain by shifting the routed netlist
(8,016 bits compared, ``make scan-shift``). No ATPG patterns are delivered.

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

There are no combinational arcs, and ``scan_en`` has no arc, because the models are written
in ``func``, where it is held at 0. Setup and hold are counted at the ``clk`` pin and
therefore include the insertion delay.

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
place of the 5% of the other cells, so it is an estimate. Shift timing of ``scan_en`` is
not in the model. Use the netlist, the SPEF and ``tce_top_shift.sdc`` for it.

Power
-----

On the workload of the top testbench (full-rate BC7 and BC1 strips, one block every 50
cycles), the engine takes 110.4 mW at the typical corner, of which each tile takes 6.33 mW
and each SRAM is assumed at 6 mW (runs top-7 and tile-4). Leakage at SS is about seven
times that at TT.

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
       10% derate, and its power is the assumed 6 mW. The SRAMs are empty cells in the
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
