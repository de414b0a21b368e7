Release 1.2: four RTL faults of 1.1 mended in a new layout
==========================================================

Release 1.1 broke four rules of its own specification at the ports: a search write-back lost to a coarse-word push in the same clk_dsp cycle (whole bursts placed off their pilots, about one burst in a hundred in back-to-back traffic at the reset value of ``delay``), an overrun burst's aborted report overtaking the burst still in correlation, a ring write clearing the last read's result, and a write performed after a short reset of its domain. The mends are ``eco/rtl_1_2.patch`` and their bench cases ``eco/bench_1_2.patch``, applied after the patches of 1.1. Because the cross-correlator gains an order queue and the ring targets a ready hold, the change is a new run of the flow at full size rather than a functional ECO on the 1.1 database.

Bench cases on the 1.1 RTL and on the mends
-------------------------------------------

The bench allows twelve runs, so the new cases sit in existing runs: the write-back rounds in pairing, the overrun order in largest_delay, the ring result and ring reset cases in reset_ring. Each case also runs alone by its own ``+test=`` name. The simulator ran the twelve runs one by one on the 1.1 RTL with the new bench, and on the mended RTL:

================  ===========  ==========================================================================
run               on 1.1       first failing line on 1.1
================  ===========  ==========================================================================
pairing           FAIL         ``report_hypothesis: onu 50 burst 64 reports hypothesis 3, its pilots lie in hypothesis 2 around s_r 67679``
largest_delay     FAIL         ``fine_report_order: report ... of descriptor 75 (onu 38) came after that of descriptor 76 (onu 55), which paired later``
reset_ring        FAIL         ``ring_result_kept: fetch after a completed write, after a completed read: status 03 data 00000000, expected 43 data 00000008``
other nine        pass
================  ===========  ==========================================================================

With the mends all twelve pass. ``make bench-1.1`` repeats the comparison with sign-off's bench check and passes when exactly these three runs fail. On the build of the release run of commit 6159481 (section *Release run of commit 6159481*) it passed:

::

    FAIL  bench        14 of 17 items passed, 701 s
            fail run/test=reset_ring: BENCH FAIL, after: [cycle 41558] CHECK FAIL ring_result_kept: fetch after a completed write, after a completed read: status 03 data 00000000, expected 43 data 00000008
            fail run/test=pairing: BENCH FAIL, after: [cycle 84339] CHECK FAIL report_word: onu 50 word 194244, offset 119.1 MHz gives 169405, error 24839 over 3412 (burst 64, Np 128, pilots at 67679, preamble 50)
            fail run/test=largest_delay: BENCH FAIL, after: [cycle 36785] CHECK FAIL fine_report_order: report 0dc44b4401a17426 of descriptor 75 (onu 38) came after that of descriptor 76 (onu 55), which paired later
    ...
    BENCH OUTCOME PASS

The nine other runs passed. Sign-off's line for pairing is the wrong report word of the same burst (onu 50, burst 64) whose hypothesis the simulator's first failing line names: the bank stood around s_w, so the combined word is wrong.

The write-back case first failed its own plan check when placed in the pairing run (``no preamble puts s_r 2 symbols after s_w``), because a burst's preamble and noise came from its place in the burst list. The case now draws its burst B from its own variant number.

Function group
--------------

``make function`` (``signoff run signoff/golmud_cfo.toml --only lock,design,bench,mutants,coverage -j 7``) on the sources of commit 31c3bdc, the same RTL and bench as the whole run below:

::

    PASS  coverage     3 of 3 items passed, 1768 s
    PASS  bench        17 of 17 items passed, 1770 s
            note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 3091 s
            note: survivor 8 (all): cfo_xcorr.sv:340: bit 0 of '20'(words) + 20'(winner_delay)' stuck at 1 ...
            note: survivor 94 (control): cfo_estimator.sv:282: '!dsp_in_reset' stuck at 1, in the logic of u_estimator.pair_go
            note: survivor 99 (control): cfo_xcorr.sv:115: u_xcorr.step[18] stuck at 0 ...

