# ==========================================================================
# cts.tcl
# Clock tree and timing repair of a level
# ==========================================================================

source [file dirname [info script]]/corners.tcl

read_db $build_dir/$::env(CTS_SOURCE).odb
load_constraints
restrict_cells
set_routing_layers -signal $min_route_layer-$max_route_layer \
  -clock $min_clock_layer-$max_route_layer

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}
# A level may take its clock buffers from another threshold flavour.
set clock_suffix $vt_suffix
if {[info exists clock_vt]} {
  set clock_suffix [dict get {RVT R LVT L SLVT SL} $clock_vt]
}
set clock_buffer BUFx12_ASAP7_75t_$clock_suffix

# ==========================================================================
# Macro clock pins
# ==========================================================================

# The tree builder balances a clock gate as a sink with the insertion delay
# of the tree behind it, and a macro pin or a gate that drives only macro
# pins gets a delay chain of its own, hundreds of picoseconds off the
# registers. Every such gate is therefore taken off the clock net here and
# hung on the register tree once that is built.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

if {![info exists macro_gate_cell]} {
  set macro_gate_cell ICGx4
}
set macro_gates {}
set gate_macro [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $kit_macros} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
    if {[get_property $pin clocks] eq ""} continue
    set gate [[driver_of [[$inst findITerm [get_property $pin lib_pin_name]] getNet]] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      utl::error FLW 43 "[get_full_name $pin] is not driven by a clock gate"
    }
    if {$gate in $macro_gates} continue

    # A gate that drives a macro pin alone drives 31 fF and the wire, so
    # it is sized up and moved beside the pin, just outside the halo.
    $gate swapMaster [[ord::get_db] findMaster ${macro_gate_cell}_ASAP7_75t_$vt_suffix]
    set pin_box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
    set macro_box [$inst getBBox]
    set offset [expr {round(($macro_halo + 0.5) * $dbu)}]
    if {[$pin_box xMax] >= [$macro_box xMax]} {
      set gate_x [expr {[$macro_box xMax] + $offset}]
    } else {
      set gate_x [expr {[$macro_box xMin] - $offset - [[$gate getMaster] getWidth]}]
    }
    $gate setLocation $gate_x [$pin_box yMin]
    set clock_pin [$gate findITerm CLK]
    lappend macro_gates $gate [$clock_pin getNet]
    dict set gate_macro $gate $inst
    $clock_pin disconnect
  }
}
utl::info FLW 41 "[expr {[llength $macro_gates] / 2}] macro clock gates taken off the tree"

# ==========================================================================
# Port buffers
# ==========================================================================

