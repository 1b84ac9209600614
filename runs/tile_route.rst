Tile clock tree and routing
===========================

The tile was taken from its placed database to the final layout with
``make route LEVEL=tce_tile NUM_THREADS=4`` (run A, ``build/tce_tile``). The
placed stages ran again on the new level settings and gave the same result
(setup WNS +9.7 ps, 40,505 cells, the same ``detail_place.def`` checksum).
The new stages took 4 s (``cts``), 93 s (``cts_repair``), 55 s
(``global_route``), 43 s (``detail_route``) and 9 s (``final``). Run B, in
``build/tile_route_scratch``, tried one idea on the tree and is described
below. Both runs are on four threads.

.. list-table:: Run A, figures from ``reports/STAGE.scenes.txt`` and the logs
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF, func / shift (ps)
     - Clock latency at SS, FF (ps)
     - Hold buffers
     - SLVT
     - Overflow, violations
   * - cts
     - -97.8 / -1800.4
     -
     - 231.5 to 312.9, not timed
     -
     - 14.1%
     -
   * - cts_repair
     - +0.4 / 0
     - -7.1 / -7.1
     - 231.7 to 312.9, 135.7 to 180.9
     - 3,002, 3.66%
     - 16.0%
     -
   * - global_route
     - -15.7 / -15.7
     - +1.2 / +1.2
     - 236.2 to 317.4, 138.5 to 184.6
     - 3,618, 4.38%
     - 15.4%
     - 2 gcell edges over by 2 tracks
   * - detail_route
     - +5.7 / 0
     - +0.3 / +0.3
     - 221.6 to 308.0, 129.9 to 180.5
     - 4,071, 4.88%
     - 15.2%
     - 0 rule violations
   * - final
     - +5.7 / 0
     - +0.3 / +0.3
     - 221.6 to 308.0, 129.9 to 180.5
     - 4,071, 4.88%
     - 15.2%
     - 0 rule violations

Latency is the earliest and latest arrival at register clock pins, derates
included, so each spread holds about 10% of the latency beside the skew.
Without derates the tree builder gave ``Latency 256.3 - 298.0 ps, skew 41.7
ps`` at SS on estimated wires (321 ``BUFx12`` cells, depth 7 to 9).
Sign-off takes each register midway between early and late and reads 43.6 ps
of skew (table below). The ``cts`` session loads SS alone, so its FF figures
are those of ``cts_repair``. The final layout has 45,058 cells
(6,665.8 um2) and 206,007 um of wire. The first global route reported
``4 gcell edges exceed the adjusted capacity by 4 tracks; all have free
tracks``, the route after repair 2, so no gcell ran out of tracks.

After the tree the worst paths ran from ``rst_n`` to the enables of the
clock gates, which the tree clocks up to 225 ps before their registers
(``CTS-0927``). ``cts_repair`` closed them. What stayed tight in every stage
are the west inputs. Their minimum delay of -25 ps and the clock derates
call for about 55 ps of delay at FF, which costs about 140 ps at SS, and the
input budget of 320 ps loses about 35 ps more to the derates between the
reference register and the capture register. ``cts_repair`` left
``res_w_data[109]`` to ``u_link.res_e_data[109]`` at -7.1 ps of hold with
18.9 ps of setup slack, and reported ``5 endpoints that miss hold take setup
slack, which setup repair has to win back``. A second round of setup and
hold repair in the same stage, tried in the scratch folder before run A,
changed nothing (-7.1 ps) and was dropped. The
repair on global routes closed hold and left ``res_w_data[4]`` at -15.7 ps of
setup, and the repair on extracted wires after detailed routing closed both.
In the final layout the six worst setup paths and the eight worst hold
paths all start at west ports, and the inner paths keep at least 6.9 ps of
hold.

Run B moved each clock gate to the middle of the cells that it clocks
before the tree, because placement had left the eight gates on ``clk``
itself together near y = 103 um, while ``u_fit_gate`` clocks registers from
y = 3 um up. The tree's skew fell from 41.7 to 19.9 ps, but the bus
registers of ``u_link`` came to lie at the late end of the tree. Hold at
the west inputs stood at -62.5 ps after ``cts_repair``, which reported
``422 endpoints that miss hold take setup slack``. At global routing run B
stood at -23.2 ps of setup (TNS -652.7 ps) and -11.2 ps of hold, against
-15.7 ps and +1.2 ps in run A, and it finished with +0.7 ps of setup. The
gates stay where placement put them.

A partial sign-off run on run A's ``final.def`` (``--only
slack,clocks,electrical,routing,placement``, from a configuration in the
scratch folder that differs from ``signoff/tce_tile.toml`` only in the DEF)
passed all five checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Flow, ``final``
   * - setup slack, SS, func and shift (ps)
     - +6.8
     - +5.7
   * - hold slack, FF, func and shift (ps)
     - +7.8
     - +0.3
   * - mean clock arrival, SS (ps)
     - 257.8
     -
   * - clock skew (ps)
     - 43.6
     -
   * - port register skew (ps)
     - 18.6
     -
   * - clock slew, TT (ps)
     - 29.7
     -
   * - wire length (um)
     - 205,720
     - 206,007

Not run or not checked: the sign-off configuration still names
``detail_place.def``. The tile's views were not written from the routed
level, and ``views.tcl`` reads the constraints without
``::clock_tree_built``, so views from it would have ideal clocks. DRC and
LVS decks, power, IR drop, equivalence of ``final.v``, the scan shift
simulation and flat timing across the row were not run. Flat timing may
take 4 to 6 ps of hold from the west inputs, which sign-off reads at
+7.8 ps and the flow at +0.3 ps. In ``detail_route``, hold repair on
extracted wires padded 695 ends that already met hold, for coupling
(``RSZ-9495``, 453 buffers), which no limit asks for. They are left in,
because they cost 0.5% of the area.
