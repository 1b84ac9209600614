Power recovery of the two-lane derivative
=========================================

The derivative signs off at 7.865 mW for each tile and 123.2 mW for the engine, at TT on
the first run of each bench. The recovery's levels ``tce_tile_lanes2_lp`` and
``tce_top_lanes2_lp`` had to come down to 7.07 mW and 116.1 mW with the derivative's
clock, rate, outlines and pins. This record gives the breakdown of the derivative's power,
the fixes taken in the order of their measured share, and the figures after each step.

Breakdown of the derivative
---------------------------

``scripts/power_breakdown.py`` reads a sign-off folder's power table
(``power/instances.tsv``), its routed netlist and its activity. It traces each register's
clock pin back to its clock gate or to ``clk``, gives each gate's fraction of open cycles
from the toggles of its output, and gives every logic cell to the nearest register that it
feeds. The derivative's figures come from its sign-off of the layouts of runs tile2-1 and
top2-1 (``build/signoff/tile_lanes2_full`` and ``top_lanes2_full``).

.. list-table:: The derivative's tile by class, 7.865 mW
   :header-rows: 1

   * - Class
     - Power (mW)
     - Share
   * - Registers on clock gates
     - 2.547
     - 32.4%
   * - Logic feeding them
     - 2.526
     - 32.1%
   * - Clock tree and gates (287 buffers, 230 of them at leaves)
     - 1.199
     - 15.2%
   * - Through-bus registers (``u_link``, on ``clk``)
     - 0.569
     - 7.2%
   * - Logic to the east output pins
     - 0.529
     - 6.7%
   * - Through-bus logic
     - 0.496
     - 6.3%

By unit, the fit (``u_fit``) takes 3.675 mW with its logic, ``u_link`` 1.064 mW, the
partition score 0.489 mW, the statistics unit 0.349 mW, the block buffer 0.325 mW and the
axis unit 0.204 mW. Of the 6,362 registers, 278 run on the free clock (the through-buses,
the sequencer and the reset stages) and the rest sit behind gates. The fit's gate holds
1,590 of them and is open in 64.5% of cycles, and its registers take 1.683 mW. The other
gates are open in 0.4% (the block buffer's four) to 37.5% (the fit's sums) of cycles.

.. list-table:: The largest groups on the fit's gate
   :header-rows: 1

   * - Group
     - Registers
     - Registers and their logic (mW)
     - Read
   * - Refit dividers, ``remainder``, ``bits``, ``negative``, ``saturated``
     - 372
     - 0.434 and 0.214
     - once, in the cycle ``timeline[12 + d]``. The remainders toggled 0.24 times a cycle
       while the dividers stepped on unread.
   * - Projection lanes' data registers
     - 552
     - 0.730 and 0.726
     - while their stage is valid, 37.5% of cycles, and 12.5% for ``distance6`` and
       ``error_value``
   * - Solver operands and difference
     - 182
     - 0.184 and 0.197
     - in the seven cycles after each load

The through-bus registers and their logic, with the drivers of the east pins, take 1.59 mW
of the tile. In ``test=spaced`` each bit of ``in_w_data`` and ``res_w_data`` toggles 0.50
times a cycle, because the bench drives random data in idle cycles. In the engine
workload the same pins of every tile toggle 0.038 times a cycle on ``in_w_data`` and 0 to
0.020 on ``res_w_data`` (the top's activity at ``u_tile0`` to ``u_tile7``), so most of that
share is bench traffic that the engine never drives (DR-33). As an estimate, the tile
figure that the top counts eight times is about 1 mW high for the engine. The buses are
not gated (DR-32), so both figures carry the same traffic as the derivative's.

At the top, the six SRAMs take 16.93 mW by their Liberty, to which sign-off adds the
assumed 6.0 mW each, and the top's own cells 7.30 mW. All 3,534 top registers run on the
free clock and take 4.49 mW, and the clock tree 2.16 mW. By unit the feeder takes 1.16 mW,
the stream reader 1.09 mW, the record FIFO 0.68 mW, the configuration queue 0.66 mW, the
stream writer 0.62 mW and the collector 0.36 mW. The feeder's four capture registers (512
flops, read once in 32 cycles) take 0.675 mW and the reader's two 0.332 mW.

Fixes
-----

The fixes were taken in the order of their measured share. Each RTL patch is listed in
*SUTTON-TCE plan*, section *RTL freeze*, and the registers that now hold are named in its
section *Release 1.4: power recovery of the derivative*.

