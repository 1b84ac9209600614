SUTTON-TCE plan
===============

SUTTON-TCE compresses RGBA8 texels into BC1 or BC7 blocks at one block every 50 cycles of
a 1.0 GHz clock, that is 320 Mtexel/s, with one projection lane a tile (``LANES`` = 1). It
is built on ASAP7 in two levels. The encoder tile (``tce_tile``) takes one 4x4 block every
400 cycles and is hardened once. The engine
(``tce_top``) places eight copies of it in one row from west to east, with the input
stream and its four SRAMs at the west end and the output SRAMs and output stream at the
east end. The ports and the behaviour at them are given in *SUTTON-TCE interface*.

Data flow
---------

The stream writer puts row *r* of each strip into ``u_in_ram<r>``, one 128-bit word a
beat. Each input SRAM is a ring of 256 words. A strip of width *W* takes *W* consecutive
words, starting at the word after the previous strip, and each word is freed when its
block has been read. The writer pushes the configuration in force at a strip's first beat
into a 32-entry queue, and the feeder takes format, width and tag from the head of that
queue, never from the writer. A two-entry skid buffer sits in front of the SRAM write
ports, because ``s_axis_tready`` comes from a flop and falls one cycle late.

The feeder reads a block as four words, one from each input SRAM in four consecutive
cycles, and sends them as four beats on the input bus. It serves the tiles strictly round
robin, so results return in input order. It sends a block to a tile only when at least
one block time has passed since that tile's previous block, and only while fewer than 512
blocks are issued and not yet sent on ``m_axis``. It writes a record of each strip
(format, tag, width) into a 32-entry FIFO for the stream reader, and starts no new strip
while that FIFO is full.

Each tile registers every beat once and passes it east. The tile addressed by the beat's
tag takes it into the load half of its block buffer. On the fourth beat the halves swap
and the tile's fixed schedule starts. At one fixed step of it the encoded block enters the
tile's result register, which in every other cycle loads the result bus from the west.
Two results never meet, because the feeder sends at most one block at a time and every
path through the row has the same number of registers.

The collector at the east end writes block *n* into ``u_out_ram<n mod 2>`` at address
(*n* / 2) mod 256. Writes always win a macro, because the result bus cannot stall. The
stream reader reads the blocks in order and sends them through a skid buffer, taking
``m_axis_tkeep``, ``m_axis_tlast`` and ``m_axis_tuser`` from the strip records. Release 1.1
deepens the skid buffer to a FIFO of three entries (section *Release 1.1: output drain*).

Encoding algorithm
------------------

The reference model (``model/tce_model.py``) defines every integer operation of the
encoder, and the RTL reproduces it bit for bit. The steps are summarized here so that you
can follow the RTL. Texel *i* of a block has channels *x*\ :sub:`i,c` (R, G, B, A for *c* =
0 to 3). Shifts of signed values are arithmetic, and divisions round towards minus
infinity unless stated.

Statistics
~~~~~~~~~~

The sums *S*\ :sub:`c` = Σ *x*\ :sub:`i,c` and the scaled covariance
*C*\ :sub:`cd` = 16 Σ *x*\ :sub:`i,c` *x*\ :sub:`i,d` − *S*\ :sub:`c` *S*\ :sub:`d` are
exact integers of at most 26 bits.

Principal axis
~~~~~~~~~~~~~~

The covariance is shifted right by the amount that brings its largest magnitude under
2\ :sup:`15`. The start vector is the column with the largest diagonal entry (the lowest
channel on a tie), shifted so that its largest magnitude is under 2\ :sup:`11`. Four power
iterations follow, each a matrix-vector product renormalized by the same rule. An
iteration whose product is zero keeps the previous vector. The axis is four signed 12-bit
components.

Shape scores
~~~~~~~~~~~~

The 16 mode-1 shapes are the BC7 two-subset partitions 0 to 15. For each shape, with *n*\
:sub:`0` texels and RGB sums *S0*\ :sub:`c` in subset 0, the score is
Σ\ :sub:`c` (16 *S0*\ :sub:`c` − *n*\ :sub:`0` *S*\ :sub:`c`)\ :sup:`2` times
⌊65536 / (*n*\ :sub:`0` *n*\ :sub:`1`)⌋, which is proportional to the scatter between the
two subset means. The two highest scores give the first and second shape, the lower shape
winning a tie.

Candidates
~~~~~~~~~~

Four candidates are fitted for every block, whatever the format: BC1, BC7 mode 6 and BC7
mode 1 with the first and with the second shape. Each candidate (each subset for mode 1)
starts from the two texels with the smallest and largest projection on the axis, the
lowest texel winning a tie. BC1 and mode 1 project RGB, mode 6 projects RGBA.

Each candidate then runs three index passes with a least-squares refit after the first
two:

1. Quantize the endpoints, rounded to the nearest representable color. BC1 uses 5:6:5
   codes expanded by bit replication, and swaps the endpoints when the first code is the
   smaller, so the block is always in four-color mode. Mode 6 uses 7-bit codes and one
   p-bit per endpoint, chosen by majority of the channels' low bits with 0 winning a tie.
   Mode 1 uses 6-bit codes and one p-bit per subset, chosen by the smaller squared error
   with 0 winning a tie.
2. For each texel, take the dot product *t* of the texel minus the first endpoint with the
   endpoint difference *D*, and select the line position whose weight is nearest to
   *t* / \|\ *D*\ \|\ :sup:`2`, the lower position winning a tie. The comparison is done as
   2 *s* *t* against (*w*\ :sub:`j` + *w*\ :sub:`j+1`) \|\ *D*\ \|\ :sup:`2` for the weight
   scale *s* (64 for BC7, 3 for BC1).
3. Add the squared error to the palette entry that the format defines for that position
   (BC1: the endpoints and (2 *a* + *b* + 1) / 3, (*a* + 2 *b* + 1) / 3; BC7: the
   standard 6-bit weights with rounding). Mode 1 also counts the error of its implied
   alpha of 255.
4. After the first and second pass, solve the 2x2 normal equations of the weights for new
   endpoints, rounded to nearest and clamped to 0 to 255. A singular system keeps the
   previous endpoints.

Mode choice and packing
~~~~~~~~~~~~~~~~~~~~~~~

A BC1 strip sends the BC1 candidate. A BC7 strip sends the candidate with the smallest
error of the third pass. A tie goes to mode 1 before mode 6, and between the two mode-1
candidates to the lower shape. Before packing, mode 6 and mode 1 swap the endpoints of a
subset whose anchor texel has the top index bit set, and invert that subset's indices, as
the BC7 format requires.

Tile schedule
-------------

