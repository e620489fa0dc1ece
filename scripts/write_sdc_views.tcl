# ==========================================================================
# write_sdc_views.tcl
# One mode's constraints written back as plain SDC
# ==========================================================================

# All three corners are loaded, so that every port budget is written
# against the register nearest the mean clock arrival at each of them.
set mode $::env(SIGNOFF_MODE)
set ::env(CORNERS) {slow fast typical}
source $::env(FLOW_DIR)/scripts/corners.tcl

set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

read_db $build_dir/final.odb
foreach corner $corners {
  read_spef -corner $corner $build_dir/final.spef
}

# The constraints are read once the extracted clock arrivals are known.
# Their port loads then stay untimed until the SPEF is read again, which
# write_sdc does not need.
set ::clock_tree_built 1
read_sdc $sdc_file
write_sdc -no_timestamp -digits 3 $views_dir/${design_name}_$mode.sdc
