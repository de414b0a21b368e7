Whole sign-off run of release 1.1 (the functional ECO)
======================================================

``make eco-signoff`` in a clean clone of commit d5760c5 (placed beside the project's checkout: a first clone elsewhere found no locked limits, gave ``lock`` N/A, and was stopped after two checks), with ``build`` a link to an empty folder. The layout stages had been built in that folder from commit 2d254e9 (``make eco-gds eco-views``, 16 minutes); d5760c5 changes only the bench patch and the Makefile's job count, so make found the ECO layout up to date by content and rebuilt the copy of the sources and the views (whose scripts it dates by file time). It then ran ``signoff run signoff/golmud_cfo_eco.toml -j 6 --record --out build/signoff/golmud_cfo-eco`` and the own checks. The own checks had also been run once beside the sign-off run (``make eco-own-checks``, 3.5 minutes), with the same result. The mutants check at seed 11 and ``make eco-bench-1.0`` ran beside it on another build for its first hour.

Result
------

``SIGNOFF PASS golmud_cfo-eco: 30 passed; not applicable: antenna, levels, faults, record``. Excerpt of the run's lines, each check at its first line::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      14 of 14 items passed, 19 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 126 s
    PASS  placement    4 of 4 items passed, 184 s
    PASS  structure    7 of 7 items passed, 202 s
    PASS  design       14 of 14 items passed, 360 s
    PASS  grid         7 of 7 items passed, 397 s
    PASS  frozen       7 of 7 items passed, 974 s
    PASS  lvs          7 of 7 items passed, 1987 s
    PASS  equiv        6 of 6 items passed, 2476 s
    PASS  crossings    9 of 9 items passed, 2749 s
    PASS  electrical   13 of 13 items passed, 2778 s
    PASS  parasitics   3 of 3 items passed, 2782 s
    PASS  slack        42 of 42 items passed, 2794 s
    PASS  corners      11 of 11 items passed, 2795 s
    PASS  macros       11 of 11 items passed, 3585 s
    PASS  bench        17 of 17 items passed, 3725 s
    PASS  coverage     3 of 3 items passed, 4049 s
    PASS  rtl          7 of 7 items passed, 4919 s
    PASS  gatesim      24 of 24 items passed, 6308 s
    PASS  power        4 of 4 items passed, 6314 s
    PASS  exceptions   3 of 3 items passed, 6352 s
    PASS  clocks       19 of 19 items passed, 6355 s
    PASS  constrained  19 of 19 items passed, 6355 s
    PASS  sdc          22 of 22 items passed, 6357 s
    PASS  routing      6 of 6 items passed, 6682 s
    PASS  ir           2 of 2 items passed, 6832 s
    PASS  drc          3 of 3 items passed, 7220 s
    PASS  mutants      2 of 2 items passed, 7399 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    PASS clock_pins             every register and memory clock pin has one clock and an arrival
    PASS insertion_clk_dsp      mean 379.5 ps, target 380 +/- 20 ps
    PASS insertion_clk_h        mean 449.0 ps, target 450 +/- 20 ps
    PASS insertion_clk_q        mean 444.0 ps, target 450 +/- 20 ps
    PASS skew_clk_dsp           40.5 ps over registers and memories, limit 60 ps
    PASS skew_clk_h             34.3 ps over registers and memories, limit 60 ps
    PASS skew_clk_q             6.2 ps over registers and memories, limit 60 ps
    PASS skew_clk_ring          1.6 ps over registers and memories, limit 60 ps
    PASS crossing_flops         4870 pairs, 0 over 60 ps, largest 49.3 ps: u_resets/u_sync_q/stage_second$_DFF_PN1_/CLK (clk_q) to u_resets/hq_reset$_DFF_P_/CLK (clk_dsp)
    PASS setup_clk_dsp/clk_h    worst 149.6 ps
    PASS setup_clk_dsp/clk_q    worst 155.2 ps
    PASS setup_clk_h/clk_dsp    worst 78.7 ps
    PASS setup_clk_h/clk_q      no path between them
    PASS setup_clk_q/clk_dsp    worst 375.6 ps
    PASS setup_clk_q/clk_h      no path between them
    PASS setup_all              worst 11.0 ps over every pair of clocks
    PASS hold_clk_dsp/clk_h     worst 20.2 ps
    PASS hold_clk_dsp/clk_q     worst 15.9 ps
    PASS hold_clk_h/clk_dsp     worst 26.1 ps
    PASS hold_clk_h/clk_q       no path between them
    PASS hold_clk_q/clk_dsp     worst 46.2 ps
    PASS hold_clk_q/clk_h       no path between them
    PASS hold_all               worst 7.0 ps over every pair of clocks
    figures: bench_symbols_per_cycle=8 bench_cycles=33734 bench_late_descriptor_latest_pairing=5 synth_cells=1.0704e+05 die_area_um2=44116 core_area_um2=28282 cell_area_um2=18383 wire_length_um=7.5815e+05 power_mw=150.25 period_ns=0.67797 setup_slack_ns=0.016446 hold_slack_ns=0.007087 timed_endpoints=89198 exceptions=12 excepted_endpoints=492 max_delays_ns=0.67797 die_aspect=2.5
    SIGNOFF PASS golmud_cfo-eco: 30 passed; not applicable: antenna, levels, faults, record

The mutants check's notes at the default draw::

    note: survivor 94 (control): build/eco/src/rtl/cfo_estimator.sv:282: '!dsp_in_reset' stuck at 1, in the logic of u_estimator.pair_go
    note: survivor 99 (control): build/eco/src/rtl/cfo_xcorr.sv:115: u_xcorr.step[18] stuck at 0 in 'step <= step + 20'd1;', in the logic of u_xcorr.step (Yosys's $mux, pin A, bit 18 of 20)

