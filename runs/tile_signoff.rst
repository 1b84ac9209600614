Sign-off of the routed tile
===========================

The whole sign-off command ran on the routed tile of run tile-3 (``signoff run
signoff/tce_tile.toml -j 4 --record``, 21 min 49 s, RTL of commit ``c6823dc`` with the
scan end nets renamed in commit ``41a8652``). Its verdict is ``SIGNOFF PASS tce_tile: 26
passed``, with frozen, macros, antenna, rebuilt, levels, goals and faults not applicable.

A first full run on the same layout failed nine checks (gatesim, equiv, rtl, structure,
crossings, power, ir, parasitics, record). Each of them read the final netlist, where the
end cell of each scan chain and its output net shared the name ``scan_out_driver_0``:

::

   ERROR: Cannot add cell `\scan_out_driver_0' because a signal with the same name was
   already created

The scan stitch now names the net ``scan_out_driver_N_out``. The layout was rebuilt from
the floorplan and came out the same (45,058 cells, 206,007 um of wire, no rule violation).

.. list-table:: Figures of the passing run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS, ``func`` and ``shift``
     - +6.8 ps and +9,006.8 ps
   * - Hold slack, FF, both modes
     - +7.8 ps
   * - Clock latency, skew, port-register skew
     - 257.8 ps, 43.6 ps, 18.6 ps
   * - Clock slew at TT
     - 29.7 ps
   * - Power on the top bench's tile workload
     - 8.39 mW (1.17 mW clock, 0.09 mW leakage)
   * - Static IR drop
     - 0.19% (1.36 mV), against the tile's share of 1%
   * - Utilization after routing
     - 70.0%
   * - Mutants
     - pass, two survivors that cannot change an output (*Mutant checks*)

Notes of the run that limit what it shows: the DRC deck ran on 36 of the die's 108
windows, and 13,033 markers lie in nine rules that stock blocks break too, which sign-off
does not judge; ASAP7 has no LVS deck, so LVS traced the GDS's metal and vias to the cells'
pins without extracting devices; the IR drop assumes ideal supplies at the tile's 33 M5 pin
shapes of each rail, so the top's grid adds its own drop; power comes from a run without
cell delays and leaves out glitches.

A second whole run on the same layout, with the bench and case files of commit
``67781f2`` (416 tile blocks, ``signoff run signoff/tce_tile.toml -j 4 --record``, 22 min
0 s), again gave ``SIGNOFF PASS tce_tile: 26 passed`` with the same slack. It recorded the
tile's power on the new workload, 8.402 mW against 8.394 mW.
