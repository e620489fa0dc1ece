# ==========================================================================
# views.tcl
# Routed partition's LEF and its timing view at one corner
# ==========================================================================

# Each corner is written in a session of its own. With several corners
# loaded, every view gets the slow clock-to-output, which hides hold
# misses at the top.
set corner $::env(CORNER)
set ::env(CORNERS) $corner
source [file dirname [info script]]/corners.tcl

read_db $build_dir/final.odb

# write_timing_model counts the clock port's driving cell into every arc,
# so the views are written from the constraints that leave ports undriven.
set sdc_file $repo_dir/constraints/${design_name}_views.sdc
set ::clock_tree_built 1
load_constraints
read_spef $build_dir/final.spef

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
  $build_dir/${design_name}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design_name.lef

  # The view's clock tree paths are taken at a clock pin without slew and
  # read about 60 ps short of the latency in place. The top balances its
  # branches to the mean latency measured here, from the clk pin driven by
  # a clock buffer to every register and macro clock pin. The clock is
  # counted from the input of the first buffer behind the pin.
  set_driving_cell -lib_cell BUFx12_ASAP7_75t_$vt_suffix -pin Y [get_ports $clock_port]
  set root_pin [get_pins -of_objects [get_nets $clock_port] -filter "direction==input"]
  set port_arrival [get_property [lindex $root_pin 0] arrival_max_rise]
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction==input"] {
    if {[get_property $pin clocks] eq ""} continue
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[get_property $pin is_register_clock] || $cell in $kit_macros} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  set latency [open $build_dir/${design_name}_clock_slow.txt w]
  puts $latency [format "%.1f" [expr {$sum / $count - $port_arrival}]]
  close $latency
}
