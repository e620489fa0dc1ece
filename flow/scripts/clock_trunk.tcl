# ==========================================================================
# clock_trunk.tcl
# Core clock trunk of the top and its buffered paths
# ==========================================================================

# Sourced by cts.tcl before the register tree is built. The trunk runs from
# the core clock muxes at the south end up the spine to the hub, where the
# register tree of the top starts, and each partition branch later follows
# it to the hub and turns along the arm to the partition's clk pin.

set buffer_master [[ord::get_db] findMaster $clock_buffer]

# Buffer placed at x, y (dbu) between a net and all of its loads
proc add_buffer {net name x y} {
  global block buffer_master
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $output
}

# Buffers along a path of points (dbu) behind a net, one every
# trunk_buffer_distance and the first at the start. Returns the length.
proc buffer_path {net path_points prefix} {
  global trunk_buffer_distance
  set length 0
  set previous [lindex $path_points 0]
  foreach point [lrange $path_points 1 end] {
    incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
    set previous $point
  }
  set count [expr {int(ceil(double($length) / [um $trunk_buffer_distance]))}]

  for {set i 0} {$i < $count} {incr i} {
    set remaining [expr {$length * $i / $count}]
    set previous [lindex $path_points 0]
    set location $previous
    foreach point [lrange $path_points 1 end] {
      set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      if {$remaining <= $step} {
        set fraction [expr {$step == 0 ? 0.0 : double($remaining) / $step}]
        set location [list \
          [expr {round([lindex $previous 0] + $fraction * ([lindex $point 0] - [lindex $previous 0]))}] \
          [expr {round([lindex $previous 1] + $fraction * ([lindex $point 1] - [lindex $previous 1]))}]]
        break
      }
      set remaining [expr {$remaining - $step}]
      set previous $point
    }
    set net [add_buffer $net ${prefix}_$i {*}$location]
  }
  return $length
}

# ==========================================================================
# Trunk
# ==========================================================================
lassign [dict get $partition_place 0] - north_y
lassign [dict get $partition_place 2] - south_y
set hub_x [um [expr {$core_margin + $partition_side + $spine_width / 2}]]
set hub_y [um [expr {($south_y + $partition_side + $north_y) / 2}]]

set top_mux [$block findInst u_test_clocking/u_core_mux_top]
set top_net [[$top_mux findITerm Y] getNet]
lassign [$top_mux getLocation] start_x start_y
set length [buffer_path $top_net [list [list $hub_x $start_y] [list $hub_x $hub_y]] clktrunk_top]
utl::info FLW 63 [format "top trunk: %.1f um" [expr {double($length) / $dbu}]]
