# ==========================================================================
# mend.tcl
# Delay cells for the hold misses, and guarded reroutes for the routing
# markers at hard block edges, that the ECO stage leaves
# ==========================================================================

# Every ECO round routes all signal nets again, which moves slack on
# untouched paths by a few picoseconds, so a round can leave a hold miss on
# an endpoint that passed when it started, or a routing marker where a wire
# ends inside a hard block's obstruction beside its pins. This stage mends
# such misses on the ECO's database without routing it again: each hold
# endpoint gets delay cells at its pin, every other cell stays where it is,
# and only the nets whose pins changed are routed. Each marker between a
# net and a hard block gets a guard: a routing obstruction on the marker's
# track, along the layer's direction, that keeps the router's wire ends
# from that spot; the nets with a guide on that layer across the guard are
# routed again, and the guard is removed before the database is written.
# It reads the ECO's tables of the taken round (8_eco_MODE_CORNER.tsv) and
# its marker report (8_eco_drc.rpt), and writes 8_mend.odb with tables,
# parasitics and a marker count of its own. A database with neither a hold
# miss nor a marker, or with a setup or slew miss, which this stage cannot
# mend, is passed on unchanged, as is a result that routes with markers or
# leaves a worse miss than it started with.

source [file dirname [info script]]/corners.tcl

set eco_db  $build_dir/8_eco.odb
set mend_db $build_dir/8_mend.odb
set work_db $build_dir/8_mend_work.odb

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

# Misses by check: {mode corner pin slack} for setup and hold, and the
# most slew misses of any mode and corner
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
        } elseif {$check in {setup hold}} {
          dict lappend misses $check [list $mode $corner $pin $value]
        } else {
          utl::error FLW 101 "${tag}_${mode}_$corner.tsv: unread line '$line'"
        }
      }
      close $file
    }
  }
  return $misses
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc worst_miss {misses} {
  set worst 0.0
  foreach check {setup hold} {
    foreach miss [dict get $misses $check] {
      set worst [expr {min($worst, [lindex $miss 3])}]
    }
  }
  return $worst
}

# The stage's result: a database, its tables, parasitics and markers
proc take {source_db source_tag markers} {
  global build_dir mend_db eco_modes corners
  file copy -force $source_db $mend_db
  set now [clock seconds]
  file mtime $mend_db $now
  foreach mode $eco_modes {
    foreach corner $corners {
      foreach suffix {tsv rpt} {
        set copy $build_dir/8_mend_${mode}_$corner.$suffix
        file copy -force $build_dir/${source_tag}_${mode}_$corner.$suffix $copy
        file mtime $copy $now
      }
    }
  }
  file copy -force $build_dir/$source_tag.spef $build_dir/8_mend.spef
  set marker_file [open $build_dir/8_mend_markers.txt w]
  puts $marker_file $markers
  close $marker_file
}

# A database that the ECO passed on unchanged had no miss, and only its
# start tables are the ECO's own.
set eco_tag 8_eco_start
set eco_markers 0
if {[file exists $build_dir/8_eco_markers.txt] &&
    [file mtime $build_dir/8_eco_markers.txt] >= [file mtime $eco_db]} {
  set eco_tag 8_eco
  set marker_file [open $build_dir/8_eco_markers.txt]
  set eco_markers [string trim [read $marker_file]]
  close $marker_file
  if {![string is integer -strict $eco_markers]} {
    utl::error FLW 102 "8_eco_markers.txt: unread count '$eco_markers'"
  }
}

set misses [read_misses $eco_tag]
set hold_misses [dict get $misses hold]
utl::info FLW 103 [format "$eco_tag: %d setup, %d hold and %d slew misses, %d routing markers" \
  [llength [dict get $misses setup]] [llength $hold_misses] [dict get $misses slew] $eco_markers]
if {([llength $hold_misses] == 0 && $eco_markers == 0) ||
    [llength [dict get $misses setup]] > 0 || [dict get $misses slew] > 0} {
  utl::info FLW 104 "8_mend: nothing that this stage mends, 8_eco.odb passed on"
  take $eco_db $eco_tag $eco_markers
  exit
}