# Every port that switches meets a buffer or an inverter and nothing else.
# The stitched scan ports and any input that reaches logic directly get a
# buffer beside the pin here, ahead of hold repair. A level sets
# port_buffer to ask for this, and constant_ports for the ports that case
# analysis holds in every mode.
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer_cell {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# A level that sets port_registers_buffer to 0 leaves a port alone whose
# only loads, or whose driver, are flip-flops, which count as the port's
# buffer. The top's 530 ingress and 530 egress data ports are such, and a
# buffer beside each crowded the west arm's end.
proc is_register_cell {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc add_port_buffers {} {
  global block port_buffer vt_suffix constant_ports buffer_clock_port clock_port port_registers_buffer
  set buffer_master [[ord::get_db] findMaster ${port_buffer}_ASAP7_75t_$vt_suffix]
  set core [$block getCoreArea]
  set fixed_ports $constant_ports
  if {![info exists buffer_clock_port] || !$buffer_clock_port} {
    lappend fixed_ports $clock_port
  }
  set added 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$name in $fixed_ports || $net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
    set loads [loads_of $net]
    set driver [driver_of $net]
    if {[$bterm getIoType] eq "INPUT"} {
      set logic_loads 0
      foreach iterm $loads {
        set inst [$iterm getInst]
        if {[is_buffer_cell $inst]} continue
        if {[info exists port_registers_buffer] && !$port_registers_buffer && [is_register_cell $inst]} continue
        incr logic_loads
      }
      if {$logic_loads == 0} continue
    } else {
      if {$driver ne "NULL" && [is_buffer_cell [$driver getInst]] && [llength $loads] == 0} continue
      if {$driver ne "NULL" && [info exists port_registers_buffer] && !$port_registers_buffer
          && [is_register_cell [$driver getInst]] && [llength $loads] == 0} continue
    }

    regsub -all {[^A-Za-z0-9]+} $name _ label
    set label [string trim $label _]
    set buffer [odb::dbInst_create $block $buffer_master port_buffer_$label]
    set inner [odb::dbNet_create $block port_net_$label]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      # The port keeps its net, which may bear the port's name, so that
      # the written netlist does not join the two nets again.
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    set pin_box [$bterm getBBox]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  utl::info FLW 45 "$added port buffers added"
}

# A level that sets port_buffers_after_hold adds them once hold is
# repaired, so that a port whose path already starts at a hold buffer
# needs none. On the top that spares the ingress data ports, whose
# buffers beside the pins crowded the west arm's end.
if {[info exists port_buffer] && !([info exists port_buffers_after_hold] && $port_buffers_after_hold)} {
  add_port_buffers
}

# ==========================================================================
# Top clock muxes and partition clock pins
# ==========================================================================

# The core clock muxes stand beside the core_clk pin at the south end of
# the spine, where the test clocking is. The partition clock pins are left
# off the tree builder's nets and get the branches of their own once the
# register tree is built.
set partition_pins {}
if {$level eq "rob_top"} {
  set pin_box [[$block findBTerm $clock_port] getBBox]
  set mux_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set mux_y [expr {[[$block getCoreArea] yMin] + [um 1.0]}]
  set muxes {}
  foreach inst [$block getInsts] {
    if {[string match u_test_clocking/u_core_mux_* [$inst getName]]} {
      lappend muxes $inst
    }
  }
  set column 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $muxes] {
    $inst setLocation [expr {$mux_x + [um [expr {($column % 8 - 4) * 1.0}]]}] \
      [expr {$mux_y + [um [expr {($column / 8) * $row_height}]]}]
    $inst setPlacementStatus FIRM
    incr column
  }

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $hard_blocks} continue
    set iterm [$inst findITerm $partition_clock_pin]
    lappend partition_pins $iterm [$iterm getNet]
    $iterm disconnect
  }

  # The tree builder takes the gates on the clock port net as sinks and
  # would delay the partition muxes to match the top's registers. Their
  # inputs are left off the port net, behind the port's buffer, until the
  # tree is built.
  set port_net [[$block findBTerm $clock_port] getNet]
  set clock_port_buffer [$block findInst port_buffer_$clock_port]
  if {$clock_port_buffer ne "NULL"} {
    set port_net [[$clock_port_buffer findITerm Y] getNet]
  }
  set partition_mux_inputs {}
  foreach iterm [$port_net getITerms] {
    if {[string match *u_core_mux_partition* [[$iterm getInst] getName]]} {
      lappend partition_mux_inputs $iterm
    }
  }
  foreach iterm $partition_mux_inputs {
    $iterm disconnect
  }

  source $script_dir/clock_trunk.tcl

  # The nets that stitching made after placement get their first repair.
  unset_case_analysis [get_ports {scan_en test_mode}]
  estimate_parasitics -placement
  set wire_args [expr {[info exists max_wire_length] ? [list -max_wire_length $max_wire_length] : {}}]
  repair_design -max_utilization [repair_limit] {*}$wire_args
  load_constraints
}

# ==========================================================================
# Register tree
# ==========================================================================

# The tree gets no non-default rule, because timing repair after the tree
# stops on one (ODB-0445).
foreach {name value} {clock_buffers BUFx12 clock_root_buffer BUFx12 clock_tree_options {}} {
  if {![info exists $name]} {
    set $name $value
  }
}
set clock_root_buffer ${clock_root_buffer}_ASAP7_75t_$clock_suffix
clock_tree_synthesis -root_buf $clock_root_buffer \
  -buf_list [lmap cell $clock_buffers {format %s_ASAP7_75t_%s $cell $clock_suffix}] \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none {*}$clock_tree_options

# ==========================================================================
# Flat gate distribution
# ==========================================================================

