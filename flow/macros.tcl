# Macro placement from the data flow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]

# The lane of a macro is the rxclk port behind its write clock, through the
# clock mux.
proc lane_of {inst} {
  set nets [list [[$inst findITerm wclk] getNet]]
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set inputs {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[regexp {^rxclk([0-9])$} [$bterm getName] -> lane]} {
          return $lane
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend inputs [$input getNet]
          }
        }
      }
    }
    set nets $inputs
  }
  error "[$inst getName]: no rxclk port behind its write clock"
}

proc snap {value grid origin} {
  expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set lane_buffers {}
set frame_buffers {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_64x64 { dict lappend lane_buffers [lane_of $inst] $inst }
    fakeram7_64x256 { lappend frame_buffers $inst }
  }
}

# Lane buffers
# Two a lane on the south edge, at the outer ends of the lane's quarter, with
# their pins facing each other across the lane's channel. Both macros keep
# their pins on the left edge in R0, so the west one is mirrored. Back to
# back, a lane's east macro and the next lane's west macro stand two sites
# apart, so that their obstructions keep the metal spacing.
set quarter [expr {($core_x1 - $core_x0) / 4.0}]
set gap [expr {2 * $site_width}]
foreach lane [lsort [dict keys $lane_buffers]] {
  # The low half (u_regfile_low, which sorts after u_regfile_high) goes west,
  # beside lane bits 0 to 63.
  set pair [lsort -decreasing -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [dict get $lane_buffers $lane]]
  if {[llength $pair] != 2} {
    error "lane $lane has [llength $pair] buffer macros"
  }
  lassign $pair west east
  set width [expr {double([[$east getMaster] getWidth]) / $dbu}]
  set west_x [snap [expr {$core_x0 + $lane * $quarter}] $site_width $core_x0]
  set boundary [expr {$lane == 3 ? $core_x1 : [snap [expr {$core_x0 + ($lane + 1) * $quarter}] $site_width $core_x0]}]
  set east_x [snap [expr {$boundary - $width - $gap}] $site_width $core_x0]
  place_at $west $west_x $core_y0 MY
  place_at $east $east_x $core_y0 R0
}

# Frame buffers
# Facing pairs on the north edge, one pair at each end, with the output
# registers between them under the FEC pins.
set frame_buffers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $frame_buffers]
set width [expr {double([[[lindex $frame_buffers 0] getMaster] getWidth]) / $dbu}]
set height [expr {double([[[lindex $frame_buffers 0] getMaster] getHeight]) / $dbu}]
set pair_channel 25.0
# One M4 track below the top edge, so that aligning the pins to their tracks
# keeps the macro inside the core.
set top_y [expr {$core_y1 - $height - 0.048}]
set slots [list \
  [list $core_x0 MY] \
  [list [expr {$core_x0 + $width + $pair_channel}] R0] \
  [list [expr {$core_x1 - 2 * $width - $pair_channel}] MY] \
  [list [expr {$core_x1 - $width}] R0]]
if {[llength $frame_buffers] == 3} {
  set slots [lreplace $slots 2 2]
}
foreach inst $frame_buffers slot $slots {
  lassign $slot x orientation
  place_at $inst [snap $x $site_width $core_x0] $top_y $orientation
}

foreach inst [concat {*}[dict values $lane_buffers] $frame_buffers] {
  set box [$inst getBBox]
  puts [format "Macro %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
