# ==========================================================================
# rob_top.tcl
# Floorplan, grid and placement settings of the top
# ==========================================================================

set design_name       rob_top
set vt_list           {RVT}
set kit_macros        {fakeram7_256x32 fakeram_256x64}
set hard_blocks       {rob_partition}

# ==========================================================================
# Floorplan
# ==========================================================================

# Outline: two partitions of 111.51 um and an arm of at least 26 um give
# the height, rounded up to 924 rows of core, and the width is 1.2 times
# the height. The spine takes the width that the partitions leave.
set site_name         asap7sc7p5t
set row_height        0.27
set die_width         301.968
set die_height        251.64
set core_margin       1.08
set aspect_ratio      1.2
set partition_side    111.51
set arm_height        26.088
set spine_width       76.788

# Partition copies: lower left corner and orientation by index. The south
# copies are not mirrored about x, so that bit i of a south partition lies
# a fixed 137.664 um below the same bit of the north one. Mirrored copies
# put both bits of every egress merge pair and ingress broadcast net at the
# same distance from the arm, which drew all 512 merge registers of a
# column into the arm's mouth. The y of an R0 or MY copy is a multiple of
# 0.192 um, which puts the M4 and M6 pins on the top's tracks.
set partition_master  rob_partition
set partition_place {
  0 {1.08    138.816 R0}
  1 {189.378 138.816 MY}
  2 {1.08    1.152   R0}
  3 {189.378 1.152   MY}
}

# Tables in the spine, north of the hub, pins facing each other
set table_place {
  fakeram7_256x32 {130.626 158.832 MY}
  fakeram_256x64  {162.972 158.832 R0}
}
set macro_halo        2.16

# About 1,060 pins line the spine edge of each partition, and the wires from
# them need the first few microns of the spine free of cells.
set partition_halo    4.32
set row_min_width     14.0
set tap_master        TAPCELL_ASAP7_75t_R
set tap_distance      25

# Pins by edge, in order from west to east or south to north. Chain c
# enters partition c div 12 at the south end of its spine edge, so the
# scan inputs of the west partitions take the west end of the south edge
# and those of the east partitions the east end, the north partition's
# outermost. In index order the inputs of partition 1 stood 60 um west of
# its pins, and those paths missed setup by 15.3 ps at SS in release-1.
set pin_groups {
  west  {in_valid in_tag* in_data* in_ready}
  east  {out_valid out_tag* out_data* out_ready}
  north {fabric_clk fabric_rst_n h*}
  south {
         scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
         scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
         scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29]
         scan_in[30] scan_in[31] scan_in[32] scan_in[33] scan_in[34] scan_in[35]
         test_clk test_mode scan_en core_rst_n core_clk scan_out*
         scan_in[36] scan_in[37] scan_in[38] scan_in[39] scan_in[40] scan_in[41]
         scan_in[42] scan_in[43] scan_in[44] scan_in[45] scan_in[46] scan_in[47]
         scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]
         scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23]
  }
}
set horizontal_pin_layers {M4 M6}
set vertical_pin_layers   {M5 M7}
set pin_length        0.24
set clock_port        core_clk
set clock_edge        south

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
set m7_width          0.544
set m7_spacing        0.544
set m7_pitch          10.8
set m7_offset         2.0

# One bump array at 50 um over the whole die, VDD and VSS alternating as
# a checkerboard, with the bump at column i and row j on VDD when i + j is
# even. M9 straps of the two rails alternate under the pads, and each pad
# lands on the straps of its rail that it covers. M8 crosses the die at the
# same pitch, so that M7 carries current at most 3.1 um to it. With 15
# bumps a rail, straps of M9 at the bump columns and M8 at 12.5 um read
# 2.06% at 1.25 times shift power on the placed top, and these 1.20%.
set bump_pitch        50.0
set bump_x            25.984
set bump_y            25.82
set bump_pad          16.0
set m9_width          2.0
set m9_pitch          6.25
set m8_width          2.0
set m8_pitch          6.25
set m8_offset         3.125
set supply_pin_layer  M9

# ==========================================================================
# Placement and routing layers
# ==========================================================================
# The top's own cells fill about a fifth of its free area. A lower target
# spreads the egress FIFO along the spine instead of packing it at the hub.
set place_density     0.50
set max_utilization   0.70
set min_route_layer   M2
set max_route_layer   M7
set min_clock_layer   M4
set max_channel       12.0

# ==========================================================================
# Clock tree, repair and routing
# ==========================================================================
# Extraction read hold up to 9.3 ps below the global route's estimate at
# FF in the trial top, and 13 ps on two scan paths of 4cad587, so hold is
# repaired to 13 ps. Slews of the egress merge nets read up to 22% above
# the estimate once extracted, so slew is repaired to 25% below the limit.
set setup_margin          5
set hold_margin           13

# Hold repair leaves 30 ps of estimated setup slack. In the release-2 top
# it spent the whole slack of the ingress port paths at the tree's
# estimate (two HB4xp67 on in_data[426], setup +1.9 ps at the stage), and
# extraction then read them 13.3 ps short at sign-off, while their hold had
# 78 ps to spare at FF.
set hold_setup_margin     30

