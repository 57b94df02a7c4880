# Threshold voltage swaps and hold cells on the routed design, after the fill step

# Every flavor of a cell has the same footprint and pins, so a swap leaves the
# placement and the wires as they are. A cell on a path short of the hold
# target moves one step slower, and then a cell on a path short of the setup
# target one step faster (RVT to LVT, then LVT to SLVT). SLVT is held to
# SLVT_SHARE_LIMIT percent of the cells, and no swap takes the other check
# under its target at either corner. Between the two, a path that swaps could
# not lift gets a hold cell, which is placed and routed on its own.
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

# Hold cells
# Where no swap lifts a path to HOLD_CELL_TARGET ps, as on the configuration
# response bits at 800 ps, a buffer goes in front of the register's D pin.
# The first of HOLD_CELLS that reaches the target is kept, as long as
# setup at that pin stays at HOLD_CELL_SETUP_FLOOR ps or more. The other
# cells stay where they are, and only the nets at the new buffers are routed
# again.
# Cells from a pin back to the first net with other loads, without the given
# buffer
proc tail_cells {pin buffer} {
  set cells {}
  set path [find_timing_paths -path_delay max -through $pin]
  foreach point [lreverse [get_property $path points]] {
    set point_pin [get_property $point pin]
    if {[get_property $point_pin is_port]} break
    if {[get_property $point_pin direction] ne "output"} continue
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $point_pin] -filter "direction==input"]
    if {[llength $loads] != 1} break
    set name [get_full_name [get_cells -of_objects $point_pin]]
    if {$name ne $buffer} {
      lappend cells $name
    }
  }
  return $cells
}

set hold_cell_target [expr {$::env(HOLD_CELL_TARGET) / 1000.0}]
set setup_floor [expr {$::env(HOLD_CELL_SETUP_FLOOR) / 1000.0}]
set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $hold_cell_target -sort_by_slack]
set hold_cells {}
set microns [$block getDbUnitsPerMicron]
if {[llength $paths] > 0} {
  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  set number 0
  set touched {}
  foreach path $paths {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    set pin_name [get_full_name $pin]
    set before_hold [get_property $pin slack_min]
    set before_setup [get_property $pin slack_max]
    set register [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    incr number
    set cell_name hold_cell_$number
    set buffer [insert_buffer -buffer_cell [lindex $::env(HOLD_CELLS) 0] -load_pins $pin \
      -location [lmap value [$register getLocation] {expr {double($value) / $microns}}] \
      -buffer_name $cell_name -net_name hold_net_$number]
    set buffer_name [get_full_name $buffer]
    set kept ""
    foreach master $::env(HOLD_CELLS) {
      replace_cell $buffer_name $master
      if {[get_property $pin slack_max] < $setup_floor} break
      set kept $master
      if {[get_property $pin slack_min] >= $hold_cell_target} break
    }

    # Where even the first cell takes setup under the floor, the cells that
    # serve this pin alone move to faster flavors first.
    set swapped {}
    if {$kept eq ""} {
      replace_cell $buffer_name [lindex $::env(HOLD_CELLS) 0]
      foreach name [tail_cells $pin $buffer_name] {
        set next [faster_master [get_property [get_cells $name] ref_name]]
        while {$next ne "" && [get_property $pin slack_max] < $setup_floor} {
          lappend swapped $name [get_property [get_cells $name] ref_name]
          replace_cell $name $next
          if {[string match *_SL $next]} {
            incr ::closure_slvt_count
          }
          set next [faster_master $next]
        }
      }
      if {[get_property $pin slack_max] >= $setup_floor && [get_property $pin slack_min] > $before_hold} {
        set kept [lindex $::env(HOLD_CELLS) 0]
        puts "Closure hold cell: faster flavors for $swapped"
      } else {
        for {set index [expr {[llength $swapped] - 2}]} {$index >= 0} {incr index -2} {
          lassign [lrange $swapped $index [expr {$index + 1}]] name master
          if {[string match *_SL [get_property [get_cells $name] ref_name]]} {
            incr ::closure_slvt_count -1
          }
          replace_cell $name $master
        }
      }
    }
    if {$kept eq ""} {
      remove_buffers [list $buffer_name]
      set net [[$register findITerm [get_property $pin lib_pin_name]] getNet]
      dict set touched [$net getName] $net
      puts "Closure hold cell: $pin_name hold [format %.4f $before_hold], setup [format %.4f $before_setup], none fits"
      continue
    }
    replace_cell $buffer_name $kept
    lappend hold_cells $buffer_name
    if {[string match *_SL $kept]} {
      incr ::closure_slvt_count
    }
    puts "Closure hold cell: $pin_name hold [format %.4f $before_hold] to [format %.4f [get_property $pin slack_min]],\
      setup [format %.4f $before_setup] to [format %.4f [get_property $pin slack_max]], $kept"
  }

  # Legal sites for the new buffers alone
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $hold_cells [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Wires of the nets at the new buffers
  foreach name $hold_cells {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_hold_cells_drc.rpt -verbose 1
  # Fillers of every flavor in the libraries, since a hold cell may bring the first SLVT
  # cell to the layout
  set fillers {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isFiller]} {
        lappend fillers [$master getName]
      }
    }
  }
  filler_placement $fillers
  global_connect
  puts "Closure: [llength $hold_cells] hold cells, [dict size $touched] nets routed again"

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_closure_hold_cells.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_closure_hold_cells.spef
  }
  report_worst_slack -max
  report_worst_slack -min
}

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