# The tree builder drives the clock gates through an H-tree of their own
# and a root buffer under each gate, and delays the register tree to
# match. With the gates side by side that costs three buffer levels on
# every path. A level that sets flat_gates gets its gates on the first
# buffer of their H-tree, its gates' roots bypassed, the register tree's
# single-fanout buffers removed and a root buffer beside the clock pin.
proc bypass_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [loads_of $output] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

if {[info exists flat_gates] && $flat_gates} {
  set port_net [[$block findBTerm $clock_port] getNet]

  # Branches of the port net: the one that reaches clock gates only
  # through buffers, and the register tree
  set gate_root ""
  set register_root ""
  foreach iterm [loads_of $port_net] {
    set inst [$iterm getInst]
    set gates {}
    set cells {}
    set nets [list [[$inst findITerm Y] getNet]]
    set only_gates 1
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach load [loads_of $net] {
        set load_inst [$load getInst]
        if {[string match ICG* [[$load_inst getMaster] getName]]} {
          lappend gates $load
        } elseif {[is_buffer_cell $load_inst]} {
          lappend cells $load_inst
          set output [driver_of_inst $load_inst]
          if {$output ne "NULL"} {
            lappend nets $output
          }
        } else {
          set only_gates 0
        }
      }
    }
    if {$only_gates && [llength $gates] > 0} {
      set gate_root $inst
      set gate_pins $gates
      set gate_cells $cells
    } else {
      set register_root $inst
    }
  }
  if {$gate_root eq "" || $register_root eq ""} {
    utl::error FLW 46 "no gate branch and register branch on $clock_port"
  }

  # Gates straight on the branch's first buffer, the rest removed
  set root_net [[$gate_root findITerm Y] getNet]
  foreach iterm $gate_pins {
    $iterm disconnect
    $iterm connect $root_net
  }
  foreach inst $gate_cells {
    set output [driver_of_inst $inst]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }

  # Root buffers under the gates bypassed, the gates sized up to drive
  # their trees
  set gate_master [[ord::get_db] findMaster ${flat_gate_cell}_ASAP7_75t_$vt_suffix]
  foreach iterm $gate_pins {
    set gate [$iterm getInst]
    set loads [loads_of [[$gate findITerm GCLK] getNet]]
    if {[llength $loads] == 1 && [is_buffer_cell [[lindex $loads 0] getInst]]} {
      bypass_buffer [[lindex $loads 0] getInst]
    }
    $gate swapMaster $gate_master
  }

  # Single-fanout buffers at the head of the register tree
  set removed 0
  while {[is_buffer_cell $register_root]} {
    set loads [loads_of [[$register_root findITerm Y] getNet]]
    if {[llength $loads] != 1 || ![is_buffer_cell [[lindex $loads 0] getInst]]} break
    set next [[lindex $loads 0] getInst]
    bypass_buffer $register_root
    set register_root $next
    incr removed
  }

  # Root buffer beside the pin
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_root]
  set root_net [odb::dbNet_create $block ${clock_port}_root]
  $root_net setSigType CLOCK
  foreach iterm [loads_of $port_net] {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $root_net
  set pin_box [[$block findBTerm $clock_port] getBBox]
  set core [$block getCoreArea]
  set x [expr {min([$pin_box xMin], [$core xMax]) - [[$root getMaster] getWidth]}]
  set y [expr {max([$core yMin], [$pin_box yMin])}]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  utl::info FLW 47 "[llength $gate_pins] clock gates on [$gate_root getName], [llength $gate_cells] gate tree cells and $removed register tree buffers removed"
}

# Each macro gate goes two buffer levels above the registers, on the input
# net of the driver of the nearest leaf buffer whose branch no other gate
# controls. The two buffers' delay roughly equals that of the gate and its
# wire, which puts the macro pin among the registers.
proc ungated_leaf {buffer root_net} {
  set net [[$buffer findITerm A] getNet]
  while {$net ne $root_net} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 1
}

set leaves {}
set macro_gate_groups [dict create]
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaves $inst
  }
}
foreach {gate root_net} $macro_gates {
  lassign [$gate getLocation] gate_x gate_y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance < $best_distance && [ungated_leaf $leaf $root_net]} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 44 "no leaf buffer of [$root_net getName] for [$gate getName]"
  }
  set upper [[driver_of [[$best findITerm A] getNet]] getInst]
  set key [[$upper findITerm A] getNet]
  if {[info exists macro_gate_buffer]} {
    lappend key [dict get $gate_macro $gate]
  }
  dict lappend macro_gate_groups $key $gate
}

