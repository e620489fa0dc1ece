// ==========================================================================
// partition_read_sequencer.sv
// Release queue and per-bank read addresses
// ==========================================================================

module partition_read_sequencer
  import rob_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     hold,

  // From the release input register
  input  logic                                     release_valid,
  input  logic [SLOT_WIDTH-1:0]                    release_slot,
  input  logic [LIMB_WIDTH-1:0]                    release_limbs,

  // Egress buffer room
  input  logic                                     beat_sent,

  // Bank read ports
  output logic [BANKS-1:0]                         read_enable,
  output logic [BANKS-1:0][BANK_ADDRESS_WIDTH-1:0] read_address,

  // Beat issued with the read addresses
  output logic                                     read_valid,
  output logic [PHASE_WIDTH-1:0]                   read_phase,
  output logic [LIMB_WIDTH-1:0]                    read_limbs,
  output logic                                     read_last,
  output logic [SLOT_WIDTH-1:0]                    read_slot,

  // Read data captured
  input  logic                                     captured_valid,
  input  logic                                     captured_last,
  input  logic [SLOT_WIDTH-1:0]                    captured_slot,
  output logic                                     drained_valid,
  output logic [SLOT_WIDTH-1:0]                    drained_slot
);

  localparam int POINTER_WIDTH  = $clog2(SLOTS);
  localparam int COUNT_WIDTH    = $clog2(SLOTS + 1);
  localparam int RESERVED_WIDTH = $clog2(BUFFER_DEPTH + 1);

  // --------------------------------------------------------------------------
  // Release queue
  // --------------------------------------------------------------------------
  logic [SLOT_WIDTH-1:0]        queue_slot  [0:SLOTS-1];
  logic [LIMB_WIDTH-1:0]        queue_limbs [0:SLOTS-1];
  logic [POINTER_WIDTH-1:0]     write_pointer;
  logic [POINTER_WIDTH-1:0]     read_pointer;
  logic [COUNT_WIDTH-1:0]       count;
  logic                         empty;
  logic                         pop;

  logic                         head_valid;
  logic [SLOT_WIDTH-1:0]        head_slot;
  logic [LIMB_WIDTH-1:0]        head_limbs;

  // A release is always queued, and the first read can take it from the input register
  assign empty      = (count == '0);
  assign head_valid = ~empty | release_valid;
  assign head_slot  = empty ? release_slot  : queue_slot[read_pointer];
  assign head_limbs = empty ? release_limbs : queue_limbs[read_pointer];

  always_ff @(posedge clk) begin
    if (release_valid) begin
      queue_slot[write_pointer]  <= release_slot;
      queue_limbs[write_pointer] <= release_limbs;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end
    else begin
      if (release_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end

      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end

      if (release_valid && !pop) begin
        count <= count + 1'b1;
      end
      else if (pop && !release_valid) begin
        count <= count - 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------
  // Every beat issued and not yet sent holds an egress buffer entry, so the buffer never overflows
  logic [RESERVED_WIDTH-1:0]    reserved;
  logic [EGRESS_BEAT_WIDTH-1:0] egress_beat;
  logic                         issue;
  logic                         last_beat;

  assign issue     = head_valid & ~hold & (reserved < RESERVED_WIDTH'(BUFFER_DEPTH));
  assign last_beat = (egress_beat == EGRESS_BEAT_WIDTH'(LOCAL_EGRESS_BEATS - 1));
  assign pop       = issue & last_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved    <= '0;
      egress_beat <= '0;
    end
    else begin
      if (issue && !beat_sent) begin
        reserved <= reserved + 1'b1;
      end
      else if (beat_sent && !issue) begin
        reserved <= reserved - 1'b1;
      end

      if (issue) begin
        egress_beat <= egress_beat + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read addresses
  // --------------------------------------------------------------------------
  // Beat e = 4m + q reads bank b at limb ((b div 2) - q) mod 4, word 16s + 4m + l
  logic [PHASE_WIDTH-1:0]      phase;
  logic [LOCAL_BEAT_WIDTH-1:0] local_beat;
  logic [BANKS-1:0][LIMB_WIDTH-1:0] bank_limb;

  assign phase      = egress_beat[0 +: PHASE_WIDTH];
  assign local_beat = egress_beat[PHASE_WIDTH +: LOCAL_BEAT_WIDTH];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_limb[bank] = LIMB_WIDTH'(bank / 2) - LIMB_WIDTH'(phase);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= '0;
      read_valid  <= 1'b0;
    end
    else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        read_enable[bank] <= issue & (bank_limb[bank] <= head_limbs);
      end
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_address[bank] <= {head_slot, local_beat, bank_limb[bank]};
    end
    read_phase <= phase;
    read_limbs <= head_limbs;
    read_last  <= last_beat;
    read_slot  <= head_slot;
  end

  // --------------------------------------------------------------------------
  // Drained report
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained_valid <= 1'b0;
    end
    else begin
      drained_valid <= captured_valid & captured_last;
    end
  end

  always_ff @(posedge clk) begin
    drained_slot <= captured_slot;
  end

endmodule
