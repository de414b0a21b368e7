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

Review of the pilot search
--------------------------

The pilot search (rows F1 below) changes the architecture, so the requirements and the changed specification were read by a reviewer who had no part in the change, working cases of timing spread, idle stretches, back-to-back bursts, each Np and L, the loop count and the size. The specification was then revised, and the rows give the revised text.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - A lag span of -6 to +9 misses s_w errors of 7 early, which the model shows at 6 dB with T = 5.
     - serious
     - Span of -8 to +11 (20 lags), which holds the old 16-hypothesis bank's span and the late plateau ends seen at 6 dB.
     - model error budget; bench case search_edges at both edges and one past them
     - model and cases follow the revised span; RTL not written yet
   * - S2
     - Thresholds T = 1, 2 and 7 give plateau estimates outside any span of practical size.
     - serious
     - Acquisition is specified for T = 3 to 6; the register still accepts 1 to 7.
     - model error budget at T = 3 to 6
     - specification changed
   * - S3
     - A queue of 3 captures, matched only at its head, is emptied of the real burst's capture by one false plateau event, and every later burst then misses.
     - serious
     - 4 captures, each entry matched anywhere in the queue by s_w, the match and older captures dropped.
     - bench case search_edges; model capture queue
     - specification changed; RTL not written yet
   * - S4
     - ``ev_valid`` stays high for a whole clk_h cycle, so a clk_dsp capture would take each event twice.
     - minor
     - The event is taken once, in the clk_dsp cycle that ends with a clk_h edge.
     - RTL assertion on the capture
     - specification changed; RTL not written yet
   * - S5
     - After an idle stretch of 2^22 symbols the beat counter wraps, and a stale capture can match a new s_w at the queue's head.
     - minor
     - Matching anywhere drops stale captures with the match, and a missed entry is reported.
     - bench run after the idle stretch (not written yet)
     - specification changed
   * - S6
     - A search without a capture fell back silently to s_w, so its misaligned payload left with a good report.
     - minor
     - The missed entry's fine vector goes to the estimator with the overrun flag (report status 3, ONU table unchanged), and ``dsp_status`` bit 3 is set.
     - bench check of every report's status
     - specification and interface changed; RTL not written yet
   * - S7
     - The delay chain from plateau end to effect beat was counted without the search.
     - minor
     - Recounted as 60 + 80 + 7 = 147 beats, within the lower bound of 160 beats (D = 1,280 symbols).
     - RTL assertion that s_r is there before the effect beat
     - specification changed
   * - S8
     - The search had no stated size. Evaluating 16 lags at once was estimated at 10,000 to 12,000 cells, against the ceiling of about 110,000 synthesized cells that sign-off fits and the frozen outline.
     - serious
     - Evaluate one lag per cycle (about 3,500 cells by estimate), to be confirmed by synthesis.
     - trial synthesis of the search RTL
     - open: no synthesis yet
   * - S9
     - The interface tables lacked the shared pilot memory and the write-back of s_r into the coarse-word queue.
     - minor
     - Shared-resources rows added: pilot memory order cross-correlator, ring, search; the write-back never meets a load of the same entry, since the head waits for its flag.
     - bench runs ring and workload
     - interface changed
   * - S10 to S14
     - The ring's bound with the search last in line (72.5 of 80 ns), the loop count (unchanged at 23 cycles), a phase step of 22.5 degrees a symbol at L = 8, back-to-back bursts at each Np, L and preamble, and each reset alone were worked through.
     - none
     - None needed.
     - existing bench runs ring, resets and workload
     - no change

Findings of the closure work
----------------------------

