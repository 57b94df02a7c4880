# Power of a whole sign-off run at TT, by kind and top-level unit

foreach name {SIGNOFF_OUT OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "power-split: $name is not set"
  }
}
set run [file normalize $::env(SIGNOFF_OUT)]
set script [file join $run power power.tcl]
if {![file readable $script]} {
  error "power-split: cannot read $script"
}

# The run's own settings: the lines of power.tcl that set ::so::*. Its paths
# name the folder that the run was made in, which may since have moved.
namespace eval ::so {}
set stream [open $script]
set lines [split [read $stream] \n]
close $stream
foreach line $lines {
  if {[regexp {^set ::so::(libs|odb|spef|annotate|here) } $line]} {
    eval $line
  }
}
foreach name {libs odb spef annotate here} {
  if {![info exists ::so::$name]} {
    error "power-split: $script sets no ::so::$name"
  }
}
set origin [file dirname $::so::here]
proc ::so::moved {path} {
  if {[string first "$::origin/" $path] == 0} {
    return [file join $::run [string range $path [string length "$::origin/"] end]]
  }
  return $path
}
set ::so::libs [lmap lib $::so::libs {::so::moved $lib}]
foreach name {odb spef annotate} {
  set ::so::$name [::so::moved [set ::so::$name]]
}
set ports [file join $run power ports.sdc]
foreach file [concat $::so::libs [list $::so::odb $::so::annotate $ports] \
                [expr {$::so::spef eq "" ? {} : [list $::so::spef]}]] {
  if {![file readable $file]} {
    error "power-split: cannot read $file"
  }
}
# The setup below is the one these lines make. Should the run's script set up
# its session otherwise, this one is out of date.
foreach expected {
  {foreach lib $::so::libs { read_liberty $lib }}
  {read_db $::so::odb}
  {set_cmd_units -time ns -capacitance pF -resistance kOhm}
  {source ports.sdc}
  {source $::so::annotate}
  {sta::instance_power $inst [sta::cmd_scene]}
} {
  if {[string first $expected [join $lines \n]] < 0} {
    error "power-split: $script no longer has '$expected'; redo its setup here"
  }
}

# Setup, as power.tcl
suppress_message STA 1212
foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb
if {$::so::spef ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
  read_spef $::so::spef
  sta::set_path_divider /
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports
source $::so::annotate
set scene [sta::cmd_scene]
set started [clock seconds]
proc step {text} {
  puts "power-split: $text, [expr {[clock seconds] - $::started}] s after the setup"
  flush stdout
}

# Cells
set block [ord::get_db_block]
proc plain {name} {
  string map {\\ {}} $name
}
set registers {}
foreach inst [all_registers -cells] {
  dict set registers [sta::sta_to_db_inst $inst] 1
}

step "session set up"

# Each master's clock pins (Liberty 'clock : true')
set clock_terms [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] 1
}
foreach name [dict keys $masters] {
  dict set clock_terms $name {}
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if {$cell eq ""} {
    continue
  }
  foreach port [get_lib_pins -quiet -of_objects $cell] {
    if {[get_property $port is_clock]} {
      dict lappend clock_terms $name [get_name $port]
    }
  }
}

# Units by name: the top's units, and an assembler, frame buffer (u_buffer) or
# gearbox of the interleaver by its instance. Another named instance of the
# top (reset synchronizers, clock muxes) is the top's own.
proc named_unit {name} {
  if {[regexp {^(u_interleaver\.g_instance\[\d+\]\.u_(?:assembler|buffer|gearbox))\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(u_receiver\d+|u_lane_buffer\d+|u_deskew|u_reorder|u_slot_remover|u_distributor|u_interleaver|u_config)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^u_[^.]+\.} $name]} {
    return top
  }
  return ""
}

# Nets and pins
proc signal_terms {inst direction} {
  set terms {}
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$term getNet] eq "NULL"} {
      continue
    }
    if {$direction eq "output" ? [$term isOutputSignal] : [$term isInputSignal]} {
      lappend terms $term
    }
  }
  return $terms
}

array set unit {}
array set kind {}
array set name_of {}
set instances [$block getInsts]
foreach inst $instances {
  set name [plain [$inst getName]]
  set name_of($inst) $name
  set unit($inst) [named_unit $name]
  if {[[$inst getMaster] isBlock]} {
    set kind($inst) macro
  } elseif {[dict exists $registers $inst]} {
    set kind($inst) register
  } else {
    set kind($inst) combinational
  }
  if {$unit($inst) eq "" && $kind($inst) ne "combinational"} {
    set unit($inst) top
  }
  # Fillers, taps and the like, with no signal connected, draw nothing and
  # stand in top and shared
  if {$kind($inst) eq "combinational" && [llength [signal_terms $inst input]] == 0 \
        && [llength [signal_terms $inst output]] == 0} {
    set kind($inst) physical
    set unit($inst) shared
  }
}

