# ==========================================================================
# clock_balance.tcl
# Leaf balance of a level's register tree
# ==========================================================================

# Sourced by cts.tcl once the register tree is built and the macro gates
# hang on it, on a level that sets leaf_balance. The tree builder balances
# each clock gate's subtree against the free branches with whole delay
# buffers, which on the top left the gates' registers 50 ps apart and the
# free leaves 80 ps apart, and thousands of hold buffers to mend it. Here
# the tree builder's delay buffers are taken out, and every leaf driver
# (the buffer or gate whose output reaches register or macro clock pins)
# gets a short chain of buffers at its clock input, until the mean arrival
# of its pins is within half a buffer of the latest leaf's.

# Instances below a net through buffers and clock gates
proc clock_cells_below {net} {
  set cells {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [loads_of $current] {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
      if {$inst in $cells} continue
      lappend cells $inst
      set output [driver_of_inst $inst]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return $cells
}

# Clock input of a leaf driver
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# {driver name} -> list of register and macro clock pins on its output,
# for the registers of one clock
proc leaf_groups {clock_name} {
  global block hard_blocks kit_macros
  set groups [dict create]
  set pins [all_registers -edge_triggered -clock_pins]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $kit_macros} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
      if {[get_property $pin clocks] ne ""} {
        lappend pins $pin
      }
    }
  }
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $hard_blocks} continue
    if {$clock_name ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    set inst [sta::sta_to_db_inst $cell]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    dict lappend groups [[$driver getInst] getName] $pin
  }
  return $groups
}

# Mean arrival of a leaf's pins, each less the offset that its register
# takes from the target
proc group_mean {pins} {
  global leaf_offsets
  set sum 0.0
  foreach pin $pins {
    set offset 0.0
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $leaf_offsets $name]} {
      set offset [dict get $leaf_offsets $name]
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise] - $offset}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Registers that ports reach take the offset given with the ports
proc port_offsets {} {
  global leaf_port_offsets
  set offsets [dict create]
  if {![info exists leaf_port_offsets]} {
    return $offsets
  }
  foreach {patterns offset} $leaf_port_offsets {
    foreach path [find_timing_paths -from [get_ports $patterns] -path_delay max \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set cell [get_cells -of_objects [get_property $path endpoint]]
      dict set offsets [get_full_name $cell] $offset
    }
  }
  return $offsets
}

# Children of every clock cell below a net, by instance name, with ROOT
# for the net itself
proc clock_children {root_net} {
  set children [dict create]
  set nets [list ROOT $root_net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets parent net]
    dict set children $parent {}
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
      dict lappend children $parent [$inst getName]
      set output [driver_of_inst $inst]
      if {$output ne "NULL"} {
        lappend nets [$inst getName] $output
      } else {
        dict set children [$inst getName] {}
      }
    }
  }
  return $children
}

# Earliest lead on the target among the pins below a node
proc subtree_lead {node} {
  upvar 1 children children leads leads lead_below lead_below
  set lead 1e9
  if {[dict exists $leads $node]} {
    set lead [dict get $leads $node]
  }
  foreach child [dict get $children $node] {
    set lead [expr {min($lead, [subtree_lead $child])}]
  }
  dict set lead_below $node $lead
  return $lead
}