Coverage is 100% of 1,626 lines and 100% of 615 branches. Mutants: 29 of 30 (96.7%) and 18 of 20 in control logic (90%), one of each proved equivalent and replaced. Survivors 94 and 99 are those of 1.1 (review rows E7 and F11). Survivor 8 is new in the draw: it makes the decision's last step one later when the winner is hypothesis 0, for which the extra step accumulates nothing, so only the fine vector's cycle can move. We argue it is not visible at the ports, since the interface fixes no report cycle, and did not prove it; it has no test. The bench's runs take 42 s together, over the 40 s that sign-off asks for.

The grade's bench (``make GRADE=fast function FUNCTION_CHECKS=lock,design,bench``) is unchanged: 16 of 17 items, the pending ``cordic_meet`` run open.

Layout and the input port paths
-------------------------------

The flow at full size on these sources (``make eco``, 8 threads, about 12 minutes from synthesis through the ECO stage) gave 107,052 synthesized cells, 124,266 after repair, 71.7% utilization and 7.5% SLVT, no router violation, and in the flow's own report setup +12.1 ps and hold +5.1 ps. The clock report (one corner a session, extracted wires) disagreed:

::

    launch    capture     setup ps endpoints
    clk_dsp   clk_dsp         -7.4     34144
    FAIL setup_all              worst -7.4 ps over every pair of clocks

The worst path is the ``i_eq_valid`` broadcast to ``u_input/in_beat[132]``. Behind the AND of valid and data sit three hold buffers of the ``i_eq_data`` input, 90 ps at SS. The flow times both corners in one session, and there the input budget counts from a reference arrival of 403.4 ps. With the slow corner alone, as sign-off and the clock report time it, the reference arrival is 435.5 ps, so the same path read +25.6 ps in the flow. At the fast corner alone that endpoint had 22.7 ps of hold.

Repair in the flow's view did not reach it. An ECO setup margin of 25 ps gave -7.0 ps in the clock report, 45 ps gave -10.9 ps, and after removing buffers the flow's hold repair put them back (-13.3 ps).

The fix is ``flow/eco_ports.tcl`` ahead of the ECO stage, one corner a session. At the slow corner it lists the port paths below 10 ps with hold buffers on them. At the fast corner it keeps, for each endpoint, the buffer that leaves the most hold through it, if at least 5 ps are left. ``flow/eco.tcl`` removes those buffers and runs its repairs only where their own margins are missed. On this layout 25 buffers went (21 of them BUFx2), 25 nets were rerouted without a router violation, and the clock report read:

==========================  ==============  ==============
figure                      before          after
==========================  ==============  ==============
setup over every pair (SS)  -7.4 ps         +5.8 ps
hold over every pair (FF)   +4.3 ps         +4.3 ps
``i_eq_sync`` to beat time  -4.0 ps         met
insertion clk_dsp/h/q       381.4/450.8/456.1 ps  381.4/450.8/456.1 ps
==========================  ==============  ==============

The route check, the proof of the ECO netlist against the RTL of 1.2 (EQUIVALENT, 58 s), the early run on the placed DEF (lock, placement, sdc, constrained, exceptions) and the floorplan check passed on that build.

A first whole run, stopped
--------------------------

``make signoff`` in a clean clone of commit 31c3bdc, before the port pass, was stopped by the kernel for lack of memory when a CI rehearsal ran beside it. It had passed lock, rebuilt, size, placement, structure, grid, design, crossings and lvs, and its coverage build was killed. Its own clock report showed the -7.4 ps above. It decided nothing else, and CI now runs its two function groups one after the other.

Whole run of commit 214e969
---------------------------

``make signoff`` in a clean clone of commit 214e969, placed beside the project's checkout, with ``build`` a link to an empty folder. The flow and the views took about 12 minutes, and ``signoff run signoff/golmud_cfo.toml -j 6 --record`` started at about 03:27. These lines were written while it ran:

::

    PASS  lock         3 of 3 items passed, 10 s
    PASS  rebuilt      14 of 14 items passed, 17 s
    PASS  crossings    9 of 9 items passed, 397 s
    PASS  lvs          7 of 7 items passed, 931 s
    PASS  equiv        6 of 6 items passed, 4086 s
    PASS  electrical   13 of 13 items passed, 4627 s
    PASS  slack        42 of 42 items passed, 4644 s
    PASS  corners      11 of 11 items passed, 4644 s

