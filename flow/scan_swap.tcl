# Replace plain flops with scan flops after the floorplan

set block [ord::get_db_block]
set database [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  error "scan swap: no net on port scan_en"
}
set scan_enable [$scan_enable_port getNet]

# Flops to replace
# Reset synchronizers stay plain flops, so that in test their outputs follow
# the reset ports and not the shift data.
set flops {}
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
    continue
  }
  if {[string match "*reset_sync*" [$inst getName]]} {
    incr kept
    continue
  }
  set scan_master [$database findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "scan swap: no SDFHx${drive}_ASAP7_75t_$flavor for [$inst getName]"
  }
  lappend flops [list $inst $scan_master]
}
if {[llength $flops] == 0} {
  error "scan swap: no DFFHQN flop found"
}

# Swap
# The scan flop has two more pins than the plain one, so odb cannot swap the
# master in place. Each flop is rebuilt under its own name with its nets.
foreach entry $flops {
  lassign $entry inst scan_master
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  $scan_flop setOrient $orientation
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus $status
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }

  # Shift loops on itself until the chains are stitched
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_out"]
    [$scan_flop findITerm QN] connect $output
  }
  [$scan_flop findITerm SI] connect $output
  [$scan_flop findITerm SE] connect $scan_enable
}

puts "scan swap: [llength $flops] flops replaced, $kept reset synchronizer flops kept"

# Clock gate test enables
# Synthesis ties the test enable of the gates that it infers low. In shift
# every gate must pass the scan clock, so each takes scan_en as the RTL's own
# gates do.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set moved 0
foreach inst $gates {
  set test_enable [$inst findITerm SE]
  set tie_net [$test_enable getNet]
  if {$tie_net eq $scan_enable} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr moved
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}
puts "scan swap: $moved clock gate test enables moved to scan_en"
