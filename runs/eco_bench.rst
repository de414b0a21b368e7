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
