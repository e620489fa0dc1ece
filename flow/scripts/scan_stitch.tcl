# ==========================================================================
# scan_stitch.tcl
# Scan chains of a level stitched by placement
# ==========================================================================

source [file dirname [info script]]/load.tcl

read_db $build_dir/4_place.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set segments     12
set chains       48
set lockup_cell  DLLx1_ASAP7_75t_R
set vt_suffix    [dict get {RVT R LVT L SLVT SL} [lindex $vt_list 0]]
set tie_low_cell TIELOx1_ASAP7_75t_$vt_suffix

# ==========================================================================
# Netlist helpers
# ==========================================================================

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [master_of $inst]]
}

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [master_of $inst]]
}

# Source of a net behind buffers and inverters: {port NAME}, {cell INST}
# or {none}
proc net_source {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list port [[lindex $bterms 0] getName]]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [list cell $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return none
}

# First cell behind a clock pin that is neither a buffer nor a clock gate
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return "port [[lindex $bterms 0] getName]"
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* [master_of $inst]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return "cell [$inst getName]"
    }
  }
  return "none"
}

# Removes a driver whose net has lost its last load, and then its own
# inputs' drivers in turn
proc remove_dead_driver {net} {
  if {[llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  if {![is_buffer $inst] && ![string match TIE* [master_of $inst]]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc place_beside {inst location} {
  global block
  set core [$block getCoreArea]
  set x [expr {min(max([lindex $location 0], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max([lindex $location 1], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 40 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# ==========================================================================
# Scan flops and their clocks
# ==========================================================================

set scan_enable [port_net scan_en]
set flops    {}
set excluded {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  if {![string match SDF* [master_of $inst]]} {
    utl::error FLW 41 "[$inst getName] is a [master_of $inst], not a scan flop"
  }
  # The test clock divider and its test_mode synchronizer run on test_clk
  # and must keep counting while the chains shift.
  if {[clock_root [$inst findITerm CLK]] eq "port test_clk"} {
    lappend excluded $inst
  } else {
    lappend flops $inst
  }
}
utl::info FLW 42 "[llength $flops] scan flops, [llength $excluded] on test_clk left out"

# SE and SI of a flop left out are tied low, one tie cell each.
foreach inst $excluded {
  set tie [odb::dbInst_create $block [$db findMaster $tie_low_cell] [$inst getName]_scan_tie]
  set tie_net [odb::dbNet_create $block [$inst getName]_scan_low]
  [$tie findITerm L] connect $tie_net
  foreach pin {SE SI} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $tie_net
    if {$old ne "NULL"} {
      remove_dead_driver $old
    }
  }
  place_beside $tie [centre $inst]
}

# ==========================================================================
# Clock gates
# ==========================================================================

# Registers behind a gate inferred by synthesis must see the clock while
# shifting, so a test enable tied low moves to scan_en. Gates that reach
# only macros stay off in both test modes.
proc gated_sinks {inst} {
  set flops 0
  set macros 0
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [net_loads $net] {
      set sink [$load getInst]
      if {[is_buffer $sink] || [string match ICG* [master_of $sink]]} {
        foreach iterm [$sink getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend nets [$iterm getNet]
          }
        }
      } elseif {[is_flop $sink]} {
        incr flops
      } elseif {[[$sink getMaster] getType] eq "BLOCK"} {
        incr macros
      }
    }
  }
  return [list $flops $macros]
}

set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [master_of $inst]]} {
    continue
  }
  set test_enable [[$inst findITerm SE] getNet]
  lassign [net_source $test_enable] kind source
  if {$kind ne "cell" || ![string match TIELO* [master_of $source]]} {
    continue
  }
  lassign [gated_sinks $inst] flop_sinks macro_sinks
  if {$flop_sinks == 0} {
    continue
  }
  if {$macro_sinks > 0} {
    utl::error FLW 43 "[$inst getName] gates $flop_sinks flops and $macro_sinks macros"
  }
  set iterm [$inst findITerm SE]
  $iterm disconnect
  $iterm connect $scan_enable
  remove_dead_driver $test_enable
  utl::info FLW 44 "[$inst getName] test enable on scan_en, $flop_sinks flops"
  incr gates_moved
}

# ==========================================================================
# Chain order
# ==========================================================================

# Synchronizer first stages are recognized by the register name that the
# synchronizer module gives them.
proc is_first_stage {inst} {
  return [string match *stage1* [$inst getName]]
}

# Greedy nearest-neighbour order from a start point
proc nearest_order {items start} {
  set order {}
  set here $start
  while {[llength $items] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $items {
      set d [distance $here [lindex $item 1]]
      if {$d < $best_distance} {
        set best_distance $d
        set best $index
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order $item
    set here [lindex $item 1]
  }
  return $order
}

proc wire_length {order start finish} {
  set length 0
  set here $start
  foreach item $order {
    set length [expr {$length + [distance $here [lindex $item 1]]}]
    set here [lindex $item 1]
  }
  return [expr {$length + [distance $here $finish]}]
}

# The hop to the output port is the one scan wire that is timed in
# functional mode too, against the port budget, so it weighs four times.
proc chain_cost {order start finish} {
  return [expr {[wire_length $order $start $finish] + 3 * [distance [lindex $order end 1] $finish]}]
}

# Orders a group of flops from a start point towards an end point. Either
# one pass away from the start, or out along one half of the group and
# back along the other, whichever needs less wire.
proc chain_order {insts start finish} {
  set items [lmap inst $insts {list $inst [centre $inst]}]
  set single [nearest_order $items $start]

  set far $start
  foreach item $items {
    if {[distance $start [lindex $item 1]] > [distance $start $far]} {
      set far [lindex $item 1]
    }
  }
  set dx [expr {[lindex $far 0] - [lindex $start 0]}]
  set dy [expr {[lindex $far 1] - [lindex $start 1]}]
  set keyed {}
  foreach item $items {
    set position [lindex $item 1]
    lappend keyed [list [expr {$dx * ([lindex $position 1] - [lindex $start 1]) - \
                               $dy * ([lindex $position 0] - [lindex $start 0])}] $item]
  }
  set keyed [lsort -real -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  # The way back is ordered from the end point and then reversed, so that
  # its stragglers fall at the turn and not at the output.
  set outward [nearest_order [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 1}] $start]
  set back    [nearest_order [lmap entry [lrange $keyed $half end] {lindex $entry 1}] $finish]
  set double  [concat $outward [lreverse $back]]

  if {[chain_cost $double $start $finish] < [chain_cost $single $start $finish]} {
    set order $double
  } else {
    set order $single
  }
  set order [lmap item $order {lindex $item 0}]

  # No chain may end on a synchronizer's first stage.
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![is_first_stage [lindex $order $index]]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 45 "a chain holds only synchronizer first stages"
  }
  set last [lindex $order $index]
  return [concat [lreplace $order $index $index] [list $last]]
}

# Splits items into count groups of sizes that differ by at most one
proc equal_groups {items count} {
  set groups {}
  set total [llength $items]
  for {set group 0} {$group < $count} {incr group} {
    set first [expr {$group * $total / $count}]
    set next  [expr {($group + 1) * $total / $count}]
    lappend groups [lrange $items $first [expr {$next - 1}]]
  }
  return $groups
}

proc angle_from {origin point} {
  return [expr {atan2([lindex $point 1] - [lindex $origin 1], [lindex $point 0] - [lindex $origin 0])}]
}

# ==========================================================================
# Stitching
# ==========================================================================

# Connects SI of every flop in order, from a first net to an output port.
# The old test input net of each flop is its own output and keeps its
# other loads.
set wiring {}
proc stitch {first_net start order port_name} {
  global block wiring dbu
  set finish [centre [$block findBTerm $port_name]]
  set items [lmap inst $order {list $inst [centre $inst]}]
  set end_hop [distance [lindex $items end 1] $finish]
  lappend wiring [list $port_name [expr {[wire_length $items $start $finish] / double($dbu)}] \
    [expr {$end_hop / double($dbu)}]]

  set net $first_net
  foreach inst $order {
    set iterm [$inst findITerm SI]
    $iterm disconnect
    $iterm connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set bterm [$block findBTerm $port_name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_dead_driver $old
  }
  $bterm connect $net
}

set records {}
proc record {chain kind insts} {
  global records
  foreach inst $insts {
    lappend records [list $chain $kind [$inst getName]]
  }
}

# Clock gate that a flop's clock passes first, or the clock port
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set driver_inst [$driver getInst]
    if {![is_buffer $driver_inst]} {
      return [$driver_inst getName]
    }
    set net [[$driver_inst findITerm A] getNet]
  }
  return none
}

# Orders a segment one clock domain after the other, the last towards the
# end point
proc domain_chain_order {insts start finish} {
  set domains [dict create]
  foreach inst $insts {
    dict lappend domains [clock_domain $inst] $inst
  }
  set order {}
  set here $start
  set names [dict keys $domains]
  foreach name [lrange $names 0 end-1] {
    set items [lmap inst [dict get $domains $name] {list $inst [centre $inst]}]
    set part [nearest_order $items $here]
    lappend order {*}[lmap item $part {lindex $item 0}]
    set here [lindex $part end 1]
  }
  lappend order {*}[chain_order [dict get $domains [lindex $names end]] $here $finish]
  return $order
}

if {$level eq "rob_partition"} {
  # Twelve segments of equal length. The flops are taken one clock domain
  # after the other, and in wedges around the scan pins within a domain,
  # so that neighbours in a chain mostly share a leaf of the clock tree.
  # A shift path between two gated branches needed hold buffers for the
  # skew and the derate on the branches. Angles are taken from the inward
  # normal of the pin edge.
  set first_pin [centre [$block findBTerm scan_in\[0\]]]
  set last_pin  [centre [$block findBTerm scan_out\[[expr {$segments - 1}]\]]]
  set pins [list [expr {([lindex $first_pin 0] + [lindex $last_pin 0]) / 2}] \
                 [expr {([lindex $first_pin 1] + [lindex $last_pin 1]) / 2}]]
  lassign [dict get {east {-1 0} west {1 0} north {0 -1} south {0 1}} $pin_edge] normal_x normal_y
  set items {}
  foreach inst $flops {
    set position [centre $inst]
    set dx [expr {[lindex $position 0] - [lindex $pins 0]}]
    set dy [expr {[lindex $position 1] - [lindex $pins 1]}]
    lappend items [list $inst $position \
      [expr {atan2($normal_x * $dy - $normal_y * $dx, $normal_x * $dx + $normal_y * $dy)}] \
      [clock_domain $inst]]
  }
  set items [lsort -index 3 [lsort -real -index 2 $items]]
  set segment 0
  foreach group [equal_groups $items $segments] {
    set start  [centre [$block findBTerm scan_in\[$segment\]]]
    set finish [centre [$block findBTerm scan_out\[$segment\]]]
    set order [domain_chain_order [lmap item $group {lindex $item 0}] $start $finish]
    stitch [port_net scan_in\[$segment\]] $start $order scan_out\[$segment\]
    record $segment flop $order
    incr segment
  }
} else {
  # Each chain leaves partition c div 12 at scan_out[c mod 12] through a
  # lockup latch on shift_clk0, and then takes a 1/48 share of the top's
  # flops, cut in wedges around the die centre.
  set shift_gate [$block findInst u_test_clocking/u_shift_clock0]
  if {$shift_gate eq "NULL"} {
    utl::error FLW 46 "no u_test_clocking/u_shift_clock0"
  }
  set shift_clock [[$shift_gate findITerm GCLK] getNet]
  set die [$block getDieArea]
  set origin [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]

  set crossings {}
  set partitions {}
  for {set partition 0} {$partition < $chains / $segments} {incr partition} {
    set inst [$block findInst u_partition$partition]
    if {$inst eq "NULL"} {
      utl::error FLW 47 "no u_partition$partition"
    }
    set pins {}
    for {set segment 0} {$segment < $segments} {incr segment} {
      lappend pins [list $segment [centre [$inst findITerm scan_out\[$segment\]]]]
    }
    set x [expr {([lindex $pins 0 1 0] + [lindex $pins end 1 0]) / 2}]
    set y [expr {([lindex $pins 0 1 1] + [lindex $pins end 1 1]) / 2}]
    lappend partitions [list $partition [angle_from $origin [list $x $y]] [list $x $y] $pins]
  }
  set partitions [lsort -real -index 1 $partitions]

  # The quarters follow the partitions' angular order. Their start is the
  # rotation that puts the flops nearest their own partition's pins.
  set items {}
  foreach inst $flops {
    set position [centre $inst]
    lappend items [list $inst $position [angle_from $origin $position]]
  }
  set items [lsort -real -index 2 $items]
  set total [llength $items]
  set best_cost inf
  set best_shift 0
  set steps 96
  for {set step 0} {$step < $steps} {incr step} {
    set shift [expr {$step * $total / $steps}]
    set cost 0
    for {set rank 0} {$rank < $total} {incr rank} {
      set quarter [expr {$rank * 4 / $total}]
      set item [lindex $items [expr {($rank + $shift) % $total}]]
      set cost [expr {$cost + [distance [lindex $item 1] [lindex $partitions $quarter 2]]}]
    }
    if {$cost < $best_cost} {
      set best_cost $cost
      set best_shift $shift
    }
  }
  set items [concat [lrange $items $best_shift end] [lrange $items 0 [expr {$best_shift - 1}]]]

  set quarter 0
  set latches 0
  foreach group [equal_groups $items 4] {
    lassign [lindex $partitions $quarter] partition - - pins
    set inst [$block findInst u_partition$partition]
    set pins [lsort -real -index 2 [lmap pin $pins {list {*}$pin [angle_from $origin [lindex $pin 1]]}]]
    set wedge 0
    foreach share [equal_groups $group $segments] {
      lassign [lindex $pins $wedge] segment location
      set chain [expr {$partition * $segments + $segment}]

      set partition_out [$inst findITerm scan_out\[$segment\]]
      if {[$partition_out getNet] eq "NULL"} {
        $partition_out connect [odb::dbNet_create $block u_partition${partition}_scan_out_$segment]
      }
      set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] scan_lockup_$chain]
      set latch_out [odb::dbNet_create $block scan_lockup_${chain}_q]
      [$latch findITerm D]   connect [$partition_out getNet]
      [$latch findITerm CLK] connect $shift_clock
      [$latch findITerm Q]   connect $latch_out
      place_beside $latch $location
      incr latches

      set finish [centre [$block findBTerm scan_out\[$chain\]]]
      set order [chain_order [lmap item $share {lindex $item 0}] $location $finish]
      stitch $latch_out $location $order scan_out\[$chain\]
      record $chain lockup [list $latch]
      record $chain flop $order
      incr wedge
    }
    incr quarter
  }
  utl::info FLW 48 "$latches lockup latches on [$shift_clock getName]"
}
utl::info FLW 49 "$gates_moved clock gates moved to scan_en"

# ==========================================================================
# Legal placement and supplies
# ==========================================================================
global_connect
detailed_placement
check_placement -verbose

# ==========================================================================
# Outputs
# ==========================================================================

# One line for each chain element in shift order: chain, kind, instance
set chain_file [open $build_dir/5_scan_chains.tsv w]
puts $chain_file "chain\tkind\tinstance"
foreach entry [lsort -integer -index 0 $records] {
  puts $chain_file [join $entry "\t"]
}
close $chain_file

set lengths [dict create]
foreach entry $records {
  if {[lindex $entry 1] eq "flop"} {
    dict incr lengths [lindex $entry 0]
  }
}
set sizes [lsort -integer [dict values $lengths]]
utl::info FLW 50 "[dict size $lengths] chains of [lindex $sizes 0] to [lindex $sizes end] flops"

# Wiring before routing, as Manhattan distance between successive pins
set total 0.0
foreach entry $wiring {
  set total [expr {$total + [lindex $entry 1]}]
}
set longest  [lindex [lsort -real -index 1 $wiring] end]
set last_hop [lindex [lsort -real -index 2 $wiring] end]
utl::info FLW 51 [format "scan wiring %.0f um, longest chain %.0f um at %s, longest hop to a port %.1f um at %s" \
  $total [lindex $longest 1] [lindex $longest 0] [lindex $last_hop 2] [lindex $last_hop 0]]

write_db $build_dir/5_scan.odb
write_verilog $build_dir/5_scan.v
