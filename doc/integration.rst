golmud_cfo integration notes
============================

golmud_cfo is a flat hard block of 332.10 x 132.84 um on ASAP7, one per upstream port on the DSP spine, between the adaptive equalizer and the FEC decoder. It runs on clk_dsp (1.475 GHz) from the spine, makes clk_h and clk_q (clk_dsp divided by 2 and 4) inside itself, and has clk_ring (200 MHz) for the register ring and clk_scan for scan shift. It holds 16 ``fakeram_256x64`` and two ``fakeram7_256x32`` memories. Signals are routed up to M7, and M8 and M9 carry the supply mesh.

Every view is made from the layout of the flow's ECO stage, the stage that sign-off judges and that the GDS streams. The figures below come from ``make views clock-pairs views-check clock-report`` on the ECO-stage layout that ``make signoff`` built in a clean clone of commit 6f9e894 (the RTL with the pilot search, ``HYPOTHESES`` = 4). ``layout.txt`` confirmed that this DEF equals the one in that clone's sign-off run folder. The whole sign-off run of commit 041d52c signed this layout off (SIGNOFF PASS, run record *Whole sign-off run of the closed design*): its flow built the same DEF byte for byte, and the same targets run again on that run's build gave the same views check result (114 of 120 comparisons within 7.0 ps, the 6 reset comparisons listed) and the same clock-pair figures. The release run of commit c034d58 (``make release`` in a clean clone, SIGNOFF PASS with the release bars, run record *Release run with the release bars*) built the same layout again, its figures equal to the record, and ``make views clock-pairs views-check`` on its build gave the same views check result and clock-pair figures once more. Release 1.1 is a functional ECO on that layout, with its views, figures and one change on the MAC link in the section *Release 1.1*. Releases 1.2, 1.3 and 1.4 are new layouts on the same floorplan, grid, pins and constraints, with their views, figures and changes at the ports in the sections *Release 1.2*, *Release 1.3* and *Release 1.4*. Release 1.4 is the current release, and its views are the ones committed in ``views/``.

Views
-----

``make views`` builds every view into ``build/flow/views`` from the committed files. Each view also has a target of its own.

================================  ==========================================  ==================
view                              file                                        target
================================  ==========================================  ==================
layout as signed off              ``golmud_cfo.gds``, a copy of the flow's    ``views-gds``
                                  ``final.gds``
abstract                          ``golmud_cfo.lef``                          ``views-lef``
timing model, mode by corner      ``golmud_cfo_MODE_CORNER.lib`` (func and    ``views-lib``
                                  shift at SS, TT and FF)
netlist                           ``golmud_cfo.v`` (logic only),              ``views-netlist``
                                  ``golmud_cfo.physical.v`` (with taps,
                                  fillers and supply connections)
parasitics                        ``golmud_cfo.spef``                         ``views-spef``
constraints, mode by corner       ``golmud_cfo_MODE_CORNER.sdc``, and         ``views-sdc``
                                  ``model/golmud_cfo_MODE_CORNER.sdc`` for a
                                  top around the timing model
pin order                         ``pin_order.txt``                           ``views-pins``
================================  ==========================================  ==================

``layout.txt`` names the DEF that the views came from with its digest. When a sign-off run is at hand in ``build/signoff/golmud_cfo``, the target fails unless that run's DEF equals the ECO-stage DEF (comment lines aside), and the file says which was used.

- The LEF gives the outline, every signal pin on M5 at its place on the die edge, the supply pins on M9 as drawn, the M8 mesh as obstruction shapes, and M1 to M7 blocked over the whole block.
- Each timing model is written in a session with one corner loaded, from the hand-off SDC without ``set_driving_cell``. With several corners loaded the fast view took the slow clock-to-output, and a driving cell on the clock port would be counted into every arc.
- ASAP7 has one set of extraction rules, so one SPEF serves every corner.
- The hand-off SDC names no path or helper of the build machine. Each port budget is written as a number that holds its clock's latency, and every exception keeps its comment.

Pins
----

Both long edges carry their pins on M5, spread a whole number of tracks apart and centred on the die. The order is ``flow/pin_order.txt``, copied into the views.

=====  =====  =========  ================================================================================
edge   pins   pitch      order from the west end
=====  =====  =========  ================================================================================
south  1,041  0.288 um   input lane k followed by output lanes 4k to 4k + 3, for k = 0 to 3, then the
                         middle group (i_eq_valid, i_eq_sync, o_fec_valid, o_fec_sob, o_fec_eob,
                         rst_dsp_n, rst_h_n, rst_q_n, clk_dsp, o_fec_onu), then lanes 4 to 7 alike
north  219    1.488 um   scan group 0, MAC descriptor link, scan group 1, clk_scan, test_mode, scan_en,
                         clk_ring, rst_ring_n, ring in and out, scan group 2, MAC report link, scan group 3
=====  =====  =========  ================================================================================

clk_dsp is the 521st south pin and enters at x = 166.04 um, the middle of the south edge. The clock mux that roots the tree stands just inside it, with the two divider clock gates north of the mux.

Clocks
------

Insertion delay is the mean arrival of the rising edge at a clock's registers, counted from the clk_dsp pin with the port's driving cell, midway between early and late. Skew spans registers and memory clock pins. The figures come from ``make clock-report`` on the layout named above.

==========  ======  ============  ===========  ===========
clock       target  SS mean (ps)  SS skew      FF skew
==========  ======  ============  ===========  ===========
clk_dsp     380     379.4         40.5         31.0
clk_h       450     449.0         34.2         30.4
clk_q       450     444.0         6.2          6.0
clk_ring                          1.6          3.4
==========  ======  ============  ===========  ===========

The largest difference between a clk_dsp register and a clk_h or clk_q register that it exchanges data with is 49.3 ps at SS and 28.2 ps at FF, over 4,870 pairs, against 60 ps.

The spine neighbours must have the same insertion delays, because every port budget counts from this block's mean arrival.

Divided clocks and the strobe
-----------------------------

The MAC link (``i_mac_*``, ``o_mac_*``) runs on clk_h and the FEC output (``o_fec_*``) on clk_q. Both clocks rise on the clk_dsp edge after the one that samples ``i_eq_sync`` high. The spine sends the strobe to every block in the same cycle, and the MAC and the FEC decoder must set the phase of their own divided clocks from the same strobe, so that their edges fall on ours. The rules for a later strobe, and the idle ports before the first one, are in the interface specification (section *Clocks and the strobe*).

The timing model has one clock pin for clk_dsp, clk_h and clk_q. Its arcs for the MAC and FEC ports count from that pin and hold the divided clocks' latency. A top gives them their real clock and phase with two generated clocks on the spine clock that reaches the block's clk_dsp pin, with the divider's edges, and cuts the two other clocks at each port's pin. In the model SDC of the test top these lines read:

::

    create_generated_clock -name clk_h -source [get_ports clk_dsp] -master_clock clk_dsp -edges {1 2 5} -add [get_ports clk_dsp]
    create_generated_clock -name clk_q -source [get_ports clk_dsp] -master_clock clk_dsp -edges {1 2 9} -add [get_ports clk_dsp]
    set_false_path -from [get_clocks {clk_dsp clk_h}] -through [get_pins {u_golmud_cfo/o_fec_data[*] ...}]

In a chip top, clk_h and clk_q should be the very clocks of the MAC and the FEC decoder. A generated clock placed on the block's clk_dsp pin itself stopped clk_dsp at that pin in our timer, so that the clk_dsp ports were not timed at all.

``make views-check`` shows that this times the ports at their real clock: through the model, the worst setup and hold slack of ``o_fec`` and ``o_mac`` lies within 1.1 ps of flat timing of the routed block in both modes at all three corners, and that of ``i_mac`` within 3.9 ps (for example ``o_fec`` setup 874.89 ps against 874.96 ps at SS). Timed at clk_dsp instead, the FEC outputs would have one clk_dsp period in place of four.

Every path between clk_dsp, clk_h and clk_q inside the block is timed at the real ratio, with no exception between them. ``make clock-pairs`` gives the worst setup and hold slack of every ordered pair of clocks, in both modes at every corner, with the endpoint of each worst path and the time between the launching and the capturing edge. It fails on a negative pair, on a listed pair with no path reported, and on a pair that is timed but not listed. On the layout above every pair is positive, the least being clk_dsp to clk_dsp hold at FF (7.0 ps, at ``u_input/in_beat[160]``) and setup at SS (11.0 ps, at a hypothesis metric register of the cross-correlator). clk_h and clk_q meet only where a scan chain passes through a lockup latch, and clk_ring meets clk_dsp and clk_h only through the ring node's handshakes, whose paths the constraints bound at one clk_dsp period.

