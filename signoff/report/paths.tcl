# Worst path of each report group, one mode at one corner

foreach name {LEF LIBERTY NETLIST SPEF SDC TOP MODE SIDE OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "paths: $name is not set"
  }
}
foreach file [concat $::env(LEF) $::env(LIBERTY) $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    error "paths: cannot read $file"
  }
}
if {$::env(MODE) ni {func shift}} {
  error "paths: MODE is func or shift, not $::env(MODE)"
}
if {$::env(SIDE) ni {max min}} {
  error "paths: SIDE is max or min, not $::env(SIDE)"
}

# Design
# The macros' LEF views are read so that the SDC's mean clock arrival leaves
# the macro clock pins out, as sign-off does.
foreach lef $::env(LEF) {
  read_lef $lef
}
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)

# Constraints, with the tree built and 5% OCV from the SDC
# The SDC runs at global level and sets variables of its own, so the script
# reads its settings from the environment from here on.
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
report_worst_slack -max
report_worst_slack -min

# Groups
# Each group is a search and a choice of path kind: the bounded crossings
# (path delay) or every other path.
set groups {}
if {$::env(MODE) eq "func"} {
  foreach clock {core_clk rxclk0 rxclk1 rxclk2 rxclk3} {
    set ends [all_registers -clock $clock]
    if {[regexp {^rxclk(\d)$} $clock -> lane]} {
      set ends [concat $ends [get_pins "u_lane_buffer$lane.u_regfile_*/w*_in*"]]
    }
    dict set groups $clock [list clocked -from [all_registers -clock $clock -clock_pins] -to $ends]
  }
  dict set groups crossings [list bounded -path_group {{path delay}}]
  set gray_sources [get_cells {u_lane_buffer*.wr_gray[*]* u_lane_buffer*.rd_gray[*]*}]
  set gray_stages [get_pins {u_lane_buffer*.u_*_gray_sync.gray_sync_meta[*]*/D}]
  if {[llength $gray_sources] == 0 || [llength $gray_stages] == 0} {
    error "paths: no Gray pointer registers or synchronizer stages found"
  }
  dict set groups gray [list bounded -from $gray_sources -to $gray_stages]
  dict set groups lane_inputs [list clocked -from [get_ports {lane*_data* lane*_valid}]]
  dict set groups fec_req [list clocked -from [get_ports fec_req]]
  dict set groups fec_outputs [list clocked -to [get_ports {fec_data* fec_valid}]]
  dict set groups cfg_inputs [list clocked -from [get_ports -filter "direction == input" cfg_*]]
  dict set groups cfg_outputs [list clocked -to [get_ports -filter "direction == output" cfg_*]]
} else {
  dict set groups shift [list clocked -path_group [lmap clock [all_clocks] {get_name $clock}]]
}

# Worst path of each group
file mkdir $::env(OUT)
set index [open [file join $::env(OUT) paths.tsv.new] w]
dict for {group search} $groups {
  set kind [lindex $search 0]
  set worst ""
  foreach path_end [find_timing_paths -path_delay $::env(SIDE) -group_path_count 20 -endpoint_path_count 1 {*}[lrange $search 1 end]] {
    if {[$path_end is_path_delay] != ($kind eq "bounded")} {
      continue
    }
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  set report [file join $::env(OUT) $group.rpt]
  file delete $report
  if {$worst eq ""} {
    puts $index "$group\tnone"
    continue
  }
  set slack [get_property $worst slack]

  # The report repeats the search between the path's two ends
  set start [get_property $worst startpoint]
  if {[$start is_top_level_port]} {
    set from [get_ports [get_full_name $start]]
  } else {
    set from [$start instance]
  }
  set to [get_property $worst endpoint]
  report_checks -path_delay $::env(SIDE) -from $from -to $to -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 > $report
  puts $index "$group\t[format %.6f $slack]"
}
close $index
file rename -force [file join $::env(OUT) paths.tsv.new] [file join $::env(OUT) paths.tsv]
puts "paths: [dict size $groups] groups of $::env(MODE) at $::env(SIDE) written to $::env(OUT)"
