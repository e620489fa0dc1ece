# ==========================================================================
# abstract.tcl
# Placed partition's LEF and its timing view at one corner
# ==========================================================================

# Each corner is written in a session of its own. With several corners
# loaded, every view gets the slow clock-to-output, which hides hold
# misses at the top.
set corner $::env(CORNER)
source [file dirname [info script]]/load.tcl

read_db $build_dir/4_place.odb

# write_timing_model counts the clock port's driving cell into every arc,
# so the views are written from the constraints that leave ports undriven.
set sdc_file $repo_dir/constraints/${design_name}_views.sdc
load_constraints
estimate_parasitics -placement

set views_dir $::env(VIEWS_DIR)
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
  $views_dir/${design_name}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
}
