Trial netlist: placed timing and macro channels
===============================================

We synthesized and placed the whole RTL at ``HYPOTHESES`` = 4 (commit 4d64d3f) to see whether the placed design reaches the clock before the tree is built, whether the estimator's CORDIC fits three micro-rotations a clk_h stage (review finding R3), and whether the eight pin channels of the buffer memories route (R16). The run was ``make place``, then a global route of the placed database in a scratch session, and ``make pictures`` for the two pictures below.

Timing is at the slow corner with the functional constraints as committed: scan flops in place, both divider clock gates, 5% OCV (10% on the memories) and the setup uncertainties. Clocks are still ideal, so hold is not judged here.

Results
-------

=====================  ==================  =============================================
figure                 value               note
=====================  ==================  =============================================
synthesized cells      103,614             19,070 registers
die                    332.10 x 132.84 um  core 329.40 x 130.14 um, 62.1% at floorplan
placed cells           108,069             16,436.8 um2, 66.2% of the core with memories
SLVT share             7.5%                limit 35%
clk_dsp worst slack    +14.5 ps            no failing endpoint, target -34 ps or better
clk_h worst slack      +87.6 ps
clk_q worst slack      +87.8 ps
global route overflow  0                   on the placement, before the tree
=====================  ==================  =============================================

No clk_dsp endpoint fails, so there is no RTL change to ask for. The worst endpoints are the derotator's product registers, the cross-correlator's hypothesis metric and the autocorrelator's lag products::

    u_derotator/g_lane[7].u_lane/im_sin[1][15]$_DFF_P_/D          12.98 (MET)
    u_derotator/g_lane[3].u_lane/im_sin[0][15]$_DFF_P_/D          13.86 (MET)
    u_xcorr/g_hypothesis[0].u_hypothesis/metric[17]$_DFF_P_/D     14.57 (MET)
    u_autocorr/product_re_q[47]$_DFF_P_/D                         21.04 (MET)

The worst path is the first multiplier stage of a derotator lane. The sample register ``sample_table[26]`` (a bit of the Y polarization's Q sample, held to meet the table output) drives 16 partial-product gates and an inverter behind it 17 more, so the path spends 171 ps of its 616 ps before the first adder. The rest is a carry chain of full adders and majority gates. This is the path to watch if the margin shrinks, and the remedy would be a second copy of the sample register, one for the cosine and one for the sine products.

Placement is not fenced. The derotator's registers spread over the middle band (their centre lies at y = 45 um) rather than the south strip of the plan, with the gearbox alone along the south edge, and timing is met this way.

The earlier worst path, ``u_clocks/beat_time[0]`` fanning out to the 512 word-gathering enables (-57 ps at 16 hypotheses), is gone: the input stage now keeps its own copies of the parity.

Estimator (R3)
--------------

Worst setup slack at the registers of each CORDIC stage, against the 1,355.9 ps clk_h period less 40.7 ps of uncertainty:

==========================  =========  ===========
registers                   count      worst slack
==========================  =========  ===========
entry (pre-fold)            95         +111.6 ps
after rotations 0 to 2      113        +166.3 ps
after rotations 3 to 5      113        +112.5 ps
after rotations 6 and 7     113        +97.4 ps
after rotations 8 to 10     113        +123.6 ps
after rotations 11 to 13    73         +100.7 ps
fine word                   24         +86.4 ps
coarse word                 73         +285.0 ps
==========================  =========  ===========

The longest stage path, from ``y_1[0]`` through rotations 3 to 5 to ``y_2[20]``, arrives at 1,171.7 ps, so three micro-rotations a stage fit with about 110 ps to spare, while four would not.

Macro channels (R16)
--------------------

The floorplan check measures eight channels between facing pin edges, four of 4.99 um and four of 5.01 um, each with 278 signal pins, and a 10.05 um channel with 150 pins between the pilot memory and the ONU table. In the first round of the global router four gcells were full, all at the south edge near x = 104 and 115 um where output lanes leave, and none in a macro channel. The route ended with no overflow.

The 16 buffer memories carry 1,582 distinct nets. We counted from the router's guides which of them cross the inside of a memory (more than 1 um from its edge) on some layer:

=================================  ======
nets of the buffer memories        count
=================================  ======
routed over a memory               819
  of which on M5                   506
  of which on M6                   819
  of which on M7                   383
held to the channels and edges     763
=================================  ======

About half of the nets therefore use M5 to M7 over the memories, as the plan requires, and the channels take the rest. In ``trial_congestion.png`` the channels show low usage and the full areas are the memories themselves (their M1 to M4 are blocked) and the strip along the south edge with the 1,041 lane pins. The heat map is OpenROAD's own global router on the same placement, so it shows where the wires go rather than our router's exact figures. ``trial_place.png`` shows each unit's registers in a colour (input green, autocorrelator yellow, buffer logic cyan, derotator magenta, cross-correlator red, estimator dark green, gearbox purple, ring node blue). Gates lose their unit's name in flat synthesis and stay grey.

Not checked
-----------

Hold, the clock tree and routing are covered by the later runs. The channel counts come from global routes, not detailed ones. The pictures are drawn by ``flow/picture.tcl`` with ``make pictures PICTURE_RESOLUTION=0.5``.
