SUTTON-TCE interface
====================

SUTTON-TCE takes RGBA8 texels on a 128-bit AXI4-Stream at its west edge and sends BC1 or BC7
blocks on a 128-bit AXI4-Stream at its east edge. Everything runs on one clock, ``clk``.
This document gives what you can see at the ports of the engine (``tce_top``) and of the
encoder tile (``tce_tile``), and every rule that a testbench needs to check them. The
encoding itself is defined by the reference model (see *SUTTON-TCE plan*, section
*Encoding algorithm*).

Engine ports
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Use
   * - ``clk``
     - in
     - 1
     - 1.0 GHz functional clock, 100 MHz during scan shift
   * - ``rst_n``
     - in
     - 1
     - reset request, active low, asynchronous to ``clk``
   * - ``s_axis_tdata``
     - in
     - 128
     - four texels, or a configuration packet
   * - ``s_axis_tuser``
     - in
     - 1
     - 1 marks a configuration packet
   * - ``s_axis_tvalid``
     - in
     - 1
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - beat accepted when high together with ``s_axis_tvalid``; driven by a flop
   * - ``m_axis_tdata``
     - out
     - 128
     - one encoded block
   * - ``m_axis_tkeep``
     - out
     - 16
     - ``16'h00FF`` for BC1, ``16'hFFFF`` for BC7
   * - ``m_axis_tlast``
     - out
     - 1
     - last block of a strip
   * - ``m_axis_tuser``
     - out
     - 8
     - output tag of the block's strip
   * - ``m_axis_tvalid``
     - out
     - 1
     - block valid; driven by a flop
   * - ``m_axis_tready``
     - in
     - 1
     - block accepted when high together with ``m_axis_tvalid``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate; hold at 0 in
       functional operation
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs

Both streams follow the AXI4-Stream handshake. A transfer happens at a rising edge of
``clk`` at which both valid and ready are high. The engine never lowers
``m_axis_tvalid`` or changes the other ``m_axis_*`` outputs while a block waits for
``m_axis_tready``. ``s_axis_tvalid`` may be high in any cycle, and the engine does not
require the source to keep it high.

Input stream
------------

Texel beats
~~~~~~~~~~~

An image is sent as strips four texel rows tall. A strip of width *W* blocks is 4 *W* texels
wide and is sent as four rows, row 0 first. Each row is sent left to right in *W* beats,
so a strip is 4 *W* beats. Beat *j* of row *r* carries the texels of columns 4 *j* to
4 *j* + 3 of that row.

.. list-table::
   :header-rows: 1

   * - ``s_axis_tdata`` bits
     - Content
   * - 31:0
     - texel of column 4 *j*
   * - 63:32
     - texel of column 4 *j* + 1
   * - 95:64
     - texel of column 4 *j* + 2
   * - 127:96
     - texel of column 4 *j* + 3

Each texel is R in bits 7:0, G in 15:8, B in 23:16 and A in 31:24 of its 32-bit field.
Block *j* of a strip is made of beat *j* of each of the four rows. Texel *i* of a block
(0 to 15) is at block row *i* / 4 and block column *i* mod 4.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A beat with ``s_axis_tuser`` = 1 is a configuration packet. It is one beat long and
carries no texels.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - format
     - 0 BC1, 1 BC7
   * - 14:8
     - width
     - strip width in blocks, 1 to 127, with 0 meaning 128
   * - 23:16
     - tag
     - output tag, sent on ``m_axis_tuser`` with every block of the strip
   * - other
     - reserved
     - ignored

The engine keeps the last configuration packet it has received. The configuration in
force when the first texel beat of a strip is accepted applies to the whole strip. A
packet therefore takes effect at a strip boundary:

* A packet accepted in the middle of a strip changes nothing in that strip. It applies
  from the first beat of the next strip.
* When two or more packets are accepted before the first beat of the next strip, the
  last one applies.
* A packet accepted after the last beat of a strip and before the first beat of the next
  applies to the next strip.
* After reset, until the first packet, the configuration is BC1, width 128 and tag 0.

The strip that is still being encoded keeps its own configuration, however many packets
follow it. The engine stores the configuration of every strip that it holds.

Version field of release 1.5's change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine of level ``tce_top_lanes2_lp_eco2`` reads bits 127:120 of a configuration
packet as its version. This changes the interface: you must write bits 127:120 as 0 in
every packet that must apply, because a packet whose version is not 0 no longer sets the
configuration. Every other level ignores these bits as reserved.

* A packet of version 0 applies as given above.
* A packet of any other version is accepted like any other beat, and waits like any other
  beat while ``s_axis_tready`` is low. It changes nothing: the configuration in force, and
  the one that the next strip takes, are those that would hold had the packet not been
  sent.
* When two or more packets are accepted before the first beat of the next strip, the last
  one of version 0 applies.

