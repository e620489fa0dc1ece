// ==========================================================================
// bist_control.sv
// March C- of the tables and partition BIST collection
// ==========================================================================

module bist_control (
  input  logic        clk,
  input  logic        rst_n,

  // Registers
  input  logic        start_request,
  input  logic        control_enable,
  input  logic        datapath_idle,
  output logic        busy,
  output logic        done,
  output logic        pass,
  output logic        refused,
  output logic [31:0] bank_fail,
  output logic [1:0]  table_fail,

  // Table BIST ports, common to both tables
  output logic        table_bist_select,
  output logic        table_bist_enable,
  output logic        table_bist_write,
  output logic [7:0]  table_bist_index,
  output logic [63:0] table_bist_wdata,
  input  logic [31:0] descriptor_bist_rdata,
  input  logic [63:0] schedule_bist_rdata,

  // Partitions
  output logic        partition_bist_start,
  input  logic [3:0]  partition_bist_busy,
  input  logic [3:0]  partition_bist_done,
  input  logic [31:0] partition_bist_fail
);

  logic        accept;
  logic        running;
  logic [2:0]  element;
  logic        phase;
  logic [7:0]  index;
  logic        two_operations;
  logic        descending;
  logic        last_index;
  logic        read_operation;
  logic        read_issued;
  logic        read_expected;
  logic        compare_valid;
  logic        compare_expected;
  logic [31:0] descriptor_read_data;
  logic [63:0] schedule_read_data;
  logic [3:0]  partition_busy;
  logic [3:0]  partition_done;
  logic [31:0] partition_fail;
  logic        finished;

  // ------------------------------------------------------------------------
  // Start
  // ------------------------------------------------------------------------

  // A start while the test already runs is refused as well
  assign accept = start_request && !busy && !control_enable && datapath_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused <= 1'b0;
    end else if (accept) begin
      refused <= 1'b0;
    end else if (start_request) begin
      refused <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partition_bist_start <= 1'b0;
    end else begin
      partition_bist_start <= accept;
    end
  end

  // ------------------------------------------------------------------------
  // Table March C- sequencer
  // ------------------------------------------------------------------------

  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1,
  // 4 down r1 w0, 5 up r0. Writes store element[0], reads expect its inverse.
  assign two_operations = (element != 3'd0) && (element != 3'd5);
  assign descending     = (element == 3'd3) || (element == 3'd4);
  assign last_index     = descending ? (index == 8'd0) : (index == 8'd255);
  assign read_operation = (element == 3'd5) || (two_operations && !phase);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      phase   <= 1'b0;
      index   <= 8'd0;
    end else if (accept) begin
      running <= 1'b1;
      element <= 3'd0;
      phase   <= 1'b0;
      index   <= 8'd0;
    end else if (running) begin
      if (two_operations && !phase) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        if (!last_index) begin
          index <= descending ? index - 8'd1 : index + 8'd1;
        end else if (element == 3'd5) begin
          running <= 1'b0;
        end else begin
          element <= element + 3'd1;
          index   <= ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
        end
      end
    end
  end

  assign table_bist_select = busy;
  assign table_bist_enable = running;
  assign table_bist_write  = !read_operation;
  assign table_bist_index  = index;
  assign table_bist_wdata  = {64{element[0]}};

  // ------------------------------------------------------------------------
  // Table compare
  // ------------------------------------------------------------------------

  // Read data arrives the cycle after the read and is registered before
  // the compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued   <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      read_issued   <= running && read_operation;
      compare_valid <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    read_expected        <= !element[0];
    compare_expected     <= read_expected;
    descriptor_read_data <= descriptor_bist_rdata;
    schedule_read_data   <= schedule_bist_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_fail <= 2'b00;
    end else if (accept) begin
      table_fail <= 2'b00;
    end else if (compare_valid) begin
      if (descriptor_read_data != {32{compare_expected}}) begin
        table_fail[0] <= 1'b1;
      end
      if (schedule_read_data != {64{compare_expected}}) begin
        table_fail[1] <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Partition results and completion
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partition_busy <= 4'd0;
      partition_done <= 4'd0;
      partition_fail <= 32'd0;
    end else begin
      partition_busy <= partition_bist_busy;
      partition_done <= partition_bist_done;
      partition_fail <= partition_bist_fail;
    end
  end

  // The table sequence takes 2,560 cycles, far longer than the start takes
  // to clear the partitions' old done flags, so those are never read
  assign finished = busy && !running && !read_issued && !compare_valid && (partition_done == 4'hF) && (partition_busy == 4'h0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      done      <= 1'b0;
      pass      <= 1'b0;
      bank_fail <= 32'd0;
    end else if (accept) begin
      busy      <= 1'b1;
      done      <= 1'b0;
      pass      <= 1'b0;
      bank_fail <= 32'd0;
    end else if (finished) begin
      busy      <= 1'b0;
      done      <= 1'b1;
      pass      <= (partition_fail == 32'd0) && (table_fail == 2'b00);
      bank_fail <= partition_fail;
    end
  end

endmodule
