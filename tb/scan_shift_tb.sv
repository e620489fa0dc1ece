// ==========================================================================
// scan_shift_tb.sv
// Shift test through every scan chain of the netlist
// ==========================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS       = 48;
  localparam int  MAX_SHIFTS   = 4096;
  localparam int  MIN_COMPARED = 128;
  localparam real TEST_PERIOD  = 2.5;

  // ------------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------------
  logic              core_clk     = 1'b0;
  logic              core_rst_n   = 1'b1;
  logic              fabric_clk   = 1'b0;
  logic              fabric_rst_n = 1'b1;
  logic              in_valid     = 1'b0;
  logic [511:0]      in_data      = '0;
  logic [7:0]        in_tag       = '0;
  logic              out_ready    = 1'b0;
  logic              hsel         = 1'b0;
  logic [15:0]       haddr        = '0;
  logic [1:0]        htrans       = '0;
  logic              hwrite       = 1'b0;
  logic [2:0]        hsize        = '0;
  logic [2:0]        hburst       = '0;
  logic [3:0]        hprot        = '0;
  logic [31:0]       hwdata       = '0;
  logic              hready       = 1'b1;
  logic              test_clk     = 1'b0;
  logic              test_mode    = 1'b0;
  logic              scan_en      = 1'b0;
  logic [CHAINS-1:0] scan_in      = '0;

  wire               in_ready;
  wire               out_valid;
  wire  [511:0]      out_data;
  wire  [15:0]       out_tag;
  wire               hreadyout;
  wire  [31:0]       hrdata;
  wire               hresp;
  wire  [CHAINS-1:0] scan_out;

  rob_top dut (.*);

  always #(TEST_PERIOD / 2) test_clk = ~test_clk;

  // ------------------------------------------------------------------------
  // Chain lengths and pattern
  // ------------------------------------------------------------------------
  logic [15:0]       lengths [CHAINS];
  logic [CHAINS-1:0] pattern [MAX_SHIFTS];
  int                shifts;
  int                errors   [CHAINS];
  int                compared [CHAINS];

  initial begin
    string file;
    int    seed;
    int    longest;

    if (!$value$plusargs("lengths=%s", file)) begin
      $fatal(1, "no +lengths=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = '0;
    end
    $readmemh(file, lengths);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] == 0) begin
        $fatal(1, "no length for chain %0d in %s", chain, file);
      end
      longest = (int'(lengths[chain]) > longest) ? int'(lengths[chain]) : longest;
    end
    shifts = longest + MIN_COMPARED;
    if (shifts > MAX_SHIFTS) begin
      $fatal(1, "%0d shifts exceed %0d", shifts, MAX_SHIFTS);
    end

    void'($urandom(seed));
    for (int shift = 0; shift < shifts; shift++) begin
      pattern[shift] = {$urandom, $urandom};
    end

    // ----------------------------------------------------------------------
    // Shift
    // ----------------------------------------------------------------------

    // The divider and its synchronizer settle to their first state while
    // test_mode is low.
    repeat (8) @(posedge test_clk);
    @(negedge test_clk);
    test_mode = 1'b1;
    scan_en   = 1'b1;

    // shift_clk0 first rises at the third rising edge of test_clk after
    // test_mode, and phase p one test_clk cycle later per p. Inputs change
    // and outputs are read between the last phase of one shift and the
    // first of the next.
    repeat (2) @(posedge test_clk);
    @(negedge test_clk);
    scan_in = pattern[0];
    for (int shift = 0; shift < shifts; shift++) begin
      repeat (4) @(posedge test_clk);
      @(negedge test_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        int first;
        length = int'(lengths[chain]);
        first  = shift - length + 1;
        // Every SDFHx1 inverts, so an odd chain returns the complement.
        if (first >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[first][chain] ^ length[0])) begin
            if (errors[chain] < 4) begin
              $display("mismatch chain %0d shift %0d: scan_out %b, expected %b",
                       chain, shift, scan_out[chain], pattern[first][chain] ^ length[0]);
            end
            errors[chain]++;
          end
        end
      end
      if (shift + 1 < shifts) begin
        scan_in = pattern[shift + 1];
      end
    end

    // ----------------------------------------------------------------------
    // Result
    // ----------------------------------------------------------------------
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %2d length %4d compared %4d errors %4d",
                 chain, lengths[chain], compared[chain], errors[chain]);
        if (errors[chain] != 0 || compared[chain] < MIN_COMPARED) begin
          failed++;
        end
      end
      $display("%0d shifts of %0d chains, %0d failed", shifts, CHAINS, failed);
      if (failed != 0) begin
        $display("SCAN SHIFT FAIL");
      end else begin
        $display("SCAN SHIFT PASS");
      end
    end
    $finish;
  end

  // Watchdog
  initial begin
    #1ms;
    $display("SCAN SHIFT FAIL: watchdog");
    $finish;
  end

endmodule
