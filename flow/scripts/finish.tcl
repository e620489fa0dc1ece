# ==========================================================================
# finish.tcl
# Fill, final database, netlist, parasitics and GDS
# ==========================================================================

source [file dirname [info script]]/corners.tcl

# ==========================================================================
# ECO acceptance
# ==========================================================================

# The database of the ECO and its mend is taken only if it leaves no miss
# worse than the ECO found, no more slew misses and no routing marker.
# Repair buffers that legalization moved far from their nets once left the
# top 1.75 ns short of setup, and a trial's second route of the top stopped
# at 4 shorts on a partition pin. The mend stage writes its own tables and
# marker count, also where it passes a database on.
proc eco_misses {tag} {
  global build_dir eco_modes corners
  set worst 0.0
  set slews 0
  foreach mode $eco_modes {
    foreach corner $corners {
      set file [open $build_dir/${tag}_${mode}_$corner.tsv]
      foreach line [split [string trim [read $file]] "\n"] {
        lassign [split $line "\t"] check pin value
        if {$check eq "slew"} {
          set slews [expr {max($slews, $value)}]
        } elseif {$check in {setup hold}} {
          set worst [expr {min($worst, $value)}]
        } else {
          utl::error FLW 90 "${tag}_${mode}_$corner.tsv: unread line '$line'"
        }
      }
      close $file
    }
  }
  return [list $worst $slews]
}

set database 8_mend
lassign [eco_misses 8_eco_start] start_worst start_slews
lassign [eco_misses 8_mend] end_worst end_slews
set marker_file [open $build_dir/8_mend_markers.txt]
set markers [string trim [read $marker_file]]
close $marker_file
if {![string is integer -strict $markers]} {
  utl::error FLW 92 "8_mend_markers.txt: unread count '$markers'"
}
if {$end_worst < $start_worst || $end_slews > $start_slews || $markers > 0} {
  set database 7_route
}
utl::info FLW 91 [format "ECO and mend: worst miss %.1f to %.1f ps, slew misses %d to %d, %d markers, %s.odb taken" \
  $start_worst $end_worst $start_slews $end_slews $markers $database]
read_db $build_dir/$database.odb
set ::clock_tree_built 1
load_constraints

# ==========================================================================
# Fill
# ==========================================================================

# Decap cells carry M1 shapes that can meet the router's wires, so the
# routed rows are filled with plain fillers only.
# Each threshold flavour has its own implant layer, so each gets its own
# fillers.
set fillers {}
foreach vt $vt_list {
  set suffix [dict get {RVT R LVT L SLVT SL} $vt]
  lappend fillers FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement $fillers
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# ==========================================================================
# Database, layout and netlist
# ==========================================================================

# Written ahead of extraction, which drops the router's patches.
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

# ==========================================================================
# Parasitics and final timing
# ==========================================================================
set rcx_rules $platform_dir/rcx_patterns.rules
define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef

# The kit has one extraction corner, read for each timing corner.
foreach corner $corners {
  read_spef -corner $corner $build_dir/final.spef
}
report_stage final

# ==========================================================================
# GDS
# ==========================================================================

# The technology file names its LEF views relative to the DEF's folder,
# and KLayout drops the vias of a LEF that it cannot find with a warning
# only. The kit macros have no layout and stay empty cells.
set lyt_file $build_dir/final.lyt
set lef_files [list $lef_dir/asap7_tech_1x_201209.lef]
foreach vt $vt_list {
  lappend lef_files $lef_dir/asap7sc7p5t_28_[dict get {RVT R LVT L SLVT SL} $vt]_1x_220121a.lef
}
foreach macro $kit_macros {
  lappend lef_files $lef_dir/$macro.lef
}
set gds_files {}
foreach vt $vt_list {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_[dict get {RVT R LVT L SLVT SL} $vt]_220121a.gds
}
foreach block $hard_blocks {
  lappend lef_files $views_dir/$block/$block.lef
  lappend gds_files $views_dir/$block/final.gds
}

set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $lyt_file \
  --lef-files {*}$lef_files --reference-dir $build_dir

set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec -ignorestderr klayout -zz \
  -rd design_name=$design_name \
  -rd in_def=$build_dir/final.def \
  -rd in_files=[join $gds_files " "] \
  -rd seal_file= \
  -rd layer_map= \
  -rd tech_file=$lyt_file \
  -rd out_file=$build_dir/final.gds \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout
