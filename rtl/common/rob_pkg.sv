// ==========================================================================
// rob_pkg.sv
// Sizes and widths of the reorder buffer
// ==========================================================================

package rob_pkg;

  // --------------------------------------------------------------------------
  // Structure
  // --------------------------------------------------------------------------
  localparam int BUFFER_DEPTH       = 5;
  localparam int SLOTS              = 8;
  localparam int BANKS              = 8;
  localparam int PARTITIONS         = 4;
  localparam int LIMBS              = 4;

  // --------------------------------------------------------------------------
  // Data
  // --------------------------------------------------------------------------
  localparam int RESIDUE_WIDTH      = 32;
  localparam int LANES              = 16;
  localparam int BEAT_WIDTH         = LANES * RESIDUE_WIDTH;
  localparam int COEFFICIENTS       = 256;
  localparam int TILE_BEATS         = COEFFICIENTS / LANES;
  localparam int LOCAL_BEATS        = TILE_BEATS / PARTITIONS;
  localparam int EGRESS_BEATS       = COEFFICIENTS / LIMBS;
  localparam int LOCAL_EGRESS_BEATS = EGRESS_BEATS / PARTITIONS;

  // --------------------------------------------------------------------------
  // Fields
  // --------------------------------------------------------------------------
  localparam int SLOT_WIDTH         = $clog2(SLOTS);
  localparam int LIMB_WIDTH         = $clog2(LIMBS);
  localparam int LOCAL_BEAT_WIDTH   = $clog2(LOCAL_BEATS);
  localparam int PHASE_WIDTH        = $clog2(LOCAL_EGRESS_BEATS / LOCAL_BEATS);
  localparam int EGRESS_BEAT_WIDTH  = $clog2(LOCAL_EGRESS_BEATS);
  localparam int TAG_WIDTH          = 8;
  localparam int DIGIT_WIDTH        = 8;
  localparam int EGRESS_TAG_WIDTH   = 16;

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  localparam int BANK_WIDTH         = 2 * RESIDUE_WIDTH;
  localparam int BANK_WORDS         = 128;
  localparam int BANK_ADDRESS_WIDTH = $clog2(BANK_WORDS);

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  localparam int SCAN_SEGMENTS      = 12;
  localparam int SCAN_CHAINS        = PARTITIONS * SCAN_SEGMENTS;

endpackage