with size, placement, structure, grid, design and parasitics passed too. Its timing tables give, for the functional mode, worst setup +16.1 ps at SS (``u_xcorr/u_fine/imag_product[1][27]``), +127.9 ps at TT and +180.5 ps at FF, and worst hold +26.0 ps at SS, +14.5 ps at TT and +7.1 ps at FF (``u_input/in_beat[95]``); in shift mode the worst hold is +6.2 ps at FF. The port paths that the ECO stage mended are not among the worst. Later, macros, bench, power, routing, ir (VSS 2.78%, 19.5 mV; VDD 2.10%), coverage, clocks, sdc, constrained, exceptions and gatesim (24 of 24 items) passed too, within 2 hours 10 minutes. Mutants, drc, rtl, goals and record had not ended when the work stopped, and the own checks had not run on this build, so that run was not recorded and did not sign 1.2 off.

Whole run of commit 57b5bc2, recorded
-------------------------------------

``make signoff`` in a clean clone of commit 57b5bc2, placed beside the project's checkout, with ``build`` a link to an empty folder and nothing else running on the machine. Commit 57b5bc2 changes no design, constraint, flow or test file after 214e969, and the flow built the same ECO-stage DEF (sha256 ``b5f51251...``, equal to that of the build of 214e969). The flow and the views took about 12 minutes (06:49 to 07:01 UTC, 2026-12-25). ``signoff run signoff/golmud_cfo.toml -j 6 --record`` (sign-off 1.6d) then took 7,948 s, and the own checks (``make -k clock-report checks equivalence check-floorplan``) about 16 minutes more, all of it ending at 09:29. Excerpt of the run's lines, each check at its first line, with the mutants' notes:

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 12 s
    PASS  rebuilt      14 of 14 items passed, 18 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 90 s
    PASS  placement    4 of 4 items passed, 119 s
    PASS  structure    7 of 7 items passed, 134 s
    PASS  design       14 of 14 items passed, 186 s
    PASS  crossings    9 of 9 items passed, 495 s
    PASS  equiv        6 of 6 items passed, 725 s
    PASS  lvs          7 of 7 items passed, 798 s
    PASS  grid         7 of 7 items passed, 2453 s
    PASS  electrical   13 of 13 items passed, 3796 s
    PASS  parasitics   3 of 3 items passed, 3798 s
    PASS  slack        42 of 42 items passed, 3806 s
    PASS  corners      11 of 11 items passed, 3806 s
    PASS  macros       11 of 11 items passed, 3995 s
    PASS  rtl          7 of 7 items passed, 4386 s
            note: not a full proof: 1984 of 66467 compare points rest on 20000 random cycles (u_autocorr.gen_detect[0].u_detect.plateau, ...)
    PASS  bench        17 of 17 items passed, 6332 s
    PASS  coverage     3 of 3 items passed, 6426 s
    PASS  exceptions   3 of 3 items passed, 6490 s
    PASS  clocks       19 of 19 items passed, 6491 s
    PASS  constrained  19 of 19 items passed, 6491 s
    PASS  sdc          22 of 22 items passed, 6493 s
    PASS  power        4 of 4 items passed, 6870 s
    PASS  ir           2 of 2 items passed, 7384 s
    PASS  routing      6 of 6 items passed, 7461 s
    PASS  gatesim      24 of 24 items passed, 7547 s
    PASS  drc          3 of 3 items passed, 7658 s
            note: the deck ran on 96 of the die's 476 windows; --seed draws others
            note: 62135 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 7948 s
            note: survivor 8 (all): cfo_xcorr.sv:340: bit 0 of '20'(words) + 20'(winner_delay)' stuck at 1 ...
            note: survivor 94 (control): cfo_estimator.sv:282: '!dsp_in_reset' stuck at 1, in the logic of u_estimator.pair_go
            note: survivor 99 (control): cfo_xcorr.sv:115: u_xcorr.step[18] stuck at 0 ...
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared

    SIGNOFF PASS golmud_cfo: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures from the run's ``report.json``: worst setup +16.1 ps (functional mode, SS), +127.9 ps at TT and +180.5 ps at FF; worst hold +6.2 ps (shift mode, FF), +7.1 ps in the functional mode at FF, +14.5 ps at TT and +26.0 ps at SS; 107,034 synthesized cells (106,204 logic cells, 21,341 registers), 124,241 placed cells, 18,718.3 um2 of cell area; wire 783,427 um with 1,165,072 vias and no wire above M7; 0 router violations, 0 opens, 0 shorts; DRC 0 violations in the deck's 258 rules on 96 windows at the default draw; power 148.6 mW on the workload at TT (92.3 mW of it the memories at their stated power, 17.5 mW clock, 2.6 mW leakage); static IR drop 2.78% (19.5 mV) on VSS and 2.10% (14.7 mV) on VDD; bench 8 symbols per clk_dsp cycle; coverage 100% of lines and branches; mutants 29 of 30 (96.7%) and 18 of 20 in control logic (90%). The run wrote its 17 recorded figures as the ``golmud_cfo`` rows of ``runs/signoff.csv``, in place of those of release 1.0.

