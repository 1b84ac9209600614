Spare cells and the metal-only change
=====================================

Release 1.5 builds the power recovery's top again with spare cells, as
``tce_top_lanes2_lp_spares``, and makes the configuration packet's version field on that
layout in metal only, as ``tce_top_lanes2_lp_eco2``. The ECO stage ran as a trial on each
routed base before the base was signed off. Four of its findings changed the spare plan
and rebuilt the base, and the change's own mapping was reworked twice. This record gives
the bases, the trials, and the sign-off of the last base and its change.

Bases
-----

Each base is the recovery top's flow with the spares added at the end of global placement
(``flow/top_spares.tcl``), on the layout of run lp tile-3. The figures are the flow's own
at the final stage. Run spares-0 placed every group on the first row piece at its height,
which the SRAMs cut short, so that the strip's and the east end's groups all landed at the
west end. The groups are now placed on the row piece nearest in x and y.

.. list-table::
   :header-rows: 1

   * - Run
     - Spare plan
     - Spares and ties
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Why the next run
   * - spares-1
     - bin and small groups, port groups of wide gates, one tie a group
     - 477 and 55
     - +20.8
     - -0.1
     - trial 1 missed hold on the load enable by 12 ps
   * - spares-2
     - delay cells added: ``HB1xp67`` in bin groups, two each of ``HB1xp67`` and
       ``HB2xp67`` in port groups
     - 508 and 55
     - +14.9
     - -0.0
     - the version bits had to come from the ports, which need a buffer each
   * - spares-3
     - eight ``BUFx2`` added to each port group
     - 524 and 55
     - +6.3
     - -0.9
     - the timing repair buffered the port groups' tie nets (three ``load_slew`` buffers
       on ``spare_port53_tie_low``), which ``make spare-map`` found
   * - spares-4
     - a tie for each eight inputs, all of a cell's inputs on one tie
     - 524 and 169
     - +64.2
     - +0.1
     - spares made 3.8% of the own cells
   * - spares-5
     - one ``INVx2`` fewer in each bin group, no ``BUFx4`` in the small ones
     - 471 and 146
     - +35.7
     - +0.1
     - signed off

The setup figure moves by tens of picoseconds from base to base because each rebuild
grows its clock tree and repairs anew; the flow reads setup about 60 ps lower than
sign-off does on these layouts (lp top-1: +34.4 in the flow, +100.2 at sign-off).

Trials of the change
--------------------

The trial is the ECO level's ``eco`` and ``final`` stages on a copy of the base's routed
database. Slack is the flow's, at SS for setup and FF for hold, on the worst path through
the spares, after routing and extraction.

.. list-table::
   :header-rows: 1

   * - Trial
     - Base
     - Mapping
     - Setup (ps)
     - Hold (ps)
     - Finding
   * - 1
     - spares-1
     - version bits after their input buffers, no delay
     - +21.3
     - -12.2
     - hold at FF needs delay, which a metal-only change cannot add without spare delay
       cells
   * - 3
     - spares-2
     - as 1, ``HB1xp67`` on the zero test
     - -94.3
     - +1.4
     - ``s_axis_tdata[122]`` reaches its input buffer through the ``HB3xp67`` and
       ``HB2xp67`` that its other loads need (147 ps at SS)
   * - 4 to 7
     - spares-2
     - bits at the ports, delay cells on both halves, enables split by whether a register
       has hold cells behind its mux
     - -8.5 to -1.6
     - -1.1 to +12.3
     - sign-off's timing on trial 7 passed its slack (worst +75.2 ps, on this path) but
       failed ``electrical``: eight ports meet logic with no buffer between
   * - 8
     - spares-3
     - bits through spare ``BUFx2``, fixed delays of trial 7
     - -11.3
     - +20.1
     - fixed delays tuned on one base overshoot on the next
   * - 9, 10
     - spares-3
     - fixed delays retuned
     - +8.1
     - +7.8
     - sign-off's timing on trial 10 passed, with the pending registers at +82.0 ps setup
       and +55.4 ps hold
   * - 11
     - spares-4
     - fixed delays of trial 10
     - -37.1
     - +21.2
     - the delay is chosen by the stage from the slack of the routed change
   * - 12
     - spares-4
     - delay cells added one at a time until the paths through each enable meet 5 ps of
       hold
     - +23.4
     - +16.1
     - one ``HB1xp67``
   * - 13
     - spares-5
     - as 12
     - +11.8
     - +6.5
     - two ``HB1xp67`` on the load enable, one ``HB2xp67`` on the hold enable, four
       routing rounds; signed off as run eco2-1

Trial 2 stopped on the first base's pin order: the timing repair swaps the AO32's like
pins, so the load enable is not always on ``A1``. The stage now finds each enable as the
one net of its pin group that all 16 muxes read through buffers.

The mapping of run eco2-1
-------------------------

The stage took 17 spares, all from the writer's port group ``spare_port53``, moved 35
pins in four routing rounds and routed 33 nets again (``build/tce_top_lanes2_lp_eco2/
reports/eco.changes.txt``). No gate was left without a load. The 16 muxes' centre lies at
24.8, 72.2 um, about 17 um south of the group. The slack is the flow's, through each
spare's output.

.. list-table::
   :header-rows: 1

   * - Gate
     - Spare
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - eight version bit buffers
     - ``BUFx2`` 27 to 34
     - +11.8 to +18.3
     - +6.5 to +9.4
   * - ``version_low``, ``version_high`` (bits 120 to 123 and 124 to 127)
     - ``OR4x2`` 7 and 6
     - +15.2, +11.8
     - +8.4, +6.5
   * - ``version_zero``, then two delay cells
     - ``NOR2x2`` 11, ``HB1xp67`` 36 and 35
     - +35.1
     - +6.5
   * - ``pending_load``, the new load enable of the 16 muxes
     - ``AND2x4`` 15
     - +35.1
     - +6.5
   * - ``version_other``, then one delay cell
     - ``OR2x4`` 17, ``HB2xp67`` 37
     - +11.8
     - +17.5
   * - ``pending_hold``, the new hold enable
     - ``AO21x2`` 19
     - +11.8
     - +17.5

