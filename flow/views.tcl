# Timing view and abstract of the routed block, one corner a session

source $::env(SCRIPTS_DIR)/load.tcl

# Constraints without the input drivers
# The integrating level brings its own drivers, and the flow's copy of the
# constraints names the slow library for them, which other corners lack.
set channel [open $::env(RESULTS_DIR)/6_final.sdc]
set lines [lsearch -all -inline -not -glob [split [read $channel] \n] set_driving_cell*]
close $channel
set channel [open $::env(RESULTS_DIR)/7_views.sdc w]
puts $channel [join $lines \n]
close $channel

load_design 6_final.odb 7_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
