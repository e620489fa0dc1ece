// ==========================================================================
// partition_bist.sv
// March C- engine over the eight banks
// ==========================================================================

module partition_bist
  import rob_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             start,

  // Bank ports, the same operation on every bank
  output logic [BANKS-1:0]                 bank_select,
  output logic [BANKS-1:0]                 write_enable,
  output logic [BANK_ADDRESS_WIDTH-1:0]    write_address,
  output logic [BANKS-1:0]                 write_value,
  output logic [BANKS-1:0]                 read_enable,
  output logic [BANK_ADDRESS_WIDTH-1:0]    read_address,

  // Read data register of the read rotator
  input  logic [BANKS-1:0][BANK_WIDTH-1:0] read_data,

  // Result
  output logic                             busy,
  output logic                             done,
  output logic [BANKS-1:0]                 fail
);

  // --------------------------------------------------------------------------
  // March elements
  // --------------------------------------------------------------------------
  // Fill (w0), ascend (r0,w1) and (r1,w0), descend (r0,w1) and (r1,w0), check (r0)
  typedef enum logic [2:0] {
    FILL_ZERO,
    ASCEND_ZERO_ONE,
    ASCEND_ONE_ZERO,
    DESCEND_ZERO_ONE,
    DESCEND_ONE_ZERO,
    CHECK_ZERO,
    DRAIN
  } element_t;

  localparam int STEP_WIDTH  = BANK_ADDRESS_WIDTH + 1;
  localparam int DRAIN_STEPS = 3;

  element_t                      element;
  logic [STEP_WIDTH-1:0]         step;

  logic                          descending;
  logic                          has_read;
  logic                          has_write;
  logic                          expected_value;
  logic                          next_write_value;
  logic                          read_now;
  logic                          write_now;
  logic                          last_step;
  logic [BANK_ADDRESS_WIDTH-1:0] step_address;
  logic [BANK_ADDRESS_WIDTH-1:0] lagged_address;

  assign descending       = (element == DESCEND_ZERO_ONE) | (element == DESCEND_ONE_ZERO);
  assign has_read         = (element != FILL_ZERO) & (element != DRAIN);
  assign has_write        = (element != CHECK_ZERO) & (element != DRAIN);
  assign expected_value   = (element == ASCEND_ONE_ZERO) | (element == DESCEND_ONE_ZERO);
  assign next_write_value = (element == ASCEND_ZERO_ONE) | (element == DESCEND_ZERO_ONE);

  // Both ports run in one sweep, so the write of an element trails its read by one address
  assign step_address   = descending ? ~step[BANK_ADDRESS_WIDTH-1:0] : step[BANK_ADDRESS_WIDTH-1:0];
  assign lagged_address = descending ? step_address + 1'b1 : step_address - 1'b1;
  assign read_now       = has_read & ~step[BANK_ADDRESS_WIDTH];
  assign write_now      = has_write & (has_read ? (step != '0) : ~step[BANK_ADDRESS_WIDTH]);

  always_comb begin
    if (element == DRAIN) begin
      last_step = (step == STEP_WIDTH'(DRAIN_STEPS - 1));
    end
    else if (has_read && has_write) begin
      last_step = (step == STEP_WIDTH'(BANK_WORDS));
    end
    else begin
      last_step = (step == STEP_WIDTH'(BANK_WORDS - 1));
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      bank_select <= '0;
      done        <= 1'b0;
      element     <= FILL_ZERO;
      step        <= '0;
    end
    else if (!busy) begin
      if (start) begin
        busy        <= 1'b1;
        bank_select <= '1;
        done        <= 1'b0;
        element     <= FILL_ZERO;
        step        <= '0;
      end
    end
    else if (last_step) begin
      step <= '0;
      if (element == DRAIN) begin
        busy        <= 1'b0;
        bank_select <= '0;
        done        <= 1'b1;
      end
      else begin
        element <= element_t'(element + 1'b1);
      end
    end
    else begin
      step <= step + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Bank operations
  // --------------------------------------------------------------------------
  logic read_expected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
      read_enable  <= '0;
    end
    else begin
      write_enable <= {BANKS{busy & write_now}};
      read_enable  <= {BANKS{busy & read_now}};
    end
  end

  always_ff @(posedge clk) begin
    write_address <= has_read ? lagged_address : step_address;
    write_value   <= {BANKS{next_write_value}};
    read_address  <= step_address;
    read_expected <= expected_value;
  end

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------
  // Read data reaches the read data register two cycles after the read address
  logic pending_check;
  logic pending_value;
  logic compare_check;
  logic compare_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_check <= 1'b0;
      compare_check <= 1'b0;
    end
    else begin
      pending_check <= read_enable[0];
      compare_check <= pending_check;
    end
  end

  always_ff @(posedge clk) begin
    pending_value <= read_expected;
    compare_value <= pending_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
    end
    else if (start && !busy) begin
      fail <= '0;
    end
    else if (compare_check) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (compare_value ? ~&read_data[bank] : |read_data[bank]) begin
          fail[bank] <= 1'b1;
        end
      end
    end
  end

endmodule