Ports, cycle counts, throughput, latency, drain, block order and labels are those of
``tce_top_lanes2_lp``. Software that leaves junk in the reserved bits loses the
configuration of those packets on this level.

Output stream
-------------

Each block of the input produces one beat on ``m_axis``, in input order. No other beats are
sent.

.. list-table::
   :header-rows: 1

   * - Output
     - BC1 strip
     - BC7 strip
   * - ``m_axis_tdata``
     - BC1 block in bits 63:0, bits 127:64 zero
     - BC7 block in bits 127:0
   * - ``m_axis_tkeep``
     - ``16'h00FF``
     - ``16'hFFFF``
   * - ``m_axis_tlast``
     - 1 on block *W* - 1 of the strip
     - 1 on block *W* - 1 of the strip
   * - ``m_axis_tuser``
     - the strip's tag
     - the strip's tag

Block bits are numbered as in the BC1 and BC7 formats, so bit 0 of a block is bit 0 of
``m_axis_tdata``. The encoded value of each block is the reference model's, bit for bit.
BC7 blocks use mode 1 or mode 6 only.

Flow control and capacity
-------------------------

The engine holds input strips in four 256-word SRAMs, one for each texel row, used as
rings: a strip of width *W* takes *W* consecutive words of each ring, and each word is
freed as soon as its block has been read. The engine also holds the configurations of up
to 32 input strips. A strip is held at the input from its first beat until the feeder
starts the read of its last block. ``s_axis_tready`` falls when the ring word that the
next beat needs is still occupied, or when the next beat starts a strip and 32 strips are
already held. The engine reads a strip only once all 4 *W* of its beats are accepted, so
the blocks of a strip that is never completed are not sent.

Encoded blocks wait in a 512-block output buffer. The engine starts to encode a block only
while fewer than 512 blocks are encoded, being encoded or waiting to be sent, and starts a
new strip only while fewer than 32 strips are between the encoders and ``m_axis``. When
``m_axis_tready`` stays low, the engine therefore goes on accepting input until these
limits are reached.

.. list-table::
   :header-rows: 1

   * - Strip width *W*
     - Blocks held at the output side
     - Blocks held at the input side
   * - 16 to 128
     - 512
     - all blocks of the first 256 / *W* strips (rounded down), and part of the next
   * - 9 to 15
     - 32 *W*
     - all blocks of the first 256 / *W* strips (rounded down), and part of the next
   * - 1 to 8
     - 32 *W*
     - 32 *W*

For example, with 1-block strips and ``m_axis_tready`` low, 32 blocks wait at the output
and 32 strips at the input, and ``s_axis_tready`` then falls on the first beat of the 33rd
input strip. Nothing is lost or reordered in any case.

Apart from the one-cycle dips of a read collision (section *Requests that meet*),
``s_axis_tready`` is low exactly when the next texel beat could not be stored, so it falls
on the first beat that finds its ring word occupied or the strip queue full, and a
configuration packet that arrives while it is low waits like any other beat.

These capacities set how long ``m_axis_tready`` can stay low before the source is held
back. At one block every 50 cycles (``LANES`` = 1), a source that keeps up with the engine
fills the output buffer in 512 x 50 = 25,600 cycles and the input rings in 256 x 50 = 12,800
cycles more, so ``s_axis_tready`` falls after 38,400 cycles (38.4 us at 1.0 GHz) with strips
of 16 blocks or more. For other widths the time is 50 cycles for each block of both columns
of the table, 3,200 cycles for 1-block strips. In the other direction, input rings that are
full keep the engine busy for 12,800 cycles while the source sends nothing. The two-lane
derivative (``LANES`` = 2) takes 32 cycles where these figures take 50: 24,576 cycles
until ``s_axis_tready`` falls, 2,048 for 1-block strips, and 8,192 to empty full input
rings. Its 1.1 GHz speed grade keeps these cycle counts, so ``s_axis_tready`` falls after
22.3 us.

Once ``m_axis_tready`` rises again after a stall, the engine sends a block at every edge at
which ``m_axis_tready`` is high until the output buffer is empty. It may miss such an edge
only while its stream reader refills (at most 4 edges in a drain) and once for each block
that the collector writes during the drain, because that write takes the output SRAM of the
next read. In the engine bench's ``narrow_stall`` run (``make bench-top
LEVEL=tce_top_eco1``) a full buffer of 512 blocks drains in 528 cycles with
``m_axis_tready`` high, sending 520 blocks, 8 of which were written during the drain.

Release 1.0 drained at one block every two cycles on average, so the same backlog held your
port on ``m_axis`` for about 1,024 cycles (1,054 in the same run on the release 1.0 RTL).
Release 1.1 changes nothing else that you can see. The ports, pins, clock, reset, block
order, ``m_axis_tkeep``, ``m_axis_tlast`` and ``m_axis_tuser``, the latency and the
throughput are those of release 1.0, and every block is the same bit for bit.

