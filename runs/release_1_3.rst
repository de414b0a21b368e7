Release 1.3: two faults of a short clk_dsp reset mended in a new layout
=======================================================================

A rst_dsp_n pulse of one or two clk_dsp cycles in mid-traffic showed two faults of release 1.2, both also in 1.1. The interface gives no minimum reset width and the synchronizer asserts at once, so such a pulse is legal. The mends are ``eco/rtl_1_3.patch`` and their bench cases ``eco/bench_1_3.patch``, applied after the patches of 1.2. The change is a new run of the flow at full size on the floorplan, grid, pins and constraints of 1.2.

Cause and mend
--------------

The estimator sees the clk_dsp reset through ``dsp_in_reset``, a clk_h register that samples the leaf at every clk_h edge. It flushes its CORDIC, sweeps the busy tags (status 3) and frees them from the first clk_h cycle in which that register is set, one clk_h cycle after the leaf asserts. Its word outputs ``coarse_done`` and ``fine_done`` are registers, so in that first cycle they can still hold a word made before the reset. The read side takes such a word at the clk_h edge that ends the cycle, gated only by its own leaf, and a pulse of one or two clk_dsp cycles has released that leaf by then. The coarse word of a burst that the estimator had just answered with status 3 then entered the coarse-word queue. Its tag went to the next burst, the stale entry's pilot search missed because the reset had cleared the capture, and its overrun fine vector made an aborted report for the tag that the next burst held. The next burst's own fine vector then found its tag disarmed and was ignored.

The estimator now cuts ``cw_valid`` and ``fw_valid`` while ``dsp_in_reset`` is set. A word handed over at a clk_h edge is then taken by the read side only if the leaf was low in the last clk_dsp cycle of the clk_h cycle before (the estimator's view) and in the last clk_dsp cycle before the edge (the read side's view). Since the leaf stays asserted for at least two clk_dsp cycles, it was then low through the whole clk_h cycle, and both sides count the word as after any earlier reset. A word that either side drops is one the reset has taken: if the read side's leaf is set at the edge, the estimator sees the reset in the next cycle and sweeps the burst's tag, which is still busy.

The same question was asked of the other hand-overs between the estimator and the clk_dsp units. Plateau events (``ev_valid``) and fine vectors (``fv_valid``) come from clk_dsp registers that change only at clk_h edges, are cleared by their unit's leaf and are cut by it combinationally. The estimator samples them at the same edge as the pilot search does, and drops them while ``dsp_in_reset`` is set. A leaf that is set in the clk_h cycle before the edge has already cleared the register, so the estimator's extra condition never drops an item that the sender counted as sent, and the sender's own gating covers the edge itself. These two need no change.

The assertion ``vector_follows_last_window`` in the cross-correlator expected a fine vector within five clk_dsp cycles of a burst's last correlation window unless a clk_h reset fell in those cycles. A clk_dsp reset in them rightly clears ``vector_pending`` and the order queue, so the assertion fired on a correct design. It now also excludes a clk_dsp reset in any of the five cycles. The other assertions that look back over several cycles were read for the same omission: ``fine_latency_check`` in the estimator already excludes both resets, and the rest look back one cycle under their domain's own reset.

Bench cases on the 1.2 RTL and on the mends
-------------------------------------------

The bench allows twelve runs, so the three cases sit in the reset_dsp run, after the pulse sweep of 1.0, and each also runs alone by its own ``+test=`` name. Each places its pulses on both clk_h phases with widths of one and two clk_dsp cycles, and its bursts on a 64-symbol grid so that every round meets the clk_h phase the same way:

- ``coarse_word_pulse``: burst A (Np 128, length 7) and burst B 700 symbols later, whose descriptor is taken before the reset; pulses 24 (one cycle), 25 (one), 23 (two) and 24 (two) beats after the beat of A's plateau end. A must get status 3 and leave no payload, and B must be done with its own word and hypothesis and its whole payload.
- ``last_window_pulse``: pulses 12, 13, 11 and 12 cycles after the read side's beat of a burst's last pilot, which puts them among the five cycles after its last correlation window. The burst must get status 3, and no assertion may fire.
- ``fine_word_pulse``: pulses 22, 23, 21 and 22 cycles after that beat, about when the burst's combined word leaves the CORDIC. The burst may be done or aborted, but ``dsp_status`` bit 1 (``combined_late``), read over the ring after each pulse, must be 0.

The simulator ran each case and the twelve runs on the 1.2 RTL with the new bench, and on the mended RTL, and Verilator with sign-off's options did the same (seed 1, ``HYPOTHESES`` = 4):

