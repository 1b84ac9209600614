Release history
===============

Each release of SUTTON-TCE is one commit, built and signed off from a fresh clone by
``make release``. This record keeps the notes of each release as they stood when it was
current, and the run records named here hold the details.

Release 1.2, commit ``0c85bab``, adds the two-lane derivative beside release 1.1's three
levels. Its figures are in run records *Two-lane derivative* and *Release 1.2*. Release
1.3 adds the derivative's 1.1 GHz speed grade, and its figures are in run records *1.1 GHz
speed grade* and *Release 1.3*. Release 1.4 adds the derivative's power recovery, whose
figures are in run records *Power recovery of the two-lane derivative* and *Release 1.4*.

Release 1.3
-----------

**Release 1.3.** Release 1.3 is commit ``0ae5f26``. ``make release`` on a fresh clone of
it, beside the locked limits, with an empty build folder and an empty ``HOME``, built all
seven levels in 221 min 37 s on eight threads and gave ``SIGNOFF PASS`` at the release bars
for ``tce_tile`` (28 checks), ``tce_top`` (30), ``tce_top_eco1`` (31), ``tce_tile_lanes2``
(28), ``tce_top_lanes2`` (30), ``tce_tile_lanes2_1100`` (27) and ``tce_top_lanes2_1100``
(30), with every own check passing and the seven hand-off folders and four folders of
corrected models in a manifest of 122 files (run record *Release 1.3*). The five GDS files
of releases 1.1 and 1.2 came out with their release 1.2 sums, and the grade's two with
those of runs grade tile-1 and grade top-3. Every figure below holds for that release run.
The later commits change only documents and run records. Earlier releases are in *Release
history*.

Releases 1.0 and 1.1
--------------------

**Release 1.0.** Release 1.0 is commit ``dbc70f8``. No tag for it was kept in the
repository, so check out the commit itself. ``make release`` on a fresh clone of it, beside
the locked limits, with an empty build folder and an empty ``HOME``, rebuilt both levels
from synthesis in 50 minutes on eight threads and gave ``SIGNOFF PASS tce_tile`` (28 checks)
and ``SIGNOFF PASS tce_top`` (30 checks) at the release bars, with nothing open and the die
area goals judged. Every own check passed, and both hand-off folders were written with their
manifest (run record *Release 1.0*). Every figure in the table below is from that release
run, as its run record gives it. The layouts are byte-equal to those of runs tile-4 and
top-7, so the figures also hold for those runs. The RTL is frozen (*SUTTON-TCE plan*, section *RTL freeze*).

**Release 1.1.** Release 1.1 is commit ``b6dd89e``. It adds one change of function: after
an output stall the engine drains its output buffer at one block a cycle, where release 1.0
sent one block every two cycles. The change is a functional ECO of the stream reader on the
routed release 1.0 top, level ``tce_top_eco1``, whose hand-off folder is release 1.1's
engine (run record *Output drain ECO*); the tile does not change. ``make release`` on a
fresh clone of it, beside the locked limits, with an empty build folder and an empty
``HOME``, built all three levels in 94 min 52 s on eight threads and gave ``SIGNOFF PASS`` for
``tce_tile`` (28 checks), ``tce_top`` (30) and ``tce_top_eco1`` (31) at the release bars,
with every own check passing and the three hand-off folders in a manifest of 41 files (run
record *Release 1.1*). The tile and the release 1.0 top came out byte-equal to release 1.0.

