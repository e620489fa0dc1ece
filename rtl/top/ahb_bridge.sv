// ==========================================================================
// ahb_bridge.sv
// Request and acknowledge handshake from fabric to core clock
// ==========================================================================

module ahb_bridge (
  // Fabric half
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        request_start,
  input  logic        request_write,
  input  logic [9:0]  request_index,
  input  logic [31:0] request_wdata,
  output logic        request_ready,
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_rdata,
  output logic        core_in_reset,

  // Core half
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_index,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  logic        request;
  logic        acknowledge;
  logic        acknowledge_synchronized;
  logic [1:0]  acknowledge_low_count;
  logic        core_reset_synchronized;
  logic        request_synchronized;
  logic [1:0]  request_low_count;
  logic        core_start;
  logic        core_error;
  logic [31:0] core_rdata;

  // ------------------------------------------------------------------------
  // Fabric half
  // ------------------------------------------------------------------------

  synchronizer #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (fabric_clk),
    .d   (acknowledge),
    .q   (acknowledge_synchronized)
  );

  synchronizer #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk (fabric_clk),
    .d   (core_rst_n),
    .q   (core_reset_synchronized)
  );

  assign core_in_reset = !core_reset_synchronized;

  // The synchronizer is not reset, so after a fabric reset an old
  // acknowledge must read low twice before the next request is raised
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      acknowledge_low_count <= 2'd0;
    end else if (acknowledge_synchronized) begin
      acknowledge_low_count <= 2'd0;
    end else if (acknowledge_low_count != 2'd2) begin
      acknowledge_low_count <= acknowledge_low_count + 2'd1;
    end
  end

  assign request_ready = !request && (acknowledge_low_count == 2'd2);

  // A core reset ends the request with ERROR whether or not it was
  // acknowledged, and the core half never takes it up after its reset
  assign response_valid = request && (acknowledge_synchronized || core_in_reset);
  assign response_error = core_in_reset || core_error;
  assign response_rdata = core_rdata;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      request <= 1'b0;
    end else if (request_start) begin
      request <= 1'b1;
    end else if (response_valid) begin
      request <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Core half
  // ------------------------------------------------------------------------

  synchronizer #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_synchronized)
  );

  // A request that was already high at the end of a core reset is never
  // taken, because it must first read low twice
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_low_count <= 2'd0;
    end else if (request_synchronized) begin
      request_low_count <= 2'd0;
    end else if (request_low_count != 2'd2) begin
      request_low_count <= request_low_count + 2'd1;
    end
  end

  assign core_start = request_synchronized && (request_low_count == 2'd2);

  // Request fields are stable in the fabric registers while the request is high
  always_ff @(posedge core_clk) begin
    if (core_start) begin
      access_write <= request_write;
      access_index <= request_index;
      access_wdata <= request_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= core_start;
    end
  end

  // Response fields are stable in these registers while the acknowledge is high
  always_ff @(posedge core_clk) begin
    if (access_done) begin
      core_error <= access_error;
      core_rdata <= access_rdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
    end else if (!request_synchronized) begin
      acknowledge <= 1'b0;
    end else if (access_done) begin
      acknowledge <= 1'b1;
    end
  end

endmodule
