# Spare cell clusters

# Each cluster holds what a late fix of a frame builder needs: two scan flops
# for a sticky or counter bit, decode gates, a bit with clear, a counter
# stage, inverters for a polarity change and a buffer for a timing or hold
# fix. One tie cell holds every input low. The clusters are placed on a grid
# of at most SPARE_PITCH um over the rows, after the scan chains are stitched,
# so no spare flop joins a chain, and their clocks are tied, so none joins a
# tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set spare_mix {
  flop  SDFHx1_ASAP7_75t_R
  flop  SDFHx1_ASAP7_75t_R
  nand  NAND2xp5_ASAP7_75t_R
  nand  NAND2xp5_ASAP7_75t_R
  nor   NOR2xp33_ASAP7_75t_R
  nor   NOR2xp33_ASAP7_75t_R
  and   AND2x2_ASAP7_75t_R
  or    OR2x2_ASAP7_75t_R
  nor3  NOR3xp33_ASAP7_75t_R
  aoi21 AOI21xp5_ASAP7_75t_R
  oai21 OAI21xp5_ASAP7_75t_R
  aoi22 AOI22xp5_ASAP7_75t_R
  xor   XOR2xp5_ASAP7_75t_R
  inv   INVx1_ASAP7_75t_R
  inv   INVx1_ASAP7_75t_R
  buf   BUFx4f_ASAP7_75t_R
}
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]

# Two rows a cluster, the tie and the flops in the first
set cluster_width [expr {round(4.5 * $dbu)}]
set cluster_height [expr {2 * $row_height}]

# Grid over the core, in equal steps of at most the pitch
set pitch [expr {$::env(SPARE_PITCH) * $dbu}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $rows}]

# Macros with their halos
set halo [expr {round(0.54 * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                         [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc spare_box_free {x0 y0 x1 y1 core keepouts} {
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    return 0
  }
  foreach box $keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

# A grid point over a macro moves to the nearest free spot within half a step,
# and is left out if there is none, since no logic lies under the macro.
set placed 0
set left_out {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set center_x [expr {[$core xMin] + ($column + 0.5) * $step_x}]
    set center_y [expr {[$core yMin] + ($row + 0.5) * $step_y}]
    set spot {}
    set best 0
    set reach [expr {min($step_x, $step_y) / 2.0}]
    for {set dy [expr {-$reach}]} {$dy <= $reach} {set dy [expr {$dy + $dbu}]} {
      for {set dx [expr {-$reach}]} {$dx <= $reach} {set dx [expr {$dx + $dbu}]} {
        set distance [expr {hypot($dx, $dy)}]
        if {$spot ne {} && $distance >= $best} continue
        set x0 [expr {[$core xMin] + round(($center_x + $dx - $cluster_width / 2.0 - [$core xMin]) / $site_width) * $site_width}]
        set y0 [expr {[$core yMin] + round(($center_y + $dy - $cluster_height / 2.0 - [$core yMin]) / $row_height) * $row_height}]
        if {[spare_box_free $x0 $y0 [expr {$x0 + $cluster_width}] [expr {$y0 + $cluster_height}] $core $keepouts]} {
          set spot [list $x0 $y0]
          set best $distance
        }
      }
    }
    if {$spot eq {}} {
      lappend left_out "$column,$row"
      continue
    }
    lassign $spot x0 y0

    # Cells, their ties and their rows
    set prefix "spare_${column}_${row}"
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $tie_net
    set cells [list $tie]
    set counts {}
    foreach {kind master_name} $spare_mix {
      set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      dict set counts $kind [expr {$index + 1}]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend cells $inst
    }
    set next_x(0) $x0
    set next_x(1) $x0
    foreach inst $cells {
      set line [expr {[string match "*_flop_*" [$inst getName]] || [string match "*_tie" [$inst getName]] ? 0 : 1}]
      set y [expr {$y0 + $line * $row_height}]
      set orientation R0
      foreach db_row [$block getRows] {
        if {[[$db_row getBBox] yMin] == $y} {
          set orientation [$db_row getOrient]
          break
        }
      }
      $inst setOrient $orientation
      $inst setLocation $next_x($line) $y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      set next_x($line) [expr {$next_x($line) + [[$inst getMaster] getWidth]}]
    }
    $tie_net setDoNotTouch 1
    incr placed
  }
}
global_connect

puts [format "Spare clusters: %d placed on a %d x %d grid (%.1f x %.1f um), %d over macros left out: %s" \
  $placed $columns $rows [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] [llength $left_out] $left_out]
