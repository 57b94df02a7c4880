# Taps and keep-outs

# Taps every 25 um in alternate rows keep each cell within 30 um of a tap on
# both wells. Row pieces beside the macros start with an end cap.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 0.54 \
  -halo_width_y 0.54

# Room for hold buffers in front of the macro pins
# The views ask for 50 ps of hold on every input, about five buffers each. A
# soft blockage in front of the pin edge keeps global placement out of that
# strip, and the buffers of later repairs may still use it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { set depth 3.0 }
    fakeregfile_64x64 { set depth 2.0 }
    default { continue }
  }
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  if {[$inst getOrient] eq "MY"} {
    set region [list $x1 $y0 [expr {$x1 + $depth}] $y1]
  } else {
    set region [list [expr {$x0 - $depth}] $y0 $x0 $y1]
  }
  create_blockage -region $region -soft
}
