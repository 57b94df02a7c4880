# Share of SLVT cells in the final layout

foreach name {LEF DEF REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "slvt: $name is not set"
  }
}
foreach file [concat $::env(LEF) $::env(DEF)] {
  if {![file readable $file]} {
    error "slvt: cannot read $file"
  }
}

foreach library $::env(LEF) {
  read_lef $library
}
read_def $::env(DEF)

# Cells by threshold voltage; fill, decap, taps and macros are not counted
set counts [dict create R 0 L 0 SL 0 SRAM 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {BLOCK CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match "ENDCAP*" [$master getType]]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> flavor]} {
    error "slvt: no threshold voltage in the name of [$master getName]"
  }
  dict incr counts $flavor
  incr total
}
if {$total == 0} {
  error "slvt: no standard cell in $::env(DEF)"
}

set limit 32.0
set lines {}
lappend lines [format "%-6s %8s %8s" flavor cells share]
foreach {flavor label} {R RVT L LVT SL SLVT SRAM SRAM} {
  lappend lines [format "%-6s %8d %7.1f%%" $label [dict get $counts $flavor] [expr {100.0 * [dict get $counts $flavor] / $total}]]
}
lappend lines [format "%-6s %8d" total $total]
set share [expr {100.0 * [dict get $counts SL] / $total}]
set passed [expr {$share <= $limit}]
lappend lines [format "SLVT share %.1f%%, limit %.0f%%: %s" $share $limit [expr {$passed ? "pass" : "FAIL"}]]

set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {!$passed} {
  exit 1
}
