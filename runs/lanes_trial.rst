Trial synthesis of the tile at each lane count
==============================================

The tile was synthesized at ``LANES`` 1 to 4 from the RTL of commit ``c6823dc``, with the
header's lane count changed in a copy of the RTL and nothing else (``make synth
LEVEL=tce_tile RTL_DIR=... BUILD_DIR=...``, SS corner, 1000 ps, registers kept, four
threads). Slack is the synthesis estimate with ideal clocks, before placement and repair.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Registers
     - Cell area (um2)
     - Estimated WNS (ps)
     - Result step, limit
     - Legal
   * - 1
     - 34,599
     - 5,999
     - 5,034
     - -208
     - 330, 399
     - yes
   * - 2
     - 38,733
     - 6,362
     - 5,594
     - -66
     - 234, 250
     - yes
   * - 3
     - 42,442
     - 6,752
     - 6,140
     - -230
     - 232, 188
     - no
   * - 4
     - 47,012
     - 7,102
     - 6,729
     - -97
     - 230, 154
     - no

A lane costs about 4,100 cells. The fixed part of the tile (bus link, block buffer,
statistics, power iterations, shape scores, solvers and fit setup) is about 30,000 cells,
so every legal lane count lies well above the plan's estimate of 24,000. By the plan's
rule, ``LANES`` = 1 is the nearest to that estimate.

``LANES`` stays at 2. At ``LANES`` = 1 the block time is 400 cycles and the engine sends
one block every 50 cycles, while the requirements ask for one block every 32 cycles
(500 Mtexel/s) and the sign-off goal ``bench_cycles_per_block`` is locked at 32.0. The
tile at ``LANES`` = 2 is within the sign-off size limit (48,000 planned cells, 72,000
allowed), at 1.6 times the estimate. The area is the open item: the front half alone is
about 22,000 cells, and a shared multiplier bank for statistics, power iterations and
projections is the next step that the synthesis reports point to.

History of the tile's size at ``LANES`` = 2 in this session:

.. list-table::
   :header-rows: 1

   * - RTL
     - Tile cells
     - Change
   * - first complete tile
     - 49,483
     -
   * - west inputs registered first, shape scoring reworked
     - about 49,000
     - front half from 3,185 to 3,014 flops
   * - endpoint fit clock-gated
     - 38,733
     - fit from 28,338 to 20,721 cells