# Buffers ahead of a clock cell's input, placed above it
proc delay_cell {inst count prefix} {
  global block balance_master row_height
  set input [clock_input $inst]
  lassign [$inst getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set name ${prefix}_$i
    set upstream [$input getNet]
    set buffer [odb::dbInst_create $block $balance_master $name]
    $buffer setLocation $x [expr {$y + [um [expr {($i + 1) * $row_height}]]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    $input disconnect
    $input connect $net
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
  }
}

# Delay at each node, the whole steps of the lead that all pins below it
# share, less what the nodes above it took
# Buffers between a clock cell's output and the register pins on it,
# where the cell also drives later branches
proc delay_sinks {inst count prefix} {
  global block balance_master row_height
  set net [driver_of_inst $inst]
  set sinks {}
  foreach iterm [loads_of $net] {
    if {![regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  lassign [$inst getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set name ${prefix}_$i
    set buffer [odb::dbInst_create $block $balance_master $name]
    $buffer setLocation $x [expr {$y - [um [expr {($i + 1) * $row_height}]]}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set net $output
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
}

proc place_delays {node taken pass} {
  upvar 1 children children lead_below lead_below step step added added leads leads
  set count 0
  if {$node ne "ROOT" && [dict get $lead_below $node] < 1e8} {
    set count [expr {int(floor(([dict get $lead_below $node] - $taken) / $step + $::leaf_round))}]
    if {$count > 0} {
      delay_cell [[ord::get_db_block] findInst $node] $count clkbal_${pass}_$added
      incr added $count
    } else {
      set count 0
    }

    # Registers on a cell whose later branches hold it back
    if {[dict exists $leads $node]} {
      set own [expr {int(floor(([dict get $leads $node] - $taken - $count * $step) / $step + $::leaf_round))}]
      if {$own > 0} {
        delay_sinks [[ord::get_db_block] findInst $node] $own clkbal_${pass}_$added
        incr added $own
      }
    }
  }
  foreach child [dict get $children $node] {
    place_delays $child [expr {$taken + $count * $step}] $pass
  }
}

proc balance_leaves {root_net clock_name} {
  global block clock_suffix leaf_balance_buffer leaf_balance_passes balance_master

  # Slice clock gates sized up, which takes about 25 ps off the latest
  # branches
  if {[info exists ::leaf_gate_cell]} {
    set gate_master [[ord::get_db] findMaster ${::leaf_gate_cell}_ASAP7_75t_$clock_suffix]
    foreach inst [clock_cells_below $root_net] {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
      }
    }
  }

  # The tree builder's delay buffers below the root
  set removed 0
  foreach inst [clock_cells_below $root_net] {
    if {[string match delaybuf_* [$inst getName]]} {
      bypass_buffer $inst
      incr removed
    }
  }
  utl::info FLW 70 "leaf balance: $removed delay buffers of the tree builder removed"

  global leaf_offsets
  set leaf_offsets [port_offsets]
  utl::info FLW 73 "leaf balance: [dict size $leaf_offsets] port registers offset"

  set balance_master [[ord::get_db] findMaster ${leaf_balance_buffer}_ASAP7_75t_$clock_suffix]
  set step $::leaf_balance_step

  # A level that trims its leaves gives a whole buffer to a lead of more
  # than 0.3 steps, which leaves every leaf at most 0.3 steps early and
  # its driver's sizes to cover the rest. It also legalizes after each
  # pass, to time the cells where they stay.
  set ::leaf_round 0.5
  set legalize [info exists ::leaf_trim_cells]
  if {$legalize} {
    set ::leaf_round 0.7
  }
  set_propagated_clock [all_clocks]
  for {set pass 0} {$pass <= $leaf_balance_passes} {incr pass} {
    estimate_parasitics -placement
    set means [dict map {name pins} [leaf_groups $clock_name] {group_mean $pins}]
    set values [dict values $means]
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    utl::info FLW 71 [format "leaf balance pass %d: %d leaves, means %.1f to %.1f ps" \
      $pass [dict size $means] $earliest $latest]
    if {$pass == 0} {
      set target $latest
    }
    if {$pass == $leaf_balance_passes} break

    set leads [dict map {name mean} $means {expr {$target - $mean}}]
    set children [clock_children $root_net]
    set lead_below [dict create]
    subtree_lead ROOT
    set added 0
    place_delays ROOT 0.0 $pass
    if {$legalize} {
      detailed_placement
    }
    utl::info FLW 72 "leaf balance pass $pass: $added buffers added"
    if {$added == 0} break
  }

  # A level that sets leaf_trim_cells then brings each leaf closer to the
  # latest than a whole buffer, by sizing its driver down the list one cell
  # a pass while it leads by more than leaf_trim_lead. The stage times SS
  # and FF only, so a leaf whose pins already see leaf_trim_slew at SS is
  # left alone to keep the TT clock slew limit.
  if {[info exists ::leaf_trim_cells]} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set groups [leaf_groups $clock_name]
    for {set pass 0} {$pass < [llength $::leaf_trim_cells]} {incr pass} {
      set resized 0
      dict for {name mean} $means {
        if {$target - $mean <= $::leaf_trim_lead} continue
        set slew [tcl::mathfunc::max {*}[lmap pin [dict get $groups $name] {get_property $pin slew_max}]]
        if {$slew > $::leaf_trim_slew} continue
        set inst [$block findInst $name]
        regexp {^(.*)_ASAP7_75t_} [[$inst getMaster] getName] -> cell
        set index [lsearch -exact $::leaf_trim_cells $cell]
        if {$index < 0 || $index == [llength $::leaf_trim_cells] - 1} continue
        set next [lindex $::leaf_trim_cells [expr {$index + 1}]]
        $inst swapMaster [[ord::get_db] findMaster ${next}_ASAP7_75t_$clock_suffix]
        incr resized
      }
      detailed_placement
      estimate_parasitics -placement
      set groups [leaf_groups $clock_name]
      set means [dict map {name pins} $groups {group_mean $pins}]
      set values [dict values $means]
      utl::info FLW 74 [format "leaf trim pass %d: %d drivers sized down, means %.1f to %.1f ps" \
        $pass $resized [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
      if {$resized == 0} break
    }
  }
  unset_propagated_clock [all_clocks]
}
