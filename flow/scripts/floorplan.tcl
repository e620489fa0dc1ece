# ==========================================================================
# floorplan.tcl
# Outline, pins, macros and taps of a level
# ==========================================================================

source [file dirname [info script]]/load.tcl
read_physical_views

read_verilog $build_dir/1_synth.v
link_design $design_name

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# ==========================================================================
# Outline and tracks
# ==========================================================================
if {$level eq "rob_partition"} {
  set die_width  $die_side
  set die_height $die_side
}
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$die_width - $core_margin}]
set core_ury [expr {$die_height - $core_margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] \
  -site      $site_name

source $platform_dir/openRoad/make_tracks.tcl

# M6 tracks move to the M4 offset. With equal offsets on both layers, a
# copy of the partition mirrored about x keeps its M4 and M6 pins on track.
odb::dbTrackGrid_destroy [$block findTrackGrid [$tech findLayer M6]]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.064

# ==========================================================================
# Pins
# ==========================================================================

# Spans of the power straps across a pin edge, so that no pin faces a strap
proc strap_spans {layer low high} {
  global core_llx core_lly
  upvar #0 [string tolower $layer]_pitch pitch
  if {![info exists pitch]} {
    return {}
  }
  upvar #0 [string tolower $layer]_width   width
  upvar #0 [string tolower $layer]_spacing spacing
  upvar #0 [string tolower $layer]_offset  offset
  set direction [[[ord::get_db] getTech] findLayer $layer]
  set origin [expr {[$direction getDirection] eq "HORIZONTAL" ? $core_lly : $core_llx}]
  # The offset is to the centre of the first strap of a pair.
  set margin 0.1
  set spans {}
  for {set centre [expr {$origin + $offset}]} {$centre < $high + $pitch} {set centre [expr {$centre + $pitch}]} {
    set start [expr {$centre - $width / 2 - $margin}]
    set end   [expr {$centre + 1.5 * $width + $spacing + $margin}]
    if {$end > $low && $start < $high} {
      lappend spans [list $start $end]
    }
  }
  return $spans
}

# Free tracks of the layers along an edge, merged in coordinate order
proc edge_slots {edge layers low high} {
  global block tech dbu
  set slots {}
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    if {$edge in {east west}} {
      set tracks [$grid getGridY]
    } else {
      set tracks [$grid getGridX]
    }
    set spans [strap_spans $layer_name $low $high]
    foreach track $tracks {
      set position [expr {double($track) / $dbu}]
      if {$position < $low || $position > $high} continue
      set blocked 0
      foreach span $spans {
        if {$position >= [lindex $span 0] && $position <= [lindex $span 1]} {
          set blocked 1
          break
        }
      }
      if {!$blocked} {
        lappend slots [list $position $layer_name]
      }
    }
  }
  return [lsort -real -index 0 $slots]
}

