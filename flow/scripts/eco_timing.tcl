# ==========================================================================
# eco_timing.tcl
# Extracted timing of one mode and corner
# ==========================================================================

set level        $::env(LEVEL)
set build_dir    $::env(BUILD_DIR)
set flow_dir     $::env(FLOW_DIR)
set repo_dir     [file dirname [file normalize $flow_dir]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set views_dir    $build_dir/..
set_thread_count $::env(THREADS)

set mode         $::env(SIGNOFF_MODE)
set corner       $::env(ECO_CORNER)
set tag          $::env(ECO_TAG)
set spef         $::env(ECO_SPEF)

source $flow_dir/config/$level.tcl
if {[info exists ::env(ASAP7_USE_VT)] && $::env(ASAP7_USE_VT) ne ""} {
  set vt_list $::env(ASAP7_USE_VT)
}

# ==========================================================================
# Timing views
# ==========================================================================

# The kit's clock gates pass CLK to GCLK only when ENA or SE is high, and
# OpenSTA then stops the clock at a gate whose enable is held by case
# analysis. In the test modes that leaves the slice registers untimed and
# the shift clocks without their source latency. The session reads copies
# of the sequential views without that condition, as sign-off does.
set liberty_dir $build_dir/liberty
file mkdir $liberty_dir
set tag_of_corner [dict get {slow SS fast FF typical TT} $corner]
foreach vt $vt_list {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag_of_corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag_of_corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag_of_corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag_of_corner}_nldm_211120.lib.gz

  set name asap7sc7p5t_SEQ_${vt}_${tag_of_corner}_nldm_220123.lib
  set file [open $lib_dir/$name]
  set text [read $file]
  close $file
  regsub -all {(timing_type : combinational_fall;\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
    $text {\1} text
  set file [open $liberty_dir/$name w]
  puts -nonewline $file $text
  close $file
  read_liberty $liberty_dir/$name
}
foreach macro $kit_macros {
  read_liberty $lib_dir/$macro.lib
}
foreach block $hard_blocks {
  read_liberty $views_dir/$block/${block}_$corner.lib
}

# ==========================================================================
# Database and parasitics
# ==========================================================================
read_db $::env(ECO_DATABASE)

# The first session of a round extracts. Extraction rewrites the wires of
# this session's database, which is therefore never written.
if {![file exists $spef]} {
  set rcx_rules $platform_dir/rcx_patterns.rules
  define_process_corner -ext_model_index 0 $rcx_rules
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
}
read_spef $spef

# ==========================================================================
# Constraints
# ==========================================================================

# Analysis as in sign-off: on-chip variation with the reconvergence
# pessimism removed, and recovery, removal and clock gate checks on. The
# constraints pick their reference registers from the extracted clock
# arrivals, so they are read last.
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set ::clock_tree_built 1
read_sdc $repo_dir/constraints/$level.sdc

# ==========================================================================
# Misses
# ==========================================================================

# One line for each endpoint below zero and the count of slew misses,
# read by the ECO session
set misses [open $build_dir/${tag}_${mode}_$corner.tsv w]
foreach {check side} {setup max hold min} {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max 0.0]
  foreach end $ends {
    if {[$end slack] >= 0.0} {
      continue
    }
    puts $misses [format "%s\t%s\t%.2f" $check [get_full_name [$end pin]] \
      [expr {[$end slack] * 1e12}]]
  }
}
set slew_misses [sta::max_slew_violation_count]
puts $misses "slew\t-\t$slew_misses"
close $misses

# ==========================================================================
# Reports
# ==========================================================================
set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
set tns   [sta::total_negative_slack -max]
utl::info FLW 61 [format "%s %s %s: setup %.1f ps TNS %.1f ps hold %.1f ps, %d slew misses" \
  $tag $mode $corner $setup $tns $hold $slew_misses]

set report $build_dir/${tag}_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