Throughput and latency
----------------------

Each of the eight tiles encodes one block in a block time of ``BLOCK_CYCLES`` cycles (400
at ``LANES`` = 1), whatever the data or the format. Blocks go to the tiles round robin, so
the engine sustains one block every ``BLOCK_CYCLES`` / 8 cycles (50 at ``LANES`` = 1, that
is 320 Mtexel/s at 1.0 GHz), provided that the source supplies four beats a block and
``m_axis_tready`` is high. After reset the first eight blocks start four cycles apart, one
to each tile, and later blocks follow at the block time of their tile, so the rate is an
average over eight blocks.

The latency of a block is counted from the rising edge at which ``u_in_ram0`` samples the
read of the block's row 0 to the rising edge at which an output SRAM samples the write of
its encoded block. It is 16 + ``RESULT_CYCLE`` cycles for every block and every tile,
where ``RESULT_CYCLE`` is the tile's result step given in *SUTTON-TCE plan*, section
*Tile schedule*. At ``LANES`` = 1 this is 346 cycles. The requirements allow 272 cycles at a
block time of 256 cycles, scaled with the block time, which is 425 cycles at ``LANES`` = 1.
The engine's latency assertion checks 16 + ``RESULT_LIMIT`` cycles, where ``RESULT_LIMIT`` is
the latest result step in the RTL's header (399 at ``LANES`` = 1), so it checks 415 cycles,
which lies inside the 425. The two-lane derivative has a block time of 256 cycles, sends one
block every 32 cycles (500 Mtexel/s), and its latency is 16 + 234 = 250 cycles, which its
assertion checks against 16 + 250 = 266 cycles, inside the 272 that the requirements
allow. Its 1.1 GHz speed grade has the same cycle counts, so at 0.909 ns a block leaves
every 29.1 ns (550 Mtexel/s) and its latency of 250 cycles is 227.3 ns.

In an idle engine with ``m_axis_tready`` high, the first block of a strip is transferred
16 + ``RESULT_CYCLE`` + 7 edges after the edge that accepts the strip's last beat (353 at
``LANES`` = 1, 257 at ``LANES`` = 2).

Reset
-----

The engine has one clock and one reset. ``rst_n`` may fall and rise at any time. It is
synchronized to ``clk`` in two flop stages at the middle of the row, and then distributed
through two more register stages: a branch stage at each half of the row, and a leaf stage
for every tile and for each end of the engine. Every leaf is the same number of stages from
the synchronizer, so the whole engine enters and leaves reset at the same edge. Every flop
of the engine is reset synchronously from its leaf, and every clock gate is enabled while
the reset is asserted.

``s_axis_tready`` and ``m_axis_tvalid`` are cleared from the branch stage, one cycle before
the logic behind them enters reset, and stay low until one cycle after it has left reset.
No transfer completes on either stream while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Rule
     - Value
   * - Minimum length of ``rst_n`` low
     - 5 cycles of ``clk`` (five rising edges), so that four samples remain when the first
       is lost to metastability
   * - ``s_axis_tready`` and ``m_axis_tvalid`` low after ``rst_n`` falls
     - low at every rising edge from the fifth, counted from the first that samples
       ``rst_n`` low (the sixth if that sample is lost to metastability)
   * - First edge at which a beat can be accepted after ``rst_n`` rises
     - the sixth rising edge that samples ``rst_n`` high, or the seventh if the first
       sample is lost to metastability
   * - State after reset
     - no strip, no block and no configuration held, configuration BC1, width 128, tag 0

A reset in the middle of traffic discards every beat accepted before it and every block
not yet sent. The SRAM contents are not cleared and are never read before they are
written again. After reset the engine behaves exactly as after power-up.

Requests that meet
------------------

