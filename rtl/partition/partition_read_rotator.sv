// ==========================================================================
// partition_read_rotator.sv
// Read data register and lane permutation by phase
// ==========================================================================

module partition_read_rotator
  import rob_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // Macro outputs
  input  logic [BANKS-1:0][BANK_WIDTH-1:0] bank_data,

  // Beat issued with the read addresses
  input  logic                             read_valid,
  input  logic [PHASE_WIDTH-1:0]           read_phase,
  input  logic [LIMB_WIDTH-1:0]            read_limbs,
  input  logic                             read_last,
  input  logic [SLOT_WIDTH-1:0]            read_slot,

  // Captured read data
  output logic [BANKS-1:0][BANK_WIDTH-1:0] read_data,
  output logic                             captured_valid,
  output logic                             captured_last,
  output logic [SLOT_WIDTH-1:0]            captured_slot,

  // To the egress buffer
  output logic [BEAT_WIDTH-1:0]            beat_data
);

  localparam int COEFFICIENTS_PER_BEAT = LANES / LIMBS;
  localparam int PHASES                = 1 << PHASE_WIDTH;

  // --------------------------------------------------------------------------
  // Macro access cycle
  // --------------------------------------------------------------------------
  logic                   pending_valid;
  logic                   pending_last;
  logic [SLOT_WIDTH-1:0]  pending_slot;
  logic [PHASE_WIDTH-1:0] pending_phase;
  logic [LIMB_WIDTH-1:0]  pending_limbs;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end
    else begin
      pending_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    pending_last  <= read_last;
    pending_slot  <= read_slot;
    pending_phase <= read_phase;
    pending_limbs <= read_limbs;
  end

  // --------------------------------------------------------------------------
  // Read data register
  // --------------------------------------------------------------------------
  // The macro outputs go straight into this register, because clock-to-output leaves no room for logic
  always_ff @(posedge clk) begin
    read_data <= bank_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured_valid <= 1'b0;
    end
    else begin
      captured_valid <= pending_valid;
    end
  end

  always_ff @(posedge clk) begin
    captured_last <= pending_last;
    captured_slot <= pending_slot;
  end

  // --------------------------------------------------------------------------
  // Permutation
  // --------------------------------------------------------------------------
  // Lane 4c + l takes coefficient c of limb l, found in bank (2q + 2l + c div 2) mod 8, half c mod 2
  logic [LANES-1:0][RESIDUE_WIDTH-1:0] lane;

  for (genvar coefficient = 0; coefficient < COEFFICIENTS_PER_BEAT; coefficient++) begin : gen_coefficient
    for (genvar limb = 0; limb < LIMBS; limb++) begin : gen_limb
      // One-hot by phase and cleared above the limb count, registered for each lane to keep the fanout low
      logic [PHASES-1:0]                    select;
      logic [PHASES-1:0][RESIDUE_WIDTH-1:0] source;
      logic [RESIDUE_WIDTH-1:0]             value;

      always_ff @(posedge clk) begin
        for (int phase = 0; phase < PHASES; phase++) begin
          select[phase] <= (int'(pending_phase) == phase) & (limb <= int'(pending_limbs));
        end
      end

      for (genvar phase = 0; phase < PHASES; phase++) begin : gen_phase
        assign source[phase] = {RESIDUE_WIDTH{select[phase]}}
          & read_data[(2 * phase + 2 * limb + coefficient / 2) % BANKS][RESIDUE_WIDTH * (coefficient % 2) +: RESIDUE_WIDTH];
      end

      always_comb begin
        value = '0;
        for (int phase = 0; phase < PHASES; phase++) begin
          value = value | source[phase];
        end
      end

      assign lane[LIMBS * coefficient + limb] = value;
    end
  end

  assign beat_data = lane;

endmodule
