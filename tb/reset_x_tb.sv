// ==========================================================================
// reset_x_tb.sv
// Four-state check of rob_top control outputs after reset
// ==========================================================================

`timescale 1ns/1ps

module reset_x_tb;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [511:0] in_data = '0;
  logic [7:0]   in_tag = '0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [511:0] out_data;
  logic [15:0]  out_tag;
  logic         fabric_clk = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         hsel = 1'b0;
  logic [15:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [2:0]   hburst = '0;
  logic [3:0]   hprot = '0;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         test_clk = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [47:0]  scan_in = '0;
  logic [47:0]  scan_out;

  rob_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_tag       (in_tag),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_tag      (out_tag),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (hburst),
    .hprot        (hprot),
    .hwdata       (hwdata),
    .hready       (hreadyout),
    .hreadyout    (hreadyout),
    .hrdata       (hrdata),
    .hresp        (hresp),
    .test_clk     (test_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------

  always begin
    #0.471 core_clk = 1'b1;
    #0.470 core_clk = 1'b0;
  end

  initial begin
    #0.3;
    forever begin
      #1.25 fabric_clk = ~fabric_clk;
    end
  end

  // ------------------------------------------------------------------------
  // Unknown control outputs
  // ------------------------------------------------------------------------

  integer core_cycles = 0;
  integer fabric_cycles = 0;
  integer failures = 0;
  integer beats_in = 0;
  integer beats_out = 0;
  reg     core_check = 1'b0;
  reg     fabric_check = 1'b0;

  always @(negedge core_clk) begin
    core_cycles = core_cycles + 1;
    if (out_valid === 1'b1 && out_ready === 1'b1) beats_out = beats_out + 1;
    if (core_check && ((^in_ready) === 1'bx || (^out_valid) === 1'bx)) begin
      failures = failures + 1;
      if (failures < 10) $display("X at %0t ns: in_ready %b out_valid %b", $time, in_ready, out_valid);
    end
  end

  always @(negedge fabric_clk) begin
    fabric_cycles = fabric_cycles + 1;
    if (fabric_check && ((^hreadyout) === 1'bx || (^hresp) === 1'bx)) begin
      failures = failures + 1;
      if (failures < 10) $display("X at %0t ns: hreadyout %b hresp %b", $time, hreadyout, hresp);
    end
  end

  // ------------------------------------------------------------------------
  // AHB-Lite single transfers
  // ------------------------------------------------------------------------

  task ahb(input [15:0] address, input write, input [31:0] data);
    integer n;
    begin
      @(negedge fabric_clk);
      hsel = 1'b1;
      haddr = address;
      htrans = 2'b10;
      hwrite = write;
      hsize = 3'd2;
      n = 0;
      while (hreadyout !== 1'b1 && n < 50) begin
        @(negedge fabric_clk);
        n = n + 1;
      end
      @(negedge fabric_clk);
      hsel = 1'b0;
      htrans = 2'b00;
      hwdata = data;
      n = 0;
      while (hreadyout !== 1'b1 && n < 50) begin
        @(negedge fabric_clk);
        n = n + 1;
      end
      if (n >= 50) begin
        failures = failures + 1;
        $display("AHB transfer to %h did not complete", address);
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  integer k;
  reg     accepted;

  initial begin
    // both resets held for 40 core cycles, checked once the synchronizers have filled
    repeat (12) @(negedge core_clk);
    core_check = 1'b1;
    fabric_check = 1'b1;
    repeat (28) @(negedge core_clk);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (100) @(negedge core_clk);

    // register and table accesses, then one one-limb digit
    ahb(16'h0000, 1'b0, 32'h0);
    ahb(16'h0400, 1'b1, 32'h0000_0000);
    ahb(16'h0800, 1'b1, 32'h0000_1234);
    ahb(16'h0804, 1'b1, 32'h0000_0000);
    ahb(16'h0004, 1'b1, 32'h0000_0001);
    repeat (20) @(negedge core_clk);
    out_ready = 1'b1;
    k = 0;
    while (k < 16) begin
      in_valid = 1'b1;
      in_tag = 8'h00;
      in_data = {16{k[7:0], 24'h00_0001}};
      accepted = in_ready === 1'b1;
      @(negedge core_clk);
      if (accepted) begin
        k = k + 1;
        beats_in = beats_in + 1;
      end
      if (core_cycles > 2000) k = 16;
    end
    in_valid = 1'b0;
    repeat (200) @(negedge core_clk);
    ahb(16'h0008, 1'b0, 32'h0);

    $display("reset_x: %0d core cycles, %0d fabric cycles, %0d beats in, %0d beats out, %0d unknown samples",
             core_cycles, fabric_cycles, beats_in, beats_out, failures);
    // a run that never reached traffic proves nothing
    if (beats_in != 16 || beats_out != 64) failures = failures + 1;
    if (failures == 0) $display("RESET_X PASS");
    else $display("RESET_X FAIL");
    $finish;
  end

endmodule
