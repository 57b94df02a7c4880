name,figure,value
fuling_frm,bench_accepted_bits_per_cycle,512
fuling_frm,bench_fec_latency_cycles,7
fuling_frm,cell_area_um2,12094.9
fuling_frm,core_area_um2,32757.8
fuling_frm,die_area_um2,33872.8
fuling_frm,excepted_endpoints,612
fuling_frm,exceptions,10
fuling_frm,hold_slack_ns,0.012241
fuling_frm,max_delays_ns,0.6
fuling_frm,period_ns,0.914
fuling_frm,power_mw,108.262
fuling_frm,setup_slack_ns,0.028374
fuling_frm,synth_cells,53325
fuling_frm,timed_endpoints,81226
fuling_frm,wire_length_um,644276
fuling_frm_400g,bench_accepted_bits_per_cycle,512
fuling_frm_400g,bench_fec_latency_cycles,7
fuling_frm_400g,cell_area_um2,14414.9
fuling_frm_400g,core_area_um2,39880.5
fuling_frm_400g,die_area_um2,41109.9
fuling_frm_400g,excepted_endpoints,612
fuling_frm_400g,exceptions,10
fuling_frm_400g,hold_slack_ns,0.010584
fuling_frm_400g,max_delays_ns,0.6
fuling_frm_400g,period_ns,0.914
fuling_frm_400g,power_mw,121.054
fuling_frm_400g,setup_slack_ns,0.120025
fuling_frm_400g,synth_cells,63525
fuling_frm_400g,timed_endpoints,98874
fuling_frm_400g,wire_length_um,765535
fuling_frm_400g_fast,bench_accepted_bits_per_cycle,512
fuling_frm_400g_fast,bench_fec_latency_cycles,7
fuling_frm_400g_fast,cell_area_um2,14414.9
fuling_frm_400g_fast,core_area_um2,39880.5
fuling_frm_400g_fast,die_area_um2,41109.9
fuling_frm_400g_fast,excepted_endpoints,612
fuling_frm_400g_fast,exceptions,10
fuling_frm_400g_fast,hold_slack_ns,0.010584
fuling_frm_400g_fast,max_delays_ns,0.6
fuling_frm_400g_fast,period_ns,0.8
fuling_frm_400g_fast,power_mw,130.586
fuling_frm_400g_fast,setup_slack_ns,0.009525
fuling_frm_400g_fast,synth_cells,63525
fuling_frm_400g_fast,timed_endpoints,98874
fuling_frm_400g_fast,wire_length_um,765535
