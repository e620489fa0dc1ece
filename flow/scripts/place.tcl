# ==========================================================================
# place.tcl
# Timing-driven placement and design repair of a level
# ==========================================================================

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/mirror.tcl

read_db $build_dir/3_pdn.odb
load_constraints
if {$level eq "rob_top"} {
  # The kit gives M8 and M9 no resistance. Values from the extraction rules.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set_routing_layers -signal $min_route_layer-$max_route_layer \
  -clock $min_clock_layer-$max_route_layer

# ==========================================================================
# Global placement
# ==========================================================================

# One tie cell for each load, placed beside it
set vt_suffix [dict get {RVT R LVT L SLVT SL} [lindex $vt_list 0]]
foreach {cell port} [list TIEHIx1_ASAP7_75t_$vt_suffix H TIELOx1_ASAP7_75t_$vt_suffix L] {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}

global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# ==========================================================================
# Design and timing repair
# ==========================================================================

# The utilization limit applies to the area that the partitions leave.
set block [ord::get_db_block]
set core_area [expr {[[$block getCoreArea] area] / 1e6}]
set block_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $hard_blocks} {
    set block_area [expr {$block_area + [[$inst getBBox] getDX] * [[$inst getBBox] getDY] / 1e6}]
  }
}
set repair_limit [expr {100 * ($block_area + $max_utilization * ($core_area - $block_area)) / $core_area}]

# scan_en and test_mode are held by case analysis in every mode, and repair
# skips a constant net, so the scan enable of every flop would stay on one
# unbuffered net. The case analysis is lifted for the repair only.
unset_case_analysis [get_ports {scan_en test_mode}]
set wire_args [expr {[info exists max_wire_length] ? [list -max_wire_length $max_wire_length] : {}}]
repair_design -max_utilization $repair_limit {*}$wire_args
load_constraints
estimate_parasitics -placement
repair_timing -setup -max_utilization $repair_limit

# ==========================================================================
# Detailed placement
# ==========================================================================
detailed_placement
mirror_cells 4_place
check_placement -verbose

# Tie, repair and resized cells join the supply nets
global_connect
estimate_parasitics -placement

# ==========================================================================
# Reports
# ==========================================================================
set report $build_dir/4_place.rpt
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -sort_by_slack -format full_clock_expanded \
  -fields {fanout cap slew} -group_path_count 5 -digits 1 > $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set cell_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr cell_count
  }
}
utl::info FLW 30 "[format {%d standard cells, setup WNS %.1f ps, TNS %.1f ps} \
  $cell_count [expr {1e12 * [sta::worst_slack_cmd max]}] \
  [expr {1e12 * [sta::total_negative_slack_cmd max]}]]"

write_db  $build_dir/4_place.odb
write_def $build_dir/4_place.def

# ==========================================================================
# Picture
# ==========================================================================
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec -ignorestderr $python $script_dir/picture.py $build_dir/4_place.def $build_dir/4_place.png \
  {*}[lef_files]
