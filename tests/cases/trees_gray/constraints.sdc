# Clocks and crossings of the timing test input
create_clock -name core_clk -period 914 [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name rxclk$lane -period 1215.9 [get_ports rxclk$lane]
}
set_max_delay 600 -ignore_clock_latency -from [get_cells -hierarchical *_gray*] -to [get_cells -hierarchical *_meta*]
set_false_path -hold -from [get_cells -hierarchical *_gray*] -to [get_cells -hierarchical *_meta*]