=====================  ========================================================================================================  =================
run                    first failing line on 1.2                                                                                 on 1.3
=====================  ========================================================================================================  =================
coarse_word_pulse      ``CHECK FAIL report_match: report 073c364800000342 (onu 66 status 3) matches no outstanding descriptor``  pass, 4,432 cycles
last_window_pulse      ``cfo_xcorr.sv:556: ... vector_follows_last_window: fine vector not sent within 5 cycles of the last window``  pass, 3,912 cycles
fine_word_pulse        ``CHECK FAIL combined_late: register 0008 reads 00000002 (completed 1), expected 00000000 under mask 00000002``  pass, 4,684 cycles
reset_dsp              ``CHECK FAIL report_match: report 07fa909000000342 (onu 66 status 3) ...`` (the first case)                pass, 20,430 cycles
other eleven runs      pass                                                                                                      pass
=====================  ========================================================================================================  =================

The reset_dsp run grows from 16,536 to 20,430 clk_dsp cycles, and the twelve runs one after the other took 18.3 s before and 19.0 s after in Verilator on a quiet machine. In a copy of the bench with the first case moved off its place, the other two also failed inside reset_dsp on 1.2. The simulator gave the same outcomes at seeds 2 to 8 and with ``HYPOTHESES`` = 20.

Sweeps on the 1.2 RTL found the coarse-word fault only at 24 beats with a one-cycle pulse (offsets 10 to 49 beats, both widths) and the combined-word fault only at 22 cycles with a one-cycle pulse (offsets 14 to 32). The other rounds guard the places next to them. The last-window case has no symptom at the ports: the burst gets status 3 on both releases, and only the assertion tells them apart. At 22 cycles and later, the burst of the combined-word case is reported done on both releases and its word written to the ONU table, though the reset takes its payload.

Layout
------

``make eco`` (8 threads) on these sources took about 9 minutes from synthesis through the ECO stage. Synthesis gave 108,679 cells against 107,052 for the sources of 1.2 in the same tool: the registers are the same 21,341, and the difference lies in the arithmetic, which synthesis mapped with fewer SLVT full adders and more LVT cells, meeting its estimate with 0 ps to spare where 1.2 missed it by 10 ps. The ECO stage found nothing to mend (126,292 cells, utilization 72.5%, 6.2% SLVT, no router violation), and its port pass found no port path below its margin. The clock report (one corner a session, extracted wires) gave setup +14.8 ps and hold +6.0 ps over every pair of clocks, insertion 380.3, 454.0 and 446.4 ps, and skew within 47.3 ps. Sign-off's slack and electrical checks alone on that layout read setup +20.0 ps and hold +7.1 ps. The route check, the proof of the ECO-stage netlist against the RTL of 1.3 (EQUIVALENT, 33 s), the views check (114 of 120 within 7.0 ps, the 6 reset comparisons listed), the clock pairs in both modes at SS, TT and FF, the scan shift, the reset run and the floorplan check passed on that build. The hand-off views were built from it and committed, with the same LEF and pin order as 1.2.

Whole run of commit f259dca, recorded
-------------------------------------

``make signoff`` in a clean clone of commit f259dca, placed beside the project's checkout, with ``build`` a link to an empty folder and nothing else running on the machine. The flow built the same ECO-stage DEF as the working build (sha256 ``2b710f6c...``). The flow and the views took about 6 minutes (20:58 to 21:04 UTC, 2026-12-25), ``signoff run signoff/golmud_cfo.toml -j 6 --record`` (sign-off 1.6d) 3,905 s, and the own checks (``make -k clock-report checks equivalence check-floorplan``) ended at 22:16. Excerpt of the run's lines, each check at its first line, with the notes on the proof, the DRC windows and the mutants:

