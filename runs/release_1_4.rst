Release 1.4: a coarse word behind a decided burst waits for its bound
======================================================================

In release 1.3, as in 1.2, a coarse word whose effect beat came a few beats after the decision of the burst ahead of it loaded without that burst's b_end bound. The decided burst's payload then left derotated with the wrong phase. The mend is ``eco/rtl_1_4.patch`` and its bench cases ``eco/bench_1_4.patch``, applied after the patches of 1.3. The change is a new run of the flow at full size on the floorplan, grid, pins and constraints of 1.3.

Cause and mend
--------------

The loader registers a coarse load (``coarse_due``) three beats ahead of the word's effect beat and took the bound only through ``bound_valid``. That register is set in the cycle after ``decision_new``, which follows the cross-correlator's ``dec_valid`` by one cycle, and the cross-correlator works three beats behind the read side. A burst is decided a few beats after its n_d beat, and its decision reaches the loader some beats later still, while a word with effect beat e is registered at read beat e - 3. A word whose effect beat fell in that gap was registered before the bound existed and loaded unbounded. The NCO restarted on it, the cross-correlator refused it as overrun, and the decided burst's combined word then loaded onto an accumulator that had run on the other word, so the whole payload left with the wrong phase. A load registered in the cycle of ``decision_new`` itself was also unbounded, and the check tag then held the other word's tag, so ``combined_word_on_effect_beat`` failed when the decided burst's combined word came. Both show only where a plateau event lies inside another burst, which is what a false plateau caught by a wide descriptor window gives.

The cross-correlator now gives the derotator ``dec_wait`` (a burst accepted and not yet decided) and ``dec_point`` (the beat of its n_d, registered when the burst starts). The loader holds its due flag while ``dec_wait`` is set and the read beat has reached ``dec_point`` - 3, and in the cycles of ``dec_valid`` and ``decision_new``. A word whose effect beat comes at or after the n_d beat therefore loads only once ``bound_valid`` holds the decided burst's b_end, at e_c = b_end + 1. A word whose effect beat comes earlier loads over the undecided burst as before and is overrun. A bounded word whose pilots have passed by then is refused by the cross-correlator as too late, and its burst gets status 3. In normal traffic no word falls in the hold, so nothing changes there.

Other ways for a decision and a load to meet were read. A burst refused by the cross-correlator never sets ``dec_wait``, so no load waits on it. A clk_dsp reset clears both sides. A clk_h reset leaves the burst in the cross-correlator decided, as orphan, so the wait ends at its decision.

Bench cases on the 1.3 RTL and on the mend
------------------------------------------

The cases sit at the end of the largest_delay run, after its overrun rounds. Each compares burst A's report and its nine FEC words bit for bit with a round of A without B's descriptor:

- ``bound_after_decision``: A (ONU 4, Np 512 at slot 10, length 9) and B (ONU 5, Np 128 at slot 6, length 1), whose preamble lies over A's last 31 pilot symbols, with B's natural effect beat 2 beats after A's last pilot beat.
- ``bound_sweep``: B's natural effect beat at each of the 16 beats after A's last pilot beat, at two symbols of each beat, with A at two places in its beat (64 rounds).
- ``bound_in_guard``: lag 32, threshold 1, min_power 47, delay 80. B is a descriptor whose window of one clk_h cycle holds a plateau in A's guard, with its effect beat 1 to 5 beats after A's last pilot.

While the cases were written, a working copy of the bench also ran each alone under a ``+test=`` name of its own. Sign-off's bench check (Verilator, seed 1, ``HYPOTHESES`` = 4) ran the twelve runs and those names on the 1.3 RTL and on 1.4:

========================  ==========================================================================================================  ======================
run                       first failing line on 1.3                                                                                   on 1.4
========================  ==========================================================================================================  ======================
bound_after_decision      ``CHECK FAIL bound_payload: B's effect beat 2 after A's last pilot: onu 4 word 0 lane 0 is 1b33ff, and 10dd4b without B``  pass, 12,981 cycles
bound_sweep               ``CHECK FAIL bound_payload: A moved by 0 symbols, B's effect beat 1 after A's last pilot: ... 2c8f4f, and 10dd4b without B``  pass, 24,161 cycles
bound_in_guard            ``CHECK FAIL bound_report: lag 32, B's effect beat 1 after A's last pilot: A reported 1000000005715404, and 1000000005766c04 without B``  pass, 14,464 cycles
largest_delay             the first case's line                                                                                       pass, 62,532 cycles
other eleven runs         pass                                                                                                        pass
========================  ==========================================================================================================  ======================

