ECO stage
=========

Both levels now run an ``eco`` stage between ``detail_route`` and
``final`` (``flow/eco.tcl``, and ``flow/top_eco.tcl`` at the top, which
adds the tile clock report). The stage reads the routed database, extracts
it with ``$RCX_RULES`` and counts, at each of the four scenes, the endpoints
whose setup slack is under ``ECO_SETUP_MARGIN`` and whose hold slack is
under ``ECO_HOLD_MARGIN``, and the slew and load violations. If nothing
fails and ``ECO_CHANGES`` names no file of edits, it copies
``detail_route.odb`` byte for byte to ``eco.odb`` and logs ``eco: no
change``. Otherwise it removes fill, opens an incremental global route,
sources the edits, and runs each repair whose own check still fails:
``repair_design`` for limits, ``repair_timing -setup``, then
``repair_timing -hold`` with the kit's delay cells. The new and resized
cells are then legalized with every other cell locked. The wires of the
nets whose pins changed or moved, and of the nets listed in ``eco_nets``,
are destroyed, and the incremental global route and ``detailed_route``
wire them again. ``final`` now loads ``eco``.

Each repair runs only where its own count is above 0, because hold repair
pads ends that already meet hold. A first try of run C below, made before
that rule, added 602 hold buffers to the clean tile at a margin of 0 ps (the
log reported no hold violation and then 602 inserted hold buffers).

All margins default to 0. Setup and hold margins are in ps, and
``ECO_SLEW_MARGIN`` and ``ECO_CAP_MARGIN`` in percent of the limit. A
margin above 0 for slew or load always runs ``repair_design``, because the
count only sees real violations.

Released layouts
----------------

Run A is ``BUILD_DIR=build/eco_tile make route LEVEL=tce_tile
NUM_THREADS=4`` in a copy of the signed-off tile's build folder, with its
keys pointed at the copy. It ran ``eco`` (9 s) and ``final`` (10 s), and no
stage before them. ``eco.odb`` is byte-equal to ``detail_route.odb``, and
``final.def``, ``final.v`` and ``final.gds`` are byte-equal to those of the
signed-off tile, with the same 38,634 cells and the same slack at every
scene. Synthesis also ran again, because ``rtl/tce_params.vh`` no longer
matched the signed-off tile's synthesis key, and it gave a byte-equal
``synth.v``, so no layout stage before ``eco`` ran.

The top's stage was run once in ``build/eco_top``, a copy of the signed-off
top's routed database, as a single session on ``flow/top_eco.tcl``. It
found nothing under the 0 ps margins (setup +21.3 ps at ``func_slow``,
hold +0.6 ps at ``func_fast``), copied the database in 6 s, and wrote an
``eco.clocks.txt`` equal to the signed-off ``detail_route.clocks.txt``
below its title line.

Repair on raised margins
------------------------

Run B took the tile's routed database with raised margins, chosen so that
some hundreds of endpoints fail. These figures come from a layout session
on ``flow/eco.tcl`` alone, and the same make command below, in a session of
its own, gave the same counts and slacks (26 s):

.. code-block:: sh

   ECO_SETUP_MARGIN=70 ECO_HOLD_MARGIN=8 BUILD_DIR=build/eco_tile make eco LEVEL=tce_tile NUM_THREADS=4

.. list-table:: Run B, extracted timing before and after the stage
   :header-rows: 1

   * - Scene
     - Setup WNS (ps)
     - Ends under 70 ps
     - Hold WNS (ps)
     - Ends under 8 ps
   * - ``func_slow``
     - 36.0 to 67.3
     - 144 to 8
     - 12.3 to 20.4
     - 0 to 0
   * - ``func_fast``
     - 252.5 to 253.8
     - 0 to 0
     - 4.5 to 8.0
     - 155 to 0
   * - ``shift_slow``
     - 7718.7 to 7713.5
     - 0 to 0
     - 12.3 to 20.4
     - 0 to 0
   * - ``shift_fast``
     - 8336.4 to 8331.7
     - 0 to 0
     - 4.5 to 8.0
     - 155 to 0

No slew or load limit was broken before or after, so ``repair_design`` did
not run. Setup repair resized 291 cells (64 up, 13 down, 214 to another
threshold voltage) and put in one hold buffer. It stopped at +67.3 ps,
unable to repair every setup violation, and reported that further steps
gained less than they cost, so 8 endpoints stay between 67.3 and 70 ps. Hold
repair added 755 buffers and resized 56 cells for 153 endpoints, all of
which met hold and missed only the margin. The cells grew from 38,634 to
39,390 and the cell area from 5,852.0 to 5,898.5 um2. The legalizer moved no
cell, but setup repair had moved 16. The incremental global route rerouted
1,429 nets and left an overflow of 9, which it rerouted with the nets around
it. The detailed route ended at 0 violations after six iterations, and the
rule check on the saved database found 0. From ``reports/eco.changes.txt``::

   margins: setup 70 ps, hold 8 ps, slew 0 %, capacitance 0 %
   changes file: none
   cells added 756, first: hold5886, hold5887, hold5888, hold5889, hold5890, ...
   cells resized 337, first: _37944_, _38140_, _38268_, _38276_, _38318_, ...
   cells moved 16: _39139_, _43183_, _43203_, _43204_, _50975_, _50977_, ...
   cells removed 0
   nets rerouted 2693, first: _00004_, _00006_, _00014_, _00029_, _00032_, ...
   slew violations 0 -> 0, capacitance violations 0 -> 0
   rule violations 0

The session took 30 s on four threads: 10.0 s of setup repair, 2.6 s of
hold repair, 0.4 s of legalizing, 0.9 s of incremental global routing and
4.4 s of detailed routing, with the rest in loading, extraction and
reports. A comparison of ``detail_route.def`` and the new ``eco.def``
found new wiring on 1,780 of the 43,099 nets that were there before. Of
these, 213 were not on the stage's list, because the router also moves
neighbouring wires to make way.

Edits
-----

Run C gave ``ECO_CHANGES`` a file of two lines at 0 ps margins:
``replace_cell _37944_ INVx3_ASAP7_75t_SL`` and ``lappend eco_nets
_00500_``. The stage reported ``cells resized 1: _37944_`` and ``nets
rerouted 3: _00500_, _06172_, _06173_``, routed them with 0 violations, and
left every slack unchanged to 0.1 ps. With ``_no_such_net_`` in place of
``_00500_``, the stage stopped with ``eco: ... names net _no_such_net_,
which the design does not hold`` and make's error status.

Not checked
-----------

Sign-off was not run on any ECO layout, and ``final`` was not run on run B's
database, which run A then replaced. The changed netlist was not proved
equivalent to the RTL. At the top only the case with nothing to repair was
run, first as a single session and then through ``make route`` in the
release run (run record *Release 1.0*), which found nothing to repair. The
top's make was read with ``make -p`` to see that the ECO settings reach its
``eco`` recipe alone. Slew and load margins above 0 were not tried. If
``detailed_route`` stops on a pin without access, the stage fails and the
nets named must be added to ``eco_nets`` by hand. Antenna faults on the
rerouted nets are left to the detailed router's own cure, and no separate
antenna check was run.