# ==========================================================================
# check_flat_timing.tcl
# Flat setup and hold of both levels in one mode and corner
# ==========================================================================

set corner     $::env(CORNER)
set mode       $::env(SIGNOFF_MODE)
set build_root $::env(BUILD_ROOT)
set report_dir $::env(REPORT_DIR)
set repo_dir   [file dirname [file dirname [file normalize [info script]]]]
set lib_dir    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc input {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set top_netlist       [input TOP_NETLIST       $build_root/rob_top/final.v]
set top_spef          [input TOP_SPEF          $build_root/rob_top/final.spef]
set partition_netlist [input PARTITION_NETLIST $build_root/rob_partition/final.v]
set partition_spef    [input PARTITION_SPEF    $build_root/rob_partition/final.spef]

# Added to the setup uncertainty of every clock, in ps, which tightens
# every period by the same amount
set clock_margin      [input CLOCK_MARGIN_PS 0]

set label "$mode $corner"
proc fail {message} {
  puts "FAIL check_flat_timing $::label: $message"
  exit 1
}

proc check {} {
  global corner mode lib_dir repo_dir report_dir label clock_margin
  global top_netlist top_spef partition_netlist partition_spef

  if {$mode ni {func shift capture}} {
    fail "unknown mode $mode"
  }
  if {![dict exists {slow SS fast FF} $corner]} {
    fail "unknown corner $corner"
  }
  foreach file [list $top_netlist $top_spef $partition_netlist $partition_spef] {
    if {![file readable $file]} {
      fail "cannot read $file"
    }
  }
  file mkdir $report_dir

  # ========================================================================
  # Views of one corner
  # ========================================================================
  set tag [dict get {slow SS fast FF} $corner]
  foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
  }

  # ========================================================================
  # Design, flat
  # ========================================================================
  read_verilog $partition_netlist
  read_verilog $top_netlist
  link_design rob_top

  set partitions [lsort [lmap cell [get_cells -filter "ref_name==rob_partition" *] {get_full_name $cell}]]
  if {$partitions ne {u_partition0 u_partition1 u_partition2 u_partition3}} {
    fail "partition instances are {$partitions}"
  }
  read_spef $top_spef
  foreach partition $partitions {
    read_spef -path $partition $partition_spef
  }

  # The constraints read their mode from the environment, and the port
  # budgets count from the built tree.
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $repo_dir/constraints/rob_top.sdc

  # ========================================================================
  # Variation
  # ========================================================================

  # The top's constraints derate the partition instances, which in a flat
  # run holds no leaf cell. Their banks have a typical view only and take
  # the 10% that the tables take.
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

  # The constraints as the timer holds them give each clock's setup
  # uncertainty, to which the margin is added.
  if {$clock_margin != 0} {
    set sdc_copy [file tempfile sdc_name .sdc]
    close $sdc_copy
    write_sdc -no_timestamp $sdc_name
    set channel [open $sdc_name]
    set uncertainty [dict create]
    foreach line [split [string map [list "\\\n" " "] [read $channel]] "\n"] {
      if {[regexp {^set_clock_uncertainty\s+-setup\s+(\S+)\s+(.+)$} $line -> value name]} {
        regsub {^\[get_clocks \{?([^\]\}]+)\}?\]$} [string trim $name] {\1} name
        dict set uncertainty [string trim $name] $value
      }
    }
    close $channel
    file delete $sdc_name
    foreach clock [all_clocks] {
      set name [get_name $clock]
      if {![dict exists $uncertainty $name]} {
        fail "no setup uncertainty found for $name"
      }
      set_clock_uncertainty -setup [expr {[dict get $uncertainty $name] + $clock_margin}] $clock
      puts [format "%s setup uncertainty %.1f ps, raised by %s ps" $name [dict get $uncertainty $name] $clock_margin]
    }
  }

  # ========================================================================
  # Test modes
  # ========================================================================

  # OpenSTA passes no rising edge through an ICG whose SE is held at 1,
  # which leaves every register behind a test-enabled gate unclocked in
  # shift and capture. SE is released here so that the clock passes as it
  # does in the gate.
  if {$mode ne "func"} {
    set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
    if {[llength $gates]} {
      set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
    }
  }

  # ========================================================================
  # Annotation and clocked registers
  # ========================================================================
  report_parasitic_annotation

  # A register that no clock edge reaches has no slack and would pass
  # unseen, unless case analysis holds its clock pin, as it holds the
  # test_clk registers in func and the macro clocks in test modes. A
  # rising-edge flop needs the rising edge itself.
  set clock_pins [all_registers -clock_pins]
  set unclocked {}
  foreach pin $clock_pins {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
    set rising [get_property $pin arrival_max_rise]
    if {![llength [get_property $pin clocks]]
        || ([string match {SDFH*} [get_property [get_cells -of_objects $pin] ref_name]]
            && (![string is double -strict $rising] || abs($rising) > 1e6))} {
      lappend unclocked [get_full_name $pin]
    }
  }
  puts [format "%d register clock pins, %d without a clock edge" [llength $clock_pins] [llength $unclocked]]
  if {[llength $unclocked]} {
    fail "[llength $unclocked] register clock pins without a clock edge, first [lrange $unclocked 0 4]"
  }

  # ========================================================================
  # Slack
  # ========================================================================
  set figures {}
  foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    set count [sta::endpoint_violation_count $side]
    if {![string is double -strict $worst] || abs($worst) > 1e6} {
      fail "no constrained $check path"
    }
    dict set figures $check [list $worst $total $count]
    puts [format "%-5s WNS %8.1f ps  TNS %10.1f ps  %d failing endpoints" $check $worst $total $count]
  }

  set report $report_dir/$mode-$corner.rpt
  file delete $report
  foreach side {max min} {
    report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
  }
  report_checks -path_delay max -group_path_count 5 -format end -digits 1
  report_checks -path_delay min -group_path_count 5 -format end -digits 1
  puts "worst paths in $report"

  set misses {}
  dict for {check values} $figures {
    lassign $values worst total count
    if {$worst < 0} {
      lappend misses [format "%s WNS %.1f ps on %d endpoints" $check $worst $count]
    }
  }
  if {[llength $misses]} {
    fail [join $misses ", "]
  }
  puts "PASS check_flat_timing $label"
}

if {[catch check message]} {
  fail $message
}
exit 0