The committed bench has no such names. The simulator inlines every task into the bench's one coroutine, so a second call site doubles the cases' code: the generated C++ of the bench was 480 MB on 1.3, 706 MB with the names and 533 MB without them, and a build at 706 MB took 21 GB of compiler memory. A whole sign-off run of an earlier version of this change, with the names, lost its mutant build to the kernel's out-of-memory killer and was stopped, as was an earlier run of that version, whose gate-level build the killer took while a layout picture was drawn beside it. Neither decided anything.

The largest_delay run grows from 37,082 to 62,532 clk_dsp cycles, and the twelve runs from 26.9 s to 32.3 s in that check. In a simulator run with ``+keep_going`` on 1.3, the sweep fails at effect beats 1 to 4 after A's last pilot, at both places of A and both phases, and passes from beat 5 on; ``combined_word_on_effect_beat`` fires at beat 3 and at beat 4 with the first phase. The lag-32 case fails at beats 1 to 4, with the assertion at beats 3 and 4. The other runs passed on the mended RTL before the cases were added (bench check 17 of 17).

Layout
------

``make eco`` (8 threads) on these sources took 4.6 minutes from synthesis through the ECO stage. Synthesis gave 108,131 cells, 21,361 of them registers, and met its estimate with 4 ps to spare. The ECO stage found nothing to mend (125,960 cells, utilization 72.4%, 6.7% SLVT, no router violation), with setup +18.0 ps at SS and hold +7.6 ps at FF in its report. On that build the clock report gave mean insertion 378.7, 450.5 and 441.2 ps, skew at SS of 45.0, 34.1, 7.5 and 1.9 ps (clk_ring) and at FF of 26.9, 21.2, 6.2 and 2.4 ps, and 6,270 crossing pairs within 45.1 ps at SS and 29.6 ps at FF. The scan shift through 32 chains of 667 or 668 flops (21,353, three lockup latches), the reset run, the cell check, the proof of the ECO-stage netlist against the RTL of 1.4 (EQUIVALENT) and the floorplan check passed. ``make views-check`` gave 114 of 120 comparisons within 7.0 ps with the 6 reset comparisons listed, and ``make clock-pairs`` passed in both modes at SS, TT and FF. The hand-off views were built from it and committed, with the LEF and pin order of 1.3.

Whole run of commit 5516a99, recorded
-------------------------------------

``make signoff WHOLE_SIGNOFF_JOBS=6`` in a clone of commit 5516a99 placed beside the project's checkout, with nothing else running on the machine. The clone had held the two runs of the earlier version, so its flow stages, whose inputs are the same, were reused by content, and the ECO-stage DEF is the working build's (sha256 ``d8c487d4...``). ``signoff run signoff/golmud_cfo.toml -j 6 --record`` (sign-off 1.6d) and the own checks took 82 minutes (04:22 to 05:44 UTC, 2026-12-26), with memory in use up to 42 of 47 GB while the simulator builds ran. Excerpt of the run's lines:

