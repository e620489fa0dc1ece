# ==========================================================================
# clock_trunk.tcl
# Core clock trunk of the top and its buffered paths
# ==========================================================================

# Sourced by cts.tcl before the register tree is built. The trunk runs from
# the core clock muxes at the south end up the spine to the hub, where the
# register tree of the top starts, and each partition branch later follows
# it to the hub and turns along the arm to the partition's clk pin.

set buffer_master [[ord::get_db] findMaster $clock_buffer]

# Buffer placed at x, y (dbu) between a net and some of its loads
proc move_loads {net loads name x y} {
  global block buffer_master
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

# Buffer placed at x, y (dbu) between a net and all of its loads
proc add_buffer {net name x y} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return [move_loads $net $loads $name $x $y]
}

# Length of a path of points (dbu), and the point a distance along it
proc path_length {path_points} {
  set length 0
  set previous [lindex $path_points 0]
  foreach point [lrange $path_points 1 end] {
    incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
    set previous $point
  }
  return $length
}

proc path_point {path_points remaining} {
  set previous [lindex $path_points 0]
  foreach point [lrange $path_points 1 end] {
    set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
    if {$remaining <= $step} {
      set fraction [expr {$step == 0 ? 0.0 : double($remaining) / $step}]
      return [list \
        [expr {round([lindex $previous 0] + $fraction * ([lindex $point 0] - [lindex $previous 0]))}] \
        [expr {round([lindex $previous 1] + $fraction * ([lindex $point 1] - [lindex $previous 1]))}]]
    }
    set remaining [expr {$remaining - $step}]
    set previous $point
  }
  return $previous
}

# Buffers along a path of points (dbu) behind a net, one every
# trunk_buffer_distance and the first at the start. Returns the length.
proc buffer_path {net path_points prefix} {
  global trunk_buffer_distance
  set length [path_length $path_points]
  set count [expr {int(ceil(double($length) / [um $trunk_buffer_distance]))}]
  for {set i 0} {$i < $count} {incr i} {
    set net [add_buffer $net ${prefix}_$i {*}[path_point $path_points [expr {$length * $i / $count}]]]
  }
  return $length
}

# Buffers between a net and one of its loads, along a path of points (dbu)
# from the driver, one every trunk_buffer_distance and the first at the
# start. Each is inserted ahead of the one after it.
proc feed_path {net load path_points prefix} {
  global trunk_buffer_distance
  set length [path_length $path_points]
  set count [expr {int(ceil(double($length) / [um $trunk_buffer_distance]))}]
  for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
    move_loads $net [list $load] ${prefix}_$i {*}[path_point $path_points [expr {$length * $i / $count}]]
    set load [[[ord::get_db_block] findInst ${prefix}_$i] findITerm A]
  }
  return $length
}

# ==========================================================================
# Trunk
# ==========================================================================

# The clock muxes take the clock buffers' threshold flavour
foreach inst [$block getInsts] {
  if {![string match u_test_clocking/u_*_mux* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  regsub {_[A-Z]+$} $master _$clock_suffix master
  $inst swapMaster [[ord::get_db] findMaster $master]
}
lassign [dict get $partition_place 0] - north_y
lassign [dict get $partition_place 2] - south_y
set hub_x [um [expr {$core_margin + $partition_side + $spine_width / 2}]]
set hub_y [um [expr {($south_y + $partition_side + $north_y) / 2}]]

set top_mux [$block findInst u_test_clocking/u_core_mux_top]
set top_net [[$top_mux findITerm Y] getNet]
lassign [$top_mux getLocation] start_x start_y
set length [buffer_path $top_net [list [list $hub_x $start_y] [list $hub_x $hub_y]] clktrunk_top]
utl::info FLW 63 [format "top trunk: %.1f um" [expr {double($length) / $dbu}]]

# ==========================================================================
# Test clocks
# ==========================================================================

# The shift clock gates stand beside the muxes that they feed, and the first
# phase, which also feeds the lockup latches, drives one buffer. The test
# clock reaches the divider and the gates through a buffer of its own,
# since the tree builder sees core_clk alone.
set gate_x [expr {$mux_x + [um 6.0]}]
foreach phase {0 1 2 3} {
  set gate [$block findInst u_test_clocking/u_shift_clock$phase]
  $gate setLocation [expr {$gate_x + [um [expr {2.0 * $phase}]]}] $mux_y
  $gate setPlacementStatus PLACED
}
set shift_gate [$block findInst u_test_clocking/u_shift_clock0]
lassign [$shift_gate getLocation] x y
set shift_net [add_buffer [[$shift_gate findITerm GCLK] getNet] clkshift_root \
  $x [expr {$y + [um $row_height]}]]

set test_net [[$block findBTerm test_clk] getNet]
set sum_x 0
set sum_y 0
set loads [loads_of $test_net]
foreach iterm $loads {
  lassign [[$iterm getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
add_buffer $test_net clkbuf_test_clk [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]

# ==========================================================================
# Lockup latch clock
# ==========================================================================

# The lockup latches hang on shift_clk0 ahead of the core clock muxes, where
# the tree builder, which sees core_clk alone, builds nothing. Each group of
# twelve beside a partition's scan_out pins gets a buffer, fed along the
# spine from the shift clock gate.
lassign [[$block findInst clkshift_root] getLocation] gate_x gate_y
set groups [dict create]
foreach iterm [$shift_net getITerms] {
  set inst [$iterm getInst]
  if {[string match scan_lockup_* [$inst getName]]} {
    regexp {(\d+)$} [$inst getName] -> chain
    dict lappend groups [expr {$chain / 12}] $iterm
  }
}
dict for {partition loads} $groups {
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set group_x [expr {$sum_x / [llength $loads]}]
  set group_y [expr {$sum_y / [llength $loads]}]
  move_loads $shift_net $loads clkshift_p$partition $group_x $group_y
  set feed [[$block findInst clkshift_p$partition] findITerm A]
  set length [feed_path $shift_net $feed [list [list $gate_x $gate_y] [list $hub_x $gate_y] \
    [list $hub_x $group_y] [list $group_x $group_y]] clkshift_p${partition}_feed]
  utl::info FLW 64 [format "lockup latches of partition %d: %d on a %.1f um branch" \
    $partition [llength $loads] [expr {double($length) / $dbu}]]
}

# The fabric clock mux stands by the fabric registers at the north edge,
# about 245 um from the shift clock gate, and its shift input hung on the
# gate's buffer without a repeater: after the ECO of release-4 that pin
# read 321.9 ps of slew at SS (0.32 ns allowed), the layout's only slew
# miss. It gets buffers along the spine as the lockup latch branches do.
set fabric_select [[$block findInst u_test_clocking/u_fabric_mux.select1] findITerm A]
if {[$fabric_select getNet] eq $shift_net} {
  lassign [[$fabric_select getInst] getLocation] fabric_x fabric_y
  set length [feed_path $shift_net $fabric_select [list [list $gate_x $gate_y] [list $hub_x $gate_y] \
    [list $hub_x $fabric_y] [list $fabric_x $fabric_y]] clkshift_fabric_feed]
  utl::info FLW 66 [format "fabric clock mux: shift input on a %.1f um branch" \
    [expr {double($length) / $dbu}]]
}
