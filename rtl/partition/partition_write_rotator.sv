// ==========================================================================
// partition_write_rotator.sv
// Lane rotation by limb and bank write register
// ==========================================================================

module partition_write_rotator
  import rob_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Accepted head of the ingress buffer
  input  logic                                  head_valid,
  input  logic [BEAT_WIDTH-1:0]                 head_data,
  input  logic [SLOT_WIDTH-1:0]                 head_slot,
  input  logic [LIMB_WIDTH-1:0]                 head_limb,
  input  logic [LOCAL_BEAT_WIDTH-1:0]           head_local_beat,

  // Bank write port
  output logic [BANKS-1:0]                      write_enable,
  output logic [BANK_ADDRESS_WIDTH-1:0]         write_address,
  output logic [BANKS-1:0][BANK_WIDTH-1:0]      write_data,

  // Landed report
  output logic                                  landed_valid,
  output logic [SLOT_WIDTH-1:0]                 landed_slot,
  output logic [LIMB_WIDTH-1:0]                 landed_limb
);

  // --------------------------------------------------------------------------
  // Rotation
  // --------------------------------------------------------------------------
  // Pair i of limb l goes to bank (i + 2l) mod 8, so bank b takes pair (b - 2l) mod 8
  logic [BANKS-1:0][BANK_WIDTH-1:0] pair;
  logic [BANKS-1:0][BANK_WIDTH-1:0] rotated;

  assign pair = head_data;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      rotated[bank] = pair[(bank - 2 * int'(head_limb)) & (BANKS - 1)];
    end
  end

  // --------------------------------------------------------------------------
  // Write register
  // --------------------------------------------------------------------------
  // One enable per bank to keep the fanout into each clock gate local
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
    end
    else begin
      write_enable <= {BANKS{head_valid}};
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {head_slot, head_local_beat, head_limb};
    write_data    <= rotated;
  end

  // --------------------------------------------------------------------------
  // Landed report
  // --------------------------------------------------------------------------
  logic last_beat_written;

  assign last_beat_written = write_enable[0] & (write_address[LIMB_WIDTH +: LOCAL_BEAT_WIDTH] == LOCAL_BEAT_WIDTH'(LOCAL_BEATS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed_valid <= 1'b0;
    end
    else begin
      landed_valid <= last_beat_written;
    end
  end

  always_ff @(posedge clk) begin
    landed_slot <= write_address[LIMB_WIDTH + LOCAL_BEAT_WIDTH +: SLOT_WIDTH];
    landed_limb <= write_address[0 +: LIMB_WIDTH];
  end

endmodule
