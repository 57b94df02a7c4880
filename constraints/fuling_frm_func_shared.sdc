# Functional mode of fuling_frm after the core clock, shared by both speed grades (ps, fF)

# Lane clocks, 822.3 MHz at +100 ppm
foreach lane {0 1 2 3} {
  create_clock -name rxclk$lane -period 1215.9 [get_ports rxclk$lane]
  set_clock_uncertainty -setup 36.5 [get_clocks rxclk$lane]
  set_clock_uncertainty -hold 8 [get_clocks rxclk$lane]
}

# Mode
# Functional mode holds the five clock muxes on their functional inputs and
# every scan flop on its data input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set domain_clocks {core_clk rxclk0 rxclk1 rxclk2 rxclk3}
source [file join [file dirname [info script]] fuling_frm_common.sdc]
source /opt/signoff/sdc.tcl

# Lane inputs
# The SerDes forwards each rxclk with its bits, so the budget counts from the
# edge at the rxclk pin and our own tree is part of the path.
foreach lane {0 1 2 3} {
  set inputs [get_ports "lane${lane}_data* lane${lane}_valid"]
  set_input_delay -clock rxclk$lane -max 550 $inputs
  set_input_delay -clock rxclk$lane -min 0 $inputs
}

# FEC encoder
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 460 [get_ports {fec_data* fec_valid}]
set_output_delay {*}$outside -min 0 [get_ports {fec_data* fec_valid}]
set_input_delay {*}$outside -max 365 [get_ports fec_req]
set_input_delay {*}$outside -min 0 [get_ports fec_req]

# Configuration stream
set cfg_inputs [get_ports {cfg_req_data* cfg_req_valid cfg_rsp_ready}]
set cfg_outputs [get_ports {cfg_req_ready cfg_rsp_data* cfg_rsp_valid}]
set_input_delay {*}$outside -max 500 $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set_output_delay {*}$outside -max 500 $cfg_outputs
set_output_delay {*}$outside -min 0 $cfg_outputs

# Scan ports
# The chains hold functional registers, so in this mode scan_in and scan_out
# are timed on each chain's own clock. Chains 0 to 3 belong to the lanes and
# the rest to the core.
set chain_count [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set chain_clock $outside
  if {$chain < 4} {
    set chain_clock [at_mean_arrival rxclk$chain]
  }
  set_input_delay {*}$chain_clock -max 200 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$chain_clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_clock -max 200 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_clock -min 0 [get_ports "scan_out\[$chain\]"]
}