The engine resolves every pair of requests that can meet on one SRAM word, one SRAM or one
handshake by itself, and none of them loses, repeats or reorders a beat or a block. The
table gives the outcome of each pair. Where two requests have no order between them, the
table says so.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A feeder read and a stream write of the same input ring word
     - They never meet on one word. The engine reads a word only after the beat for it has
       been written, and writes a word again only after its block has been read. When a read
       and a write want the same input SRAM in one cycle, the read goes first and the beat
       waits in a two-entry buffer in front of the write ports. ``s_axis_tready`` may then
       be low for a cycle, which costs no beat.
   * - A configuration packet while earlier strips are being encoded
     - The packet is accepted as usual. Every strip whose first texel beat came before it
       keeps its own configuration, and the packet applies from the next first texel beat,
       as section *Configuration packets* gives.
   * - A configuration packet while ``s_axis_tready`` is low, with the rings full or 32
       strips held
     - The packet waits like a texel beat and is accepted when ``s_axis_tready`` rises.
       Between strips with the rings full, it therefore waits until the engine has read the
       block that frees the first ring word of the next strip. It applies as above.
   * - A collector write and a stream reader read of the output buffer in one cycle
     - The write goes first, because the result bus cannot stall, and the read of that SRAM
       waits a cycle. A block is read only after it has been written, and each block is
       read once.
   * - A result arriving while the output buffer is full
     - This cannot happen. The engine starts a block only while fewer than 512 blocks are
       encoded, being encoded or waiting to be sent, so a write never finds its word still
       waiting to be sent.
   * - ``m_axis_tready`` low for longer than the buffers hold
     - The engine fills the output buffer and the input rings as section *Flow control and
       capacity* gives, and then holds ``s_axis_tready`` low for as long as
       ``m_axis_tready`` stays low. Once ``m_axis_tready`` rises, every block comes out in
       input order, and ``s_axis_tready`` rises again once blocks have left and their ring
       words are free.
   * - ``m_axis_tready`` high after a stall while the collector writes the output SRAM
       that the next read needs
     - The write goes first and the read waits a cycle, so the drain may miss one edge for
       each such write, and at most 4 more while the stream reader refills, as section *Flow
       control and capacity* gives. Every block still comes out once and in input order. The
       drain timing of the engine bench checks this for every released output stall, with
       ``m_axis_tready`` high, toggling every cycle or high at random in
       ``test=narrow_stall``, and with a reset in the middle of a drain in
       ``test=reset_traffic`` (``make bench-top LEVEL=tce_top_eco1``).
   * - ``rst_n`` falling during traffic
     - The reset wins over every request. The engine discards every beat and packet
       accepted before it and every block not yet sent, as section *Reset* gives. A block
       that waits on ``m_axis`` is withdrawn with ``m_axis_tvalid`` low and is never
       transferred. After the reset, the engine writes every SRAM word again before it
       reads it.
   * - ``s_axis`` and ``m_axis`` transfers at the same edge
     - The two streams are independent, and their order is free.

Tile ports
----------

The tile is the encoder that the engine instantiates eight times (``u_tile0`` at the west
end to ``u_tile7`` at the east end). Every west pin of the two buses and of the scan
chains has a partner on the east edge at the same height.

.. list-table::
   :header-rows: 1

   * - West (in)
     - East (out)
     - Bits
     - Use
   * - ``in_w_data``
     - ``in_e_data``
     - 128
     - one texel row of a block, texel 4 *r* + *c* in bits 32 *c* + 31 to 32 *c*
   * - ``in_w_valid``
     - ``in_e_valid``
     - 1
     - beat valid
   * - ``in_w_tag``
     - ``in_e_tag``
     - 3
     - tiles still to pass before the beat is taken
   * - ``in_w_format``
     - ``in_e_format``
     - 1
     - 0 BC1, 1 BC7
   * - ``res_w_data``
     - ``res_e_data``
     - 128
     - encoded blocks of the tiles to the west
   * - ``res_w_valid``
     - ``res_e_valid``
     - 1
     - result valid
   * - ``scan_in``
     - ``scan_out``
     - 4
     - scan chains

``clk``, ``rst_n`` (synchronous, active low) and ``scan_en`` enter on the south edge.

Tile behaviour
--------------

Each cycle the input bus register loads the west pins and drives the east pins. It passes
the data and format unchanged, the tag less one (modulo 8), and the valid bit only when
the tag was not 0. A valid beat with tag 0 is taken by the tile as the next row of its
block, rows 0 to 3 in order. The format of the fourth row applies to the block, and the
feeder sends the same format with all four rows.

The rising edge at which the fourth row enters the input bus register is cycle 0 of the
block. At cycle ``RESULT_CYCLE`` the encoded block enters the result bus register, and
``res_e_valid`` is high for that one cycle. In every other cycle the result bus register
loads ``res_w_data`` and ``res_w_valid``. Rows of the next block may arrive at any time
after cycle 0, and its fourth row must not arrive before cycle ``BLOCK_CYCLES``. The tile
never stalls and has no flow control.

A reset (``rst_n`` low at a rising edge) clears the row count, the schedule and both bus
valid bits. A block whose rows were taken before the reset is discarded.

Scan
----

Every flop of both levels is a scan flop after implementation. Four chains run from
``scan_in[k]`` through the eight tiles and then the engine's own flops to ``scan_out[k]``,
each about a quarter of the engine's flops (12,810 to 12,820 in the routed engine at
``LANES`` = 1). Data shifts through a chain without inversion. The tile's RTL ties its ``scan_out`` low, and the engine's RTL joins the tiles'
chains from ``scan_in`` to ``scan_out``, so the chains exist in full only after
implementation. In functional operation ``scan_en`` must be held at 0.