Resets
------

Each domain has its own asynchronous, active-low reset. Its synchronizer takes the pin at once, and the reset leaves behind it assert at the second edge of the domain's clock after the pin falls and release at the fourth edge after it rises. The clk_h and clk_q leaves also wait for the strobe. No port accepts a transfer while the logic behind it is in reset.

==============  =====================================================================================
reset           alone it clears
==============  =====================================================================================
``rst_dsp_n``   the clk_dsp logic and configuration, and bursts in flight are reported with status 3
``rst_h_n``     the estimator's queues, configuration and ONU valid bits, and their reports are lost
``rst_q_n``     the FEC output registers, so that a payload in progress is cut
``rst_ring_n``  the ring node alone
==============  =====================================================================================

All three of ``rst_dsp_n``, ``rst_h_n`` and ``rst_q_n`` together return the logic to its state after power-up, which waits for a strobe. The pilot memory and the ONU table keep their contents through every reset, all three together included. The full rules are in the interface specification (section *Ready and valid around resets*).

The constraints bound each reset from its pin to the first synchronizer stage by one clk_dsp period, ignoring clock latency. Flat timing leaves 642.6 ps of that period at SS, 650.6 ps at TT and 657.4 ps at FF, which is what the top's reset wiring up to the pin may take. The timing model cannot carry this bound, because its reset arcs hold the block's own clock latency, which the bound ignores: through the model the slack reads 224 to 430 ps too high. The top must time the resets against the flat figures above.

Port budgets
------------

Each budget counts from the mean clock arrival at this block's registers, as the neighbours' trees match ours. The hand-off SDC writes each one as a number that already holds the clock latency (``-source_latency_included -network_latency_included``), taken at the register that sign-off's port timing refers to: for an input its late arrival with the latest budget and its early arrival with the earliest, for an output the other way round.

==============  ========  =========  ===================  ====================================
ports           clock     direction  budget (ps)          hand-off value at SS, max / min (ps)
==============  ========  =========  ===================  ====================================
``i_eq_*``      clk_dsp   in         270                  670.19 / 351.24
``o_fec_*``     clk_q     out        1,220                806.80 / -472.98
``i_mac_*``     clk_h     in         680                  1,164.84 / 422.28
``o_mac_*``     clk_h     out        680                  257.72 / -484.84
``i_ring_*``    clk_ring  in         2,500                2,939.00 / 387.17
``o_ring_*``    clk_ring  out        2,500                2,112.83 / -439.00
scan ports      chain's   both       half its period
``rst_*``       none      in         one clk_dsp period
shift mode      clk_scan  both       5,000
==============  ========  =========  ===================  ====================================

Each ``scan_in`` and ``scan_out`` port is timed on the clock of the chain part that it meets. Flat timing under the hand-off SDC equals flat timing under the committed SDC on every input group, and reads up to 55 ps less slack on the output groups, because the committed constraint also credits the clock path that an output's register shares with the reference register.

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, M7 straps at 10.8 um, and an M8 and M9 mesh of 1.6 um straps at 21.6 um. The supply pins ``VDD`` and ``VSS`` are the M9 straps, which run north to south over the core and alternate between the two nets. The top joins them on M9 or above, and must not route over the block below M8.

The whole sign-off run of commit 041d52c, on this layout, measured 150.3 mW on the bench's workload at TT at the signed-off period, with the memories at their stated power, and a static IR drop of 2.11% on VDD and 2.78% (19.4 mV) on VSS. The drops of the block and of the chip's grid add, so the chip's grid must deliver the block's M9 pins within the part of the 3% limit that the block leaves. Release 1.1 keeps this grid and these figures, so with 2.78% on VSS and 2.11% on VDD the chip's grid may take 0.22% and 0.89% at the block's M9 pins.

Memories
--------

The memories have one typical timing view, which is read at every corner with twice the cell derate (10%). Every figure on a path through a memory is therefore an estimate, and so are the timing models' arcs wherever a boundary path passes a memory. The GDS holds each memory as its outline and pin labels only (run record *GDS: the memories' abstract against the DRC deck*), so the chip's GDS merge must supply the layouts of ``fakeram_256x64`` and ``fakeram7_256x32`` under those names. The DRC and LVS decks never looked inside them.

Checks of the views
-------------------

