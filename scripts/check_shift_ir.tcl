# ==========================================================================
# check_shift_ir.tcl
# Static IR drop of one level at 1.25 times shift power
# ==========================================================================

set level      $::env(LEVEL)
set database   $::env(DATABASE)
set report_dir $::env(REPORT_DIR)
set repo_dir   [file dirname [file dirname [file normalize [info script]]]]
set lib_dir    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $::env(THREADS)

proc input {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set spef        [input SPEF ""]
set views_dir   [input PARTITION_VIEWS [file dirname $database]/../rob_partition]
set power_file  [input PARTITION_POWER $report_dir/rob_partition_power.txt]

# Shares of the specification's 3% at 1.25 times the workload, in %
set limits      [dict create rob_partition 0.5 rob_top 2.5]
set scale       1.25
set supply      0.7

# Random fill toggles every flop with a chance of one half at each shift
set shift_activity 0.5

# Least power of a macro in the IR analysis, in W
set macro_floor [dict create fakeregfile_128x64 1.5e-3 fakeram7_256x32 2.0e-3 fakeram_256x64 2.0e-3]

proc fail {message} {
  puts "FAIL check_shift_ir $::level: $message"
  exit 1
}

proc check {} {
  global level database report_dir repo_dir lib_dir spef views_dir power_file
  global limits scale supply shift_activity macro_floor

  if {![dict exists $limits $level]} {
    fail "unknown level $level"
  }
  set limit [dict get $limits $level]
  foreach file [concat [list $database] [expr {$spef eq "" ? {} : [list $spef]}]] {
    if {![file readable $file]} {
      fail "cannot read $file"
    }
  }
  file mkdir $report_dir

  # ========================================================================
  # Design and views at the typical corner
  # ========================================================================
  foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  }
  foreach macro [dict keys $macro_floor] {
    read_liberty $lib_dir/$macro.lib
  }
  if {$level eq "rob_top"} {
    if {![file readable $views_dir/rob_partition_typical.lib]} {
      fail "cannot read $views_dir/rob_partition_typical.lib"
    }
    read_liberty $views_dir/rob_partition_typical.lib
  }
  read_db $database
  set block [ord::get_db_block]
  if {[$block getName] ne $level} {
    fail "$database holds [$block getName], not $level"
  }

  # A cell whose supply pins are on no net draws nothing in the analysis,
  # so such pins are joined to the rails here, and counted.
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    puts "note: $open supply pins were on no net and are joined to VDD and VSS"
  }

  # The kit gives M8 and M9 no resistance.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  if {$spef ne ""} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
    puts "note: no parasitics given, estimated from placement"
  }

  set ::env(SIGNOFF_MODE) shift
  set ::clock_tree_built 1
  read_sdc $repo_dir/constraints/$level.sdc

  # OpenSTA passes no rising edge through an ICG whose SE is held at 1,
  # which would leave the registers behind the test-enabled gates without
  # their clock. SE is released here, which passes the clock as the gate
  # does.
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
  if {[llength $gates]} {
    set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  }

  # A register that no clock edge reaches draws no clock power, unless
  # case analysis holds its clock pin, as it holds the macro clocks in
  # test modes. A rising-edge flop needs the rising edge itself.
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
  # Shift power with random fill
  # ========================================================================
  set shift_clock [dict get {rob_partition clk rob_top shift_clk0} $level]
  set period [get_property [get_clocks $shift_clock] period]
  if {abs($period - 10000.0) > 1.0} {
    fail "$shift_clock has a period of $period ps, not 10 ns"
  }

  # The activity is set on the outputs of every flop, and of each
  # partition at the top, whose outputs are registered, and on the input
  # ports. The logic between them takes what the timer propagates. A
  # global activity is not used because it crashes the power analysis of
  # this OpenROAD.
  set flops {}
  foreach register [all_registers -edge_triggered] {
    if {![dict exists $macro_floor [get_property $register ref_name]]} {
      lappend flops $register
    }
  }
  if {![llength $flops]} {
    fail "no flops found"
  }
  set flop_outputs [get_pins -of_objects $flops -filter "direction == output"]
  set_power_activity -pins $flop_outputs -activity $shift_activity -duty 0.5 -clock [get_clocks $shift_clock]
  set_power_activity -input -activity $shift_activity -duty 0.5 -clock [get_clocks $shift_clock]
  puts "activity $shift_activity on [llength $flop_outputs] register outputs and the inputs, against $shift_clock"

  lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
  puts [format "shift power %.3f mW (internal %.3f, switching %.3f, leakage %.3f)" \
    [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]

  # Each macro draws at least its floor. Each partition at the top draws
  # the power of its own shift run.
  if {$level eq "rob_top"} {
    if {![file readable $power_file]} {
      fail "cannot read $power_file from the partition's shift run"
    }
    set channel [open $power_file]
    set partition_power [string trim [read $channel]]
    close $channel
    if {![string is double -strict $partition_power] || $partition_power <= 0} {
      fail "$power_file holds no power"
    }
    set floors [dict create fakeram7_256x32 [dict get $macro_floor fakeram7_256x32] \
                            fakeram_256x64  [dict get $macro_floor fakeram_256x64] \
                            rob_partition   $partition_power]
    set counts [dict create fakeram7_256x32 1 fakeram_256x64 1 rob_partition 4]
  } else {
    set floors [dict create fakeregfile_128x64 [dict get $macro_floor fakeregfile_128x64]]
    set counts [dict create fakeregfile_128x64 8]
  }
  set added 0.0
  dict for {master floor} $floors {
    set insts [get_cells -quiet -hierarchical -filter "ref_name == $master" *]
    if {[llength $insts] != [dict get $counts $master]} {
      fail "[llength $insts] instances of $master, expected [dict get $counts $master]"
    }
    set own_total 0.0
    set drawn_total 0.0
    foreach inst $insts {
      set own [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
      set drawn $own
      if {$master eq "rob_partition" || $own < $floor} {
        set drawn $floor
        set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $inst] getName] -power $drawn
      }
      set own_total   [expr {$own_total + $own}]
      set drawn_total [expr {$drawn_total + $drawn}]
    }
    set added [expr {$added + $drawn_total - $own_total}]
    puts [format "%-20s %d instances, %.3f mW from the views, %.3f mW drawn" \
      $master [llength $insts] [expr {1e3 * $own_total}] [expr {1e3 * $drawn_total}]]
  }
  set total [expr {$total + $added}]
  puts [format "with macro floors and partitions %.3f mW, at %.2f times %.3f mW" \
    [expr {$total * 1e3}] $scale [expr {$total * $scale * 1e3}]]
  if {$level eq "rob_partition"} {
    set channel [open $report_dir/rob_partition_power.txt w]
    puts $channel $total
    close $channel
  }

  # ========================================================================
  # Sources
  # ========================================================================

  # The partition is fed over its M6 pins. The top is fed at its bumps,
  # one 50 um array of the flow's settings with the rails alternating as a
  # checkerboard. Each pad lands on every M9 strap of its rail that it
  # covers and feeds them over the pad's length, as in the sign-off run.
  if {$level eq "rob_top"} {
    namespace eval ::settings [list source $repo_dir/flow/config/rob_top.tcl]
    set tech [ord::get_db_tech]
    set m9 [$tech findLayer M9]
    set dbu [$tech getDbUnitsPerMicron]
    set half [expr {round($::settings::bump_pad / 2 * $dbu)}]
    set pitch [expr {round($::settings::bump_pitch * $dbu)}]
    set die [$block getDieArea]
    set columns {}
    for {set x [expr {round($::settings::bump_x * $dbu)}]} {$x + $half <= [$die xMax]} {incr x $pitch} {
      lappend columns $x
    }
    set rows {}
    for {set y [expr {round($::settings::bump_y * $dbu)}]} {$y + $half <= [$die yMax]} {incr y $pitch} {
      lappend rows $y
    }
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      set straps($net_name) {}
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
          lappend straps($net_name) [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
      set bterms [$net getBTerms]
      if {![llength $bterms]} {
        fail "$net_name has no pin"
      }
      foreach bterm_other $bterms {
        foreach pin [$bterm_other getBPins] {
          odb::dbBPin_destroy $pin
        }
      }
      set pins($net_name) [odb::dbBPin_create [lindex $bterms 0]]
      $pins($net_name) setPlacementStatus FIRM
      set bumps($net_name) 0
      set straps_landed($net_name) 0
    }
    for {set column 0} {$column < [llength $columns]} {incr column} {
      set x [lindex $columns $column]
      for {set row 0} {$row < [llength $rows]} {incr row} {
        set y [lindex $rows $row]
        set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set landed 0
        foreach strap $straps($net_name) {
          lassign $strap x0 y0 x1 y1
          if {$x0 < $x - $half || $x1 > $x + $half || $y0 > $y - $half || $y1 < $y + $half} continue
          odb::dbBox_create $pins($net_name) $m9 $x0 [expr {$y - $half}] $x1 [expr {$y + $half}]
          incr landed
        }
        incr straps_landed($net_name) $landed
        if {!$landed} {
          fail [format "no %s M9 strap under the bump at (%.3f, %.3f)" $net_name \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
        incr bumps($net_name)
      }
    }
    foreach net_name {VDD VSS} {
      puts "$net_name: $bumps($net_name) bumps of a [llength $columns] by [llength $rows] array on $straps_landed($net_name) strap segments"
    }
  }

  # ========================================================================
  # Drop
  # ========================================================================
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  set misses {}
  foreach {net_name rail} [list VDD $supply VSS 0.0] {
    set voltages $report_dir/${level}_$net_name.voltage.csv
    file delete $voltages
    analyze_power_grid -net $net_name -voltage_file $voltages
    if {![file readable $voltages]} {
      fail "analyze_power_grid wrote no voltages for $net_name"
    }
    set worst 0.0
    set worst_line ""
    set nodes 0
    set channel [open $voltages]
    while {[gets $channel line] >= 0} {
      set fields [split [string map {" " ""} $line] ","]
      set value [lindex $fields end]
      if {![string is double -strict $value]} continue
      incr nodes
      set drop [expr {abs($rail - $value)}]
      if {$drop > $worst} {
        set worst $drop
        set worst_line $line
      }
    }
    close $channel
    if {$nodes == 0} {
      fail "no node voltage in $voltages"
    }
    # Static drop scales with current, so the drop at 1.25 times the
    # power is 1.25 times the drop solved at the power itself.
    set percent [expr {100 * $worst / $supply}]
    set scaled [expr {$percent * $scale}]
    puts [format "%s: %d nodes, worst drop %.3f mV (%.3f%%) at shift power, %.3f%% at %.2f times, limit %.2f%%" \
      $net_name $nodes [expr {$worst * 1e3}] $percent $scaled $scale $limit]
    puts "$net_name worst node: $worst_line"
    if {$scaled > $limit} {
      lappend misses [format "%s drop %.3f%% over %.2f%%" $net_name $scaled $limit]
    }
  }

  if {[llength $misses]} {
    fail [join $misses ", "]
  }
  puts "PASS check_shift_ir $level"
}

if {[catch check message]} {
  fail $message
}
exit 0
