# Drivers, loads, derates and crossings shared by both modes (ps, fF)

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical view, so they take twice the derate of
# the cells. Their setup times grow by as much, and their hold times are left
# as the view gives them rather than shortened.
foreach macro {fakeram7_64x256 fakeregfile_64x64} {
  set views [get_lib_cells */$macro]
  set_timing_derate -early -cell_delay 0.90 $views
  set_timing_derate -late -cell_delay 1.10 $views
  set_timing_derate -late -cell_check 1.10 $views
}

# Asynchronous resets
# Each reset port reaches only the first stage of its domain's reset
# synchronizer, so it has no input delay and is bounded like a crossing.
set reset_ports [get_ports {core_rst_n lane*_rst_n}]
set_max_delay 600 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Clock crossings
# The domains' clocks are asynchronous, and every signal that passes between
# two domains enters the first stage of a synchronizer. Each crossing keeps a
# bound on its delay with the tree latencies left out, and drops its hold check,
# which means nothing between unrelated clocks. Clock groups would remove the
# bound.
set first_stages [get_pins {*.gray_sync_meta*/D *.sync_meta*/D *.toggle_sync_meta*/D}]
foreach clock $domain_clocks {
  set_max_delay 600 -ignore_clock_latency -from [get_clocks $clock] -to $first_stages
  set_false_path -hold -from [get_clocks $clock] -to $first_stages
}

# Gray pointers
# Each lane buffer sends its write pointer to the core and its commit pointer
# back to the lane, as 7-bit Gray codes from a register straight into the
# synchronizer. The specification holds each of the eight buses to 600 ps, so
# each gets its own bound between its two registers.
foreach bit [get_cells {*.wr_gray[0]* *.rd_gray[0]*}] {
  regexp {^(.*)\.(wr|rd)_gray\[0\]} [get_full_name $bit] -> buffer side
  set sources [get_cells "$buffer.${side}_gray\[*\]*"]
  set stages [get_pins "$buffer.u_${side}_gray_sync.gray_sync_meta\[*\]*/D"]
  set_max_delay 600 -ignore_clock_latency -from $sources -to $stages
  set_false_path -hold -from $sources -to $stages
}
