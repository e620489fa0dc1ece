# ==========================================================================
# scan_swap.tcl
# Plain flip-flops replaced by their scan equivalents
# ==========================================================================

# scan_replace does not work on this kit, so each flop is rebuilt by odb.
# SE goes to scan_en, which the chains use in the end. SI takes the flop's
# own QN until the chains are stitched, so that every QN carries the load
# of one scan input and no tie cell is added.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  utl::error FLW 20 "no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFHQx4_* $master_name] || [string match DFFLQx4_* $master_name]} {
    utl::error FLW 21 "[$inst getName] is a $master_name, which has no scan equivalent"
  }
  if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    utl::error FLW 22 "no SDF${edge}x${drive}_$suffix for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
  odb::dbInst_destroy $inst
  $scan_inst rename $name

  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan_out]
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SI] connect $output
  incr swapped
}

utl::info FLW 23 "$swapped flip-flops swapped for scan flip-flops"
