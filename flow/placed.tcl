# After global placement

# Boxes of the Gray buses and the configuration unit
# Global placement has pulled their members together. Some boxes lie partly
# over a macro, and repair buffers land in them, so detailed placement could
# leave members outside or strangers inside, which sign-off's placement check
# fails. They go here and the members stay where global placement put them.
foreach group [[ord::get_db_block] getGroups] {
  if {[string match "lane*_gray" [$group getName]] || [$group getName] eq "config_unit"} {
    odb::dbGroup_destroy $group
  }
}
foreach region [[ord::get_db_block] getRegions] {
  if {[string match "lane*_gray" [$region getName]] || [$region getName] eq "config_unit"} {
    odb::dbRegion_destroy $region
  }
}

# Spare cells and the scan enable tree
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_enable_tree.tcl]

# Views for the early sign-off run and the equivalence check
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(RESULTS_DIR)/3_3_place_gp.v

# Flow checks
# Each check that finds a fault stops the stage, so the short flow fails on it.
set faults {}

# Unconstrained endpoints
# An endpoint that only the reset ports reach is timed by their maximum delay
# alone, which check_setup does not count.
set report $::env(REPORTS_DIR)/3_3_unconstrained.rpt
check_setup -unconstrained_endpoints -verbose > $report
set channel [open $report]
set lines [split [read $channel] \n]
close $channel
set reset_ports {core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n}
set unconstrained {}
foreach line $lines {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set others 1
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set others 0
    foreach start [get_fanin -to $pin -startpoints_only] {
      if {[get_full_name $start] ni $reset_ports} {
        set others 1
      }
    }
  }
  if {$others} {
    lappend unconstrained $name
  }
}
if {[llength $unconstrained]} {
  lappend faults "[llength $unconstrained] unconstrained endpoints, such as [lindex $unconstrained 0], listed in $report"
}

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db] getTech]
set grid [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend faults "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "grid of $net: $message"
  }
}

if {[llength $faults]} {
  foreach fault [lrange $faults 0 49] {
    puts "Flow check: $fault"
  }
  error "[llength $faults] faults after global placement"
}
puts "Flow checks passed after global placement"
