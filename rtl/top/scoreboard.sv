// ==========================================================================
// scoreboard.sv
// Slot table, landed masks and oldest-ready release
// ==========================================================================

module scoreboard
  import rob_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    test_mode,

  input  logic                                    claim_valid,
  input  logic                                    claim_new,
  input  logic [SLOT_WIDTH-1:0]                   claim_slot,
  input  logic [DIGIT_WIDTH-1:0]                  claim_digit,
  input  logic [LIMB_WIDTH-1:0]                   claim_limb,
  input  logic [LIMB_WIDTH-1:0]                   claim_limbs,
  input  logic [EGRESS_TAG_WIDTH-1:0]             claim_egress_tag,

  input  logic [PARTITIONS-1:0]                   landed_valid,
  input  logic [PARTITIONS-1:0][SLOT_WIDTH-1:0]   landed_slot,
  input  logic [PARTITIONS-1:0][LIMB_WIDTH-1:0]   landed_limb,
  input  logic [PARTITIONS-1:0]                   drained_valid,
  input  logic [PARTITIONS-1:0][SLOT_WIDTH-1:0]   drained_slot,

  output logic [SLOTS-1:0]                        slots_claimed,
  output logic [SLOTS-1:0]                        slots_released,
  output logic [SLOTS-1:0][DIGIT_WIDTH-1:0]       slot_owner,
  output logic [SLOTS-1:0][LIMBS-1:0]             slot_accepted,
  output logic [SLOTS-1:0][LIMB_WIDTH-1:0]        slot_limbs,

  output logic                                    release_valid,
  output logic [SLOT_WIDTH-1:0]                   release_slot,
  output logic [LIMB_WIDTH-1:0]                   release_limbs,
  output logic [EGRESS_TAG_WIDTH-1:0]             release_egress_tag,

  input  logic                                    ingress_idle,
  input  logic                                    egress_idle,
  output logic                                    datapath_idle
);

  logic [SLOTS-1:0][EGRESS_TAG_WIDTH-1:0]       slot_egress_tag;
  logic [SLOTS-1:0][PARTITIONS-1:0][LIMBS-1:0]  landed;
  logic [SLOTS-1:0][PARTITIONS-1:0]             drained;
  logic [SLOTS-1:0][SLOTS-1:0]                  older;

  logic [SLOTS-1:0]                             claim_hit;
  logic [SLOTS-1:0]                             claim_new_hit;
  logic [SLOTS-1:0][PARTITIONS-1:0][LIMBS-1:0]  landed_hit;
  logic [SLOTS-1:0][PARTITIONS-1:0]             drained_next;
  logic [SLOTS-1:0]                             slot_free;
  logic [SLOTS-1:0]                             ready;
  logic [SLOTS-1:0]                             grant;

  logic [SLOT_WIDTH-1:0]                        grant_slot;
  logic [LIMB_WIDTH-1:0]                        grant_limbs;
  logic [EGRESS_TAG_WIDTH-1:0]                  grant_egress_tag;

  // --------------------------------------------------------------------------
  // Slot state
  // --------------------------------------------------------------------------
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [LIMBS-1:0] limb_mask;

    assign claim_hit[slot]     = claim_valid & (claim_slot == SLOT_WIDTH'(slot));
    assign claim_new_hit[slot] = claim_hit[slot] & claim_new;

    for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_partition
      for (genvar limb = 0; limb < LIMBS; limb++) begin : g_limb
        assign landed_hit[slot][partition][limb] = landed_valid[partition]
                                                 & (landed_slot[partition] == SLOT_WIDTH'(slot))
                                                 & (landed_limb[partition] == LIMB_WIDTH'(limb));
      end

      assign drained_next[slot][partition] = drained[slot][partition]
                                           | (drained_valid[partition] & (drained_slot[partition] == SLOT_WIDTH'(slot)));
    end

    // Free once every partition has read the slot out
    assign slot_free[slot] = &drained_next[slot];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slots_claimed[slot]  <= 1'b0;
        slots_released[slot] <= 1'b0;
        slot_accepted[slot]  <= '0;
        landed[slot]         <= '0;
        drained[slot]        <= '0;
      end else if (slot_free[slot]) begin
        slots_claimed[slot]  <= 1'b0;
        slots_released[slot] <= 1'b0;
        slot_accepted[slot]  <= '0;
        landed[slot]         <= '0;
        drained[slot]        <= '0;
      end else begin
        if (claim_new_hit[slot]) begin
          slots_claimed[slot] <= 1'b1;
          slot_accepted[slot] <= LIMBS'(1) << claim_limb;
        end else if (claim_hit[slot]) begin
          slot_accepted[slot][claim_limb] <= 1'b1;
        end
        if (grant[slot]) begin
          slots_released[slot] <= 1'b1;
        end
        landed[slot]  <= landed[slot] | landed_hit[slot];
        drained[slot] <= drained_next[slot];
      end
    end

    logic claim_clock;

    clock_gate u_claim_gate (
      .clk         (clk),
      .enable      (claim_new_hit[slot]),
      .test_enable (test_mode),
      .gated_clk   (claim_clock)
    );

    logic [DIGIT_WIDTH-1:0]      owner;
    logic [LIMB_WIDTH-1:0]       limbs;
    logic [EGRESS_TAG_WIDTH-1:0] egress_tag;

    always_ff @(posedge claim_clock) begin
      owner      <= claim_digit;
      limbs      <= claim_limbs;
      egress_tag <= claim_egress_tag;
    end

    assign slot_owner[slot]      = owner;
    assign slot_limbs[slot]      = limbs;
    assign slot_egress_tag[slot] = egress_tag;

    // ------------------------------------------------------------------------
    // All-limbs check
    // ------------------------------------------------------------------------
    always_comb begin
      for (int limb = 0; limb < LIMBS; limb++) begin
        limb_mask[limb] = (LIMB_WIDTH'(limb) <= slot_limbs[slot]);
      end
    end

    logic [PARTITIONS-1:0] partition_complete;

    for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_complete
      assign partition_complete[partition] = &(landed[slot][partition] | ~limb_mask);
    end

    assign ready[slot] = slots_claimed[slot] & ~slots_released[slot] & (&partition_complete);

    // ------------------------------------------------------------------------
    // Claim order
    // ------------------------------------------------------------------------
    // older[slot][other] is set when the slot was claimed before the other
    for (genvar other = 0; other < SLOTS; other++) begin : g_age
      if (other != slot) begin : g_pair
        always_ff @(posedge clk) begin
          if (claim_new_hit[slot]) begin
            older[slot][other] <= 1'b0;
          end else if (claim_new_hit[other]) begin
            older[slot][other] <= 1'b1;
          end
        end
      end else begin : g_self
        assign older[slot][other] = 1'b0;
      end
    end

    // ------------------------------------------------------------------------
    // Oldest-ready pick
    // ------------------------------------------------------------------------
    logic [SLOTS-1:0] blocked_by;

    for (genvar other = 0; other < SLOTS; other++) begin : g_block
      assign blocked_by[other] = ready[other] & older[other][slot];
    end

    assign grant[slot] = ready[slot] & ~(|blocked_by);
  end

  // --------------------------------------------------------------------------
  // Release register
  // --------------------------------------------------------------------------
  always_comb begin
    grant_slot       = '0;
    grant_limbs      = '0;
    grant_egress_tag = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      grant_slot       = grant_slot | ({SLOT_WIDTH{grant[slot]}} & SLOT_WIDTH'(slot));
      grant_limbs      = grant_limbs | ({LIMB_WIDTH{grant[slot]}} & slot_limbs[slot]);
      grant_egress_tag = grant_egress_tag | ({EGRESS_TAG_WIDTH{grant[slot]}} & slot_egress_tag[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= |grant;
    end
  end

  always_ff @(posedge clk) begin
    release_slot       <= grant_slot;
    release_limbs      <= grant_limbs;
    release_egress_tag <= grant_egress_tag;
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      datapath_idle <= 1'b0;
    end else begin
      datapath_idle <= ~(|slots_claimed) & ingress_idle & egress_idle;
    end
  end

endmodule
