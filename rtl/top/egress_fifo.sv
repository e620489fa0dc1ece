// ==========================================================================
// egress_fifo.sv
// Receive FIFO of the east arm, reserved at credit time
// ==========================================================================

module egress_fifo
  import rob_pkg::*;
#(
  parameter int SLICES = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  input  logic                        reserve_valid,
  input  logic [EGRESS_TAG_WIDTH-1:0] reserve_egress_tag,
  output logic                        reserve_ready,

  input  logic [BEAT_WIDTH-1:0]       merge_low_data,
  input  logic [BEAT_WIDTH-1:0]       merge_high_data,
  input  logic [7:0][SLICES-1:0]      write_enable,

  input  logic                        pop,
  output logic                        head_valid,
  output logic [BEAT_WIDTH-1:0]       head_data,
  output logic [EGRESS_TAG_WIDTH-1:0] head_egress_tag,

  input  logic                        merge_idle,
  output logic                        fifo_idle
);

  localparam int ENTRIES     = 8;
  localparam int SLICE_WIDTH = BEAT_WIDTH / SLICES;

  logic [ENTRIES-1:0][BEAT_WIDTH-1:0]       entry_data;
  logic [ENTRIES-1:0][EGRESS_TAG_WIDTH-1:0] entry_egress_tag;
  logic [ENTRIES-1:0]                       entry_written;
  logic [2:0]                               reserve_pointer;
  logic [3:0]                               reserved_count;

  logic [ENTRIES-1:0]                       read_select;
  logic [SLICES-1:0][ENTRIES-1:0]           read_select_copy;

  // --------------------------------------------------------------------------
  // Reservation
  // --------------------------------------------------------------------------
  // An entry stays reserved from its credit until the cycle after its pop.
  // The pop is registered before it frees the entry, to keep out_ready, which
  // arrives late, off the count and the credit path.
  logic pop_registered;

  assign reserve_ready = (reserved_count != 4'd8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_pointer <= '0;
      reserved_count  <= '0;
      pop_registered  <= 1'b0;
    end else begin
      pop_registered <= pop;
      if (reserve_valid) begin
        reserve_pointer <= reserve_pointer + 3'd1;
      end
      if (reserve_valid && !pop_registered) begin
        reserved_count <= reserved_count + 4'd1;
      end else if (pop_registered && !reserve_valid) begin
        reserved_count <= reserved_count - 4'd1;
      end
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_tag
    logic tag_clock;

    clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (reserve_valid & (reserve_pointer == 3'(entry))),
      .test_enable (test_mode),
      .gated_clk   (tag_clock)
    );

    logic [EGRESS_TAG_WIDTH-1:0] tag;

    always_ff @(posedge tag_clock) begin
      tag <= reserve_egress_tag;
    end

    assign entry_egress_tag[entry] = tag;
  end

  // --------------------------------------------------------------------------
  // Entry write
  // --------------------------------------------------------------------------
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    // Entries 0 to 3 fill only from the low merge register and 4 to 7 only
    // from the high one, so a gated slice needs no load mux.
    logic [BEAT_WIDTH-1:0] source_data;

    assign source_data = (entry < 4) ? merge_low_data : merge_high_data;

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      logic slice_clock;

      clock_gate u_slice_gate (
        .clk         (clk),
        .enable      (write_enable[entry][slice]),
        .test_enable (test_mode),
        .gated_clk   (slice_clock)
      );

      logic [SLICE_WIDTH-1:0] data_slice;

      always_ff @(posedge slice_clock) begin
        data_slice <= source_data[slice*SLICE_WIDTH +: SLICE_WIDTH];
      end

      assign entry_data[entry][slice*SLICE_WIDTH +: SLICE_WIDTH] = data_slice;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_written[entry] <= 1'b0;
      end else if (write_enable[entry][0]) begin
        entry_written[entry] <= 1'b1;
      end else if (pop && read_select[entry]) begin
        entry_written[entry] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= ENTRIES'(1);
    end else if (pop) begin
      read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
    end
  end

  // One copy of the one-hot read pointer per data slice, kept apart by
  // synthesis
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_read_copy
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      (* keep *) always_ff @(posedge clk) begin
        if (!rst_n) begin
          read_select_copy[slice][entry] <= (entry == 0);
        end else if (pop) begin
          read_select_copy[slice][entry] <= read_select[(entry + ENTRIES - 1) % ENTRIES];
        end
      end
    end
  end

  assign head_valid = |(entry_written & read_select);

  always_comb begin
    head_data       = '0;
    head_egress_tag = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        head_data[slice*SLICE_WIDTH +: SLICE_WIDTH] = head_data[slice*SLICE_WIDTH +: SLICE_WIDTH]
                                                    | ({SLICE_WIDTH{read_select_copy[slice][entry]}}
                                                       & entry_data[entry][slice*SLICE_WIDTH +: SLICE_WIDTH]);
      end
      head_egress_tag = head_egress_tag | ({EGRESS_TAG_WIDTH{read_select[entry]}} & entry_egress_tag[entry]);
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  assign fifo_idle = merge_idle & (reserved_count == 4'd0);

endmodule
