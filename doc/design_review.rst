Design review
=============

The plan was reviewed before design work by reading it against the requirements and working concrete cases through it. Each row below gives the failing case, its severity, the fix that the specification now carries, and the test or run that covers it. Rows R1 to R17 come from the review of the plan. Rows C1 to C6 come from a second reading of the plan and requirements, and N1 from deriving the specification.

"Bench run" names a run of the top-level testbench (``tb/golmud_cfo_tb.sv``, plusarg ``+test=NAME``). The status column says what has been run so far. The runs named here are listed with their results in ``runs/``.

Findings of the plan review
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - The pilot-to-NCO loop counted from the last word read, not the burst's own last pilot symbol, and came to 27 cycles at 16 hypotheses and 29 at 20.
     - serious
     - Early peak decision from partial sums, only the chosen hypothesis goes on, no rounding in the loop, count from the burst's own last pilot symbol including the second beat. The loop table gives 21.
     - RTL assertion on every burst; bench runs workload and cordic_meet (pilot positions in both beats); runs at 4 and 20 hypotheses
     - bench runs pass at commit bc9c6af; the RTL assertion never fired
   * - R2
     - Coarse and combined words shared one queue, so with D = 4,096 a burst's combined word waited behind later bursts' coarse words.
     - serious
     - Coarse-word queue in burst order with effect beats, and a one-entry combined-word register. Each combined word is built on its own burst's coarse word.
     - bench run largest_delay
     - bench run largest_delay passes (commit bc9c6af)
   * - R3
     - Four CORDIC micro-rotations do not fit in a clk_h cycle at the slow corner.
     - serious
     - Three micro-rotations a stage, SLVT allowed in the CORDIC.
     - placed timing of the estimator in the trial netlist
     - estimator placed: CORDIC stages +86 ps or more (runs/trial_placement.rst)
   * - R4
     - Pairing by order shifted every later burst after one missing burst or false plateau.
     - serious
     - Pairing by timestamp and tolerance window, no-burst reports, unclaimed plateaus dropped and counted.
     - bench runs pairing, reset_dsp, reset_h
     - bench runs pairing, reset_dsp, reset_h pass (commit bc9c6af)
   * - R5
     - A ring access into a domain in reset hung the ring.
     - serious
     - Reset states synchronized into clk_ring, refusal at once with an error status, four-phase handshakes that return to idle.
     - bench runs reset_dsp, reset_h, reset_q, reset_ring
     - bench reset runs pass (commit bc9c6af)
   * - R6
     - Coarse and fine CORDIC results met at the exit.
     - serious
     - Separate exit stages, fine first at the entry.
     - bench run cordic_meet
     - bench run cordic_meet passes; the meeting is argued from the sweep, not observed at the ports
   * - R7
     - The throughput figure could not reach 8 for an unaligned payload.
     - minor
     - The figure is 8 times the payload symbols out over payload symbols sent.
     - bench run workload
     - bench workload gives 8.000 (commit bc9c6af)
   * - R8
     - A coarse word could take effect inside the previous payload.
     - minor
     - Minimum preamble and the effect-beat bound b_end + 1.
     - bench run cordic_meet (shortest preamble at L = 8)
     - holds at 16 hypotheses outside sign-off (case r8); at 4 the bound cannot act, see N1
   * - R9
     - The fine resolution was overstated.
     - minor
     - ±115 kHz at Np = 256 and ±229 kHz at Np = 128 after 8 micro-rotations.
     - model error budget
     - model error budget (runs/model_error_budget.rst)
   * - R10
     - Recursive datapath registers never left X.
     - minor
     - Recursive registers have a synchronous reset, and the NCO phase clears on a coarse load.
     - four-state reset simulation
     - scripts/reset_xcheck passes on the RTL
   * - R11
     - A misphased or missing strobe left clk_h and clk_q wrong.
     - minor
     - Strobe rules with a sticky error bit; ports idle until the first strobe.
     - bench run all_resets
     - bench run all_resets passes (commit bc9c6af)
   * - R12
     - A registered ready fell one edge after its logic entered reset.
     - minor
     - Ready and valid forced low by the reset leaf.
     - bench run reset_h
     - bench run reset_h passes (commit bc9c6af)
   * - R13
     - The pilot memory could not be rewritten between bursts on a busy port.
     - minor
     - Rewrite only a sequence that no descriptor names, with a spare slot.
     - bench run pilot_rewrite
     - bench run pilot_rewrite passes (commit bc9c6af)
   * - R14
     - Port budgets from the ideal edge failed hold at the equalizer inputs.
     - minor
     - Budgets count from the mean clock arrival (at_mean_arrival).
     - early sign-off run in CI
     - early sign-off run passes on the placed design; sign-off sdc and slack pass on the routed one
   * - R15
     - Early macro clocks are bounded by the skew limit, and their inputs need hold cells.
     - minor
     - The limit is stated and the hold cells are budgeted.
     - hold at the fast corner after the clock tree
     - hold at the fast corner +4.7 ps after the tree with the macro hold cells (runs/first_full_pass.rst)
   * - R16
     - 18 macros in one row left 2.86 um pin channels.
     - minor
     - Pilot memory and ONU table in the middle band, 8 channels of about 5 um.
     - global route congestion map of the trial netlist
     - no overflow at the trial global route; map in runs/trial_congestion.png
   * - R17
     - The unit estimates added up to 90k cells.
     - minor
     - Estimates corrected, outline from the first synthesis.
     - cell count of the first synthesis
     - 137,138 cells at 16, so the block is built at 4 (runs/sizing_hypotheses.rst)