1. The dividers step only from their load to their read, behind six gates a solver on
   the register ``stepping`` (``01_divider_steps.patch``).
2. The lanes' data registers load behind one gate a stage, on the stage's valid bit
   (``02_lane_stages.patch``).
3. The feeder's and the reader's captures load only in the cycle after a read
   (``03_top_captures.patch``).
4. The tile's tree is built for power: leaf clusters filled to 64 sinks or 100 um within a
   sink slew of 70 ps at SS, buffers sized to their load from ``BUFx6f``, ``BUFx8`` and
   ``BUFx12``, and no gate copied.
5. The solver's difference loads only in the seven cycles whose products are read
   (``04_solver_difference.patch``), after run lp tile-1 missed the goal.
6. The ECO stage downsizes logic cells one step where their output has 120 ps of setup
   slack and the slack through them stays over 60 ps, then mends slew and hold to the
   level's margins (``flow/eco_power.tcl``).

The stage first used the router's own power recovery (``repair_timing -recover_power``).
It changed no cell on any of the tile's layouts, because it ran as a setup repair and
found nothing to mend, and the router's setting that gives spare slack to power takes
effect only within a repair of failing paths. The stage therefore downsizes by its own
rule, cell by cell in order of slack, each change undone where the slack through the cell
falls under the floor. On run lp tile-3 it made 3,452 of 3,503 candidates one size
smaller, cut the cell area from 6,654.3 to 6,590.9 um2 and left setup at +41.0 ps at SS in
the flow. Hold repair then added 665 buffers to bring the FF corner back to the tile's
margin of 6 ps, because each smaller cell also speeds up the cell that drives it.

.. list-table:: The tile after each step, sign-off's power at TT on ``test=spaced``
   :header-rows: 1

   * - Run
     - Steps
     - Power (mW)
     - Clock tree
     - Registers
     - Dividers
     - Lane data
     - Solver operands and difference
   * - derivative (tile2-1)
     - none
     - 7.865
     - 1.199
     - 3.116
     - 0.648
     - 1.456
     - 0.381
   * - lp tile-1
     - 1, 2 and a first tree (48 sinks, 60 um)
     - 7.095
     - 1.031
     - 2.651
     - 0.312
     - 1.091
     - 0.392
   * - lp tile-2
     - 1, 2, 4 and 5
     - 7.042
     - 1.031
     - 2.624
     - 0.319
     - 1.093
     - 0.353
   * - lp tile-3
     - 1, 2, 4, 5 and 6
     - 6.951
     - 1.032
     - 2.605
     - 0.312
     - 1.086
     - 0.352

Registers are sign-off's sequential power, and the last three columns give each group's
registers and logic together. Runs lp tile-1 and lp tile-3 were judged by sign-off's power
check alone (``--only power``), and lp tile-2 by a whole sign-off, which passed with 27
checks (setup +46.6 ps, hold +6.9 ps). The first tree had 385 clock buffers with 331 at
leaves and the second 366 with 316, against the derivative's 287 and 230, because each new
gate (24 in lp tile-1, 26 from lp tile-2 on, 74 in all) needs leaves of its own. The tree still takes 14% less, since the gated
leaves switch only while their gate is open and the buffers are sized to their loads.

Run lp tile-2's whole sign-off also ran with ``--record``. Its rows in ``runs/signoff.csv``
were replaced by those of lp tile-3, the first whole sign-off of the tile as released, once
the downsizing stage had been added.

The top
-------

Run lp top-1 was built on lp tile-3 with the derivative's floorplan script, so its die,
channels, tile pitch, pins and bump feed points are the derivative's (``make footprint`` and
the bump file compare equal). Fix 3 took the feeder from 1.161 to 0.501 mW and the reader
from 1.091 to 0.780 mW. The six capture gates are open in 3.1% of cycles, and the captures
now take 0.046 mW and 0.020 mW. The top's ECO stage downsized 1,571 of its 1,576
candidates, 49 um2 of cell area, and hold repair then added 169 buffers. Its setup in the
flow fell from +62.4 ps to +34.4 ps, and sign-off read +100.2 ps.

.. list-table:: The top's own cells, sign-off's power at TT on ``test=workload``
   :header-rows: 1

   * - Part
     - Derivative (top2-1, mW)
     - lp top-1 (mW)
   * - Registers
     - 4.492
     - 3.547
   * - Clock tree
     - 2.157
     - 2.031
   * - Logic
     - 0.651
     - 0.644
   * - The top's own cells
     - 7.300
     - 6.222
   * - Six SRAMs by Liberty, plus 36.0 mW assumed
     - 52.934
     - 52.961
   * - Eight tiles at their own figure
     - 62.922
     - 55.609
   * - Engine
     - 123.156
     - 114.792

