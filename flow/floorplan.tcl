# After the floorplan

# Scan flops
# The swap rebuilds every flop under its old name, which takes the exceptions
# that name flops with the old instances. Reading the constraints again brings
# them back.
set scan_swap [file join [file dirname [info script]] scan_swap.tcl]
if {[file exists $scan_swap]} {
  source $scan_swap
  read_sdc $::env(FLOW_SDC_FILE)
}