Cycle 0 of a block is the edge at which its fourth beat enters the tile's input bus
register. The schedule is fixed and independent of the data and format. The front half
(statistics, axis, shape scores and start endpoints) hands the block to the endpoint fit at
``FRONT_CYCLES``, the fit takes ``FIT_CYCLES``, and the result enters the result register at
``RESULT_CYCLE`` = ``FRONT_CYCLES`` + ``FIT_CYCLES`` + 1. The fit runs its four candidates
round robin through the lanes in twelve slots of at least 12 cycles, so that one
candidate's refit solve overlaps the other candidates' passes. All figures follow from
``LANES`` in the RTL's schedule header.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Block time
     - ``FRONT_CYCLES``
     - ``FIT_CYCLES``
     - ``RESULT_CYCLE``
     - Block time less one
     - Latency limit less 16
     - ``RESULT_LIMIT``
     - Legal
   * - 1
     - 400
     - 69
     - 260
     - 330
     - 399
     - 409
     - 399
     - yes
   * - 2
     - 256
     - 69
     - 164
     - 234
     - 255
     - 256
     - 250
     - yes
   * - 3
     - 192
     - 69
     - 162
     - 232
     - 191
     - 188
     - 188
     - no
   * - 4
     - 160
     - 69
     - 160
     - 230
     - 159
     - 154
     - 154
     - no

Two rules bound the result step, and ``RESULT_LIMIT`` is the smaller of their bounds. First,
the next block's fourth row may arrive at cycle ``BLOCK_CYCLES``, when the halves of the
block buffer swap and the schedule starts again, so the result must enter the result
register by the block time less one. Second, the latency is 16 + ``RESULT_CYCLE`` for every
tile (section *Latency*), and the requirements allow 272 cycles at a block time of 256,
scaled with the block time, so the result step may be at most that scaled limit less 16. At
``LANES`` = 2 the architecture's 250 lies below both and is kept, which leaves 6 cycles of
margin. The RTL's lane header holds ``RESULT_LIMIT``, and the testbenches, the sequencer
test and the engine's latency assertion all take it from there. ``LANES`` 3 and 4 elaborate
and encode correctly, but their schedules are longer than their rows allow, so they are not
legal. The engine is built at ``LANES`` = 1.

Latency
-------

The latency of a block is counted from the edge at which ``u_in_ram0`` samples its row-0
read to the edge at which an output SRAM samples its write.

.. list-table::
   :header-rows: 1

   * - Segment
     - Registers
     - Cycles
   * - Row-0 read to the feeder's output register
     - SRAM read capture, feeder output
     - 2
   * - Feeder to tile *k* and tile *k* to the collector
     - *k* + 1 input hops, 8 − *k* result hops
     - 9
   * - Beats 1 to 3
     - input bus
     - 3
   * - Fourth beat to result register
     - tile schedule
     - ``RESULT_CYCLE``
   * - Collector register to output SRAM write
     - write port register, SRAM
     - 2
   * - Total, the same for every tile
     -
     - 16 + ``RESULT_CYCLE``

At ``LANES`` = 1 the total is 16 + 330 = 346 cycles. The engine's latency assertion allows
16 + ``RESULT_LIMIT`` = 415 cycles, which lies inside the 425 cycles that the requirements give
at a block time of 400 (*SUTTON-TCE interface*, section *Throughput and latency*).

Planned size
------------

The tile is planned at about 35,000 synthesized cells at ``LANES`` = 1, and the top's own
logic (stream writer, feeder, queues, row crossings, reset tree, collector and stream reader)
at about 12,000. The trial synthesis of the tile at ``LANES`` = 1 measured 34,599 cells,
5,999 registers and 5,034 um2 of cell area (run record *Trial synthesis of the tile at each
lane count*).

Floorplan
---------

The tile's core is sized from its synthesized cell area at the starting utilization of 58%,
with a height three times its width. Synthesis at ``LANES`` = 1 with the tile's constraints
gives 4,969 um2 of cells (33,816 cells), so the core is about 8,600 um2, and the outline,
rounded to the sites and to whole steps of the M4 and M5 tracks, is 54.432 x 162.000 um,
a die area of 8,818 um2 (run tile-4). The frozen outline of 57.456 x 170.640 um from the
synthesis at ``LANES`` = 2 would have started at 52.5%. Every west bus pin has its east
partner at the same height on the same M4 track, in the central part of each side.
``clk``, ``rst_n`` and ``scan_en`` enter at the middle of the south edge.

.. list-table::
   :header-rows: 1

   * - Top region, west to east
     - Width (um)
     - Content
   * - West end
     - 63.504
     - stream writer, configuration queue and feeder in a 20 um logic channel, with the
       four input SRAMs as two mirrored pairs whose pin edges face it
   * - Tile row
     - 8 x 54.432 + 7 x 7.776 = 489.888
     - ``u_tile0`` to ``u_tile7``, R0, at a pitch of 62.208 um, with channels that hold no
       cells
   * - East end
     - 46.980
     - collector, strip-record FIFO and stream reader in a 20.3 um logic channel, with the
       two output SRAMs as one mirrored pair facing it

The die is 600.372 x 171.180 um, a die area of 102,772 um2 (run top-7). Its height is the
tile's and the distribution strip's, which also leaves room for two SRAMs stacked at each
end. The west and east widths each hold the channel of 7.776 um to the row. The channel of
7.776 um is the smallest whole number of site and track steps above 7.5 um, and stays under
the limit of 10 um. A distribution strip 8.1 um tall runs under the tile row and holds the
clock, reset and scan-enable buffers and the register stages of the row crossings. The SRAMs
have all their pins on M4 on one edge, so that edge faces the logic that uses them. During
global placement the units of each end are fenced between the die edge and the row's
channel, because without the fence about 200 cells of the feeder drifted east along the
strip (run top-7).

.. list-table:: Outlines, frozen with the RTL
   :header-rows: 1

   * - Level
     - Outline (um)
     - Die area (um2)
     - Derived from
   * - ``tce_tile``
     - 54.432 x 162.000
     - 8,818
     - 4,969 um2 of synthesized cells at 58%, height three times the width
   * - ``tce_top``
     - 600.372 x 171.180
     - 102,772
     - the tile row, its channels and the two end zones
   * - ``tce_top_eco1``
     - 600.372 x 171.180
     - 102,772
     - the routed ``tce_top`` of release 1.0, which the ECO keeps

Timing budgets
--------------

