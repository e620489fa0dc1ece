# ==========================================================================
# rob_partition_views.sdc
# Partition constraints for writing its timing views
# ==========================================================================

# write_timing_model counts a port's driving cell into every arc of the
# view, which would make the top read the block's hold too optimistic. The
# views are therefore written with the ports undriven.
set ::partition_views 1
source [file join [file dirname [info script]] rob_partition.sdc]
unset ::partition_views