``make views-check`` times the block through its Liberty model and LEF in a test top, with the model SDC, and compares each port group's worst setup and hold slack with flat timing of the routed block under the hand-off SDC, in both modes at every corner. The tolerance is ``VIEWS_CHECK_TOLERANCE``, 7 ps, about 1% of the clk_dsp period. Flat timing under the committed SDC is shown beside them and not judged. On the layout above 114 of the 120 comparisons pass, and the other six are the resets. The largest difference was 3.86 ps, on ``i_mac`` setup in shift mode at FF. On the layout before the pilot search a scan input's setup at TT differed by 5.45 ps, where the model takes the slew at its pin and the flat block the port's own net. The reset comparison is a listed miss (``VIEWS_CHECK_KNOWN``), and the check fails if it ever passes. ``make views-check-bad`` adds 30 ps to every ``o_fec`` arc of the func SS model, and the check fails on the ``o_fec`` group alone (setup -31.3 ps, hold +28.3 ps). The same target gives ``views-layout`` a sign-off run whose DEF is the placed layout's, and the views stop there. ``make clock-pairs-bad`` adds a false path from clk_dsp to clk_h, and the pair check fails on that pair alone.

Sign-off can judge a part of the views. With the LEF and Liberty committed and listed under ``[[rebuilt]]``, it checks that they equal the ones just built (Liberty within 1% or 0.5 ps). With a test top configured as in the sign-off help on levels, holding this block as a hardened macro with its LEF, GDS and Liberty, it checks that the LEF, Liberty and model agree on pins, that each view was written with one corner loaded, and the merged GDS in DRC and LVS. It does not judge the Liberty against the layout, flat timing across the levels, or whether the levels' budgets match, which is what ``make views-check`` covers.

Not checked
-----------

- The LEF has not been read by a router at a top, and no top has merged the GDS or run DRC and LVS with it. The physical netlist has not been used in an LVS run.
- The timing models are compared by each port group's worst setup and hold slack only. Pin capacitances, transition and capacitance limits, pulse-width and clock-tree arcs were not compared with the layout.
- The reset bound is outside the timing model, as above.

Open items
----------

- The chip's GDS merge needs the memories' layouts.
- The resets are timed from the flat figures, outside the timing model.

Release 1.1
-----------

Release 1.1 changes one rule on the MAC link, and nothing at the pins. The descriptor ready is also low from the second cycle after a descriptor is taken for retirement until the cycle after its no-burst report enters the report queue, so a MAC may now send error descriptors on every clk_h cycle: at most one error report enters the report queue ahead of a waiting no-burst report. The MAC must still have a descriptor in the queue when its burst's plateau event reaches the estimator, and should keep successive windows at least 4 clk_h cycles apart (interface specification, MAC link).

The views of 1.1 come from the ECO's layout (``make eco-views``, in ``build/eco/flow/views``). The LEF, the six Liberty models, the six hand-off SDC files and the pin order are committed in ``views/``, each with a header that names its generator, and the ECO's sign-off configuration holds them to the layout (``rebuilt``). The LEF and the pin order are the same as those of 1.0, since the ECO keeps ports, pins and outline. ``make eco-views-check eco-clock-pairs`` on the ECO's layout of commit 6046559 gave the same views check result as 1.0 (114 of 120 comparisons within 7.0 ps, the 6 reset comparisons listed) and CLOCK PAIRS PASS in both modes at SS, TT and FF, with the least setup slack +11.0 ps (clk_dsp to clk_dsp, SS), clk_dsp to clk_h +149.6 ps, clk_h to clk_dsp +78.7 ps (76.6 ps in 1.0) and the least hold slack +7.0 ps (clk_dsp to clk_dsp, FF). The release run of 1.1, ``make eco-release`` in a clean clone of commit 267a8f1 (SIGNOFF PASS golmud_cfo-eco with the release bars, run record *Release run of release 1.1 with the release bars*), rebuilt these views from the ECO layout and found every committed file in ``views/`` equal to its rebuilt copy, and ``make eco-views-check eco-clock-pairs`` on its build gave the same views check result and clock-pair figures again. The release run of commit ed07e1a, with the bench of c10b6b0 (SIGNOFF PASS golmud_cfo-eco with the release bars, run record section *Second release run, with the bench of c10b6b0*), rebuilt them once more, every committed view equal, and the same two targets on its build gave the same results. The views of 1.1 are signed off with that layout. Clock insertion and skew of 1.1 (clock report on the same build): mean insertion 379.5 ps (clk_dsp), 449.0 ps (clk_h) and 444.0 ps (clk_q); skew at SS 40.5, 34.3, 6.2 and 1.6 ps (clk_ring) and at FF 31.0, 30.5, 6.0 and 3.4 ps; 4,870 crossing pairs within 49.3 ps at SS and 28.2 ps at FF.

