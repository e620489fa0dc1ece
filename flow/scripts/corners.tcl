# ==========================================================================
# corners.tcl
# Both timing corners and reports for back-end stages
# ==========================================================================

set level      $::env(LEVEL)
set build_dir  $::env(BUILD_DIR)
set flow_dir   $::env(FLOW_DIR)
set repo_dir   [file dirname [file normalize $flow_dir]]
set script_dir [file dirname [file normalize [info script]]]
set threads    $::env(THREADS)
set_thread_count $threads

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir      $platform_dir/lef
set lib_dir      $platform_dir/lib/NLDM

if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) func
}

source $flow_dir/config/$level.tcl
if {[info exists ::env(ASAP7_USE_VT)] && $::env(ASAP7_USE_VT) ne ""} {
  set vt_list $::env(ASAP7_USE_VT)
}
set vt_suffix [dict get {RVT R LVT L SLVT SL} [lindex $vt_list 0]]

# Hardened blocks are read from their final views.
set views_dir $build_dir/..

# ==========================================================================
# Timing views
# ==========================================================================
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners

foreach corner $corners {
  set tag [dict get {slow SS fast FF typical TT} $corner]
  foreach vt $vt_list {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }

  # Kit macros have a typical view only, which every corner reads.
  foreach macro $kit_macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  foreach block $hard_blocks {
    read_liberty -corner $corner $views_dir/$block/${block}_$corner.lib
  }
}

# ==========================================================================
# Constraints and wire models
# ==========================================================================
set sdc_file $repo_dir/constraints/$level.sdc

proc load_parasitic_models {} {
  global platform_dir level
  source $platform_dir/setRC.tcl

  # The platform's clock wire model is 51 ohm/um. The tree is routed on
  # M4 to M6, and M5 at 19 ohm/um is the closer estimate.
  set_wire_rc -clock -layer M5

  if {$level eq "rob_top"} {
    # The kit gives M8 and M9 no resistance. Values from the extraction rules.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  }
}

# The port budgets count from the mean clock arrival, so the constraints
# are read again once the tree is built. A port delay with a reference pin
# cannot be replaced, which allows one reading after the tree per session.
proc load_constraints {} {
  global sdc_file
  read_sdc $sdc_file
  load_parasitic_models
}

# Cells that the repairs must not use. Scan flops and clock gates come
# from synthesis and the scan stage only.
proc restrict_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DLL*}
}

# Setup margin that hold repair must leave, on a level that sets one.
# Without it the repair may spend a path's whole setup slack as estimated,
# and extraction reads some paths worse than the estimate.
proc hold_repair_args {} {
  global hold_setup_margin
  if {[info exists hold_setup_margin]} {
    return [list -setup_margin $hold_setup_margin]
  }
  return {}
}

# Utilization limit of the repairs, over the area that hardened blocks leave
proc repair_limit {} {
  global hard_blocks max_utilization
  set block [ord::get_db_block]
  set core_area [expr {[[$block getCoreArea] area] / 1e6}]
  set block_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $hard_blocks} {
      set box [$inst getBBox]
      set block_area [expr {$block_area + [$box getDX] * [$box getDY] / 1e6}]
    }
  }
  return [expr {100 * ($block_area + $max_utilization * ($core_area - $block_area)) / $core_area}]
}

# ==========================================================================
# Reports
# ==========================================================================

# Figures of a stage, one line in the log and the failing paths in the
# stage report
proc report_stage {stage} {
  global build_dir corners
  set report $build_dir/$stage.rpt

  set block [ord::get_db_block]
  set cell_count 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match FILLER* [$master getName]] \
          || [string match DECAP* [$master getName]]} {
      continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set cell_area [expr {$cell_area / double($dbu * $dbu)}]

  set figures {}
  foreach corner $corners {
    set setup [sta::worst_slack -corner $corner -max]
    set hold  [sta::worst_slack -corner $corner -min]
    set tns   [sta::total_negative_slack -corner $corner -max]
    lappend figures [format "%s setup %.1f ps TNS %.1f ps hold %.1f ps" $corner $setup $tns $hold]
  }
  utl::info FLW 40 [format "%s: %d cells, %.1f um2, %s" $stage $cell_count $cell_area \
    [join $figures ", "]]

  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_clock_skew >> $report
}
