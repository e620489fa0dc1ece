// ==========================================================================
// partition_ingress_buffer.sv
// Elastic ingress buffer with credit return
// ==========================================================================

module partition_ingress_buffer
  import rob_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  // From the partition input register
  input  logic                        in_valid,
  input  logic [BEAT_WIDTH-1:0]       in_data,
  input  logic [SLOT_WIDTH-1:0]       in_slot,
  input  logic [LIMB_WIDTH-1:0]       in_limb,
  input  logic [LOCAL_BEAT_WIDTH-1:0] in_local_beat,
  output logic                        in_credit,

  // To the write rotator
  input  logic                        head_ready,
  output logic                        head_valid,
  output logic [BEAT_WIDTH-1:0]       head_data,
  output logic [SLOT_WIDTH-1:0]       head_slot,
  output logic [LIMB_WIDTH-1:0]       head_limb,
  output logic [LOCAL_BEAT_WIDTH-1:0] head_local_beat
);

  localparam int POINTER_WIDTH = $clog2(BUFFER_DEPTH);
  localparam int COUNT_WIDTH   = $clog2(BUFFER_DEPTH + 1);

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  logic [BEAT_WIDTH-1:0]       entry_data       [0:BUFFER_DEPTH-1];
  logic [SLOT_WIDTH-1:0]       entry_slot       [0:BUFFER_DEPTH-1];
  logic [LIMB_WIDTH-1:0]       entry_limb       [0:BUFFER_DEPTH-1];
  logic [LOCAL_BEAT_WIDTH-1:0] entry_local_beat [0:BUFFER_DEPTH-1];

  logic [POINTER_WIDTH-1:0]    write_pointer;
  logic [BUFFER_DEPTH-1:0]     read_select;
  logic [COUNT_WIDTH-1:0]      count;
  logic                        empty;
  logic                        bypass;
  logic                        push;
  logic                        pop;

  assign bypass = empty & in_valid & head_ready;
  assign push   = in_valid & ~bypass;
  assign pop    = ~empty & head_ready;

  // Each entry has its own clock gate instead of a load mux, open in test mode for scan
  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : gen_entry
    logic entry_clock;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == POINTER_WIDTH'(entry))),
      .test_enable (test_mode),
      .gated_clk   (entry_clock)
    );

    logic [BEAT_WIDTH-1:0]       data;
    logic [SLOT_WIDTH-1:0]       slot;
    logic [LIMB_WIDTH-1:0]       limb;
    logic [LOCAL_BEAT_WIDTH-1:0] local_beat;

    always_ff @(posedge entry_clock) begin
      data       <= in_data;
      slot       <= in_slot;
      limb       <= in_limb;
      local_beat <= in_local_beat;
    end

    assign entry_data[entry]       = data;
    assign entry_slot[entry]       = slot;
    assign entry_limb[entry]       = limb;
    assign entry_local_beat[entry] = local_beat;
  end

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select   <= BUFFER_DEPTH'(1);
      count         <= '0;
      empty         <= 1'b1;
    end
    else begin
      if (push) begin
        if (write_pointer == POINTER_WIDTH'(BUFFER_DEPTH - 1)) begin
          write_pointer <= '0;
        end
        else begin
          write_pointer <= write_pointer + 1'b1;
        end
      end

      if (pop) begin
        read_select <= {read_select[BUFFER_DEPTH-2:0], read_select[BUFFER_DEPTH-1]};
      end

      // The empty flag is a register of its own, because the count's
      // decode ahead of the 512-bit head select was the slowest path.
      if (push && !pop) begin
        count <= count + 1'b1;
        empty <= 1'b0;
      end
      else if (pop && !push) begin
        count <= count - 1'b1;
        empty <= (count == COUNT_WIDTH'(1));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Head, falls through when empty
  // --------------------------------------------------------------------------
  // The read select is kept one-hot, because a binary pointer decoded ahead
  // of the 512-bit select was the partition's slowest path.
  logic [BEAT_WIDTH-1:0]       selected_data;
  logic [SLOT_WIDTH-1:0]       selected_slot;
  logic [LIMB_WIDTH-1:0]       selected_limb;
  logic [LOCAL_BEAT_WIDTH-1:0] selected_local_beat;

  always_comb begin
    selected_data       = '0;
    selected_slot       = '0;
    selected_limb       = '0;
    selected_local_beat = '0;
    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      selected_data       |= {BEAT_WIDTH{read_select[entry]}}       & entry_data[entry];
      selected_slot       |= {SLOT_WIDTH{read_select[entry]}}       & entry_slot[entry];
      selected_limb       |= {LIMB_WIDTH{read_select[entry]}}       & entry_limb[entry];
      selected_local_beat |= {LOCAL_BEAT_WIDTH{read_select[entry]}} & entry_local_beat[entry];
    end
  end

  assign head_valid      = ~empty | in_valid;
  assign head_data       = empty ? in_data       : selected_data;
  assign head_slot       = empty ? in_slot       : selected_slot;
  assign head_limb       = empty ? in_limb       : selected_limb;
  assign head_local_beat = empty ? in_local_beat : selected_local_beat;

  // --------------------------------------------------------------------------
  // Credit return
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit <= 1'b0;
    end
    else begin
      in_credit <= pop | bypass;
    end
  end

endmodule