The run recorded its figures as the ``golmud_cfo-eco`` rows of ``runs/signoff.csv``: bench_cycles 33734, bench_late_descriptor_latest_pairing 5, bench_symbols_per_cycle 8, cell_area_um2 18383.1, core_area_um2 28282.3, die_area_um2 44116.2, die_aspect 2.5, excepted_endpoints 492, exceptions 12, hold_slack_ns 0.007087, max_delays_ns 0.677966, period_ns 0.677966, power_mw 150.253, setup_slack_ns 0.016446, synth_cells 107039, timed_endpoints 89198, wire_length_um 758152.

Own checks
----------

On the same build: the clock report (mean insertion 379.5 ps for clk_dsp, 449.0 ps for clk_h, 444.0 ps for clk_q; skew 40.5, 34.3, 6.2 and 1.6 ps; 4,870 crossing flop pairs within 49.3 ps; worst hold over every pair of clocks +7.0 ps at FF), scan shift through 32 chains of 663 or 664 flops (21,220 in all), the four-state reset run, utilization 71.0% of the core with an SLVT share of 7.7% of the logic cells, the floorplan check, and the proof that the ECO's routed netlist equals the patched RTL (EQUIVALENT, 76 s). All passed.

The release run of commit 267a8f1 matched this record (runs/signoff_eco_release.rst).

Second whole run, with the bench of c10b6b0
-------------------------------------------

The mutants check at seed 12 missed its control bar with the bench of d5760c5 (runs/eco_bench.rst), and commit c10b6b0 added five checks to the bench. ``make eco-signoff ECO_SIGNOFF_JOBS=4`` ran again in a clean clone of c10b6b0, placed beside the project's checkout, with ``build`` a link to an empty folder: every layout stage was built from nothing (about 8 minutes), then ``signoff run signoff/golmud_cfo_eco.toml -j 4 --record --out build/signoff/golmud_cfo-eco`` and the own checks. The whole target took 91 minutes (04:15 to 05:46 UTC, 2026-12-24); for its last 8 minutes the release run of 9425f1f built its layout beside it.

``SIGNOFF PASS golmud_cfo-eco: 30 passed; not applicable: antenna, levels, faults, record``. Excerpt, each check at its first line::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      14 of 14 items passed, 10 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 62 s
    PASS  structure    7 of 7 items passed, 75 s
    PASS  placement    4 of 4 items passed, 81 s
    PASS  grid         7 of 7 items passed, 121 s
    PASS  crossings    9 of 9 items passed, 210 s
    PASS  design       14 of 14 items passed, 272 s
    PASS  frozen       7 of 7 items passed, 378 s
    PASS  lvs          7 of 7 items passed, 580 s
    PASS  equiv        6 of 6 items passed, 805 s
    PASS  macros       11 of 11 items passed, 1776 s
    PASS  electrical   13 of 13 items passed, 1995 s
    PASS  parasitics   3 of 3 items passed, 1996 s
    PASS  slack        42 of 42 items passed, 2010 s
    PASS  corners      11 of 11 items passed, 2010 s
    PASS  rtl          7 of 7 items passed, 2571 s
    PASS  power        4 of 4 items passed, 3042 s
    PASS  bench        17 of 17 items passed, 3382 s
    PASS  coverage     3 of 3 items passed, 3514 s
    PASS  ir           2 of 2 items passed, 3900 s
    PASS  routing      6 of 6 items passed, 3921 s
    PASS  constrained  19 of 19 items passed, 4013 s
    PASS  exceptions   3 of 3 items passed, 4013 s
    PASS  clocks       19 of 19 items passed, 4013 s
    PASS  sdc          22 of 22 items passed, 4014 s
    PASS  gatesim      24 of 24 items passed, 4283 s
    PASS  drc          3 of 3 items passed, 4759 s
    PASS  mutants      2 of 2 items passed, 4946 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
            note: survivor 94 (control): .../eco/src/rtl/cfo_estimator.sv:282: '!dsp_in_reset' stuck at 1, in the logic of u_estimator.pair_go
            note: survivor 99 (control): .../eco/src/rtl/cfo_xcorr.sv:115: u_xcorr.step[18] stuck at 0 in 'step <= step + 20'd1;', in the logic of u_xcorr.step
    SIGNOFF PASS golmud_cfo-eco: 30 passed; not applicable: antenna, levels, faults, record

The run wrote the same 17 figures as the run of d5760c5, to every digit that ``runs/signoff.csv`` holds, so the file did not change: setup slack +16.446 ps, hold slack +7.087 ps, 107,039 synthesized cells, 150.25 mW, bench 33,734 cycles (the longer pairing and reset_dsp runs do not enter that figure). Coverage 100% of lines and branches, mutants 30 of 30 and 18 of 20 at the default draw, IR drop 2.78%, 0 router and DRC violations, 55 nets rerouted.

The own checks on its build passed: clock report (379.5, 449.0 and 444.0 ps; skew 40.5, 34.3, 6.2 and 1.6 ps; crossing pairs within 49.3 ps), scan shift through 32 chains of 663 or 664 flops, the four-state reset run, utilization 71.0% and SLVT share 7.7%, the floorplan check, and the proof that the ECO's routed netlist equals the patched RTL (EQUIVALENT, 23 s).

The release run of commit ed07e1a, with this bench, matched this record (runs/signoff_eco_release.rst, section *Second release run, with the bench of c10b6b0*).
