# ==========================================================================
# count_cells.tcl
# Placed cells of a level by unit and class
# ==========================================================================

set level    $::env(LEVEL)
set database $::env(DATABASE)
set netlist  $::env(SYNTH_NETLIST)

proc fail {message} {
  puts "FAIL count_cells $::level: $message"
  exit 1
}

# ==========================================================================
# Synthesized netlist
# ==========================================================================

# Leaf cells of every module, as {master name} pairs, and the modules that
# the netlist defines
proc read_netlist {path} {
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {\(\*.*?\*\)} $text {} text

  set modules [dict create]
  set module ""
  set statement ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {$module eq ""} {
      if {[regexp {^module\s+\\?([^\s(;]+)} $line -> name]} {
        set module $name
        dict set modules $module {}
        set statement ""
        set header [expr {![string match *\; $line]}]
      }
      continue
    }
    if {$line eq "endmodule"} {
      set module ""
      continue
    }
    append statement " " $line
    if {![string match *\; $line]} continue
    set complete [string trim $statement]
    set statement ""
    if {$header} {
      set header 0
      continue
    }
    if {[regexp {^(input|output|inout|wire|reg|assign|supply[01]|parameter|localparam)\M} $complete]} continue
    if {![regexp {^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(} $complete -> master name]} {
      fail "cannot parse \"[string range $complete 0 80]\" in $path"
    }
    dict lappend modules $module [string trimleft $master \\] [string trimleft $name \\]
  }
  if {$module ne ""} {
    fail "$path ends inside module $module"
  }
  return $modules
}

# Flat names of the leaf cells below a module, each with its unit (the
# first level of the hierarchy)
proc flatten {modules module prefix unit} {
  upvar 1 cells cells
  foreach {master name} [dict get $modules $module] {
    set path $prefix$name
    if {[dict exists $modules $master]} {
      flatten $modules $master $path/ [expr {$unit eq "" ? $name : $unit}]
    } else {
      dict set cells $path [list [expr {$unit eq "" ? "(top level)" : $unit}] $master]
    }
  }
}

# ==========================================================================
# Classes of added cells
# ==========================================================================

# Instance names that the flow and the tools give to the cells they add,
# in the order they are tried
set added_classes {
  {^hold\d+$}                               {hold buffers}
  {^port_buffer_}                           {port buffers}
  {^(clkbuf|delaybuf)_}                     {clock tree buffers}
  {^clkload\d+$}                            {clock tree dummy loads}
  {^(clkbal|clkdelay)_}                     {clock balance buffers}
  {^(clktrunk|clkshift)_}                   {clock trunk and branch buffers}
  {^place\d+$}                              {placement repair buffers}
  {^(load_slew|wire|max_cap|fanout)\d+$}    {slew and load repair buffers}
  {^(rebuffer|split|clone|gate_clone)\d+$}  {timing repair buffers}
  {^scan_lockup_}                           {scan lockup latches}
  {_scan_tie$}                              {scan tie cells}
}

# Name below the last level of the hierarchy. A clock tree cell's name
# holds its net's name, with each slash escaped.
proc leaf_name {inst} {
  regsub {^.*[^\\]/} [$inst getName] {} name
  return [string map {\\ {}} $name]
}

proc added_class {inst} {
  global added_classes
  set name [leaf_name $inst]
  foreach {pattern class} $added_classes {
    if {[regexp $pattern $name]} {
      return $class
    }
  }
  # One tie cell for each load, named after the load
  if {[regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} {
    return "tie cells"
  }
  return ""
}

# ==========================================================================
# Hold buffer paths
# ==========================================================================

proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^([^/]+)/} $name -> unit]} {
    return $unit
  }
  return "(top level)"
}

proc port_group {name} {
  regsub {\[\d+\]$} [string map {\\ {}} $name] {} group
  return $group
}

proc is_hold {inst} {
  return [regexp {^hold\d+$} [leaf_name $inst]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc compare_iterms {a b} {
  string compare "[[$a getInst] getName]/[[$a getMTerm] getName]" \
    "[[$b getInst] getName]/[[$b getMTerm] getName]"
}

# Kind of the pin where a path through buffers and inverters ends
proc endpoint_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return "[$master getName] [port_group $pin]"
  }
  if {[regexp {^(SDF|DFF)} [$master getName]]} {
    if {$pin eq "SI"} {
      return "scan input, [unit_of [$inst getName]]"
    }
    return "register $pin, [unit_of [$inst getName]]"
  }
  return "logic, [unit_of [$inst getName]]"
}

# First endpoint past the buffers and inverters on a net, loads taken in
# name order
proc path_end {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return "output [port_group [$bterm getName]]"
    }
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm [lsort -command compare_iterms $loads] {
    set inst [$iterm getInst]
    if {![is_buffer $inst]} {
      return [endpoint_kind $iterm]
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      set end [path_end $output]
      if {$end ne ""} {
        return $end
      }
    }
  }
  return ""
}

