name,figure,value
fuling_frm,bench_accepted_bits_per_cycle,512
fuling_frm,bench_fec_latency_cycles,7
fuling_frm,bench_fewest_requests_per_1000,620
fuling_frm,bench_frames_after_mfas_wrap,3
fuling_frm,bench_frames_checked,8
fuling_frm,bench_frames_from_lock_to_alignment,1
fuling_frm,bench_gap1_deskew_errors,1
fuling_frm,bench_gap1_frames_to_alignment,2
fuling_frm,bench_gap1_status_reads_without_lock,0
fuling_frm,bench_gap2_deskew_errors,1
fuling_frm,bench_gap2_frames_to_alignment,4
fuling_frm,bench_gap2_status_reads_without_lock,0
fuling_frm,bench_lane0_lock_words,9074
fuling_frm,bench_lane1_lock_words,8134
fuling_frm,bench_lane2_lock_words,6002
fuling_frm,bench_lane3_lock_words,6086
fuling_frm,bench_lock_words_max,9074
fuling_frm,bench_longest_pause_cycles,174
fuling_frm,bench_phase1_fewest_requests_per_1000,624
fuling_frm,bench_phase1_lane0_slips,0
fuling_frm,bench_phase1_lane1_slips,0
fuling_frm,bench_phase1_lane2_slips,0
fuling_frm,bench_phase1_lane3_slips,0
fuling_frm,bench_phase1_longest_pause_cycles,169
fuling_frm,bench_phase2_fewest_requests_per_1000,620
fuling_frm,bench_phase2_lane0_slips,0
fuling_frm,bench_phase2_lane1_slips,0
fuling_frm,bench_phase2_lane2_slips,0
fuling_frm,bench_phase2_lane3_slips,0
fuling_frm,bench_phase2_longest_pause_cycles,174
fuling_frm,bench_phase3_fewest_requests_per_1000,620
fuling_frm,bench_phase3_lane0_slips,0
fuling_frm,bench_phase3_lane1_slips,0
fuling_frm,bench_phase3_lane2_slips,0
fuling_frm,bench_phase3_lane3_slips,0
fuling_frm,bench_phase3_longest_pause_cycles,174
fuling_frm,bench_phase4_fewest_requests_per_1000,620
fuling_frm,bench_phase4_lane0_slips,0
fuling_frm,bench_phase4_lane1_slips,0
fuling_frm,bench_phase4_lane2_slips,0
fuling_frm,bench_phase4_lane3_slips,0
fuling_frm,bench_phase4_longest_pause_cycles,169
fuling_frm,cell_area_um2,12105.1
fuling_frm,core_area_um2,32757.8
fuling_frm,die_area_um2,33872.8
fuling_frm,excepted_endpoints,612
fuling_frm,exceptions,10
fuling_frm,hold_slack_ns,0.0121
fuling_frm,max_delays_ns,0.6
fuling_frm,period_ns,0.914
fuling_frm,power_mw,108.632
fuling_frm,setup_slack_ns,0.026087
fuling_frm,synth_cells,53088
fuling_frm,timed_endpoints,81368
fuling_frm,wire_length_um,668505
fuling_frm_400g,bench_accepted_bits_per_cycle,512
fuling_frm_400g,bench_fec_latency_cycles,7
fuling_frm_400g,bench_fewest_requests_per_1000,830
fuling_frm_400g,bench_frames_after_mfas_wrap,3
fuling_frm_400g,bench_frames_checked,8
fuling_frm_400g,bench_frames_from_lock_to_alignment,1
fuling_frm_400g,bench_gap1_deskew_errors,1
fuling_frm_400g,bench_gap1_frames_to_alignment,2
fuling_frm_400g,bench_gap1_status_reads_without_lock,0
fuling_frm_400g,bench_gap2_deskew_errors,1
fuling_frm_400g,bench_gap2_frames_to_alignment,4
fuling_frm_400g,bench_gap2_status_reads_without_lock,0
fuling_frm_400g,bench_lane0_lock_words,9074
fuling_frm_400g,bench_lane1_lock_words,8134
fuling_frm_400g,bench_lane2_lock_words,6002
fuling_frm_400g,bench_lane3_lock_words,6086
fuling_frm_400g,bench_lock_words_max,9074
fuling_frm_400g,bench_longest_pause_cycles,170
fuling_frm_400g,bench_phase1_fewest_requests_per_1000,831
fuling_frm_400g,bench_phase1_lane0_slips,0
fuling_frm_400g,bench_phase1_lane1_slips,0
fuling_frm_400g,bench_phase1_lane2_slips,0
fuling_frm_400g,bench_phase1_lane3_slips,0
fuling_frm_400g,bench_phase1_longest_pause_cycles,169
fuling_frm_400g,bench_phase2_fewest_requests_per_1000,830
fuling_frm_400g,bench_phase2_lane0_slips,0
fuling_frm_400g,bench_phase2_lane1_slips,0
fuling_frm_400g,bench_phase2_lane2_slips,0
fuling_frm_400g,bench_phase2_lane3_slips,0
fuling_frm_400g,bench_phase2_longest_pause_cycles,170
fuling_frm_400g,bench_phase3_fewest_requests_per_1000,830
fuling_frm_400g,bench_phase3_lane0_slips,0
fuling_frm_400g,bench_phase3_lane1_slips,0
fuling_frm_400g,bench_phase3_lane2_slips,0
fuling_frm_400g,bench_phase3_lane3_slips,0
fuling_frm_400g,bench_phase3_longest_pause_cycles,170
fuling_frm_400g,bench_phase4_fewest_requests_per_1000,830
fuling_frm_400g,bench_phase4_lane0_slips,0
fuling_frm_400g,bench_phase4_lane1_slips,0
fuling_frm_400g,bench_phase4_lane2_slips,0
fuling_frm_400g,bench_phase4_lane3_slips,0
fuling_frm_400g,bench_phase4_longest_pause_cycles,169
fuling_frm_400g,cell_area_um2,14433.4
fuling_frm_400g,core_area_um2,39880.5
fuling_frm_400g,die_area_um2,41109.9
fuling_frm_400g,excepted_endpoints,612
fuling_frm_400g,exceptions,10
fuling_frm_400g,hold_slack_ns,0.012595
fuling_frm_400g,max_delays_ns,0.6
fuling_frm_400g,period_ns,0.914
fuling_frm_400g,power_mw,121.289
fuling_frm_400g,setup_slack_ns,0.123731
fuling_frm_400g,synth_cells,63630
fuling_frm_400g,timed_endpoints,99016
fuling_frm_400g,wire_length_um,784632
fuling_frm_400g_fast,bench_accepted_bits_per_cycle,512
fuling_frm_400g_fast,bench_fec_latency_cycles,7
fuling_frm_400g_fast,bench_fewest_requests_per_1000,830
fuling_frm_400g_fast,bench_frames_after_mfas_wrap,3
fuling_frm_400g_fast,bench_frames_checked,8
fuling_frm_400g_fast,bench_frames_from_lock_to_alignment,1
fuling_frm_400g_fast,bench_gap1_deskew_errors,1
fuling_frm_400g_fast,bench_gap1_frames_to_alignment,2
fuling_frm_400g_fast,bench_gap1_status_reads_without_lock,0
fuling_frm_400g_fast,bench_gap2_deskew_errors,1
fuling_frm_400g_fast,bench_gap2_frames_to_alignment,4
fuling_frm_400g_fast,bench_gap2_status_reads_without_lock,0
fuling_frm_400g_fast,bench_lane0_lock_words,9074
fuling_frm_400g_fast,bench_lane1_lock_words,8134
fuling_frm_400g_fast,bench_lane2_lock_words,6002
fuling_frm_400g_fast,bench_lane3_lock_words,6086
fuling_frm_400g_fast,bench_lock_words_max,9074
fuling_frm_400g_fast,bench_longest_pause_cycles,170
fuling_frm_400g_fast,bench_phase1_fewest_requests_per_1000,831
fuling_frm_400g_fast,bench_phase1_lane0_slips,0
fuling_frm_400g_fast,bench_phase1_lane1_slips,0
fuling_frm_400g_fast,bench_phase1_lane2_slips,0
fuling_frm_400g_fast,bench_phase1_lane3_slips,0
fuling_frm_400g_fast,bench_phase1_longest_pause_cycles,169
fuling_frm_400g_fast,bench_phase2_fewest_requests_per_1000,830
fuling_frm_400g_fast,bench_phase2_lane0_slips,0
fuling_frm_400g_fast,bench_phase2_lane1_slips,0
fuling_frm_400g_fast,bench_phase2_lane2_slips,0
fuling_frm_400g_fast,bench_phase2_lane3_slips,0
fuling_frm_400g_fast,bench_phase2_longest_pause_cycles,170
fuling_frm_400g_fast,bench_phase3_fewest_requests_per_1000,830
fuling_frm_400g_fast,bench_phase3_lane0_slips,0
fuling_frm_400g_fast,bench_phase3_lane1_slips,0
fuling_frm_400g_fast,bench_phase3_lane2_slips,0
fuling_frm_400g_fast,bench_phase3_lane3_slips,0
fuling_frm_400g_fast,bench_phase3_longest_pause_cycles,170
fuling_frm_400g_fast,bench_phase4_fewest_requests_per_1000,830
fuling_frm_400g_fast,bench_phase4_lane0_slips,0
fuling_frm_400g_fast,bench_phase4_lane1_slips,0
fuling_frm_400g_fast,bench_phase4_lane2_slips,0
fuling_frm_400g_fast,bench_phase4_lane3_slips,0
fuling_frm_400g_fast,bench_phase4_longest_pause_cycles,169
fuling_frm_400g_fast,cell_area_um2,14433.4
fuling_frm_400g_fast,core_area_um2,39880.5
fuling_frm_400g_fast,die_area_um2,41109.9
fuling_frm_400g_fast,excepted_endpoints,612
fuling_frm_400g_fast,exceptions,10
fuling_frm_400g_fast,hold_slack_ns,0.012595
fuling_frm_400g_fast,max_delays_ns,0.6
fuling_frm_400g_fast,period_ns,0.8
fuling_frm_400g_fast,power_mw,130.879
fuling_frm_400g_fast,setup_slack_ns,0.013231
fuling_frm_400g_fast,synth_cells,63630
fuling_frm_400g_fast,timed_endpoints,99016
fuling_frm_400g_fast,wire_length_um,784632
