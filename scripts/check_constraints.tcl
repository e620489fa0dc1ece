# ==========================================================================
# check_constraints.tcl
# Constraint, macro and supply checks on a placed level
# ==========================================================================

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set database  [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/4_place.odb"}]
set sdc_file  [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/$level.sdc"}]
set mode      [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set flavours  [expr {[info exists ::env(ASAP7_USE_VT)] ? $::env(ASAP7_USE_VT) : "RVT LVT"}]
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $::env(THREADS)

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# ==========================================================================
# Database and timing views
# ==========================================================================

read_db $database
set block [ord::get_db_block]

foreach flavour $flavours {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
set block_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock]} {
      continue
    }
    set name [$master getName]
    lappend ::block_masters $name
    if {[file exists $lib_dir/$name.lib]} {
      read_liberty $lib_dir/$name.lib
    } elseif {[file exists $build_dir/../$name/${name}_slow.lib]} {
      read_liberty $build_dir/../$name/${name}_slow.lib
    } else {
      fail "no slow timing view for macro $name"
    }
  }
}

# ==========================================================================
# Constraints that match nothing
# ==========================================================================

# Every object query of the SDC is counted while it is read. A query that
# finds nothing, without -quiet, is a constraint on nothing.
namespace eval ::check {
  variable empty {}
  variable bounded {}
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::check::found_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set result [::check::found_COMMAND {*}$args]
    if {![llength $result] && "-quiet" ni $args} {
      lappend ::check::empty "COMMAND $args"
    }
    return $result
  }]
}

if {[catch {read_sdc $sdc_file} message]} {
  fail "$sdc_file does not read in mode $mode: $message"
}
foreach query $::check::empty {
  fail "$sdc_file matches nothing: $query"
}

# Inputs bounded by set_max_delay need no input delay. They are read back
# from the constraints as the timer holds them.
set written $build_dir/check_constraints_$mode.sdc
write_sdc -no_timestamp $written
set handle [open $written]
foreach line [split [string map [list "\\\n" " "] [read $handle]] "\n"] {
  if {[regexp {^set_max_delay .*-from \[get_ports \{?([^\]\}]+)\}?\]} $line -> ports]} {
    lappend ::check::bounded {*}$ports
  }
}
close $handle

# ==========================================================================
# Unconstrained endpoints
# ==========================================================================

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in
# shift and capture every register behind a test-enabled gate looks
# unclocked. Sign-off times them. Here SE is released on each gate, which
# lets the clock through as the gate does while SE is high.
if {$mode ne "func"} {
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
  if {[llength $gates]} {
    set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  }
}

# Endpoints that need no timing in this mode: a register whose clock is
# held by case analysis (the test_clk registers in func), and an endpoint
# reached only from bounded asynchronous inputs or from macros whose
# clocks are all held off (the banks and tables in shift and capture).
proc held_clock_pin {pin} {
  return [expr {[llength $pin] && [sta::pin_sim_logic_value $pin] in {0 1}}]
}

proc excused_endpoint {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    return 0
  }
  set inst [get_cells -of_objects $pin]
  if {[held_clock_pin [get_pins -quiet -of_objects $inst -filter "lib_pin_name == CLK"]]} {
    return 1
  }
  set starts [get_fanin -to $pin -startpoints_only -flat]
  if {![llength $starts]} {
    return 0
  }
  foreach start $starts {
    if {[get_property $start is_port]} {
      if {[get_full_name $start] ni $::check::bounded} {
        return 0
      }
      continue
    }
    set source [get_cells -of_objects $start]
    if {[get_property $source ref_name] ni $::block_masters} {
      return 0
    }
    foreach clock_pin [get_pins -quiet -of_objects $source -filter "lib_pin_name =~ *clk"] {
      if {[llength [get_property $clock_pin clocks]]} {
        return 0
      }
    }
  }
  return 1
}

set errors [sta::check_timing_cmd 1 1 1 1 1 1 1]
foreach error $errors {
  set objects {}
  set unconstrained [string match "*unconstrained endpoint*" [lindex $error 0]]
  set unclocked     [string match "*unclocked register*" [lindex $error 0]]
  foreach object [lrange $error 1 end] {
    if {$object in $::check::bounded} {
      continue
    }
    if {$unconstrained && [excused_endpoint $object]} {
      continue
    }
    if {$unclocked && [held_clock_pin [get_pins -quiet $object]]} {
      continue
    }
    lappend objects $object
  }
  if {[llength $objects]} {
    fail "[string map {"Warning: " ""} [lindex $error 0]] [llength $objects] remain after the exclusions above, first [lrange $objects 0 4]"
  }
}

# ==========================================================================
# Macros
# ==========================================================================

set core    [$block getCoreArea]
set legal   {R0 MX MY R180}
set macros  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  fail "no macro in $database"
}

foreach inst $macros {
  set name   [$inst getName]
  set box    [$inst getBBox]
  set status [$inst getPlacementStatus]
  if {$status ni {FIRM LOCKED COVER}} {
    fail "macro $name is $status, not fixed"
  }
  if {[$inst getOrient] ni $legal} {
    fail "macro $name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin] && [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
      fail "macro $name covers row [$row getName]"
      break
    }
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$first xMax] > [$second xMin] && [$first yMin] < [$second yMax] && [$first yMax] > [$second yMin]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# ==========================================================================
# Supplies
# ==========================================================================

set open 0
set first_open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$first_open eq ""} {
        set first_open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open} {
  fail "$open supply pins are not on a supply net, first $first_open"
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {![llength [$net getSWires]]} {
    fail "supply net [$net getName] has no grid"
  }
  if {![llength [$net getBTerms]]} {
    fail "supply net [$net getName] has no pin"
  }
}

# ==========================================================================
# Verdict
# ==========================================================================

if {[llength $failures]} {
  puts "check_constraints: $level $mode FAILED, [llength $failures] faults"
  exit 1
}
puts "check_constraints: $level $mode passed ([llength $macros] macros)"
