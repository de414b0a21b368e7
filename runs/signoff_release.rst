Release run with the release bars
=================================

``make release`` in a clean clone of commit c034d58, with an empty build folder. The target rebuilt the flow from synthesis to GDS (about 9 minutes), ran ``signoff run signoff/golmud_cfo.toml -j 4 --release``, under which any open item fails and the run's figures are compared with the committed ``runs/signoff.csv`` instead of written to it, and then the own checks (clock report, checks, equivalence). The whole target took 2 hours 23 minutes, with ``make views clock-pairs views-check`` running beside it on the same build for its first 20 minutes. Commit c034d58 holds the RTL and flow of 041d52c, whose recorded whole run signed the block off (*Whole sign-off run of the closed design*), and adds the bench runs for a missed pilot search and for clk_dsp reset pulses while the pairing is held, the ECO stage's dating of unchanged copies, the release target and documents.

Result
------

``SIGNOFF PASS golmud_cfo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, and the report marks the run as a release run with no check left out. Excerpt of the run's lines::

    PASS  equiv        6 of 6 items passed, 770 s
    PASS  lvs          7 of 7 items passed, 779 s
    PASS  crossings    9 of 9 items passed, 915 s
    PASS  bench        17 of 17 items passed, 3866 s
    PASS  slack        42 of 42 items passed, 3963 s
    PASS  coverage     3 of 3 items passed, 4544 s
    PASS  ir           2 of 2 items passed, 5834 s
    PASS  rtl          7 of 7 items passed, 5864 s
            note: not a full proof: 1999 of 66128 compare points rest on 20000 random cycles
    PASS  routing      6 of 6 items passed, 6488 s
    PASS  gatesim      24 of 24 items passed, 6931 s
    PASS  drc          3 of 3 items passed, 7672 s
            note: the deck ran on 96 of the die's 476 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 7862 s
            note: survivor 99 (control): rtl/cfo_xcorr.sv:115: u_xcorr.step[18] stuck at 0
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS golmud_cfo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Against the record
------------------

Each of the 16 figures in ``runs/signoff.csv`` (written by the run of 041d52c) came out the same in this run, to the digits that the record holds, within the 2% that the ``record`` check allows: setup slack +16.569 ps, hold slack +6.986 ps, 107,179 synthesized cells, cell area 18,381.9 um2, wire length 757,584 um, power 150.252 mW, bench 33,734 cycles at 8 symbols per cycle, 89,198 timed and 492 excepted endpoints, 12 exceptions. The routed layout is therefore the one that the README pictures.

============================  ==============================  ================================
figure                        run of 041d52c (recorded)       this run (release bars)
============================  ==============================  ================================
verdict                       SIGNOFF PASS, 28 passed         SIGNOFF PASS, 29 passed
record                        not applicable (written)        passed, 18 of 18
worst setup, hold slack       +16.6 ps, +7.0 ps               +16.6 ps, +7.0 ps
static IR drop VSS            2.78% (19.4 mV)                 2.78% (19.4 mV)
router, DRC violations        0, 0                            0, 0
lines, branches               100%, 100%                      100%, 100%
mutants, control mutants      30 of 30, 17 of 20              30 of 30, 19 of 20
============================  ==============================  ================================

The two control mutants that the earlier run left alive (the queue position of a match behind the head, and a search that finds no capture) are now caught by the pairing run's missed-search case and the reset_dsp run's reset pulses. The one survivor, bit 18 of the cross-correlator's step count, is argued equivalent in review row F11; the mutants check did not prove it so within its minute.

Own checks
----------

On the same build, after the run, all passed:

- clock report at SS: mean insertion 379.4 ps (clk_dsp), 449.0 ps (clk_h), 444.0 ps (clk_q); skew 40.5, 34.2, 6.2 and 1.6 ps (clk_ring); 4,870 crossing flop pairs with at most 49.3 ps between their clock arrivals; at FF the worst hold over every pair of clocks is +7.0 ps;
- scan shift through every chain, the four-state reset run, the floorplan check, utilization 68.4% of the core at placement and an SLVT share of 7.8% of the logic cells;
- the proof that the ECO-stage netlist equals the RTL with scan held off (67 s).

Hand-off views on this build
----------------------------

``make views clock-pairs views-check`` on the same build rebuilt every view from the ECO-stage layout, and ``layout.txt`` records that the DEF equals the one in the sign-off run folder. Each timing model was written in a session with one corner loaded. The clock-pair report passed in both modes at SS, TT and FF, with the same figures as the run record *Views and clock pairs of the layout with the pilot search* (least setup +11.0 ps, clk_dsp to clk_h +149.6 ps, clk_h to clk_dsp +76.6 ps at SS), and the views check gave ``VIEWS CHECK PASS: 114 of 120 comparisons within 7.0 ps, 6 listed misses``, the six being the reset comparisons that the model cannot hold.

Not checked
-----------

This run, like every run, judged none of the LEF or Liberty views (no ``[[rebuilt]]`` entry, no test top holding the block as a hardened macro). The ``rtl`` check's equivalence rests on random cycles for 1,999 of its 66,128 compare points, and the DRC deck ran on 96 of the die's 476 windows; the own equivalence proof above covers the whole netlist with scan held off.