# A level that sets macro_gate_buffer drives the gates of each macro
# through a buffer of their own, fed one level higher, from the net that
# drives the register branch. Hung straight on the branch, eight gates and
# their wire to the banks slowed the partition's two bank-side branches by
# 55 ps. The buffer stands a row above the gate nearest the gates' centre,
# and the leaf balance then delays each macro on its own.
set group 0
dict for {key gates} $macro_gate_groups {
  set net [lindex $key 0]
  if {![info exists macro_gate_buffer]} {
    foreach gate $gates {
      [$gate findITerm CLK] connect $net
    }
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach gate $gates {
    lassign [$gate getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $gates]}]
  set centre_y [expr {$sum_y / [llength $gates]}]
  set nearest ""
  set nearest_distance 1e12
  foreach gate $gates {
    lassign [$gate getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $nearest_distance} {
      set nearest $gate
      set nearest_distance $distance
    }
  }

  set name clkbuf_macro_$group
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster ${macro_gate_buffer}_ASAP7_75t_$clock_suffix] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  set feed [[[[driver_of $net] getInst] findITerm A] getNet]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $output
  foreach gate $gates {
    [$gate findITerm CLK] connect $output
  }
  lassign [$nearest getLocation] x y
  $buffer setLocation $x [expr {$y + [um $row_height]}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 48 "[llength $gates] macro clock gates on $name, fed from [$feed getName]"
  incr group
}

# The gates stand beside pins that face rowless channels, and the balance
# must see them where legalization puts them, up to 35 um away.
if {[info exists macro_gate_buffer]} {
  detailed_placement
}

# ==========================================================================
# Leaf balance
# ==========================================================================
if {[info exists leaf_balance] && $leaf_balance} {
  source $script_dir/clock_balance.tcl
  if {$level eq "rob_top"} {
    balance_leaves $top_net core_clk
  } else {
    balance_leaves [[$block findBTerm $clock_port] getNet] $clock_port
  }
}

