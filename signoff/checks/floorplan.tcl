# Placed design and flow settings against the floorplan

foreach name {LEF DEF FLOW_CONFIG FROZEN_OUTLINE REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "floorplan: $name is not set"
  }
}
foreach file [concat $::env(LEF) $::env(DEF) $::env(FLOW_CONFIG)] {
  if {![file readable $file]} {
    error "floorplan: cannot read $file"
  }
}

foreach library $::env(LEF) {
  read_lef $library
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set microns [expr {double([$block getDefUnits])}]

set lines {}
set failures 0
proc result {passed item detail} {
  upvar lines lines failures failures
  if {$passed} {
    lappend lines [format "pass  %-12s %s" $item $detail]
  } else {
    lappend lines [format "FAIL  %-12s %s" $item $detail]
    incr failures
  }
}

proc box_um {box microns} {
  return [list [expr {[$box xMin] / $microns}] [expr {[$box yMin] / $microns}] \
            [expr {[$box xMax] / $microns}] [expr {[$box yMax] / $microns}]]
}

proc overlaps {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  set margin 0.001
  return [expr {$ax0 < $bx1 - $margin && $bx0 < $ax1 - $margin && $ay0 < $by1 - $margin && $by0 < $ay1 - $margin}]
}

# Outline, twice as wide as tall
lassign [box_um [$block getDieArea] $microns] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea] $microns] core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
if {$die_height <= 0 || $core_height <= 0} {
  error "floorplan: no die or core area in $::env(DEF)"
}
set aspect [expr {$die_width / $die_height}]
result [expr {abs($aspect - 2.0) <= 0.02}] outline \
  [format "die %.2f x %.2f um, width over height %.3f" $die_width $die_height $aspect]

# The outline was frozen with the RTL, so a netlist whose area moved must not
# move it unnoticed
lassign $::env(FROZEN_OUTLINE) frozen_width frozen_height
result [expr {abs($die_width - $frozen_width) < 0.005 && abs($die_height - $frozen_height) < 0.005}] frozen \
  [format "die %.2f x %.2f um, frozen at %.2f x %.2f um" $die_width $die_height $frozen_width $frozen_height]

# Pin sides
set side_rules {
  {^lane[0-3]_(data\[[0-9]+\]|valid)$} south
  {^rxclk[0-3]$}                        south
  {^fec_(data\[[0-9]+\]|valid|req)$}    north
  {^cfg_}                               west
  {^(core_clk|core_rst_n)$}             west
  {^lane[0-3]_rst_n$}                   west
  {^scan_}                              west
}
set pin_count 0
set misplaced {}
set lane_span [dict create]
set clock_x [dict create]
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  incr pin_count
  set wanted ""
  foreach {pattern side} $side_rules {
    if {[regexp $pattern $name]} {
      set wanted $side
      break
    }
  }
  if {$wanted eq ""} {
    lappend misplaced "$name (no side for it)"
    continue
  }
  if {[$port getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend misplaced "$name (not placed)"
    continue
  }
  lassign [box_um [$port getBBox] $microns] x0 y0 x1 y1
  set sides {}
  if {abs($x0 - $die_x0) < 0.001} { lappend sides west }
  if {abs($x1 - $die_x1) < 0.001} { lappend sides east }
  if {abs($y0 - $die_y0) < 0.001} { lappend sides south }
  if {abs($y1 - $die_y1) < 0.001} { lappend sides north }
  if {$wanted ni $sides} {
    lappend misplaced "$name ([expr {$sides eq "" ? "inside" : [join $sides /]}], wanted $wanted)"
    continue
  }
  set center [expr {($x0 + $x1) / 2.0}]
  if {[regexp {^lane([0-3])_(data|valid)} $name -> lane]} {
    if {[dict exists $lane_span $lane]} {
      lassign [dict get $lane_span $lane] low high
      dict set lane_span $lane [list [expr {min($low, $center)}] [expr {max($high, $center)}]]
    } else {
      dict set lane_span $lane [list $center $center]
    }
  }
  if {[regexp {^rxclk([0-3])$} $name -> lane]} {
    dict set clock_x $lane $center
  }
}
result [expr {[llength $misplaced] == 0 && $pin_count > 0}] "pin sides" \
  "$pin_count signal pins, [llength $misplaced] on a wrong side[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 9] {, }]" : ""}]"

