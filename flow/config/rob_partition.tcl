# ==========================================================================
# rob_partition.tcl
# Floorplan, grid and placement settings of the partition
# ==========================================================================

set design_name       rob_partition
set vt_list           {RVT}
set kit_macros        {fakeregfile_128x64}
set hard_blocks       {}

# ==========================================================================
# Floorplan
# ==========================================================================

# Outline: 3,612 um2 of synthesized cells, 541 um2 more for the scan swap
# of 7,416 flops, 42 um2 of taps and 2,247 um2 of banks make 6,442 um2.
# At 54% the core side is 109.2 um, and 405 rows of 0.27 um give 109.35 um
# (53.9%). The die adds a margin of 1.08 um for the pins.
set site_name         asap7sc7p5t
set row_height        0.27
set core_side         109.35
set core_margin       1.08
set die_side          111.51
set core_utilization  0.54
set utilization_band  0.02

# Banks: two rows of four along the west edge, pins facing east. The
# channel between two banks is two halos wide, so it holds wires only.
set bank_master       fakeregfile_128x64
set bank_orient       MY
set bank_columns      4
set bank_channel      4.32
set macro_halo        2.16

# A row piece shorter than 14 um beside a bank gets no tap, so it is removed.
set row_min_width     14.0
set tap_master        TAPCELL_ASAP7_75t_R
set tap_distance      25

# Pins: every signal on the east edge, clk at its middle
set pin_edge          east
set pin_layers        {M4 M6}
set pin_length        0.24
set clock_port        clk

# Pin order from south to north. Control sits at the south end, which is
# the corner nearest the hub in every copy, and the ingress and egress data
# bits alternate over the rest.
set pin_order {
  {clk} {rst_n} {in_valid} {in_slot*} {in_limb*} {in_beat*} {in_credit}
  {landed_*} {release_*} {drained_*} {out_credit} {out_valid} {bist_*}
  {test_mode} {scan_en} {scan_in*} {scan_out*}
  {in_data* out_data*}
}

# ==========================================================================
# Power grid
# ==========================================================================
set rail_width        0.018
set rail_pitch        0.54
set m5_width          0.12
set m5_spacing        0.072
set m5_pitch          5.4
set m5_offset         0.3
set m6_width          0.288
set m6_spacing        0.096
set m6_pitch          5.4
set m6_offset         0.513
set supply_pin_layer  M6

# ==========================================================================
# Placement and routing layers
# ==========================================================================
set place_density     0.62
set max_utilization   0.70
set min_route_layer   M2
set max_route_layer   M6
set min_clock_layer   M4

# ==========================================================================
# Clock tree, repair and routing
# ==========================================================================

# The clock tree is built of large buffers in clusters of up to 30 sinks.
# Its clock gates stand side by side and hang on one buffer, and the clk
# pin gets a root buffer of its own (flat gate distribution in the clock
# tree stage).
set clock_buffers         {BUFx12 BUFx16f BUFx24}
set clock_root_buffer     BUFx24
set clock_tree_options    {-sink_clustering_size 30 -sink_clustering_max_diameter 60}
set flat_gates            1
set flat_gate_cell        ICGx4
set port_buffer           BUFx4
set constant_ports        {test_mode scan_en}

# The bank clock gates cannot stand beside their pins, which face the
# rowless channels between the banks, and drive up to 35 um of wire. The
# largest gate keeps the macro pins' slew at TT below 60 ps.
set macro_gate_cell       ICGx8DC

# The two gates of each bank have a buffer of their own beside the
# register tree's second level. Every leaf driver, bank gates included,
# gets a chain of BUFx4 at its input up to the latest leaf's mean, and a
# leaf still early by more than 4 ps has its driver sized down, to BUFx10
# at the least, unless its pins already see 45 ps at SS (clock_balance.tcl).
# Trimmed without that bound, a leaf read 62.8 ps at TT on extraction
# against the limit of 60; with a bound of 55 ps and BUFx8 allowed, a leaf
# of 30 registers on a BUFx8 read 62.4 ps.
set macro_gate_buffer     BUFx12
set leaf_balance          1
set leaf_balance_buffer   BUFx4
set leaf_balance_passes   4
set leaf_balance_step     37.0
set leaf_trim_cells       {BUFx24 BUFx16f BUFx12 BUFx10}
set leaf_trim_lead        4.0
set leaf_trim_slew        45.0

# Extraction read the rotator paths up to 25 ps worse and slews a few
# percent higher than the global route's estimate. With the balanced tree
# the write rotator's inputs from the ingress select registers lost the
# skew that had favoured them and read 27 ps worse, so repair aims 35 ps
# above the clock and 10% below the slew limit. Hold inside the partition
# reads 4 to 6 ps worse in flat timing than alone, so the partition is
# repaired to a 10 ps hold margin.
set setup_margin          35
set slew_margin           10
set hold_margin           10
set layer_adjustment      {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2}
set diode_master          ""
set route_setup_floor     -25
set droute_iterations     40

# ==========================================================================
# ECO on the routed database
# ==========================================================================

# Misses are read from extracted timing in every mode. Nets that the ECO
# changes are estimated from placement until they are routed, so repair
# aims at the flow's margins. The delay cell mends a test-mode hold miss,
# about 12 ps a cell at FF.
set eco_modes             {func shift capture}
set eco_slew_margin       10
set eco_setup_margin      10
set eco_hold_margin       5
set eco_delay_cell        HB1xp67_ASAP7_75t_R
set eco_delay_cell_ps     12
set eco_unlock_radius     10.0
