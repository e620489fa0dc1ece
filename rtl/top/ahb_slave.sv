// ==========================================================================
// ahb_slave.sv
// AHB-Lite slave of the register bus
// ==========================================================================

module ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // AHB-Lite
  input  logic        hsel,
  input  logic [15:0] haddr,
  // htrans[0] is not read, because burst beats are single transfers
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // Bridge
  input  logic        core_in_reset,
  input  logic        request_ready,
  output logic        request_start,
  output logic        request_write,
  output logic [9:0]  request_index,
  output logic [31:0] request_wdata,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    REQUEST,
    RESPOND,
    ERROR_FIRST,
    ERROR_SECOND
  } slave_state_t;

  slave_state_t state;
  slave_state_t state_next;

  logic        transfer_done;
  logic        accept;
  logic [15:0] transfer_address;
  logic        transfer_write;
  logic [2:0]  transfer_size;
  logic [31:0] transfer_wdata;
  logic        size_error;
  logic        register_window;
  logic        table_window;
  logic        decode_error;

  // ------------------------------------------------------------------------
  // Address phase
  // ------------------------------------------------------------------------

  // A new address phase is only taken while no data phase of this slave is
  // waiting, so the transfer registers hold still during a request
  assign transfer_done = (state == IDLE) || (state == RESPOND) || (state == ERROR_SECOND);
  assign accept        = hsel && hready && htrans[1] && transfer_done;

  always_ff @(posedge clk) begin
    if (accept) begin
      transfer_address <= haddr;
      transfer_write   <= hwrite;
      transfer_size    <= hsize;
    end
  end

  // Write data is held by the master through the wait states
  always_ff @(posedge clk) begin
    if (state == DATA) begin
      transfer_wdata <= hwdata;
    end
  end

  // ------------------------------------------------------------------------
  // Decode
  // ------------------------------------------------------------------------

  assign size_error      = (transfer_size != 3'd2) || (transfer_address[1:0] != 2'd0);
  assign register_window = (transfer_address[15:5] == 11'd0);
  assign table_window    = (transfer_address[15:12] == 4'd0) && (transfer_address[11:10] != 2'd0);
  // Table accesses are refused in test mode, because the core clock then
  // comes from the tester and may be stopped. test_mode is quasi-static.
  assign decode_error    = size_error || !(register_window || table_window) || core_in_reset
                        || (table_window && test_mode);

  assign request_start = (state == DATA) && !decode_error && request_ready;
  assign request_write = transfer_write;
  assign request_index = transfer_address[11:2];
  assign request_wdata = transfer_wdata;

  // ------------------------------------------------------------------------
  // Transfer state
  // ------------------------------------------------------------------------

  always_comb begin
    state_next = state;
    case (state)
      IDLE, RESPOND, ERROR_SECOND: begin
        state_next = accept ? DATA : IDLE;
      end
      DATA: begin
        if (decode_error) begin
          state_next = ERROR_FIRST;
        end else if (request_ready) begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (response_valid) begin
          state_next = response_error ? ERROR_FIRST : RESPOND;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // ------------------------------------------------------------------------
  // Response
  // ------------------------------------------------------------------------

  // Low through reset and for the first cycle after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hreadyout <= 1'b0;
      hresp     <= 1'b0;
    end else begin
      hreadyout <= (state_next == IDLE) || (state_next == RESPOND) || (state_next == ERROR_SECOND);
      hresp     <= (state_next == ERROR_FIRST) || (state_next == ERROR_SECOND);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hrdata <= 32'd0;
    end else if ((state == REQUEST) && response_valid && !response_error) begin
      hrdata <= response_rdata;
    end
  end

endmodule