::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      14 of 14 items passed, 7 s
    PASS  lock         3 of 3 items passed, 7 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 46 s
    PASS  placement    4 of 4 items passed, 48 s
    PASS  structure    7 of 7 items passed, 65 s
            note: latches that are listed: 3
            note: constant outputs that are listed: 1
    PASS  grid         7 of 7 items passed, 76 s
    PASS  design       14 of 14 items passed, 97 s
    PASS  crossings    9 of 9 items passed, 182 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  equiv        6 of 6 items passed, 350 s
    PASS  lvs          7 of 7 items passed, 393 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  parasitics   3 of 3 items passed, 1402 s
    PASS  electrical   13 of 13 items passed, 1402 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        42 of 42 items passed, 1405 s
            note: paths that touch fakeram7_256x32, fakeram_256x64 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 1405 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  routing      6 of 6 items passed, 3914 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  bench        17 of 17 items passed, 3992 s
            note: no run toggles the clock clk_scan
    PASS  macros       11 of 11 items passed, 4006 s
    PASS  power        4 of 4 items passed, 4095 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x64, fakeram7_256x32 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  coverage     3 of 3 items passed, 4107 s
            note: 31 points in constant functions, or in code that constants switch off, are not counted
    PASS  ir           2 of 2 items passed, 4373 s
            note: static, with ideal supplies: VDD over its 15 pin shapes on M9; VSS over its 16 pin shapes on M9
    PASS  exceptions   3 of 3 items passed, 4505 s
    PASS  constrained  19 of 19 items passed, 4505 s
            note: timed by set_max_delay alone, with no port budget: rst_dsp_n, rst_h_n, rst_q_n, rst_ring_n
    PASS  clocks       19 of 19 items passed, 4505 s
    PASS  sdc          22 of 22 items passed, 4506 s
    PASS  rtl          7 of 7 items passed, 4526 s
            note: not a full proof: 2003 of 66528 compare points rest on 20000 random cycles (u_autocorr.gen_detect[0].u_detect.plateau, u_autocorr.gen_detect[0].u_detect.weighted_power[10], u_autocorr.ge
    PASS  gatesim      24 of 24 items passed, 4563 s
    PASS  drc          3 of 3 items passed, 4642 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64
            note: the deck ran on 96 of the die's 476 windows; --seed draws others
            note: 60847 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 4850 s
            note: survivor 8 (all): ../../var/cache/golmud_cfo/build_rel14/src/rtl/cfo_xcorr.sv:349: bit 0 of '20'(words) + 20'(winner_delay)' stuck at 1 in 'step == 20'(words) + 20'(winner_delay)', in th
            note: survivor 94 (control): ../../var/cache/golmud_cfo/build_rel14/src/rtl/cfo_estimator.sv:282: '!dsp_in_reset' stuck at 1, in the logic of u_estimator.pair_go
            note: survivor 99 (control): ../../var/cache/golmud_cfo/build_rel14/src/rtl/cfo_xcorr.sv:117: u_xcorr.step[18] stuck at 0 in 'step <= step + 20'd1;', in the logic of u_xcorr.step (Yosys's $mux
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
            note: the design's goal.claimed (8.0) is not judged; this run gives 8
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_symbols_per_cycle=8 bench_cycles=33734 bench_late_descriptor_latest_pairing=5 synth_cells=1.0811e+05 die_area_um2=44116 core_area_um2=28282 cell_area_um2=18989 wire_length_um=7.6211e+05
    SIGNOFF PASS golmud_cfo: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures from the run's ``report.json``: worst setup +9.6 ps (functional mode, SS, from ``i_eq_valid`` to ``u_input/in_beat[200]``, a port path whose budget counts from another reference with one corner loaded, as in 1.2), +115.6 ps at TT and +172.0 ps at FF; worst hold +7.1 ps at FF in both modes (a scan input of ``u_search/ring``), +13.6 ps at TT and +25.2 ps at SS; 108,113 synthesized cells (107,133 logic cells, 21,361 registers), 125,960 placed cells, 18,988.7 um2 of cell area; wire 762,111 um with 1,152,570 vias and no wire above M7; 0 router violations, opens and shorts; DRC 0 violations on 96 windows at the default draw; power 153.7 mW on the workload at TT (92.3 mW of it the memories at their stated power, 22.3 mW clock, 2.6 mW leakage); static IR drop 2.78% (19.4 mV) on VSS and 2.11% (14.8 mV) on VDD; bench 8 symbols per clk_dsp cycle; coverage 100% of 1,629 lines and 617 branches; mutants 29 of 30 (96.7%) and 18 of 20 in control logic (90%), with the survivors of 1.3 (8, 94 and 99). The run wrote its 17 recorded figures as the ``golmud_cfo`` rows of ``runs/signoff.csv``, in place of those of release 1.3. The flow's own report read setup +18.0 ps at SS, so the input port path lost 8.4 ps to sign-off's one-corner budget; the ECO stage's port pass listed no candidate (its reports are empty), since in the flow's view the path was not below its 10 ps margin.

The own checks on the same build passed: clock report at SS (mean insertion 378.7, 450.5 and 441.2 ps; skew 45.0, 34.1, 7.5 and 1.9 ps; 6,270 crossing pairs within 45.1 ps; least setup over every pair of clocks +18.0 ps) and at FF (least hold +7.6 ps, crossing pairs within 29.6 ps); scan shift through 32 chains of 667 to 668 flops (21,353 flops, 3 lockup latches); the four-state reset run; utilization 69.1% and SLVT 7.3% of the logic cells on the placed DEF (limit 35%); the proof of the ECO-stage netlist against the RTL of 1.4 (EQUIVALENT, 29 s); the floorplan check on the floorplan and the placed database.

Release 1.4 is signed off by this run. No release run of 1.4 has been made. ``make bench-1.3`` was not run as a target; the same check on the same patches (sign-off's bench check on the 1.3 RTL with this bench, before the cases lost their own test names) failed exactly largest_delay, as above. A rehearsal of ``.ci/run`` on a clean clone of commit 010b8fc, with an empty home and nothing else on the machine, passed the flow through the ECO stage, the route check, the proof, the early run and the floorplan check, and in the function group the bench (17 of 17, 982 s) and coverage; it was ended by the stop while the mutants ran, so it decided nothing on the mutants, the grade's bench or the total time.
