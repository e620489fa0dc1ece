# ==========================================================================
# load.tcl
# Kit views, level settings and constraints for a stage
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
if {![info exists corner]} {
  set corner slow
}

source $flow_dir/config/$level.tcl

# Synthesis may widen the threshold flavours.
if {[info exists ::env(ASAP7_USE_VT)] && $::env(ASAP7_USE_VT) ne ""} {
  set vt_list $::env(ASAP7_USE_VT)
}

# --------------------------------------------------------------------------
# Physical views, for a stage that starts from the netlist
# --------------------------------------------------------------------------
proc lef_files {} {
  global lef_dir vt_list kit_macros hard_blocks build_dir
  set files [list $lef_dir/asap7_tech_1x_201209.lef]
  foreach vt $vt_list {
    lappend files $lef_dir/asap7sc7p5t_28_[dict get {RVT R LVT L SLVT SL} $vt]_1x_220121a.lef
  }
  foreach macro $kit_macros {
    lappend files $lef_dir/$macro.lef
  }
  foreach block $hard_blocks {
    lappend files $build_dir/../$block/$block.lef
  }
  return $files
}

proc read_physical_views {} {
  foreach file [lef_files] {
    read_lef $file
  }
}

# --------------------------------------------------------------------------
# Timing views of one corner
# --------------------------------------------------------------------------
set corner_tag [dict get {slow SS fast FF typical TT} $corner]
foreach vt $vt_list {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner_tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner_tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
}

# Kit macros have a typical view only.
foreach macro $kit_macros {
  read_liberty $lib_dir/$macro.lib
}
# The top is placed and routed against the routed partition's views, whose
# obstructions and pins are those of its GDS.
foreach block $hard_blocks {
  read_liberty $build_dir/../$block/${block}_$corner.lib
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
} else {
  set sdc_file $repo_dir/constraints/$level.sdc
}

proc load_constraints {} {
  global sdc_file platform_dir
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
}
