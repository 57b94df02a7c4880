# Before global routing

# Clock nets at double spacing
# The kit's width tables allow no double width on M5 and M6, whose next widths
# are 0.12 and 0.16 um, so the rule keeps the width and doubles the spacing.
create_ndr -name clock_spaced -spacing {M5:M6 *2}
assign_ndr -ndr clock_spaced -all_clocks

# Scan enable tree
# The functional constraints hold scan_en at 0, so the repairs see no slew on
# its tree, and on the default build its chains of BUFx3 reached 376 ps of
# slew at the configuration registers after routing (limit 320 ps), where the
# estimates had seen no fault. Every buffer of the tree that drives less than
# a BUFx6f is made one, and the tree's nets are held, so that the repairs after
# global routing do not hang new chains of small buffers on them. The
# four-instance build met the limit without it, and its signed-off layout
# stands.
if {[info exists ::env(REPAIR_SCAN_ENABLE)] && $::env(REPAIR_SCAN_ENABLE)} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm scan_en] getNet]]
  set resized 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^BUFx([0-9]+)f?_ASAP7_75t_([RL])$} [[$inst getMaster] getName] -> drive flavor]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
      if {$drive < 6 && ![$inst isDoNotTouch]} {
        replace_cell [get_cells [$inst getName]] BUFx6f_ASAP7_75t_$flavor
        incr resized
      }
    }
  }
  puts "Scan enable tree: $resized buffers made BUFx6f"
  detailed_placement
}
