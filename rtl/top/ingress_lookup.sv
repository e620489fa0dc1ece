// ==========================================================================
// ingress_lookup.sv
// Descriptor and schedule lookup stages of the ingress
// ==========================================================================

module ingress_lookup
  import rob_pkg::*;
#(
  parameter int SLICES = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  // copies [4*SLICES-1:0] enable the data slices of the four stages, SLICES
  // copies each, copy [4*SLICES] the control
  input  logic [4*SLICES:0]           stall,

  input  logic                        port_valid,
  input  logic [BEAT_WIDTH-1:0]       port_data,
  input  logic [3:0]                  port_beat,
  input  logic                        port_first,
  input  logic [TAG_WIDTH-1:0]        port_tag,
  input  logic                        port_idle,

  output logic                        descriptor_lookup_enable,
  output logic [7:0]                  descriptor_lookup_index,
  // Fields that only software reads are not used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                 descriptor_data,
  output logic                        schedule_lookup_enable,
  output logic [7:0]                  schedule_lookup_index,
  input  logic [63:0]                 schedule_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                        schedule_read_valid,
  output logic [1:0]                  schedule_read_partition,
  output logic                        schedule_read_first,
  output logic                        schedule_valid,
  output logic [BEAT_WIDTH-1:0]       schedule_beat_data,
  output logic [3:0]                  schedule_beat,
  output logic                        schedule_first,

  output logic [DIGIT_WIDTH-1:0]      tile_digit,
  output logic [SLOT_WIDTH-1:0]       tile_slot,
  output logic [LIMB_WIDTH-1:0]       tile_limb,
  output logic [EGRESS_TAG_WIDTH-1:0] tile_egress_tag,
  output logic [LIMB_WIDTH-1:0]       tile_limbs,
  output logic                        lookup_idle
);

  localparam int SLICE_WIDTH = BEAT_WIDTH / SLICES;

  // Stages in order: descriptor read, descriptor, schedule read, schedule
  localparam int STAGES          = 4;
  localparam int DESCRIPTOR      = 1;
  localparam int SCHEDULE_READ   = 2;
  localparam int SCHEDULE        = 3;

  logic                                 stall_control;
  logic [STAGES-1:0]                    stage_valid;
  logic [STAGES-1:0]                    stage_first;
  logic [STAGES-1:0][3:0]               stage_beat;
  logic [STAGES-1:0][BEAT_WIDTH-1:0]    stage_data;

  assign stall_control = stall[STAGES*SLICES];

  // --------------------------------------------------------------------------
  // Table reads
  // --------------------------------------------------------------------------
  // Each table is read as a tile's first beat enters its read stage. The
  // wrapper registers the entry at the end of that stage and holds it until
  // the next tile's first beat is read, which is more than four beats later.
  assign descriptor_lookup_enable = port_valid & port_first & ~stall_control;
  assign descriptor_lookup_index  = port_tag;
  assign schedule_lookup_enable   = stage_valid[DESCRIPTOR] & stage_first[DESCRIPTOR] & ~stall_control;
  assign schedule_lookup_index    = descriptor_data[7:0];

  // --------------------------------------------------------------------------
  // Entry fields
  // --------------------------------------------------------------------------
  assign tile_digit      = descriptor_data[7:0];
  assign tile_slot       = descriptor_data[10:8];
  assign tile_limb       = descriptor_data[13:12];
  assign tile_egress_tag = schedule_data[15:0];
  assign tile_limbs      = schedule_data[33:32];

  // --------------------------------------------------------------------------
  // Stages
  // --------------------------------------------------------------------------
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic                  in_valid;
    logic                  in_first;
    logic [3:0]            in_beat;
    logic [BEAT_WIDTH-1:0] in_data;
    logic                  valid;
    logic                  first;
    logic [3:0]            beat;

    if (stage == 0) begin : g_from_port
      assign in_valid = port_valid;
      assign in_first = port_first;
      assign in_beat  = port_beat;
      assign in_data  = port_data;
    end else begin : g_from_stage
      assign in_valid = stage_valid[stage-1];
      assign in_first = stage_first[stage-1];
      assign in_beat  = stage_beat[stage-1];
      assign in_data  = stage_data[stage-1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else if (!stall_control) begin
        valid <= in_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (!stall_control) begin
        beat  <= in_beat;
        first <= in_first;
      end
    end

    assign stage_valid[stage] = valid;
    assign stage_first[stage] = first;
    assign stage_beat[stage]  = beat;

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      logic                   slice_clock;
      logic [SLICE_WIDTH-1:0] data_slice;

      clock_gate u_slice_gate (
        .clk         (clk),
        .enable      (~stall[stage*SLICES+slice]),
        .test_enable (test_mode),
        .gated_clk   (slice_clock)
      );

      always_ff @(posedge slice_clock) begin
        data_slice <= in_data[slice*SLICE_WIDTH +: SLICE_WIDTH];
      end

      assign stage_data[stage][slice*SLICE_WIDTH +: SLICE_WIDTH] = data_slice;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs to the hub
  // --------------------------------------------------------------------------
  assign schedule_read_valid     = stage_valid[SCHEDULE_READ];
  assign schedule_read_partition = stage_beat[SCHEDULE_READ][1:0];
  assign schedule_read_first     = stage_first[SCHEDULE_READ];

  assign schedule_valid     = stage_valid[SCHEDULE];
  assign schedule_beat_data = stage_data[SCHEDULE];
  assign schedule_beat      = stage_beat[SCHEDULE];
  assign schedule_first     = stage_first[SCHEDULE];

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  assign lookup_idle = port_idle & ~(|stage_valid);

endmodule
