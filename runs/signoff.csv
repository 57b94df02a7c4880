name,figure,value
fuling_frm,bench_accepted_bits_per_cycle,512
fuling_frm,bench_fec_latency_cycles,7
fuling_frm,cell_area_um2,12047
fuling_frm,core_area_um2,32757.8
fuling_frm,die_area_um2,33872.8
fuling_frm,excepted_endpoints,612
fuling_frm,exceptions,10
fuling_frm,hold_slack_ns,0.012235
fuling_frm,max_delays_ns,0.6
fuling_frm,period_ns,0.914
fuling_frm,power_mw,108.066
fuling_frm,setup_slack_ns,0.068542
fuling_frm,synth_cells,53683
fuling_frm,timed_endpoints,81318
fuling_frm,wire_length_um,638610
fuling_frm_400g,bench_accepted_bits_per_cycle,512
fuling_frm_400g,bench_fec_latency_cycles,7
fuling_frm_400g,cell_area_um2,14419.5
fuling_frm_400g,core_area_um2,39880.5
fuling_frm_400g,die_area_um2,41109.9
fuling_frm_400g,excepted_endpoints,612
fuling_frm_400g,exceptions,10
fuling_frm_400g,hold_slack_ns,0.008167
fuling_frm_400g,max_delays_ns,0.6
fuling_frm_400g,period_ns,0.914
fuling_frm_400g,power_mw,120.915
fuling_frm_400g,setup_slack_ns,0.048853
fuling_frm_400g,synth_cells,63434
fuling_frm_400g,timed_endpoints,98966
fuling_frm_400g,wire_length_um,772247