Release 1.2
-----------

Release 1.2 keeps pins, pin order, outline, grid and constraints, and changes three behaviours at the ports, as the interface specification states them. An overrun burst's aborted report now comes after the report of the burst that was being correlated, and refused bursts report in pairing order. A ring write no longer clears the last read's result. A ring access whose domain is reset after its command byte is never performed after the reset, however short the reset. For that, each domain side keeps its ready low for at least 24 clk_dsp or 12 clk_h cycles after the start of a reset, so clk_ring must run at 135 MHz or faster (200 MHz nominal).

The views of 1.2 came from its ECO-stage layout (``make views-handoff``) and were committed in ``views/`` until release 1.3. On the layout of commit 214e969, ``make views-check clock-pairs`` gave 114 of 120 comparisons within 7.0 ps with the 6 reset comparisons listed, and CLOCK PAIRS PASS in both modes at SS, TT and FF. The least setup slack is +5.8 ps (clk_dsp to clk_dsp at SS, ``u_input/in_beat[2]``), clk_dsp to clk_h +73.5 ps, clk_h to clk_dsp +99.7 ps, and the least hold slack +4.3 ps (clk_dsp to clk_dsp at FF, ``u_input/in_beat[95]``). The clock report on the same build gave mean insertion 381.4 ps (clk_dsp), 450.8 ps (clk_h) and 456.1 ps (clk_q), skew at SS of 47.0, 40.0, 5.8 and 1.1 ps (clk_ring) and at FF of 36.9, 29.9, 4.7 and 1.9 ps, and 4,947 crossing pairs within 54.1 ps at SS and 28.7 ps at FF.

The whole sign-off run of commit 57b5bc2, which signed 1.2 off, measured 148.6 mW on the bench's workload at TT at the signed-off period.

Release 1.3
-----------

Release 1.3 keeps pins, pin order, outline, grid and constraints. At the ports it changes what follows a short clk_dsp reset: a burst that the estimator answers with status 3 no longer leaves a coarse or combined word on the read side, so a later burst is not aborted or loaded with the word of another, and ``combined_late`` is not set by a word from before the reset. Nothing changes in normal traffic.

The views of 1.3 came from its ECO-stage layout (``make views-handoff``) and were committed in ``views/`` until release 1.4. The LEF and pin order are those of 1.2. On the layout of commit f259dca, ``make views-check clock-pairs`` gave 114 of 120 comparisons within 7.0 ps with the 6 reset comparisons listed, and CLOCK PAIRS PASS in both modes at SS, TT and FF. The least setup slack is +14.8 ps (clk_dsp to clk_dsp at SS, ``u_derotator/g_lane[0].u_lane/im_sin[0][15]``), clk_dsp to clk_h +153.1 ps and clk_h to clk_dsp +79.0 ps. The least hold slack in the functional mode is +6.0 ps (clk_dsp to clk_dsp at FF, a scan input of ``u_buffer/read_data``), and in shift mode +2.4 ps (FF, ``u_estimator/desc_in[2]``). The clock report on the same build gave mean insertion 380.3 ps (clk_dsp), 454.0 ps (clk_h) and 446.4 ps (clk_q), skew at SS of 47.3, 37.9, 8.0 and 2.1 ps (clk_ring) and at FF of 26.0, 23.6, 5.7 and 3.8 ps, and 6,269 crossing pairs within 50.3 ps at SS and 34.1 ps at FF.

The grid is that of 1.0 to 1.2. The whole sign-off run of commit f259dca, which signed 1.3 off, measured 153.3 mW on the bench's workload at TT at the signed-off period (92.3 mW of it the memories at their stated power), and a static drop of 2.78% (19.5 mV) on VSS and 2.10% (14.7 mV) on VDD, so the chip's grid may take 0.22% and 0.90% at the block's M9 pins.

Release 1.4
-----------

Release 1.4 keeps pins, pin order, outline, grid and constraints. At the ports it changes only what follows a plateau event inside another burst, such as a false plateau that a wide descriptor window catches: a coarse word whose effect beat falls at or after the n_d beat of the burst being correlated now waits for that burst's decision and loads after its payload, so the decided burst's payload leaves with its own words. The late word's burst is refused by the cross-correlator and reported with status 3, and ``xcorr_overrun`` is set, as before. Nothing changes in normal traffic.

