# ==========================================================================
# check_clock_tree.tcl
# Flat core clock insertion, skew and clock slew
# ==========================================================================

# Limits of the specification, in ps
set insertion_limit 600.0
set skew_limit      100.0

set corner     $::env(CORNER)
set build_root $::env(BUILD_ROOT)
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

proc fail {message} {
  puts "FAIL check_clock_tree $::corner: $message"
  exit 1
}

proc check {} {
  global corner lib_dir repo_dir insertion_limit skew_limit
  global top_netlist top_spef partition_netlist partition_spef

  # ========================================================================
  # Design, flat
  # ========================================================================
  set tag [dict get {slow SS fast FF typical TT} $corner]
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

  read_verilog $partition_netlist
  read_verilog $top_netlist
  link_design rob_top

  read_spef $top_spef
  set partitions [get_cells -filter "ref_name==rob_partition" *]
  if {[llength $partitions] != 4} {
    fail "[llength $partitions] partition instances, expected 4"
  }
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $partition_spef
  }

  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) func
  read_sdc $repo_dir/constraints/rob_top.sdc

  # ========================================================================
  # Clock path slew limit of the constraints, if one is set
  # ========================================================================
  set sdc_copy [file tempfile sdc_name .sdc]
  close $sdc_copy
  write_sdc $sdc_name
  set slew_limit ""
  set channel [open $sdc_name]
  foreach line [split [read $channel] "\n"] {
    if {[string match "set_max_transition*-clock_path*" $line]
        && [regexp {\s([0-9]+\.?[0-9]*)\s} $line -> value]} {
      if {$slew_limit eq "" || $value < $slew_limit} {
        set slew_limit $value
      }
    }
  }
  close $channel
  file delete $sdc_name

  # ========================================================================
  # Sinks and clock network pins
  # ========================================================================
  set arrivals {}
  set sink_count [dict create flops 0 macros 0]
  set worst_slew 0.0
  set worst_slew_pin ""
  set slew_misses 0
  foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} continue
    set cell [get_property $inst ref_name]
    set macro [string match fake* $cell]
    foreach pin [get_pins -of_objects $inst] {
      set clocks [get_property $pin clocks]
      if {$clocks eq ""} continue

      set slew [get_property $pin slew_max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin [get_full_name $pin]
      }
      if {$slew_limit ne "" && $slew > $slew_limit} {
        puts [format "slew %s %.1f ps over %.1f ps" [get_full_name $pin] $slew $slew_limit]
        incr slew_misses
      }

      if {[get_property $pin direction] ne "input"} continue
      if {"core_clk" ni [lmap clock $clocks {get_name $clock}]} continue
      if {$macro} {
        dict incr sink_count macros
      } elseif {[get_property $pin is_register_clock]
                && ![string match DLL* $cell] && ![string match DHL* $cell]} {
        dict incr sink_count flops
      } else {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        fail "no clock arrival at [get_full_name $pin]"
      }
      lappend arrivals [list $arrival [get_full_name $pin]]
    }
  }
  if {[dict get $sink_count flops] == 0 || [dict get $sink_count macros] == 0} {
    fail "sinks not found ($sink_count)"
  }

  # ========================================================================
  # Figures
  # ========================================================================
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0]   earliest earliest_pin
  lassign [lindex $arrivals end] latest   latest_pin
  set skew [expr {$latest - $earliest}]

  puts [format "corner %s: %d flop and %d macro clock pins of core_clk" $corner \
    [dict get $sink_count flops] [dict get $sink_count macros]]
  puts [format "  insertion %.1f to %.1f ps (limit %.1f), skew %.1f ps (limit %.1f)" \
    $earliest $latest $insertion_limit $skew $skew_limit]
  puts [format "  earliest %s" $earliest_pin]
  puts [format "  latest   %s" $latest_pin]
  foreach partition [concat [list {}] [lmap p [get_cells -filter "ref_name==rob_partition" *] {get_full_name $p}]] {
    set low 1e9
    set high -1e9
    foreach entry $arrivals {
      lassign $entry arrival pin
      set inside [expr {$partition eq "" ? [regexp {^u_partition\d/} $pin] == 0 : [string match $partition/* $pin]}]
      if {$inside} {
        set low  [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
      }
    }
    puts [format "  %-14s %.1f to %.1f ps" [expr {$partition eq "" ? "top" : $partition}] $low $high]
  }
  puts [format "  clock network slew at most %.1f ps (%s), limit %s" $worst_slew $worst_slew_pin \
    [expr {$slew_limit eq "" ? "not set" : "$slew_limit ps"}]]

  set misses {}
  if {$latest > $insertion_limit} {
    lappend misses [format "insertion %.1f ps" $latest]
  }
  if {$skew > $skew_limit} {
    lappend misses [format "skew %.1f ps" $skew]
  }
  if {$slew_misses > 0} {
    lappend misses "$slew_misses clock pins over the slew limit"
  }
  if {[llength $misses] > 0} {
    fail [join $misses ", "]
  }
  puts "PASS check_clock_tree $corner"
}

if {[catch check message]} {
  fail $message
}
exit 0
