Output drain ECO
================

Release 1.1 drains the output buffer at one block a cycle (*SUTTON-TCE plan*, section
*Release 1.1: output drain*). The change is level ``tce_top_eco1``: the patches in
``eco/eco1`` applied to a copy of the sources, and a functional ECO on the routed
release 1.0 top. Every figure below is from ``make route LEVEL=tce_top_eco1
NUM_THREADS=6`` on commit ``f83c815`` and from
its sign-off run ``build/signoff/eco1_full``, unless a line names another run.

The functional patch
--------------------

``eco/eco1/tce_stream_reader.patch`` turns the stream reader's spare register into a
three-entry FIFO. The copy synthesizes to 2,529 cells in ``tce_stream_reader`` against
1,638 in release 1.0. ``scripts/eco_patch.py`` compares the two modules and writes the
edits (``build/tce_top_eco1/eco1_patch.tcl``):

.. code-block:: text

   eco patch tce_stream_reader: old 1638 cells, new 2529 cells
   old gates the layout no longer holds: 3 (_1678_, _1710_, _1822_)
   registers kept 442, removed 154, added 420
   gates copied 1477, register inputs rewired 183, outputs rewired 4

Registers are matched by their RTL names. A net of the new module whose cone has the same
structure as a net of the old one, down to registers and inputs, is taken from the layout
by name. Timing repair had rebuilt three old gates under new names, across the boundary
to the record FIFO, so their cones are copied too. One input of the reader,
``record_head[0]``, no longer exists as a net in the layout, and the patch rebuilds it
with an inverter from a net that holds its complement. An input port is read through its
port buffer. A first run took ``m_axis_tready`` from the port itself, swept its buffer,
and failed sign-off's port buffer check.

The ECO stage
-------------

``flow/eco1_changes.tcl`` runs inside the ``eco`` stage (``flow/eco.tcl``) on a copy of
the top's ``detail_route.odb``, before fill:

* It adds the 420 new flops as scan flops and the 1,477 gates, moves the inputs of 183
  kept registers and 4 outputs onto their new nets, removes the 154 old flops and sweeps
  823 cells that drove nothing. Ten of them lie outside the reader: the hold buffers,
  load buffers and rebuffers that fed only the dead cones.
* The new flops take the reader's own 25 clock leaves, nearest first, each leaf taking
  back the sinks it lost and at most 20 fF more. Nine leaves reached that bound. No leaf
  buffer is added.
* The chains lose the removed flops and take the new ones at the end of their east part,
  leaf by leaf, so that the east parts keep within one flop of each other (442, 442, 442,
  441). Chains 1 and 2 change the parity of their flop count and take an inverter at
  their end, so every chain still passes its input on uninverted. The stage writes its
  own chain file.
* The new cells are spread among the locked old ones by ``global_placement
  -incremental`` and legalized. Placing them at the mean of their neighbours alone had
  heaped them near the middle of the reader, and the routed layout had 925 rule markers,
  759 of them in one 10 um square.
* It repairs on estimated wires with every old cell outside the reader held, puts back
  each old cell that the repair shifted, and legalizes the rest around them. The margins
  (20 ps setup, 6 ps hold) are extra clock uncertainty at the pins of the 25 leaves
  only. A margin given to the repair itself padded 1,477 ends of the whole top and added
  1,357 hold buffers.

The ``eco`` stage then routes the changed nets incrementally, and ``final`` fills the
rows and writes the DEF, the netlist and the GDS with the tiles merged.

.. code-block:: text

   cells added 2606, resized 43, moved 0, removed 979; nets rerouted 3420
   func_slow   setup wns    21.3 ->    16.0 ps; hold wns   15.6 ->   17.9 ps
   func_fast   setup wns   252.9 ->   252.9 ps; hold wns    0.6 ->    0.7 ps
   slew violations 0 -> 0, capacitance violations 0 -> 0

