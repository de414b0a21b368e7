golmud_cfo release notes
========================

Release 1.1
-----------

Release 1.1 is a functional ECO on the 1.0 layout, so that error descriptors can no longer hold a good burst's pairing. It was first signed off by the whole run with the record of commit d5760c5 and the release run of commit 267a8f1, both SIGNOFF PASS. The mutants check then missed its control bar at one of two further draws, so the bench gained five checks at commit c10b6b0; design, layout and views stayed as they were, and the whole run with the record was made again on c10b6b0. The release run of commit ed07e1a, which holds the design and bench of c10b6b0, matched that record (SIGNOFF PASS golmud_cfo-eco, 31 passed). The 1.0 RTL, bench, constraints, flow and configuration are unchanged, and ``make signoff`` still builds 1.0.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

- In 1.0 a MAC that sent error descriptors on every clk_h cycle could keep a no-burst report off the report queue, and the pairing behind it, for as long as they came, so a good burst's coarse word came too late for the buffer delay. In 1.1 the descriptor ready is also low from the second cycle after a descriptor is taken for retirement until the cycle after its no-burst report enters the report queue (``eco/rtl.patch``). The interface's rule on back-to-back error descriptors is replaced by a bound, and the order of reports on the MAC link is stated exactly (interface specification, MAC link).
- The bench gains the held-pairing and late-descriptor cases in the pairing run, and its missed-search and reset-pulse cases no longer rest on the 1.0 fault (``eco/bench.patch``). It also gains checks, inside its twelve runs, for the behaviours that the survivors of the review draw of mutants pointed at: the outputs' phase against clk_dsp, strobes while one divided clock is in reset, ring reads cut by a reset, refused bursts and their tags, an event lost at the full queue, a clk_dsp reset while a combined word is held, and pilot memory writes across a ring node reset (review row E7). On the 1.0 RTL the pairing and reset_dsp runs fail; on 1.1 all 12 runs pass.
- After the first release run, the mutants check at seed 12 caught only 13 of 20 control mutants (65%, bar 70%). The bench of commit c10b6b0 adds, from the interface: the descriptor ready must be high whenever none of the stated reasons for a low ready applies; error and no-burst reports keep their stated order; a case that fills the descriptor queue and then the report queue with the report link held, so that pushes meet pops at every fill level; a register write cut by a clk_dsp reset leaves its reset value; reads cut by such a reset end with a result. The interface now states the last two behaviours and when the ready is high. The mutants check then passes at the default draw and seeds 11, 12 and 13 (``runs/eco_bench.rst``).
- The hand-off LEF, Liberty models, SDC and pin order are committed in ``views/`` and compared with the layout by sign-off.

What the ECO touched
~~~~~~~~~~~~~~~~~~~~

One register changed, the descriptor ready in the estimator. ``make eco-gds`` copies its new fan-in cone from the synthesized patch into the 1.0 routed database: 22 gates added and 6 removed, none resized or moved, 25 nets given to the router, 55 nets with changed wires as the whole runs count them (56 in the ECO's first run, at commit bcc445c). Setup and hold slack are +16.5 ps and +7.0 ps, as in 1.0, and the routed netlist is proved equal to the patched RTL (``runs/eco_functional.rst``).

Sign-off
~~~~~~~~

The whole run of the ECO configuration with the record, ``make eco-signoff`` in a clean clone of commit d5760c5, is described in ``runs/signoff_eco.rst``. It was made again on commit c10b6b0, with the bench's five new checks, and gave SIGNOFF PASS with the same 17 recorded figures; the own checks on that build passed too (the same file, second section). The own checks on its build passed: clock report (mean insertion 379.5, 449.0 and 444.0 ps; skew 40.5, 34.3, 6.2 and 1.6 ps; 4,870 crossing flop pairs within 49.3 ps; worst hold over every pair of clocks +7.0 ps), scan shift through 32 chains of 663 or 664 flops, the four-state reset run, utilization 71.0% of the core and an SLVT share of 7.7% of the logic cells, the floorplan check, and the proof that the ECO's routed netlist equals the patched RTL (76 s).

Release run
~~~~~~~~~~~

``make eco-release`` in a clean clone of commit 267a8f1, with an empty build folder, built the 1.0 layout, the ECO and its views, and ran the whole sign-off of ``signoff/golmud_cfo_eco.toml`` with the release bars: ``SIGNOFF PASS golmud_cfo-eco: 31 passed; not applicable: antenna, levels, faults``, in 74 minutes for the whole target. Its ``record`` check found all 17 figures of the ``golmud_cfo-eco`` rows of ``runs/signoff.csv`` unchanged (setup slack +16.4 ps, hold slack +7.1 ps, 107,039 synthesized cells, 150.3 mW), ``frozen`` and ``rebuilt`` passed (the 14 committed views equal to their rebuilt copies), and the own checks, the views check (114 of 120 comparisons within 7.0 ps, the 6 reset comparisons listed) and the clock-pair report (every pair positive in both modes at SS, TT and FF) passed on the same build (``runs/signoff_eco_release.rst``).

The release run was made again on commit ed07e1a, which holds the design and bench of c10b6b0 and adds only documents: ``make eco-release`` in a clean clone with an empty build folder gave ``SIGNOFF PASS golmud_cfo-eco: 31 passed; not applicable: antenna, levels, faults`` in 113 minutes for the whole target, its ``record`` check again finding all 17 figures unchanged, and the own checks, the views check and the clock-pair report passed on its build with the same figures (``runs/signoff_eco_release.rst``, section *Second release run, with the bench of c10b6b0*). A release run of 9425f1f before it was cut off by a shutdown of the machine and decided nothing.

Open
~~~~

- The mutants check with the bench of c10b6b0 passes at four draws (default 30 of 30 and 18 of 20, seed 11 27 and 19, seed 12 27 and 17, seed 13 27 and 18). Ten survivors have no check (among them the pilot search's phase step and the normalizer's sign test, and two control terms of the estimator at seed 13), and seven are argued equivalent at the ports, not proved (review row E7). With the bench of d5760c5, seed 12 gave 13 of 20 in control logic, below the bar; that run stays recorded.
- Release 1.0's mutants check caught 30 of 30 and 19 of 20 in control logic at its default draw, and 24 of 30 (80%) and 14 of 20 (70%) at the review draw of seed 11, below the bar of 85%.
- DRC ran on ten draws of windows on the ECO GDS besides the runs' own, 0 violations, 312 of 476 windows; the 164 windows over the SRAMs were never drawn and not checked (review row E6).
- A chain of more than three retirements ahead of a pairing can still make a coarse word late; the interface asks the MAC for a spacing of windows that prevents it (review row V3).
- The resets' bound is outside the timing model, the memories have one typical timing view, and the chip's GDS merge must supply their layouts, as in 1.0.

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