A bus hop runs from a bus register in one tile to the bus register of the next, so the two
tiles' parts of it, the channel, the skew between the tiles and the setup uncertainty
must fit in the 1000 ps period. The tile takes 520 ps of input delay and 500 ps of output
delay, which leaves 470 ps from its mean clock arrival to its east pin and 450 ps from its
west pin to its register. The hop then needs at most 470 + 10 + 450 + 25 + 30 = 985 ps, and
the input delay of 520 ps covers the neighbour's 470 ps, the channel and 25 ps of skew
between adjacent tiles. The routed tile uses 403 ps and 391 ps of the two parts at SS
(run tile-4), so each keeps about 60 ps.

Hold is the harder side, because 266 nets cross each channel between clock trees built
in separate tiles. The tile's minimum output delay of -35 ps makes every east path take at
least 35 ps after the tile's mean clock arrival at FF, and the next tile's minimum input
delay of 10 ps is that less the 25 ps by which the neighbour's clock may lead. The top's
clock tree must keep the mean clock arrivals of adjacent tiles within 25 ps of each other.
Hold is padded with the kit's delay cells as well as buffers. The derivation and the other
ports are in *Tile constraints*, section *Port budgets*.

The top's stream ports take the budgets of the specification: 450 ps on the west stream and
400 ps on the east stream, counted from the mean clock arrival at the registers. SRAM paths
are budgeted at 1.4 times their typical delay, the ratio of the library's LVT flop at SS to
TT, because the macro has only a typical view. The constraints derate the SRAM by 10%, and
the flow checks the remaining factor on every SRAM path. All SRAM timing is an estimate.

Power
-----

The static IR drop limit of 3% a rail is shared between the levels, whose drops add: 1% for
the tile and 2% for the top, with 6 mW assumed for each SRAM. The tile has M1 and M2 rails
and M5 straps, with its supply pins on M5. The top adds M6 and M7 straps and an M8 and M9
mesh of 1.6 um straps at a 10.8 um pitch for each net, fed by bumps on M9.

The bumps lie on a 40 um grid centred on the core, VDD and VSS in a checkerboard, so every
column and every row has bumps of both nets and the SRAMs at the two ends of the row have a
bump of each net within 30 um. Each bump is a 16 um pad that feeds the M9 straps of its net
under it. The top's power grid stage writes the feed points of every pad, and the sign-off
configuration takes them from that file.

Clocks
------

``clk`` is the only functional clock. It runs at 1.0 GHz in the ``func`` mode, with
``scan_en`` held at 0, and at 100 MHz in the ``shift`` mode, in which ``scan_en`` is timed
like a data input and must settle within one shift period.
Every flop of both levels is clocked by ``clk``, directly or through an integrated clock
gate (``tce_clock_gate``, which wraps the library's ICG cell and takes ``scan_en`` as its
test enable). Clock-gate enables come from registers and are forced on while reset is
asserted, so that gated flops see the reset edge.

The top's tree starts at the ``clk`` pin in the middle of the south edge and runs along a
distribution strip under the tile row to each tile's clock pin and to both ends. The
aim is about 200 ps to the tile pins and about 180 ps inside a tile, against the limits
of 595 ps insertion delay and 100 ps skew across the hierarchy. The top's own registers
and SRAMs are balanced to the tiles' internal registers, not to the tile pins. Each pair of
SRAMs takes its clock from one tap buffer placed between the two clock pins, which the tree
builder balances like a register, so every SRAM clock pin lands within a few picoseconds of
the registers.

Reset
-----

``rst_n`` enters a two-stage synchronizer (``tce_reset_sync``) at the middle of the row.
The synchronized reset then passes a branch register at each half of the row and a leaf
register for every tile and for each end of the engine, all placed in the distribution
strip. Every leaf is four stages from ``rst_n``, so the whole engine enters and leaves
reset at the same edge, and no reset net has to cross the row in one cycle. Every flop
resets synchronously, because the library's scan flops have no asynchronous reset.
``s_axis_tready`` and ``m_axis_tvalid`` are cleared from the branch stage and held low
while the leaves are asserted, so they never see the first synchronizer stage. The
minimum reset length and the order of the edges are given in *SUTTON-TCE interface*,
section *Reset*.

Row crossings
-------------

The row is about 600 um long, and a flop-to-flop path across it takes about 1000 ps of
repeaters at SS. Every signal between the west end and the east end therefore crosses the
row in register stages, one stage per tile pitch, placed in the distribution strip under
each tile. The strip records travel east through ``u_record_hop0`` to ``u_record_hop7``,
and the block and strip credits travel west through ``u_credit_hop7`` to
``u_credit_hop0``. The eight cycles of delay are harmless. A strip's record is needed at
the reader about 350 cycles after its first block leaves the feeder, and a late credit
only holds a start back, so the capacities stay exactly 512 blocks and 32 strips.

Scan
----

Each tile has four scan chains from ``scan_in[k]`` on its west edge to ``scan_out[k]`` on
its east edge, at the same height, so the top joins them through all eight tiles into four
chains from the engine's ``scan_in`` to its ``scan_out``. The top's own flops follow the
last tile: each chain passes the flops at the east end and then those at the west end, and
leaves on the west edge, where ``scan_out`` sits beside ``scan_in``. The first tile's scan
inputs are thus driven by the engine's ports, as in the RTL. Flops are replaced by scan
flops after the floorplan and stitched in order of location after a first global
placement. The library's scan flop has only an inverted output, so every other flop of a
chain stores its bit inverted. The stitching ends every chain in an inverter or a buffer,
chosen by the parity of its flops, so no chain inverts, and the chain file gives the flops
that store their bit inverted.

RTL freeze
----------

The RTL is frozen again at commit ``14a58e2``, at ``LANES`` = 1. The specification (this
plan and *SUTTON-TCE interface*), the reference model, the RTL, the testbenches and their
case files, the tile's pin order and the outlines of both levels (section *Floorplan*) are
frozen together with it. Both levels were routed and signed off in full from that RTL
(runs tile-4 and top-7). Line and branch coverage is 100% at both levels, and the coverage
check runs in CI.

