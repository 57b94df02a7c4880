# Metal-only ECO of release 1.2: ID revision 02 and STICKY[12]

# The change is made on spare cells and tie cells by rewiring alone. No cell
# is added, removed, moved or resized, so the base layers stay as they are.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Queries
proc find_flop {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "ECO: $pattern matches [llength $found] cells"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: [$inst getName]/$pin is not connected"
  }
  return $net
}

# A net of the base netlist with a driver
proc base_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $net
    }
  }
  error "ECO: $name has no driver"
}

proc middle {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
  lassign $first x0 y0
  lassign $second x1 y1
  expr {abs($x0 - $x1) + abs($y0 - $y1)}
}

# Of a net and the nets behind its non-inverting buffers, the one with a load
# nearest to a point, so that a new load joins the local branch
proc nearest_copy {net point} {
  set best $net
  set best_distance Inf
  set nets [list $net]
  while {[llength $nets]} {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set d [distance [middle $inst] $point]
      if {$d < $best_distance} {
        set best $current
        set best_distance $d
      }
      if {[regexp {^BUF} [[$inst getMaster] getName]] && ![string match scan_enable_* [$inst getName]]} {
        lappend nets [pin_net $inst Y]
      }
    }
  }
  return $best
}

# Of the nets behind a register's output, through buffers and inverter pairs,
# the one of the output's own polarity with a load nearest to a point. The
# register's output net itself never takes the new load, since it may time a
# port.
proc nearest_branch {root point} {
  set best ""
  set best_distance Inf
  set nets [list [list $root 0]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] current inverted
    set nets [lrange $nets 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$current ne $root && !$inverted} {
        set d [distance [middle $inst] $point]
        if {$d < $best_distance} {
          set best $current
          set best_distance $d
        }
      }
      if {[regexp {^(BUF|INV)} $master kind] && ![string match scan_enable_* [$inst getName]]} {
        lappend nets [list [pin_net $inst Y] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
      }
    }
  }
  if {$best eq ""} {
    error "ECO: no branch of [$root getName] with its polarity"
  }
  return $best
}

# Spares: the nearest free one of a kind
set ::spare_taken {}
set ::spare_functions {}
proc take_spare {kind point function} {
  set best ""
  set best_distance Inf
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^spare_\[0-9\]+_\[0-9\]+_${kind}_\[0-9\]+\$" [$inst getName]]} continue
    if {[$inst getName] in $::spare_taken} continue
    set d [distance [middle $inst] $point]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "ECO: no free spare of kind $kind"
  }
  lappend ::spare_taken [$best getName]
  lappend ::spare_functions [list $function [$best getName] [[$best getMaster] getName]]
  return $best
}

# Rewiring, with every net whose pins change noted
set ::touched [dict create]
set ::connections {}
# Spares and their tie nets are held against the repairs, so the hold is
# lifted for each change and set again.
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  dict set ::touched [$net getName] $net
  lappend ::connections [list [$inst getName] $pin [$net getName] [expr {$old eq "NULL" ? "-" : [$old getName]}]]
}

proc eco_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  dict set ::touched $name $net
  return $net
}

# The incremental router follows every net whose pins change from here on,
# with the flow's layer settings.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Registers and nets of the configuration unit in the base
set response_last [find_flop {u_config.response_last$*}]
set status_low [find_flop {u_config.cfg_rsp_data\\\[16\\\]$*}]
set status_high [find_flop {u_config.cfg_rsp_data\\\[17\\\]$*}]
set sticky_write [find_flop {u_config.sticky_write$*}]
set write_bit [find_flop {u_config.request_word\\\[12\\\]$*}]
set read_bit0 [find_flop {u_config.response_second_held\\\[0\\\]$*}]
set read_bit1 [find_flop {u_config.response_second_held\\\[1\\\]$*}]
set read_bit12 [find_flop {u_config.response_second_held\\\[12\\\]$*}]
set reset_flop [find_flop {u_core_reset_sync.rst$*}]

# Decode terms, which eco/find_nets.py finds by their function: the word
# address is not STICKY, the status is not OK, the word address is not ID,
# and an ID read does not answer OK, where synthesis made that term
source $::env(RESULTS_DIR)/eco_nets.tcl
set sticky_select_n [base_net $eco_net(sticky_select_n)]
set status_error [base_net $eco_net(status_error)]
set id_select_n [base_net $eco_net(id_select_n)]

# Where the flag sits: beside the read path of STICKY
set flag_point [middle $read_bit12]
set set_point [middle $response_last]

# Set term, on the status field of the first response word
set status_nand [take_spare nand [middle $status_low] "error word"]
set error_word [eco_net eco_config_error_word]
rewire $status_nand A [pin_net $status_low QN]
rewire $status_nand B [pin_net $status_high QN]
rewire $status_nand Y $error_word