The views of 1.4 come from its ECO-stage layout (``make views-handoff``), and the Liberty models and hand-off SDC files in ``views/`` are those views, which sign-off holds to the layout (``rebuilt``). The LEF and pin order are those of 1.3. On the working build of 1.4, whose ECO-stage DEF is the one of the whole run of commit 5516a99, ``make views-check clock-pairs`` gave 114 of 120 comparisons within 7.0 ps with the 6 reset comparisons listed, and CLOCK PAIRS PASS in both modes at SS, TT and FF. The least setup slack is +18.0 ps (clk_dsp to clk_dsp at SS, ``u_input/in_beat[200]``), clk_dsp to clk_h +149.3 ps and clk_h to clk_dsp +110.2 ps. The least hold slack is +7.6 ps in both modes (clk_dsp to clk_dsp at FF, a scan input of ``u_search/ring``). The clock report on the same build gave mean insertion 378.7 ps (clk_dsp), 450.5 ps (clk_h) and 441.2 ps (clk_q), skew at SS of 45.0, 34.1, 7.5 and 1.9 ps (clk_ring) and at FF of 26.9, 21.2, 6.2 and 2.4 ps, and 6,270 crossing pairs within 45.1 ps at SS and 29.6 ps at FF.

The grid is that of 1.0 to 1.3. The whole sign-off run of commit 5516a99, which signed 1.4 off, measured 153.7 mW on the bench's workload at TT at the signed-off period (92.3 mW of it the memories at their stated power), and a static drop of 2.78% (19.4 mV) on VSS and 2.11% (14.8 mV) on VDD, so the chip's grid may take 0.22% and 0.89% at the block's M9 pins.

The 12.5 GBd grade (release 2.0, not signed off)
------------------------------------------------

The grade is the same block at clk_dsp 1.5625 GHz for a 12.5 GBd spine, with the function, ports, pin order and outline of 1.1, so it drops into the same slot. It is built by ``make GRADE=fast`` with its own constraints (``constraints/golmud_cfo_fast_func.sdc`` and ``constraints/golmud_cfo_fast_shift.sdc``). It has not been signed off, and its views have not been built. The figures below come from the grade's first run (run record *First runs of the 12.5 GBd grade*, run 1, commit b668285) unless a row says otherwise.

=============================  ===========================  ===========================
item                           1.1                          12.5 GBd grade
=============================  ===========================  ===========================
clk_dsp / clk_h / clk_q        677.966 / 1,355.932 /        640 / 1,280 / 2,560 ps
                               2,711.864 ps
clk_ring, clk_scan             200 MHz, 100 MHz             the same
setup uncertainty              20.3 / 40.7 / 81.4 ps        19.2 / 38.4 / 76.8 ps
``i_eq_*`` budget              270 ps                       255 ps
``o_fec_*`` budget             1,220 ps                     1,152 ps
``i_mac_*``, ``o_mac_*``       680 ps                       642 ps
``i_ring_*``, ``o_ring_*``     2,500 ps                     2,500 ps
insertion targets              380 ± 20 ps (clk_dsp),       the same
                               450 ± 20 ps (clk_h, clk_q)
reset bound to the first       677.966 ps                   640 ps
synchronizer stage
reset wiring the top may take  642.6 / 650.6 / 657.4 ps     608.5 / 615.3 / 621.1 ps
(SS / TT / FF)                 (flat timing)                (sign-off slack, run 1)
power on the workload at TT    150.3 mW                     166.7 mW (run 2)
static drop, VSS / VDD         2.78% / 2.11%                1.92% / 1.42% (run 2, the
                                                            grade's grid); 2.94% / 2.23%
                                                            on 1.1's grid (run 1)
=============================  ===========================  ===========================

The grade's M8 and M9 mesh is twice as dense as 1.1's (1.6 um straps at a 10.8 um pitch), so its LEF will carry twice as many supply pins on M9; the rule that the top joins them on M9 or above and routes nothing over the block below M8 stays. The block's drop and that of the chip's grid add, so with the grade's measured 1.92% on VSS and 1.42% on VDD (run 2) the chip's grid may take up to 1.08% and 1.58% at the block's M9 pins.