# Markers of the taken round: the ECO's report is of its last round, so it
# is read only where it holds as many markers as the taken round left.
# Each marker is {type layer {x0 y0 x1 y1} nets insts}.
proc read_markers {report} {
  set markers {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
      lappend markers [list [string trim $type] {} {} {} {}]
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set nets {}
      set insts {}
      foreach {source kind name} [regexp -all -inline {(net|inst):(\S+)} $sources] {
        if {$kind eq "net"} {
          lappend nets $name
        } else {
          lappend insts $name
        }
      }
      set marker [lindex $markers end]
      lset marker 3 $nets
      lset marker 4 $insts
      lset markers end $marker
    } elseif {[regexp {^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)\s*on Layer\s+(\S+)} \
                 $line -> x0 y0 x1 y1 layer]} {
      set marker [lindex $markers end]
      lset marker 1 $layer
      lset marker 2 [list $x0 $y0 $x1 $y1]
      lset markers end $marker
    } elseif {[string trim $line] ne ""} {
      error "unread line '$line'"
    }
  }
  close $file
  foreach marker $markers {
    if {[lindex $marker 1] eq ""} {
      error "marker '[lindex $marker 0]' without a box"
    }
  }
  return $markers
}
set eco_marker_list {}
if {$eco_markers > 0} {
  if {[catch {read_markers $build_dir/8_eco_drc.rpt} eco_marker_list]} {
    utl::warn FLW 115 "8_eco_drc.rpt unread ($eco_marker_list), 8_eco.odb passed on"
    take $eco_db $eco_tag $eco_markers
    exit
  }
  if {[llength $eco_marker_list] != $eco_markers} {
    utl::warn FLW 115 "8_eco_drc.rpt holds [llength $eco_marker_list] markers, the taken round left $eco_markers, 8_eco.odb passed on"
    take $eco_db $eco_tag $eco_markers
    exit
  }
}

# ==========================================================================
# Database and extracted timing
# ==========================================================================
read_db $eco_db
restrict_cells
set_routing_layers -signal $min_route_layer-$max_route_layer \
  -clock $min_clock_layer-$max_route_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
load_parasitic_models
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build_dir/$eco_tag.spef
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set ::clock_tree_built 1
load_constraints
set block [ord::get_db_block]

# ==========================================================================
# Delay cells
# ==========================================================================
# Each endpoint takes enough delay cells to reach the ECO's hold margin
# from its worst miss in any mode and corner, if its func setup slack at
# SS keeps the ECO's setup margin over the cells' delay there (about 2.5
# times their FF delay).
set worst_hold [dict create]
foreach miss $hold_misses {
  lassign $miss mode corner pin slack
  if {![dict exists $worst_hold $pin] || $slack < [dict get $worst_hold $pin]} {
    dict set worst_hold $pin $slack
  }
}

# Pin access comes first, as in the route and ECO stages: without it the
# detailed route of release-14's top in this stage stopped on DRT-1231, a
# register's scan enable pin without an access point.
pin_access
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
set added {}
set changed_nets [dict create]
unset_dont_use $eco_delay_cell
dict for {pin slack} $worst_hold {
  set cells [expr {int(ceil(($eco_hold_margin - $slack) / $eco_delay_cell_ps))}]
  set setup [get_property [get_pins $pin] slack_max]
  set needed [expr {$cells * 2.5 * $eco_delay_cell_ps + $eco_setup_margin}]
  if {$setup < $needed} {
    utl::warn FLW 105 [format "8_mend: %s, hold %.1f ps, has %.1f ps of setup, %.1f ps needed, left" \
      $pin $slack $setup $needed]
    continue
  }
  for {set index 0} {$index < $cells} {incr index} {
    set name mend_delay_[llength $added]
    insert_buffer -buffer_cell $eco_delay_cell -load_pins [get_pins $pin] \
      -buffer_name $name -net_name ${name}_net
    lappend added $name
  }
  utl::info FLW 106 [format "8_mend: %s, hold %.1f ps, setup %.1f ps: %d %s" \
    $pin $slack $setup $cells $eco_delay_cell]
}
set_dont_use $eco_delay_cell
if {[llength $added] == 0 && $eco_markers == 0} {
  utl::info FLW 104 "8_mend: no miss mended, 8_eco.odb passed on"
  take $eco_db $eco_tag $eco_markers
  exit
}

