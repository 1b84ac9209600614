Mutant checks
=============

Sign-off's mutant check runs in CI on both levels with its default draw. In the run of
commit ``ace054e``'s CI (a fresh clone, 9 min 48 s for all of CI) both levels passed their
bars: the tile caught 27 of 30 mutants over all modules and 19 of 20 in control logic,
and the top 29 of 30 and 20 of 20.

Five mutants survived that draw. Each was then tried on a mutated copy of the RTL against
the tile bench.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
   * - ``tce_refit_divider.v:37``, ``negative`` stuck at 0
     - caught after two ramp blocks were added, whose refit pushes an endpoint below 0
   * - ``tce_quantize_mode1.v:47``, ``> 8'd2`` stuck at 1 in ``odd_square``
     - caught after six blocks were added in which the p-bit choice hinges on the square
       of a channel at 1
   * - ``tce_clock_gate.v:12``, ``~rst_n`` stuck at 0 in ``u_fit.setup.hand_gate``
     - cannot change an output: the registers behind that gate have no reset and are
       loaded again in every slot before any lane reads them
   * - ``tce_axis.v:118``, ``at == SHIFT_STEP`` stuck at 1
     - cannot change an output: the covariance is frozen from ``COV_READY`` on, so extra
       loads of ``matrix`` repeat the same value or are overwritten at ``SHIFT_STEP``
       before it is read
   * - ``tce_fit_setup.v:139``, bit 16 of ``value * 683`` stuck at 0 (top, ``u_tile6``)
     - cannot change an output: the BC1 palette feeds only the BC1 candidate's error, which
       never reaches the mode choice or the packing

A second draw (``--seed 1``) passes on both levels (tile 93% overall and 95% in control)
and leaves four other survivors that have not been worked on yet:
``tce_fit_setup.v:170`` ``kind[0]`` stuck at 1, ``tce_partition_score.v:361``
``high_later1`` inverted, ``tce_endpoint_fit.v:245`` ``issue_last`` stuck at 0, and in the
top ``tce_feeder.v:194``, the reset inverted in ``tile_timer``.