The rounds read the hold slack through the load enable's version input at -16.7, -2.7 and
+6.5 ps, and through the hold enable's at +1.6 and then +17.5 ps. The worst setup path through
the spares runs from ``s_axis_tdata[127]``, at the port's 450 ps budget, through its
buffer, ``version_high``, ``version_other`` and its delay cell into the hold enable.

Sign-off
--------

Both levels ran their whole sign-off with ``--record``, side by side, after the trial, and
passed: ``tce_top_lanes2_lp_spares`` with 29 checks and ``tce_top_lanes2_lp_eco2`` with
30, its [frozen] check included. They wrote their first rows to ``runs/signoff.csv``. The
machine also ran a release attempt beside them (see below), so their times are long:
the rule deck took 7,515 and 7,371 s.

::

   SIGNOFF PASS tce_top_lanes2_lp_spares: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tce_top_lanes2_lp_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  frozen       10 of 10 items passed, 127 s
   PASS  goals        9 of 9 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Figure
     - lp top-1
     - spares-5
     - eco2-1
   * - Setup at SS, ``func`` (sign-off)
     - +100.2 ps
     - +107.2 ps
     - +107.2 ps
   * - Hold at FF (sign-off)
     - +5.9 ps
     - +6.4 ps
     - +6.4 ps
   * - Flat timing, setup at SS and hold at FF
     - +51.0 and +5.1 ps
     - +51.0 and +2.9 ps
     - +51.0 and +2.8 ps
   * - Clock over the hierarchy at SS
     - 35.4 ps over 54,548 pins, latest 469.5 ps
     - 44.2 ps over 54,598 pins, latest 487.0 ps
     - the same
   * - Power at TT, the top's own cells
     - 114.8 mW, 6.22 mW
     - 114.8 mW, 6.21 mW
     - 114.8 mW, 6.22 mW
   * - Static IR drop
     - 1.36%
     - 1.25%
     - 1.25%
   * - Mutants, all and in control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Cells added, removed, resized and moved; nets rerouted
     - not a change
     - not a change
     - 0, 0, 0 and 0; 34

The ECO stage routed 33 nets again and sign-off counts 34 rerouted, so the router moved
one neighbour. On the pending registers' D pins, the trial-10 timing read +82.0 ps setup
and +55.4 ps hold at sign-off; on eco2-1 the worst setup of the level, +107.2 ps, lies
elsewhere. The patched copy synthesizes to 10,252 cells against the recovery's 10,447,
because synthesis maps the whole copy again; sign-off's ``equiv`` proves the changed
layout against it.

The project's own checks on both layouts passed: placed and routed checks (SLVT 2.9%,
hold buffers 3.21% of the top's own cell area and 3.62% across the hierarchy), the spare
map (471 spares and 146 ties in 55 groups, own cells 8.7 um from a group on average and
24.3 um at most, and on the change the 17 spares in use, each on its new net), pin
alignment (1,862 nets, 0 failures), the footprint against the
recovery top's hand-off LEF and the change's LEF against the base's (299 pins, 0
differences), bump feed points, scan shift through every chain (8,008 bits, 0 failures),
the reset check on the patched RTL (710 cycles, no unknown control output), ``rst_n``
285.9 ps after the tiles' registers against their 450 ps budget, the engine bench on the
patched RTL (12 of 12), ``make eco2-config-check`` (423 passed on the change's RTL; 6
passed and 372 failed on the recovery's, first at cycle 524 on block 2) and the stream
writer's patched unit test (155,993 checks). ``make eco2-masks`` passed with 13 metal
masks changed, and failed with exit code 1 on the recovery top's GDS against the base's,
where every base layer differs. The hand-off models' ``rst_n`` setup arc gives 230.3 to
388.7 ps more slack than sign-off at the base, and the corrected models are written.

Pictures
--------

The routed base without its supply nets (spares-5), and the stream writer's end, 0 to
45 um by 60 to 115 um, before and after the change (spares-5 and eco2-1). The writer's
port group lies at about 9 to 30 um by 89 um, beside the input SRAMs' channel.

.. image:: tce_top_lanes2_lp_spares_routed.png
   :width: 100%

.. image:: tce_top_lanes2_lp_eco2_region_before.png
   :width: 45%

.. image:: tce_top_lanes2_lp_eco2_region_after.png
   :width: 45%

Release attempt
---------------

``make release`` started at 02:29:39 on a fresh clone of ``3e9de0f`` with eight layout
threads and four sign-off threads. After 5,538 s its four chains had reached their tops'
sign-offs while the two sign-offs above were still in their rule decks, and the machine
reached 48.3 GB in use of 47 GB with no free memory. The release run was stopped there,
by hand, to keep the machine from running out of memory, and no release record exists
yet. The peak counts the two sign-offs beside the release, so it does not measure the
release alone.

What was not covered
--------------------

The change was timed by the flow and by sign-off only on the layouts named above. The
flow's hold slack at FF reads far below sign-off's on these paths (trial 10: +7.8 ps in the
flow, at least +55.4 ps at sign-off), so the stage's 5 ps target adds delay cells that
sign-off would not need. No change to a spare flop was tried, so the flops' use by a
change rests on their being sinks of the tree and links of the chains. The masks were
compared on the GDS only. No mask data was written for a mask shop.
