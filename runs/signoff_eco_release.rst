Release run of release 1.1 with the release bars
================================================

``make eco-release`` in a clean clone of commit 267a8f1, placed beside the project's checkout so that ``lock`` compares the locked limits, with ``build`` a link to an empty folder. The target built the 1.0 flow from synthesis through the ECO stage, the patched copy of the sources, its synthesis, the functional ECO, its repair stage and GDS (about 6 minutes in all on this machine, since every stage started empty), and the views with their hand-off copies; it then ran ``signoff run signoff/golmud_cfo_eco.toml -j 6 --release --out build/signoff/golmud_cfo-eco``, under which any open item fails and the run's figures are compared with the committed ``golmud_cfo-eco`` rows of ``runs/signoff.csv`` instead of written to them, and then the own checks. The whole target took 74 minutes (01:30 to 02:44 UTC, 2026-12-24), with nothing else running on the machine. Commit 267a8f1 holds the design, bench, constraints, flow and configuration of d5760c5, whose recorded whole run is *Whole sign-off run of release 1.1 (the functional ECO)*, and adds only documents and run records.

Result
------

``SIGNOFF PASS golmud_cfo-eco: 31 passed; not applicable: antenna, levels, faults``. The report marks the run as a release run and lists no check as not run. Excerpt of the run's lines, each check at its first line::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      14 of 14 items passed, 7 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 50 s
    PASS  placement    4 of 4 items passed, 74 s
    PASS  structure    7 of 7 items passed, 94 s
    PASS  grid         7 of 7 items passed, 159 s
    PASS  design       14 of 14 items passed, 215 s
    PASS  frozen       7 of 7 items passed, 314 s
    PASS  lvs          7 of 7 items passed, 505 s
    PASS  equiv        6 of 6 items passed, 612 s
    PASS  parasitics   3 of 3 items passed, 1118 s
    PASS  electrical   13 of 13 items passed, 1118 s
    PASS  slack        42 of 42 items passed, 1121 s
    PASS  corners      11 of 11 items passed, 1121 s
    PASS  crossings    9 of 9 items passed, 1225 s
    PASS  coverage     3 of 3 items passed, 1803 s
    PASS  macros       11 of 11 items passed, 2306 s
    PASS  bench        17 of 17 items passed, 2321 s
    PASS  rtl          7 of 7 items passed, 2441 s
    PASS  routing      6 of 6 items passed, 2518 s
    PASS  power        4 of 4 items passed, 2549 s
    PASS  ir           2 of 2 items passed, 2797 s
    PASS  exceptions   3 of 3 items passed, 2953 s
    PASS  clocks       19 of 19 items passed, 2954 s
    PASS  constrained  19 of 19 items passed, 2954 s
    PASS  sdc          22 of 22 items passed, 2956 s
    PASS  gatesim      24 of 24 items passed, 3016 s
    PASS  drc          3 of 3 items passed, 3383 s
    PASS  mutants      2 of 2 items passed, 3563 s
            note: survivor 94 (control): .../eco/src/rtl/cfo_estimator.sv:282: '!dsp_in_reset' stuck at 1, in the logic of u_estimator.pair_go
            note: survivor 99 (control): .../eco/src/rtl/cfo_xcorr.sv:115: u_xcorr.step[18] stuck at 0 in 'step <= step + 20'd1;', in the logic of u_xcorr.step
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS golmud_cfo-eco: 31 passed; not applicable: antenna, levels, faults