A later RTL change needs a reason from a report, a review or a failing test, and is
listed here with that reason. The first freeze, at commit ``67781f2`` with ``LANES`` = 2,
was reopened for these changes:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``df57208``
     - ``LANES`` = 1 in the lane header, so the block time is 400 cycles and the engine
       takes one block every 50 cycles
     - the sizing rule of the specification, applied to the run record *Trial synthesis of
       the tile at each lane count*, which puts ``LANES`` = 1 nearest the planned size
   * - ``6964403``
     - a latency assertion for each tile in the engine's block latency checks, and the
       testbenches' figures derived from the lane header
     - DR-12 and DR-14 of *SUTTON-TCE design review*, and the run at ``LANES`` = 1 in which
       the feeder-timer mutant passed the old reset points
   * - release 1.0
     - ``RESULT_LIMIT`` = 399 at ``LANES`` = 1 in the lane header, the smaller of the two
       bounds in section *Tile schedule*, with the tile bench and the sequencer test taking
       it from the header. It feeds only the testbenches and the latency assertion, and the
       synthesized netlists are unchanged.
     - a review of ``da2bf24``, which found the plan's limit of 399, the header's 409 and
       the assertion's 425 in disagreement
   * - release 1.1
     - the stream reader's spare register becomes a FIFO of three entries, in a patch that
       the level ``tce_top_eco1`` applies to a copy of the RTL (section *Release 1.1: output
       drain*)
     - after an output stall release 1.0 sent one block every two cycles, so a backlog of
       512 blocks held the SoC's fabric port for about 1,024 cycles. The drain timing of the
       engine bench fails on the release 1.0 RTL (1,054 cycles against a limit of 548).
   * - release 1.2
     - no RTL change. The two-lane derivative builds the sources of release 1.1 with
       ``TCE_LANES=2`` as a define, and the ``test=hold_valid`` case grows from 351 to 473
       blocks, with the bench and its check unchanged (section *Release 1.2: two-lane
       derivative*)
     - the engine bench at ``LANES`` = 2 failed ``a packet waited 0 edges with
       s_axis_tready low``. The longer case makes a packet wait 128 edges at two lanes and
       273 at one.
   * - release 1.3, fix 1
     - the sequencer decodes the statistics unit's row select and sum controls from the
       next step a cycle ahead, in place of the unit's own decode of the step
       (``variants/lanes2_1100/01_stats_decode.patch``)
     - the grade's tile trial at 0.909 ns, class ``u_stats.sum`` at +10.6 ps after placement
       and -32.3 ps behind the tree (run record *1.1 GHz speed grade*)
   * - release 1.3, fix 2
     - the stream writer forms ``s_axis_tready`` and the ring's word count for both
       outcomes of the port's accept from registers, and loads its spare whenever it holds
       no waiting beat (``02_writer_accept.patch``)
     - the grade's top trial, class ``s_axis_into_writer`` at -36.8 ps behind the tree's
       repair (DR-30)
   * - release 1.3, fix 3
     - the feeder's ready-strip count and the queues' entry counts are formed for a pop
       and for none ahead of the pop (``03_pop_counters.patch``)
     - the grade's second top layout, classes ``u_feeder/ready_strips`` at -25.2 ps and
       ``u_config_queue/count`` at -18.3 ps behind the tree
   * - release 1.4, means 1
     - each refit divider steps only from its load to its read, behind a clock gate on the
       register ``stepping``, set from the solver's timeline a cycle ahead
       (``variants/lanes2_lp/01_divider_steps.patch``)
     - the derivative's tile power breakdown, in which the dividers' 372 registers on the
       fit's gate, open in 64.5% of cycles, took 0.43 mW of 7.865 mW (run record *Power
       recovery of the two-lane derivative*)
   * - release 1.4, means 2
     - the projection lanes' wide data registers load only when the stage before holds a
       valid texel, behind one gate a stage on that stage's valid bit
       (``02_lane_stages.patch``)
     - the same breakdown, in which the lanes' data registers took about 0.75 mW while the
       lanes were valid in 37.5% of cycles, and the error stages in 12.5%
   * - release 1.4, means 3
     - the feeder's and the stream reader's capture registers load only in the cycle after
       a read, behind gates on the registered read enables (``03_top_captures.patch``)
     - the derivative's top breakdown, in which all 3,534 top registers ran on the free
       clock and the captures took 1.01 mW of the top's own 7.30 mW (DR-35)
   * - release 1.4, means 4
     - the refit solver's difference register loads only in the seven cycles whose products
       are read, behind a gate on the register ``forming`` (``04_solver_difference.patch``)
     - the first recovered tile at 7.095 mW against the goal of 7.07 mW, in which the
       solver's operand and difference registers were the largest group left on the fit's
       gate
   * - release 1.5, the version field
     - the stream writer's pending configuration loads only from a packet whose bits
       127:120 are 0 (``eco/eco2/01_version_field.patch``), made in metal on the spare
       cells' base
     - the change of the configuration packet that release 1.5 asks for, on the level
       ``tce_top_lanes2_lp_eco2`` only

The new lane count called for no RTL timing fix. The trial synthesis estimated -208 ps of
worst slack, but the placed tile met setup at SS by +12.5 ps with scan flops, clock gates,
5% OCV and 30 ps of uncertainty, within 5% of the period (run record *Rebuild at one lane a
tile*).

Release 1.1: output drain
-------------------------

Release 1.1 changes one function. After an output stall the engine drains its output
buffer at one block a cycle, less one cycle for each collector write that takes the SRAM of
the next read (*SUTTON-TCE interface*, section *Flow control and capacity*). The ports,
pins, clock, reset, block order, the ``m_axis_tkeep``, ``m_axis_tlast`` and ``m_axis_tuser``
labels, the latency and the throughput of one block every 50 cycles are those of release
1.0.

In release 1.0 the stream reader (``u_reader``) issues an SRAM read only while fewer than two
blocks are in its two-stage read pipeline, its output register and its one spare register.
After a stall it therefore sends one block every two cycles on average, and a backlog of 512
blocks holds the SoC's 128-bit fabric port for about 1,024 cycles instead of 512.

Release 1.1 replaces the spare register by a FIFO of three entries (``entry_data0`` to
``entry_data2`` with their ``entry_wide``, ``entry_last`` and ``entry_user`` bits,
``fifo_write``, ``fifo_read`` and ``fifo_count``). The read decision counts registered state
only: the two pipeline stages, the FIFO count and the output valid. A read is issued while
fewer than four blocks are held. The depth follows from the pipeline. A read issued in cycle
*t* reaches the output register at edge *t* + 3, so one block a cycle needs four blocks of
storage: the output register and three FIFO entries. Three blocks would do if the FIFO
loaded straight from the SRAM outputs, but the reader keeps its capture registers. With
three blocks of storage and the decision taken from registered state, cycles 0 to 2 read and
cycle 3 finds three blocks held and reads nothing, so 512 blocks would take about
512 x 4 / 3 = 683 cycles (DR-16 of *SUTTON-TCE design review*).

Each block from the pipeline is written at the FIFO's write pointer. When the FIFO is empty
the output register takes the block at once, and the read pointer passes over it at the same
edge. ``m_axis_tready`` moves only the read pointer, the count and the output register's
enable. It reaches no SRAM enable or address in the same cycle, so the east port budget of
400 ps still holds. While blocks wait and ``m_axis_tready`` is high, one block leaves every
cycle, less one cycle for each collector write that takes the SRAM of the next read, because
the reader alternates its two output SRAMs block by block. The assertion
``fifo_no_overflow`` checks that no more than four blocks are held and that the FIFO never
overflows.

