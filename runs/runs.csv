run,commit or rtl hash,stage reached,clk_dsp WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cell area um2,cells,note
trial_placement,4d64d3f rtl 08cc75c79f82,place,14.5,0.0,-,0,-,16436.8,108069,HYPOTHESES=4; ideal clocks so hold not judged; trial global route ends with no overflow; CORDIC stages 86.4 ps or more
clock_tree_first,4d64d3f rtl 08cc75c79f82,cts,-32.5,-60.8,5.7,-,-,17411.9,117153,failed: clk_h and clk_q registers counted with clk_dsp and arrivals mixed the two corners; slow-corner means 455/509/494 ps and 95 ps skew
clock_tree_second,4d64d3f rtl 08cc75c79f82,cts,-38.6,-61.9,5.4,-,-,17492.7,118195,clock targets met on the placement estimate; scan_out of the clk_h and clk_q chains timed against clk_dsp fails by 40.9 ps; scan ports moved to their chain's clock
route_first,4d64d3f rtl 08cc75c79f82,gds,15.8,0.0,-0.2,0,0,18079.4,122801,failed clock targets on extracted wires: clk_dsp 354.7 ps and clk_h 425.0 ps and 66.8 ps at crossing flops; estimates moved to the extraction rules
route_second,4d64d3f rtl 08cc75c79f82,gds,25.4,0.0,5.2,0,not kept,17568.3,118819,clock report passed; sign-off slack met in func (+29.4 ps) but shift hold failed by 442.9 ps on 260 clk_ring to clk_h endpoints
ring_delay_first,4d64d3f rtl 08cc75c79f82,gds,9.2,0.0,2.4,0,not kept,17661.2,119422,failed: the tree builder copied the ring clock mux so the ring root delay reached one copy; 40 stages and shift hold -176.3 ps
gds_abstract,4d64d3f rtl 08cc75c79f82,gds,13.4,0.0,1.2,0,24 deck markers,17592.9,118681,failed DRC rule M4.S.2 inside the memories' LEF abstracts (supply bars 24 nm from signal pins); memories now stand as outline and pin labels
first_full_pass,4d64d3f rtl 08cc75c79f82,gds,13.4,0.0,1.2,0,0 router and 0 deck,17592.9,118681,every clock target met on extracted wires; sign-off slack and electrical pass (setup +19.2 ps and hold +4.7 ps over both modes and three corners); DRC and LVS decks pass with the memories as outline and labels
signoff_first,8465b5b,signoff,19.2,0.0,4.7,0,0,17501,118681,whole sign-off run: 23 checks pass; mutants 24 of 30; equiv rtl structure crossings failed on configuration; record not made
scan_balanced,102d5f0 rtl unchanged,eco,15.3,0.0,7.2,0,0,not read,122303 instances,32 chains of 595 to 596 with 3 lockup latches; ECO stage found nothing to mend; trial with margins 25 and 10 ps added 2443 buffers and met them
views_first,968a7a4 on the layout of b839fc4,views,15.3,0.0,3.7,-,-,17650.0,119127,timing models within 7.0 ps of flat timing on 114 of 120 port group comparisons; reset bound a listed miss; every clock pair positive in both modes at SS TT FF
signoff_search,bb70fc1,signoff,19.0,0.0,5.8,1 track,0,18621,107179 synthesized,whole sign-off run: 27 checks pass; electrical failed on the port buffer of i_eq_valid removed by global placement; record failed on a stale pending row
views_search,6f9e894,views,11.0,0.0,7.0,-,0,-,-,views check 114 of 120 within 7 ps with the 6 reset comparisons listed; every clock pair positive in both modes at three corners
signoff_closure,041d52c,signoff,16.6,0.0,7.0,1 track,0,18382,107179 synthesized,SIGNOFF PASS: 28 checks pass; own checks pass; recorded in runs/signoff.csv
signoff_release,c034d58,signoff --release,16.6,0.0,7.0,1 track,0,18382,107179 synthesized,SIGNOFF PASS with the release bars: 29 checks pass incl. record (16 figures equal to runs/signoff.csv); own checks and views check pass on the same build
eco_functional,bcc445c,eco (sign-off --only frozen slack routing),16.5,0.0,7.0,-,0,18475.2,121886 in the layout,functional ECO of 1.1 on the 1.0 layout: 22 gates added and 6 removed around locked cells; frozen and goals pass; routed netlist proved equal to the patched RTL
eco_drc_seeds,bcc445c,drc (sign-off --only drc at seeds 1 to 10),-,-,-,-,0,-,-,ECO GDS: ten draws of 96 windows each pass with 0 violations; 312 of 476 windows covered (scripts/drc_windows.py); rows 10 to 13 over the SRAMs never drawn
eco_function,6046559,function group in CI (bench coverage mutants on the patched RTL),-,-,-,-,-,-,-,12 bench runs pass on 1.1; coverage passes; mutants 30 of 30 and 18 of 20 control at the default draw (new survivor in pair_go); CI passed in 31 min
signoff_eco,d5760c5,signoff (make eco-signoff --record),16.4,0.0,7.1,-,0,18383.1,107039 synthesized,SIGNOFF PASS golmud_cfo-eco: 30 checks pass (frozen and rebuilt included); own checks pass; recorded in runs/signoff.csv
signoff_eco_release,267a8f1,signoff --release (make eco-release),16.4,0.0,7.1,-,0,18383.1,107039 synthesized,SIGNOFF PASS golmud_cfo-eco with the release bars: 31 checks pass incl. record (17 figures equal to runs/signoff.csv) frozen and rebuilt; own checks pass on the same build
signoff_eco_bench,c10b6b0,signoff (make eco-signoff --record),16.4,0.0,7.1,-,0,18383.1,107039 synthesized,SIGNOFF PASS golmud_cfo-eco with the bench of c10b6b0: 30 checks pass; the 17 recorded figures unchanged so runs/signoff.csv did not change; own checks pass
signoff_eco_release_bench,ed07e1a,signoff --release (make eco-release),16.4,0.0,7.1,-,0,18383.1,107039 synthesized,SIGNOFF PASS golmud_cfo-eco with the release bars on the bench of c10b6b0: 31 checks pass incl. record (17 figures equal to runs/signoff.csv) frozen and rebuilt; own checks views check and clock pairs pass on the same build; 113 min
ci_eco_bench,ed07e1a,CI (bash .ci/run on a clean clone),-,-,-,-,-,-,-,CI passed in 1555 s (26 min): ECO function group with the bench of c10b6b0 and the 1.0 flow with the ECO route check proof early run and floorplan check
fast_run1,b668285,eco (make GRADE=fast eco) and sign-off power ir slack clocks electrical,16.2,0.0,7.4,1,0,18970.8,108746 synthesized 125589 routed,12.5 GBd grade at 640 ps with 1.1's settings: tree stage 33 failing setup endpoints (21 cross-correlator -8.0; 10 buffer address -15.2; 2 NCO -15.3) all closed by repair; sign-off slack and electrical pass; IR VSS 2.94% VDD 2.23%; 157 mW
fast_run2,80c1702,eco (make GRADE=fast eco),11.5 (flow),0.0,6.9 (flow),2,0,18860.6,108746 synthesized 122936 routed,M8 and M9 mesh pitch 10.8 um; route check floorplan check and proof (57 s) pass
ci_fast,6e0b84b,CI (bash .ci/run on a clean clone),-,-,-,-,-,-,-,CI passed in 1348 s (22 min): grade function group (cordic_meet coverage mutants pending) and the grade's flow with route check proof early run and floorplan check
fast_run2_ir,80c1702,sign-off power ir on run 2,-,-,-,-,-,-,-,M8/M9 mesh at 10.8 um pitch: IR VSS 1.92% (13.4 mV) VDD 1.42%; 166.7 mW (run 1 on 1.1's grid: 2.94% and 2.23%)
fast_run2_timing,80c1702,sign-off slack electrical on run 2,7.1,0.0,5.6,-,-,-,-,setup +7.1 ps on the i_eq_valid broadcast (run 1 +16.2); hold +5.6 ps gearbox clk_dsp to clk_q; clocks check passes
r12_layout_first,31c3bdc,eco (make eco),-7.4 (clock report; +12.1 flow),0.0,4.3,0,0,18812.3,107052 synthesized 124266 routed,release 1.2 first layout: i_eq_valid broadcast behind hold buffers of i_eq_data fails setup with one corner loaded; flow's two-corner view reads +25.6 ps there
r12_function,31c3bdc,function group (make function),-,-,-,-,-,-,-,bench 17 of 17 items; coverage 100% of 1626 lines and 615 branches; mutants 29 of 30 and 18 of 20 (survivors 8 94 99); 3091 s beside a whole run
r12_whole_oom,31c3bdc,signoff (make signoff) stopped,-,-,-,-,-,-,-,stopped by the kernel for memory with a CI rehearsal beside it after lock rebuilt size placement structure grid design crossings lvs passed
r12_layout_ports,214e969,eco (make eco with the port pass),5.8 (clock report),0.0,4.3,0,0,18810.4,107052 synthesized 124241 routed,25 hold buffers removed from input port paths; clock pairs and views check pass; proof EQUIVALENT 58 s
r12_whole,214e969,signoff (make signoff) partial,16.1,0.0,6.2,-,-,-,-,whole run unfinished at the stop: 25 checks passed (incl. slack clocks gatesim ir 2.78/2.10% coverage bench rebuilt lvs); mutants drc rtl goals record not ended; not recorded
r12_signoff,57b5bc2,signoff (make signoff --record),16.1,0.0,6.2,-,0,18718.3,107034 synthesized 124241 placed,SIGNOFF PASS golmud_cfo: 29 checks pass; own checks pass; 148.6 mW; IR 2.78/2.10%; mutants 29/30 and 18/20; recorded in runs/signoff.csv
r12_release,6159481,release (make release),16.1,0.0,6.2,-,0,18718.3,107034 synthesized 124241 placed,SIGNOFF PASS golmud_cfo: 30 checks pass; record: 17 of 17 figures equal to runs/signoff.csv; own checks pass; views check 114/120 (6 listed); clock pairs pass; bench-1.1 outcome pass
r12_release_3dbb48c,3dbb48c,release (make release -j 6),16.1,0.0,6.2,-,0,18718.3,107034 synthesized 124241 placed,SIGNOFF PASS golmud_cfo: 30 checks pass; record: 17 of 17 figures equal to runs/signoff.csv; own checks pass; same ECO-stage DEF as 6159481; a first call at -j 8 was killed for memory after crossings
r13_flow,f259dca,eco (make eco; working build),14.8,0.0,6.0,-,-,-,108679 synthesized 126292 layout,clock report one corner a session; sign-off slack check alone +20.0/+7.1 ps; views check 114/120; clock pairs pass; route check and proof pass
r13_signoff,f259dca,signoff (make signoff --record),20.0,0.0,7.1,-,0,19061.6,108661 synthesized 126292 placed,SIGNOFF PASS golmud_cfo: 29 checks pass; own checks pass; 153.3 mW; IR 2.78/2.10%; mutants 29/30 and 18/20; recorded in runs/signoff.csv
r13_ci,aae0ca0,ci (.ci/run clean clone),14.8,0.0,6.0,-,-,-,-,CI passed in 1818 s: function group 1446 s (bench 17/17 coverage mutants); route check and proof pass; grade bench leaves pending cordic_meet open
r14_flow,5516a99,eco (make eco; working build),18.0,0.0,7.6,-,-,-,108131 synthesized 125960 layout,ECO stage found nothing to mend; clock report one corner a session; views check 114/120; clock pairs pass; proof EQUIVALENT 30 s
r14_signoff_first,ef6f0d4 (not kept),signoff (make signoff --record),9.6,0.0,7.1,-,0,18988.7,108113 synthesized 125960 placed,SIGNOFF FAIL: gatesim build killed for memory while a layout picture was drawn beside the run; decided nothing
r14_signoff_second,ef6f0d4 (not kept),signoff (make signoff --record),-,-,-,-,-,-,-,stopped after the mutants build was killed for memory (bench with its own test names: 706 MB of generated C++); decided nothing
r14_signoff,5516a99,signoff (make signoff --record),9.6,0.0,7.1,-,0,18988.7,108113 synthesized 125960 placed,SIGNOFF PASS golmud_cfo: 29 checks pass; own checks pass; 153.7 mW; IR 2.78/2.11%; mutants 29/30 and 18/20; recorded in runs/signoff.csv
