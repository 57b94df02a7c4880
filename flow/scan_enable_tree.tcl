# Scan enable tree

# The functional constraints hold scan_en at 0, and the repairs skip a net
# under case analysis, so left to them its tree grew as chains of small
# buffers whose slew was first seen after routing. We plan it here instead.
# The sinks are binned on a square grid, each bin gets a buffer in the middle
# of its loads, and the bins double in size at each level until one buffer is
# left. The tree's cells and nets are then held, so no later repair changes
# them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port [$block findBTerm scan_en]
set port_net [$port getNet]

proc scan_enable_middle {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Sinks, behind the buffers that global placement put on the port's net
set nets [list $port_net]
set sinks {}
set placement_buffers {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
      lappend placement_buffers $inst
    } else {
      lappend sinks $iterm
    }
  }
}
foreach inst $placement_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
set nodes {}
foreach iterm $sinks {
  lassign [scan_enable_middle [$iterm getInst]] x y
  lappend nodes [list $iterm $x $y]
  $iterm disconnect
}
puts "Scan enable: [llength $placement_buffers] placement buffers removed, [llength $sinks] sinks"

# Levels, from the leaves up
# A 6 um leaf bin holds about 40 enable pins in the standard-cell area.
set bin [expr {6.0 * $dbu}]
set level_masters {BUFx4f BUFx4f BUFx6f BUFx8 BUFx12f BUFx12f BUFx16f}
set level 0
set buffers 0
set tree {}
while {[llength $nodes] > 1} {
  set groups [dict create]
  foreach node $nodes {
    lassign $node iterm x y
    set key [list [expr {int(($x - [$core xMin]) / $bin)}] [expr {int(($y - [$core yMin]) / $bin)}]]
    dict lappend groups $key $node
  }
  set master_name [lindex $level_masters [expr {min($level, [llength $level_masters] - 1)}]]_ASAP7_75t_R
  set master [[ord::get_db] findMaster $master_name]
  set next {}
  foreach key [dict keys $groups] {
    set members [dict get $groups $key]
    set sum_x 0.0
    set sum_y 0.0
    foreach node $members {
      set sum_x [expr {$sum_x + [lindex $node 1]}]
      set sum_y [expr {$sum_y + [lindex $node 2]}]
    }
    set x [expr {round($sum_x / [llength $members])}]
    set y [expr {round($sum_y / [llength $members])}]
    set name "scan_enable_${level}_[join $key _]"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm Y] connect $net
    foreach node $members {
      [lindex $node 0] connect $net
    }
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend tree $buffer $net
    lappend next [list [$buffer findITerm A] $x $y]
    incr buffers
  }
  puts [format "Scan enable level %d: %d buffers (%s) over %d loads in %.0f um bins" \
    $level [dict size $groups] $master_name [llength $nodes] [expr {$bin / $dbu}]]
  set nodes $next
  set bin [expr {2.0 * $bin}]
  incr level
}

# Feed from the port
# The root stays in the middle of its loads, and repeaters at most 50 um
# apart bring the port to it, the first beside the port.
lassign [lindex $nodes 0] root_input root_x root_y
set pin_box [$port getBBox]
set port_x [expr {max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin])}]
set port_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
set feed_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set length [expr {abs($root_x - $port_x) + abs($root_y - $port_y)}]
set repeaters [expr {max(1, int(ceil($length / (50.0 * $dbu))))}]
set load $root_input
for {set index [expr {$repeaters - 1}]} {$index >= 0} {incr index -1} {
  set share [expr {double($index) / $repeaters}]
  set x [expr {round($port_x + $share * ($root_x - $port_x))}]
  set y [expr {round($port_y + $share * ($root_y - $port_y))}]
  set name "scan_enable_feed_$index"
  set buffer [odb::dbInst_create $block $feed_master $name]
  set net [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm Y] connect $net
  $load connect $net
  $buffer setLocation [expr {max($x, [$core xMin])}] [expr {$y - [$feed_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend tree $buffer $net
  set load [$buffer findITerm A]
  incr buffers
}
$load connect $port_net
foreach {buffer net} $tree {
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
}
global_connect
puts "Scan enable tree: [llength $sinks] sinks, $buffers buffers in $level levels and a feed of $repeaters"