.. list-table:: Figures that the ECO changed, release 1.1 against release 1.0
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Step of the release 1.1 run
   * - Drain of a full output buffer of 512 blocks
     - 1,054 cycles (one block every two cycles)
     - 528 cycles, goal at most 532
     - sign-off goal ``bench_drain_cycles``, ``test=narrow_stall`` of the engine bench
   * - Setup slack at SS, ``func``
     - top +73.9 ps at sign-off; +43.6 ps in flat timing
     - top +68.7 ps at sign-off; +43.6 ps in flat timing
     - sign-off of ``tce_top_eco1``, ``make flat-timing``
   * - Hold slack at FF
     - top +5.4 ps at sign-off; +5.5 ps in flat timing
     - top +5.4 ps at sign-off; +5.5 ps in flat timing
     - sign-off of ``tce_top_eco1``, ``make flat-timing``
   * - Clock skew and insertion delay across the hierarchy
     - 25.6 ps over 51,274 clock pins, 464.1 ps latest
     - 30.4 ps over 51,540 clock pins, 465.4 ps latest
     - ``make flat-timing``, ``func`` at SS
   * - Top's own logic
     - 9,398 cells synthesized, 2,078 um2 of cells
     - 10,456 cells synthesized, 2,294 um2 of cells
     - sign-off of ``tce_top_eco1``
   * - Power at TT, engine workload
     - 110.4 mW
     - 110.9 mW
     - sign-off of ``tce_top_eco1``
   * - Scan shift of the top
     - 8,016 bits
     - 8,014 bits, through a new chain file
     - ``make scan-shift LEVEL=tce_top_eco1``
   * - Size of the ECO
     -
     - 2,606 cells added, 979 removed, 2 moved, 4,700 nets rerouted; ``[frozen]`` passes
     - sign-off of ``tce_top_eco1``

Targets and results of release 1.0
----------------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Step of the release run
   * - Throughput
     - one block per 50 cycles at ``LANES`` = 1
     - 50.0 cycles a block
     - the top's sign-off goal ``bench_cycles_per_block``, workload run of its bench
   * - Setup slack at SS, ``func``
     - 0 ps
     - tile +44.1 ps, top +73.9 ps at sign-off; +43.6 ps in flat timing
     - sign-off of each level, ``make flat-timing``
   * - Hold slack at FF
     - 0 ps
     - tile +6.0 ps, top +5.4 ps at sign-off; +5.5 ps in flat timing
     - sign-off of each level, ``make flat-timing``
   * - Clock skew and insertion delay across the hierarchy
     - 100 ps and 595 ps
     - 25.6 ps spread over 51,274 clock pins, 464.1 ps latest arrival
     - ``make flat-timing``, ``func`` at SS
   * - Static IR drop
     - 1% tile, 2% top
     - tile 0.39%, top 1.55%
     - sign-off of each level
   * - Tile size
     - 35,000 cells planned at ``LANES`` = 1, 48,000 for sign-off
     - 33,816 cells synthesized, 38,634 routed
     - sign-off of the tile
   * - Top's own logic
     - 12,000 cells planned
     - 9,398 cells synthesized, 12,776 routed
     - sign-off of the top
   * - Outlines and die areas
     - tile about 1:3 at 58% starting utilization, top from the row and its ends; die area
       goals of 8,818.0 and 102,772.0 um2
     - tile 54.432 x 162.000 um (8,817.984 um2), top 600.372 x 171.180 um (102,771.679 um2),
       both goals met
     - sign-off's goals, ``make check`` of both levels
   * - SLVT share
     - at most 35% of cells
     - top 3.7%, tile within the limit
     - ``make check-routed``
   * - Hold cells
     - under 8% of cell area
     - top 2.54% of its own cells and 3.09% across the hierarchy, tile within the limit
     - ``make check-routed``
   * - Tile-to-tile pin alignment
     - every net on one track across its channel
     - 1,862 nets checked, 0 failures
     - ``make pin-alignment LEVEL=tce_top ALIGN_STAGE=final``
   * - Scan shift through every chain
     - every chain shifts
     - tile 6,000 bits, top 8,016 bits compared, 0 failures
     - ``make scan-shift`` on the routed netlists
   * - Control outputs after reset from unknown state
     - none unknown
     - none in 1,003 cycles
     - ``make reset-xcheck``
   * - Line and branch coverage
     - 90% each
     - 100% and 100% at both levels
     - sign-off coverage check
   * - Mutants caught
     - 85% of all and 70% in control
     - tile 29 of 30 and 18 of 20, top 29 of 30 and 20 of 20; the four survivors were not
       proved equivalent
     - sign-off mutant check, *Mutant checks*

