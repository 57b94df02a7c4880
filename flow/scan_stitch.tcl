# Scan chains by location, one clock domain a chain

set block [ord::get_db_block]

# Clock domain of a flop, from its clock pin back to the domain's clock mux
proc scan_clock_domain {clock_pin} {
  set net [$clock_pin getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach port [$net getBTerms] {
      if {[regexp {^(core_clk|rxclk([0-3]))$} [$port getName] -> clock lane]} {
        return [expr {$clock eq "core_clk" ? "core" : "lane$lane"}]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set name [$driver getName]
    if {[string match "*u_core_clock_mux*" $name]} {
      return core
    }
    if {[regexp {u_rx_clock_mux([0-3])} $name -> lane]} {
      return lane$lane
    }
    set upstream ""
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {CLK A}} {
        set upstream $pin
      }
    }
    if {$upstream eq ""} {
      return ""
    }
    set net [$upstream getNet]
  }
  return ""
}

# Serpentine through columns, east or west
proc scan_serpentine {flops direction column_width} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {int(floor($x / $column_width))}]
    if {$direction eq "west"} {
      set column [expr {-$column}]
    }
    set height [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $column $height $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Out along the lower half, back along the upper half, so both ends face the scan pins
proc scan_order {flops column_width} {
  set by_height [lsort -real -index 2 $flops]
  set half [expr {[llength $by_height] / 2}]
  set lower [lrange $by_height 0 [expr {$half - 1}]]
  set upper [lrange $by_height $half end]
  return [concat [scan_serpentine $lower east $column_width] \
            [scan_serpentine $upper west $column_width]]
}

# Scan ports
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
    error "scan stitch: no port scan_out\[$chain\]"
  }
}
set lane_count 4
set core_chains [expr {$chain_count - $lane_count}]
if {$core_chains < 1} {
  error "scan stitch: $chain_count scan ports leave no chain for the core"
}

# Scan flops by domain
set microns [[$block getTech] getDbUnitsPerMicron]
set domains [dict create core {}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  dict set domains lane$lane {}
}
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan stitch: [$inst getName] is not placed"
  }
  set domain [scan_clock_domain [$inst findITerm CLK]]
  if {![dict exists $domains $domain]} {
    error "scan stitch: no clock domain found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $domain [list $inst [expr {double($x) / $microns}] [expr {double($y) / $microns}]]
}

# Chains: one a lane, the core split into bands of equal count
set chains {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set flops [dict get $domains lane$lane]
  if {[llength $flops] == 0} {
    error "scan stitch: no scan flop in lane $lane"
  }
  lappend chains [list lane$lane $flops]
}
set core_flops [lsort -real -index 2 [dict get $domains core]]
set core_count [llength $core_flops]
for {set band 0} {$band < $core_chains} {incr band} {
  set first [expr {$band * $core_count / $core_chains}]
  set last [expr {($band + 1) * $core_count / $core_chains - 1}]
  set flops [lrange $core_flops $first $last]
  if {[llength $flops] == 0} {
    error "scan stitch: too few core flops for $core_chains chains"
  }
  lappend chains [list core $flops]
}

# Stitch
# A chain must not end on a synchronizer's first stage, so the last flop that
# is not one moves to the end.
set column_width 5.0
set listing {}
set chain 0
foreach entry $chains {
  lassign $entry domain flops
  set order {}
  foreach flop [scan_order $flops $column_width] {
    lappend order [lindex $flop 0]
  }
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match "*_meta*" [[lindex $order $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan stitch: chain $chain holds only synchronizer first stages"
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set shift_net [$scan_in getNet]
  if {$shift_net eq "NULL"} {
    set shift_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $shift_net
  }
  foreach inst $order {
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $shift_net
    set shift_net [[$inst findITerm QN] getNet]
  }

  # Scan out: drop the constant that the RTL drives
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set constant [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $shift_net
  if {$constant ne "NULL" && [llength [$constant getBTerms]] == 0} {
    set drivers {}
    set loads 0
    foreach pin [$constant getITerms] {
      if {[$pin isOutputSignal]} {
        lappend drivers [$pin getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach driver $drivers {
        set other_loads 0
        foreach pin [$driver getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [$pin getNet] ne $constant} {
            incr other_loads
          }
        }
        if {$other_loads == 0} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $constant
    }
  }

  lappend listing "chain $chain $domain [llength $order] [$scan_in getName] [$scan_out getName]"
  foreach inst $order {
    lappend listing "  [$inst getName]"
  }
  incr chain
}

# Listing for the shift simulation
if {[info exists ::env(SCAN_CHAINS_FILE)]} {
  set listing_file $::env(SCAN_CHAINS_FILE)
} else {
  set listing_file [file join $::env(RESULTS_DIR) scan_chains.txt]
}
set channel [open $listing_file w]
puts $channel [join $listing \n]
close $channel

set lengths {}
foreach entry $chains {
  lappend lengths [llength [lindex $entry 1]]
}
puts "scan stitch: $chain_count chains, [tcl::mathop::+ {*}$lengths] flops, longest [tcl::mathfunc::max {*}$lengths], listed in $listing_file"