# Lanes in order from the west, each clock beside its bits
set lane_order_ok 1
set lane_detail {}
for {set lane 0} {$lane < 4} {incr lane} {
  if {![dict exists $lane_span $lane] || ![dict exists $clock_x $lane]} {
    set lane_order_ok 0
    lappend lane_detail "lane $lane has no placed data or clock pin"
    continue
  }
  lassign [dict get $lane_span $lane] low high
  set clock [dict get $clock_x $lane]
  lappend lane_detail [format "lane %d %.1f-%.1f um, rxclk%d at %.1f" $lane $low $high $lane $clock]
  if {$clock < $low - 5.0 || $clock > $high + 5.0} {
    set lane_order_ok 0
    lappend lane_detail "rxclk$lane is not beside its bits"
  }
  if {$lane > 0 && [dict exists $lane_span [expr {$lane - 1}]]} {
    if {[lindex [dict get $lane_span [expr {$lane - 1}]] 1] >= $low} {
      set lane_order_ok 0
      lappend lane_detail "lane [expr {$lane - 1}] overlaps lane $lane"
    }
  }
}
result $lane_order_ok "lane pins" [join $lane_detail "; "]

# Macros by kind
set lane_buffers {}
set frame_buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_64x64"} {
    lappend lane_buffers $inst
  } elseif {$master eq "fakeram7_64x256"} {
    lappend frame_buffers $inst
  }
}
result [expr {[llength $lane_buffers] == 8}] "lane macros" "[llength $lane_buffers] fakeregfile_64x64, 8 wanted"
result [expr {[llength $frame_buffers] in {3 4}}] "frame macros" "[llength $frame_buffers] fakeram7_64x256, 3 or 4 wanted"

# Side of a macro that its signal pins face
proc pin_side {inst microns} {
  lassign [box_um [$inst getBBox] $microns] x0 y0 x1 y1
  set total 0.0
  set count 0
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [box_um [$pin getBBox] $microns] px0 py0 px1 py1
    set total [expr {$total + ($px0 + $px1) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return none
  }
  set mean [expr {$total / $count}]
  set center [expr {($x0 + $x1) / 2.0}]
  set quarter [expr {($x1 - $x0) / 4.0}]
  if {$mean > $center + $quarter} {
    return east
  }
  if {$mean < $center - $quarter} {
    return west
  }
  return none
}

proc parent_name {inst} {
  if {[regexp {^(.*)[./][^./]+$} [$inst getName] -> parent]} {
    return $parent
  }
  return ""
}

proc by_x {first second} {
  return [expr {[lindex [$first getLocation] 0] - [lindex [$second getLocation] 0]}]
}

# Facing pairs, west one mirrored
proc check_pair {west east microns} {
  set problems {}
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    lappend problems "orientations [$west getOrient]/[$east getOrient], MY/R0 wanted"
  }
  if {[pin_side $west $microns] ne "east" || [pin_side $east $microns] ne "west"} {
    lappend problems "pins face [pin_side $west $microns]/[pin_side $east $microns], east/west wanted"
  }
  return $problems
}

set lane_buffers [lsort -command by_x $lane_buffers]
set lane_width [expr {$core_width / 4.0}]
if {[llength $lane_buffers] == 8} {
  for {set lane 0} {$lane < 4} {incr lane} {
    set west [lindex $lane_buffers [expr {2 * $lane}]]
    set east [lindex $lane_buffers [expr {2 * $lane + 1}]]
    set problems [check_pair $west $east $microns]
    if {[parent_name $west] ne [parent_name $east]} {
      lappend problems "the two macros belong to different lane buffers"
    }
    lassign [box_um [$west getBBox] $microns] wx0 wy0 wx1 wy1
    lassign [box_um [$east getBBox] $microns] ex0 ey0 ex1 ey1
    set quarter_low [expr {$core_x0 + $lane * $lane_width}]
    set quarter_high [expr {$quarter_low + $lane_width}]
    if {$wx0 < $quarter_low - 0.5 || $ex1 > $quarter_high + 0.5} {
      lappend problems [format "outside the lane's quarter %.1f-%.1f um" $quarter_low $quarter_high]
    }
    if {$wy0 - $core_y0 > 5.0 || $ey0 - $core_y0 > 5.0} {
      lappend problems "not on the south edge"
    }
    if {[dict exists $lane_span $lane]} {
      lassign [dict get $lane_span $lane] low high
      if {$low < $wx1 || $high > $ex0} {
        lappend problems "lane pins outside the channel"
      }
    }
    result [expr {[llength $problems] == 0}] "lane $lane pair" \
      [format "%s %s, %s %s, channel %.1f um%s" [$west getName] [$west getOrient] [$east getName] [$east getOrient] [expr {$ex0 - $wx1}] \
         [expr {[llength $problems] ? ": [join $problems {; }]" : ""}]]
  }
}

