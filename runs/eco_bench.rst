Bench of 1.1 on the 1.0 and the 1.1 RTL
=======================================

The bench of 1.1 is ``eco/bench.patch`` on the 1.0 bench. It adds the held_pairing and late_descriptor cases to the pairing run (the bench may have at most twelve runs, and 1.0 has twelve), runs the missed-search case at the reset value of ``delay``, and places the reset pulses of the reset_dsp run and the missed search by the 1.1 pairing.

On the 1.0 RTL
--------------

``make eco-bench-1.0`` at commit 6046559 (``signoff run signoff/golmud_cfo_eco.toml -D sources=bench_only --only lock,design,bench``, then ``scripts/bench_outcome.py``), which passes when exactly the pairing and reset_dsp runs fail:

::

    PASS reset_dsp: fail, expected fail: [cycle 9848] CHECK FAIL reset_pulse_report: pulses gave 12 no-burst and 0 aborted reports, so none met the pairing
    PASS pairing: fail, expected fail: [cycle 59954] CHECK FAIL retire_ready: descriptor ready never dropped from timestamp 25225 on, after descriptor 66 retired
    BENCH OUTCOME PASS

The other ten runs pass on 1.0. ``scripts/bench_outcome.py`` was seen failing on a report in which an expected failure passed (the 1.0 release run's report with ``--fail pairing``) and on a run name that does not exist.

The held_pairing case alone, run on with ``+keep_going`` by the simulator: the held burst's coarse word entered the coarse-word queue 252 clk_dsp cycles after its plateau event, against 18 in the other runs, the assertion ``search_before_effect_beat`` fired 41 times, the burst was reported aborted (status 3) and its payload never left. The reset_dsp run fails on 1.0 because its pulses, placed by the 1.1 pairing, all come while the 1.0 pairing is still held. The late_descriptor case passes on 1.0: offers up to 5 clk_h cycles after start pair with the coarse word 18 clk_dsp cycles after the event, later ones lose the burst to a no-burst report, and a probe outside the bench measured 35 to 36 beats to spare at D = 1,280 symbols.

On the 1.1 RTL
--------------

The function group in ``bash .ci/run`` on a clean clone of commit 6046559 (31 minutes in all, with other builds on the machine):

::

    PASS  bench        17 of 17 items passed, 1344 s
    PASS  coverage     3 of 3 items passed, 1348 s
    PASS  mutants      2 of 2 items passed, 1869 s
          note: survivor 94 (control): cfo_estimator.sv:282: '!dsp_in_reset' stuck at 1, in the logic of u_estimator.pair_go
          note: survivor 99 (control): cfo_xcorr.sv:115: u_xcorr.step[18] stuck at 0 in 'step <= step + 20'd1;'
    figures: bench_symbols_per_cycle=8 bench_cycles=33734 bench_late_descriptor_latest_pairing=5

The mutants check caught 30 of 30 and 18 of 20 in control logic at its default draw. Survivor 99 is the equivalent mutant of review row F11. Survivor 94 was caught in 1.0 by the reset_dsp run and needs a better test.

At the review draw, ``signoff run signoff/golmud_cfo_eco.toml --only mutants --seed 11 -j 8`` on the ECO's sources of commit 6046559 failed, as the 1.0 bench did on 1.0:

::

    FAIL  mutants      1 of 2 items passed, 958 s
    all fail 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    control pass 70 % (at least 70), 14 of 20 caught (2 others proved equivalent)

Eleven of its twelve survivors are those of the 1.0 review draw. The clock gate's inverted clock is not drawn here, and ``u_event_queue.pop`` stuck at 1 in the event queue's push condition (``cfo_estimator.sv:222``) survives in its place.

Not run: the mutants check at two more draws on 1.1, and the bench on the ECO's gate-level netlist (sign-off's ``gatesim``, part of the whole run).

Weaknesses: the checks of the late_descriptor case (``late_paired``, ``late_payload`` and the order of its reports) have not been seen failing on a bad input; ``retire_ready`` and the held_pairing checks were seen failing on the 1.0 RTL. The margin and lateness figures above come from a probe bound into a scratch build, not from the bench, which may not reach inside the design.