The reference model does not change, because the encoded bits do not. The credits to the
feeder already carry one block a cycle, so the feeder and the capacities of 512 blocks and
32 strips stay as they are.

The RTL and the testbenches of release 1.0 stay as they are. The change is a set of patches
in ``eco/eco1``, for the stream reader, the engine bench and the stream reader's unit test,
which the level ``tce_top_eco1`` applies to a copy of the sources under
``build/tce_top_eco1/src``. The level synthesizes the copy and compares the stream reader of
the two netlists. Registers are matched by name, cones of equal structure are reused, and
the rest is copied. The ``eco`` stage then applies these edits to a copy of the routed
release 1.0 top, as a functional ECO:

* New flops are scan flops, spread over the four chains, and the chain file is written anew.
* New flops take the stream reader's existing clock leaves, each leaf with at most 20 fF of
  added load.
* Gates left without a load are removed.
* New cells are placed among the old ones, which stay locked, and repaired on estimated
  wires.
* The changed nets are routed incrementally before the fill and the final views.

``make route LEVEL=tce_top_eco1`` builds the level from the routed release 1.0 top.

``tce_top_eco1`` has its own sign-off configuration, with the same limits as ``tce_top``. Its
``[frozen]`` table starts from the routed release 1.0 top and keeps its ports, pins, pin
order, outline, placement and clock tree. Its goals bound the drain and the size of the
change.

.. list-table:: Goals of ``tce_top_eco1``
   :header-rows: 1

   * - Goal
     - Bound
     - Derived from
   * - ``bench_drain_cycles``
     - at most 532
     - the full-buffer drain of the engine bench's ``narrow_stall`` run (``make bench-top
       LEVEL=tce_top_eco1``): 512 cycles, two cycles for each of the 8 blocks that the
       collector writes during the drain (the read slot that the write takes and the block
       that it adds), and a fill of 4 edges, 3 from a read to the output register and 1 to
       the transfer
   * - ``cells_added``
     - at most 3,500
     - the new stream reader logic and the buffers of its repair
   * - ``cells_removed``
     - at most 1,200
     - the removed flops, their dead cones and their buffers
   * - ``cells_moved``
     - 0
     - the old cells stay locked
   * - ``nets_rerouted``
     - at most 5,000
     - the nets of the cells added and removed
   * - ``bench_cycles_per_block``, ``die_area_um2``
     - at most 50.0, at most 102,772.0
     - the limits shared with ``tce_top``

Release 1.2: two-lane derivative
--------------------------------

Release 1.2 adds a derivative of release 1.1's engine at ``LANES`` = 2, which sends one
block every 32 cycles (500 Mtexel/s), the rate that the specification asks for. It keeps
the ports, the interface, the reference model, the block order, the labels and the output
drain of release 1.1. At two lanes the block time is 256 cycles, the result register loads
at step 234 against the bound of 250 (section *Tile schedule*), and every tile's latency
is 16 + 234 = 250 cycles against the limit of 272 (section *Latency*). Releases 1.0 and
1.1 do not change, and ``make`` still rebuilds their three levels byte for byte.

The derivative is built from synthesis, as two levels of its own, ``tce_tile_lanes2`` and
``tce_top_lanes2``. Their sources are a copy of ``rtl/``, the testbenches and the unit
tests with release 1.1's patches applied, then the derivative's own bench patch, under
``build/lanes2/src``. Synthesis, the testbenches, the equivalence reference, the reset
check and sign-off all take the lane count as the define ``TCE_LANES=2``, so ``rtl/`` and
its lane header stay at ``LANES`` = 1. The derivative's hard macros keep the cell names
``tce_tile`` and ``tce_top``, so an SoC links one variant or the other.

.. list-table:: Synthesis of the derivative's tile
   :header-rows: 1

   * - Figure
     - ``LANES`` = 1 (release 1.0)
     - ``LANES`` = 2 (derivative)
   * - Cells
     - 33,816
     - 38,116
   * - Registers
     - 5,999
     - 6,362
   * - Cell area (um2)
     - 4,969
     - 5,545
   * - Estimated slack (ps)
     - -32, on ``u_link.beat_tag[0]`` to ``in_e_tag[1]``
     - -29, on ``u_link.beat_tag[1]`` to ``in_e_tag[2]``

The figures come from ``make synth`` of each level with the tile's constraints (SS corner,
1000 ps, registers kept). The estimate counts wires, the clock tree and port buffers from
the netlist alone. The first freeze at ``LANES`` = 2, from an older RTL, had 38,733 cells.

The tile's core is sized as release 1.0's was: 5,545 um2 of cells at 58% needs 9,561 um2
of core, which at a height three times the width is 56.45 x 169.36 um. With the core
margins of 0.432 and 0.54 um, rounded to steps of 8 sites (9 M5 tracks) and 8 rows (45 M4
tracks), the outline is 57.456 x 170.640 um, a die area of 9,804.3 um2 under the ceiling
of 9,805.0 um2 in the specification's limits. The core of 56.592 x 169.560 um then starts
at 57.8%.

The top keeps release 1.0's end zones, channels, distribution strip and pin plan. The tile
row is 8 x 57.456 + 7 x 7.776 = 514.080 um at a pitch of 65.232 um, and the west and east
ends stay 63.504 and 46.980 um wide, because each end's logic channel is held at its
minimum of 20 um. The die is 624.564 x 179.820 um (8.64 um of strip and margin under the
row, the tile, and 0.54 um of margin), a die area of 112,309.1 um2 under the ceiling of
114,288.0 um2.

.. list-table:: Outlines of the derivative
   :header-rows: 1

   * - Level
     - Outline (um)
     - Die area (um2)
     - Derived from
   * - ``tce_tile_lanes2``
     - 57.456 x 170.640
     - 9,804.3
     - 5,545 um2 of synthesized cells at 58%, height three times the width
   * - ``tce_top_lanes2``
     - 624.564 x 179.820
     - 112,309.1
     - the tile row at a pitch of 65.232 um, release 1.0's channels and end zones

