# ==========================================================================
# write_views.tcl
# Routed top's LEF and timing view at one corner
# ==========================================================================

# One corner in each session, as for the partition's views: with several
# corners loaded, every view gets the slow clock-to-output.
set corner $::env(CORNER)
set ::env(CORNERS) $corner
set ::env(SIGNOFF_MODE) func
source $::env(FLOW_DIR)/scripts/corners.tcl

set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

read_db $build_dir/final.odb
read_spef $build_dir/final.spef

set sdc_file $repo_dir/constraints/${design_name}_views.sdc
set ::clock_tree_built 1
load_constraints

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
  $views_dir/${design_name}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
}

# ==========================================================================
# Core clock insertion at the pin
# ==========================================================================

# Measured as sign-off sees it, with the pin driven by the constraints'
# BUFx4, and counted from the input of the port buffer behind the pin. The
# mean is the one that the port budgets count from, midway between early
# and late arrival.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports $clock_port]
set root_pin [lindex [get_pins -of_objects [get_nets $clock_port] -filter "direction==input"] 0]
set pin_arrival [expr {([get_property $root_pin arrival_min_rise] + [get_property $root_pin arrival_max_rise]) / 2}]
set mean [expr {[mean_clock_arrival $clock_port] - $pin_arrival}]

# Each pin midway between its early and late arrival, like the mean
proc arrivals {pins} {
  global pin_arrival
  set times {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    lappend times [expr {($early + $late) / 2 - $pin_arrival}]
  }
  return [lsort -real $times]
}

proc register_clock_pins {cells} {
  set pins {}
  foreach pin [get_pins -of_objects $cells -filter "direction==input"] {
    if {[get_property $pin is_register_clock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Registers on the ingress and egress ports, and the partitions' clock pins
set ingress [get_fanout -from [get_ports {in_valid in_data* in_tag*}] -endpoints_only -only_cells -flat]
set egress  [get_fanin -to [get_ports {out_valid out_data* out_tag*}] -startpoints_only -only_cells -flat]
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name==$hard_blocks" *] \
  -filter "lib_pin_name==$partition_clock_pin"]

set report [open $build_dir/${design_name}_insertion_$corner.txt w]
puts $report [format "%-10s %-8s %8s %8s %8s %6s" pins corner first mean last count]
puts $report [format "%-10s %-8s %8s %8.1f %8s %6s" registers $corner - $mean - -]
foreach {name pins} [list ingress [register_clock_pins $ingress] egress [register_clock_pins $egress] \
                       partition $partition_pins] {
  set times [arrivals $pins]
  set sum [tcl::mathop::+ {*}$times]
  puts $report [format "%-10s %-8s %8.1f %8.1f %8.1f %6d" $name $corner [lindex $times 0] \
    [expr {$sum / [llength $times]}] [lindex $times end] [llength $times]]
}
close $report
