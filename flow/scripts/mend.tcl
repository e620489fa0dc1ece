# ==========================================================================
# mend.tcl
# Delay cells for the hold misses that the ECO stage leaves
# ==========================================================================

# Every ECO round routes all signal nets again, which moves slack on
# untouched paths by a few picoseconds, so a round can leave a hold miss on
# an endpoint that passed when it started. This stage mends such misses on
# the ECO's database without routing it again: each endpoint gets delay
# cells at its pin, every other cell stays where it is, and only the nets
# whose pins changed are routed. It reads the ECO's tables of the taken
# round (8_eco_MODE_CORNER.tsv) and writes 8_mend.odb with tables,
# parasitics and a marker count of its own. A database with no hold miss,
# or with a setup or slew miss, which delay cells cannot mend, is passed on
# unchanged, as is a result that routes with markers or leaves a worse
# miss than it started with.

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
utl::info FLW 103 [format "$eco_tag: %d setup, %d hold and %d slew misses" \
  [llength [dict get $misses setup]] [llength $hold_misses] [dict get $misses slew]]
if {[llength $hold_misses] == 0 || [llength [dict get $misses setup]] > 0 ||
    [dict get $misses slew] > 0 || $eco_markers > 0} {
  utl::info FLW 104 "8_mend: nothing that delay cells mend, 8_eco.odb passed on"
  take $eco_db $eco_tag $eco_markers
  exit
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
if {[llength $added] == 0} {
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
detailed_route \
  -output_drc $build_dir/8_mend_drc.rpt \
  -output_maze $build_dir/8_mend_maze.log \
  -droute_end_iter $droute_iterations \
  -drc_report_iter_step 10 \
  -verbose 1
set markers [drt::detailed_route_num_drvs]
utl::info FLW 108 "8_mend: [llength $added] delay cells on [dict size $worst_hold] endpoints, [dict size $changed_nets] nets routed again, $markers routing markers"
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