# ==========================================================================
# Partition branches of the top
# ==========================================================================
if {$level eq "rob_top"} {
  foreach iterm $partition_mux_inputs {
    $iterm connect $port_net
  }

  # Held in place while the tree was built, which otherwise moves a root
  # gate to the middle of its sinks
  foreach inst $muxes {
    $inst setPlacementStatus PLACED
  }

  # Each partition's branch follows the trunk to the hub, then runs along
  # the arm to the spine edge of the partition and along that edge to its
  # clk pin. The four branches have the same length.
  set branch_nets {}
  foreach {iterm net} $partition_pins {
    set inst [$iterm getInst]
    regexp {(\d+)$} [$inst getName] -> index
    lassign [[[driver_of $net] getInst] getLocation] start_x start_y
    set pin_box [$iterm getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set inst_box [$inst getBBox]
    if {[$pin_box xMin] > $hub_x} {
      set edge_x [expr {[$inst_box xMin] - [um [expr {$macro_halo + 1.0}]]}]
    } else {
      set edge_x [expr {[$inst_box xMax] + [um [expr {$macro_halo + 1.0}]]}]
    }

    # Side by side with the trunk, 1 um apart
    set lane [um [expr {$index - 1.5}]]
    set path_points [list \
      [list [expr {$hub_x + $lane}] $start_y] \
      [list [expr {$hub_x + $lane}] [expr {$hub_y + $lane}]] \
      [list $edge_x [expr {$hub_y + $lane}]] \
      [list $edge_x $pin_y]]
    $iterm connect $net
    set length [buffer_path $net $path_points clktrunk_p$index]

    # The last buffer stands at the clk pin, so that the partition's own
    # root sees a sharp edge and its latency counts from the pin.
    add_buffer [$iterm getNet] clktrunk_p${index}_pin $edge_x $pin_y
    dict set branch_nets $index [list $net $iterm]
    utl::info FLW 60 [format "partition %d branch: %.1f um" $index [expr {double($length) / $dbu}]]
  }

  # ========================================================================
  # Balance of the top
  # ========================================================================

  # The partition's own insertion delay is the mean that its slow views
  # give. Delay buffers go at the start of whichever branches reach their
  # registers early, the top's register tree included, until each mean is
  # within half a buffer of the latest one as first measured.
  set latency_file [open $views_dir/rob_partition/rob_partition_clock_slow.txt]
  set partition_latency [string trim [read $latency_file]]
  close $latency_file

  # The fabric registers share shift_clk0 with the core registers in both
  # test modes, so their tree is brought to the same mean as well.
  set fabric_net [[[$block findInst u_test_clocking/u_fabric_mux] findITerm Y] getNet]
  set_propagated_clock [all_clocks]
  for {set pass 0} {$pass < 4} {incr pass} {
    estimate_parasitics -placement
    set sums [dict create top 0.0 fabric 0.0]
    set counts [dict create top 0 fabric 0]
    foreach pin [all_registers -edge_triggered -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] in $hard_blocks} continue
      set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
      if {"core_clk" in $clocks} {
        set key top
      } elseif {"fabric_clk" in $clocks} {
        set key fabric
      } else {
        continue
      }
      dict set sums $key [expr {[dict get $sums $key] + [get_property $pin arrival_max_rise]}]
      dict incr counts $key
    }
    set arrivals [dict map {key sum} $sums {expr {$sum / [dict get $counts $key]}}]
    dict for {index entry} $branch_nets {
      lassign $entry net iterm
      set pin [get_pins [[$iterm getInst] getName]/$partition_clock_pin]
      dict set arrivals $index [expr {[get_property $pin arrival_max_rise] + $partition_latency}]
    }
    if {$pass == 0} {
      set target [tcl::mathfunc::max {*}[dict values $arrivals]]
    }
    utl::info FLW 62 "clock balance pass $pass: [dict map {key value} $arrivals {format %.1f $value}]"
    if {$pass == 3} break

    set added 0
    dict for {key arrival} $arrivals {
      set buffers [expr {int(floor(($target - $arrival) / $delay_buffer_ps + 0.5))}]
      if {$buffers <= 0} continue
      if {[string is integer $key]} {
        set net [lindex [dict get $branch_nets $key] 0]
      } else {
        set net [dict get [dict create top $top_net fabric $fabric_net] $key]
      }
      lassign [[[driver_of $net] getInst] getLocation] x y
      for {set i 0} {$i < $buffers} {incr i} {
        add_buffer $net clkdelay_${key}_${pass}_$i $x [expr {$y + [um [expr {($i + 1) * $row_height}]]}]
      }
      incr added $buffers
    }
    if {$added == 0} break
  }
  unset_propagated_clock [all_clocks]
}

detailed_placement

# ==========================================================================
# Timing repair
# ==========================================================================
set ::clock_tree_built 1
load_constraints
estimate_parasitics -placement
report_stage 6_cts_tree

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
  -max_utilization [repair_limit]

