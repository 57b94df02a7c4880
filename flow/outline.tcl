# Outline from the synthesized area, or from a frozen row count

# The core holds cells and macros at the starting utilization and is twice as
# wide as it is tall, on whole rows. The die adds 4 rows above and below and
# 40 sites left and right, so it keeps the same 2:1 shape.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# A build with a frozen outline gives its row count, and the utilization then
# follows from the netlist.
set core_area [expr {$area * 100.0 / $::env(OUTLINE_UTILIZATION)}]
set rows [expr {round(sqrt($core_area / 2.0) / $row_height)}]
if {[info exists ::env(CORE_ROWS)] && $::env(CORE_ROWS) ne ""} {
  set rows $::env(CORE_ROWS)
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {2.0 * $core_height}]
set margin_y [expr {4 * $row_height}]
set margin_x [expr {40 * $site_width}]

set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Cells and macros %.1f um2, core %.2f x %.2f um (%.1f%%), die %.2f x %.2f um" \
  $area $core_width $core_height [expr {100.0 * $area / ($core_width * $core_height)}] \
  $die_width $die_height]