# Each ingress data and tag pin feeds its skid register straight and its
# port register through an AO21. The skid register wants about 50 ps of
# hold delay at FF, the port register little, but repair put the delay on
# the pin's net for both and the route stage's top-up a second HB4xp67 on
# the same net: in release-10, 250 pins carried two, and port_data[377]
# had 1.6 ps of setup left at SS while its hold had 108 ps to spare at FF.
# The pins are split ahead of the tree stage's hold repair (cts.tcl), the
# skid registers behind two HB4xp67. With one, trial t32 left 102 of the
# 512 skid branches short at the tree stage together with their port
# branches, and repair put the delay on the pin for both again.
set hold_split            {{in_data* in_tag*} {*skid_slice*_reg *skid_tag*_reg} {HB4xp67 HB4xp67}}

# Hold repair alone may use the kit's delay cells, which the platform bars.
# One HB4xp67 mends a path that takes two or three buffers, so the arm's
# end holds a third fewer cells.
set hold_cells            {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
set slew_margin           25

# The egress merge and ingress broadcast nets run 113 to 181 um along the
# spine and arms. A BUFx2 on such a wire read 0.32 to 0.36 ns of slew at SS
# once extracted, although repaired to the slew margin at global routing,
# so no repair buffer drives more than 90 um.
set max_wire_length       90
set layer_adjustment      {M2 0.3 M3 0.2 M4 0.1 M5 0.1 M6 0.1 M7 0.1}
set diode_master          ""
set route_setup_floor     -25
set droute_iterations     40

# Every port that switches meets a buffer, the clock ports too. Hold is
# also repaired in the test modes, where scan inputs enter the partitions
# on their own phases.
set port_buffer           BUFx4
set constant_ports        {test_mode scan_en}
set buffer_clock_port     1
set port_registers_buffer 0
set port_buffers_after_hold 1
set test_hold_modes       {shift capture}

# Gcells that straddle a partition corner keep a few overflows, which the
# detailed router clears. More congestion iterations do not move them.
set route_overflow_limit        20
set route_congestion_iterations 10

# Core clock trunk from the muxes to the hub and the partition branches on
# to each clk pin, buffered every 120 um, and the delay of one balancing
# buffer
set partition_clock_pin   clk
set trunk_buffer_distance 120.0
set delay_buffer_ps       30.0

# Clock buffers of the top are LVT, which takes about a fifth off each
# stage of a tree that spans the die
set clock_vt              LVT

# The tree builder's delay buffers are replaced by a chain at each leaf
# driver that brings the leaf's registers to the latest leaf's mean, in
# steps of one BUFx4 (clock_balance.tcl)
set leaf_balance          1
set leaf_balance_buffer   BUFx4
set leaf_balance_passes   4
set leaf_balance_step     28.5
set leaf_gate_cell        ICGx4

# Input and output delays count from the reference register's early
# arrival, so the ingress skid registers, clocked late, needed 60 to 94 ps
# of hold delay at the west arm's end. Registers that the ingress data and
# tag ports reach aim 25 ps ahead of the rest, which with the balance's
# half step keeps them within the 47 ps that port registers may stand from
# the mean. in_valid is not among them: it reaches its registers (the skid
# copies, the beat count, skid_valid, port_valid, in_ready) through four
# gates and a buffer tree, needs no hold delay, and its registers' own
# paths had 147 ps to spare at SS. Aimed early with the data, the skid
# copies missed setup by 0.6 ps at SS in release-10.
#
# out_ready has the longest budget outside (470 ps) and reaches the 80
# read select and entry registers of the egress FIFO and the out_valid
# copies through a buffer tree along the FIFO: +1.8 ps at SS in release-10
# after the ECO. Their own paths had 97 ps to spare and the out_data
# outputs 142 ps, and the out_valid copies stood 24 ps after the mean at
# FF, so they aim 10 ps late and stay within the 47 ps.
set leaf_port_offsets     {{in_data* in_tag*} -25.0 {out_ready} 10.0}

# ==========================================================================
# ECO on the routed database
# ==========================================================================

# Misses are read from extracted timing in every mode. The egress merge
# nets that the ECO buffers are estimated from placement until they are
# routed, and extraction reads such slews up to 22% higher, so slew is
# repaired to 20% below the limit. The delay cell mends a test-mode hold
# miss, such as the core reset pin's, at about 12 ps a cell at FF.
# Hold is repaired to 12 ps: the stage routes every signal net again, and
# in the release-3 top the net from u_partition3/out_data[249] into the
# egress merge came back at 12.7 fF for 19.0, which made the partition's
# output faster at FF and left that path, which had no miss before the
# stage and got no hold cell from it, at -6.1 ps. A second round repairs
# what the first round's routing leaves.
set eco_modes             {func shift capture}
set eco_rounds            2
set eco_slew_margin       20
set eco_setup_margin      10
set eco_hold_margin       12
set eco_delay_cell        HB1xp67_ASAP7_75t_R
set eco_delay_cell_ps     12
set eco_unlock_radius     10.0
