# ==========================================================================
# rob_partition.sdc
# Timing constraints of the hardened partition by mode
# ==========================================================================

# Times in ps, capacitances in fF. SIGNOFF_MODE selects func, shift or
# capture, and func is taken when it is unset.

source /opt/signoff/sdc.tcl

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
if {$mode ni {func shift capture}} {
  error "rob_partition.sdc: unknown SIGNOFF_MODE $mode"
}

# The timing views are written without a driving cell on the ports, when
# the global partition_views is 1.
set views [expr {[info exists ::partition_views] && $::partition_views}]

# ==========================================================================
# Clock
# ==========================================================================

set period [dict get {func 941 shift 10000 capture 10000} $mode]

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ==========================================================================
# Modes
# ==========================================================================

set test_mode_value [dict get {func 0 shift 1 capture 1} $mode]
set scan_en_value   [dict get {func 0 shift 1 capture 0} $mode]

# test_mode is static in every mode and holds the bank gates and macro enables
set_case_analysis $test_mode_value [get_ports test_mode]

# scan_en is held by the tester: high while shifting, low in func and capture
set_case_analysis $scan_en_value [get_ports scan_en]

# ==========================================================================
# Variation
# ==========================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The banks have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ==========================================================================
# Ports
# ==========================================================================

# test_mode and scan_en are constant in each mode and take no delay
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {test_mode scan_en}} {
    lappend inputs $port
  }
}
set outputs [all_outputs]

# Each output drives a wire across the spine at the top. The egress data
# nets into the merge registers read 22.8 fF extracted, and with the 5 fF
# that this load was before, their INVx1 drivers reached 0.38 ns of slew
# at the merge inputs.
set_load 20 [all_outputs]
if {!$views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Every port is registered beside its pin, and every boundary path runs
# from a register of the top to one of the partition or back, in one cycle.
# The top takes 600 ps for clock-to-output and the wire across the spine,
# and the partition the remaining 341 ps less uncertainty for its pin
# buffers and the register. In shift and capture the top runs on
# shift_clk0 and partition p on shift_clk<p>, so a boundary path can have
# as little as a quarter period (2.5 ns). The budget is then 7.5 ns more.
set outside_ps [dict get {func 600 shift 8100 capture 8100} $mode]

set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max $outside_ps $inputs
set_output_delay {*}$outside -max $outside_ps $outputs
set_output_delay {*}$outside -min 0           $outputs

# Every input but the scan inputs is launched by a register of the top,
# whose clock is balanced to this mean arrival, so no such input can change
# before the top's fastest clock-to-output. That is 33 ps for SDFHx1 at the
# fast corner (5 ps input slew, 0.72 fF load), taken as 30 ps after the
# early derate. The scan inputs come from the chip's pins and keep 0.
set launched {}
set scan_inputs {}
foreach port $inputs {
  if {[string match scan_in* [get_full_name $port]]} {
    lappend scan_inputs $port
  } else {
    lappend launched $port
  }
}
set_input_delay {*}$outside -min 30 $launched
set_input_delay {*}$outside -min 0  $scan_inputs
