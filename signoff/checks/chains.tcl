# Scan chains of the placed design, traced from scan_in to scan_out

foreach name {LEF LIBERTY DEF SDC REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "chains: $name is not set"
  }
}
foreach file [concat $::env(LEF) $::env(LIBERTY) $::env(DEF) $::env(SDC)] {
  if {![file readable $file]} {
    error "chains: cannot read $file"
  }
}

foreach library $::env(LEF) {
  read_lef $library
}
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_def $::env(DEF)
set ::clock_tree_built 0
foreach constraints $::env(SDC) {
  read_sdc $constraints
}
set block [ord::get_db_block]

set lane_count 4
set longest_allowed 1500

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# Shift inputs and scan outputs that a net reaches through buffers and inverters
proc shift_loads {start} {
  set loads {}
  set nets [list $start]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[[$pin getMTerm] getName] eq "SI"} {
        lappend loads [list flop $inst]
      } elseif {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    foreach port [$net getBTerms] {
      if {[string match "scan_out*" [$port getName]]} {
        lappend loads [list port $port]
      }
    }
  }
  return $loads
}

# Port that drives a net through buffers and inverters
proc source_port {net} {
  for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set next "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] && [is_buffer [$pin getInst]]} {
        foreach input [[$pin getInst] getITerms] {
          if {[$input isInputSignal]} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

proc clock_of {inst} {
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {$pin eq ""} {
    return ""
  }
  set clocks [lsort -unique [get_name [get_property $pin clocks]]]
  return [expr {[llength $clocks] == 1 ? $clocks : ""}]
}

set lines {}
set failures 0
proc result {passed item detail} {
  upvar lines lines failures failures
  if {$passed} {
    lappend lines [format "pass  %-10s %s" $item $detail]
  } else {
    lappend lines [format "FAIL  %-10s %s" $item $detail]
    incr failures
  }
}

# Scan and plain flops
set scan_flops [dict create]
set plain {}
set synchronizers 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "SDF*" $master] && [string match "spare_*" [$inst getName]]} {
    incr spare_flops
  } elseif {[string match "SDF*" $master]} {
    dict set scan_flops [$inst getName] $inst
  } elseif {[regexp {^DFF} $master]} {
    if {[string match "*reset_sync*" [$inst getName]]} {
      incr synchronizers
    } else {
      lappend plain [$inst getName]
    }
  }
}
if {[dict size $scan_flops] == 0} {
  error "chains: no scan flop in $::env(DEF)"
}
result [expr {[llength $plain] == 0}] "scan flops" \
  "[dict size $scan_flops] scan flops, $synchronizers reset synchronizer flops, $spare_flops spare flops off the chains, [llength $plain] other plain flops[expr {[llength $plain] ? ": [join [lrange $plain 0 4] {, }]" : ""}]"

set enable_problems {}
dict for {name inst} $scan_flops {
  set port [source_port [[$inst findITerm SE] getNet]]
  if {$port ne "scan_en"} {
    lappend enable_problems $name
  }
}
result [expr {[llength $enable_problems] == 0}] "scan enable" \
  "SE of every scan flop from scan_en[expr {[llength $enable_problems] ? ", except [llength $enable_problems]: [join [lrange $enable_problems 0 4] {, }]" : ""}]"

# Trace each chain
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  error "chains: no scan_in port"
}
set on_chain [dict create]
set chains_of_clock [dict create]
set header [format "%-6s %-10s %6s  %s" chain clock flops "last flop"]
set table [list $header]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set problems {}
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set end ""
  while {$net ne "NULL" && $net ne ""} {
    set loads [shift_loads $net]
    if {[llength $loads] != 1} {
      lappend problems "[llength $loads] shift loads after [expr {[llength $flops] ? [[lindex $flops end] getName] : "scan_in\[$chain\]"}]"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    if {[dict exists $on_chain [$object getName]]} {
      lappend problems "[$object getName] is already on chain [dict get $on_chain [$object getName]]"
      break
    }
    if {![string match "SDF*" [[$object getMaster] getName]]} {
      lappend problems "shift input of [$object getName], which is no scan flop"
      break
    }
    dict set on_chain [$object getName] $chain
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend problems "ends at [expr {$end eq "" ? "no port" : $end}]"
  }
  set clocks {}
  foreach flop $flops {
    lappend clocks [clock_of $flop]
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
    lappend problems "clocks [expr {[llength $clocks] ? [join $clocks /] : "none"}]"
  } else {
    dict lappend chains_of_clock [lindex $clocks 0] $chain
  }
  if {[llength $flops] > $longest_allowed} {
    lappend problems "longer than $longest_allowed flops"
  }
  set last [expr {[llength $flops] ? [[lindex $flops end] getName] : "none"}]
  if {[string match "*_meta*" $last]} {
    lappend problems "ends on a synchronizer's first stage"
  }
  lappend table [format "%-6d %-10s %6d  %s" $chain [join $clocks /] [llength $flops] $last]
  result [expr {[llength $problems] == 0}] "chain $chain" \
    "[llength $flops] flops on [join $clocks /][expr {[llength $problems] ? ": [join $problems {; }]" : ""}]"
}

set missing [expr {[dict size $scan_flops] - [dict size $on_chain]}]
result [expr {$missing == 0}] "coverage" "[dict size $on_chain] of [dict size $scan_flops] scan flops on a chain"

# One chain for each lane clock, the rest for the core clock
set single {}
set multiple {}
dict for {clock chains} $chains_of_clock {
  if {[llength $chains] == 1} {
    lappend single $clock
  } else {
    lappend multiple "$clock ([llength $chains])"
  }
}
result [expr {[dict size $chains_of_clock] == $lane_count + 1 && [llength $single] == $lane_count && [llength $multiple] == 1}] \
  "domains" "one chain each: [join $single {, }]; several: [join $multiple {, }]"

set report [open $::env(REPORT) w]
puts $report [join [concat $lines [list ""] $table] \n]
close $report
puts [join [concat $lines [list ""] $table] \n]
if {$failures > 0} {
  puts "chains: $failures failed"
  exit 1
}
puts "chains: every item passes"
