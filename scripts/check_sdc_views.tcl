# ==========================================================================
# check_sdc_views.tcl
# Reads a hand-off SDC back on the hand-off netlist
# ==========================================================================

set level      $::env(LEVEL)
set sdc_file   $::env(SDC_FILE)
set views_root $::env(VIEWS_ROOT)
set lib_dir    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set label      "$level [file tail $sdc_file]"

proc fail {message} {
  puts "FAIL check_sdc_views $::label: $message"
  exit 1
}

proc check {} {
  global level sdc_file views_root lib_dir

  set netlist $views_root/$level/$level.v
  foreach file [list $netlist $sdc_file] {
    if {![file readable $file]} {
      fail "cannot read $file"
    }
  }

  # ========================================================================
  # Slow views and the netlist
  # ========================================================================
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
  if {$level eq "rob_top"} {
    read_liberty $views_root/rob_partition/rob_partition_slow.lib
  }
  read_verilog $netlist
  link_design $level

  # ========================================================================
  # Constraints
  # ========================================================================

  # Any warning while the file is read means an object or option that the
  # netlist does not have, which a reader may skip without stopping.
  sta::redirect_string_begin
  set status [catch {read_sdc $sdc_file} message]
  set messages [sta::redirect_string_end]
  if {$status} {
    fail "read_sdc stopped: $message"
  }
  set warnings [lsearch -all -inline [split $messages "\n"] *Warning*]
  if {[llength $warnings]} {
    fail "[llength $warnings] warnings, first [lindex $warnings 0]"
  }

  set clocks [all_clocks]
  if {![llength $clocks]} {
    fail "no clock"
  }
  set slack [sta::worst_slack_cmd max]
  if {![string is double -strict $slack] || abs($slack) > 1e-3} {
    fail "no constrained path, worst setup slack $slack"
  }
  puts [format "PASS check_sdc_views %s: %d clocks (%s), worst setup slack %.1f ps without parasitics" \
    $::label [llength $clocks] [join [lsort [lmap clock $clocks {get_name $clock}]] " "] \
    [expr {$slack * 1e12}]]
}

if {[catch check message]} {
  fail $message
}
exit 0
