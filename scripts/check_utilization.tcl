# ==========================================================================
# check_utilization.tcl
# Outline and standard-cell utilization of a final database
# ==========================================================================

set level    $::env(LEVEL)
set database $::env(DATABASE)

proc fail {message} {
  puts "FAIL check_utilization $::level: $message"
  exit 1
}

proc check {} {
  global level database

  if {![file readable $database]} {
    fail "cannot read $database"
  }
  read_db $database
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $level} {
    fail "$database holds no block $level"
  }
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set square [expr {$dbu * $dbu}]

  # ========================================================================
  # Outline
  # ========================================================================
  set die  [$block getDieArea]
  set core [$block getCoreArea]
  set die_width  [expr {[$die dx] / $dbu}]
  set die_height [expr {[$die dy] / $dbu}]
  set die_area   [expr {[$die area] / $square}]
  set core_area  [expr {[$core area] / $square}]
  if {$core_area <= 0} {
    fail "no core area"
  }

  # ========================================================================
  # Instances by kind
  # ========================================================================
  set area [dict create cells 0.0 taps 0.0 fill 0.0 blocks 0.0]
  set count [dict create cells 0 taps 0 fill 0 blocks 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      set kind blocks
      set overlap [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set inside [odb::andSet $overlap [odb::newSetFromRect [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
      set size 0.0
      foreach rect [odb::getRectangles $inside] {
        set size [expr {$size + double([$rect dx]) * [$rect dy]}]
      }
    } else {
      if {$type eq "CORE_WELLTAP"} {
        set kind taps
      } elseif {$type eq "CORE_SPACER" || [string match FILLER* [$master getName]] \
                  || [string match DECAP* [$master getName]]} {
        set kind fill
      } elseif {[string match CORE* $type]} {
        set kind cells
      } else {
        fail "instance [$inst getName] of [$master getName] has type $type"
      }
      set size [expr {double([$master getWidth]) * [$master getHeight]}]
    }
    dict set area $kind [expr {[dict get $area $kind] + $size / $square}]
    dict incr count $kind
  }
  if {[dict get $count cells] == 0} {
    fail "no standard cells in $database"
  }

  # ========================================================================
  # Figures
  # ========================================================================
  set cells  [dict get $area cells]
  set taps   [dict get $area taps]
  set blocks [dict get $area blocks]
  set free   [expr {$core_area - $blocks}]

  puts [format "%-34s %12s" "Item" "Value"]
  puts [format "%-34s %12.3f" "Die width (um)" $die_width]
  puts [format "%-34s %12.3f" "Die height (um)" $die_height]
  puts [format "%-34s %12.1f" "Die area (um2)" $die_area]
  puts [format "%-34s %12.1f" "Core area (um2)" $core_area]
  puts [format "%-34s %12.1f" "Macro and block area (um2)" $blocks]
  puts [format "%-34s %12.1f" "Free area (um2)" $free]
  puts [format "%-34s %12s" "Standard cells" [dict get $count cells]]
  puts [format "%-34s %12.1f" "Standard-cell area (um2)" $cells]
  puts [format "%-34s %12.1f" "Tap cell area (um2)" $taps]
  puts [format "%-34s %12s" "Fill and decap cells" [dict get $count fill]]
  puts [format "%-34s %12.1f%%" "Cells and taps over the free area" [expr {100 * ($cells + $taps) / $free}]]

  # The floorplan counts macros and blocks with the cells over the core,
  # as the partition's starting 54% does.
  puts [format "%-34s %12.1f%%" "Core utilization with the macros" \
    [expr {100 * ($cells + $taps + $blocks) / $core_area}]]
  puts "PASS check_utilization $level: figures only, no limit binds the final layout"
}

if {[catch check message]} {
  fail $message
}
exit 0