set set_nand [take_spare nand $set_point set]
set set_n [eco_net eco_config_error_set_n]
rewire $set_nand A [pin_net $response_last QN]
rewire $set_nand B $error_word
rewire $set_nand Y $set_n

# The set term crosses the block to the flag, so a spare buffer drives it.
set set_buffer [take_spare buf [middle $set_nand] "set driver"]
set set_far_n [eco_net eco_config_error_set_far_n]
rewire $set_buffer A $set_n
rewire $set_buffer Y $set_far_n

# Flag register
set flag [take_spare flop $flag_point "STICKY\[12\] flag"]
set flag_n [eco_net eco_config_error_n]
rewire $flag QN $flag_n

set clear_nor [take_spare nor $flag_point clear]
set clear [eco_net eco_config_error_clear]
rewire $clear_nor A [pin_net $sticky_write QN]
rewire $clear_nor B [nearest_copy [pin_net $write_bit QN] [middle $clear_nor]]
rewire $clear_nor Y $clear

set hold_or [take_spare or $flag_point hold]
set hold_n [eco_net eco_config_error_hold_n]
rewire $hold_or A $flag_n
rewire $hold_or B $clear
rewire $hold_or Y $hold_n

set reset_inv [take_spare inv $flag_point reset]
set reset [eco_net eco_config_error_reset]
rewire $reset_inv A [nearest_branch [pin_net $reset_flop QN] [middle $reset_inv]]
rewire $reset_inv Y $reset

set next_aoi [take_spare aoi21 $flag_point "next state"]
set next [eco_net eco_config_error_next]
rewire $next_aoi A1 $hold_n
rewire $next_aoi A2 $set_far_n
rewire $next_aoi B $reset
rewire $next_aoi Y $next
rewire $flag D $next

# The flag's clock, scan enable and chain place come from the STICKY write
# strobe beside it: the same free-running leaf, and a place in its chain
# right behind it.
rewire $flag CLK [pin_net $sticky_write CLK]
rewire $flag SE [pin_net $sticky_write SE]
set chain_net [pin_net $sticky_write QN]
set chain_next {}
foreach iterm [$chain_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
    lappend chain_next [$iterm getInst]
  }
}
if {[llength $chain_next] != 1} {
  error "ECO: [$sticky_write getName] feeds [llength $chain_next] scan inputs"
}
set chain_next [lindex $chain_next 0]
rewire $flag SI $chain_net
rewire $chain_next SI $flag_n

# STICKY[12] on the read path
set read_nor [take_spare nor3 [middle $read_bit12] "read term"]
set read_term [eco_net eco_config_error_read]
rewire $read_nor A $sticky_select_n
rewire $read_nor B $flag_n
rewire $read_nor C $status_error
rewire $read_nor Y $read_term

set read_or [take_spare or [middle $read_bit12] "read bit 12"]
set read_12 [eco_net eco_read_data_12]
rewire $read_or A [pin_net $read_bit12 D]
rewire $read_or B $read_term
rewire $read_or Y $read_12
rewire $read_bit12 D $read_12

# ID low byte from 01 to 02
if {$eco_net(id_read_n) ne ""} {
  set id_read_n [base_net $eco_net(id_read_n)]
} else {
  set id_or [take_spare or [middle $read_bit0] "ID read term"]
  set id_read_n [eco_net eco_id_read_n]
  rewire $id_or A $id_select_n
  rewire $id_or B $status_error
  rewire $id_or Y $id_read_n
}
set id_and [take_spare and [middle $read_bit0] "ID bit 0"]
set read_0 [eco_net eco_read_data_0]
rewire $id_and A [pin_net $read_bit0 D]
rewire $id_and B $id_read_n
rewire $id_and Y $read_0
rewire $read_bit0 D $read_0

# Bit 1 takes the inverse of its old value: the input of the inverter that
# drives it, where one does, whose output is then left open, or else a spare
# inverter's output.
set old_bit1 [pin_net $read_bit1 D]
set bit1_driver ""
foreach iterm [$old_bit1 getITerms] {
  if {[$iterm isOutputSignal]} {
    set bit1_driver [$iterm getInst]
  }
}
set id_nand [take_spare nand [middle $read_bit1] "ID bit 1"]
set read_1 [eco_net eco_read_data_1]
if {[string match INV* [[$bit1_driver getMaster] getName]]} {
  rewire $id_nand A [pin_net $bit1_driver A]
  rewire $id_nand B $id_read_n
  rewire $id_nand Y $read_1
  rewire $read_bit1 D $read_1
  [$bit1_driver findITerm Y] disconnect
  dict unset ::touched [$old_bit1 getName]
  odb::dbNet_destroy $old_bit1
} else {
  set bit1_inv [take_spare inv [middle $read_bit1] "ID bit 1 inverse"]
  set bit1_inverse [eco_net eco_read_data_1_n]
  rewire $bit1_inv A $old_bit1
  rewire $bit1_inv Y $bit1_inverse
  rewire $id_nand A $bit1_inverse
  rewire $id_nand B $id_read_n
  rewire $id_nand Y $read_1
  rewire $read_bit1 D $read_1
}

