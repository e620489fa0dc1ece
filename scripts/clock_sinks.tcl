# ==========================================================================
# clock_sinks.tcl
# Clock arrival of a level's sinks by leaf driver
# ==========================================================================

set corner $::env(CORNER)
set ::env(CORNERS) $corner
source $::env(FLOW_DIR)/scripts/corners.tcl

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/final.odb"}]
set spef     [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build_dir/final.spef"}]

proc fail {message} {
  puts "FAIL clock_sinks $::corner: $message"
  exit 1
}

# Clock cells from the port down to a net, by instance name
proc clock_path {net} {
  set cells {}
  while {1} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set cells [linsert $cells 0 [$inst getName]]
    set input "NULL"
    foreach name {A CLK} {
      if {[$inst findITerm $name] ne "NULL"} {
        set input [$inst findITerm $name]
        break
      }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  return $cells
}

proc measure {} {
  global database spef kit_macros corner

  # ========================================================================
  # Database and parasitics
  # ========================================================================
  if {![file exists $database]} {
    error "no database $database"
  }
  read_db $database
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  load_constraints
  if {$spef eq "estimate"} {
    estimate_parasitics -placement
  } elseif {[file exists $spef]} {
    read_spef $spef
  } else {
    error "no parasitics $spef"
  }
  set_propagated_clock [all_clocks]

  # ========================================================================
  # Sinks by driver
  # ========================================================================

  # Register clock pins are grouped by the cell that drives their net, and
  # each bank clock pin by its own gate.
  set groups [dict create]
  set paths [dict create]
  foreach inst [$block getInsts] {
    set macro [expr {[[$inst getMaster] getName] in $kit_macros}]
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
      if {[get_property $pin clocks] eq ""} continue
      if {!$macro && ![get_property $pin is_register_clock]} continue
      set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
      if {$net eq "NULL"} {
        error "[get_full_name $pin] is not connected"
      }
      set cells [clock_path $net]
      if {[llength $cells] == 0} {
        error "[get_full_name $pin] has no driver"
      }
      set key [list [expr {$macro ? "bank" : "registers"}] [lindex $cells end]]
      dict lappend groups $key $pin
      dict set paths $key $cells
    }
  }
  if {[dict size $groups] == 0} {
    error "no clock sinks in $database"
  }

  # ========================================================================
  # Arrivals
  # ========================================================================
  set rows {}
  set all {}
  foreach {key pins} $groups {
    set values {}
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "no clock arrival at [get_full_name $pin]"
      }
      lappend values $arrival
      lappend all [list $arrival [lindex $key 0] [get_full_name $pin]]
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set path [dict get $paths $key]
    set driver_pin [get_pins [lindex $path end]/[expr {[string match ICG* [get_property [get_cells [lindex $path end]] ref_name]] ? "CLK" : "A"}]]
    lappend rows [list $mean {*}$key [llength $pins] [llength $path] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [get_property $driver_pin arrival_max_rise] \
      [get_property [get_cells [lindex $path end]] ref_name] [join $path " "]]
  }

  # ========================================================================
  # Report
  # ========================================================================
  puts [format "%-9s %-36s %5s %5s %8s %8s %8s %8s %-9s %s" kind driver sinks depth \
    min mean max input cell path]
  foreach row [lsort -real -index 0 $rows] {
    lassign $row mean kind driver count depth low high input cell path
    puts [format "%-9s %-36s %5d %5d %8.1f %8.1f %8.1f %8.1f %-9s %s" $kind $driver $count $depth \
      $low $mean $high $input $cell $path]
  }

  set all [lsort -real -index 0 $all]
  foreach kind {registers bank all} {
    set values {}
    foreach entry $all {
      if {$kind eq "all" || [lindex $entry 1] eq $kind} {
        lappend values [lindex $entry 0]
      }
    }
    if {[llength $values] == 0} {
      error "no $kind clock pins"
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%s %-9s %5d pins: %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
      $corner $kind [llength $values] $low $high $mean [expr {$high - $low}]]
  }
  puts [format "earliest %.1f ps %s" {*}[lrange [lindex $all 0] 0 0] [lindex $all 0 2]]
  puts [format "latest   %.1f ps %s" {*}[lrange [lindex $all end] 0 0] [lindex $all end 2]]
}

if {[catch measure message]} {
  fail $message
}
exit 0
