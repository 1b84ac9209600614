Control paths across the row
============================

The first placement of the top (run top-1) missed 1.0 GHz by 445 ps at SS. All 646
failing endpoints traced to three single-cycle paths between the west end and the east
end of a row about 630 um long:

* the strip-record FIFO's full flag (east) to the feeder's start decision (west) and back
  into the FIFO as its push, which crosses the row twice;
* the record data from the configuration queue (west) into the FIFO storage (east);
* ``m_axis_tready`` (east) through the reader's send to the feeder's output-slot count
  (west).

Registering the push, the data and the credits at their source (run top-2) removed the
double crossing, but a flop-to-flop path across the whole row still needed about 1000 ps
of repeaters, and the result swung between -165 and -1237 ps with where the placer left
the crossing registers. The reset distribution stage also reached every tile and both
ends in one cycle.

The fix (run top-3) crosses the row in register stages, one per tile pitch: the strip
records through ``u_record_hop0`` to ``u_record_hop7`` and the credits through
``u_credit_hop7`` to ``u_credit_hop0``. The reset passes a branch and a leaf register,
with every leaf at the same depth. Every cell of these units is placed FIRM in the
distribution strip under its tile before global placement. A first try that fixed only the
registers gave -142 ps, because the placer moved each leaf's output inverter about 400 um
away, so the whole unit is now fixed.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - top-1
     - -444.6
     - -218,236.6
     - record FIFO full flag to feeder to FIFO push
   * - top-2 (best of five)
     - -165.0
     - -1,991.0
     - feeder flag to issue counter across the row
   * - top-3
     - +82.3
     - 0
     - ``s_axis_tvalid`` to ``s_axis_tready``

In run top-3 the record hops keep +145 ps, the credit hops +138 ps, the reset leaves +240 ps
and the tiles' ``rst_n`` pins +308 ps. The reset edges at the stream ports move one cycle
later, and *SUTTON-TCE interface*, section *Reset*, gives the new counts. Not checked in
this run: the clock tree, the 40 ps limit between adjacent tile clock pins, routing and IR
drop. The top's equivalence check reports a difference at ``u_tile0.scan_in``, because the
check keeps the top's scan stitching in its netlist.
