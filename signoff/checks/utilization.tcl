# Starting utilization: synthesized cells, spares and macros over the core

foreach name {LEF NETLIST TOP DEF REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "utilization: $name is not set"
  }
}
foreach file [concat $::env(LEF) $::env(NETLIST) $::env(DEF)] {
  if {![file readable $file]} {
    error "utilization: cannot read $file"
  }
}

# Cell and macro area of the synthesized netlist
foreach library $::env(LEF) {
  read_lef $library
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
set block [ord::get_db_block]
set microns [expr {double([$block getDefUnits])}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $microns / $microns}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$cells == 0} {
  error "utilization: no cell in $::env(NETLIST)"
}

# Core of the layout, read into a database of its own
set layout [odb::dbDatabase_create]
foreach library $::env(LEF) {
  odb::read_lef $layout $library
}
set chip [odb::read_def [$layout getTech] $::env(DEF)]
if {$chip eq "NULL"} {
  error "utilization: cannot read $::env(DEF)"
}
set core [[$chip getBlock] getCoreArea]

# Spare cells join the netlist after global placement
set spare_area 0.0
set spares 0
foreach inst [[$chip getBlock] getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
  incr spares
}
set layout_microns [expr {double([[$chip getBlock] getDefUnits])}]
set core_area [expr {double([$core dx]) * [$core dy] / $layout_microns / $layout_microns}]
if {$core_area <= 0} {
  error "utilization: no core rows in $::env(DEF)"
}

# A point either side still counts as the 48% start, because the outline is
# frozen while later netlists move the cell area a little.
set target 48.0
set tolerance 1.0
set utilization [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}]
set utilization_passed [expr {abs($utilization - $target) <= $tolerance}]

# Spares take at most 1% of the synthesized cell area
set spare_share [expr {100.0 * $spare_area / $cell_area}]
set spare_passed [expr {$spare_share <= 1.0}]
set passed [expr {$utilization_passed && $spare_passed}]
set lines [list \
  [format "cells        %9.1f um2 (%d)" $cell_area $cells] \
  [format "spares       %9.1f um2 (%d), %.2f%% of the cells, at most 1%%: %s" $spare_area $spares $spare_share [expr {$spare_passed ? "pass" : "FAIL"}]] \
  [format "macros       %9.1f um2" $macro_area] \
  [format "core         %9.1f um2" $core_area] \
  [format "utilization  %9.1f%%, target %.0f%% within %.0f point: %s" $utilization $target $tolerance [expr {$utilization_passed ? "pass" : "FAIL"}]]]

set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {!$passed} {
  exit 1
}