The bus hop keeps its split of 520 ps input and 500 ps output delay (section *Timing
budgets*), because the new clock arrivals fit the same terms. In the routed derivative top
the mean clock arrivals at adjacent tile pins differ by at most 5.6 ps at SS (``u_tile1``
to ``u_tile2``, limit 25 ps), and the channels are 7.776 um, under 10 um. The tile's
minimum input delay therefore stays at 10 ps, the east outputs' 35 ps less the 25 ps of
adjacent skew. Timed the same way on both routed tiles, the derivative's worst input
path at SS keeps 151.1 ps (release 1.0's tile 178.4 ps) and its worst output path 183.6 ps
(167.4 ps), and at FF they keep 9.4 ps and 17.2 ps of hold (13.8 ps and 19.4 ps).

The drain check of release 1.1 cannot close at 32 cycles a block (DR-21 of *SUTTON-TCE
design review*). After a full-buffer release in ``test=narrow_stall`` the first round of
eight results is written at edges 263 to 291, counted from the first transfer: a credit
reaches the feeder's row-0 read 13 edges after a transfer, and a block's write follows its
read by 16 + 234 cycles. The second round is written one block time later, from edge 519,
as the 512 held blocks run out, and its blocks then arrive four edges apart, so a window
that closes only on an empty buffer runs on over the tiles' own rate. The derivative's
benches therefore take a patch of their own after release 1.1's. With ``m_axis_tready``
held high the timed window ends after the held blocks and the first round's eight results,
and when it toggles or is random, after the held blocks alone. Nothing else in the bench
changes.

The window's bound follows release 1.1's rule and adds the second round. Each block takes
one edge, and each of the first round's eight writes takes one read slot more, so the 520
blocks would end at edge 527. A write also takes the read of its own edge, whose block would
have left three edges later, so the second-round writes at edges 519 and 523 delay blocks of
the window, and the one at 527 comes too late to. With the fill of 4 edges that gives
520 + 8 + 2 + 4 = 534 cycles, the goal ``bench_drain_cycles`` of ``tce_top_lanes2``. The
derivative's other goals are the specification's limits, ``bench_cycles_per_block`` at most
32.0 and the two die area ceilings.

.. list-table:: Goals of the derivative
   :header-rows: 1

   * - Goal
     - Bound
     - Derived from
   * - ``bench_drain_cycles`` (``tce_top_lanes2``)
     - at most 534
     - the window of 512 held blocks and the first round of 8, its 8 writes, 2 second-round
       writes that take a read slot of the window, and the fill of 4
   * - ``bench_cycles_per_block`` (``tce_top_lanes2``)
     - at most 32.0
     - the specification's throughput, one block every 32 cycles
   * - ``die_area_um2``
     - at most 9,805.0 (tile) and 114,288.0 (top)
     - the outlines of the first freeze at ``LANES`` = 2, as ceilings

The derivative changes no RTL. Its one change to the verification inputs is the case of
``test=hold_valid``, which release 1.0 froze with the RTL at 351 blocks. At 32 cycles a block
the engine took that case's last packets before the input rings filled, so no packet waited
with ``s_axis_tready`` low and the run failed its own check. The case now holds 473 blocks
in strips of 9 to 100, and a packet waits at both lane counts. Section *RTL freeze* lists
the change.

Release 1.3: 1.1 GHz speed grade
--------------------------------

Release 1.3 adds a speed grade of the two-lane derivative for the SoC's faster bin, which
runs the engine at 1.1 GHz. At one block every 32 cycles that is 550 Mtexel/s. The grade
is built from synthesis as the levels ``tce_tile_lanes2_1100`` and ``tce_top_lanes2_1100``,
from the derivative's copy with the grade's own RTL patches applied after it, under
``build/lanes2_1100/src``. The function, ports, interface, block order, labels,
throughput, drain goal, cell names and pin order are the derivative's, and releases 1.0 to
1.2 do not change.

The grade's ``func`` clock has a period of 909 ps, and ``shift`` keeps 10 ns. Every other
figure keeps its absolute value: the uncertainty, the derates, the stream ports' budgets
of 450 ps and 400 ps, the skew and insertion delay limits, the starting utilization and
the SLVT and hold cell limits. The engine's own share of the west input path therefore
falls from 550 ps to 459 ps. The grade's figures are in constraint files of its own, so the
released levels' constraints and stage keys do not change.

.. list-table:: Budgets of the speed grade
   :header-rows: 1

   * - Budget
     - Derivative
     - Grade
     - Derived from
   * - ``func`` period
     - 1000 ps
     - 909 ps
     - the SoC's 1.1 GHz clock
   * - Tile's west input delay
     - 520 ps
     - 484 ps
     - the hop parts of the grade's tile trial behind the tree's repair, 439.3 ps out and
       399.2 ps in, each given half of the 50.5 ps left over
   * - Tile's east output delay
     - 500 ps
     - 445 ps
     - the same split. The two delays add to the period plus 20 ps, as at release 1.0
   * - Tile's ``rst_n`` input delay
     - 450 ps
     - 300 ps
     - the top's latest arrival at the tiles' pins, 237 ps after the tiles' registers on the
       derivative's routed top and 211.7 ps on the grade's
   * - Top's ``rst_n`` bound to the synchronizer
     - 1000 ps
     - 909 ps
     - one ``func`` period, as at release 1.0

The trial at 0.909 ns (synthesis, placement, the tree and its repair) is recorded in run
record *1.1 GHz speed grade*. Synthesis builds every cone just fast enough for the clock,
so after placement many classes lie within 15 ps of failing, and behind the tree before its
repair the ``rst_n`` paths into the ``ICGx1`` enables fail by about 84 ps, which the repair
meets by sizing the gate that drives each enable. The lanes' product sum into
``u_fit.product_sum`` kept +44.7 ps after placement in the first trial, so it needed no
register stage. Three classes got RTL fixes, listed in section *RTL freeze*: the statistics
unit's row sum, the west input stream into the writer's accept logic, and the pop counters
of the feeder and the queues. None of them changes a port, the block time of 256 cycles or the
schedule, so the result register still loads at step 234 and every tile's latency stays
250 cycles, and the output is the derivative's bit for bit. The placed timing of the
signed-off layouts is +2.8 ps for the tile and +20.2 ps for the top, within 5% of the
period.

The tile's outline follows release 1.0's rule from the grade's own synthesized area. 5,629.8
um2 of cells at 58% needs 9,706.6 um2 of core, which at a height three times the width is
56.88 x 170.64 um. With the core margins and the steps of 8 sites and 8 rows the outline is
57.888 x 172.800 um, a die area of 10,003.0 um2, and the core of 57.024 x 171.720 um starts
at 57.5%. The top takes the tile row at a pitch of 65.664 um, 8 x 57.888 + 7 x 7.776 =
517.536 um, with the derivative's end zones, channels and strip. Its die is 628.020 x
181.980 um, a die area of 114,287.0 um2. Both outlines were frozen at the grade's first full
pass, and ``make check`` holds each level to its own.

.. list-table:: Outlines of the speed grade
   :header-rows: 1

   * - Level
     - Outline (um)
     - Die area (um2)
     - Derived from
   * - ``tce_tile_lanes2_1100``
     - 57.888 x 172.800
     - 10,003.0
     - 5,629.8 um2 of synthesized cells at 58%, height three times the width
   * - ``tce_top_lanes2_1100``
     - 628.020 x 181.980
     - 114,287.0
     - the tile row at a pitch of 65.664 um, the derivative's channels and end zones

The top's power grid is the derivative's, and ``make grid-early`` judged it at the grade's
first floorplan before placement, from the power grid stage's database with each tile at
its signed-off 8.96 mW, each SRAM at 6 mW and the top's logic scaled to 909 ps. It read
0.85% on each rail against the top's share of 2% (run record *The top's power grid before
placement*). The SLVT cap is held by the flow: every layout stage of the grade counts the
SLVT share of what it loads, adds no SLVT cell from 30% on and stops above 35%.

