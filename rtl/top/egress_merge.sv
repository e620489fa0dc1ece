// ==========================================================================
// egress_merge.sv
// Egress credits in beat order and hub merge
// ==========================================================================

module egress_merge
  import rob_pkg::*;
#(
  parameter int SLICES = 8
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_mode,

  input  logic                                  release_valid,
  input  logic [EGRESS_TAG_WIDTH-1:0]           release_egress_tag,

  output logic [PARTITIONS-1:0]                 partition_out_credit,
  input  logic [PARTITIONS-1:0]                 partition_out_valid,
  input  logic [PARTITIONS-1:0][BEAT_WIDTH-1:0] partition_out_data,

  input  logic                                  reserve_ready,
  output logic                                  reserve_valid,
  output logic [EGRESS_TAG_WIDTH-1:0]           reserve_egress_tag,

  output logic [BEAT_WIDTH-1:0]                 merge_low_data,
  output logic [BEAT_WIDTH-1:0]                 merge_high_data,
  output logic [7:0][SLICES-1:0]                write_enable,
  output logic                                  merge_idle
);

  // A slot is freed when the partitions have read it into their egress
  // buffers, which can be before its last credit, so it can be claimed and
  // released again while its previous digit still waits here. A digit behind
  // the head has had no credit and keeps its slot unless a partition buffer
  // holds all its local beats, so one entry more than SLOTS is enough.
  localparam int QUEUE_DEPTH = SLOTS + 1 + BUFFER_DEPTH / LOCAL_EGRESS_BEATS;
  localparam int QUEUE_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam int SLICE_WIDTH = BEAT_WIDTH / SLICES;

  logic [EGRESS_TAG_WIDTH-1:0]            queue_tag [QUEUE_DEPTH];
  logic [QUEUE_WIDTH-1:0]                 queue_write;
  logic [QUEUE_WIDTH-1:0]                 queue_read;
  logic [QUEUE_WIDTH-1:0]                 queue_write_next;
  logic [QUEUE_WIDTH-1:0]                 queue_read_next;
  logic [COUNT_WIDTH-1:0]                 queue_count;
  logic                                   digit_active;
  logic                                   digit_done;

  logic [5:0]                             egress_beat;
  logic                                   credit_grant;

  logic [PARTITIONS-1:0][1:0]             return_count;
  logic                                   low_from_first;
  logic                                   high_from_first;
  logic                                   low_return;
  logic                                   high_return;
  logic [1:0]                             low_entry;
  logic [1:0]                             high_entry;
  logic [7:0]                             write_entry;

  logic [7:0][SLICES-1:0]                 write_enable_copy;

  // --------------------------------------------------------------------------
  // Released digits
  // --------------------------------------------------------------------------
  assign digit_active = (queue_count != '0);
  assign digit_done   = credit_grant & (egress_beat == 6'd63);

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic entry_clock;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (release_valid & (queue_write == QUEUE_WIDTH'(entry))),
      .test_enable (test_mode),
      .gated_clk   (entry_clock)
    );

    logic [EGRESS_TAG_WIDTH-1:0] tag;

    always_ff @(posedge entry_clock) begin
      tag <= release_egress_tag;
    end

    assign queue_tag[entry] = tag;
  end

  assign queue_write_next = (queue_write == QUEUE_WIDTH'(QUEUE_DEPTH - 1)) ? '0 : queue_write + QUEUE_WIDTH'(1);
  assign queue_read_next  = (queue_read == QUEUE_WIDTH'(QUEUE_DEPTH - 1)) ? '0 : queue_read + QUEUE_WIDTH'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (release_valid) begin
        queue_write <= queue_write_next;
      end
      if (digit_done) begin
        queue_read <= queue_read_next;
      end
      if (release_valid && !digit_done) begin
        queue_count <= queue_count + COUNT_WIDTH'(1);
      end else if (digit_done && !release_valid) begin
        queue_count <= queue_count - COUNT_WIDTH'(1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------
  // Egress beat j is granted to partition (j div 4) mod 4, and each grant
  // reserves the next entry of the receive FIFO.
  assign credit_grant       = digit_active & reserve_ready;
  assign reserve_valid      = credit_grant;
  assign reserve_egress_tag = queue_tag[queue_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_beat <= '0;
    end else if (credit_grant) begin
      egress_beat <= egress_beat + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partition_out_credit <= '0;
    end else begin
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        partition_out_credit[partition] <= credit_grant & (egress_beat[3:2] == 2'(partition));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Return order
  // --------------------------------------------------------------------------
  // The k-th beat back from partition p is egress beat 16m + 4p + q with
  // q = k mod 4, so it fills FIFO entry 4(p mod 2) + q. Partitions 0 and 2
  // share entries 0 to 3 and partitions 1 and 3 entries 4 to 7.
  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_return
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        return_count[partition] <= '0;
      end else if (partition_out_valid[partition]) begin
        return_count[partition] <= return_count[partition] + 2'd1;
      end
    end
  end

  assign low_from_first  = partition_out_valid[0];
  assign high_from_first = partition_out_valid[1];
  assign low_entry       = low_from_first ? return_count[0] : return_count[2];
  assign high_entry      = high_from_first ? return_count[1] : return_count[3];

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      write_entry[entry]     = (partition_out_valid[0] | partition_out_valid[2]) & (low_entry == 2'(entry));
      write_entry[entry + 4] = (partition_out_valid[1] | partition_out_valid[3]) & (high_entry == 2'(entry));
    end
  end

  // --------------------------------------------------------------------------
  // Merge registers
  // --------------------------------------------------------------------------
  // Each slice is clocked only in a cycle that returns a beat to it
  assign low_return  = partition_out_valid[0] | partition_out_valid[2];
  assign high_return = partition_out_valid[1] | partition_out_valid[3];

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_merge_slice
    logic low_clock;
    logic high_clock;

    clock_gate u_low_gate (
      .clk         (clk),
      .enable      (low_return),
      .test_enable (test_mode),
      .gated_clk   (low_clock)
    );

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      (high_return),
      .test_enable (test_mode),
      .gated_clk   (high_clock)
    );

    logic [SLICE_WIDTH-1:0] low_slice;
    logic [SLICE_WIDTH-1:0] high_slice;

    // Partitions that share a register never return together, because a
    // grant for an entry waits until its previous beat has left, so an
    // AND-OR of their valids selects the beat.
    always_ff @(posedge low_clock) begin
      low_slice <= ({SLICE_WIDTH{partition_out_valid[0]}} & partition_out_data[0][slice*SLICE_WIDTH +: SLICE_WIDTH])
                 | ({SLICE_WIDTH{partition_out_valid[2]}} & partition_out_data[2][slice*SLICE_WIDTH +: SLICE_WIDTH]);
    end

    always_ff @(posedge high_clock) begin
      high_slice <= ({SLICE_WIDTH{partition_out_valid[1]}} & partition_out_data[1][slice*SLICE_WIDTH +: SLICE_WIDTH])
                  | ({SLICE_WIDTH{partition_out_valid[3]}} & partition_out_data[3][slice*SLICE_WIDTH +: SLICE_WIDTH]);
    end

    assign merge_low_data[slice*SLICE_WIDTH +: SLICE_WIDTH]  = low_slice;
    assign merge_high_data[slice*SLICE_WIDTH +: SLICE_WIDTH] = high_slice;
  end

  // One copy of each entry strobe per data slice of the FIFO, kept apart by
  // synthesis
  for (genvar entry = 0; entry < 8; entry++) begin : g_write_entry
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_write_copy
      (* keep *) always_ff @(posedge clk) begin
        if (!rst_n) begin
          write_enable_copy[entry][slice] <= 1'b0;
        end else begin
          write_enable_copy[entry][slice] <= write_entry[entry];
        end
      end
    end
  end

  assign write_enable = write_enable_copy;

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  assign merge_idle = ~digit_active & ~(|partition_out_credit) & ~(|write_enable_copy);

endmodule
