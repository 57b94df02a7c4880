# Distance of each inferred clock gate from the flops that it clocks

foreach name {ODB OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "gate placement: $name is not set"
  }
}
if {![file readable $::env(ODB)]} {
  error "gate placement: cannot read $::env(ODB)"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Flops below a net, through the tree's buffers
proc flops_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[flops_below [$output getNet]]
        }
      }
    } elseif {[regexp {^(DFF|SDF)} $master]} {
      lappend found $inst
    }
  }
  return $found
}

# Gate to the middle of its bank, Manhattan
set distances {}
set report [open $::env(OUT) w]
puts $report "gate\tflops\tdistance_um"
foreach inst [$block getInsts] {
  if {![string match clockgate* [$inst getName]]} continue
  set flops [flops_below [[$inst findITerm GCLK] getNet]]
  if {[llength $flops] == 0} {
    error "gate placement: [$inst getName] clocks no flop"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $flops]
  lassign [$inst getLocation] gate_x gate_y
  set distance [expr {(abs($gate_x - $sum_x / $count) + abs($gate_y - $sum_y / $count)) / $dbu}]
  lappend distances $distance
  puts $report [format "%s\t%d\t%.2f" [$inst getName] $count $distance]
}
close $report
if {[llength $distances] == 0} {
  error "gate placement: no inferred clock gate in $::env(ODB)"
}
set distances [lsort -real $distances]
set count [llength $distances]
puts [format "gate placement: %d gates, distance to the middle of their flops median %.1f um, 90th percentile %.1f um, largest %.1f um" \
  $count [lindex $distances [expr {$count / 2}]] [lindex $distances [expr {int($count * 0.9)}]] [lindex $distances end]]
