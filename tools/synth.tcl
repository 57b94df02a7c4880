# Synthesis of fuling_frm at the slow corner
# Usage: gatesyn tools/synth.tcl OUT_DIR [NAME=VALUE ...]
# Each NAME=VALUE is a define of the build, such as FRM_INSTANCES=4.

set out_dir [lindex $argv 0]
set defines [lrange $argv 1 end]
file mkdir $out_dir
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count 8

# Cells at SS, LVT first, then the two macros
foreach vt {LVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# DFFHQx4 has no scan twin, and the scan swap after the floorplan brings in SDFH.
# ICGx4 in RVT is the one clock gate that synthesis may infer.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx2* ICGx3* ICGx4*DC* ICGx4_ASAP7_75t_L ICGx4_ASAP7_75t_SL \
  ICGx5* ICGx6* ICGx8* DFFHQx4_ASAP7_75t_*}

# Wires of the kit
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeregfile_64x64.lef
flow_source $platform/setRC.tcl

# Registers as written, for the register-by-register checks against the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources in the order of the file list
set rtl_files {}
set list [open rtl/files.f]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  lappend rtl_files $line
}
close $list
foreach define $defines {
  read_rtl -define $define
}
read_rtl -top fuling_frm $rtl_files

# The build's functional constraints, at its fastest grade
set constraints constraints/fuling_frm_func.sdc
if {[info exists ::env(SYNTH_SDC)]} {
  set constraints $::env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $constraints

# Clocks arrive as at placement, ideal. The FEC and configuration budgets count
# from the registers' mean clock arrival, so no tree depth may be charged to
# them, as gatesyn would by default on a real clock.
set_clock_latency 0 [all_clocks]

# Wrapped kit cells: clock gates, clock muxes and reset synchronizers
set wrapped {}
foreach pattern {ICGx1_ASAP7_75t_* AO22x*_ASAP7_75t_* INVx*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*} {
  lappend wrapped {*}[get_cells -hierarchical -quiet -filter "ref_name =~ $pattern"]
}
if {[llength $wrapped] == 0} {
  error "no instantiated kit cells found"
}
set_dont_touch $wrapped
puts "Kept [llength $wrapped] instantiated kit cells"

# Clock gates for register banks
# Banks of fewer than 8 bits keep their hold mux, because a gate costs the clock
# pin energy of about one and a half flops in every cycle. A gate drives at most
# 24 flops, the tree's leaf cluster, so that it stands in for a leaf buffer
# beside its bank. The lane receivers' banks are enabled in nearly every lane
# cycle, and a gate there would only deepen the rx trees.
set_clock_gating -cells ICGx4_ASAP7_75t_R -min_bits 8 -max_bits 24 -except {u_receiver*}

synthesize -effort high -stages $out_dir/stages
write_hints $out_dir/hints

write_netlist $out_dir/fuling_frm.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 50 > $out_dir/paths.txt
write_reference $out_dir/reference.v
