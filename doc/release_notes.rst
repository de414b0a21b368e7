golmud_cfo release notes
========================

Release 1.0
-----------

The first release of the block for chip integration: the RTL with the pilot search at ``HYPOTHESES`` = 4, the routed layout that the recorded whole sign-off run judged, and the scripts that build the hand-off views from it. The README names the commit of the run and gives its figures, and the integration notes (``doc/integration.rst``) list the views and how each is made.

Release run
~~~~~~~~~~~

``make release`` in a clean clone of commit c034d58 ran the whole sign-off with the release bars and ended in ``SIGNOFF PASS golmud_cfo: 29 passed``. Its ``record`` check found all 16 figures of ``runs/signoff.csv`` (the recorded run of 041d52c) unchanged: setup slack +16.6 ps, hold slack +7.0 ps, 107,179 synthesized cells, 150.3 mW. The own checks and the views check on the same build passed (runs/signoff_release.rst). The release is commit c034d58 with the documents and run records that follow it, which change no design, constraint, flow or test file.

Function
~~~~~~~~

- Coarse estimate from the preamble, a pilot search on the input's sign bits over lags -8 to +11, and a bank of 4 timing hypotheses around the searched position for the fine estimate, at 8 symbols per clk_dsp cycle.
- In the model's error budget at 4 hypotheses, the hit rate at Np = 256 is 0.990 at 10 dB and 1.000 at 16 and 20 dB, and no point from 6 to 20 dB at Np = 128, 256 or 512 is worse than a bank of 16 hypotheses without the search (runs/model_error_budget.rst).
- A search that finds no capture of its own reports the burst as aborted (status 3) and sets ``search_missed``, bit 3 of ``dsp_status``.
- Register ``delay`` resets to 80 words (1,280 symbols), the lower end of its range.

Changes since the first full pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- New unit ``cfo_search`` (5,183 cells); the coarse-word queue's head loads only once searched.
- The testbench draws its bursts once and checks every forwarded payload against the symbols sent, and has directed runs for a pilot search that misses and for clk_dsp reset pulses while the pairing is held.
- Scan: 32 chains of 663 or 664 flops, with a lockup latch at each of the three junctions between clock trees.
- Flow: a fixed outline of 332.10 x 132.84 um, an ECO stage on the routed database, port buffers restored after global placement, and targets for the hand-off views, their check and the clock-pair report.

Known limits
~~~~~~~~~~~~

- The memories have a single typical timing view, so every figure on a path through them is an estimate, and the GDS holds them as outline and pin labels for the chip's merge to fill.
- The resets' bound of one clk_dsp period is outside the timing model and must be timed at the top from the flat figures in the integration notes.
- Rows F9 to F11 of the review table stay open: the search's worst time of about 98 cycles, a plateau event just after a strobe, a pairing held behind a no-burst report by a long run of error descriptors (see the interface specification), and one mutant of the cross-correlator's step count that no output can show.
- Acquisition is specified for thresholds T = 3 to 6. The model's budget covers only white Gaussian noise, a constant offset and independent carrier phases.