set frame_buffers [lsort -command by_x $frame_buffers]
for {set index 0} {$index + 1 < [llength $frame_buffers]} {incr index 2} {
  set west [lindex $frame_buffers $index]
  set east [lindex $frame_buffers [expr {$index + 1}]]
  set problems [check_pair $west $east $microns]
  lassign [box_um [$west getBBox] $microns] wx0 wy0 wx1 wy1
  lassign [box_um [$east getBBox] $microns] ex0 ey0 ex1 ey1
  if {$core_y1 - $wy1 > 5.0 || $core_y1 - $ey1 > 5.0} {
    lappend problems "not on the north edge"
  }
  result [expr {[llength $problems] == 0}] "frame pair" \
    [format "%s %s, %s %s, channel %.1f um%s" [$west getName] [$west getOrient] [$east getName] [$east getOrient] [expr {$ex0 - $wx1}] \
       [expr {[llength $problems] ? ": [join $problems {; }]" : ""}]]
}
if {[llength $frame_buffers] % 2 == 1} {
  set single [lindex $frame_buffers end]
  lassign [box_um [$single getBBox] $microns] x0 y0 x1 y1
  result [expr {$core_y1 - $y1 <= 5.0}] "frame single" "[$single getName] [$single getOrient], without a partner at 3 instances"
}

# Keep-outs
# Rows keep a halo from every side of a macro that faces the core, and a
# blockage in front of the pin edge holds room for the hold buffers of the
# macro inputs. Cells are not looked at, because global placement leaves them
# unlegalized. A side within a micron of the core edge needs no halo.
set halo 0.5
set hold_room 2.0
set rows {}
foreach row [$block getRows] {
  lappend rows [box_um [$row getBBox] $microns]
}
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [box_um [$blockage getBBox] $microns]
}
proc strip {box side depth} {
  lassign $box x0 y0 x1 y1
  switch $side {
    west { return [list [expr {$x0 - $depth}] $y0 $x0 $y1] }
    east { return [list $x1 $y0 [expr {$x1 + $depth}] $y1] }
    south { return [list $x0 [expr {$y0 - $depth}] $x1 $y0] }
    north { return [list $x0 $y1 $x1 [expr {$y1 + $depth}]] }
  }
}
set keepout_problems {}
foreach macro [concat $lane_buffers $frame_buffers] {
  set box [box_um [$macro getBBox] $microns]
  lassign $box x0 y0 x1 y1
  set inner {}
  if {$x0 - $core_x0 > 1.0} { lappend inner west }
  if {$core_x1 - $x1 > 1.0} { lappend inner east }
  if {$y0 - $core_y0 > 1.0} { lappend inner south }
  if {$core_y1 - $y1 > 1.0} { lappend inner north }
  foreach side $inner {
    set region [strip $box $side $halo]
    foreach row $rows {
      if {[overlaps $row $region]} {
        lappend keepout_problems "a row within the $side halo of [$macro getName]"
        break
      }
    }
  }

  set side [pin_side $macro $microns]
  if {$side eq "none"} {
    lappend keepout_problems "no pin edge on [$macro getName]"
    continue
  }
  set region [strip $box $side $hold_room]
  set covered 0
  foreach blockage $blockages {
    lassign $blockage bx0 by0 bx1 by1
    lassign $region rx0 ry0 rx1 ry1
    if {$bx0 <= $rx0 + 0.01 && $by0 <= $ry0 + 0.01 && $bx1 >= $rx1 - 0.01 && $by1 >= $ry1 - 0.01} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend keepout_problems "no blockage over the hold room at the $side pins of [$macro getName]"
  }
}
result [expr {[llength $keepout_problems] == 0}] keep-outs \
  "[format "halo %.2f um, hold room %.1f um" $halo $hold_room] at [expr {[llength $lane_buffers] + [llength $frame_buffers]}] macros[expr {[llength $keepout_problems] ? ": [join [lrange $keepout_problems 0 9] {; }]" : ""}]"

