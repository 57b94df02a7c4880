# Functional mode of the selected grade, with the layout's own margins (ps)
# The flow reads this file; sign-off and the hand-off read the grade's file alone.

source [file join [file dirname [info script]] $::env(LAYOUT_FUNC_SDC)]

# Configuration inputs
# Sign-off's extraction reads the hold of these paths up to 6 ps worse than the
# flow's. Where the build gives a margin, the layout repairs them against a
# minimum input delay that much below the specification's 0, which sign-off
# keeps at 0. At 914 ps this lifted their hold at FF from under 10 ps to
# 12.3 ps. At 800 ps the repair could not add the delay within its setup guard
# and left one register at -10.6 ps, so the four-instance build has none.
set margin $::env(CONFIG_HOLD_MARGIN)
if {$margin > 0} {
  set_input_delay {*}$outside -min [expr {-$margin}] [get_ports {cfg_req_data* cfg_req_valid cfg_rsp_ready}]
}
