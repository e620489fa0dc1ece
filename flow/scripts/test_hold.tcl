# ==========================================================================
# test_hold.tcl
# Hold repair of the clock tree stage in one test mode
# ==========================================================================

source [file dirname [info script]]/corners.tcl

read_db $build_dir/6_cts.odb
set ::clock_tree_built 1
load_constraints
restrict_cells
set_routing_layers -signal $min_route_layer-$max_route_layer \
  -clock $min_clock_layer-$max_route_layer
estimate_parasitics -placement

if {[info exists hold_cells]} {
  unset_dont_use $hold_cells
}
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_args] \
  -max_utilization [repair_limit] -max_buffer_percent 40
if {[info exists hold_cells]} {
  set_dont_use $hold_cells
}
detailed_placement
check_placement -verbose
report_stage 6_cts_$::env(SIGNOFF_MODE)

write_db $build_dir/6_cts.odb