Release 1.4: power recovery of the derivative
---------------------------------------------

Release 1.4 re-implements the two-lane derivative with less power at the same clock, rate,
footprint and pins, so that the SoC can take it in place of the derivative with no change
of its floorplan. It is built from synthesis as the levels ``tce_tile_lanes2_lp`` and
``tce_top_lanes2_lp``, from the derivative's copy with the recovery's own RTL patches
applied after it, under ``build/lanes2_lp/src``. The cell names stay ``tce_tile`` and
``tce_top``. Everything the SoC sees is the derivative's: function, ports, interface, block
order, labels, 32 cycles a block, drain, every tile's latency of 250 cycles, the pin order,
every pin's position and layer, and the outlines of 57.456 x 170.640 um and 624.564 x
179.820 um. The constraints are the derivative's own files, and releases 1.0 to 1.3 do not
change.

The goals are on sign-off's ``power_mw`` at TT, on the same workloads as the derivative's:
the first run of each level's bench (``test=spaced`` for the tile, one block every 256
cycles, and ``test=workload`` for the engine), with the derivative's runs in the same order
and the same case files.

.. list-table:: Power goals of the recovery
   :header-rows: 1

   * - Level
     - Derivative
     - Goal
     - Derived from
   * - ``tce_tile_lanes2_lp``
     - 7.865 mW
     - at most 7.07 mW
     - the derivative's tile less 10%
   * - ``tce_top_lanes2_lp``
     - 123.2 mW
     - at most 116.1 mW
     - 10% off the eight tiles and the top's own cells (70.2 mW), with the SRAMs' 52.9 mW
       unchanged

Sign-off counts each tile instance at the tile's own figure, so the top's goal holds when
the tiles are at 7.07 mW and the top's own cells come down from 7.30 to about 6.6 mW.
Glitch power is not counted, because the activity comes from a run without cell delays.

The tile's through-bus registers keep loading at every edge, because the locked tile bench
checks that ``in_e_data``, ``in_e_format`` and ``res_e_data`` copy their west pins at every
edge whatever the valid bit. The means are clock gates on registers whose value is not read
in some cycles. Each gate has ``scan_en`` as its test enable and is forced on while reset is
asserted, as the existing gates are, and each enable is a register output. The registers
that now hold are these:

