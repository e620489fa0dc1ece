// ==========================================================================
// bist_gates_tb.sv
// BIST of all macros through the AHB-Lite port
// ==========================================================================

`timescale 1ns/1ps

module bist_gates_tb;

  localparam logic [31:0] ID_VALUE         = 32'h524F_4201;
  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_STATUS       = 16'h0008;
  localparam logic [15:0] REG_BIST_CONTROL = 16'h0010;
  localparam logic [15:0] REG_BIST_BANKS   = 16'h0014;
  localparam logic [15:0] REG_BIST_TABLES  = 16'h0018;

  localparam logic [31:0] STATUS_IDLE      = 32'h01;
  localparam logic [31:0] STATUS_BIST_BUSY = 32'h02;
  localparam logic [31:0] STATUS_BIST_DONE = 32'h04;
  localparam logic [31:0] STATUS_BIST_PASS = 32'h08;

  localparam int WAIT_LIMIT = 200;
  localparam int POLL_LIMIT = 4000;

  // A March C- makes ten accesses to each entry of a single-port table
  localparam int BIST_MIN_CYCLES = 10 * 256;

  // ========================================================================
  // Design
  // ========================================================================
  logic         core_clk   = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         in_ready;
  logic         out_valid;
  logic [511:0] out_data;
  logic [15:0]  out_tag;
  logic         hsel   = 1'b0;
  logic [15:0]  haddr  = 16'h0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize  = 3'd2;
  logic [31:0]  hwdata = 32'h0;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic [47:0]  scan_out;

  rob_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .in_valid     (1'b0),
    .in_ready     (in_ready),
    .in_data      (512'd0),
    .in_tag       (8'd0),
    .out_valid    (out_valid),
    .out_ready    (1'b1),
    .out_data     (out_data),
    .out_tag      (out_tag),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (3'd0),
    .hprot        (4'd0),
    .hwdata       (hwdata),
    .hready       (hreadyout),
    .hreadyout    (hreadyout),
    .hrdata       (hrdata),
    .hresp        (hresp),
    .test_clk     (1'b0),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (48'd0),
    .scan_out     (scan_out)
  );

  // ========================================================================
  // Clocks
  // ========================================================================

  // 941 ps, as even halves on the 1 ps grid
  always begin
    #0.470 core_clk = 1'b1;
    #0.471 core_clk = 1'b0;
  end

  always #1.25 fabric_clk = ~fabric_clk;

  longint core_cycle = 0;
  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // ========================================================================
  // Checks
  // ========================================================================
  int errors = 0;

  task automatic fail(string message);
    $display("FAIL %s", message);
    errors++;
  endtask

  task automatic finish();
    if (errors == 0) $display("BIST GATES PASS");
    else $display("BIST GATES FAIL (%0d errors)", errors);
    $finish;
  endtask

  // ========================================================================
  // AHB-Lite
  // ========================================================================

  // One single transfer, started and ended at a falling edge of fabric_clk.
  // Ready and response are read at the falling edge ahead of the rising
  // edge that they complete.
  task automatic transfer(input logic [15:0] address, input bit write, input logic [31:0] write_data,
                          output logic [31:0] read_data, output bit error);
    int waits;
    hsel   <= 1'b1;
    htrans <= 2'b10;
    haddr  <= address;
    hwrite <= write;
    hsize  <= 3'd2;
    waits = 0;
    do begin
      @(negedge fabric_clk);
      waits++;
    end while (!hreadyout && waits < WAIT_LIMIT);

    @(negedge fabric_clk);
    hsel   <= 1'b0;
    htrans <= 2'b00;
    if (write) hwdata <= write_data;
    waits = 0;
    while (!hreadyout && waits < WAIT_LIMIT) begin
      @(negedge fabric_clk);
      waits++;
    end
    if (waits >= WAIT_LIMIT) begin
      fail($sformatf("transfer to %04h hangs", address));
      finish();
    end
    read_data = hrdata;
    error = hresp;
    @(negedge fabric_clk);
  endtask

  task automatic register_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    transfer(address, 1'b1, data, unused, error);
    if (error) fail($sformatf("write of %08h to %04h ends in ERROR", data, address));
  endtask

  task automatic register_read(logic [15:0] address, output logic [31:0] data);
    bit error;
    transfer(address, 1'b0, 32'h0, data, error);
    if (error) fail($sformatf("read of %04h ends in ERROR", address));
  endtask

  task automatic register_check(logic [15:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    register_read(address, data);
    $display("%s", {name, " ", $sformatf("%08h", data), ", expected ", $sformatf("%08h", expected)});
    if (data !== expected) fail($sformatf("%s reads %08h, expected %08h", name, data, expected));
  endtask

  // ========================================================================
  // Test
  // ========================================================================
  logic [31:0] expected_banks;
  logic [31:0] expected_tables;
  logic [31:0] status;
  longint      started;
  int          polls;

  initial begin
    if (!$value$plusargs("expect_banks=%h", expected_banks)) expected_banks = 32'h0;
    if (!$value$plusargs("expect_tables=%h", expected_tables)) expected_tables = 32'h0;

    // Resets of 32 core and 8 fabric cycles, both clocks running
    repeat (32) @(negedge core_clk);
    repeat (8) @(negedge fabric_clk);
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (16) @(negedge fabric_clk);

    register_check(REG_ID, ID_VALUE, "ID");
    register_check(REG_STATUS, STATUS_IDLE, "STATUS");

    // BIST from idle with ENABLE 0
    register_write(REG_BIST_CONTROL, 32'h1);
    started = core_cycle;
    polls = 0;
    do begin
      register_read(REG_STATUS, status);
      polls++;
      if (!(status & (STATUS_BIST_BUSY | STATUS_BIST_DONE))) begin
        fail($sformatf("BIST neither busy nor done, STATUS %08h", status));
        finish();
      end
    end while (!(status & STATUS_BIST_DONE) && polls < POLL_LIMIT);
    if (polls >= POLL_LIMIT) begin
      fail($sformatf("BIST not done after %0d polls", polls));
      finish();
    end
    $display("BIST done within %0d core cycles", core_cycle - started);
    if (core_cycle - started < BIST_MIN_CYCLES)
      fail($sformatf("BIST done within %0d core cycles, fewer than %0d", core_cycle - started, BIST_MIN_CYCLES));

    register_check(REG_STATUS, STATUS_IDLE | STATUS_BIST_DONE |
                   (expected_banks == 0 && expected_tables == 0 ? STATUS_BIST_PASS : 32'h0), "STATUS");
    register_check(REG_BIST_BANKS, expected_banks, "BIST_BANKS");
    register_check(REG_BIST_TABLES, expected_tables, "BIST_TABLES");
    finish();
  end

  // Watchdog, well beyond a March C- of the 256-entry tables
  initial begin
    #100000;
    fail("watchdog at 100 us");
    finish();
  end

endmodule