proc put_pin {name edge slot} {
  global die_width die_height pin_length tech
  lassign $slot position layer_name
  set width [expr {[[$tech findLayer $layer_name] getWidth] / double([$tech getDbUnitsPerMicron])}]
  set depth [expr {$pin_length / 2}]
  switch $edge {
    east  { set location [list [expr {$die_width - $depth}] $position] }
    west  { set location [list $depth $position] }
    north { set location [list $position [expr {$die_height - $depth}]] }
    south { set location [list $position $depth] }
  }
  if {$edge in {east west}} {
    set size [list $pin_length $width]
  } else {
    set size [list $width $pin_length]
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
    -placed_status
}

# Spreads the pins evenly over the free slots, in order. A pin named as
# the centre pin takes the slot nearest the middle of the edge.
proc place_edge_pins {edge layers low high names {centre ""}} {
  set slots [edge_slots $edge $layers $low $high]
  if {$centre ne ""} {
    set middle [expr {($low + $high) / 2.0}]
    set best 0
    for {set i 0} {$i < [llength $slots]} {incr i} {
      if {abs([lindex $slots $i 0] - $middle) < abs([lindex $slots $best 0] - $middle)} {
        set best $i
      }
    }
    put_pin $centre $edge [lindex $slots $best]
    set slots [lreplace $slots [expr {$best - 2}] [expr {$best + 2}]]
    set names [lsearch -all -inline -not -exact $names $centre]
  }
  set count [llength $names]
  set free  [llength $slots]
  if {$count > $free} {
    utl::error FLW 1 "$count pins for $free free tracks on the $edge edge"
  }
  for {set i 0} {$i < $count} {incr i} {
    set slot [lindex $slots [expr {int(($i + 0.5) * $free / $count)}]]
    put_pin [lindex $names $i] $edge $slot
  }
}

# Port names matching a pattern, bits in index order
proc ports_matching {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc interleave {lists} {
  set result {}
  set longest 0
  foreach list $lists {
    set longest [expr {max($longest, [llength $list])}]
  }
  for {set i 0} {$i < $longest} {incr i} {
    foreach list $lists {
      if {$i < [llength $list]} {
        lappend result [lindex $list $i]
      }
    }
  }
  return $result
}

if {$level eq "rob_partition"} {
  set names {}
  foreach group $pin_order {
    set lists {}
    foreach pattern $group {
      lappend lists [ports_matching $pattern]
    }
    lappend names {*}[interleave $lists]
  }
  set missing [llength [get_ports *]]
  incr missing -[llength [lsort -unique $names]]
  if {$missing != 0} {
    utl::error FLW 2 "$missing ports are in no pin group"
  }
  place_edge_pins $pin_edge $pin_layers $core_lly $core_ury $names $clock_port
} else {
  set spans [dict create \
    west  [list [expr {[lindex [dict get $partition_place 2] 1] + $partition_side + 0.5}] \
                [expr {[lindex [dict get $partition_place 0] 1] - 0.5}]] \
    north [list [expr {$core_llx + $partition_side + 0.5}] \
                [expr {$core_llx + $partition_side + $spine_width - 0.5}]]]
  dict set spans east  [dict get $spans west]
  dict set spans south [dict get $spans north]
  set placed {}
  foreach {edge patterns} $pin_groups {
    set names {}
    foreach pattern $patterns {
      foreach name [ports_matching $pattern] {
        if {$name ni $placed && $name ni $names} {
          lappend names $name
        }
      }
    }
    lappend placed {*}$names
    set layers [expr {$edge in {east west} ? $horizontal_pin_layers : $vertical_pin_layers}]
    set centre [expr {$edge eq $clock_edge ? $clock_port : ""}]
    place_edge_pins $edge $layers {*}[dict get $spans $edge] $names $centre
  }
  set missing [expr {[llength [get_ports *]] - [llength $placed]}]
  if {$missing != 0} {
    utl::error FLW 2 "$missing ports are in no pin group"
  }
}

# ==========================================================================
# Macros
# ==========================================================================
proc fix_macro {inst x y orient halo} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set margin [um $halo]
  odb::dbBox_create $inst $margin $margin $margin $margin
}

proc insts_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

if {$level eq "rob_partition"} {
  # Banks flush with the west, south and north core edges. The y of each
  # row is a multiple of the M4 pitch, which puts the bank pins on track.
  set master [[ord::get_db] findMaster $bank_master]
  set bank_width  [expr {[$master getWidth] / double($dbu)}]
  set bank_height [expr {[$master getHeight] / double($dbu)}]
  set banks [insts_of $bank_master]
  if {[llength $banks] != 2 * $bank_columns} {
    utl::error FLW 3 "expected [expr {2 * $bank_columns}] banks, found [llength $banks]"
  }
  set row_y [list \
    [expr {ceil($core_lly / 0.048 - 1e-6) * 0.048}] \
    [expr {floor(($core_ury - $bank_height) / 0.048 + 1e-6) * 0.048}]]
  set index 0
  foreach bank $banks {
    set column [expr {$index % $bank_columns}]
    set x [expr {$core_llx + $column * ($bank_width + $bank_channel)}]
    set y [lindex $row_y [expr {$index / $bank_columns}]]
    fix_macro $bank $x $y $bank_orient $macro_halo
    incr index
  }
} else {
  foreach inst [insts_of $partition_master] {
    if {![regexp {(\d+)$} [$inst getName] -> index]} {
      utl::error FLW 4 "partition [$inst getName] has no index"
    }
    lassign [dict get $partition_place $index] x y orient
    fix_macro $inst $x $y $orient $partition_halo
  }

  # The partition's abstract leaves slivers along two edges without an
  # obstruction, which global routing takes as free space beside the arms.
  # Each layer that the partition routes is blocked over its whole area
  # but for a strip of 0.5 um along the pin edge.
  set pin_strip [um 0.5]
  foreach inst [insts_of $partition_master] {
    set box [$inst getBBox]
    set low_x  [$box xMin]
    set high_x [$box xMax]
    if {[$inst getOrient] in {R0 MX}} {
      set high_x [expr {$high_x - $pin_strip}]
    } else {
      set low_x [expr {$low_x + $pin_strip}]
    }
    foreach layer_name {M1 M2 M3 M4 M5 M6} {
      odb::dbObstruction_create $block [$tech findLayer $layer_name] $low_x [$box yMin] $high_x [$box yMax]
    }
  }

  # Every signal pin of every copy must meet a track of its layer.
  set tracks [dict create]
  foreach layer_name {M4 M6} {
    set layer [$tech findLayer $layer_name]
    dict set tracks $layer_name [lsort -integer -unique [[$block findTrackGrid $layer] getGridY]]
  }
  foreach inst [insts_of $partition_master] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set layer_name [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
      set box [$iterm getBBox]
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[lsearch -sorted -integer [dict get $tracks $layer_name] $centre] < 0} {
        utl::error FLW 6 "[$inst getName]/[[$iterm getMTerm] getName] is off the $layer_name tracks"
      }
    }
  }

  foreach {master_name place} $table_place {
    lassign $place x y orient
    set insts [insts_of $master_name]
    if {[llength $insts] != 1} {
      utl::error FLW 5 "expected one $master_name, found [llength $insts]"
    }
    fix_macro [lindex $insts 0] $x $y $orient $macro_halo
  }
}

# ==========================================================================
# Rows and taps
# ==========================================================================
cut_rows -endcap_master $tap_master -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width $row_min_width
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# ==========================================================================
# Scan flops
# ==========================================================================
source $script_dir/scan_swap.tcl

# Constraints are read after the swap, to show that they still match.
load_constraints
report_design_area
write_db  $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