Before and after
----------------

.. list-table:: The derivative against the power recovery, whole sign-offs
   :header-rows: 1

   * - Figure
     - Derivative (tile2-1, top2-1)
     - Power recovery (lp tile-3, lp top-1)
   * - Tile power at TT, ``test=spaced``
     - 7.865 mW
     - 6.951 mW (-11.6%, goal 7.07 mW)
   * - Engine power at TT, ``test=workload``
     - 123.2 mW
     - 114.8 mW (goal 116.1 mW)
   * - Setup slack at SS
     - tile +42.5 ps, top +76.8 ps
     - tile +51.4 ps, top +100.2 ps
   * - Hold slack at FF
     - tile +7.1 ps, top +6.7 ps
     - tile +8.8 ps, top +5.9 ps
   * - Flat timing, ``func``
     - +38.7 ps setup at SS, +6.8 ps hold at FF
     - +51.0 ps setup at SS, +5.1 ps hold at FF
   * - Clock across the hierarchy at SS
     - 44.5 ps spread over 54,436 pins, 445.5 ps latest
     - 35.4 ps spread over 54,548 pins, 469.5 ps latest
   * - Tile cells
     - 38,116 synthesized, 43,336 routed, 6,362 registers
     - 39,155 synthesized, 45,389 routed, 6,376 registers, 74 clock gates
   * - Tile cell area
     - 6,478 um2 routed, 57.8% at the start
     - 6,536 um2 routed, 58.7% at the start, 66.2% placed, 68.1% routed
   * - Top's own logic
     - 10,255 synthesized, 2,253 um2
     - 10,447 synthesized, 2,203 um2
   * - SLVT share
     - tile 16.2%, top 2.7%
     - tile 16.8%, top 4.2%
   * - Hold cells
     - tile 2.93%, top 2.06%, 2.90% across the hierarchy
     - tile 3.64%, top 2.91%, 3.61% across the hierarchy
   * - Static IR drop
     - tile 0.17%, top 1.34%
     - tile 0.15%, top 1.36%
   * - Outlines
     - tile 57.456 x 170.640 um, top 624.564 x 179.820 um
     - the same, every pin at the same position and layer

Both levels signed off with ``SIGNOFF PASS``: the tile with 27 checks, the top with 29.
The project's own checks passed on the same layouts: pin alignment on 1,862 nets with 0
failures, scan shift of 6,376 bits through the tile's four chains and 8,006 through the
top's, the reset check with no unknown control output in 710 cycles, the placed and routed
checks of both levels, flat timing in both modes at SS and FF with ``scan_en`` reaching all
eight tiles, and the corrected timing models (optimistic ``rst_n`` arc of 229.9 to 383.6
ps, every other arc pessimistic). The locked benches ran unpatched beyond the derivative's
bench patch: 32.0 cycles a block, drain 530 cycles, result step 234, and every tile's
latency 250 cycles.

``make footprint`` passed on both levels (537 tile pins and 299 top pins, 0 differences). It
was seen to fail three times on bad inputs: on the speed grade's tile LEF (its size and 535
pins differ), on a copy of the recovered tile's LEF with ``in_w_valid`` moved up one M4
track (1 difference), and on a copy with that pin's layer changed to M6 (1 difference).

What failed and what was not checked
------------------------------------

* The router's own power recovery changed no cell, as described above, and was replaced
  by the stage's rule.
* The mutant check leaves two survivors at each level. At the tile they are release 1.0's
  (``tce_clock_gate.v:12``, ``~rst_n`` stuck at 0 in ``u_fit.setup.hand_gate``, and
  ``tce_axis.v:118``). At the top one is release 1.0's (``u_tile6`` fit set-up, bit 16 of
  ``value * 683`` stuck at 0) and the other is new: ``~rst_n`` stuck at 0 in a lane's stage
  gate (``u_tile5.u_fit.lanes[0].lane.stages[4]``). The registers behind that gate have no
  reset and are not read until their stage is valid, so the gate's reset term changes no
  output; this was argued, not proved, and the control mutants stand at 19 of 20 where the
  derivative's top had 20 of 20.
* The through-bus share of the tile figure is an estimate from the pins' toggle rates, not
  a sign-off run of the tile on the engine's traffic.
* Glitch power is not counted, so savings from glitches alone do not show.
* The SRAM figures remain the fakeram's Liberty view plus the assumed 6.0 mW each.
