# ==========================================================================
# rob_top.sdc
# Timing constraints of the top level by mode
# ==========================================================================

# Times in ps, capacitances in fF. SIGNOFF_MODE selects func, shift or
# capture, and func is taken when it is unset.

source /opt/signoff/sdc.tcl

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
if {$mode ni {func shift capture}} {
  error "rob_top.sdc: unknown SIGNOFF_MODE $mode"
}
set test [expr {$mode ne "func"}]

# ==========================================================================
# Clocks
# ==========================================================================

if {!$test} {
  create_clock -name core_clk   -period 941  [get_ports core_clk]
  create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
  set_clock_uncertainty -setup 30 [get_clocks core_clk]
  set_clock_uncertainty -hold  8  [get_clocks core_clk]
  set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
  set_clock_uncertainty -hold  8  [get_clocks fabric_clk]
} else {
  create_clock -name test_clk -period 2500 [get_ports test_clk]
  set_clock_uncertainty -setup 30 [get_clocks test_clk]
  set_clock_uncertainty -hold  8  [get_clocks test_clk]

  # The divider is a two-bit Johnson counter on test_clk, so each phase
  # has 50% duty and rises one test_clk cycle after the one before. Phase p
  # rises at master edge 1 + 2p, which puts it at 2.5p ns.
  foreach phase {0 1 2 3} {
    set gate   [get_cells u_test_clocking/u_shift_clock$phase]
    set output [get_pins -of_objects $gate -filter "direction == output"]
    set edges  [list [expr {1 + 2 * $phase}] [expr {5 + 2 * $phase}] [expr {9 + 2 * $phase}]]
    # Generated on the gate after the divider register, never on the
    # register's own output, which feeds the counter back
    create_generated_clock -name shift_clk$phase -source [get_ports test_clk] -edges $edges $output
    set_clock_uncertainty -setup 30 [get_clocks shift_clk$phase]
    set_clock_uncertainty -hold  8  [get_clocks shift_clk$phase]
  }
}

# ==========================================================================
# Modes
# ==========================================================================

set scan_en_value [dict get {func 0 shift 1 capture 0} $mode]

# test_mode is static and selects every clock mux, core_clk and fabric_clk
# in func and the shift clocks in shift and capture
set_case_analysis $test [get_ports test_mode]

if {$test} {
  # core_clk and fabric_clk reach no register while test_mode selects the
  # shift clocks, and are held so that no input is left without a delay
  set_case_analysis 0 [get_ports {core_clk fabric_clk}]
} else {
  # test_clk is stopped in func, which holds the divider and the test_mode
  # synchronizer, and no shift clock is defined
  set_case_analysis 0 [get_ports test_clk]

  # The timer carries no constant through the shift clock gates, so the
  # lockup latches behind them would look clocked by nothing. Their outputs
  # are held as well.
  foreach phase {0 1 2 3} {
    set gate [get_cells u_test_clocking/u_shift_clock$phase]
    set_case_analysis 0 [get_pins -of_objects $gate -filter "direction == output"]
  }
}

# scan_en is held by the tester: high while shifting, low in func and capture
set_case_analysis $scan_en_value [get_ports scan_en]

# ==========================================================================
# Variation
# ==========================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The tables have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]

# The partition views carry the banks' typical-only timing, so the four
# copies take the same 10%
set_timing_derate -early 0.90 -cell_delay [get_cells u_partition*]
set_timing_derate -late  1.10 -cell_delay [get_cells u_partition*]

# ==========================================================================
# Drivers and loads
# ==========================================================================

set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# ==========================================================================
# Interfaces
# ==========================================================================

# Budgets count from the mean clock arrival at the port registers. The top
# registers run on shift_clk0 in shift and capture, and the tester keeps
# the functional budgets there.
set core_clock   [expr {$test ? "shift_clk0" : "core_clk"}]
set fabric_clock [expr {$test ? "shift_clk0" : "fabric_clk"}]

# NTT ingress, west edge
set outside [at_mean_arrival $core_clock]
set_input_delay  {*}$outside -max 420 [get_ports {in_valid in_data* in_tag*}]
set_input_delay  {*}$outside -min 0   [get_ports {in_valid in_data* in_tag*}]
set_output_delay {*}$outside -max 420 [get_ports in_ready]
set_output_delay {*}$outside -min 0   [get_ports in_ready]