The latency, from an input SRAM read to the output SRAM write, is 16 + ``RESULT_CYCLE`` =
346 cycles for every block by construction (*SUTTON-TCE plan*, section *Latency*), against
the 425 cycles that the requirements allow. The RTL's assertions, one for each tile, hold
every run of the top bench to 415 cycles. Figures of runs tile-4 and top-7 that the release
record does not repeat, such as the chain lengths, the SRAM clock offsets and the tile's SLVT
and hold cell shares, are in run record *Rebuild at one lane a tile*.

Items closed by releases 1.0 and 1.1
------------------------------------

Closed for release 1.0:

* Both levels sign off at the release bars from a clean checkout, with the die area goals.
* Both flows have an ``eco`` stage after detailed routing (run record *ECO stage*).
* ``make handoff`` writes every view, with plain SDC checked against the level's timing.
* ``make check`` runs at both levels.
* One result-step bound is derived in the plan and used by the header and every check.
* Every outcome in *SUTTON-TCE interface*, section *Requests that meet*, has a check.
* The cause of the feeder cells' drift in the top's placement is stated, and the fence
  stays for it (run record *Rebuild at one lane a tile*, section *Top placement*).

Closed for release 1.1:

* The engine drains its output buffer at one block a cycle, less one cycle for each
  collector write that takes the SRAM of the next read, checked by the engine bench and
  judged as a sign-off goal; the release 1.0 RTL fails the same check.
* The change is an ECO on the routed top with the frozen RTL and scripts of release 1.0
  untouched: ``make`` still rebuilds and signs off ``tce_tile`` and ``tce_top``
  byte-equal, and ``tce_top_eco1`` signs off with the same limits, a passing ``[frozen]``
  table and goals on the size of the change.
* New flops are scan flops on all four chains, with the ECO's own chain file, and share
  the stream reader's clock leaves (no new clock buffer).
* Both levels hand off shift-mode Liberty at SS and FF, checked against their timing.
* DR-16 to DR-20 are listed in *SUTTON-TCE design review* with their tests and runs.

Items closed by release 1.2
---------------------------

* The derivative sends one block every 32 cycles, the rate that the requirements ask for,
  and signs off at both levels with the locked limits, within the outline ceilings.
* Release 1.1's three levels still rebuild byte-equal.
* DR-21 (the drain window at 32 cycles a block) is fixed by the derivative's bench patch
  and judged by the goal ``bench_drain_cycles``.
* The engine bench's ``hold_valid`` case is 473 blocks long, so that a packet waits with
  ``s_axis_tready`` low at 32 cycles a block too (128 edges, and 273 at one lane), where
  the old case of 351 blocks made none wait at two lanes. The bench's check is unchanged.
* The cause of the output drain ECO's 637 added hold buffers is stated from its hold paths
  (run record *Output drain ECO*).

Items closed by release 1.3
---------------------------

* The derivative's 1.1 GHz speed grade signs off at both levels with the locked limits at
  0.909 ns (550 Mtexel/s), in outlines derived from its own synthesized area, with the SLVT
  cap held by the flow and three RTL fixes that change no port or cycle.
* Releases 1.0 to 1.2 still rebuild byte-equal, because the grade's period and budgets are
  in constraint files of its own.
* Flat timing reads each level's own constraints, prints the period it read and fails on
  another, and gives the tops' ``scan_en`` paths into the tiles in ``shift``.
* The top's grid was judged at the grade's first floorplan, before placement.
* The hand-off models' convention is stated and compared with the sign-off command's
  timing by class, mode and corner. The one optimistic arc, ``rst_n`` setup at the tops, is
  moved in corrected models of their own, and a TT shift model is written.
* DR-22 to DR-31 have their rows in *SUTTON-TCE design review*.