# Routing layers in the placed design
set top_level [[$tech findLayer M7] getRoutingLevel]
set high_shapes {}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high_shapes "pin [$port getName] on [$layer getName]"
      }
    }
  }
}
set channel [open $::env(DEF) r]
set section ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(SPECIALNETS|NETS)\s} $line -> section]} {
    continue
  }
  if {[regexp {^\s*END\s+(SPECIALNETS|NETS)} $line]} {
    set section ""
    continue
  }
  if {$section eq ""} {
    continue
  }
  foreach {match name} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)} $line] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      lappend high_shapes "unknown layer $name in [string tolower $section]"
    } elseif {[$layer getRoutingLevel] > $top_level} {
      lappend high_shapes "[string tolower $section] on $name"
    }
  }
}
close $channel
result [expr {[llength $high_shapes] == 0}] "layers" \
  "pins and wires on M1 to M7[expr {[llength $high_shapes] ? ": [join [lrange $high_shapes 0 9] {, }]" : ""}]"

# Flow settings
# The last assignment in the settings files wins, as in make.
set settings [dict create]
foreach file $::env(FLOW_CONFIG) {
  set channel [open $file r]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $channel
}
# Spare clusters
# Each holds two scan flops at least, every spare input is tied and every
# output open, no spare lies in a macro halo, and the grid pitch is at most
# 30 um.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [box_um [$inst getBBox] $microns] x0 y0 x1 y1
    lappend macro_boxes [list [expr {$x0 - 0.54}] [expr {$y0 - 0.54}] [expr {$x1 + 0.54}] [expr {$y1 + 0.54}]]
  }
}
set clusters [dict create]
set spare_problems {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_([0-9]+)_} [$inst getName] -> column row]} continue
  dict lappend clusters "$column,$row" $inst
  set box [box_um [$inst getBBox] $microns]
  foreach macro_box $macro_boxes {
    if {[overlaps $box $macro_box]} {
      lappend spare_problems "[$inst getName] in a macro halo"
    }
  }
  if {[string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        lappend spare_problems "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
      }
      continue
    }
    set tied 0
    if {$net ne "NULL"} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      lappend spare_problems "[$inst getName]/[[$iterm getMTerm] getName] is not tied"
    }
  }
}
dict for {cluster members} $clusters {
  set flops [llength [lsearch -all -glob [lmap inst $members {[$inst getMaster] getName}] SDFH*]]
  if {$flops < 2} {
    lappend spare_problems "cluster $cluster has $flops scan flops"
  }
}
set spare_pitch [expr {[dict exists $settings SPARE_PITCH] ? [dict get $settings SPARE_PITCH] : "unset"}]
if {![string is double -strict $spare_pitch] || $spare_pitch > 30} {
  lappend spare_problems "SPARE_PITCH is $spare_pitch, at most 30 wanted"
}
result [expr {[dict size $clusters] > 0 && [llength $spare_problems] == 0}] spares \
  "[dict size $clusters] clusters, pitch $spare_pitch um[expr {[llength $spare_problems] ? ", [lindex $spare_problems 0] and [expr {[llength $spare_problems] - 1}] more" : ""}]"

foreach {key wanted} {MIN_ROUTING_LAYER {M1 M2} MAX_ROUTING_LAYER {M7}} {
  if {![dict exists $settings $key]} {
    result 0 "settings" "$key is not set"
  } else {
    result [expr {[dict get $settings $key] in $wanted}] "settings" "$key = [dict get $settings $key]"
  }
}
foreach key {CORE_UTILIZATION OUTLINE_UTILIZATION} {
  if {[dict exists $settings $key]} {
    result [expr {[dict get $settings $key] == 48}] "settings" "$key = [dict get $settings $key]"
  }
}

set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {$failures > 0} {
  puts "floorplan: $failures failed"
  exit 1
}
puts "floorplan: every item passes"
