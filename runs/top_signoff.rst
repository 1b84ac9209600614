Sign-off of the routed top
==========================

The whole sign-off command ran twice on a routed top, each time with the tile as a hard
macro on its routed views and its passing sign-off report.

First run, top-4
----------------

``signoff run signoff/tce_top.toml -j 4`` on run top-4 (RTL of commit ``2ebed05``) gave
``SIGNOFF FAIL tce_top``: 25 checks passed, and gatesim, equiv, rtl, ir and record failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and fix
   * - gatesim
     - 4 of 22 runs passed
     - ``m_axis_tvalid`` was high at edge 4 of the first reset when the registers started
       at all ones, and the bench took it for a block. The bench now ignores output
       transfers during the first reset.
   * - equiv, rtl
     - 5 of 6 items each
     - ``u_tile0/scan_in[0-3]`` differed, because the west-end scan flops sat between
       ``scan_in`` and the first tile. The chains now enter the first tile straight from
       the ports (*Top clock tree and routing*, section *Second pass*).
   * - ir
     - 6.64% on VDD at ``u_out_ram1``, 8.19% on VSS at ``u_in_ram0``
     - the bumps stood in alternate VDD and VSS columns 43.2 um apart, so each end of the
       row lay about 60 um from a bump of one net, on M8 and M9 straps at a 21.6 um pitch.
       The bumps now form a 40 um checkerboard of 16 um pads, and the straps have a
       10.8 um pitch.
   * - record
     - no recorded figures
     - recorded with the passing run below

Second run, top-6
-----------------

``signoff run signoff/tce_top.toml -j 4 --record`` on run top-6 (RTL of commit
``90c7c40``, bench of commit ``67781f2``) took 56 min 31 s, of which the rule deck took about
half. 29 checks passed, frozen, antenna, rebuilt and faults were not applicable, and the only
failure was the record check's complaint that the pending row ``tce_top:record`` no longer
covered a failure: the run wrote the top's 14 figures into ``runs/signoff.csv``. The row
was then removed, so the next whole run of the unchanged layout is expected to pass. Its
verdict line read:

::

   SIGNOFF FAIL tce_top (not signed off): 29 passed; failed: record; not applicable:
   frozen, antenna, rebuilt, faults

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS, ``func`` and ``shift``
     - +69.8 ps (``s_axis_tuser`` to ``u_writer/held_words[3]``) and +488.7 ps
   * - Hold slack at FF, both modes
     - +7.8 ps
   * - Port-register skew at SS, clock slew at TT
     - 10.2 ps (limit 50), 28.7 ps (limit 60)
   * - Static IR drop
     - 0.99% on VDD at ``u_in_ram2``, 1.26% on VSS at a clock buffer of the west end
       (limit 2%)
   * - Power on the workload, TT
     - 127.2 mW
   * - Equivalence with the synthesized netlist and with the RTL
     - 155 of 155 outputs and 3,268 of 3,268 registers proved, ``scan_en`` at 0
   * - Gate-level simulation
     - 24 of 24 runs, each from four start states
   * - Mutants
     - 29 of 30 caught, 20 of 20 in control
   * - Coverage
     - 100% of lines and branches
   * - Rule deck, LVS
     - 0 violations of 258 rules, LVS clean

The tile under it is signed off by its own whole run on the committed bench
(``SIGNOFF PASS tce_tile: 26 passed``, 22 min 0 s, *Sign-off of the routed tile*). That run
recorded the tile's power on the new workload, 8.402 mW against 8.394 mW before.

Flat timing
-----------

``make flat-timing`` reads both levels' netlists and parasitics from these sign-off runs,
links the eight tiles under the top and times one mode and corner a session. Every net of
both levels was annotated (17,254 top nets and 49,943 nets in each tile, the others have a
single pin and no wire).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup
     - Hold
   * - ``func`` at SS
     - +26.1 ps, inside ``u_tile4`` (``u_fit.setup``)
     - +24.7 ps
   * - ``func`` at FF
     - +284.9 ps
     - +7.8 ps, ``u_collector/write_data[114]`` (scan input)
   * - ``shift`` at SS
     - +498.7 ps
     - +24.7 ps
   * - ``shift`` at FF
     - +702.1 ps
     - +7.8 ps

The clock reaches the 54,170 clock pins of the registers of both levels and the SRAMs
between 392.7 and 456.0 ps at SS (midpoints of early and late arrival), a spread of
63.3 ps, and the latest late arrival is 488.1 ps. Flat setup inside a tile (+26.1 ps) is
better than the tile's own sign-off (+6.8 ps), because the tile alone is timed against its
port budgets.

A first version of the flat timing read the tile's parasitics onto every cell whose name
matched ``u_tile*``, 128 tie cells and a buffer among them, and printed about 30 million
annotation warnings. The tiles are now picked by their module, and a run fails if any net
is left without parasitics. With one net removed from the tile's parasitics it failed with
``flat func SS FAIL: tile nets without parasitics in u_tile0: 1 (u_tile0/_08464_)``.

Clean rebuild with make signoff
-------------------------------

``make signoff NUM_THREADS=4`` ran on a fresh clone of commit ``4c88309`` with an empty
``HOME`` and an empty build folder, next to the locked limits, so the lock check ran too.
It rebuilt both levels from synthesis and took 95 min 24 s, of which the top's sign-off
took 62 min and the tile's 24 min. Both final DEFs came out byte for byte the same as
those of runs tile-3 and top-6, and every step passed:

::

   pass tile_route (272 s)          pass top_signoff (3741 s)
   pass tile_routed_checks (1 s)    pass flat_timing (59 s)
   pass tile_handoff (24 s)         pass pin_alignment (7 s)
   pass tile_signoff (1466 s)       pass tile_scan_shift (3 s)
   pass top_route (127 s)           pass top_scan_shift (7 s)
   pass top_routed_checks (3 s)     pass reset_xcheck (0 s)
   pass top_handoff (15 s)
   pass top_bumps (0 s)
   SIGNOFF PASS tce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
   levels, goals, faults
   SIGNOFF PASS tce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   14 passed, 0 failed

The top's record check compared 16 figures with ``runs/signoff.csv`` and found each within
its bar (power 127.24 mW against 127.18 mW recorded, because the tile's own power on the
new workload went up by 0.008 mW). The other figures equal those of the second run above.
