# Chain lengths for the shift simulation, from the stitcher's listing

if {$argc != 2} {
  error "usage: tclsh scan_chains.tcl LISTING HEADER"
}
lassign $argv listing_file header_file
set channel [open $listing_file r]
set lines [split [read $channel] \n]
close $channel

set lengths {}
set chain -1
set counted 0
set number 0
foreach line $lines {
  incr number
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^chain ([0-9]+) (\S+) ([0-9]+) (\S+) (\S+)$} $line -> index domain length scan_in scan_out]} {
    if {$chain >= 0 && $counted != [lindex $lengths $chain]} {
      error "$listing_file: chain $chain lists $counted flops, not [lindex $lengths $chain]"
    }
    if {$index != $chain + 1} {
      error "$listing_file:$number: chain $index follows chain $chain"
    }
    if {$scan_in ne "scan_in\[$index\]" || $scan_out ne "scan_out\[$index\]"} {
      error "$listing_file:$number: chain $index is not on scan_in\[$index\] and scan_out\[$index\]"
    }
    set chain $index
    set counted 0
    lappend lengths $length
  } elseif {[regexp {^  \S+$} $line] && $chain >= 0} {
    incr counted
  } else {
    error "$listing_file:$number: cannot read '$line'"
  }
}
if {$chain < 0} {
  error "$listing_file: no chain"
}
if {$counted != [lindex $lengths $chain]} {
  error "$listing_file: chain $chain lists $counted flops, not [lindex $lengths $chain]"
}

set channel [open $header_file w]
puts $channel "localparam int CHAINS = [llength $lengths];"
puts $channel "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
close $channel
puts "scan chains: [llength $lengths] chains of [join $lengths { }] flops"
