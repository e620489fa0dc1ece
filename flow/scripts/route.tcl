# ==========================================================================
# route.tcl
# Global routing, repair, antennas and detailed routing
# ==========================================================================

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/mirror.tcl

# A run stopped after global routing is resumed from its database.
set resume [expr {[info exists ::env(ROUTE_RESUME)] && $::env(ROUTE_RESUME)}]
read_db $build_dir/[expr {$resume ? "7_groute" : "6_cts"}].odb

# Mirroring of the clock tree stage's cells, first thing after the read
if {!$resume} {
  mirror_cells 7_route
}
set ::clock_tree_built 1
load_constraints
restrict_cells
set_routing_layers -signal $min_route_layer-$max_route_layer \
  -clock $min_clock_layer-$max_route_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ==========================================================================
# Global routing and repair
# ==========================================================================

# Global routing stops on overflow, so that detailed routing never starts
# on a congested layout. A level may leave a few overflows to the detailed
# router (route_overflow_limit, summed over the gcells of the congestion
# report), where gcells straddle a block's edge.
proc check_overflow {stage} {
  global build_dir route_overflow_limit
  set limit [expr {[info exists route_overflow_limit] ? $route_overflow_limit : 0}]
  # The router writes the report only where congestion is left.
  set overflow 0
  set path $build_dir/7_congestion.rpt
  if {[file exists $path]} {
    set report [open $path]
    foreach line [split [read $report] "\n"] {
      if {[regexp {overflow:(\d+)} $line -> count]} {
        incr overflow $count
      }
    }
    close $report
    file rename -force $path $build_dir/7_congestion_$stage.rpt
  }
  utl::info FLW 52 "$stage: global routing overflow $overflow (limit $limit)"
  if {$overflow > $limit} {
    utl::error FLW 53 "$stage: global routing overflow $overflow is above $limit"
  }
}

if {!$resume} {
  pin_access
  set iterations [expr {[info exists route_congestion_iterations] ? $route_congestion_iterations : 50}]
  global_route -congestion_iterations $iterations -allow_congestion \
    -congestion_report_file $build_dir/7_congestion.rpt -verbose
  check_overflow initial
  estimate_parasitics -global_routing
  report_stage 7_groute_initial

  # Extraction reads slews a few percent above the global route's
  # estimate, so a level may repair to a margin below the limit.
  if {![info exists slew_margin]} {
    set slew_margin 0
  }
  set wire_args [expr {[info exists max_wire_length] ? [list -max_wire_length $max_wire_length] : {}}]
  repair_design -max_utilization [repair_limit] -slew_margin $slew_margin {*}$wire_args
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/7_congestion.rpt
  check_overflow repaired
  estimate_parasitics -global_routing

  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
    -max_utilization [repair_limit]
  if {[info exists hold_cells]} {
    unset_dont_use $hold_cells
  }
  repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_args] \
    -max_utilization [repair_limit]
  if {[info exists hold_cells]} {
    set_dont_use $hold_cells
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/7_congestion.rpt
  check_overflow timed
  estimate_parasitics -global_routing
  check_placement -verbose

  report_stage 7_groute
  write_db $build_dir/7_groute.odb

  # A run is judged at global routing. Detailed routing starts only while
  # setup is within the floor of the level, and never when the run is
  # stopped here.
  set worst_setup [sta::worst_slack -corner slow -max]
  if {$worst_setup < $route_setup_floor} {
    utl::error FLW 50 [format "setup WNS %.1f ps at global routing is below %.1f ps" \
      $worst_setup $route_setup_floor]
  }
  if {[info exists ::env(GLOBAL_ROUTE_ONLY)] && $::env(GLOBAL_ROUTE_ONLY)} {
    exit
  }
}

# ==========================================================================
# Antennas
# ==========================================================================

# The kit's technology LEF has no antenna rules and its library no diode,
# so the check finds nothing and repair runs only where a diode is named.
if {$diode_master ne ""} {
  repair_antennas $diode_master -iterations 5 -ratio_margin 30
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}
check_antennas -report_file $build_dir/7_antenna_groute.rpt

# ==========================================================================
# Detailed routing
# ==========================================================================
detailed_route \
  -output_drc $build_dir/7_route_drc.rpt \
  -output_maze $build_dir/7_route_maze.log \
  -droute_end_iter $droute_iterations \
  -drc_report_iter_step 10 \
  -verbose 1
check_antennas -report_file $build_dir/7_antenna.rpt

# ==========================================================================
# Reports
# ==========================================================================

# Extraction comes with the final stage. These figures use placement
# estimates of the routed nets.
estimate_parasitics -placement
report_stage 7_route
report_design_area

write_db $build_dir/7_route.odb