.. list-table:: Registers that hold in the power recovery
   :header-rows: 1

   * - Registers
     - Load in the cycles of
     - Not read
   * - ``u_fit.solvers[s].solver.dividers[d].divider`` (``remainder``, ``bits``,
       ``negative``, ``saturated``)
     - the divider's load, ``timeline[3 + d]``, through its eighth step, ``timeline[11 + d]``,
       from the register ``stepping[d]``
     - in any cycle but ``timeline[12 + d]``, in which the quotient is taken into
       ``results``
   * - ``u_fit.solvers[s].solver.difference``
     - ``timeline[1]`` to ``timeline[7]``, from the register ``forming``
     - in any cycle but ``timeline[2]`` (the determinant) and ``timeline[3]`` to
       ``timeline[8]`` (the dividers' numerators)
   * - ``u_fit.lanes[j].lane`` ``texel1`` and ``direction1``
     - ``issue_valid``
     - while ``valid1`` is low
   * - ``texel3`` and ``dot3``
     - ``valid1``
     - while ``valid3`` is low
   * - ``texel4``, ``position4`` and ``weight4``
     - ``valid3``
     - while ``valid4`` is low
   * - ``sum_position``, ``sum_weight``, ``sum_weight_square``, ``sum_texel`` and
       ``product5``
     - ``valid4``
     - while ``sum_valid`` is low. The fit's sums take them only through ``sum_member``,
       which loads every cycle and is low with ``valid4``, and the records and the palette
       step only with ``sum_valid``.
   * - ``distance6``
     - ``sum_valid``
     - while ``valid6`` is low
   * - ``error_value``
     - ``valid6``
     - while ``error_valid`` is low
   * - ``u_feeder`` ``capture0`` to ``capture3``
     - the cycle after a read of their SRAM, ``stage1_row[k]``
     - in any cycle but that of ``stage2_row[k]``, which takes the row into ``in_w_data``
   * - ``u_reader`` ``capture0`` and ``capture1``
     - the cycle after a read, ``stage1_valid``
     - in any cycle but that of ``stage2_valid``, which takes the block into the FIFO

The lanes' valid bits, flags, ``sum_member`` and control fields load every cycle as before.
No port, cycle count or output bit changes, so the result register still loads at step 234.

The layout keeps the derivative's outline and pins. The floorplan is sized to the kept
outline from the synthesized cell area instead of from the 58% rule, and ``make check``
holds the starting utilization to the band of 56% to 60%. The clock tree is built for
power: leaf clusters are filled up to 64 sinks, 100 um or the slew that the clock slew bar
allows (70 ps at SS, where the tree is built, for 60 ps at TT), the tree sizes each buffer
to its load from ``BUFx6f``, ``BUFx8`` and ``BUFx12``, and no clock gate is copied. After
routing, the ECO stage downsizes logic cells one step where their output has twice the floor
of 60 ps of setup slack and the slack through them stays over the floor, keeps each cell's
threshold voltage, and mends slew and hold again to the level's margins. The SLVT cap of the
speed grade holds at every stage.

Release 1.5: spare cells and a metal-only change
------------------------------------------------

Release 1.5 makes the power recovery's engine ready for changes after tape-out, and makes
the first one. The base level ``tce_top_lanes2_lp_spares`` is the power recovery's top
built again, from the same sources and constraints, with spare cells in its own logic. It
takes the released ``tce_tile_lanes2_lp`` as it is, layout and GDS included, and keeps the
recovery top's outline, pins, bump feed points and limits. The ECO level
``tce_top_lanes2_lp_eco2`` makes a change of the configuration packet on the base's routed
database in metal only: no cell is added, removed, moved, turned or resized, fill included,
so every base layer (wells, implants, active, gate, and the local interconnect and contacts
below M1) stays as it is. Releases 1.0 to 1.4 do not change, and ``make`` rebuilds their
nine levels byte-equal. The tile gets no spare cells, because its GDS is shared by all eight
instances and must stay release 1.4's, so a change inside the tile still needs a new tile
base.

The change
~~~~~~~~~~

Configuration packets gain a version field in bits 127:120, as section *Version field of
release 1.5's change* of *SUTTON-TCE interface* gives. A packet of version 0 applies as
before, and a packet of any other version is accepted and changes nothing. This changes the
interface, not only the logic, because those bits were reserved and ignored: software that
leaves junk in them loses those packets' configuration. In the RTL it is one term,
``s_axis_tdata[127:120] == 0``, in the load enable of the stream writer's pending
configuration (``pending_format``, ``pending_width``, ``pending_tag``, 16 registers). Its
paths start at the west input ports, with their 450 ps input budget, and join the class of
``s_axis_*`` into the accept logic, which sets the recovery top's worst setup slack.

Spare cells
~~~~~~~~~~~

The spares are placed after global placement, from where the top's own cells stand. The
core is cut into bins of 40 um. A group is placed on each bin that holds 8 or more own
cells, at the own cell nearest the bin's centroid, and smaller groups are added, each on
the own cell that brings the most others within reach, until every own cell lies within
30 um of a group, measured along x and y as the router wires. A net to a group and back is
then at most about 60 um long, about 1.9 kohm and 10 fF at the platform's wire figures,
which a spare of drive 2 passes in a few tens of picoseconds at SS. Two port groups sit
beside the stream writer's and the stream reader's port cells, where late interface changes
land and the paths start at the port budgets.

.. list-table:: Spare cell mixes, all LVT
   :header-rows: 1

   * - Group
     - Cells
   * - Bin
     - ``INVx2``, ``BUFx4``, ``NAND2x2``, ``NOR2x2``, ``AND2x2``, ``OR2x2``, ``AOI21x1``,
       ``OAI21x1``, ``XOR2x2``, ``AO22x1`` (the kit's mux), ``HB1xp67`` and 2 ``SDFHx1``
   * - Small
     - ``INVx2``, ``NAND2x2``, ``NOR2x2``
   * - Port
     - 2 each of ``NOR4xp75``, ``NAND4xp75``, ``AND4x2``, ``OR4x2``, ``NOR2x2``,
       ``NAND2x2``, ``AND2x4``, ``OR2x4``, ``AO21x2``, ``INVx3``, ``BUFx4``, ``HB1xp67``,
       ``HB2xp67`` and ``SDFHx1``, one each of ``AND3x2``, ``OR3x2``, ``OA21x2``,
       ``XOR2x2`` and ``AO22x2``, and 8 ``BUFx2``

A zero test of a byte is two levels deep on the port groups' wide gates. Every port must
meet a buffer before any logic, so a change that reads a port again takes a spare ``BUFx2``
of its own. The delay cells are there because a change that only rewires cannot add hold
buffers. Each spare's inputs go to a ``TIELOx1`` beside it, which drives at most eight
inputs, since the timing repair buffers a longer tie net. The outputs are open. The spare
gates and ties are marked dont-touch, so no repair sizes or removes them. The spare flops
are left free for the tree builder, which refuses a dont-touch sink: they are sinks of the
top's clock tree and are stitched into its scan chains, with D on a tie, so a change that
needs a register changes neither the tree nor the chains. The base is signed off with the
power recovery top's limits and its own checks are the recovery top's. ``make spare-map``
lists every group on the routed level with its cells, the spares free and in use, and how
far the own cells lie from a group, and fails if a spare is gone or half-connected.

The ECO
~~~~~~~

``eco/eco2`` holds the change as patches to the power recovery's sources, which ``make
eco2-source`` applies to a copy in ``build/tce_top_lanes2_lp_eco2/src``: the RTL term, the
stream writer's unit test, the reference model and case generator, and the engine bench.
The copy is synthesized, and sign-off compares the changed layout with that netlist. The
ECO stage loads the base's routed database with its fill, finds the 16 registers' load
muxes and their load and hold enables by structure, maps the new cone onto the nearest free
spares of the writer's port group, rewires the muxes, ties the inputs of any gate that the
change leaves without a load instead of removing it, checks that no cell was added,
removed, moved, turned or resized, and routes only the nets whose pins changed. It then
times the routed change and puts spare delay cells one at a time between the zero test
and each new enable, routing again after each, until the paths through the enable meet
5 ps of hold at FF in the flow. Timing is met with spares alone. The stage lists each spare used with its place and its slack, each
pin moved and each net rerouted, and ``make eco2-masks`` compares the GDS of the base and
of the ECO layer by layer and fails on a difference in any base layer.

The stage ran first as a trial on the base's routed database before the base was signed
off, and four findings changed the spare plan and rebuilt the base: a hold miss at FF on
the load enable (delay cells added), a setup miss behind the ports' own hold delay cells
(the version bits taken from the ports), sign-off's rule that every port meets a buffer
before any logic (eight ``BUFx2`` in each port group) and the timing repair buffering long
tie nets (a tie for each eight inputs). The run record *Spare cells and the metal-only
change* gives each trial's slack.

The ECO level is signed off with the base's limits and a [frozen] table: it starts at the
base's routed DEF, and keeps ports, pins, pin order, outline, base layers and the clock
tree, with the supply mesh above the signal layers (M8, M9, V7 and V8) frozen. Its own
goals are no cell added, removed, resized or moved, and at most 100 nets rerouted.

Checks and hand-off
~~~~~~~~~~~~~~~~~~~

The engine bench already has the twelve runs that sign-off takes, so the version cases go
into the ECO level's configuration run. Its patched bench tracks strips past packets of
other versions, and reads the ECO level's own case files, which the patched generator
writes from the patched model. Every packet meant to apply carries version 0, and packets
of other versions stand in the middle of strips, alone between strips, last before a
strip's first beat after one of version 0, and waiting while ``s_axis_tready`` is low. The
run checks that each case occurred. ``make eco2-config-check`` runs it on the ECO level's
RTL, where it must pass, and on the power recovery's, where it must fail. The base keeps
the locked case unchanged. ``make release`` builds, signs off and hands off all eleven
levels. The base and the ECO run in the power recovery's chain after its top, one after
the other, because a fifth top sign-off beside the other chains' would not fit in the
machine's memory.
