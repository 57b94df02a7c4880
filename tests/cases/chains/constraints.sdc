# Clocks of the scan chain test input
create_clock -name core_clk -period 914 [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name rxclk$lane -period 1215.9 [get_ports rxclk$lane]
}