# Hold is repaired with scan_en free once the chains are stitched, so that
# the shift paths get the same margin as the functional ones. Before that
# every scan input takes its own flop's output, and buffers there would be
# wasted.
set unstitched 0
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL" \
        && [$scan_input getNet] eq [[$inst findITerm QN] getNet]} {
    incr unstitched
  }
}
if {$unstitched == 0} {
  unset_case_analysis [get_ports scan_en]
} else {
  utl::warn FLW 42 "$unstitched scan inputs are not stitched, shift paths get no hold repair"
}
# ==========================================================================
# Port loads split by their need of hold delay
# ==========================================================================
# A port whose net feeds a register straight and logic beside it has two
# needs: the register wants hold delay and the logic's path wants none.
# Hold repair puts its delay on the first driver of a path, the port, and
# on every load there that then misses hold, so a delay for the register
# lands on the logic's path too and stays there through later repairs. A
# level that sets hold_split {PORTS LOADS CELLS} gives each port matching
# PORTS two branches ahead of hold repair: the chain CELLS for the register
# loads matching LOADS, and the port buffer for the rest. A repair then
# delays only the branch that misses hold, as long as the chain leaves the
# registers no short: where both branches miss, the delay goes on the port
# again, ahead of both.
proc split_hold_loads {} {
  global block hold_split port_buffer vt_suffix
  lassign $hold_split port_patterns load_patterns delay_cells
  set delay_masters {}
  foreach cell $delay_cells {
    lappend delay_masters [[ord::get_db] findMaster ${cell}_ASAP7_75t_$vt_suffix]
  }
  set buffer_master [[ord::get_db] findMaster ${port_buffer}_ASAP7_75t_$vt_suffix]
  if {"NULL" in $delay_masters || $buffer_master eq "NULL"} {
    utl::error FLW 54 "hold_split: no cell among $delay_cells $port_buffer"
  }
  set split_ports 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $port_patterns {
      if {[string match $pattern $name]} {
        set matched 1
        break
      }
    }
    set net [$bterm getNet]
    if {!$matched || $net eq "NULL" || [$bterm getIoType] ne "INPUT"} continue
    set registers {}
    set others {}
    foreach iterm [loads_of $net] {
      set inst_name [[$iterm getInst] getName]
      set is_register 0
      foreach pattern $load_patterns {
        if {[string match $pattern $inst_name] && [[$iterm getMTerm] getName] eq "D"} {
          set is_register 1
          break
        }
      }
      if {$is_register} {
        lappend registers $iterm
      } else {
        lappend others $iterm
      }
    }
    if {[llength $registers] == 0 || [llength $others] == 0} continue

    regsub -all {[^A-Za-z0-9]+} $name _ label
    set label [string trim $label _]
    # Each branch stands beside its first load, where the west arm's end
    # has room. The chain is built from the loads back to the port.
    set loads $others
    set steps [list port_buffer_$label $buffer_master]
    for {set i [expr {[llength $delay_masters] - 1}]} {$i >= 0} {incr i -1} {
      lappend steps hold_split_${label}_$i [lindex $delay_masters $i]
    }
    foreach {inst_name master} $steps {
      if {[string match hold_split* $inst_name] && ![string match hold_split* [[[lindex $loads 0] getInst] getName]]} {
        set loads $registers
      }
      set inst [odb::dbInst_create $block $master $inst_name]
      set inner [odb::dbNet_create $block ${inst_name}_out]
      lassign [[[lindex $loads 0] getInst] getLocation] x y
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $inner
      }
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $inner
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set loads [list [$inst findITerm A]]
    }
    incr split_ports
  }
  if {$split_ports == 0} {
    utl::error FLW 56 "hold_split: no port of $port_patterns feeds both $load_patterns and other loads"
  }
  utl::info FLW 55 "hold_split: $split_ports ports split into a branch of $delay_cells and one of $port_buffer"
}

if {[info exists hold_split]} {
  split_hold_loads
  detailed_placement
  estimate_parasitics -placement
}

# The stitched chains need a hold buffer on about two thirds of the scan
# inputs, more than the repair's default limit of 20% of the instances.
if {[info exists hold_cells]} {
  unset_dont_use $hold_cells
}
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_args] \
  -max_utilization [repair_limit] -max_buffer_percent 40
if {[info exists hold_cells]} {
  set_dont_use $hold_cells
}
set_case_analysis [dict get {func 0 shift 1 capture 0} $::env(SIGNOFF_MODE)] [get_ports scan_en]

if {[info exists port_buffer] && [info exists port_buffers_after_hold] && $port_buffers_after_hold} {
  add_port_buffers
}

# Cells are mirrored by the route stage, first thing after it reads this
# database (mirror.tcl), not here.
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ==========================================================================
# Reports
# ==========================================================================
report_stage 6_cts
report_clock_latency >> $build_dir/6_cts.rpt

write_db $build_dir/6_cts.odb

# A level whose test modes time paths that func does not, such as scan
# inputs into a partition on its own shift phase, repairs hold in those
# modes too. Each mode takes a session of its own, because constraints
# that count from clock arrivals cannot be read twice in one session.
if {[info exists test_hold_modes]} {
  foreach mode $test_hold_modes {
    exec -ignorestderr env SIGNOFF_MODE=$mode [info nameofexecutable] -no_init -no_splash -exit \
      -threads $threads $script_dir/test_hold.tcl >@ stdout 2>@ stderr
  }
}