# Basis-extension egress, east edge
set_input_delay  {*}$outside -max 470 [get_ports out_ready]
set_input_delay  {*}$outside -min 0   [get_ports out_ready]
set_output_delay {*}$outside -max 470 [get_ports {out_valid out_data* out_tag*}]
set_output_delay {*}$outside -min 0   [get_ports {out_valid out_data* out_tag*}]

# AHB-Lite, north edge
set outside [at_mean_arrival $fabric_clock]
set ahb_inputs  [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hrdata* hresp}]
set_input_delay  {*}$outside -max 1100 $ahb_inputs
set_input_delay  {*}$outside -min 0    $ahb_inputs
set_output_delay {*}$outside -max 1100 $ahb_outputs
set_output_delay {*}$outside -min 0    $ahb_outputs

# Scan, south edge. Chain c starts on the phase of partition c div 12 and
# ends on shift_clk0 behind its lockup latch. The tester changes each scan
# input 2.5 ns after its phase's rising edge and strobes each scan output
# in the last 2.5 ns before the next rising edge of shift_clk0. The first
# flop of a chain sits in a partition, whose clock arrives some 0.6 ns
# after the phase's source, so a scan input that changed on the edge would
# need that much delay on the die. In func the chains hang on core_clk
# with scan_en low, and the pins keep half a core_clk period each way.
if {$test} {
  foreach phase {0 1 2 3} {
    set chains {}
    for {set chain [expr {12 * $phase}]} {$chain < 12 * ($phase + 1)} {incr chain} {
      lappend chains "scan_in\[$chain\]"
    }
    set outside [at_mean_arrival shift_clk$phase]
    set_input_delay {*}$outside -max 2500 [get_ports $chains]
    set_input_delay {*}$outside -min 2500 [get_ports $chains]
  }
  set outside [at_mean_arrival shift_clk0]
  set_output_delay {*}$outside -max 2500 [get_ports scan_out*]
  set_output_delay {*}$outside -min 0    [get_ports scan_out*]
} else {
  set outside [at_mean_arrival core_clk]
  set_input_delay  {*}$outside -max 470 [get_ports scan_in*]
  set_input_delay  {*}$outside -min 0   [get_ports scan_in*]
  set_output_delay {*}$outside -max 470 [get_ports scan_out*]
  set_output_delay {*}$outside -min 0   [get_ports scan_out*]
}

# ==========================================================================
# Resets
# ==========================================================================

if {$test} {
  # In shift and capture each reset bypasses its synchronizer and is driven
  # by the tester like any input on shift_clk0.
  set outside [at_mean_arrival shift_clk0]
  set_input_delay {*}$outside -max 2500 [get_ports {core_rst_n fabric_rst_n}]
  set_input_delay {*}$outside -min 0    [get_ports {core_rst_n fabric_rst_n}]
} else {
  # Each reset pin is asynchronous and reaches only the first stage of its
  # synchronizer, bounded to one period of that clock
  set_max_delay 941 -ignore_clock_latency -from [get_ports core_rst_n]
  # The synchronizer takes the pin at any time, so no hold check applies
  set_false_path -hold -from [get_ports core_rst_n]
  # fabric_rst_n also resets the fabric domain at its fall, ahead of the
  # synchronizer, because the AHB-Lite master falls with it. The bound makes
  # a fall act at the first fabric_clk edge at least 1 ns after it.
  set_max_delay 1000 -ignore_clock_latency -from [get_ports fabric_rst_n]
  # The fall may come at any time, and the rise acts only through the
  # synchronizer, so no hold check applies
  set_false_path -hold -from [get_ports fabric_rst_n]
}

# ==========================================================================
# Crossings
# ==========================================================================

if {!$test} {
  # The AHB bridge passes requests and acknowledges between core_clk and
  # fabric_clk through two-flop synchronizers and holds its data while they
  # cross. Each crossing is bounded to one core_clk period, so that no bit
  # of a transfer lags its handshake.
  set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
  # No hold relation exists between the two asynchronous clocks
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
  # The same bound in the other direction
  set_max_delay 941 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
  # No hold relation exists between the two asynchronous clocks
  set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
}