.. list-table:: The top before and after the ECO, final stage of the flow
   :header-rows: 1

   * - Figure
     - Release 1.0 (run top-7)
     - Release 1.1 (commit f83c815)
   * - Setup, ``func`` at SS
     - 21.3 ps
     - 16.0 ps
   * - Hold, ``func`` at FF
     - 0.6 ps
     - 0.8 ps
   * - Cells of the top, taps aside
     - 12,790
     - 14,417
   * - Hold buffers
     - 675
     - 1,312
   * - Registers of the top
     - 3,276
     - 3,542
   * - Rule markers
     - 0
     - 0

The ECO took the top from 675 to 1,312 hold buffers, 637 more for 420 new flops, and the
hold buffers' share of the top's own cell area from 2.54% to 4.51%. The stage's log gives
the cause. Its repair ran after the incremental placement and before the changed nets were
routed, so the new cells' wires and the 25 clock leaves that took the new flops were timed
on estimates, with the 6 ps margin at those leaves' pins. On that view 260 endpoints missed
hold, the worst at -42.2 ps on ``u_reader/head_data[126]``, and three rounds added 35, 501
and 104 buffers. Routed and extracted, the same path from ``u_reader/entry_data0[126]``
has +54.4 ps of hold at FF (``func``), of which its two hold buffers give about 30 ps, so
the estimate was about 66 ps more pessimistic than the routed layout. 383 of the top's
hold buffers lie in the input cones of the 128 ``head_data`` flops, whose routed hold
slack is now 16.7 to 63.5 ps (median 29.5 ps), and up to 79 more in those of each FIFO
entry. The derivative's top, built from synthesis
with the same stream reader (level ``tce_top_lanes2``, run record *Two-lane derivative*),
needed 600 hold buffers for the whole top and none in those cones, and its ``head_data``
flops keep 19.9 to 32.1 ps. These figures come from ``report_checks`` and the cone count
of each hold buffer on the final databases, with the stage's log for the repair.

A later ECO would route the changed nets, clock leaves included, before it repairs hold,
repair on extracted wires with the top's own hold margin of 0 ps, and route only the hold
buffers that this adds. Setup can still be repaired on estimates, because it was met with
room in every round. Release 1.1's layout does not change for this.

.. image:: tce_top_eco1_region_before.png
   :width: 30%

.. image:: tce_top_eco1_region_after.png
   :width: 30%

