// ==========================================================================
// partition_egress_buffer.sv
// Elastic egress buffer paced by credits
// ==========================================================================

module partition_egress_buffer
  import rob_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // From the read rotator
  input  logic                  beat_valid,
  input  logic [BEAT_WIDTH-1:0] beat_data,

  // Credits from the partition input register
  input  logic                  credit,

  // Partition output register
  output logic                  beat_sent,
  output logic                  out_valid,
  output logic [BEAT_WIDTH-1:0] out_data
);

  localparam int POINTER_WIDTH = $clog2(BUFFER_DEPTH);
  localparam int COUNT_WIDTH   = $clog2(BUFFER_DEPTH + 1);

  // Room for 31 credits, more than the top can grant before its receive entries run out
  localparam int CREDIT_WIDTH  = 5;

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  logic [BEAT_WIDTH-1:0]    entry_data [0:BUFFER_DEPTH-1];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic                     empty;
  logic                     bypass;
  logic                     push;
  logic                     pop;

  logic [CREDIT_WIDTH-1:0]  credits;
  logic                     credit_available;
  logic                     send;

  assign empty            = (count == '0);
  assign credit_available = (credits != '0) | credit;
  assign send             = credit_available & (~empty | beat_valid);
  assign bypass           = empty & beat_valid & send;
  assign push             = beat_valid & ~bypass;
  assign pop              = ~empty & send;

  // Each entry has its own clock gate instead of a load mux, open in test mode for scan
  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : gen_entry
    logic entry_clock;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == POINTER_WIDTH'(entry))),
      .test_enable (test_mode),
      .gated_clk   (entry_clock)
    );

    logic [BEAT_WIDTH-1:0] data;

    always_ff @(posedge entry_clock) begin
      data <= beat_data;
    end

    assign entry_data[entry] = data;
  end

  // --------------------------------------------------------------------------
  // Pointers and credits
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      credits       <= '0;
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
        if (read_pointer == POINTER_WIDTH'(BUFFER_DEPTH - 1)) begin
          read_pointer <= '0;
        end
        else begin
          read_pointer <= read_pointer + 1'b1;
        end
      end

      if (push && !pop) begin
        count <= count + 1'b1;
      end
      else if (pop && !push) begin
        count <= count - 1'b1;
      end

      if (credit && !send) begin
        credits <= credits + 1'b1;
      end
      else if (send && !credit) begin
        credits <= credits - 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Partition output register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= send;
    end
  end

  logic output_clock;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (test_mode),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    out_data <= empty ? beat_data : entry_data[read_pointer];
  end

  assign beat_sent = send;

endmodule
