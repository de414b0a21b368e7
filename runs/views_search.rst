Views and clock pairs of the layout with the pilot search
=========================================================

``make views clock-pairs views-check clock-report`` in the clean clone of commit 6f9e894 in which ``make signoff`` had built the flow, at the flow's 8 threads so that no stage was redone. ``build/flow/views/layout.txt`` records that the ECO-stage DEF equals the DEF in that clone's sign-off run folder. The views took about 5 minutes and the views check about 5 more, beside the sign-off run.

Views check
-----------

``VIEWS CHECK PASS: 114 of 120 comparisons within 7.0 ps, 6 listed misses``. The largest difference among the 114 was 3.86 ps (``i_mac`` setup, shift mode, FF). The six misses are the reset bound, which the model reads 224 to 430 ps too loose, as listed in the integration notes.

Clock pairs
-----------

Every ordered pair of clocks is positive in both modes at all three corners (``CLOCK PAIRS PASS`` six times). The func mode at SS, with the time between launching and capturing edge (window) and the endpoint of each worst path::

    launch    capture   check   slack ps  window ps  endpoint
    clk_dsp   clk_dsp   setup       11.0      678.0  u_xcorr/g_hypothesis[3].u_hypothesis/metric[16]$_DFF_P_/D
    clk_dsp   clk_dsp   hold        26.3        0.0  u_input/wr_word[158]$_DFFE_PP_/SI
    clk_dsp   clk_h     setup      149.6      678.0  u_estimator/u_cordic/entry_y[16]$_DFF_P_/D
    clk_dsp   clk_h     hold        42.4        0.0  u_estimator/u_event_queue/entries[2][43]$_DFFE_PP_/D
    clk_dsp   clk_q     setup      155.2      339.0  u_gearbox/fec_data[650]$_DFF_P_/SI
    clk_dsp   clk_q     hold        48.2        0.0  u_gearbox/fec_data[253]$_DFF_P_/D
    clk_dsp   clk_ring  setup      446.1 max 677.966  u_ring/u_node/result_data[23]$_DFFE_PP_/D
    clk_dsp   clk_ring  hold        none  no check, set_false_path -hold
    clk_h     clk_dsp   setup       76.6      678.0  u_derotator/u_loader/fine_word[23]$_DFFE_PP_/D
    clk_h     clk_dsp   hold        73.0        0.0  u_derotator/u_loader/entry_tag[1][2]$_DFFE_PP_/D
    clk_h     clk_h     setup      141.0     1355.9  u_estimator/u_cordic/y_2[20]$_DFF_P_/D
    clk_h     clk_h     hold        26.6        0.0  u_estimator/u_report_queue/slots[1][39]$_DFFE_PP_/SI
    clk_h     clk_ring  setup      466.1 max 677.966  u_ring/u_node/result_data[18]$_DFFE_PP_/D
    clk_h     clk_ring  hold        none  no check, set_false_path -hold
    clk_q     clk_dsp   setup      375.6      678.0  u_resets/all_reset$_DFF_P_/D
    clk_q     clk_dsp   hold        99.5        0.0  u_gearbox/staging_valid$_DFFE_PP_/D
    clk_q     clk_q     setup      920.0     2711.9  o_fec_data[765]
    clk_q     clk_q     hold        27.5        0.0  u_gearbox/fec_data[348]$_DFF_P_/SI
    clk_ring  clk_dsp   setup      123.1 max 677.966  u_ring/u_dsp/u_target/memory_wdata[21]$_DFFE_PP_/D
    clk_ring  clk_dsp   hold        none  no check, set_false_path -hold
    clk_ring  clk_h     setup      102.1 max 677.966  u_ring/u_h/overflow_seen$_DFFE_PP_/D
    clk_ring  clk_h     hold        none  no check, set_false_path -hold
    clk_ring  clk_ring  setup     1676.6     5000.0  u_ring/u_node/o_ring_data[4]$_DFF_P_/D

Hold at FF among the three datapath clocks::

    clk_dsp   clk_dsp   hold         7.0        0.0  u_input/in_beat[160]$_SDFF_PP0_/D
    clk_dsp   clk_h     hold        20.2        0.0  u_estimator/u_event_queue/entries[3][66]$_DFFE_PP_/D
    clk_dsp   clk_q     hold        15.9        0.0  u_gearbox/fec_data[308]$_DFF_P_/D
    clk_h     clk_dsp   hold        26.1        0.0  u_derotator/u_loader/entry_word[4][4]$_DFFE_PP_/D
    clk_h     clk_h     hold         8.1        0.0  u_estimator/u_report_queue/slots[9][46]$_DFFE_PP_/SI
    clk_q     clk_dsp   hold        46.2        0.0  u_gearbox/staging_valid$_DFFE_PP_/D
    clk_q     clk_q     hold         7.7        0.0  u_gearbox/fec_data[342]$_DFF_P_/SI

clk_h and clk_q exchange no data, so their pairs have no path in func mode; in shift mode they meet only at the scan lockup latches. The clk_ring pairs are bounded at one clk_dsp period by the constraints and their hold check is cut by the constraints, with the reason written there.

Not run here: ``views-check-bad`` and ``clock-pairs-bad``, which were seen failing as they must on the layout before the pilot search (run record *First hand-off views*).

Rebuilt on the signed-off build
-------------------------------

``make views views-check clock-pairs views-check-bad clock-pairs-bad`` was run again on the build of the whole sign-off run of commit 041d52c (SIGNOFF PASS), whose DEF is the one above byte for byte. ``layout.txt`` found that DEF equal to the one the run judged. The views check gave the same 114 of 120 comparisons within 7.0 ps with the 6 reset comparisons listed, every clock-pair line above came out the same, and both bad-input targets failed as they must (two o_fec comparisons with the 30 ps wrong arc, two missing clk_dsp to clk_h pairs with the false path).
