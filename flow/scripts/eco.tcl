# ==========================================================================
# eco.tcl
# Timing and slew repair of the routed database
# ==========================================================================

source [file dirname [info script]]/corners.tcl

# A stage runs up to eco_rounds rounds, each in a session of its own. Round
# 1 starts from the routed database; a later round starts from the one
# before it, whose extracted timing it reads, and runs only while misses
# are left and the round before routed clean. The last round's database,
# extracted timing and marker count become 8_eco.
set round    [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set rounds   [expr {[info exists eco_rounds] ? $eco_rounds : 1}]
set eco_db   $build_dir/8_eco.odb
if {$round == 1} {
  set route_db  $build_dir/7_route.odb
  set start_tag 8_eco_start
} else {
  set route_db  $build_dir/8_eco_r[expr {$round - 1}].odb
  set start_tag 8_eco_r[expr {$round - 1}]
}
set round_db $build_dir/8_eco_r$round.odb
set end_tag  8_eco_r$round

# ==========================================================================
# Extracted timing
# ==========================================================================

# Extraction rewrites every wire of its session's database and drops the
# router's patches, and constraints that count from clock arrivals can be
# read once a session. Each mode and corner is therefore timed in a session
# of its own, which writes no database.
proc time_modes {database tag} {
  global build_dir eco_modes corners threads script_dir
  set spef $build_dir/$tag.spef
  file delete -force $spef
  foreach mode $eco_modes {
    foreach corner $corners {
      exec -ignorestderr env SIGNOFF_MODE=$mode ECO_CORNER=$corner ECO_TAG=$tag \
        ECO_SPEF=$spef ECO_DATABASE=$database \
        [info nameofexecutable] -no_init -no_splash -exit -threads $threads \
        $script_dir/eco_timing.tcl >@ stdout 2>@ stderr
    }
  }
}

# Misses of a round by check: a list of {mode corner pin slack} for setup
# and hold, and the most slew misses of any mode and corner
proc read_misses {tag} {
  global build_dir eco_modes corners
  set misses [dict create setup {} hold {} slew 0]
  foreach mode $eco_modes {
    foreach corner $corners {
      set file [open $build_dir/${tag}_${mode}_$corner.tsv]
      foreach line [split [string trim [read $file]] "\n"] {
        lassign [split $line "\t"] check pin value
        if {$check eq "slew"} {
          dict set misses slew [expr {max($value, [dict get $misses slew])}]
        } else {
          dict lappend misses $check [list $mode $corner $pin $value]
        }
      }
      close $file
    }
  }
  return $misses
}

if {$round == 1} {
  time_modes $route_db $start_tag
}
set misses [read_misses $start_tag]
set setup_misses [dict get $misses setup]
set hold_misses  [dict get $misses hold]
set slew_misses  [dict get $misses slew]
utl::info FLW 62 [format "$start_tag: %d setup, %d hold and %d slew misses" \
  [llength $setup_misses] [llength $hold_misses] $slew_misses]

# A clean database goes on unchanged.
if {[llength $setup_misses] == 0 && [llength $hold_misses] == 0 && $slew_misses == 0} {
  utl::info FLW 63 "8_eco: nothing to repair, 7_route.odb passed on"
  file copy -force $route_db $eco_db
  file mtime $eco_db [clock seconds]
  exit
}

# ==========================================================================
# Database and parasitics
# ==========================================================================
read_db $route_db
restrict_cells
set_routing_layers -signal $min_route_layer-$max_route_layer \
  -clock $min_clock_layer-$max_route_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Placement estimates first, so that the repairs estimate the nets that
# they change, then the extracted wires of every other net. The
# constraints come last, as in the timing sessions.
load_parasitic_models
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build_dir/$start_tag.spef
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set ::clock_tree_built 1
load_constraints
report_stage $start_tag

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets [$net getName]
    }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# ==========================================================================
