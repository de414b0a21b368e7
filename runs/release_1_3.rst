Release 1.3: two faults of a short clk_dsp reset mended in a new layout
=======================================================================

A rst_dsp_n pulse of one or two clk_dsp cycles in mid-traffic showed two faults of release 1.2, both also in 1.1. The interface gives no minimum reset width and the synchronizer asserts at once, so such a pulse is legal. The mends are ``eco/rtl_1_3.patch`` and their bench cases ``eco/bench_1_3.patch``, applied after the patches of 1.2. The change is a new run of the flow at full size on the floorplan, grid, pins and constraints of 1.2.

Cause and mend
--------------

The estimator sees the clk_dsp reset through ``dsp_in_reset``, a clk_h register that samples the leaf at every clk_h edge. It flushes its CORDIC, sweeps the busy tags (status 3) and frees them from the first clk_h cycle in which that register is set, one clk_h cycle after the leaf asserts. Its word outputs ``coarse_done`` and ``fine_done`` are registers, so in that first cycle they can still hold a word made before the reset. The read side takes such a word at the clk_h edge that ends the cycle, gated only by its own leaf, and a pulse of one or two clk_dsp cycles has released that leaf by then. The coarse word of a burst that the estimator had just answered with status 3 then entered the coarse-word queue. Its tag went to the next burst, the stale entry's pilot search missed because the reset had cleared the capture, and its overrun fine vector made an aborted report for the tag that the next burst held. The next burst's own fine vector then found its tag disarmed and was ignored.

The estimator now cuts ``cw_valid`` and ``fw_valid`` while ``dsp_in_reset`` is set. A word handed over at a clk_h edge is then taken by the read side only if the leaf was low in the last clk_dsp cycle of the clk_h cycle before (the estimator's view) and in the last clk_dsp cycle before the edge (the read side's view). Since the leaf stays asserted for at least two clk_dsp cycles, it was then low through the whole clk_h cycle, and both sides count the word as after any earlier reset. A word that either side drops is one the reset has taken: if the read side's leaf is set at the edge, the estimator sees the reset in the next cycle and sweeps the burst's tag, which is still busy.

The same question was asked of the other hand-overs between the estimator and the clk_dsp units. Plateau events (``ev_valid``) and fine vectors (``fv_valid``) come from clk_dsp registers that change only at clk_h edges, are cleared by their unit's leaf and are cut by it combinationally. The estimator samples them at the same edge as the pilot search does, and drops them while ``dsp_in_reset`` is set. A leaf that is set in the clk_h cycle before the edge has already cleared the register, so the estimator's extra condition never drops an item that the sender counted as sent, and the sender's own gating covers the edge itself. These two need no change.

The assertion ``vector_follows_last_window`` in the cross-correlator expected a fine vector within five clk_dsp cycles of a burst's last correlation window unless a clk_h reset fell in those cycles. A clk_dsp reset in them rightly clears ``vector_pending`` and the order queue, so the assertion fired on a correct design. It now also excludes a clk_dsp reset in any of the five cycles. The other assertions that look back over several cycles were read for the same omission: ``fine_latency_check`` in the estimator already excludes both resets, and the rest look back one cycle under their domain's own reset.
