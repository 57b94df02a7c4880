# Every endpoint below a slack bound, one mode at one corner, with its worst path's start

foreach name {LEF LIBERTY NETLIST SPEF SDC TOP SIDE BOUND OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "endpoints: $name is not set"
  }
}
foreach file [concat $::env(LEF) $::env(LIBERTY) $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    error "endpoints: cannot read $file"
  }
}
if {$::env(SIDE) ni {max min}} {
  error "endpoints: SIDE is max or min, not $::env(SIDE)"
}

# Design
foreach lef $::env(LEF) {
  read_lef $lef
}
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)

# Constraints, with the tree built
set ::clock_tree_built 1
foreach constraints $::env(SDC) {
  read_sdc $constraints
}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set_cmd_units -time ns -capacitance fF

# Endpoints
# One path per endpoint, worst first, down to the bound (ns).
set side $::env(SIDE)
set bound $::env(BOUND)
set paths [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $bound -sort_by_slack]
set out [open $::env(OUT) w]
puts $out "slack_ps\tendpoint\tstartpoint\tlaunch\tcapture"
foreach path $paths {
  set slack [get_property $path slack]
  set end_pin [get_property $path endpoint]
  set start_pin [get_property $path startpoint]
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  puts $out [format "%.1f\t%s\t%s\t%s\t%s" [expr {$slack * 1000.0}] [get_full_name $end_pin] \
    [get_full_name $start_pin] [expr {$launch eq "" ? "-" : [get_name $launch]}] \
    [expr {$capture eq "" ? "-" : [get_name $capture]}]]
}
close $out
puts "endpoints: [llength $paths] below $bound ns"