# Hold fixes
# A scan hop of the build's list, whose hold at FF misses the flow's 10 ps
# target in sign-off, takes the spare buffer nearest its capture flop between
# the launch flop's output and the scan input. The buffer keeps the chain's
# polarity, and the hop's setup has most of a cycle to spare.
if {$::env(ECO_HOLD_LIST) ne ""} {
  set channel [open $::env(ECO_HOLD_LIST)]
  set hold_lines [split [read $channel] \n]
  close $channel
  foreach line $hold_lines {
    set name [string trim $line]
    if {$name eq "" || [string match "#*" $name]} continue
    set capture [$block findInst $name]
    if {$capture eq "NULL"} {
      error "ECO: no register $name for a hold fix"
    }
    set hop [pin_net $capture SI]
    set launch ""
    foreach iterm [$hop getITerms] {
      if {[$iterm isOutputSignal]} {
        set launch $iterm
      }
    }
    if {$launch eq "" || [[$launch getMTerm] getName] ni {Q QN}} {
      error "ECO: the scan input of $name is not driven by a register"
    }
    set delay [take_spare buf [middle $capture] "hold delay of [$capture getName]/SI"]
    set delayed [eco_net "eco_hold_[llength $::spare_taken]"]
    rewire $delay A $hop
    rewire $delay Y $delayed
    rewire $capture SI $delayed
  }
}

# Routing
# Only the touched nets lose their wires. The router may move a few neighbours
# to clear its violations, and the record lists them. More than 20, or a
# violation left, stops the ECO.
proc wire_signature {net} {
  set wire [$net getWire]
  expr {$wire eq "NULL" ? "none" : "[$wire getLength] [$wire length]"}
}
set signatures [dict create]
foreach net [$block getNets] {
  if {![dict exists $::touched [$net getName]] && ![$net isSpecial]} {
    dict set signatures [$net getName] [wire_signature $net]
  }
}
foreach net [dict values $::touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
global_connect

set channel [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
set drc [read $channel]
close $channel
if {[string trim $drc] ne ""} {
  error "ECO: the router left [regexp -all -line {violation type} $drc] violations (eco_route_drc.rpt)"
}
set moved {}
dict for {name signature} $signatures {
  if {[wire_signature [$block findNet $name]] ne $signature} {
    lappend moved $name
  }
}
if {[llength $moved] > 20} {
  error "ECO: [llength $moved] nets outside the change were routed again, such as [lrange $moved 0 4]"
}

# Record: functions, connections, rerouted nets and their layers, spares left
set report [open $::env(REPORTS_DIR)/eco_map.rpt w]
puts $report "# function | spare | cell"
foreach entry $::spare_functions {
  puts $report [join $entry " | "]
}
puts $report "# instance | pin | net | was"
foreach connection $::connections {
  puts $report [join $connection " | "]
}
set layers [dict create]
foreach name [lsort [dict keys $::touched]] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      dict incr layers [[$decoder getLayer] getName]
    }
  }
}
puts $report "# nets rerouted: [dict size $::touched] touched, [llength $moved] neighbours"
puts $report [join [lsort [dict keys $::touched]] " "]
puts $report [join [lsort $moved] " "]
puts $report "# layers of the rerouted nets: [lsort [dict keys $layers]]"
set left [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName]] && [$inst getName] ni $::spare_taken} {
    dict incr left [[$inst getMaster] getName]
  }
}
puts $report "# spares left by cell: [llength $::spare_taken] taken"
dict for {master count} $left {
  puts $report "$master | $count"
}
close $report

# Scan listing with the flag behind the STICKY write strobe
set channel [open $::env(ECO_SCAN_LISTING_IN)]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set chain_line -1
set out {}
set after [$sticky_write getName]
foreach line $lines {
  if {[regexp {^chain } $line]} {
    set chain_line [llength $out]
  }
  lappend out $line
  if {[string trim $line] eq $after} {
    lappend out "  [$flag getName]"
    set header [lindex $out $chain_line]
    regexp {^chain (\S+) (\S+) ([0-9]+) (.*)$} $header -> index domain length rest
    lset out $chain_line "chain $index $domain [expr {$length + 1}] $rest"
  }
}
if {[llength $out] != [llength $lines] + 1} {
  error "ECO: [$sticky_write getName] is not in the scan listing"
}
set channel [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $channel [join $out \n]
close $channel

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "ECO: [llength $::spare_taken] spares taken, [dict size $::touched] nets touched and [llength $moved] neighbours rerouted"
