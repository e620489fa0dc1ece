# ==========================================================================
# mirror.tcl
# Mirroring of placed cells about their vertical axis, in a fixed order
# ==========================================================================

# The kit's optimize_mirroring does not choose as a function of the
# database alone: from one database it mirrors a different set of cells in
# sessions whose build folders differ in path length (Repeatable Partition
# Layout, sections 2 and 7), and the routed top, its slack and its slew
# follow that choice. The placement and route stages therefore mirror with
# mirror_cells, whose order and choices depend on the database only.
#
# Each placed standard cell that has no pin on a clock net is visited
# once, those with the most nets first and the rest in the database's
# order. Cells on clock nets (registers, clock gates, tree buffers) keep
# the orientation that the clock tree was built and balanced on: with
# them mirrored too, the partition's route stage left 12 register clock
# pins 64.5 ps of slew at TT against the 60 ps limit (release-13). A cell
# is mirrored about its vertical axis (R0 and MY, MX and R180, so that it
# stays on the orientation of its row and on its own sites) and keeps the
# mirror if that shortens the summed x extent of its signal nets' pins,
# the only part of their half-perimeter that a mirror changes. Nets of more than max_pins pins are
# left out of the sum, since one pin moves them by a negligible share. The
# sums are in database units, so a choice never rests on rounding.

proc mirror_net_span {net} {
  set low ""
  set high ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    if {$low eq "" || $x < $low} { set low $x }
    if {$high eq "" || $x > $high} { set high $x }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} continue
    if {$low eq "" || $x < $low} { set low $x }
    if {$high eq "" || $x > $high} { set high $x }
  }
  if {$low eq ""} {
    return 0
  }
  return [expr {$high - $low}]
}

proc mirror_cells {stage {max_pins 64}} {
  set block [ord::get_db_block]
  set flipped {R0 MY MY R0 MX R180 R180 MX}
  set order {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    set nets [dict create]
    set on_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set on_clock 1
      }
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $max_pins} continue
      dict set nets [$net getId] $net
    }
    if {$on_clock || [dict size $nets] == 0} continue
    lappend order [list $inst [dict size $nets] [dict values $nets]]
  }
  # lsort is a stable merge sort, so ties keep the database order.
  set order [lsort -integer -decreasing -index 1 $order]

  set mirrored 0
  set gain 0
  foreach entry $order {
    lassign $entry inst count nets
    set orient [$inst getOrient]
    if {![dict exists $flipped $orient]} continue
    lassign [$inst getLocation] x y
    set before 0
    foreach net $nets {
      incr before [mirror_net_span $net]
    }
    $inst setOrient [dict get $flipped $orient]
    $inst setLocation $x $y
    set after 0
    foreach net $nets {
      incr after [mirror_net_span $net]
    }
    if {$after < $before} {
      incr mirrored
      incr gain [expr {$before - $after}]
    } else {
      $inst setOrient $orient
      $inst setLocation $x $y
    }
  }
  utl::info FLW 112 [format "%s: %d of %d cells mirrored, net x extent %.1f um shorter" \
    $stage $mirrored [llength $order] [expr {double($gain) / [$block getDbUnitsPerMicron]}]]
  return $mirrored
}