The own checks on the same build passed: clock report at SS (mean insertion 381.4, 450.8 and 456.1 ps; skew 47.0, 40.0, 5.8 and 1.1 ps; 4,947 crossing pairs within 54.1 ps; least setup over every pair of clocks +5.8 ps) and at FF (least hold +4.3 ps, crossing pairs within 28.7 ps); scan shift through 32 chains of 666 to 667 flops (21,333 flops, 3 lockup latches); the four-state reset run; utilization 69.0% and SLVT 8.1% of the logic cells on the placed DEF (limit 35%); the proof of the ECO-stage netlist against the RTL of 1.2 (EQUIVALENT); the floorplan check on the floorplan and the placed database.

Release 1.2 is signed off by this run.

Release run of commit 6159481
-----------------------------

``make release WHOLE_SIGNOFF_JOBS=8`` in a clean clone of commit 6159481, placed beside the project's checkout, with ``build`` a link to an empty folder and nothing else running on the machine. Commit 6159481 changes no design, constraint, flow or test file after 57b5bc2: it adds the record in ``runs/signoff.csv`` and documents. The flow built the same ECO-stage DEF again (sha256 ``b5f51251...``). The flow and the views took about 7 minutes (10:35 to 10:42 UTC, 2026-12-25), ``signoff run signoff/golmud_cfo.toml -j 8 --release`` (sign-off 1.6d) 3,777 s, and the own checks ended at 11:47. An earlier release run of commit 6f58f1c was cut off by a restart of the machine after crossings and decided nothing. Excerpt of the run's lines, each check at its first line, with the mutants' notes:

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 11 s
    PASS  rebuilt      14 of 14 items passed, 11 s
    PASS  size         2 of 2 items passed, 46 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 84 s
    PASS  placement    4 of 4 items passed, 99 s
    PASS  grid         7 of 7 items passed, 180 s
    PASS  crossings    9 of 9 items passed, 247 s
    PASS  design       14 of 14 items passed, 250 s
    PASS  lvs          7 of 7 items passed, 592 s
    PASS  macros       11 of 11 items passed, 1472 s
    PASS  equiv        6 of 6 items passed, 1521 s
    PASS  parasitics   3 of 3 items passed, 2131 s
    PASS  electrical   13 of 13 items passed, 2131 s
    PASS  corners      11 of 11 items passed, 2135 s
    PASS  slack        42 of 42 items passed, 2136 s
    PASS  coverage     3 of 3 items passed, 2136 s
    PASS  bench        17 of 17 items passed, 2653 s
    PASS  rtl          7 of 7 items passed, 2858 s
            note: not a full proof: 1984 of 66467 compare points rest on 20000 random cycles (u_autocorr.gen_detect[0].u_detect.plateau, ...)
    PASS  routing      6 of 6 items passed, 3032 s
    PASS  power        4 of 4 items passed, 3088 s
    PASS  ir           2 of 2 items passed, 3375 s
    PASS  gatesim      24 of 24 items passed, 3517 s
    PASS  drc          3 of 3 items passed, 3540 s
            note: the deck ran on 96 of the die's 476 windows; --seed draws others
            note: 62135 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  exceptions   3 of 3 items passed, 3731 s
    PASS  constrained  19 of 19 items passed, 3732 s
    PASS  clocks       19 of 19 items passed, 3732 s
    PASS  sdc          22 of 22 items passed, 3733 s
    PASS  mutants      2 of 2 items passed, 3777 s
            note: survivor 8 (all): cfo_xcorr.sv:340: bit 0 of '20'(words) + 20'(winner_delay)' stuck at 1 ...
            note: survivor 94 (control): cfo_estimator.sv:282: '!dsp_in_reset' stuck at 1, in the logic of u_estimator.pair_go
            note: survivor 99 (control): cfo_xcorr.sv:115: u_xcorr.step[18] stuck at 0 ...
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s

    SIGNOFF PASS golmud_cfo: 30 passed; not applicable: frozen, antenna, levels, faults

