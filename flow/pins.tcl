# Pin placement by edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set die_box [list $die_x0 $die_y0 $die_x1 $die_y1]
set margin 2.0

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "${name}\[$i\]"
  }
  return $bits
}

proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]
}

# Spreads the pins evenly from one end of an edge segment to the other.
proc spread {pins edge from to die} {
  lassign $die die_x0 die_y0 die_x1 die_y1
  set count [llength $pins]
  set step [expr {($to - $from) / $count}]
  set at [expr {$from + $step / 2}]
  foreach pin $pins {
    switch $edge {
      bottom { place_pin -pin_name $pin -layer M5 -location [list $at $die_y0] -force_to_die_boundary }
      top { place_pin -pin_name $pin -layer M5 -location [list $at $die_y1] -force_to_die_boundary }
      left { place_pin -pin_name $pin -layer M4 -location [list $die_x0 $at] -force_to_die_boundary }
    }
    set at [expr {$at + $step}]
  }
}

# Macro outlines in microns
set lane_boxes {}
set frame_boxes {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set outline [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr {double($value) / $dbu}
  }]
  switch [[$inst getMaster] getName] {
    fakeregfile_64x64 { lappend lane_boxes $outline }
    fakeram7_64x256 { lappend frame_boxes $outline }
  }
}

# Lanes
# South edge in lane order, each lane spread over the channel between its two
# buffer macros, with its clock in the middle of its bits.
if {[llength $lane_boxes] != 8} {
  error "expected 8 lane buffer macros, found [llength $lane_boxes]"
}
set lane_boxes [lsort -real -index 0 $lane_boxes]
for {set lane 0} {$lane < 4} {incr lane} {
  set west [lindex $lane_boxes [expr {2 * $lane}] 2]
  set east [lindex $lane_boxes [expr {2 * $lane + 1}] 0]
  set data [bus lane${lane}_data 128]
  set pins [concat [lrange $data 0 63] rxclk$lane [lrange $data 64 127] lane${lane}_valid]
  spread $pins bottom [expr {$west + $margin}] [expr {$east - $margin}] $die_box
}

# FEC encoder
# North edge, between the frame buffer pairs
set middle [expr {($die_x0 + $die_x1) / 2}]
set west $die_x0
set east $die_x1
foreach box $frame_boxes {
  lassign $box x0 y0 x1 y1
  if {$x1 < $middle && $x1 > $west} {
    set west $x1
  }
  if {$x0 > $middle && $x0 < $east} {
    set east $x0
  }
}
spread [concat [bus fec_data 480] fec_valid fec_req] top [expr {$west + $margin}] [expr {$east - $margin}] $die_box

# West edge
# Configuration, clocks, resets and scan, between the two macro rows
set lane_top [tcl::mathfunc::max {*}[lmap box $lane_boxes {lindex $box 3}]]
set frame_bottom [tcl::mathfunc::min {*}[lmap box $frame_boxes {lindex $box 1}]]
set pins [concat \
  [port_names cfg_req*] [port_names cfg_rsp*] \
  core_rst_n [port_names lane*_rst_n] \
  core_clk scan_clk \
  scan_mode scan_en [port_names scan_in*] [port_names scan_out*]]
spread $pins left [expr {$lane_top + $margin}] [expr {$frame_bottom - $margin}] $die_box

# Clock entry
# Each clock mux stands right at its clock pin, so every tree starts at its
# pin. A lane's reset synchronizer stands beside its mux at the root of the
# lane's tree, and its reset port wire, which is bounded as a crossing, makes
# up the distance from the west edge instead of the tree.
proc driven_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend cells [$iterm getInst]
    }
  }
  return $cells
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set reach 4.0
foreach clock {core_clk rxclk0 rxclk1 rxclk2 rxclk3} {
  set port [$block findBTerm $clock]
  lassign [$port getFirstPinLocation] ok pin_x pin_y
  set pin_x [expr {double($pin_x) / $dbu}]
  set pin_y [expr {double($pin_y) / $dbu}]
  set mux [lindex [driven_cells [$port getNet]] 0]
  if {![string match AO22* [[$mux getMaster] getName]]} {
    error "$clock drives [$mux getName] and not its clock mux"
  }
  set members [list $mux]
  foreach iterm [$mux getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match INV* [[[$driver getInst] getMaster] getName]]} {
        lappend members [$driver getInst]
      }
    }
  }
  if {$clock eq "core_clk"} {
    set box [list $die_x0 [expr {$pin_y - $reach}] [expr {$die_x0 + 2 * $margin + $reach}] [expr {$pin_y + $reach}]]
  } else {
    foreach inst [driven_cells [output_net $mux]] {
      if {[string match DFFASR* [[$inst getMaster] getName]]} {
        lappend members $inst
      }
    }
    set box [list [expr {$pin_x - $reach}] $die_y0 [expr {$pin_x + $reach}] [expr {$die_y0 + 2 * $margin + $reach}]]
  }
  set region [odb::dbRegion_create $block ${clock}_entry]
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region ${clock}_entry]
  foreach inst $members {
    $group addInst $inst
  }
  puts "Clock entry of $clock: [llength $members] cells near [format {%.1f %.1f} $pin_x $pin_y]"
}

