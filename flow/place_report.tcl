# Placed timing

report_worst_slack -max > $::env(REPORTS_DIR)/3_5_slack.rpt
report_tns >> $::env(REPORTS_DIR)/3_5_slack.rpt
report_worst_slack -min >> $::env(REPORTS_DIR)/3_5_slack.rpt
report_checks -path_delay max -group_path_count 1 -format end >> $::env(REPORTS_DIR)/3_5_slack.rpt
report_checks -path_delay max -group_path_count 1000 -format end -slack_max 0 \
  > $::env(REPORTS_DIR)/3_5_setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew input_pins} \
  > $::env(REPORTS_DIR)/3_5_setup_paths.rpt
