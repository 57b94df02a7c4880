# Shift-mode power at TT from the scan shift simulation's activity

foreach name {LIBERTY NETLIST SPEF SDC TOP ACTIVITY SCOPE FLOOR OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "shift-power: $name is not set"
  }
}
foreach file [concat $::env(LIBERTY) $::env(NETLIST) $::env(SPEF) $::env(SDC) $::env(ACTIVITY)] {
  if {![file readable $file]} {
    error "shift-power: cannot read $file"
  }
}
set started [clock seconds]
set steps {}
proc step {name} {
  set now [clock seconds]
  lappend ::steps $name [expr {$now - $::started}]
  set ::started $now
  puts "shift-power: $name, [lindex $::steps end] s"
  flush stdout
}

# Design
suppress_msg 1212
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)

# Shift constraints, with the tree built
set ::clock_tree_built 1
foreach constraints $::env(SDC) {
  read_sdc $constraints
}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
if {[get_clocks -quiet scan_clk] eq ""} {
  error "shift-power: no clock scan_clk in the constraints"
}
set to_ns [expr {[sta::unit_scale time] * 1e9}]
set period_ns [expr {[get_property [get_clocks scan_clk] period] * $to_ns}]
step "design and constraints read"

# Activity
# The reader checks each clock pin's period in the dump against the
# constraints. A mismatch means that the dump's time base is not the shift
# clock's, so its warnings end the session.
sta::redirect_string_begin
set failed [catch {read_vcd -scope $::env(SCOPE) $::env(ACTIVITY)} result]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
  error "shift-power: cannot read $::env(ACTIVITY): $result"
}
if {[regexp {Warning 145[0-3]: [^\n]*} $messages warning]} {
  error "shift-power: $::env(ACTIVITY): $warning"
}
step "activity read"

# Annotated share
# A net counts as annotated when one of its cell pins or ports took its
# activity from the dump. Nets without any pin (unused bus bits) are left out.
report_activity_annotation
set annotated [dict create]
with_output_to_variable annotation {report_activity_annotation -report_annotated}
foreach line [split $annotation \n] {
  if {[regexp {^\s*vcd\s+(\S+)$} $line -> pin]} {
    dict set annotated $pin 1
  }
}
set nets 0
set hits 0
foreach net [get_nets *] {
  set members [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]]
  if {[llength $members] == 0} {
    continue
  }
  incr nets
  foreach member $members {
    if {[dict exists $annotated [get_full_name $member]]} {
      incr hits
      break
    }
  }
}
if {$nets == 0} {
  error "shift-power: no net in $::env(NETLIST)"
}
set share [expr {100.0 * $hits / $nets}]
set floor $::env(FLOOR)
puts [format "shift-power: %d of %d nets annotated (%.2f%%), floor %.1f%%" $hits $nets $share $floor]
step "annotation counted"
if {$share < $floor} {
  error [format "shift-power: annotated share %.2f%% under the floor of %.1f%%; is %s the scope of %s?" \
           $share $floor $::env(SCOPE) $::env(ACTIVITY)]
}

# Power
# design_power gives internal, switching, leakage and total for the whole
# design, then the sequential, combinational, clock, macro and pad groups.
# The clock group is every cell whose outputs all lie in the clock network.
report_power
set groups {total sequential combinational clock macro pad}
set values [sta::design_power [sta::cmd_scene]]
set figures [dict create]
foreach group $groups {
  set base [expr {4 * [lsearch $groups $group]}]
  dict set figures $group [expr {[lindex $values [expr {$base + 3}]] * 1e3}]
}
step "power found"

# Dropped activity
# The timer spreads activity from the inputs and the flop outputs only, so it
# never reaches the macros' read data pins or logic driven from them alone.
# Those pins keep no activity although the dump has it, and their nets draw
# no switching power above. We count them and bound that power at one
# transition a shift cycle on every such net, at the TT supply of 0.7 V.
set dropped 0
set dropped_load 0.0
set undumped 0
foreach pin [get_pins -hierarchical *] {
  if {![dict exists $annotated [get_full_name $pin]]} {
    if {[$pin net] ne "NULL"} {
      incr undumped
    }
    continue
  }
  if {[lindex [get_property $pin activity] 2] ne "unknown"} {
    continue
  }
  incr dropped
  set net [$pin net]
  if {[$pin is_driver] && $net ne "NULL"} {
    set dropped_load [expr {$dropped_load + [$net capacitance [sta::cmd_scene] max]}]
  }
}
set dropped_bound_mw [expr {0.5 * $dropped_load * 0.7 * 0.7 / ($period_ns * 1e-9) * 1e3}]
puts "shift-power: $undumped connected cell pins not in the dump"
puts [format "shift-power: %d dumped pins without activity in the timer, driving %.1f fF, at most %.3f mW of switching left out" \
        $dropped [expr {$dropped_load * 1e15}] $dropped_bound_mw]
set macros [concat [get_cells -quiet -filter "ref_name =~ fakeram*" *] [get_cells -quiet -filter "ref_name =~ fakeregfile*" *]]
step "dropped activity counted"

# Figures, in mW
file mkdir [file dirname $::env(OUT)]
set table [open $::env(OUT).new w]
puts $table [join {figure value} \t]
foreach {name value} [list \
    period_ns [format %.3f $period_ns] \
    nets $nets annotated_nets $hits annotated_percent [format %.2f $share] floor_percent $floor \
    macros [llength $macros] \
    undumped_pins $undumped \
    dropped_pins $dropped \
    dropped_bound_mw [format %.3f $dropped_bound_mw] \
    total_mw [format %.3f [dict get $figures total]] \
    macro_mw [format %.3f [dict get $figures macro]] \
    outside_mw [format %.3f [expr {[dict get $figures total] - [dict get $figures macro]}]] \
    clock_mw [format %.3f [dict get $figures clock]] \
    sequential_mw [format %.3f [dict get $figures sequential]] \
    combinational_mw [format %.3f [dict get $figures combinational]]] {
  puts $table "$name\t$value"
}
foreach {name seconds} $steps {
  puts $table "seconds\t$name\t$seconds"
}
close $table
file rename -force $::env(OUT).new $::env(OUT)
puts "shift-power: written to $::env(OUT)"
