# Threshold voltage swaps on the routed design, after the fill step

# Every flavor of a cell has the same footprint and pins, so a swap leaves the
# placement and the wires as they are. A cell on a path short of the hold
# target moves one step slower, and then a cell on a path short of the setup
# target one step faster (RVT to LVT, then LVT to SLVT). SLVT is held to
# SLVT_SHARE_LIMIT percent of the cells, and no swap takes the other check
# under its target at either corner.
# The flow sources this file inside a procedure, so the settings that the
# procedures below share are global.
set block [ord::get_db_block]
set ::closure_database [ord::get_db]
set_propagated_clock [all_clocks]
set_cmd_units -time ns

# Extracted parasitics at both corners
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_closure_start.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_closure_start.spef
}
report_worst_slack -max
report_worst_slack -min

# Limits
set slvt_limit $::env(SLVT_SHARE_LIMIT)
set hold_guard [expr {$::env(HOLD_GUARD) / 1000.0}]
set setup_target [expr {$::env(SETUP_TARGET) / 1000.0}]
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  incr cell_count
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_count
    puts "Closure: SLVT before the step: [$inst getName] [$master getName]"
  }
}
set ::closure_slvt_most [expr {int($cell_count * $slvt_limit / 100.0)}]
set ::closure_slvt_count $slvt_count
puts "Closure: $cell_count cells, $slvt_count SLVT, at most $::closure_slvt_most"

# Next faster flavor of a master, or nothing
proc faster_master {name} {
  if {[regexp {^(.*_ASAP7_75t_)R$} $name -> stem]} {
    set next ${stem}L
  } elseif {[regexp {^(.*_ASAP7_75t_)L$} $name -> stem]} {
    if {$::closure_slvt_count >= $::closure_slvt_most} { return "" }
    set next ${stem}SL
  } else {
    return ""
  }
  if {[$::closure_database findMaster $next] eq "NULL" || [get_lib_cells -quiet */$next] eq ""} {
    return ""
  }
  return $next
}

# Worst hold slack through the cell's outputs, at either corner
proc hold_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Next slower flavor of a master, or nothing
proc slower_master {name} {
  if {[regexp {^(.*_ASAP7_75t_)SL$} $name -> stem]} {
    set next ${stem}L
  } elseif {[regexp {^(.*_ASAP7_75t_)L$} $name -> stem]} {
    set next ${stem}R
  } else {
    return ""
  }
  if {[$::closure_database findMaster $next] eq "NULL" || [get_lib_cells -quiet */$next] eq ""} {
    return ""
  }
  return $next
}

# Worst setup slack through the cell's outputs
proc setup_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Data path cells of each path, with the largest stage delay each has
proc path_cells {paths} {
  set cells {}
  foreach path $paths {
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin is_port] || $previous eq ""} {
        set previous $arrival
        continue
      }
      set delay [expr {$arrival - $previous}]
      set previous $arrival
      if {[get_property $pin direction] ne "output"} continue
      set name [get_full_name [get_cells -of_objects $pin]]
      if {![dict exists $cells $name] || [dict get $cells $name] < $delay} {
        dict set cells $name $delay
      }
    }
  }
  return $cells
}

# Hold rounds
# The flow's extraction reads a few ps kinder than sign-off's, and the
# repair's hold margin is spent where setup and hold share a short window, as
# on the configuration inputs. A cell on a path under the hold target moves
# one flavor slower where every setup path through it keeps the setup target.
set slowed 0
for {set round 1} {$round <= $::env(CLOSURE_ROUNDS)} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $hold_guard -sort_by_slack]
  if {[llength $paths] == 0} break
  set made 0
  foreach {name delay} [path_cells $paths] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isFixed] || [$inst isDoNotTouch]} continue
    set before [[$inst getMaster] getName]
    set next [slower_master $before]
    if {$next eq ""} continue
    replace_cell $name $next
    if {[setup_slack $inst] < $setup_target} {
      replace_cell $name $before
      continue
    }
    if {[string match *_SL $before]} {
      incr ::closure_slvt_count -1
    }
    incr made
  }
  incr slowed $made
  puts "Closure hold round $round: [llength $paths] endpoints under [expr {$hold_guard * 1000}] ps, $made swaps"
  if {$made == 0} break
}
report_worst_slack -min

# Setup rounds
# Each round swaps the cells of every failing path once, the slowest first,
# and times the design again.
set swaps 0
for {set round 1} {$round <= $::env(CLOSURE_ROUNDS)} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $setup_target -sort_by_slack]
  if {[llength $paths] == 0} break
  set candidates [path_cells $paths]
  set made 0
  foreach entry [lsort -real -decreasing -stride 2 -index 1 $candidates] {
    set name [lindex $entry 0]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isFixed] || [$inst isDoNotTouch]} continue
    set next [faster_master [[$inst getMaster] getName]]
    if {$next eq ""} continue
    set before [[$inst getMaster] getName]
    replace_cell $name $next
    if {[hold_slack $inst] < $hold_guard} {
      replace_cell $name $before
      continue
    }
    if {[string match *_SL $next]} {
      incr ::closure_slvt_count
    }
    incr made
  }
  incr swaps $made
  puts "Closure round $round: [llength $paths] endpoints under [expr {$setup_target * 1000}] ps, $made swaps, $::closure_slvt_count SLVT"
  if {$made == 0} break
}

puts "Closure: $slowed hold swaps, $swaps setup swaps, $::closure_slvt_count SLVT cells of $cell_count ([format %.2f [expr {100.0 * $::closure_slvt_count / $cell_count}]]%)"
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