::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      14 of 14 items passed, 7 s
    PASS  lock         3 of 3 items passed, 7 s
    PASS  size         2 of 2 items passed, 34 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 57 s
    PASS  structure    7 of 7 items passed, 74 s
    PASS  grid         7 of 7 items passed, 97 s
    PASS  design       14 of 14 items passed, 128 s
    PASS  lvs          7 of 7 items passed, 355 s
    PASS  equiv        6 of 6 items passed, 1058 s
    PASS  parasitics   3 of 3 items passed, 2128 s
    PASS  electrical   13 of 13 items passed, 2128 s
    PASS  slack        42 of 42 items passed, 2130 s
    PASS  corners      11 of 11 items passed, 2130 s
    PASS  crossings    9 of 9 items passed, 2172 s
    PASS  macros       11 of 11 items passed, 2301 s
    PASS  bench        17 of 17 items passed, 2447 s
    PASS  coverage     3 of 3 items passed, 2788 s
    PASS  power        4 of 4 items passed, 2886 s
    PASS  routing      6 of 6 items passed, 3300 s
    PASS  ir           2 of 2 items passed, 3311 s
    PASS  rtl          7 of 7 items passed, 3325 s
            note: not a full proof: 1316 of 66467 compare points rest on 20000 random cycles (u_autocorr.gen_detect[0].u_detect.plateau, u_autocorr.gen_detect[1].u_detect.pla ...
    PASS  gatesim      24 of 24 items passed, 3582 s
    PASS  exceptions   3 of 3 items passed, 3696 s
    PASS  constrained  19 of 19 items passed, 3696 s
    PASS  clocks       19 of 19 items passed, 3696 s
    PASS  sdc          22 of 22 items passed, 3697 s
    PASS  drc          3 of 3 items passed, 3707 s
            note: the deck ran on 96 of the die's 476 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 3905 s
            note: survivor 8 (all): cfo_xcorr.sv:340: bit 0 of '20'(words) + 20'(winner_delay)' stuck at 1 in 'step == 20'(words) + 20'(winner_delay)', in the logic of u_xcor ...
            note: survivor 94 (control): cfo_estimator.sv:282: '!dsp_in_reset' stuck at 1, in the logic of u_estimator.pair_go
            note: survivor 99 (control): cfo_xcorr.sv:115: u_xcorr.step[18] stuck at 0 in 'step <= step + 20'd1;', in the logic of u_xcorr.step (Yosys's $mux, pin A, bit 18 o ...
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS golmud_cfo: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures from the run's ``report.json``: worst setup +20.0 ps (functional mode, SS, ``u_derotator/g_lane[6].u_lane/im_sin[1][10]``), +122.4 ps at TT and +174.6 ps at FF; worst hold +7.1 ps at FF in both modes (a scan input in the autocorrelator), +13.5 ps at TT and +23.2 ps at SS; 108,661 synthesized cells (107,933 logic cells, 21,341 registers), 126,292 placed cells, 19,061.6 um2 of cell area; wire 775,097 um with 1,175,969 vias and no wire above M7; 0 router violations, opens and shorts; DRC 0 violations on 96 windows at the default draw; power 153.3 mW on the workload at TT (92.3 mW of it the memories at their stated power, 22.2 mW clock, 2.6 mW leakage); static IR drop 2.78% (19.5 mV) on VSS and 2.10% (14.7 mV) on VDD; bench 8 symbols per clk_dsp cycle, its twelve runs 20.7 s in all; coverage 100% of 1,626 lines and 615 branches; mutants 29 of 30 (96.7%) and 18 of 20 in control logic (90%), with the survivors of 1.2. The run wrote its 17 recorded figures as the ``golmud_cfo`` rows of ``runs/signoff.csv``, in place of those of release 1.2. Power is 4.8 mW above 1.2, most of it in the clock (22.2 mW against 17.5 mW).

The own checks on the same build passed: clock report at SS (mean insertion 380.3, 454.0 and 446.4 ps; skew 47.3, 37.9, 8.0 and 2.1 ps; 6,269 crossing pairs within 50.3 ps; least setup over every pair of clocks +14.8 ps) and at FF (least hold +6.0 ps, crossing pairs within 34.1 ps); scan shift through 32 chains of 666 to 667 flops (21,333 flops, 3 lockup latches); the four-state reset run; utilization 69.5% and SLVT 6.6% of the logic cells on the placed DEF (limit 35%); the proof of the ECO-stage netlist against the RTL of 1.3 (EQUIVALENT, 25 s); the floorplan check on the floorplan and the placed database.

Release 1.3 is signed off by this run. No release run of 1.3 has been made.

After the run, on its build, ``make bench-1.2`` (sign-off's bench check on the 1.2 RTL with the bench of 1.3, 662 s) gave ``BENCH OUTCOME PASS``: exactly reset_dsp fails on 1.2, at ``report_match: report 07fa909000000342 (onu 66 status 3) matches no outstanding descriptor`` (the coarse-word case), and the other eleven runs pass.

CI
--

``.ci/run`` on a clean clone of commit aae0ca0, with an empty home and nothing else on the machine, passed in 1,818 s (22:28 to 22:59 UTC). The function group of 1.3 (lock, design, bench 17 of 17, coverage, mutants) took 1,446 s, beside the flow at full size, the route check (``ROUTE CHECK PASS``), the proof of the ECO-stage netlist (EQUIVALENT), the early run and the floorplan check. The grade's bench then passed lock and design and left its pending ``cordic_meet`` run open, as before. The ``ci_time`` row of ``signoff/pending`` gives this figure.
