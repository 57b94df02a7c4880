name,figure,value
fuling_frm,bench_accepted_bits_per_cycle,512
fuling_frm,bench_fec_latency_cycles,7
fuling_frm,cell_area_um2,11971.3
fuling_frm,core_area_um2,32757.8
fuling_frm,die_area_um2,33872.8
fuling_frm,excepted_endpoints,612
fuling_frm,exceptions,10
fuling_frm,hold_slack_ns,0.012251
fuling_frm,max_delays_ns,0.6
fuling_frm,period_ns,0.914
fuling_frm,power_mw,108.489
fuling_frm,setup_slack_ns,0.067398
fuling_frm,synth_cells,53683
fuling_frm,timed_endpoints,81318
fuling_frm,wire_length_um,646280
fuling_frm_400g,bench_accepted_bits_per_cycle,512
fuling_frm_400g,bench_fec_latency_cycles,7
fuling_frm_400g,cell_area_um2,14342.9
fuling_frm_400g,core_area_um2,39880.5
fuling_frm_400g,die_area_um2,41109.9
fuling_frm_400g,excepted_endpoints,612
fuling_frm_400g,exceptions,10
fuling_frm_400g,hold_slack_ns,0.011786
fuling_frm_400g,max_delays_ns,0.6
fuling_frm_400g,period_ns,0.914
fuling_frm_400g,power_mw,121.73
fuling_frm_400g,setup_slack_ns,0.060866
fuling_frm_400g,synth_cells,63434
fuling_frm_400g,timed_endpoints,98966
fuling_frm_400g,wire_length_um,783949