The ``record`` check found every one of the 17 recorded figures of ``runs/signoff.csv`` measured again and equal to the record, none missing and none unlisted: setup slack 0.016108 ns, hold slack 0.006221 ns, 107,034 synthesized cells, 18,718 um2 of cell area, wire 783,427 um, 148.55 mW, 89,650 timed endpoints, 12 exceptions over 492 endpoints, bench 8 symbols per cycle in 33,734 cycles, latest pairing of a late descriptor 5, the period and the max-delay bound of 0.67797 ns, and the die, core and aspect figures of the outline. The run's report adds, not recorded: static IR drop 2.78% (19.5 mV) on VSS and 2.10% (14.7 mV) on VDD; 0 router violations, 0 opens, 0 shorts; DRC 0 violations in 258 rules on 96 windows; coverage 100% of 1,626 lines and 615 branches; the bench's simulation took 33 s in this run (``rtl_simulation_s``), and the same three mutants survived as in the recorded run.

The own checks on the same build passed with the figures of the recorded run: clock report at SS (mean insertion 381.4, 450.8 and 456.1 ps; skew 47.0, 40.0, 5.8 and 1.1 ps; 4,947 crossing pairs within 54.1 ps; least setup over every pair of clocks +5.8 ps) and at FF (least hold +4.3 ps, crossing pairs within 28.7 ps); scan shift through 32 chains of 666 to 667 flops; the four-state reset run; utilization 69.0% and SLVT 8.1% of the logic cells on the placed DEF; the proof of the ECO-stage netlist against the RTL of 1.2 (EQUIVALENT, 36 s); the floorplan check on the floorplan and the placed database.

After the release run, on its build: ``make views-check`` passed (``VIEWS CHECK PASS: 114 of 120 comparisons within 7.0 ps, 6 listed misses``, the six reset comparisons whose bound lies outside the Liberty model), and ``make clock-pairs`` passed in both modes at SS, TT and FF.

CI of commit 994bca1 and the stamps
-----------------------------------

CI on the landing of commit 994bca1 ended with exit 2 after 1,735 s. Its function group passed as before (bench 756 s, mutants 1,217 s, coverage 1,283 s) and the grade's bench stayed open only at the pending ``cordic_meet`` run, but the layout's make stopped at its first target: ``rm: cannot remove 'build/stamps/sources.new': No such file or directory`` (``flow/release.mk``, the sources stamp). CI starts the function group's make in the background beside the layout's make, and both weigh ``build/stamps/sources``. The stamp macro wrote the new hash to one shared file, ``sources.new``, then compared it with the stamp and removed or renamed it, so one make could remove the file that the other was about to remove or compare. The rehearsal of commit 1f4a444 had passed by the order in which the two makes happened to run.

Commit 3dbb48c writes each new hash to a file named after the process of the recipe's shell and renames it onto the stamp. Thirty pairs of ``make sources`` started together on the built checkout failed 17 times with the old macro and none with the new one. The hash covers the same inputs as before, so no stamp changed and no stage was redone. ``.ci/run`` on a clean clone of commit 3dbb48c, with nothing else on the machine, then passed in 1,636 s (27 minutes 16 seconds, 15.7 GB peak resident memory): the function group's bench 708 s, mutants 1,166 s and coverage 1,207 s, with the same three survivors; the route check, the early run (5 passed), the proof and the floorplan checks passed; the grade's bench open only at ``cordic_meet``.

Release run of commit 3dbb48c
-----------------------------