Rows F1 to F8 come from reading what landed after the first full pass (README, run records, pending list, specification, bench, constraints and flow).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - F1
     - At ``HYPOTHESES`` = 4 the bank covers s_w errors of -1 to +2 symbols while s_w spreads from about -5 to +7, so the model finds the pilot position on 0.505 of bursts at 10 dB and 0.711 at 20 dB (Np = 256).
     - serious
     - A pilot search on the input's sign bits ahead of the bank (rows S1 to S14), which places the pilots to the symbol, so 4 hypotheses suffice.
     - model error budget; bench workload (unselected, payloads checked against the symbols sent) and the search_edges case in the cordic_meet run; RTL assertion ``search_before_effect_beat``
     - fixed: the model's error budget run at f1a7772 gives, at 4 hypotheses with the search, 0.990 at 10 dB and 1.000 at 16 and 20 dB (Np = 256) and no point from 6 to 20 dB at any Np worse than the bank of 16 (runs/model_error_budget.rst); the RTL's search gives the model's s_r on all 94 searches of the cases, and all 12 bench runs pass with it; 5,183 cells, 107,731 in all
   * - F2
     - The bench drew each burst again until its pilots lay inside the bank, so the workload never met a miss.
     - serious
     - Bursts are drawn once, every payload is compared with the symbols sent, and a miss fails the run; a directed run puts the pilots at each edge of the span.
     - bench runs workload and cordic_meet (search_edges case); mutants and coverage rerun on the changed bench
     - fixed: bursts are drawn once, the bench predicts s_r from the specification and a miss fails the run; every forwarded payload of a case must correlate above 0.7 with the symbols sent (0.9936 to 0.9954 measured in the workload), and the two bursts placed out of the search's reach must stay below it (0.156 and 0.079); the throughput figure (8.000) comes from the unselected workload
   * - F3
     - 32 chains of 123 to 781 flops, one clock domain each, so the shift time is set by a chain 31% above the mean.
     - minor
     - Domains laid end to end in one order, chains balanced to within one flop, a ``DLLx1`` lockup latch where a chain passes from one clock tree to the next.
     - scan shift simulation through every chain; shift-mode hold at every corner
     - fixed: with the pilot search, 32 chains of 663 or 664 flops and 3 lockup latches; the scan shift check passes through every chain and sign-off's ``slack`` passes shift-mode hold at SS, TT and FF (whole run at bb70fc1, runs/signoff_search.rst)
   * - F4
     - The flow had no ECO stage, which the deliverable names.
     - minor
     - A scripted ECO stage on the routed database: setup and hold repair with incremental routing, then the routing stage's checks, extraction and timing. It runs in every build, CI's included, and passes an unchanged database on when nothing needs mending.
     - CI (``make ci`` builds through the ECO stage)
     - fixed: the stage runs in every build and CI's; on the layouts with the pilot search it found nothing to mend and passed the database on unchanged, and a trial with margins of 25 and 10 ps added 2,443 buffers and met them (runs/scan_balanced.rst); a weakness seen at first, unchanged copies that kept the input's date so that make redid this 10-second stage on every call, is mended at commit 0fd07e4 (the copies get the current date), and a second ``make eco`` on a built clone of c48f408 did nothing
   * - F5
     - The outline was derived from the netlist, though RTL freeze fixes it.
     - minor
     - The floorplan takes 332.10 x 132.84 um as given, and the floorplan check holds the die to the specification's area and aspect and reports the utilization.
     - ``make check-floorplan`` and ``make check-floorplan-bad``
     - fixed: the check passes on the fixed outline (44,116 um2, 2.500:1) with the pilot search in the design, and ``make check-floorplan-bad`` at commit 6f9e894 shows it failing on a die over the area (45,562.5 um2) and on one at 2.40:1; the design grew from 68.9% to about 71% routed utilization and still routes with no router violation
   * - F6
     - The changed design had not been closed and no whole sign-off run was recorded.
     - serious
     - Rebuild with F1, F3 and F4 and close, then a recorded whole run from a clean checkout.
     - ``make signoff`` with the record
     - fixed: the whole run of 041d52c (``make signoff`` in a clean clone, with the record) gives SIGNOFF PASS with 28 checks passed and every margin kept: setup +16.6 ps, hold +7.0 ps, no router violation, SLVT 7.8%, clock insertion 379.4, 449.0 and 444.0 ps, skew at most 40.5 ps and 49.3 ps at crossing flops, and the own checks pass (runs/signoff_closure.rst, runs/signoff.csv). The run of bb70fc1 before it had failed on a port buffer that global placement removed and on a stale pending row (runs/signoff_search.rst), mended at 6f9e894 and e89bf1a
   * - F7
     - The README showed the placed trial netlist with no legend, and its table mixed three runs.
     - minor
     - The routed layout of the signed-off database with a colour legend, and the table from the recorded whole run.
     - README
     - fixed: the README shows the routed layout that the run of 041d52c signed off (the same DEF as 6f9e894's), with its colours named, and its table comes from that run, naming it
   * - F8
     - The specification kept the planned unit sizes, which the units exceed 1.3 to 3 times.
     - minor
     - Measured sizes per unit, with the cause of each large difference.
     - ``make unit-sizes``
     - fixed: the specification's units table gives the measured cells of each unit at 4 hypotheses beside the plan, with the causes of the large differences
   * - F9
     - A search that waits behind a whole cross-correlator sequence and a ring access ends about 98 clk_dsp cycles after its entry is written, not 80 as first specified, so the margin in the lower bound of D rests on the coarse word's measured latency (18 to 20 cycles).
     - minor
     - The specification states the measured figures and the margin (35 beats at D = 1,280 symbols). Forming two lags a cycle would give about 87 cycles for about 550 cells, which the cell limit does not leave.
     - RTL assertion ``search_before_effect_beat`` in every bench run; a run with the reads held off 65 cycles fired it with a margin of -4 beats
     - open: accepted as specified; a descriptor offered late within its tolerance eats into the margin, and no bench run offers one at the latest moment. A pairing held behind a no-burst report while error descriptors take the report port on every clk_h cycle delays the coarse word by about 90 clk_h cycles, and with three false plateaus and D at 1,280 symbols the assertion fired in a hand run of the pairing case (row F11)
   * - F10
     - A plateau event within 14 beats of a strobe that restarts the beat time gives a capture from a history that does not hold its symbols, and a match on a capture that is still filling is only asserted against.
     - minor
     - None in the RTL. The strobe comes once after reset, ahead of any burst.
     - RTL assertion ``capture_complete_at_match``
     - open: listed weakness, no bench run strobes during traffic
   * - F11
     - Four of the mutants survive the bench: two in ``cfo_search`` (the queue position of a match behind the head, and a search that finds no capture), because no case queues several captures or pushes a capture out so that a search misses; ``!dsp_in_reset`` in the estimator's pairing held at 1; bit 18 of the cross-correlator's 20-bit step count held at 0, which no run counts up to.
     - minor
     - The pairing run ends with three bursts behind one, two and three false plateau events that have no descriptor, so each burst's capture is found one, two and three places behind the oldest capture, and every one must report status 0 while ``dropped_plateaus`` rises by six. It then holds a burst's plateau event behind a descriptor that cannot retire while error reports take the report port on every clk_h cycle, and four false plateaus push the burst's capture out of the queue. That search must miss: the report has status 3 and the ONU table entry as its previous word, the entry stays, ``search_missed`` is set and cleared only by a write of 1, and the payload still leaves. The reset_dsp run ends with one-cycle clk_dsp reset pulses at 12 offsets from the end of such a hold, and each descriptor must get exactly one report, no burst or aborted, with both outcomes seen.
     - bench run pairing (checks ``capture_behind_head``, ``search_missed``, ``onu_word_kept``) and reset_dsp (check ``reset_pulse_report``); mutants check
     - fixed as far as a test can reach: the function group (lock, design, bench, coverage and mutants) on the bench and RTL of commit b5f8095 passes with 30 of 30 mutants and 19 of 20 control mutants caught. The missed search is caught by the pairing run and the pairing in a clk_dsp reset by the reset_dsp run, which fails at the pulse 3 cycles after the hold ends, where the held event pairs during the reset and its descriptor never gets a report. The same two changes in copies of the RTL fail the same runs in the simulator, and with ``+missed_plateaus=3`` the capture is kept and the pairing run fails at ``search_missed`` and ``onu_word_kept``. The step count's mutant survives and is equivalent. It changes only the value that the count holds while the cross-correlator is idle, and that value is never negative (0 after a reset, the last step plus one after a burst), so its bit 18 is already 0. Every use of the count is gated by a burst in progress. The mutants check's proof did not finish within its minute. Weakness found: a no-burst report held off the report port also holds the pairing behind it, for as long as error descriptors keep coming, and the coarse word of the held burst then comes about 90 clk_h cycles late. With three false plateaus, so that the capture is found and searched in full, and D left at 1,280 symbols, the assertion ``search_before_effect_beat`` fired in a hand run. The missed-search case therefore sets D to 4,096 symbols. This adds to the late descriptor of F9.

Findings after release 1.0
--------------------------

Rows E1 to E7 come from reading release 1.0 as a block owner reads a released block. They are closed by release 1.1, a functional ECO on the 1.0 layout (``eco/``, ``flow/eco_functional.tcl``, ``signoff/golmud_cfo_eco.toml``), or stay open as stated.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - E1
     - A burst's plateau event waits behind a descriptor that is retired with a no-burst report while error descriptors arrive on every clk_h cycle. The error reports take the report queue's single push each cycle, the no-burst report waits in its holder, the retirement and pairing behind it wait too, and the coarse word comes too late for the buffer delay.
     - serious
     - The descriptor ready is also low from the second cycle after a descriptor is taken for retirement up to and including the cycle after its no-burst report enters the report queue (``eco/rtl.patch``, one register's next-state logic). At most one error report can then enter ahead of a waiting no-burst report. The interface's rule that a MAC must not send error descriptors back to back for long is replaced by that bound, and the order of reports on the MAC link is stated exactly.
     - bench case held_pairing (in the pairing run) with the check ``retire_ready``; the missed-search case at the reset value of ``delay``; review rows V1 to V9
     - fixed: on the 1.0 RTL the 1.1 bench fails the pairing run at ``retire_ready`` (the ready never drops after a retirement); run on with ``+keep_going``, the held burst's coarse word enters the queue 252 clk_dsp cycles after its plateau event against 18, ``search_before_effect_beat`` fires 41 times, the burst is reported aborted and its payload never leaves. The reset_dsp run fails there too, since its reset pulses, placed by the 1.1 pairing, all land before the held pairing. On the ECO's RTL all 12 runs pass, the missed-search case at the reset value of ``delay`` (its miss now comes from false plateaus in the burst's gap, with its search behind a whole Np = 512 pilot read and a ring read, rather than from the held pairing). Runs: the simulator on a bench build of commit 6046559, and the function group of CI on a clean clone of it (12 runs pass, coverage passes). Weakness found: the missed-search case rests on a hand-tuned distance (1,070 symbols) from an Np = 512 burst, and its capture leaves the queue only 9 clk_dsp cycles before the lookup, so a later timing change could turn the miss into a found capture; the checks would then fail, not pass. On 1.1 the 1.0 arrangement of that case gave a found capture and status 0, which the bench had predicted as a miss: a bench fault, not a design fault
   * - E2
     - No bench run offers a descriptor at the latest moment, with ``delay`` at its lower bound and the search at its longest.
     - moderate
     - Bench case late_descriptor (in the pairing run): eight pairs of bursts at D = 1,280 symbols, each test burst's search behind the previous burst's whole 64-beat pilot read and a ring read of the pilot memory, its descriptor offered from 4 clk_h cycles before its start to 8 after (tolerance 4).
     - bench case late_descriptor
     - measured: the case passes on the 1.0 and the 1.1 RTL. Offers up to 5 clk_h cycles after start pair with the coarse word 18 clk_dsp cycles after the event, as an early one does; offers at 6 and 8 find the event dropped and are retired with a no-burst report. A late descriptor therefore never delays the coarse word, and the specification's sentence saying so is replaced. The search took 97 clk_dsp cycles, and a probe on the assertion's signals, outside the bench, measured 35 to 36 beats to spare on the 1.0 RTL; the specification states it
   * - E3
     - The specification gave the scan figures of an earlier run (595 or 596 of 19,062 flops) and earlier cell counts as current.
     - minor
     - The specification gives the figures of the layout that ships, naming its run: 32 chains of 663 or 664 of 21,220 scan flops, 107,197 synthesized cells (107,179 in sign-off's count) and 121,870 cells after the ECO stage.
     - specification, sections Scan and Units and pipeline
     - fixed
   * - E4
     - CI took 36 minutes against the aim of 30, and an ECO build would add to it.
     - minor
     - CI proves what each landing can change: the ECO's function group (bench, coverage and mutants on the patched RTL) beside the 1.0 flow through the ECO stage, the functional ECO, the route check and the proof of the ECO netlist against the patched RTL, the early run and the floorplan check. The 1.0 bench and mutants, which no landing changes, are left out.
     - ``make ci``
     - fixed: ``bash .ci/run`` on a clean clone of commit 6046559 passed in 31 minutes (1,875 s), with other builds sharing the machine; the function group ran beside the layout and took 1,869 s of it; on a clean clone of commit ed07e1a, with the bench of c10b6b0, it passed in 1,555 s (26 minutes)
   * - E5
     - Sign-off compared none of the hand-off views beyond the GDS with the layout.
     - moderate
     - The LEF, the six Liberty models, the six hand-off SDC files and the pin order of 1.1 are committed in ``views/`` (20 MB, the Liberty models 3.2 to 3.4 MB each), each with a header that names its generator, and the ECO's configuration has a ``[[rebuilt]]`` entry for each. The netlists, SPEF and GDS are not committed, since the project commits none.
     - sign-off ``rebuilt`` (14 items)
     - fixed: ``rebuilt`` passes on the ECO layout (``--only lock,frozen,goals,rebuilt`` at commit 0cf1f12), and a second build of a Liberty model was byte for byte the same
   * - E6
     - The drc check of both 1.0 runs drew 96 of the die's 476 windows of 10 um.
     - moderate
     - ``signoff run --only drc --seed N`` on the ECO's GDS with several seeds, each with its own output folder.
     - runs/eco_drc_seeds.rst
     - done, with a gap listed: ten draws (seeds 1 to 10) on the ECO's GDS, each with 0 violations and no marker outside the rules that stock blocks break, cover 312 of the 476 windows by ``scripts/drc_windows.py`` (runs/eco_drc_seeds.rst). No draw reached the 136 windows over the band of 16 SRAMs (rows 10 to 13) or the few over the other two: the check appears to draw only windows without a macro, and seeds 9 and 10 added 4 and 2 windows. Of the 340 windows in rows 0 to 9, 312 (92%) were checked. Open: the 164 windows that no draw reached were not checked
   * - E7
     - A review draw of the mutants check (seed 11) on the 1.0 build caught 24 of 30 (80%, below the bar of 85%) and 14 of 20 in control logic (70%, at the bar). The 12 survivors point at behaviours that the bench does not look at: a clk_dsp reset while a fine word is held, overrun tags, the search's phase step, the report queue near full, the normalizer's sign, the divided clock's phase against clk_dsp, resets of clk_h and clk_q alone, a ring access that ends in an error, tags in flight.
     - serious
     - A check for each, from the specification, in the bench of 1.1, or an argument that the mutant is equivalent.
     - mutants check at the default draw and at seeds 11 and two more
     - fixed at the bars at four draws on the bench of commit c10b6b0, with survivors listed (at 267a8f1 seed 12 missed the control bar, below). The bench of 1.1 (``eco/bench.patch``) adds, inside its 12 runs and from the interface and the specification, a phase checker that samples the MAC and FEC outputs a quarter period after each clk_dsp edge and fails on any change across a falling edge (every run); a misphased strobe while clk_h alone and while clk_q alone is in reset, which must set ``strobe_error`` and leave traffic in the old phase (reset_h, reset_q); ring reads cut by a clk_h and by a clk_dsp reset, whose fetch must show the result error (reset_h); a burst refused while another is correlated, which keeps that burst's ONU and report, and plateaus refused on every tag of a full table, their aborted reports in pairing order (largest_delay); an event lost at the full event queue, which no drop may count (pairing); a clk_dsp reset while a combined word is held, in three rounds, after which an orphan burst must leave with its coarse word alone, every payload word's symbol decisions checked (reset_dsp); and four pilot memory writes across a one-cycle ring node reset, each with a read of another word behind it (reset_ring). The writes' timing was chosen from a hand run that watched the memory handshake inside the block; the bench itself reads only ports. On the 1.1 RTL all 12 runs pass; on the 1.0 RTL only the pairing and reset_dsp runs fail, as before (``make eco-bench-1.0`` at commit d5760c5). In a simulator build of the 1.1 RTL with faults injected by hand, the new checks failed on the held combined word, the ring target's address and 13 of 16 instances of the overrun tag constant. The mutants check on 1.1 at the review draw (seed 11, ``--only mutants``, commit d5760c5) caught 27 of 30 (90%) and 19 of 20 in control logic (95%), with the clk_dsp reset of ``fine_held``, the overrun tag, the clock gate, ``hq_reset``, ``result_error``, ``burst_lag``, ``burst_onu``, ``memory_addr`` and the event queue's ``pop`` now caught. At the default draw the whole run of 1.1 (runs/signoff_eco.rst) caught 30 of 30 and 18 of 20 in control logic (90%), the survivors being ``pair_go`` below and the step count of row F11. At two more draws on the sources of commit 267a8f1 (``--only mutants --seed 12`` and ``--seed 13``, each with its own output folder, runs/eco_bench.rst), seed 13 passed with 27 of 30 (90%) and 16 of 20 (80%), and seed 12 failed the control bar: 26 of 30 (86.7%) but 13 of 20 in control logic (65%, bar 70%). That draw stays recorded as a miss. Its survivors led to five more checks in the bench of commit c10b6b0, from the interface: the descriptor ready must be high in every cycle in which none of the interface's reasons for a low ready applies (every run); error and no-burst reports keep their stated order (every run); a queue-fill case offers 14 descriptors back to back and then fills the report queue with the report link held, so pushes meet pops at every fill level (pairing); a register write cut by a clk_dsp reset leaves the register at its reset value, and reads cut by such a reset end with a result (reset_dsp). Each failed on a fault injected by hand into a copy of the 1.1 RTL, and on the 1.0 RTL they fail nothing beyond the pairing and reset_dsp runs, as before. The interface now states the two behaviours that the checks rest on. With that bench the mutants check passes at all four draws, each with its own output folder: default 30 of 30 and 18 of 20, seed 11 27 of 30 and 19 of 20, seed 12 27 of 30 and 17 of 20, seed 13 27 of 30 and 18 of 20 (runs/eco_bench.rst). Seed 12's remaining control survivors are argued not visible at the ports, not proved: the ring target's ``start`` outside idle (repeats the same write while the request is up), the gearbox's ``next_onu`` taken one cycle late (a payload starts at least 32 beats after its decision), and ``credit == 16`` (implied by the term for 15 while the credit stays at most 16). Weaknesses: ``desc_ready_high`` has generous allowances near reports, the reads-into-reset sweep reaches the not-ready case in three of eight steps by timing alone, and the data survivors have no check (three at seed 12, three at seed 13, and two at seed 11 listed below). Survivors of seed 11: (1) the report queue's ``push`` stuck at 1 in ``write_if_hold`` writes, while the MAC pops nothing, the first empty slot, and slot 0 while the queue is empty, so ``o_mac_rpt_data`` changes while ``o_mac_rpt_valid`` is low, which the interface leaves open, and no valid report changes: equivalent at the specified ports, argued, not proved. (2) ``!reset_h_xcorr`` stuck at 1 in ``vector_pending``: the clk_h reset leaf lasts at least two clk_dsp cycles, so a pending bit set in the first is cleared in the second, and ``fv_valid`` is gated by the same leaf, so no fine vector leaves: equivalent, argued, not proved. (3) ``!dsp_in_reset`` stuck at 1 in the estimator's ``pair_go`` (default draw): it lets an event still at the head of the queue in the first cycle of a clk_dsp reset pair, and the reset's sweep then reports that burst aborted, as a reset one cycle later would; the interface places a reset's arrival only within a window of cycles, so no port check tells the two apart: argued equivalent at the ports, not proved. (4) open: the pilot search's phase step (``tap_steps``, one inverted quadrant bit in one lane) changes a few steps of a 31-step metric, and the bench's pilots win at the right lag by more than that; a check needs pilots whose right lag wins by one step in every lane, and a search for such pilots was started and not finished. (5) open: the normalizer's ``fits`` test for one shift with the sign bit inverted makes it take the next shift for some positive real parts, which drops one bit of the CORDIC's input; the bench's report tolerance does not see that, and its effect on the word was not measured

Review of the 1.1 change
~~~~~~~~~~~~~~~~~~~~~~~~

The change touches the estimator's protocol with the MAC, so before its RTL was written the requirements, the interface specification and the changed specification were read by a reviewer who had no part in it. The reviewer worked, cycle by cycle, a run of error descriptors with a paired and a retired descriptor waiting (and three retirements in a row), a retirement and a fine report in the same cycle and in the cycle of the ready drop ahead of a fine exit, the report accounting at 16 with the MAC holding its ready low, a clk_h reset alone in the middle of such a run, and an access in the first cycle after it. No report was lost, no count went above 16 and the link did not deadlock in any of them. The findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 47

   * - row
     - finding
     - severity
     - outcome
   * - V1
     - The interface's claim that error descriptors cost a waiting report, or a pairing, at most one cycle is false: with a fine exit three cycles after the take, the no-burst report moves from R + 2 to R + 4, and a chain of k retirements costs the pairing k cycles.
     - moderate
     - fixed in the documents: the interface now says that at most one error report enters ahead of a waiting no-burst report and that each retirement ahead of a pairing holds it for at most four cycles plus the fine exit's reports (three without error descriptors); the specification gives 4k - 3 cycles for a chain of k. The reviewer's design option, a ready drop from the first cycle after the take, needs the take decision (the pairing's 16-bit compares) at the ready flop and was not taken.
   * - V2
     - The interface's "two or three cycles" for a no-burst report leaves out the cycles that the fine exit takes.
     - moderate
     - fixed: the interface lists the cycle in which each kind of report is ready and the order in which reports ready in one cycle enter; the specification gives the bound with the fine exit's reports.
   * - V3
     - The buffer-delay budget has no term for retirements that stand between an event and its pairing. Up to seven can, with legal descriptors of tolerance 0 on successive timestamps, which costs 42 clk_dsp cycles against 35 beats of margin.
     - moderate
     - open and listed: the interface asks for windows at least 4 clk_h cycles apart, which keeps the retirements ahead of a pairing to three (18 clk_dsp cycles), and says what closer windows risk; the block does not enforce it. The chain is the same in 1.0 without error descriptors (three cycles a retirement).
   * - V4
     - The interface does not say by when a descriptor must be transferred, and the first text of 1.1 held the ready low through a whole clk_dsp reset sweep, so a descriptor offered a few cycles before its burst could lose it.
     - moderate
     - fixed: the sweep was left out of the ready rule (its aborted reports take only free cycles of the report queue, which the interface states), and the interface says that a descriptor must be in the descriptor queue when its burst's plateau event reaches the estimator. The specification's sentence that a late descriptor delays the coarse word was wrong and is replaced (row E2).
   * - V5
     - A verifier could not check the new rule to the cycle: the take, the entry into the report queue and the end of the ready drop were stated in internal events or left open.
     - moderate
     - partly fixed: the end of the drop (inclusive), the cycle in which each report is ready, the report latency to the port and the next take are stated. The take itself stays an internal event. The bench's ``retire_ready`` check holds what follows either way: a low stretch of at most three cycles after each retirement, and the report's place among the error reports around it.
   * - V6
     - The interface dropped the ready ahead of "completed estimates", the specification ahead of every fine exit, aborted ones too.
     - minor
     - fixed: both say ahead of each report of the fine exit, done or aborted.
   * - V7
     - The shared-resources table did not list the meeting of reports at the report queue's entry, and named only the pairing pop of the descriptor queue.
     - minor
     - fixed: a row for the report queue's entry and the take (pair or retire) in the descriptor queue's row.
   * - V8
     - Read literally, the reservation wording allowed 17 reports, leaving out an error descriptor in the check register.
     - minor
     - fixed: an entry is reserved at the transfer of every descriptor, error descriptors included, and freed when its report is transferred.
   * - V9
     - A clk_h reset did not say whether the last accepted window, which the order check compares with, is kept.
     - minor
     - fixed: the interface lists it among what a clk_h reset clears, as the RTL does.

Findings after release 1.1
--------------------------

Rows G1 to G7 come from reading release 1.1 against the 12.5 GBd grade (clk_dsp at 1.5625 GHz in the footprint of 1.1). The grade is built by ``make GRADE=fast`` from the sources of 1.1, with its own design description, constraints, layout settings, build folder and configuration (``signoff/golmud_cfo_fast.toml``). Rows E6, E7 (the survivors without a check), V3 and F9 to F11 stay as they stand in 1.1, since the bench is locked for the grade.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - G1
     - The README held two full tables, the history of four sign-off runs and long paragraphs, where a short page that opens with the design, one small picture and one table of targets against results is asked for.
     - minor
     - The README is cut to about one page: the block, the picture, one table of targets with a column for 1.1 and one for the grade, what is open, how to build and test. The history and the full tables of 1.0 and 1.1 move to the release notes.
     - README and release notes as committed
     - fixed (21 KB to 8 KB)
   * - G2
     - The worst path of 1.1 (+16.4 ps) is the broadcast of ``i_eq_valid`` from one south-edge pin to the 256 input-register bits along the 332 um edge, expected to be about 5 ps short at the grade's input budget of 255 ps.
     - moderate
     - First measured before any change: the grade's first run, with 1.1's layout settings at the new clocks, closes that class at +16.2 ps in sign-off's slack check (``i_eq_valid`` to ``u_input/in_beat[141]``, SS), with the flow's own buffering. The shortfall did not appear, so no designed broadcast tree was built.
     - grade runs 1 and 2, sign-off ``slack`` (runs/fast_first_run.rst)
     - open: met in both runs but with +7.1 ps on run 2 (+16.2 ps on run 1) and no change of its own, so the margin follows the placement; a designed broadcast (buffer tree along the edge, layer and placement) is still to be built
   * - G3
     - Every part of the power that the analysis counts scales with the clock, so the grade's static drop would reach about 2.95% a rail on 1.1's grid, leaving the chip's grid almost nothing of the shared 3%.
     - serious
     - The grade's M8 and M9 mesh is set to twice 1.1's density (``PDN_MESH_PITCH`` 10.8 um against 21.6 um, same strap width and vias), leaving the M5 to M7 straps over the memory row as they are. The aim is at most 2.5% a rail; the locked bar stays 3%.
     - sign-off ``power`` and ``ir`` on grade runs 1 and 2 (runs/fast_first_run.rst)
     - fixed at run 2: VSS 1.92% (13.4 mV) and VDD 1.42% on the grade's grid, against 2.94% and 2.23% on 1.1's grid in run 1
   * - G4
     - The grade's levers live in files that build 1.0 and 1.1, and the design description's bench period of 0.677966 ns would fail the grade's power check.
     - moderate
     - The grade has its own settings file (``flow/grade_fast.mk``), a copy of the 1.1 sources with its own design description (bench clk_dsp at 0.640 ns, written by ``scripts/eco_sources.py --clock``), its own constraints for each mode, its own build folder (``build/fast``) and a layout setting (``PDN_MESH_PITCH``) whose default is 1.0's value. ``-skip_vt_swap`` is kept, since the grade closed without it.
     - 1.0's floorplan rebuilt bit-identical after the shared grid script changed (same SHA-256 of ``floorplan.odb`` and ``floorplan.def``); the make stamps of 1.0 and 1.1 past the floorplan did not change
     - fixed; ``make signoff``, ``make release``, ``make eco-signoff`` and ``make eco-release`` not rerun yet on this commit
   * - G5
     - Every ``set_max_delay`` of 1.1 (resets and ring crossings) is 677.966 ps, 1.06 periods at 640 ps.
     - minor
     - The grade's constraints bound them at 640 ps, and its limits hold the longest at 0.640 ns.
     - sign-off early run on the grade's placed design (``max_delays_ns`` 0.64), ``slack`` of run 1
     - fixed; the chip's reset figures for the grade are in the integration notes
   * - G6
     - The area and aspect goals alone allowed a smaller die (320.0 x 128.0 um), which would move every south pin.
     - minor
     - The grade's limits hold the die at 332.10 x 132.84 um, and its ``[frozen]`` table keeps ports, pins, pin order and outline of the 1.0 layout, which 1.1 kept.
     - sign-off ``goals`` and ``frozen`` in the grade's whole run
     - fixed in the configuration; the whole run has not been made
   * - G7
     - A hypothesis metric register of the cross-correlator at +11.0 ps in 1.1's clock-pair report comes to about -26 ps at 640 ps, inside the loop from the last pilot symbol to the NCO load, which has one cycle to spare (23 of 24).
     - moderate
     - First measured: at the tree stage of run 1, before timing repair, 33 setup endpoints fail (21 in the cross-correlator, worst -8.0 ps; 10 buffer address registers fed from ``u_clocks/beat_time``, worst -15.2 ps; 2 NCO accumulator bits, worst -15.3 ps) and none of the equalizer broadcast, memory read bus, gearbox fan-in, crossings or MAC and FEC ports. The flow's repair closes all of them, and sign-off's slack gives the hypothesis metric ``u_xcorr/g_hypothesis[2].u_hypothesis/metric[19]`` +22.5 ps. No register is added, so the loop keeps its spare cycle.
     - ``make GRADE=fast endpoint-classes`` on run 1's tree stage; sign-off ``slack`` of run 1
     - closed by repair at run 1
