Clock tree, first plan
======================

The first clock tree stage (``flow/cts.tcl`` at its first version) scheduled the crossing registers, built the tree and added buffers behind the clk_dsp mux until the mean clk_dsp arrival reached 380 ps. It ran on the trial placement, and we then ran ``scripts/clock_report.tcl`` on the result at the slow and the fast corner. The run failed its clock targets.

Cause
-----

Two faults in the script, both in how arrivals were gathered.

- The registers of each clock were taken with ``all_registers -rise_clock``. For clk_dsp that call also returns the clk_h and clk_q registers, since those clocks come from gates on clk_dsp, so the plan's clk_dsp list held 18,963 pins instead of 14,211.
- The session held both corners, and the pin arrival that the root-delay loop read takes the latest late arrival and the earliest early one over every corner. Its midpoint mixed the slow and the fast corner, so the loop saw a mean of 374 ps and stopped at four stages when the slow corner's mean was far higher.

The clock report had the first fault too, so its figures below mix the clocks and only show how far off the tree was::

    clk_dsp     18963     455.0     420.9     515.7      94.7 420.9..428.9
    FAIL insertion_clk_dsp      mean 455.0 ps, target 380 +/- 20 ps
    FAIL skew_clk_dsp           94.7 ps over registers and memories, limit 60 ps

Fix
---

- Each register and memory is assigned the one clock that its clock pin carries in the functional mode, in both the stage and the report.
- Arrivals are read for one scene, the functional mode at the slow corner, and each register counts midway between its early and late arrival.
- The ONU table's early offset counts from the clk_h registers rather than from clk_dsp.

The table compares the report of this run, whose lists still mixed the clocks, with the next run on the same placement.

==================  ==================  =================
figure              this run            clock_tree_second
==================  ==================  =================
clk_dsp mean        455.0 ps            379.6 ps
clk_h mean          509.4 ps            451.3 ps
clk_q mean          493.7 ps            440.7 ps
clk_dsp skew        94.7 ps             34.9 ps
clk_h skew          92.8 ps             32.8 ps
hold buffers added  7,943               9,372
==================  ==================  =================

Not checked
-----------

The tree was not routed. Timing came from placement estimates.