(The survivors' paths are shortened here; the report names the build folder.)

Against the record
------------------

Each of the 17 figures of the ``golmud_cfo-eco`` rows in ``runs/signoff.csv`` (written by the run of d5760c5) came out the same in this run, to the digits that the record holds, and the ``record`` check passed all 19 items (no figure missing on either side): setup slack +16.446 ps, hold slack +7.087 ps, 107,039 synthesized cells, cell area 18,383 um2, wire length 758,152 um, power 150.25 mW, bench 33,734 cycles at 8 symbols per cycle with the latest pairing of the late-descriptor case at 5 clk_h cycles, 89,198 timed and 492 excepted endpoints, 12 exceptions, die 44,116 um2 at 2.5:1.

============================  ==============================  ================================
figure                        run of d5760c5 (recorded)       this run (release bars)
============================  ==============================  ================================
verdict                       SIGNOFF PASS, 30 passed         SIGNOFF PASS, 31 passed
record                        not applicable (written)        passed, 19 of 19
worst setup, hold slack       +16.4 ps, +7.1 ps               +16.4 ps, +7.1 ps
static IR drop VSS           2.78%                           2.78% (19.4 mV; VDD 2.11%)
router, DRC violations        0, 0                            0, 0 (96 of 476 windows)
lines, branches               100%, 100%                      100%, 100% (1,616 and 604)
mutants, control mutants      30 of 30, 18 of 20              30 of 30, 18 of 20
frozen, rebuilt               7 of 7, 14 of 14                7 of 7, 14 of 14
============================  ==============================  ================================

The goals on the frozen figures: 22 cells added (at most 22), 6 removed (at most 18), 0 resized, 0 moved, 55 nets rerouted (at most 86). The ECO's first run on commit bcc445c (*Functional ECO of release 1.1 on the 1.0 layout*) counted 56 rerouted nets; the whole run of d5760c5 does not show the figure in its record, so which of the two it gave is not known.

Own checks
----------

On the same build, after the run, all passed:

- clock report at SS: mean insertion 379.5 ps (clk_dsp), 449.0 ps (clk_h), 444.0 ps (clk_q); skew 40.5, 34.3, 6.2 and 1.6 ps (clk_ring); 4,870 crossing flop pairs within 49.3 ps; worst setup over every pair of clocks +11.0 ps; at FF skew 31.0, 30.5, 6.0 and 3.4 ps, crossing pairs within 28.2 ps and worst hold over every pair of clocks +7.0 ps;
- scan shift through 32 chains of 663 or 664 flops (21,220 in all, shift time 664 clk_scan cycles);
- the four-state reset run: no unknown on any control output from clk_dsp cycle 48 to 384;
- utilization 71.0% of the core, SLVT share 7.7% of the logic cells (7.0% of their area), limit 35%;
- the floorplan check on the ECO database (outline 332.10 x 132.84 um, 2.5:1, memories, pins, supply grid, 32 scan chains with 3 lockup latches);
- the proof that the ECO's routed netlist equals the patched RTL with scan held off: EQUIVALENT, 33 s.

Hand-off views on this build
----------------------------

The views were rebuilt from the ECO layout as part of the target, and ``rebuilt`` found every committed file in ``views/`` equal to its rebuilt copy (the LEF, SDC and pin order byte for byte, the Liberty models entry by entry). After the target, ``make eco-views-check eco-clock-pairs`` ran on the same build (2 minutes, beside the mutants checks at seeds 12 and 13 on another build):

- views check: ``VIEWS CHECK PASS: 114 of 120 comparisons within 7.0 ps, 6 listed misses``, the six being the reset comparisons that the model cannot hold, as for 1.0;
- clock pairs: ``CLOCK PAIRS PASS`` for func and shift at SS, TT and FF; at func SS the least setup slack is +11.0 ps (clk_dsp to clk_dsp), clk_dsp to clk_h +149.6 ps, clk_dsp to clk_q +155.2 ps, clk_h to clk_dsp +78.7 ps and clk_q to clk_dsp +375.6 ps; at func FF the least hold slack is +7.0 ps (clk_dsp to clk_dsp).

Not checked
-----------

The DRC deck ran on 96 of the die's 476 windows (the default draw); the ten further draws of *DRC of the ECO GDS at ten draws* cover 312 of them, none over the SRAMs. The ``rtl`` check's equivalence rests in part on random cycles; the own proof above covers the whole netlist with scan held off. No test top holds the block as a hardened macro.

Second release run, with the bench of c10b6b0
---------------------------------------------

A release run of commit 9425f1f, started in a clean clone after the whole run of c10b6b0, was cut off when the machine was shut down, after its ``lock`` to ``equiv`` checks had passed; it decided nothing and left no report.

``make eco-release`` then ran in a clean clone of commit ed07e1a, placed beside the project's checkout, with ``build`` a link to an empty folder, as above: every layout stage built from nothing, the views, ``signoff run signoff/golmud_cfo_eco.toml -j 6 --release --out build/signoff/golmud_cfo-eco`` and the own checks. Commit ed07e1a holds the design, bench, constraints, flow and configuration of c10b6b0, whose recorded whole run is the section *Second whole run, with the bench of c10b6b0* of *Whole sign-off run of release 1.1 (the functional ECO)*, and adds only documents and run records. The whole target took 113 minutes (06:07 to 08:01 UTC, 2026-12-24), the sign-off run 6,022 s of it, with nothing else running on the machine; the same checks ran slower than in the first release run (``electrical`` ended at 3,272 s against 1,118 s), on the same machine and sign-off version 1.6d.

``SIGNOFF PASS golmud_cfo-eco: 31 passed; not applicable: antenna, levels, faults``. Excerpt, each check at its first line::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      14 of 14 items passed, 12 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 81 s
    PASS  structure    7 of 7 items passed, 118 s
    PASS  placement    4 of 4 items passed, 128 s
    PASS  crossings    9 of 9 items passed, 282 s
    PASS  design       14 of 14 items passed, 333 s
    PASS  frozen       7 of 7 items passed, 589 s
    PASS  lvs          7 of 7 items passed, 929 s
    PASS  grid         7 of 7 items passed, 1176 s
    PASS  equiv        6 of 6 items passed, 1195 s
    PASS  electrical   13 of 13 items passed, 3272 s
    PASS  parasitics   3 of 3 items passed, 3276 s
    PASS  slack        42 of 42 items passed, 3283 s
    PASS  corners      11 of 11 items passed, 3283 s
    PASS  bench        17 of 17 items passed, 3618 s
    PASS  coverage     3 of 3 items passed, 3644 s
    PASS  macros       11 of 11 items passed, 3811 s
    PASS  rtl          7 of 7 items passed, 4001 s
    PASS  power        4 of 4 items passed, 4220 s
    PASS  routing      6 of 6 items passed, 4692 s
    PASS  ir           2 of 2 items passed, 4709 s
    PASS  gatesim      24 of 24 items passed, 4738 s
    PASS  drc          3 of 3 items passed, 5825 s
    PASS  exceptions   3 of 3 items passed, 5892 s
    PASS  constrained  19 of 19 items passed, 5894 s
    PASS  clocks       19 of 19 items passed, 5894 s
    PASS  sdc          22 of 22 items passed, 5896 s
    PASS  mutants      2 of 2 items passed, 6022 s
            note: survivor 94 (control): .../eco/src/rtl/cfo_estimator.sv:282: '!dsp_in_reset' stuck at 1, in the logic of u_estimator.pair_go
            note: survivor 99 (control): .../eco/src/rtl/cfo_xcorr.sv:115: u_xcorr.step[18] stuck at 0 in 'step <= step + 20'd1;', in the logic of u_xcorr.step
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS golmud_cfo-eco: 31 passed; not applicable: antenna, levels, faults

The ``record`` check passed all 19 items: the 17 figures of the ``golmud_cfo-eco`` rows of ``runs/signoff.csv`` came out the same (setup slack +16.446 ps, hold slack +7.087 ps, 107,039 synthesized cells, 150.25 mW, bench 33,734 cycles at 8 symbols per cycle, latest pairing of the late-descriptor case at 5 clk_h cycles, 89,198 timed and 492 excepted endpoints). The mutants check at the default draw gave 30 of 30 and 18 of 20 in control logic, as in every 1.1 run.

The own checks on the same build all passed, with the figures of the first release run: clock report (mean insertion 379.5, 449.0 and 444.0 ps; skew 40.5, 34.3, 6.2 and 1.6 ps; 4,870 crossing pairs within 49.3 ps), scan shift through 32 chains of 663 or 664 flops (21,220), the four-state reset run, SLVT share 7.7% of the logic cells, the floorplan check, and the proof of the ECO's routed netlist against the patched RTL (EQUIVALENT, 41 s). After the target, ``make eco-views-check eco-clock-pairs`` on the same build (3 minutes, beside a CI run on another clone) gave ``VIEWS CHECK PASS: 114 of 120 comparisons within 7.0 ps, 6 listed misses`` and ``CLOCK PAIRS PASS`` for func and shift at SS, TT and FF, with the least setup slack +11.0 ps and the least hold slack +7.0 ps (clk_dsp to clk_dsp). What is not checked is as stated above.