# Lane side of the lane buffers' reset handshake
# These lane registers have one net into their lane (the write pointer hold)
# against several into their core-side partners beside the lockstep read
# logic, so timing-driven placement carried lane 3's out of its lane at four
# instances, and the tree builder gave all of rxclk3 an extra level for them.
# They stand in a small box in their lane's channel, above the clock entry.
set handshake_width 8.0
set handshake_height 8.0
for {set lane 0} {$lane < 4} {incr lane} {
  set port [$block findBTerm rxclk$lane]
  lassign [$port getFirstPinLocation] ok pin_x pin_y
  set pin_x [expr {double($pin_x) / $dbu}]
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp "^u_lane_buffer${lane}\\.(lane_req|u_core_req_sync\\.|u_core_ack_sync\\.)" [$inst getName]]} {
      lappend members $inst
    }
  }
  if {[llength $members] != 5} {
    error "lane $lane handshake: [llength $members] registers, 5 expected"
  }
  set y0 [expr {$die_y0 + 2 * $margin + $reach + 10.0}]
  set box [list [expr {$pin_x - $handshake_width / 2}] $y0 [expr {$pin_x + $handshake_width / 2}] [expr {$y0 + $handshake_height}]]
  set region [odb::dbRegion_create $block lane${lane}_handshake]
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region lane${lane}_handshake]
  foreach inst $members {
    $group addInst $inst
  }
  puts "Lane $lane handshake: [llength $members] registers in [lmap value $box {format %.1f $value}]"
}

# Gray pointer buses
# Each bus's source register and first synchronizer stage share a small box at
# their own centre after the first placement. Timing-driven placement had pulled
# single first stages toward their core-side loads, one of them 112 um from its
# source, which set that bus's skew.
set gray_size 12.0
for {set lane 0} {$lane < 4} {incr lane} {
  foreach side {wr rd} {
    set members {}
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {[string match "u_lane_buffer${lane}.${side}_gray\\\[*" $name] ||
          [string match "u_lane_buffer${lane}.u_${side}_gray_sync.gray_sync_meta\\\[*" $name]} {
        lappend members $inst
      }
    }
    if {[llength $members] != 14} {
      error "lane $lane $side Gray bus: [llength $members] registers, 14 expected"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + double($x) / $dbu}]
      set sum_y [expr {$sum_y + double($y) / $dbu}]
    }
    set centre_x [expr {$sum_x / 14}]
    set centre_y [expr {$sum_y / 14}]
    set box [list [expr {$centre_x - $gray_size / 2}] [expr {$centre_y - $gray_size / 2}] \
      [expr {$centre_x + $gray_size / 2}] [expr {$centre_y + $gray_size / 2}]]
    set region [odb::dbRegion_create $block lane${lane}_${side}_gray]
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
    set group [odb::dbGroup_create $region lane${lane}_${side}_gray]
    foreach inst $members {
      $group addInst $inst
    }
    puts "Lane $lane $side Gray bus: 14 registers in [lmap value $box {format %.1f $value}]"
  }
}

# Configuration unit
# Every configuration input has 276 ps at the fast grade, and the unit's last
# selects and the port registers must stand together at the west pins. Left
# free, the placer put the selects near the unit's other logic, and the wire
# to each port register took 60 to 90 ps at SS. The unit stands in a box beside
# its pins, as tall as the pin span and wide enough for 60% density. It ends
# at the last configuration pin, below the clock entry box of core_clk.
set config_pins [get_ports {cfg_*}]
set pin_low 1e30
set pin_high -1e30
foreach port $config_pins {
  set bterm [$block findBTerm [get_name $port]]
  lassign [$bterm getFirstPinLocation] ok pin_x pin_y
  set pin_y [expr {double($pin_y) / $dbu}]
  set pin_low [expr {min($pin_low, $pin_y)}]
  set pin_high [expr {max($pin_high, $pin_y)}]
}
set members {}
set config_area 0.0
foreach inst [$block getInsts] {
  if {[string match "u_config.*" [$inst getName]]} {
    lappend members $inst
    set master [$inst getMaster]
    set config_area [expr {$config_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
if {[llength $members] == 0} {
  error "configuration unit: no cells found"
}
set config_height [expr {$pin_high - $pin_low + 2.0}]
set config_width [expr {max(10.0, $config_area / 0.6 / $config_height)}]
set x0 [expr {$die_x0 + 2 * $margin}]
set y0 [expr {$pin_low - 2.0}]
set box [list $x0 $y0 [expr {$x0 + $config_width}] [expr {$y0 + $config_height}]]
set region [odb::dbRegion_create $block config_unit]
odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
set group [odb::dbGroup_create $region config_unit]
foreach inst $members {
  $group addInst $inst
}
puts [format "Configuration unit: %d cells, %.0f um2, in %s" [llength $members] $config_area \
  [lmap value $box {format %.1f $value}]]