The pictures show the east end zone (x from 545 um to the die's edge) before and after
the ECO, without supply nets, as ``make eco1-pictures LEVEL=tce_top_eco1`` draws them.
The output SRAMs are on the right, the last tile on the left.

Sign-off
--------

``signoff run signoff/tce_top_eco1.toml -j 8 --record --out build/signoff/eco1_full``
gave ``SIGNOFF PASS tce_top_eco1`` with 30 checks in 31 minutes, and its 15 figures are
the level's rows in ``runs/signoff.csv``. Its first whole run, on the layout before the
port buffer and scan end fixes, failed four checks: ``frozen`` (no exceptions listed yet),
``electrical`` (``m_axis_tready`` without a port buffer), ``levels`` (the tile's sign-off
folder held a stale failing report, so the tile was signed off again) and ``goals``
(``cells_moved`` 4 against 0, from the two resized scan end cells).

.. list-table:: Sign-off of the top before and after the ECO
   :header-rows: 1

   * - Figure
     - ``tce_top`` (release 1.0 record)
     - ``tce_top_eco1``
   * - Setup slack, ``func`` at SS
     - +73.9 ps
     - +68.7 ps
   * - Hold slack, ``func`` at FF
     - +5.4 ps
     - +5.4 ps
   * - Power at TT, engine workload
     - 110.4 mW
     - 110.9 mW
   * - Synthesized cells of the top
     - 9,398
     - 10,456
   * - Cell area of the top's own cells
     - 2,078 um2
     - 2,294 um2
   * - ``bench_drain_cycles``
     - 1,054 on the release 1.0 RTL, not a goal there
     - 528, goal at most 532
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``nets_rerouted``
     -
     - 2,606 (at most 3,500), 979 (1,200), 2 (10), 4,700 (5,000)

The ``[frozen]`` check starts from the release 1.0 top's ``detail_route.def`` and keeps
ports, pins, pin order, outline, placement and the clock tree, except the stream reader's
cells and the ten swept buffers outside it:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 60 s
           note: placement: frozen.except allows 981 changes
           note: clock_tree: frozen.except allows 574 changes

The 981 placement changes are the 979 removed cells and two stream reader gates that the
repair made larger, which shifted by one site. The 574 clock tree changes are the 420 new
and 154 removed sinks; no clock buffer was added, removed or moved. Sign-off counts 4,700
rerouted nets where the ECO stage counts 3,420, the nets whose pins changed or whose cells
were resized.

The gap was traced by comparing the routed wiring (wires, vias and the router's patches)
of every net in ``build/tce_top/detail_route.def`` with that of the same net in
``build/tce_top_eco1/eco.def`` and ``final.def``, and by rebuilding the stage's list of
3,420 nets from the connections and cell masters of the same DEFs. Sign-off's 4,700 is the
number of nets whose wiring differs, a net present on one side only counting when it has
wiring, and a run of the frozen check alone (``build/signoff/ecogap_frozen``) gave the same
figure. The stage leaves out the 988 nets that were removed with their cells, and 299 nets
that it did not list but whose wires the router cut back or ripped up while it cleared the
1,055 violations of its first pass. Each of these 299 nets has a changed shape within
0.5 um of a wire of a listed or removed net, 11 of them differ only in patches, and 5 are
clock nets. The ``final`` stage's fill changes no wire, no net was renamed and the supply
nets are unchanged, but sign-off does not list the nets it counts, so the match rests on
the totals below.

.. list-table:: Nets whose wiring differs from the release 1.0 top
   :header-rows: 1

   * - Nets
     - ECO stage
     - Sign-off
   * - New nets with wiring
     - 2,617
     - 2,617
   * - New nets of one pin, without wiring
     - 2
     - 0
   * - Listed old nets, rerouted
     - 796
     - 796
   * - Listed old nets, rerouted as before
     - 5
     - 0
   * - Nets removed with their cells
     - 0
     - 988
   * - Unlisted nets rerouted by the router
     - 0
     - 288
   * - Unlisted nets with changed patches only
     - 0
     - 11
   * - Total
     - 3,420
     - 4,700

Checks run on the level
-----------------------

* ``make check LEVEL=tce_top_eco1``: every placed check passes, with four chains of 886,
  886, 886 and 884 top flops, east parts 442, 442, 442 and 441, in the recorded order.
* ``make check-routed LEVEL=tce_top_eco1``: 1,312 hold buffers (4.51% of the top's own
  cell area), 3.18% across the hierarchy.
* ``make pin-alignment LEVEL=tce_top_eco1 ALIGN_STAGE=final``: 1,862 nets, 0 failures.
* ``make scan-shift LEVEL=tce_top_eco1``: 8,014 bits through chains of 12,886, 12,886,
  12,886 and 12,876 flops. With the release 1.0 chain file in its place
  (``SCAN_TOP_CHAINS=build/tce_top/scan_chains.txt``) it refuses to run: 1,761 traced
  flops differ from the file.
* ``make reset-xcheck`` on the patched RTL: 1,003 cycles with no unknown control output.
* ``make handoff LEVEL=tce_top_eco1 VIEW_SOURCE=final``: the plain SDC gives the flow's
  slacks within 0.04 ps, and the shift models pass their check.
* ``scripts/lef_pins.py``: the 299 pins of the level's LEF equal release 1.0's.
* ``make flat-timing FLAT_TOP_SIGNOFF=build/signoff/eco1_full`` with the tile's sign-off
  ``build/signoff/tile_full``: setup +43.6 ps at SS and hold +5.5 ps at FF in ``func``, a
  spread of 30.4 ps over 51,540 clock pins at SS and a latest arrival of 465.4 ps (release
  1.0: 25.6 ps over 51,274 pins, 464.1 ps).

Not done
--------

The ECO was not proved equivalent by the project's own equivalence target; sign-off's
``equiv`` and ``rtl`` checks compare the routed netlist with the resynthesized copy and
with the patched RTL. The repair's margins are fixed values that this one layout met; a
change of the patch may need more rounds.
