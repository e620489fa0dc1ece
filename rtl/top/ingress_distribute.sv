// ==========================================================================
// ingress_distribute.sv
// Slot check, hub register and partition credits
// ==========================================================================

module ingress_distribute
  import rob_pkg::*;
#(
  parameter int SLICES = 8
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    test_mode,

  input  logic                                    schedule_read_valid,
  input  logic [1:0]                              schedule_read_partition,
  input  logic                                    schedule_read_first,
  input  logic                                    schedule_valid,
  input  logic [BEAT_WIDTH-1:0]                   schedule_beat_data,
  input  logic [3:0]                              schedule_beat,
  input  logic                                    schedule_first,
  input  logic [DIGIT_WIDTH-1:0]                  tile_digit,
  input  logic [SLOT_WIDTH-1:0]                   tile_slot,
  input  logic [LIMB_WIDTH-1:0]                   tile_limb,
  input  logic [EGRESS_TAG_WIDTH-1:0]             tile_egress_tag,
  input  logic [LIMB_WIDTH-1:0]                   tile_limbs,
  input  logic                                    lookup_idle,

  input  logic [SLOTS-1:0]                        slots_claimed,
  input  logic [SLOTS-1:0][DIGIT_WIDTH-1:0]       slot_owner,
  input  logic [SLOTS-1:0][LIMBS-1:0]             slot_accepted,
  input  logic [SLOTS-1:0][LIMB_WIDTH-1:0]        slot_limbs,

  output logic [SLICES:0]                         port_stall,
  output logic [4*SLICES:0]                       lookup_stall,

  output logic [PARTITIONS-1:0]                   partition_in_valid,
  output logic [BEAT_WIDTH-1:0]                   partition_in_data,
  output logic [SLOT_WIDTH-1:0]                   partition_in_slot,
  output logic [LIMB_WIDTH-1:0]                   partition_in_limb,
  output logic [LOCAL_BEAT_WIDTH-1:0]             partition_in_beat,
  input  logic [PARTITIONS-1:0]                   partition_in_credit,

  output logic                                    claim_valid,
  output logic                                    claim_new,
  output logic [SLOT_WIDTH-1:0]                   claim_slot,
  output logic [DIGIT_WIDTH-1:0]                  claim_digit,
  output logic [LIMB_WIDTH-1:0]                   claim_limb,
  output logic [LIMB_WIDTH-1:0]                   claim_limbs,
  output logic [EGRESS_TAG_WIDTH-1:0]             claim_egress_tag,

  output logic                                    limb_error,
  output logic                                    ingress_idle
);

  localparam int CREDIT_WIDTH = $clog2(BUFFER_DEPTH + 1);

  logic                                  stall;
  logic                                  stall_next;
  logic                                  advance;
  logic                                  next_valid;
  logic                                  next_first;
  logic [1:0]                            next_partition;

  logic                                  slot_join;
  logic                                  slot_conflict;
  logic                                  limb_range_error;
  logic                                  check_stall;
  logic                                  credit_stall;
  logic                                  tile_discard;
  logic                                  discard;
  logic                                  first_advance;
  logic                                  tile_clock;

  logic [PARTITIONS-1:0]                 send;
  logic [PARTITIONS-1:0]                 credit_available;
  logic [PARTITIONS-1:0][CREDIT_WIDTH-1:0] credit_count;
  logic [PARTITIONS-1:0]                 credit_full;

  logic [SLICES:0]                       port_stall_copy;
  logic [4*SLICES:0]                     lookup_stall_copy;

  // --------------------------------------------------------------------------
  // Slot check
  // --------------------------------------------------------------------------
  // The check uses the descriptor entry that the table wrapper holds for the
  // tile, both while its first beat waits in the schedule read stage and
  // while it is held in the schedule stage. A tile joins the digit held on
  // its slot only if the slot is owned by its digit and its limb is below
  // the limb count of the claim and not yet accepted; it is then accepted
  // whatever its own lookup's limb count. Every other tile is range-checked
  // against its own lookup, and one in range waits for a claimed slot.
  assign slot_join        = slots_claimed[tile_slot]
                          & (slot_owner[tile_slot] == tile_digit)
                          & (tile_limb <= slot_limbs[tile_slot])
                          & ~slot_accepted[tile_slot][tile_limb];
  assign slot_conflict    = slots_claimed[tile_slot] & ~slot_join;
  assign limb_range_error = ~slot_join & (tile_limb > tile_limbs);

  // --------------------------------------------------------------------------
  // Stall for the next cycle
  // --------------------------------------------------------------------------
  // The stall is decided one cycle ahead for the beat that will sit in the
  // schedule stage, so that every wide enable comes straight from a register.
  // The schedule entry is not yet registered when a first beat arrives from
  // the schedule read stage, so a first beat that fails the check waits one cycle
  // before an out-of-range limb is seen and discarded. Credit returns of the
  // current cycle are left out to keep the path from the partitions short.
  assign next_valid     = stall ? schedule_valid : schedule_read_valid;
  assign next_first     = stall ? schedule_first : schedule_read_first;
  assign next_partition = stall ? schedule_beat[1:0] : schedule_read_partition;

  assign check_stall = next_first & slot_conflict & ~(stall & schedule_first & limb_range_error);

  assign advance = schedule_valid & ~stall;

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_credit_check
    assign credit_available[partition] = (credit_count[partition] > CREDIT_WIDTH'(1))
                                       | ((credit_count[partition] == CREDIT_WIDTH'(1))
                                          & ~(advance & (schedule_beat[1:0] == 2'(partition))));
  end

  assign credit_stall = ~credit_available[next_partition];
  assign stall_next   = next_valid & (check_stall | credit_stall);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= stall_next;
    end
  end

  // Copies of the stall for the wide enables, kept apart by synthesis
  for (genvar copy = 0; copy <= SLICES; copy++) begin : g_port_stall
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_stall_copy[copy] <= 1'b0;
      end else begin
        port_stall_copy[copy] <= stall_next;
      end
    end
  end

  for (genvar copy = 0; copy <= 4 * SLICES; copy++) begin : g_lookup_stall
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        lookup_stall_copy[copy] <= 1'b0;
      end else begin
        lookup_stall_copy[copy] <= stall_next;
      end
    end
  end

  assign port_stall   = port_stall_copy;
  assign lookup_stall = lookup_stall_copy;

  // --------------------------------------------------------------------------
  // Discard and send
  // --------------------------------------------------------------------------
  assign first_advance = advance & schedule_first;
  assign discard       = schedule_first ? limb_range_error : tile_discard;

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_send
    assign send[partition] = advance & ~discard & (schedule_beat[1:0] == 2'(partition));
  end

  // --------------------------------------------------------------------------
  // Hub register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partition_in_valid <= '0;
      limb_error         <= 1'b0;
    end else begin
      partition_in_valid <= send;
      limb_error         <= first_advance & limb_range_error;
    end
  end

  // The broadcast data follows the schedule stage without an enable, and
  // only the per-partition valid marks a beat.
  always_ff @(posedge clk) begin
    partition_in_data <= schedule_beat_data;
    partition_in_beat <= schedule_beat[3:2];
  end

  // The tile fields and the claim load together on a tile's first beat
  clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (first_advance),
    .test_enable (test_mode),
    .gated_clk   (tile_clock)
  );

  always_ff @(posedge tile_clock) begin
    partition_in_slot <= tile_slot;
    partition_in_limb <= tile_limb;
    tile_discard      <= limb_range_error;
  end

  // --------------------------------------------------------------------------
  // Claim
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_valid <= 1'b0;
    end else begin
      claim_valid <= first_advance & ~limb_range_error;
    end
  end

  always_ff @(posedge tile_clock) begin
    claim_new        <= ~slots_claimed[tile_slot];
    claim_slot       <= tile_slot;
    claim_digit      <= tile_digit;
    claim_limb       <= tile_limb;
    claim_limbs      <= tile_limbs;
    claim_egress_tag <= tile_egress_tag;
  end

  // --------------------------------------------------------------------------
  // Partition credits
  // --------------------------------------------------------------------------
  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count[partition] <= CREDIT_WIDTH'(BUFFER_DEPTH);
      end else if (send[partition] != partition_in_credit[partition]) begin
        if (send[partition]) begin
          credit_count[partition] <= credit_count[partition] - CREDIT_WIDTH'(1);
        end else begin
          credit_count[partition] <= credit_count[partition] + CREDIT_WIDTH'(1);
        end
      end
    end

    assign credit_full[partition] = (credit_count[partition] == CREDIT_WIDTH'(BUFFER_DEPTH));
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  assign ingress_idle = lookup_idle & ~(|partition_in_valid) & ~claim_valid & (&credit_full);

endmodule