# Only the new cells move in legalization. The repair appends a number to
# the names that it is given.
set added {}
set changed_nets [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set changed_nets [$net getName] 1
      }
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
    utl::error FLW 107 "8_mend: $name moved in legalization"
  }
}

# The wires of the nets whose pins changed are routed again, on guides of
# their own.
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build_dir/8_mend_congestion.rpt

# ==========================================================================
# Guards at block markers
# ==========================================================================
# A marker between a net and a hard block is a wire end of the net inside
# the block's obstruction beside its edge pins; the ECO's marker passes
# route the same nets on the same guides again and leave it where it was
# (release-14's top: a short of partition_out_data[1270] on M6 at
# u_partition2's east edge, after both passes). The guard extends the
# marker's box by mend_guard along the layer's direction, on the marker's
# track only, so wires on the tracks beside it keep their spacing. Every
# net with a guide on that layer across the guard, and every net that the
# marker names, is routed again on its guides. Other markers are left to
# the router's own repair.
set mend_guard 0.4
set guards {}
set guarded_nets [dict create]
set tech [[ord::get_db] getTech]
foreach marker $eco_marker_list {
  lassign $marker type layer_name box nets insts
  set blocks {}
  foreach name $insts {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      lappend blocks $name
    }
  }
  set layer [$tech findLayer $layer_name]
  if {[llength $blocks] == 0 || [llength $nets] == 0 || $layer eq "NULL" ||
      [$layer getType] ne "ROUTING"} {
    utl::info FLW 116 "8_mend: marker $type on $layer_name ([join [concat $nets $insts]]) has no guard"
    continue
  }
  lassign [lmap value $box {um $value}] x0 y0 x1 y1
  set grow [um $mend_guard]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set x0 [expr {$x0 - $grow}]
    set x1 [expr {$x1 + $grow}]
  } else {
    set y0 [expr {$y0 - $grow}]
    set y1 [expr {$y1 + $grow}]
  }
  lappend guards [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
  foreach name $nets {
    dict set guarded_nets $name 1
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    foreach guide [$net getGuides] {
      if {[$guide getLayer] ne $layer} continue
      set rect [$guide getBox]
      if {[$rect xMin] <= $x1 && [$rect xMax] >= $x0 &&
          [$rect yMin] <= $y1 && [$rect yMax] >= $y0} {
        dict set guarded_nets [$net getName] 1
        break
      }
    }
  }
  utl::info FLW 117 [format "8_mend: guard on %s at (%.3f %.3f) - (%.3f %.3f) for %s beside %s" \
    $layer_name [expr {double($x0) / [um 1.0]}] [expr {double($y0) / [um 1.0]}] \
    [expr {double($x1) / [um 1.0]}] [expr {double($y1) / [um 1.0]}] [join $nets] [join $blocks]]
}
foreach name [dict keys $guarded_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 118 "8_mend: marker net $name not found"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set changed_nets $name 1
}

detailed_route \
  -output_drc $build_dir/8_mend_drc.rpt \
  -output_maze $build_dir/8_mend_maze.log \
  -droute_end_iter $droute_iterations \
  -drc_report_iter_step 10 \
  -verbose 1
set markers [drt::detailed_route_num_drvs]
foreach guard $guards {
  odb::dbObstruction_destroy $guard
}
utl::info FLW 108 "8_mend: [llength $added] delay cells on [dict size $worst_hold] endpoints, [llength $guards] guards, [dict size $changed_nets] nets routed again, $markers routing markers"
write_db $work_db

# ==========================================================================
# Extracted timing of the result
# ==========================================================================
time_modes $work_db 8_mend_work
set after [read_misses 8_mend_work]
utl::info FLW 109 [format "8_mend: %d setup, %d hold and %d slew misses left, worst %.1f ps against %.1f ps" \
  [llength [dict get $after setup]] [llength [dict get $after hold]] [dict get $after slew] \
  [worst_miss $after] [worst_miss $misses]]
if {$markers > 0 || [worst_miss $after] < [worst_miss $misses] || [dict get $after slew] > 0} {
  utl::warn FLW 110 "8_mend: result not better, 8_eco.odb passed on"
  take $eco_db $eco_tag $eco_markers
} else {
  take $work_db 8_mend_work $markers
  utl::info FLW 111 "8_mend: 8_mend_work taken"
}
