# ==========================================================================
# clock_trunk.tcl
# Partition clock branches of the top, balanced to the registers
# ==========================================================================

# Sourced by cts.tcl once the register tree is built, with the partition
# clock pins still off their nets.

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

# ==========================================================================
# Branches
# ==========================================================================

# Each partition's branch runs from its mux up the spine to the hub, then
# along the arm to the spine edge of the partition and along that edge to
# its clk pin. The four branches have the same length, and each is
# buffered at an even pitch.
lassign [dict get $partition_place 0] - north_y
lassign [dict get $partition_place 2] - south_y
set hub_x [expr {$core_margin + $partition_side + $spine_width / 2}]
set hub_y [expr {($south_y + $partition_side + $north_y) / 2}]

set branch_nets {}
foreach {iterm net} $partition_pins {
  set inst [$iterm getInst]
  regexp {(\d+)$} [$inst getName] -> index
  set mux [[driver_of $net] getInst]
  lassign [$mux getLocation] start_x start_y
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set inst_box [$inst getBBox]
  if {$pin_x > [um $hub_x]} {
    set edge_x [expr {[$inst_box xMin] - [um [expr {$macro_halo + 1.0}]]}]
  } else {
    set edge_x [expr {[$inst_box xMax] + [um [expr {$macro_halo + 1.0}]]}]
  }

  # Side by side on the shared trunk, 1 um apart
  set lane [um [expr {($index - 1.5) * 1.0}]]
  set path_points [list \
    [list [expr {[um $hub_x] + $lane}] $start_y] \
    [list [expr {[um $hub_x] + $lane}] [expr {[um $hub_y] + $lane}]] \
    [list $edge_x [expr {[um $hub_y] + $lane}]] \
    [list $edge_x $pin_y]]
  set length 0
  set previous [lindex $path_points 0]
  foreach point [lrange $path_points 1 end] {
    incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
    set previous $point
  }
  set count [expr {int(ceil(double($length) / [um $trunk_buffer_distance]))}]

  # Buffer i stands i/count of the way along the path.
  $iterm connect $net
  set branch $net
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
    set branch [add_buffer $branch clktrunk_p${index}_$i {*}$location]
  }
  dict set branch_nets $index [list $net $iterm]
  utl::info FLW 60 [format "partition %d branch: %.1f um, %d buffers" $index \
    [expr {double($length) / $dbu}] $count]
}

# ==========================================================================
# Balance
# ==========================================================================

# The partition's own insertion delay is the mean that its slow views
# give. Delay buffers go at the start of whichever branches reach their
# registers early, the top's register tree included, until the means agree
# within half a buffer.
set latency_file [open $views_dir/rob_partition/rob_partition_clock_slow.txt]
set partition_latency [string trim [read $latency_file]]
close $latency_file

set top_mux [lindex [lsearch -all -inline -glob [lmap inst $muxes {$inst getName}] *u_core_mux_top] 0]
set top_net [[[$block findInst $top_mux] findITerm Y] getNet]

set_propagated_clock [all_clocks]
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $hard_blocks} continue
    if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set arrivals [dict create top [expr {$sum / $count}]]
  dict for {index entry} $branch_nets {
    lassign $entry net iterm
    set pin [get_pins [[$iterm getInst] getName]/$partition_clock_pin]
    dict set arrivals $index [expr {[get_property $pin arrival_max_rise] + $partition_latency}]
  }
  set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  utl::info FLW 62 "clock balance pass $pass: [dict map {key value} $arrivals {format %.1f $value}]"

  set added 0
  dict for {key arrival} $arrivals {
    set buffers [expr {int(floor(($target - $arrival) / $delay_buffer_ps + 0.5))}]
    if {$buffers <= 0} continue
    set net [expr {$key eq "top" ? $top_net : [lindex [dict get $branch_nets $key] 0]}]
    lassign [[[driver_of $net] getInst] getLocation] x y
    for {set i 0} {$i < $buffers} {incr i} {
      add_buffer $net clkdelay_${key}_${pass}_$i $x [expr {$y + [um [expr {($i + 1) * $row_height}]]}]
    }
    incr added $buffers
  }
  if {$added == 0} break
}
unset_propagated_clock [all_clocks]