# Repairs
# ==========================================================================
# Hold misses of the test modes cannot be timed in this session. Their
# endpoints get delay cells ahead of the functional repairs, which then
# see them.
set delay_pins [dict create]
foreach miss $hold_misses {
  lassign $miss mode corner pin slack
  if {$mode eq "func"} {
    continue
  }
  if {![dict exists $delay_pins $pin] || $slack < [dict get $delay_pins $pin]} {
    dict set delay_pins $pin $slack
  }
}
set delay_count 0
unset_dont_use $eco_delay_cell
dict for {pin slack} $delay_pins {
  set cells [expr {int(ceil(($eco_hold_margin - $slack) / $eco_delay_cell_ps))}]
  utl::info FLW 64 [format "%s: hold %.1f ps in a test mode, %d %s" $pin $slack $cells $eco_delay_cell]
  for {set index 0} {$index < $cells} {incr index} {
    insert_buffer -buffer_cell $eco_delay_cell -load_pins [get_pins $pin] \
      -buffer_name eco_delay_$delay_count -net_name eco_delay_net_$delay_count
    incr delay_count
  }
}
set_dont_use $eco_delay_cell

# Hold cells on a path that misses setup give back delay where their hold
# allows, since the repairs never size the kit's delay cells. Each delay
# cell in the fan-in of a func setup miss, whose output misses setup, is
# sized down a step at a time while the hold slack at its output stays
# 5 ps above the ECO's hold margin (the test modes read the ingress paths'
# hold up to 2.4 ps below func); a step that breaks that is undone. The
# release-3 top came to the ECO with two HB4xp67 on ingress ports that
# missed setup by up to 8.5 ps and had 52.7 ps of hold to spare at FF.
proc trim_hold_cells {setup_misses} {
  global eco_hold_margin
  set steps {HB4xp67 HB3xp67 HB2xp67 HB1xp67}
  set floor [expr {$eco_hold_margin + 5.0}]
  set trimmed 0
  set seen [dict create]
  foreach miss $setup_misses {
    lassign $miss mode corner pin slack
    if {$mode ne "func"} continue
    foreach cell [get_fanin -to [get_pins $pin] -flat -only_cells] {
      set name [get_full_name $cell]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      if {![regexp {^(HB\dxp67)_ASAP7_75t_(\w+)$} [get_property $cell ref_name] -> size flavour]} continue
      set output [get_pins $name/Y]
      if {[get_property $output slack_max] >= 0.0} continue
      set index [lsearch -exact $steps $size]
      while {$index >= 0 && $index < [llength $steps] - 1} {
        set from [get_property $cell ref_name]
        replace_cell $name [lindex $steps [expr {$index + 1}]]_ASAP7_75t_$flavour
        if {[get_property $output slack_min] < $floor} {
          replace_cell $name $from
          break
        }
        incr index
        incr trimmed
        if {[get_property $output slack_max] >= 0.0} break
      }
    }
  }
  return $trimmed
}
if {[llength $setup_misses] > 0} {
  set trimmed [trim_hold_cells $setup_misses]
  utl::info FLW 77 "8_eco: $trimmed hold cell steps given back on setup misses"

  # A cell swapped by hand leaves the session's parasitics inconsistent for
  # the repairs (EST-0104), so the estimates and the extracted wires are
  # read again as at the start.
  if {$trimmed > 0} {
    estimate_parasitics -placement
    foreach corner $corners {
      read_spef -corner $corner $build_dir/$start_tag.spef
    }
  }
}

# repair_design runs ahead of repair_timing in every round, with or
# without slew misses. Release-5's top came to the ECO with setup and hold
# misses and none of slew, and repair_timing, the first repair of that
# session, stopped with a segmentation fault in the global router's
# callback on its first cell swap (grt::GlobalRouter::addDirtyNet from
# dbInst::swapMaster), with and without the hold cell trim and with VT
# swaps skipped. With repair_design ahead of it, as in every earlier ECO
# run, which all had slew misses, the same session repaired setup to
# +10.7 ps. On that database repair_design inserted 38 buffers on 29 nets
# by its own estimate.
repair_design -slew_margin $eco_slew_margin -max_utilization [repair_limit]
if {[llength $setup_misses] > 0} {
  repair_timing -setup -setup_margin $eco_setup_margin -max_utilization [repair_limit]
}
set func_hold 0
foreach miss $hold_misses {
  if {[lindex $miss 0] eq "func"} {
    set func_hold 1
  }
}
if {$func_hold} {
  if {[info exists hold_cells]} {
    unset_dont_use $hold_cells
  }
  # The setup margin that the tree and route stages leave applies here
  # too. Without it, release-5's first round put an HB4xp67 (124 ps at SS)
  # on in_data[38], a port path with no miss at the ECO's start, while
  # repairing 273 hold endpoints to the margin, and the path then missed
  # setup by 13.8 ps.
  repair_timing -hold -hold_margin $eco_hold_margin {*}[hold_repair_args] \
    -max_utilization [repair_limit]
  if {[info exists hold_cells]} {
    set_dont_use $hold_cells
  }
}

