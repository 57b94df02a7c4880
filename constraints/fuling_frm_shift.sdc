# Scan shift mode of fuling_frm (ps, fF)

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Mode
# Shift mode puts scan_clk through all five clock muxes and every scan flop
# on its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Domain clocks
# Each domain shifts on scan_clk through its own mux and tree, so each mux
# output carries a clock of its own. Paths from one domain's registers to
# another's data inputs matter only in functional mode, and this way they stay
# bounded as crossings instead of being timed across unbalanced trees.
create_generated_clock -name shift_core -combinational -source [get_ports scan_clk] \
  [get_pins u_core_clock_mux.u_clock_select/Y]
foreach lane {0 1 2 3} {
  create_generated_clock -name shift_lane$lane -combinational -source [get_ports scan_clk] \
    [get_pins u_rx_clock_mux$lane.u_clock_select/Y]
}
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set domain_clocks {shift_core shift_lane0 shift_lane1 shift_lane2 shift_lane3}
source [file join [file dirname [info script]] fuling_frm_common.sdc]
source /opt/signoff/sdc.tcl

# Ports
# The tester drives scan_in and strobes scan_out, and neither drives nor
# strobes the functional ports during shift. Every port gets a loose budget on
# its domain's clock, so that the port registers stay timed. Chains 0 to 3
# belong to the lanes and the rest to the core.
set core_edge [at_mean_arrival shift_core]
set core_inputs [get_ports {fec_req cfg_req_data* cfg_req_valid cfg_rsp_ready}]
set core_outputs [get_ports {fec_data* fec_valid cfg_req_ready cfg_rsp_data* cfg_rsp_valid}]
set_input_delay {*}$core_edge -max 3000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 3000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

set chain_count [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set chain_edge $core_edge
  if {$chain < 4} {
    set chain_edge [at_mean_arrival shift_lane$chain]
    set lane_inputs [get_ports "lane${chain}_data* lane${chain}_valid"]
    set_input_delay {*}$chain_edge -max 3000 $lane_inputs
    set_input_delay {*}$chain_edge -min 0 $lane_inputs
  }
  set_input_delay {*}$chain_edge -max 3000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$chain_edge -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_edge -max 3000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_edge -min 0 [get_ports "scan_out\[$chain\]"]
}
