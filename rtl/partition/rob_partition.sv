// ==========================================================================
// rob_partition.sv
// Hardened partition of the reorder buffer
// ==========================================================================

module rob_partition
  import rob_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Ingress
  input  logic                     in_valid,
  input  logic [BEAT_WIDTH-1:0]    in_data,
  input  logic [SLOT_WIDTH-1:0]    in_slot,
  input  logic [LIMB_WIDTH-1:0]    in_limb,
  input  logic [LOCAL_BEAT_WIDTH-1:0] in_beat,
  output logic                     in_credit,
  output logic                     landed_valid,
  output logic [SLOT_WIDTH-1:0]    landed_slot,
  output logic [LIMB_WIDTH-1:0]    landed_limb,

  // Release and egress
  input  logic                     release_valid,
  input  logic [SLOT_WIDTH-1:0]    release_slot,
  input  logic [LIMB_WIDTH-1:0]    release_limbs,
  output logic                     drained_valid,
  output logic [SLOT_WIDTH-1:0]    drained_slot,
  input  logic                     out_credit,
  output logic                     out_valid,
  output logic [BEAT_WIDTH-1:0]    out_data,

  // BIST
  input  logic                     bist_start,
  output logic                     bist_busy,
  output logic                     bist_done,
  output logic [BANKS-1:0]         bist_fail,

  // Test
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [SCAN_SEGMENTS-1:0] scan_in,
  output logic [SCAN_SEGMENTS-1:0] scan_out
);

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Partition input register
  // --------------------------------------------------------------------------
  // test_mode is static and is used without a register, because a scan flop in its path would open the bank gates while shifting
  logic                        input_valid;
  logic [BEAT_WIDTH-1:0]       input_data;
  logic [SLOT_WIDTH-1:0]       input_slot;
  logic [LIMB_WIDTH-1:0]       input_limb;
  logic [LOCAL_BEAT_WIDTH-1:0] input_local_beat;
  logic                        input_release_valid;
  logic [SLOT_WIDTH-1:0]       input_release_slot;
  logic [LIMB_WIDTH-1:0]       input_release_limbs;
  logic                        input_credit;
  logic                        input_bist_start;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid         <= 1'b0;
      input_release_valid <= 1'b0;
      input_credit        <= 1'b0;
      input_bist_start    <= 1'b0;
    end
    else begin
      input_valid         <= in_valid;
      input_release_valid <= release_valid;
      input_credit        <= out_credit;
      input_bist_start    <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    input_data          <= in_data;
    input_slot          <= in_slot;
    input_limb          <= in_limb;
    input_local_beat    <= in_beat;
    input_release_slot  <= release_slot;
    input_release_limbs <= release_limbs;
  end

  // --------------------------------------------------------------------------
  // Ingress buffer
  // --------------------------------------------------------------------------
  logic                        head_ready;
  logic                        head_valid;
  logic [BEAT_WIDTH-1:0]       head_data;
  logic [SLOT_WIDTH-1:0]       head_slot;
  logic [LIMB_WIDTH-1:0]       head_limb;
  logic [LOCAL_BEAT_WIDTH-1:0] head_local_beat;

  // Writes wait while the BIST owns the banks
  assign head_ready = ~bist_busy;

  partition_ingress_buffer u_ingress_buffer (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_mode       (test_mode),
    .in_valid        (input_valid),
    .in_data         (input_data),
    .in_slot         (input_slot),
    .in_limb         (input_limb),
    .in_local_beat   (input_local_beat),
    .in_credit       (in_credit),
    .head_ready      (head_ready),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_slot       (head_slot),
    .head_limb       (head_limb),
    .head_local_beat (head_local_beat)
  );

  // --------------------------------------------------------------------------
  // Write rotator
  // --------------------------------------------------------------------------
  logic [BANKS-1:0]                    write_enable;
  logic [BANK_ADDRESS_WIDTH-1:0]       write_address;
  logic [BANKS-1:0][BANK_WIDTH-1:0]    write_data;

  partition_write_rotator u_write_rotator (
    .clk             (clk),
    .rst_n           (reset_n),
    .head_valid      (head_valid & head_ready),
    .head_data       (head_data),
    .head_slot       (head_slot),
    .head_limb       (head_limb),
    .head_local_beat (head_local_beat),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .landed_valid    (landed_valid),
    .landed_slot     (landed_slot),
    .landed_limb     (landed_limb)
  );

  // --------------------------------------------------------------------------
  // Read sequencer
  // --------------------------------------------------------------------------
  logic                                     beat_sent;
  logic [BANKS-1:0]                         read_enable;
  logic [BANKS-1:0][BANK_ADDRESS_WIDTH-1:0] read_address;
  logic                                     read_valid;
  logic [PHASE_WIDTH-1:0]                   read_phase;
  logic [LIMB_WIDTH-1:0]                    read_limbs;
  logic                                     read_last;
  logic [SLOT_WIDTH-1:0]                    read_slot;
  logic                                     captured_valid;
  logic                                     captured_last;
  logic [SLOT_WIDTH-1:0]                    captured_slot;

  partition_read_sequencer u_read_sequencer (
    .clk            (clk),
    .rst_n          (reset_n),
    .hold           (bist_busy),
    .release_valid  (input_release_valid),
    .release_slot   (input_release_slot),
    .release_limbs  (input_release_limbs),
    .beat_sent      (beat_sent),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_valid     (read_valid),
    .read_phase     (read_phase),
    .read_limbs     (read_limbs),
    .read_last      (read_last),
    .read_slot      (read_slot),
    .captured_valid (captured_valid),
    .captured_last  (captured_last),
    .captured_slot  (captured_slot),
    .drained_valid  (drained_valid),
    .drained_slot   (drained_slot)
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  logic [BANKS-1:0][BANK_WIDTH-1:0]    bank_data;
  logic [BANKS-1:0]                    bist_select;
  logic [BANKS-1:0]                    bist_write_enable;
  logic [BANK_ADDRESS_WIDTH-1:0]       bist_write_address;
  logic [BANKS-1:0]                    bist_write_value;
  logic [BANKS-1:0]                    bist_read_enable;
  logic [BANK_ADDRESS_WIDTH-1:0]       bist_read_address;

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    bank_ram u_bank (
      .clk                (clk),
      .test_mode          (test_mode),
      .write_enable       (write_enable[bank]),
      .write_address      (write_address),
      .write_data         (write_data[bank]),
      .read_enable        (read_enable[bank]),
      .read_address       (read_address[bank]),
      .read_data          (bank_data[bank]),
      .bist_select        (bist_select[bank]),
      .bist_write_enable  (bist_write_enable[bank]),
      .bist_write_address (bist_write_address),
      .bist_write_data    ({BANK_WIDTH{bist_write_value[bank]}}),
      .bist_read_enable   (bist_read_enable[bank]),
      .bist_read_address  (bist_read_address)
    );
  end

  // --------------------------------------------------------------------------
  // Read rotator
  // --------------------------------------------------------------------------
  logic [BANKS-1:0][BANK_WIDTH-1:0]    read_data;
  logic [BEAT_WIDTH-1:0]               beat_data;

  partition_read_rotator u_read_rotator (
    .clk            (clk),
    .rst_n          (reset_n),
    .bank_data      (bank_data),
    .read_valid     (read_valid),
    .read_phase     (read_phase),
    .read_limbs     (read_limbs),
    .read_last      (read_last),
    .read_slot      (read_slot),
    .read_data      (read_data),
    .captured_valid (captured_valid),
    .captured_last  (captured_last),
    .captured_slot  (captured_slot),
    .beat_data      (beat_data)
  );

  // --------------------------------------------------------------------------
  // Egress buffer
  // --------------------------------------------------------------------------
  partition_egress_buffer u_egress_buffer (
    .clk        (clk),
    .rst_n      (reset_n),
    .test_mode  (test_mode),
    .beat_valid (captured_valid),
    .beat_data  (beat_data),
    .credit     (input_credit),
    .beat_sent  (beat_sent),
    .out_valid  (out_valid),
    .out_data   (out_data)
  );

  // --------------------------------------------------------------------------
  // BIST
  // --------------------------------------------------------------------------
  partition_bist u_bist (
    .clk           (clk),
    .rst_n         (reset_n),
    .start         (input_bist_start),
    .bank_select   (bist_select),
    .write_enable  (bist_write_enable),
    .write_address (bist_write_address),
    .write_value   (bist_write_value),
    .read_enable   (bist_read_enable),
    .read_address  (bist_read_address),
    .read_data     (read_data),
    .busy          (bist_busy),
    .done          (bist_done),
    .fail          (bist_fail)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  // The twelve segments are stitched after placement, so scan_out is tied low and scan_in and scan_en stay unread here
  assign scan_out = '0;

endmodule
