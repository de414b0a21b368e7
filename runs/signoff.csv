name,figure,value
golmud_cfo,bench_cycles,33734
golmud_cfo,bench_late_descriptor_latest_pairing,5
golmud_cfo,bench_symbols_per_cycle,8
golmud_cfo,cell_area_um2,18988.7
golmud_cfo,core_area_um2,28282.3
golmud_cfo,die_area_um2,44116.2
golmud_cfo,die_aspect,2.5
golmud_cfo,excepted_endpoints,492
golmud_cfo,exceptions,12
golmud_cfo,hold_slack_ns,0.007101
golmud_cfo,max_delays_ns,0.677966
golmud_cfo,period_ns,0.677966
golmud_cfo,power_mw,153.67
golmud_cfo,setup_slack_ns,0.009624
golmud_cfo,synth_cells,108113
golmud_cfo,timed_endpoints,89730
golmud_cfo,wire_length_um,762111
golmud_cfo-eco,bench_cycles,33734
golmud_cfo-eco,bench_late_descriptor_latest_pairing,5
golmud_cfo-eco,bench_symbols_per_cycle,8
golmud_cfo-eco,cell_area_um2,18383.1
golmud_cfo-eco,core_area_um2,28282.3
golmud_cfo-eco,die_area_um2,44116.2
golmud_cfo-eco,die_aspect,2.5
golmud_cfo-eco,excepted_endpoints,492
golmud_cfo-eco,exceptions,12
golmud_cfo-eco,hold_slack_ns,0.007087
golmud_cfo-eco,max_delays_ns,0.677966
golmud_cfo-eco,period_ns,0.677966
golmud_cfo-eco,power_mw,150.253
golmud_cfo-eco,setup_slack_ns,0.016446
golmud_cfo-eco,synth_cells,107039
golmud_cfo-eco,timed_endpoints,89198
golmud_cfo-eco,wire_length_um,758152