# Clock network: the cells whose output drives a clock pin, directly or
# through other such cells. A cell with a clock pin of its own (a clock gate)
# is followed back through its clock pins only; any other through every input,
# so a clock mux takes its select logic with it.
set queue {}
foreach inst $instances {
  set pins [dict get $clock_terms [[$inst getMaster] getName]]
  foreach term [signal_terms $inst input] {
    if {[[$term getMTerm] getName] in $pins} {
      lappend queue [$term getNet]
    }
  }
}
array set seen_net {}
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lreplace $queue[set queue {}] end end]
  if {[info exists seen_net($net)]} {
    continue
  }
  set seen_net($net) 1
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    set driver [$term getInst]
    if {$kind($driver) ne "combinational"} {
      continue
    }
    set kind($driver) clock
    set pins [dict get $clock_terms [[$driver getMaster] getName]]
    foreach input [signal_terms $driver input] {
      if {[llength $pins] == 0 || [[$input getMTerm] getName] in $pins} {
        lappend queue [$input getNet]
      }
    }
  }
}

step "clock network traced"

# A cell without a unit name goes to the unit of the cells it drives, through
# other such cells; where they are in more than one unit, to 'top and shared'.
# A cell that drives only ports goes to the unit of the cells that drive it.
interp recursionlimit {} 20000
proc load_units {inst} {
  global unit pending
  if {$unit($inst) ne ""} {
    return [list $unit($inst)]
  }
  if {[info exists pending($inst)]} {
    return {}
  }
  set pending($inst) 1
  set units {}
  set port 0
  foreach term [signal_terms $inst output] {
    set net [$term getNet]
    if {[llength [$net getBTerms]]} {
      set port 1
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne $inst} {
        foreach found [load_units [$load getInst]] {
          if {$found ni $units} {
            lappend units $found
          }
        }
      }
    }
  }
  if {[llength $units] == 0 && $port} {
    set units [driver_units $inst]
  }
  set unit($inst) [expr {[llength $units] == 1 ? [lindex $units 0] : "shared"}]
  unset pending($inst)
  return [list $unit($inst)]
}
proc driver_units {inst} {
  global unit
  set units {}
  foreach term [signal_terms $inst input] {
    foreach driver [[$term getNet] getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set from [$driver getInst]
      set found [expr {$unit($from) ne "" ? $unit($from) : [lindex [driver_units $from] 0]}]
      if {$found ne "" && $found ni $units} {
        lappend units $found
      }
    }
  }
  return [expr {[llength $units] == 1 ? $units : {shared}}]
}
array set pending {}
foreach inst $instances {
  load_units $inst
}

step "units attributed"

# First evaluation: every leaf instance as sign-off takes it
array set power {}
set leaves [sta::network_leaf_instances]
foreach inst $leaves {
  set db [sta::sta_to_db_inst $inst]
  set power($db) [sta::instance_power $inst $scene]
}

step "first evaluation done"

# Second evaluation: only the flops' clock pins toggle. Each pin keeps the duty
# that the workload gave it, taken from the annotation itself, since the
# timer's reading rounds it and would propagate all activities again after
# every setting.
set flops {}
set still {}
foreach inst $leaves {
  set db [sta::sta_to_db_inst $inst]
  if {$kind($db) ne "register"} {
    continue
  }
  lappend flops $inst
  set pins [dict get $clock_terms [[$db getMaster] getName]]
  if {[llength $pins] == 0} {
    error "power-split: the flop $name_of($db) has no clock pin in its Liberty"
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin lib_pin_name] in $pins} {
      continue
    }
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists ::so::activity($key)]} {
      error "power-split: the workload gave $key no activity"
    }
    lappend still $pin [lindex $::so::activity($key) 1]
  }
}
foreach {pin duty} $still {
  sta::set_power_pin_activity $pin 0 $duty
}
set zeroed [expr {[llength $still] / 2}]
array set clock_part {}
foreach inst $flops {
  set clock_part([sta::sta_to_db_inst $inst]) [lindex [sta::instance_power $inst $scene] 0]
}

step "second evaluation done"

# Table
file mkdir [file dirname $::env(OUT)]
set table [open $::env(OUT).new w]
puts $table [join {instance cell unit kind internal_w switching_w leakage_w total_w clock_internal_w} \t]
set rows 0
foreach inst $leaves {
  set db [sta::sta_to_db_inst $inst]
  set flop [expr {$kind($db) eq "register"}]
  puts $table [join [list $name_of($db) [[$db getMaster] getName] $unit($db) $kind($db) {*}$power($db) \
                       [expr {$flop ? $clock_part($db) : "-"}]] \t]
  incr rows
}
puts $table "END\t$rows"
close $table
file rename -force $::env(OUT).new $::env(OUT)
step "$rows instances, [llength $flops] flops ($zeroed pins set still), written to $::env(OUT)"
