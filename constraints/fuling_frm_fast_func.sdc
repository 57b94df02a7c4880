# Functional mode of the four-instance build at the 1.25 GHz grade (ps, fF)

# Core clock
create_clock -name core_clk -period 800 [get_ports core_clk]
set_clock_uncertainty -setup 24 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

source [file join [file dirname [info script]] fuling_frm_func_shared.sdc]