Findings of the second reading
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - C1
     - With a valid-only input, pointers that follow ``i_eq_valid`` stop when a burst's tail arrives invalid, and its last symbols wait for the next burst.
     - serious
     - Buffer time equals clock time: a word is written every second cycle and an invalid beat is written as zeros.
     - bench run valid_gaps
     - bench run valid_gaps passes (commit bc9c6af)
   * - C2
     - All three datapath resets together cleared the divider and stopped clk_h and clk_q, so their registered reset trees never asserted and the MAC and FEC ports stayed active.
     - serious
     - The divider is cleared for one cycle and then runs. The clk_h and clk_q leaves stay asserted until the first strobe sets the phase.
     - bench run all_resets
     - bench run all_resets passes (commit bc9c6af)
   * - C3
     - One C1 and one C2 summed over both polarizations cancel when X and Y arrive with opposite carrier phases.
     - serious
     - C1 and C2 per polarization, L1 magnitudes added for the decision, and the two C2 conj(C1) products added for the fine vector.
     - bench run polarization, model case xy_opposite
     - bench run polarization passes, case xy_opposite exact (commit bc9c6af)
   * - C4
     - A reset of clk_h alone cleared the timestamp, which then stayed behind the MAC's and no burst paired again.
     - serious
     - The timestamp is the beat time of the clocks unit and only a full reset and the next strobe restart it.
     - bench run reset_h
     - bench run reset_h passes (commit bc9c6af)
   * - C5
     - A MAC that holds report ready low while sending descriptors either lost reports or stalled the estimator.
     - serious
     - A report entry is reserved for every accepted descriptor, and descriptor ready stays low when none is free.
     - bench run pairing
     - bench run pairing passes (commit bc9c6af)
   * - C6
     - Overlapping descriptor windows could pair a burst with the wrong ONU.
     - minor
     - Descriptors must come in start order with windows that do not overlap, and one that breaks this gets an error report.
     - bench run pairing
     - bench run pairing passes (commit bc9c6af)

Findings from deriving the specification
----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - N1
     - With the coarse effect beat at floor((s_w - HYPOTHESES - 8) / 8), a timing estimate HYPOTHESES/2 early and the previous payload ending on lane 0 of a beat, a preamble of 1.5 x HYPOTHESES + 14 symbols puts the effect beat one symbol inside the previous payload.
     - minor
     - The minimum preamble is 1.5 x HYPOTHESES + 15 symbols, and the loader also bounds the effect beat by b_end + 1.
     - bench run cordic_meet (shortest preamble)
     - specification changed; the case needs 16 hypotheses (r8 outside sign-off)
