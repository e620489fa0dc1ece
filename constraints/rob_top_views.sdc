# ==========================================================================
# rob_top_views.sdc
# Top constraints for writing its timing views
# ==========================================================================

# write_timing_model counts a port's driving cell into every arc of the
# view, the clock pins' insertion included. rob_top.sdc drives every input,
# so its set_driving_cell is skipped while it is read and the views are
# written with the ports undriven, as the partition's are.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
try {
  source [file join [file dirname [info script]] rob_top.sdc]
} finally {
  rename set_driving_cell {}
  rename views_set_driving_cell set_driving_cell
}
