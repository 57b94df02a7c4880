# Functional mode of fuling_frm at 914 ps (ps, fF)

# Core clock
create_clock -name core_clk -period 914 [get_ports core_clk]
set_clock_uncertainty -setup 27.5 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

source [file join [file dirname [info script]] fuling_frm_func_shared.sdc]
