First full pass: clock tree, routing and GDS
============================================

This is the first layout that meets every clock target on extracted wires and passes the slack and electrical groups of sign-off. It was built from commit 4d64d3f (RTL hash 08cc75c79f82, ``HYPOTHESES`` = 4) by ``make gds``, with the flow's scripts as they stand in the working tree, and checked with ``make clock-report``, ``make check-floorplan`` and three partial sign-off runs. The whole flow from synthesis to GDS takes about 3.5 minutes on 8 threads.

Clock plan
----------

The tree has one root for clk_dsp, the scan clock mux fixed at the clock pin in the middle of the south edge, with the two divider clock gates just north of it. The tree is balanced and then scheduled, with offsets in ps against the bulk of the clk_dsp registers:

=============================================  =======  =======
registers                                      count    offset
=============================================  =======  =======
clk_dsp, no crossing                           11,967   0
clk_dsp, exchanging data with clk_h or clk_q   2,227    +25
clk_dsp memories                               17       -15
clk_h, exchanging data with clk_dsp            514      +50
clk_h, others                                  3,454    +80
clk_h memory (ONU table)                       1        +65
clk_q                                          783      +69
=============================================  =======  =======

Five buffers behind the clk_dsp mux bring the clk_dsp mean to 380 ps, the last one sized again on global routes. The ring tree gets 11 buffers behind its own mux, which stands at the middle of the ring node's registers, up to the middle of the clk_dsp and clk_h means in the functional mode. In shift mode clk_scan comes from the north edge and reaches the ring mux sooner than the clk_dsp mux, so there the ring registers arrive with the clk_dsp registers and 78 ps before the clk_h ones (means at the slow corner: ring 455.6 ps, clk_dsp 459.6 ps, clk_h 533.8 ps). Hold repair covers the difference, and balancing the ring tree on the shift-mode arrivals instead was not tried. The memory clock pins hang on the register tree. The tree keeps to 20 ps of unplanned skew and 60 ps of slew at the registers (slow corner).

Results
-------

``scripts/clock_report.tcl`` on the routed database, slow corner, extracted wires::

      clock       sinks      mean  earliest    latest      skew  memories
      clk_dsp     14211     380.2     360.6     403.6      43.1 360.6..369.0
      clk_h        3969     454.4     427.0     460.7      33.7 449.9..449.9
      clk_q         783     443.4     439.6     445.5       5.9 -
      clk_ring      125     410.2     409.4     411.1       1.7 -
    PASS crossing_flops         4834 pairs, 0 over 60 ps, largest 47.7 ps
    CLOCK REPORT PASS

Worst slack by pair of clocks (setup at the slow corner, hold at the fast one, both from the clock report)::

    launch    capture     setup ps   hold ps
    clk_dsp   clk_dsp         13.4       1.2
    clk_dsp   clk_h           75.7      22.8
    clk_dsp   clk_q          345.9      15.4
    clk_h     clk_dsp        139.6      32.1
    clk_h     clk_h           60.0       8.8
    clk_q     clk_dsp        333.1      60.2
    clk_q     clk_q          960.4      10.1
    clk_h and clk_q have no path between them either way.

Stage by stage, from the flow's own reports. Setup is at the slow corner and hold at the fast one, in the functional mode, and the shift mode is timed from the tree onwards.

=============  ===========  =========  ==========  ==========  ========  =========  =======
stage          clk_dsp WNS  TNS        hold WNS    shift hold  overflow  area um2   cells
=============  ===========  =========  ==========  ==========  ========  =========  =======
place          +14.5 ps     0          ideal       not timed   0 *       16,436.8   108,069
tree           -9.5 ps      -48.7 ps   -39.1 ps    -73.9 ps    -         16,839.9   109,816
cts            +7.7 ps      0          +5.5 ps     +5.5 ps     -         17,469.3   116,815
route          +13.4 ps     0          +5.7 ps     +7.8 ps     0         17,592.9   118,681
=============  ===========  =========  ==========  ==========  ========  =========  =======

\* on the trial placement, see ``trial_placement.rst``.

The tree row is before repair. Hold WNS is the worst over the functional clocks. For clk_dsp at the fast corner the route stage's own session reads 5.7 ps, the clock report (the kept SPEF, one corner a session) 1.2 ps and sign-off 4.7 ps. The router ends with no violation, the global route with no overflow after two extra rounds, and the tightest place of the global route is at the south edge near x = 140 um (118% of what detailed routing fills with ease, 3.4% of the die above 100%). Utilization is 68.9% with the memories, SLVT 6.9% of the cells.

Sign-off, ``--only slack,electrical``::

    PASS  electrical   13 of 13 items passed, 383 s
    PASS  slack        42 of 42 items passed, 385 s
    figures: period_ns=0.67797 setup_slack_ns=0.0192 hold_slack_ns=0.004683

Sign-off, ``--only clocks,placement,macros,grid,routing,antenna,sdc,constrained,exceptions``::

    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 51 s
    PASS  grid         7 of 7 items passed, 84 s
    PASS  macros       11 of 11 items passed, 304 s
    PASS  routing      6 of 6 items passed, 712 s
    PASS  exceptions   3 of 3 items passed, 1533 s
    PASS  clocks       19 of 19 items passed, 1533 s
    PASS  constrained  19 of 19 items passed, 1533 s
    PASS  sdc          22 of 22 items passed, 1534 s

The routing group runs the router's checker afresh and traces opens and shorts, so the layout has no router violation by sign-off's reading either. The clocks group holds the clock-pin slew at the typical corner to 60 ps and the port registers to their clock's mean arrival.

Sign-off, ``--only drc,lvs``, on the GDS with the memories as outline and pin labels (see ``gds_abstract.rst``)::

    PASS  lvs          7 of 7 items passed, 215 s
    PASS  drc          3 of 3 items passed, 486 s
            note: the deck ran on 96 of the die's 476 windows; --seed draws others
            note: 60857 markers lie in 11 rules that stock blocks break too, and are not judged

Hold cells
----------

Hold repair added 9,104 buffers, about 7.7% of the cells. Counted by what the last buffer of each chain drives: 2,316 chains end at a scan input, 1,383 at a flop's data input, 505 at logic and 359 at a memory input. The memories, scheduled 15 ps early, took far fewer than the 1,300 to 2,500 that review finding R15 foresaw. The scan inputs take the most, because the chains are stitched by place and so link registers whose clocks the plan sets up to 30 ps apart, with nothing between QN and the next SI. Stitching each chain within one offset group, or freeing the kit's delay cells for hold repair, could save many of these, and neither was tried.

Not checked
-----------

Power, IR drop, the bench on the final netlist and equivalence of the final netlist were not run, nor sign-off as a whole. The DRC deck ran on a fifth of the die's windows. The memories have typical views only, so every figure on a path through them is an estimate, and the decks do not look inside them. Setup repair rebuilt cones of logic (528 of them after the tree), which only an equivalence run on the final netlist will clear.