Checks for the survivors of the review draw (commit d5760c5)
------------------------------------------------------------

``eco/bench.patch`` of commit d5760c5 adds, inside the twelve runs, the checks listed in review row E7: a phase checker on the MAC and FEC outputs against clk_dsp (every run), a misphased strobe while clk_h or clk_q alone is in reset (reset_h, reset_q), ring reads cut by a clk_h and a clk_dsp reset (reset_h), a burst refused while another is correlated and plateaus refused on every tag of a full table with the order of their reports (largest_delay), an event lost at the full event queue (pairing), a clk_dsp reset while a combined word is held, in three rounds, each followed by an orphan burst whose every payload word's decisions are checked (reset_dsp), and four pilot memory writes across a one-cycle ring node reset, each with a read of another word behind it (reset_ring).

Hand runs of the simulator on a scratch build of the 1.1 RTL with faults injected under a plusarg, one build for all of them, each fault run on all twelve runs (the injection is a copy of the RTL outside the project, not a project file):

=====================================================  ==============================================
fault (site of the review draw's survivor)              result
=====================================================  ==============================================
``fine_held`` kept through a clk_dsp reset              caught (reset_dsp: ``fec_symbols``, 46 decision errors in the orphan's first word)
ring target address taken while a write waits          caught (reset_ring: ``memory_write_lands``)
overrun tag constant, bit 1, one tag of 16 at a time   caught for 13 tags, not for tags 0, 6 and 14
``hq_reset`` with ``h_synced`` or ``q_synced`` at 1    caught (reset_q, reset_h)
``selected_ack`` inverted                              caught (reset_h)
``burst_lag`` not written for one tag                  caught for 13 tags, not for tags 12 to 14
``start_accepted`` inverted in ``burst_onu``            caught (largest_delay)
event queue ``pop`` at 1 in the push condition          caught (pairing)
clk_dsp inverted at the clk_h divider gate              caught (every run)
``tap_steps``, one quadrant bit in one lane             not caught
report queue ``push`` at 1 in ``write_if_hold``         not caught (argued equivalent, row E7)
normalizer ``fits`` sign bit, shifts 1 to 6            not caught (shift 0 caught)
``vector_pending`` set during the clk_h reset           not caught (argued equivalent, row E7)
``pair_go`` during the clk_dsp reset                    not caught (argued equivalent at the ports, row E7)
=====================================================  ==============================================

The held-word check first placed its reset after the done report was seen at the port, and that reset came after the word had loaded, so the fault went unseen; the reset now comes 2, 4 and 6 clk_dsp cycles before the report's measured cycle. The ring-memory trials were first timed 12 cycles ahead of the pilots' read and found the memory free; a hand run that watched the memory handshake inside the block (a probe in the scratch build, not in the bench) showed a write posted at the pilots' beat plus D waiting about 60 cycles, and the trials now reach the node 2 to 5 cycles after it.

On the 1.1 RTL all twelve runs pass (the simulator on the scratch build, and sign-off's ``bench`` in the whole run). On the 1.0 RTL, ``make eco-bench-1.0`` at commit d5760c5 gave ``BENCH OUTCOME PASS``: only the pairing run (``retire_ready``) and the reset_dsp run (``reset_pulse_report``, ahead of the held-word rounds) fail, as before, and the ten others pass.

The mutants check at the review draw, ``signoff run signoff/golmud_cfo_eco.toml --only mutants --seed 11 -j 3`` on the ECO's sources of commit d5760c5 (1,787 s):

::

    PASS  mutants      2 of 2 items passed, 1787 s
          note: survivor 5 (all): cfo_search.sv:40: 'signs[0] ^ signs[1]' inverted in ... u_search.tap_steps
          note: survivor 22 (all): cfo_estimator_report_queue.sv:31: u_estimator.u_report_queue.push stuck at 1 in 'push && count == 5'(k)'
          note: survivor 24 (all): cfo_estimator_norm.sv:15: u_estimator.u_norm.re_in[23] inverted in '(re_in >>> (17 + s)) == 24'sd0'
          note: survivor 95 (control): cfo_xcorr.sv:429: '!reset_h_xcorr' stuck at 1, in the logic of u_xcorr.vector_pending
    figures: mutants_percent=90 control_mutants_percent=95

That is 27 of 30 (90%) and 19 of 20 in control logic (95%), against 24 of 30 and 14 of 20 before.

Mutants at two more draws (seeds 12 and 13)
-------------------------------------------

``signoff run signoff/golmud_cfo_eco.toml --only mutants --seed N -j 3 --out build/signoff/eco_mutants_seedN`` on the ECO's sources of commit 267a8f1 (the bench and RTL of d5760c5), seeds 12 and 13 side by side, after the release run had ended.

Seed 12 **fails** the control bar (1,309 s)::

    FAIL  mutants      1 of 2 items passed, 1308 s
          fail control: 65 % (at least 70), 13 of 20 caught (2 others proved equivalent)
          note: survivor 2 (all): cfo_search.sv:68: bit 26 of 'history[beat - 1]' stuck at 1 in '~history[beat - 1]', in the logic of u_search.history
          note: survivor 6 (all): cfo_estimator.sv:619: u_estimator.room_ok stuck at 1
          note: survivor 17 (all): cfo_xcorr_hypothesis.sv:106: bit 2 of 'window_sum[part] = window_sum[part]' inverted, in the logic of u_xcorr.g_hypothesis[3].u_hypothesis.window_sum
          note: survivor 28 (all): cfo_clocks.sv:85: bit 17 of the value after 'beat_time <= '1;' stuck at 0, in the logic of u_clocks.beat_time
          note: survivor 95 (control): cfo_estimator_report_queue.sv:32: u_estimator.u_report_queue.push stuck at 0 in 'push && count == 5'(k + 1)', in the logic of u_estimator.u_report_queue.write_if_pop
          note: survivor 96 (control): cfo_ring_target.sv:55: u_ring.u_sync_dsp_request.stage_second stuck at 0 as the condition of 'ready <= 1'b1;', in the logic of u_ring.u_dsp.u_target.ready
          note: survivor 102 (control): cfo_ring_node.sv:203: the arm 'if (selected_ready) begin' is never taken, in the logic of u_ring.u_node.result_error
          note: survivor 103 (control): cfo_ring_target.sv:35: 'state == IDLE' stuck at 1, in the logic of u_ring.u_dsp.u_target.start
          note: survivor 104 (control): cfo_gearbox.sv:31: u_derotator.u_loader.dec_valid inverted as the condition of 'if (dec_valid) begin', in the logic of u_gearbox.next_onu
          note: survivor 108 (control): cfo_estimator.sv:622: 'credit == 5'd16' stuck at 1 in 'credit == 5'd16 && report_pop', in the logic of u_estimator.credit_ok
          note: survivor 110 (control): cfo_estimator.sv:626: '!take_pair' stuck at 1 in 'take_valid && !take_pair', in the logic of u_estimator.retire_waiting
    figures: mutants_percent=86.667 control_mutants_percent=65

That is 26 of 30 (86.7%, passing) and 13 of 20 in control logic (65%, below the bar of 70%); the check proved two others equivalent (the cross-correlator's ``ring_returning`` and the loader's ``coarse_load``).

Seed 13 passes (1,158 s): 27 of 30 (90%) and 16 of 20 in control logic (80%)::

    PASS  mutants      2 of 2 items passed, 1155 s
          note: survivor 4 (all): cfo_autocorr_window.sv:49: u_autocorr.u_window_re.low_suffix_q[26] inverted
          note: survivor 11 (all): cfo_autocorr_run.sv:120: u_autocorr.u_run.run_length[2] inverted
          note: survivor 27 (all): cfo_xcorr_fine.sv:56: bit 2 of the value after 'shift = 5'(bit_index + 1);' stuck at 1, in the logic of u_xcorr.u_fine.shift
          note: survivor 98 (control): cfo_estimator_report_queue.sv:31: 'count == 5'(k)' inverted, in the logic of u_estimator.u_report_queue.write_if_hold
          note: survivor 102 (control): cfo_estimator.sv:509: 'entry_tag == 4'(k)' stuck at 0, in the logic of u_estimator.burst_armed
          note: survivor 104 (control): cfo_estimator.sv:283: u_estimator.table_write stuck at 0 in '!table_write', in the logic of u_estimator.retire_go
          note: survivor 106 (control): cfo_estimator.sv:619: '!desc_transfer' inverted, in the logic of u_estimator.room_ok

(Paths are shortened to the file name here; the reports name the copy of the sources in the build folder.)

So at four draws the 1.1 bench passes the bars at the default draw, seed 11 and seed 13, and misses the control bar at seed 12. The seed-12 draw stays recorded as a miss. What its survivors point at, read from the RTL and not yet tested:

- the descriptor ready: ``room_ok`` stuck at 1 (the descriptor queue is never filled near its depth by the bench), ``!take_pair`` stuck at 1 (the ready also drops after a pairing take, which slows the MAC link but loses nothing; the bench does not hold the ready's timing to the interface), and ``credit == 16`` stuck at 1, which is equivalent by the credit count's bound (with the credit at most 16 the changed term is implied by the one for 15), argued, not proved;
- the report queue's write on a cycle with both a push and a pop: the pushed report is replaced by a stale slot; why no run sees that was not found (one guess, not checked, is that the runs' successive error reports are equal);
- the clk_dsp ring target after a reset: the target no longer waits for a request left up from before the reset to fall (``ready``), or starts in a state other than idle (``start``); a register write cut by a reset of its target is then done again after the reset, which no run looks at; the node's ``result_error`` for a selected, ready target;
- the gearbox takes the next payload's fields one cycle late, which is invisible while the payload starts later than that;
- data: one history bit of the pilot search, one bit of a window sum of hypothesis 3, bit 17 of the beat time's reset value.

Checks for the survivors of seed 12
-----------------------------------

``eco/bench.patch`` now also holds the following, written from the interface and the specification and kept inside the twelve runs:

- ``desc_ready_high`` (every run): in each clk_h cycle where none of the interface's reasons for a low descriptor ready applies, the ready must be high. A cycle is excused while clk_h is in reset or just out of it, before the strobe has settled, while the report link is held and for 36 cycles after, while 13 or more report entries or 5 or more non-error descriptors are outstanding, and in the 10 cycles up to each cycle with a done, no-burst or aborted report on the port. Cycles are judged 10 clk_h cycles late for that reason.
- ``error_report_order`` and ``noburst_report_order`` (every report, required in pairing): an error report may not overtake an error descriptor accepted before it, nor a no-burst report a descriptor accepted before it that can only retire.
- ``queue_fill`` (pairing): 14 no-burst descriptors, windows 5 clk_h cycles apart, offered back to back. At most 10 may be outstanding at once (``desc_queue_room``, against 8 queue entries, the check register and one retirement) and every one must retire in order. Then 15 error descriptors with the report link held, and 20 more every other clk_h cycle from one cycle before the link is released, so that reports enter the report queue at each fill level from 15 down in a cycle where one leaves. Every report must arrive in time (``queue_fill_reports``) and in order.
- ``write_cut_by_reset`` (reset_dsp): a write of ``delay`` with a two-cycle clk_dsp reset 0 to 3 ring cycles after the frame's last byte. ``delay`` must read its reset value afterwards.
- ``read_into_reset`` (reset_dsp): eight reads of ``plateau_count`` with a clk_dsp reset 0 to 21 clk_dsp cycles after the frame's first byte, held until the fetch. The existing ``ring_bound`` check (an accepted read ends with result valid or result error) is now required in this run.

The pairing run grew by 804 clk_dsp cycles and the reset_dsp run by 4,204. The twelve runs took 16.3 s together in the bench check, against 16.1 s before.

Faults injected by hand into copies of the 1.1 RTL, outside the project, each run on all twelve runs in the simulator with the old and the new bench:

==============================================================  ==============  ====================================================
fault                                                           old bench       new bench
==============================================================  ==============  ====================================================
``retire_waiting`` also set after a pairing take                not caught      every run (``desc_ready_high``)
``room_ok`` at 1                                                not caught      pairing (``noburst_report_order``, ``desc_queue_room``)
report queue write lost on a push and pop at a fill of 11       not caught      pairing (``report_match``)
the same at each fill from 1 to 15                              fills 1 and 14  every fill, in pairing
clk_dsp ring target ``ready`` without the wait for the request  not caught      reset_dsp (``write_cut_by_reset``, offsets 0 to 2)
node ``result_error`` not set when the target is not ready      not caught      reset_dsp (``ring_bound``, three of eight steps)
clk_dsp ring target ``start`` outside idle                      not caught      not caught
gearbox ``next_onu`` taken one cycle late                       not caught      not caught
==============================================================  ==============  ====================================================

The report queue fault at a fill of 16 cannot be reached, since 16 queued reports hold every credit and no descriptor can be in the check register to push a seventeenth. The target's ``start`` outside idle repeats a register write while the request is still up. The value is the same, so only a write-one-to-clear of ``dsp_status`` could differ, for an event in the few cycles between the write and the fall of the request, and the interface does not say when in its handshake a write takes effect. The gearbox fault loads ``next_onu`` one cycle later than the decision, and ``dec_onu`` holds its value from the decision to the next one, which comes at least a burst later. A payload starts at least 32 beats after its decision, so neither is visible at the ports (argued, not proved).

On the 1.1 RTL all twelve runs pass, in the simulator and in sign-off's ``bench`` check. On the 1.0 RTL only the pairing run (``retire_ready``) and the reset_dsp run (``reset_pulse_report``) fail, as before. With ``+keep_going`` on 1.0 no new check fails in those two runs.

The mutants check at the draw that had failed, ``signoff run signoff/golmud_cfo_eco.toml --only mutants --seed 12 -j 3`` on the ECO's sources with this bench (996 s), now passes::

    PASS  mutants      2 of 2 items passed, 996 s
          note: survivor 2 (all): cfo_search.sv:68: bit 26 of 'history[beat - 1]' stuck at 1 in '~history[beat - 1]', in the logic of u_search.history
          note: survivor 17 (all): cfo_xcorr_hypothesis.sv:106: bit 2 of 'window_sum[part] = window_sum[part]' inverted, in the logic of u_xcorr.g_hypothesis[3].u_hypothesis.window_sum
          note: survivor 28 (all): cfo_clocks.sv:85: bit 17 of the value after 'beat_time <= '1;' stuck at 0, in the logic of u_clocks.beat_time
          note: survivor 103 (control): cfo_ring_target.sv:35: 'state == IDLE' stuck at 1, in the logic of u_ring.u_dsp.u_target.start
          note: survivor 104 (control): cfo_gearbox.sv:31: u_derotator.u_loader.dec_valid inverted as the condition of 'if (dec_valid) begin', in the logic of u_gearbox.next_onu
          note: survivor 108 (control): cfo_estimator.sv:622: 'credit == 5'd16' stuck at 1 in 'credit == 5'd16 && report_pop', in the logic of u_estimator.credit_ok
    figures: mutants_percent=90 control_mutants_percent=85

That is 27 of 30 (90%) and 17 of 20 in control logic (85%), against 26 of 30 and 13 of 20 before. ``room_ok`` and the report queue's ``write_if_pop`` are caught by the pairing run, the ring target's ``ready`` and the node's ``result_error`` by the reset_dsp run, and ``!take_pair`` by the first run tried. The three control survivors are those argued above: ``start`` outside idle, ``next_onu`` and ``credit == 16``.

The same check at the other three draws, on the same sources and side by side:

=============  ==========================  ==========================  ======
draw           all                         control                     time
=============  ==========================  ==========================  ======
default        30 of 30 (100%), as before  18 of 20 (90%), as before   871 s
seed 11        27 of 30 (90%), as before   19 of 20 (95%), as before   960 s
seed 13        27 of 30 (90%), as before   18 of 20 (90%), was 16      958 s
=============  ==========================  ==========================  ======

At seed 13 the report queue's ``write_if_hold`` and ``!desc_transfer`` in ``room_ok`` are now caught. The bench therefore passes the bars at all four draws.

Not done: the three data survivors (a history bit of the pilot search, a window sum bit of hypothesis 3, bit 17 of the beat time's reset value) have no check. ``desc_ready_high`` reads the interface's list of reasons for a low ready as complete; the interface says "high only while", which alone would not forbid other drops.