# First driver ahead of the buffers and inverters on a net
proc path_start {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return "input [port_group [$bterm getName]]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_buffer $inst]} {
      return [path_start [[$inst findITerm A] getNet]]
    }
    if {[$master isBlock]} {
      return "[$master getName] [port_group [[$iterm getMTerm] getName]]"
    }
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
      return "register, [unit_of [$inst getName]]"
    }
    return "logic, [unit_of [$inst getName]]"
  }
  return "undriven"
}

# ==========================================================================
# Count
# ==========================================================================
proc count {} {
  global level database netlist

  foreach path [list $database $netlist] {
    if {![file readable $path]} {
      fail "cannot read $path"
    }
  }

  set modules [read_netlist $netlist]
  if {![dict exists $modules $level]} {
    fail "$netlist defines no module $level"
  }
  set cells [dict create]
  flatten $modules $level "" ""
  if {[dict size $cells] == 0} {
    fail "$netlist has no cells under $level"
  }

  read_db $database
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $level} {
    fail "$database holds no block $level"
  }

  # Macros and partitions are counted apart from the cells.
  set synthesized [dict create]
  dict for {name entry} $cells {
    lassign $entry unit master
    set db_master [[ord::get_db] findMaster $master]
    if {$db_master ne "NULL" && [$db_master isBlock]} continue
    dict incr synthesized $unit
  }
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  # ========================================================================
  # Placed instances
  # ========================================================================
  set placed [dict create]
  set classes [dict create]
  set areas [dict create]
  set blocks [dict create]
  set fill 0
  set unknown {}
  set holds {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set type [$master getType]
    set name [string map {\\ {}} [$inst getName]]
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      dict incr blocks $master_name
      continue
    }
    if {$type eq "CORE_SPACER" || [string match FILLER* $master_name] || [string match DECAP* $master_name]} {
      incr fill
      continue
    }
    if {![$inst isPlaced]} {
      fail "$name ($master_name) is not placed"
    }
    if {$type eq "CORE_WELLTAP"} {
      set class "taps and end caps"
    } elseif {[dict exists $cells $name]} {
      dict incr placed [lindex [dict get $cells $name] 0]
      set class "synthesized logic"
    } else {
      set class [added_class $inst]
      if {$class eq ""} {
        lappend unknown "$name ($master_name)"
        continue
      }
      if {$class eq "hold buffers"} {
        lappend holds $inst
      }
    }
    dict incr classes $class
    if {![dict exists $areas $class]} {
      dict set areas $class 0.0
    }
    dict set areas $class [expr {[dict get $areas $class] + $area}]
  }
  if {[llength $unknown] > 0} {
    foreach entry $unknown {
      puts "unclassed $entry"
    }
    fail "[llength $unknown] cells of no known class"
  }

  # ========================================================================
  # Tables
  # ========================================================================
  puts "Synthesized cells of $level by unit"
  puts [format "%-28s %12s %12s %12s" Unit Synthesized Placed Difference]
  set total_synthesized 0
  set total_placed 0
  foreach unit [lsort [dict keys $synthesized]] {
    set before [dict get $synthesized $unit]
    set after [expr {[dict exists $placed $unit] ? [dict get $placed $unit] : 0}]
    puts [format "%-28s %12d %12d %+12d" $unit $before $after [expr {$after - $before}]]
    incr total_synthesized $before
    incr total_placed $after
  }
  puts [format "%-28s %12d %12d %+12d" Total $total_synthesized $total_placed \
    [expr {$total_placed - $total_synthesized}]]
  puts ""

  puts "Placed cells of $level by class"
  puts [format "%-34s %10s %12s" Class Cells "Area (um2)"]
  set total 0
  set total_area 0.0
  foreach class [lsort [dict keys $classes]] {
    puts [format "%-34s %10d %12.1f" $class [dict get $classes $class] [dict get $areas $class]]
    incr total [dict get $classes $class]
    set total_area [expr {$total_area + [dict get $areas $class]}]
  }
  puts [format "%-34s %10d %12.1f" Total $total $total_area]
  foreach master [lsort [dict keys $blocks]] {
    puts [format "%-34s %10d" "block $master" [dict get $blocks $master]]
  }
  puts [format "%-34s %10d" "fill and decaps (not counted)" $fill]
  puts ""

  if {[llength $holds] > 0} {
    set paths [dict create]
    foreach inst $holds {
      set start [path_start [[$inst findITerm A] getNet]]
      set end [path_end [[$inst findITerm Y] getNet]]
      if {$end eq ""} {
        fail "hold buffer [$inst getName] drives nothing"
      }
      dict incr paths [list $end $start]
    }
    puts "Hold buffers of $level by path"
    puts [format "%-40s %-40s %8s" End Start Buffers]
    foreach key [lsort [dict keys $paths]] {
      lassign $key end start
      puts [format "%-40s %-40s %8d" $end $start [dict get $paths $key]]
    }
  }
}

if {[catch count message]} {
  fail $message
}
exit 0
