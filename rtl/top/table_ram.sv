// ==========================================================================
// table_ram.sv
// Lookup table on a 256-entry kit RAM
// ==========================================================================

module table_ram #(
  // 32 selects fakeram7_256x32, 64 selects fakeram_256x64
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             lookup_enable,
  input  logic [7:0]       lookup_index,
  output logic [WIDTH-1:0] lookup_data,

  input  logic             host_request,
  input  logic             host_write,
  input  logic [7:0]       host_index,
  input  logic [WIDTH-1:0] host_wdata,
  output logic             host_grant,
  output logic [WIDTH-1:0] host_rdata,

  input  logic             bist_select,
  input  logic             bist_enable,
  input  logic             bist_write,
  input  logic [7:0]       bist_index,
  input  logic [WIDTH-1:0] bist_wdata,
  output logic [WIDTH-1:0] bist_rdata
);

  logic             lookup_access;
  logic             bist_access;
  logic             chip_enable;
  logic             write_enable;
  logic [7:0]       address;
  logic [WIDTH-1:0] write_data;
  logic [WIDTH-1:0] read_data;
  logic             macro_clk;
  logic             lookup_clk;
  logic             host_clk;

  logic             lookup_fresh;
  logic [WIDTH-1:0] lookup_hold;
  logic             host_fresh;
  logic [WIDTH-1:0] host_hold;

  // --------------------------------------------------------------------------
  // Port arbitration
  // --------------------------------------------------------------------------
  // BIST owns the macro while selected, a lookup wins over the host, and the
  // macro is never enabled in test mode.
  assign lookup_access = lookup_enable & ~bist_select & ~test_mode;
  assign host_grant    = host_request & ~lookup_enable & ~bist_select & ~test_mode;
  assign bist_access   = bist_select & bist_enable & ~test_mode;

  assign chip_enable  = lookup_access | host_grant | bist_access;
  assign write_enable = (host_grant & host_write) | (bist_access & bist_write);

  always_comb begin
    if (bist_select) begin
      address    = bist_index;
      write_data = bist_wdata;
    end else if (lookup_enable) begin
      address    = lookup_index;
      write_data = host_wdata;
    end else begin
      address    = host_index;
      write_data = host_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------
  // The macro clock pulses only in cycles that access it
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  if (WIDTH == 32) begin : g_macro
    fakeram7_256x32 u_macro (
      .clk     (macro_clk),
      .ce_in   (chip_enable),
      .we_in   (write_enable),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end else begin : g_macro
    fakeram_256x64 u_macro (
      .clk     (macro_clk),
      .ce_in   (chip_enable),
      .we_in   (write_enable),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  // A lookup's entry is registered before any logic sees it, and is held
  // until the next lookup. Host read data passes straight through in the
  // cycle after the access and is held after that, so a lookup and a host
  // read never disturb each other's result.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_fresh <= 1'b0;
      host_fresh   <= 1'b0;
    end else begin
      lookup_fresh <= lookup_access;
      host_fresh   <= host_grant & ~host_write;
    end
  end

  clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (lookup_fresh),
    .test_enable (test_mode),
    .gated_clk   (lookup_clk)
  );

  clock_gate u_host_gate (
    .clk         (clk),
    .enable      (host_fresh),
    .test_enable (test_mode),
    .gated_clk   (host_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_hold <= read_data;
  end

  always_ff @(posedge host_clk) begin
    host_hold <= read_data;
  end

  assign lookup_data = lookup_hold;
  assign host_rdata  = host_fresh ? read_data : host_hold;
  assign bist_rdata  = read_data;

endmodule