``make release`` in a clean clone of commit 3dbb48c, placed beside the project's checkout, with ``build`` a link to an empty folder and nothing else running on the machine. Commit 3dbb48c changes only the stamp macro of ``flow/flow.mk`` after 6159481, and the flow built the same ECO-stage DEF again (sha256 ``b5f51251...``) in about 5 minutes. The first call, with ``WHOLE_SIGNOFF_JOBS=8``, lost its sign-off run to the kernel's out-of-memory killer after crossings (sign-off's own process at 9.9 GB beside four simulator builds of 6 to 8 GB each); it decided nothing, and the own checks that make ran after it passed. The second call, ``make release WHOLE_SIGNOFF_JOBS=6`` on the same build (14:40 to 15:50 UTC, 2026-12-25; ``signoff run signoff/golmud_cfo.toml -j 6 --release``, sign-off 1.6d, 4,125 s), gave:

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 8 s
    PASS  rebuilt      14 of 14 items passed, 8 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 49 s
    PASS  placement    4 of 4 items passed, 66 s
    PASS  structure    7 of 7 items passed, 79 s
    PASS  grid         7 of 7 items passed, 100 s
    PASS  design       14 of 14 items passed, 122 s
    PASS  crossings    9 of 9 items passed, 339 s
    PASS  lvs          7 of 7 items passed, 509 s
    PASS  equiv        6 of 6 items passed, 838 s
    PASS  macros       11 of 11 items passed, 2094 s
    PASS  coverage     3 of 3 items passed, 2139 s
    PASS  parasitics   3 of 3 items passed, 2269 s
    PASS  electrical   13 of 13 items passed, 2270 s
    PASS  bench        17 of 17 items passed, 2270 s
    PASS  slack        42 of 42 items passed, 2272 s
    PASS  corners      11 of 11 items passed, 2272 s
    PASS  power        4 of 4 items passed, 2502 s
    PASS  rtl          7 of 7 items passed, 2943 s
            note: not a full proof: 1984 of 66467 compare points rest on 20000 random cycles (u_autocorr.gen_detect[0].u_detect.plateau, ...)
    PASS  routing      6 of 6 items passed, 3453 s
    PASS  exceptions   3 of 3 items passed, 3508 s
    PASS  clocks       19 of 19 items passed, 3508 s
    PASS  constrained  19 of 19 items passed, 3508 s
    PASS  sdc          22 of 22 items passed, 3509 s
    PASS  ir           2 of 2 items passed, 3565 s
    PASS  gatesim      24 of 24 items passed, 3700 s
    PASS  drc          3 of 3 items passed, 3945 s
            note: the deck ran on 96 of the die's 476 windows; --seed draws others
            note: 62135 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 4125 s
            note: survivor 8 (all): cfo_xcorr.sv:340: bit 0 of '20'(words) + 20'(winner_delay)' stuck at 1 ...
            note: survivor 94 (control): cfo_estimator.sv:282: '!dsp_in_reset' stuck at 1, in the logic of u_estimator.pair_go
            note: survivor 99 (control): cfo_xcorr.sv:115: u_xcorr.step[18] stuck at 0 ...
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s

    SIGNOFF PASS golmud_cfo: 30 passed; not applicable: frozen, antenna, levels, faults

The ``record`` check found all 17 recorded figures of ``runs/signoff.csv`` measured again and equal to the record. The run's report gives the figures of the recorded run: worst setup +16.1 ps (functional mode, SS), worst hold +6.2 ps (shift mode, FF) and +7.1 ps in the functional mode at FF; wire 783,427 um; 148.6 mW (92.3 mW of it the memories); static IR drop 2.78% (19.5 mV) on VSS. The bench's simulation took 21 s in this run (``rtl_simulation_s``).

The own checks on the same build passed with the figures of the recorded run: clock report at SS (mean insertion 381.4, 450.8 and 456.1 ps; skew 47.0, 40.0, 5.8 and 1.1 ps; 4,947 crossing pairs within 54.1 ps; least setup over every pair of clocks +5.8 ps) and at FF (least hold +4.3 ps, crossing pairs within 28.7 ps); scan shift through 32 chains; the four-state reset run; utilization 69.0% and SLVT 8.1% of the logic cells on the placed DEF; the proof of the ECO-stage netlist against the RTL of 1.2 (EQUIVALENT); the floorplan check on the floorplan and the placed database.

After the release run, on its build (15:50 to 16:03 UTC): ``make views-check`` passed (``VIEWS CHECK PASS: 114 of 120 comparisons within 7.0 ps, 6 listed misses``, the six reset comparisons), ``make clock-pairs`` passed in both modes at SS, TT and FF, and ``make bench-1.1`` gave ``BENCH OUTCOME PASS``: exactly pairing, largest_delay and reset_ring fail on the 1.1 RTL, at ``report_word``, ``fine_report_order`` and ``ring_result_kept``, and the other nine runs pass.