# ==========================================================================
# Placement of new and resized cells
# ==========================================================================

# Cells farther than eco_unlock_radius from every new or resized cell are
# locked. With every other cell locked, the release top's repair buffers
# for the egress merge nets found no free site near the spine and were
# legalized far from their nets (1.77 ns of slew), so the neighbours of
# each new cell may move aside.
proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc bucket_of {x y size} {
  return [list [expr {$x / $size}] [expr {$y / $size}]]
}
# A cell resized to a master no wider than before stands on legal sites
# where it is, and stays there: in a trial on the release-3 top,
# legalization moved three hold cells of the ingress ports that had been
# sized down, by up to 11.7 um, and a port's setup went from -3.6 to
# -23.5 ps.
set radius [um $eco_unlock_radius]
set changed [dict create]
set in_place [dict create]
set db [ord::get_db]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    set old_master [lindex [dict get $before $name] 0]
    if {$old_master eq [[$inst getMaster] getName]} {
      continue
    }
    if {[[$inst getMaster] getWidth] <= [[$db findMaster $old_master] getWidth]} {
      dict set in_place $name 1
      continue
    }
  }
  lassign [$inst getLocation] x y
  dict set changed $name [list $x $y]
  dict lappend buckets [bucket_of $x $y $radius] [list $x $y]
}
# Nets of the clock network in every mode: those on register, latch,
# clock gate, macro and partition clock pins, and upstream of them through
# buffers, inverters and the clock muxes' gates, up to a port or a register
# output. The test clocks' nets between the divider and the muxes are
# signal nets to the database, and only this trace finds them.
proc clock_network_nets {block} {
  set found [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    foreach name {CLK clk} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $found [$net getName]]} continue
    dict set found [$net getName] 1
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} continue
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set inputs {A}
    } elseif {[regexp {^(AND|OR)2} $master] && [string match u_test_clocking/* [$driver getName]]} {
      set inputs {A B}
    } else {
      continue
    }
    foreach name $inputs {
      set iterm [$driver findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  return $found
}

# Cells on the clock network (registers, latches, clock gates, tree
# buffers) stay where they are: a moved register's leaf net is routed again,
# and in the release-3 top's second trial 19,242 neighbours were free to
# move and 537 clock nets beside changed cells lost their wires.
set clock_nets [clock_network_nets $block]
proc on_clock_network {inst} {
  upvar 1 clock_nets clock_nets
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
      return 1
    }
  }
  return 0
}
# Neighbours on paths with less than eco_lock_setup_slack (30 ps unless the
# level sets it) of setup slack stay too: the same trial moved ingress
# port logic and port buffers by 10 to 16 um.
if {![info exists eco_lock_setup_slack]} {
  set eco_lock_setup_slack 30.0
}
proc setup_critical {inst} {
  global eco_lock_setup_slack
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    if {[catch {get_pins "[$inst getName]/[[$iterm getMTerm] getName]"} pin] || [llength $pin] != 1} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $eco_lock_setup_slack} {
      return 1
    }
  }
  return 0
}
set locked {}
set unlocked 0
set clock_locked 0
set critical_locked 0
foreach inst [$block getInsts] {
  if {[dict exists $changed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict exists $in_place [$inst getName]] || [on_clock_network $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
    incr clock_locked
    continue
  }
  lassign [$inst getLocation] x y
  lassign [bucket_of $x $y $radius] column row
  set near 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
      if {![info exists buckets] || ![dict exists $buckets $key]} continue
      foreach point [dict get $buckets $key] {
        if {abs([lindex $point 0] - $x) <= $radius && abs([lindex $point 1] - $y) <= $radius} {
          set near 1
          break
        }
      }
      if {$near} break
    }
    if {$near} break
  }
  if {$near && [setup_critical $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
    incr critical_locked
  } elseif {$near} {
    incr unlocked
  } else {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::info FLW 69 "8_eco: [dict size $changed] new or widened cells, [dict size $in_place] resized in place, $unlocked neighbours free to move; $clock_locked clock network or resized cells and $critical_locked setup-critical neighbours locked"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Displacement of the new and resized cells by legalization
set worst 0
set far 0
dict for {name point} $changed {
  lassign [[$block findInst $name] getLocation] x y
  set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
  set worst [expr {max($worst, $distance)}]
  if {$distance > $radius} {
    incr far
  }
}
utl::info FLW 70 [format "8_eco: legalization moved new cells up to %.1f um, %d beyond %.1f um" \
  [expr {double($worst) / [$block getDbUnitsPerMicron]}] $far $eco_unlock_radius]
check_placement -verbose

# ==========================================================================
# Routing
# ==========================================================================

# Nets of new, resized, moved or removed cells
set reroute [dict create]
set added 0
set modified 0
set changed_boxes [dict create]
set box_bucket [um 10.0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
    incr modified
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set reroute [$net getName] 1
    }
  }
  set box [$inst getBBox]
  set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  for {set bx [expr {[$box xMin] / $box_bucket}]} {$bx <= [$box xMax] / $box_bucket} {incr bx} {
    for {set by [expr {[$box yMin] / $box_bucket}]} {$by <= [$box yMax] / $box_bucket} {incr by} {
      dict lappend changed_boxes [list $bx $by] $entry
    }
  }
}

# A kept clock wire may run where a new or moved cell now stands: in the
# release-3 top a new repair buffer shorted a leaf's M1 wire, and leaves of
# moved registers were left open. The moved and resized cells' own nets
# are routed again with their pins; of the other clock nets, one whose
# wire has a shape on M1 or M2, or a via from them, within 0.1 um of a
# changed cell is routed again. The first form of this test, on the box of
# each net's pins widened by 2 um, sent 1,296 of 2,220 clock nets of the
# release-3 top to the router, where 162 had such a shape.
proc near_changed {net} {
  upvar 1 changed_boxes changed_boxes box_bucket box_bucket
  set margin [um 0.1]
  set itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set pshape [odb::new_dbWirePathShape]
  $itr begin [$net getWire]
  set hit 0
  while {!$hit && [$itr getNextPath $path]} {
    while {[$itr getNextShape $pshape]} {
      set shape [odb::dbWirePathShape_shape_get $pshape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni {M1 M2}} continue
      set x0 [expr {[$shape xMin] - $margin}]
      set y0 [expr {[$shape yMin] - $margin}]
      set x1 [expr {[$shape xMax] + $margin}]
      set y1 [expr {[$shape yMax] + $margin}]
      for {set bx [expr {$x0 / $box_bucket}]} {!$hit && $bx <= $x1 / $box_bucket} {incr bx} {
        for {set by [expr {$y0 / $box_bucket}]} {!$hit && $by <= $y1 / $box_bucket} {incr by} {
          if {![dict exists $changed_boxes [list $bx $by]]} continue
          foreach entry [dict get $changed_boxes [list $bx $by]] {
            lassign $entry cx0 cy0 cx1 cy1
            if {$cx0 <= $x1 && $cx1 >= $x0 && $cy0 <= $y1 && $cy1 >= $y0} {
              set hit 1
              break
            }
          }
        }
      }
      if {$hit} break
    }
  }
  odb::delete_dbWirePathItr $itr
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $pshape
  return $hit
}
set removed 0
dict for {name record} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    foreach net_name [lindex $record 2] {
      dict set reroute $net_name 1
    }
  }
}


# With only those wires removed, detailed routing stopped in its third pass
# on a pin of an untouched register without an access point (DRT-1231), so
# every other signal wire is removed too. The nets of the clock network keep
# their wires unless their pins changed: routed again, the release top's
# leaf nets moved register arrivals by up to 11.7 ps, which left 32 hold
# misses at FF on paths that had passed by 5 ps, and the test clock's net
# to the fabric clock mux, a signal net to the database, moved the fabric
# registers' shift clock in a later trial.
set clock_kept 0
set clock_near 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
  set name [$net getName]
  if {[dict exists $clock_nets $name] && ![dict exists $reroute $name]} {
    if {[near_changed $net]} {
      incr clock_near
      odb::dbWire_destroy [$net getWire]
    } else {
      incr clock_kept
    }
  } else {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 74 "8_eco: $clock_kept of [dict size $clock_nets] clock network nets keep their wires, $clock_near beside changed cells routed again"
utl::info FLW 65 [format "8_eco: %d cells added, %d removed, %d resized or moved, %d nets changed" \
  $added $removed $modified [dict size $reroute]]

# Every net is routed globally again, as in the route stage. The
# incremental global route, which kept every other net's guides in place,
# detoured the changed nets around them: on the release top a register's
# three-pin net of 9.9 fF came back at 91.9 fF, with 67 guides for 23, and
# the repair buffers' nets read up to 4.3 ns of slew.
#
# Pin access comes first, as in the route stage, so that the guides reach
# the partitions' edge pins on the layers that their access points use.
# Without it, the routed top of b126510 ended its first detailed route with
# shorts between the M4 pins' nets and the M6 pins beside them at a
# partition edge.
pin_access
set iterations [expr {[info exists route_congestion_iterations] ? $route_congestion_iterations : 50}]
global_route -congestion_iterations $iterations -allow_congestion \
  -congestion_report_file $build_dir/8_eco_congestion.rpt -verbose
set overflow 0
if {[file exists $build_dir/8_eco_congestion.rpt]} {
  set report [open $build_dir/8_eco_congestion.rpt]
  foreach line [split [read $report] "\n"] {
    if {[regexp {overflow:(\d+)} $line -> count]} {
      incr overflow $count
    }
  }
  close $report
}
set limit [expr {[info exists route_overflow_limit] ? $route_overflow_limit : 0}]
utl::info FLW 71 "8_eco: global routing overflow $overflow (limit $limit)"
if {$overflow > $limit} {
  utl::error FLW 72 "8_eco: global routing overflow $overflow is above $limit"
}

# Slew of the stage's own global route. The repairs above read each
# untouched net's extracted wire from the route stage, but every signal
# net is routed again here and some come back longer: in release-7's top
# the 67 um net from u_egress_fifo/_09699_ (AND3x1) to a BUFx3, 13.4 fF
# and 224 ps at SS when the stage started, came back at 19.8 fF and
# 325 ps against the 320 ps limit, and the round that mended it left a
# routing marker. So slew is repaired again on the new guides, to the
# same margin, as the route stage does after its global route. Only the
# cells that this repair adds or resizes may move in legalization, and a
# kept clock wire beside one of them is routed again on its guides.
proc cell_records {block} {
  set records [dict create]
  foreach inst [$block getInsts] {
    dict set records [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $records
}
# Where the repair's tree builder cannot read a net's new global route
# (RSZ-0074: the route reaches fewer pins than the net has), the repair
# runs again on the parasitics of the first repair: placement estimates for
# the nets that this stage changed and the extracted wires of the others.
# In the top of release-13 (f4687c4), the route of u_test_clocking/_00_, a
# kept clock network net, reached 1 of its 2 pin positions, and the error
# was raised inside repair_design, where the trees are built.
set routed_records [cell_records $block]
if {[catch {
  estimate_parasitics -global_routing
  repair_design -slew_margin $eco_slew_margin -max_utilization [repair_limit]
} message]} {
  if {![string match "*RSZ-0074*" $message]} {
    error $message
  }
  utl::warn FLW 114 "8_eco: parasitics of the stage's global route unread ($message); the slew repair reads placement estimates and extracted wires"
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $build_dir/$start_tag.spef
  }
  repair_design -slew_margin $eco_slew_margin -max_utilization [repair_limit]
}
set late_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_records $name] ||
      [lindex [dict get $routed_records $name] 0] ne [[$inst getMaster] getName]} {
    lappend late_cells $inst
  }
}
utl::info FLW 81 "8_eco: [llength $late_cells] cells added or resized for slew on the stage's global route"
if {[llength $late_cells] > 0} {
  set late_names [dict create]
  foreach inst $late_cells {
    dict set late_names [$inst getName] 1
  }
  set late_locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $late_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend late_locked $inst
    }
  }
  set late_start [dict create]
  foreach inst $late_cells {
    dict set late_start [$inst getName] [$inst getLocation]
  }
  file delete -force $build_dir/8_eco_congestion.rpt
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $build_dir/8_eco_congestion.rpt
  foreach inst $late_locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set worst 0
  set changed_boxes [dict create]
  foreach inst $late_cells {
    lassign [dict get $late_start [$inst getName]] x0 y0
    lassign [$inst getLocation] x y
    set worst [expr {max($worst, abs($x - $x0) + abs($y - $y0))}]
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set bx [expr {[$box xMin] / $box_bucket}]} {$bx <= [$box xMax] / $box_bucket} {incr bx} {
      for {set by [expr {[$box yMin] / $box_bucket}]} {$by <= [$box yMax] / $box_bucket} {incr by} {
        dict lappend changed_boxes [list $bx $by] $entry
      }
    }
  }
  set late_clock 0
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || ![dict exists $clock_nets [$net getName]]} continue
    if {[near_changed $net]} {
      odb::dbWire_destroy [$net getWire]
      incr late_clock
    }
  }
  utl::info FLW 82 [format "8_eco: legalization moved them up to %.1f um; %d clock network nets beside them routed again" \
    [expr {double($worst) / [$block getDbUnitsPerMicron]}] $late_clock]
  set overflow 0
  if {[file exists $build_dir/8_eco_congestion.rpt]} {
    set report [open $build_dir/8_eco_congestion.rpt]
    foreach line [split [read $report] "\n"] {
      if {[regexp {overflow:(\d+)} $line -> count]} {
        incr overflow $count
      }
    }
    close $report
  }
  utl::info FLW 83 "8_eco: global routing overflow $overflow after the slew repair (limit $limit)"
  if {$overflow > $limit} {
    utl::error FLW 72 "8_eco: global routing overflow $overflow is above $limit"
  }
}

detailed_route \
  -output_drc $build_dir/8_eco_drc.rpt \
  -output_maze $build_dir/8_eco_maze.log \
  -droute_end_iter $droute_iterations \
  -drc_report_iter_step 10 \
  -verbose 1
set markers [drt::detailed_route_num_drvs]
utl::info FLW 66 "8_eco: $markers routing markers"

# Markers that the router's iterations leave get up to two more passes:
# the wires of every net that a marker names are removed and detailed
# routing runs again on the guides. A trial of this stage on the release-2
# top ended its 40 iterations at 4 shorts on one partition pin's net. A
# marker at a block's pin edge also frees the nets of the block pins within
# marker_reach of it, because a net routed again alone found the same
# access beside its neighbour's pin (release-6 trial without mirroring, and
# round 2 on the routed top of b126510).
set marker_reach 1.5
proc marker_nets {report} {
  set names {}
  set boxes {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach {source kind name} [regexp -all -inline {(net|inst):(\S+)} $sources] {
        if {$kind eq "net"} {
          lappend names $name
        }
      }
    }
    if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  close $file
  return [list [lsort -unique $names] $boxes]
}

# Nets on the pins of the hard blocks within reach of any marker box
proc block_pin_nets {boxes reach} {
  set block [ord::get_db_block]
  set margin [um $reach]
  set near {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      set rect [$iterm getBBox]
      foreach box $boxes {
        lassign [lmap value $box {um $value}] x0 y0 x1 y1
        if {[$rect xMin] <= $x1 + $margin && [$rect xMax] >= $x0 - $margin &&
            [$rect yMin] <= $y1 + $margin && [$rect yMax] >= $y0 - $margin} {
          dict set near [$net getName] 1
        }
      }
    }
  }
  return [dict keys $near]
}
for {set pass 1} {$markers > 0 && $pass <= 2} {incr pass} {
  if {[catch {marker_nets $build_dir/8_eco_drc.rpt} found]} {
    utl::warn FLW 76 "8_eco: marker report unread: $found"
    break
  }
  lassign $found names boxes
  set pin_nets [block_pin_nets $boxes $marker_reach]
  set names [lsort -unique [concat $names $pin_nets]]
  set removed_wires 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed_wires
    }
  }
  utl::info FLW 75 "8_eco: marker pass $pass after $markers markers, wires of $removed_wires of [llength $names] nets removed, [llength $pin_nets] of them on block pins within $marker_reach um"
  if {$removed_wires == 0} break
  if {[catch {
    detailed_route \
      -output_drc $build_dir/8_eco_drc.rpt \
      -output_maze $build_dir/8_eco_maze.log \
      -droute_end_iter $droute_iterations \
      -drc_report_iter_step 10 \
      -verbose 1
  } message]} {
    utl::warn FLW 76 "8_eco: detailed routing marker pass $pass stopped: $message"
    break
  }
  set markers [drt::detailed_route_num_drvs]
  utl::info FLW 66 "8_eco: $markers routing markers"
}
write_db $round_db

# ==========================================================================
# Extracted timing of the result
# ==========================================================================
time_modes $round_db $end_tag
set misses [read_misses $end_tag]
# A further round runs while setup or hold misses are left, or while
# fewer slew misses are left than the round started with. Every round
# routes all signal nets again, which moves slack on untouched paths by
# several picoseconds. In release-4, round 1 mended the start's slew miss
# and left one, 1.9 ps over, on the shift clock's net to the fabric clock
# mux, a clock network net that the repairs do not buffer; round 2, run
# for it alone, left 3 setup misses (worst -12.5 ps) where round 1 had
# none.
set timing_left [expr {[llength [dict get $misses setup]] + [llength [dict get $misses hold]]}]
set slew_left   [dict get $misses slew]
set left [expr {$timing_left > 0 || ($slew_left > 0 && $slew_left < $slew_misses)}]
utl::info FLW 67 [format "%s: %d setup, %d hold and %d slew misses left" $end_tag \
  [llength [dict get $misses setup]] [llength [dict get $misses hold]] [dict get $misses slew]]
if {$markers > 0} {
  utl::warn FLW 68 "$end_tag: detailed routing left $markers markers"
}

if {$left && $markers == 0 && $round < $rounds} {
  utl::info FLW 78 "8_eco: round [expr {$round + 1}] of $rounds on $end_tag"
  exec -ignorestderr env ECO_ROUND=[expr {$round + 1}] \
    [info nameofexecutable] -no_init -no_splash -exit -threads $threads \
    [info script] >@ stdout 2>@ stderr
  exit
}

# The last round's results become the stage's own. A later round that
# left routing markers, a worse worst miss or more slew misses than the
# round before gives way to that round.
proc worst_miss {misses} {
  set worst 0.0
  foreach check {setup hold} {
    foreach miss [dict get $misses $check] {
      set worst [expr {min($worst, [lindex $miss 3])}]
    }
  }
  return $worst
}
set start_misses [read_misses $start_tag]
set worse [expr {[worst_miss $misses] < [worst_miss $start_misses] || \
  [dict get $misses slew] > [dict get $start_misses slew]}]
set taken_tag $end_tag
set taken_db  $round_db
if {$round > 1 && ($markers > 0 || $worse)} {
  utl::warn FLW 80 [format "%s: %d markers, worst miss %.1f ps against %.1f ps, %d slew misses against %d, %s taken instead" \
    $end_tag $markers [worst_miss $misses] [worst_miss $start_misses] [dict get $misses slew] \
    [dict get $start_misses slew] $start_tag]
  set taken_tag $start_tag
  set taken_db  $route_db
  set markers   0
}
file copy -force $taken_db $eco_db
set now [clock seconds]
file mtime $eco_db $now
foreach mode $eco_modes {
  foreach corner $corners {
    foreach suffix {tsv rpt} {
      set copy $build_dir/8_eco_${mode}_$corner.$suffix
      file copy -force $build_dir/${taken_tag}_${mode}_$corner.$suffix $copy
      file mtime $copy $now
    }
  }
}
file copy -force $build_dir/$taken_tag.spef $build_dir/8_eco.spef
set marker_file [open $build_dir/8_eco_markers.txt w]
puts $marker_file $markers
close $marker_file
utl::info FLW 79 "8_eco: $taken_tag taken, round $round of $rounds"
