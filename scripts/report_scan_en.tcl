# ==========================================================================
# report_scan_en.tcl
# Latest scan_en arrival at the scan enables, flat
# ==========================================================================

set build_root $::env(BUILD_ROOT)
set repo_dir   [file dirname [file dirname [file normalize [info script]]]]
set lib_dir    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc fail {message} {
  puts "FAIL report_scan_en: $message"
  exit 1
}

# Slow views
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}

# Both levels, flat
foreach file [list $build_root/rob_partition/final.v $build_root/rob_top/final.v \
                $build_root/rob_partition/final.spef $build_root/rob_top/final.spef] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
read_verilog $build_root/rob_partition/final.v
read_verilog $build_root/rob_top/final.v
link_design rob_top
read_spef $build_root/rob_top/final.spef
foreach partition {u_partition0 u_partition1 u_partition2 u_partition3} {
  read_spef -path $partition $build_root/rob_partition/final.spef
}

# The shift constraints give the port's drive. The case analysis that holds
# scan_en is lifted, so that its change reaches every scan enable.
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
read_sdc $repo_dir/constraints/rob_top.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay 0.0 [get_ports scan_en]

set enables [get_pins -hierarchical */SE]
if {[llength $enables] == 0} {
  fail "no scan enable pin"
}
puts "[llength $enables] scan enable pins"
report_checks -unconstrained -from [get_ports scan_en] -to $enables -path_delay max \
  -fields {slew cap fanout} -digits 1
report_checks -unconstrained -from [get_ports scan_en] -to $enables -path_delay min -digits 1
