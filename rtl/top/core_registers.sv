// ==========================================================================
// core_registers.sv
// Register map and table host access
// ==========================================================================

module core_registers (
  input  logic        clk,
  input  logic        rst_n,

  // Bridge
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [9:0]  access_index,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic        access_error,
  output logic [31:0] access_rdata,

  // Datapath
  output logic        traffic_enable,
  input  logic        datapath_idle,
  input  logic [7:0]  slots_claimed,
  input  logic [7:0]  slots_released,
  input  logic        limb_error,

  // Descriptor table host port
  output logic        descriptor_host_request,
  output logic        descriptor_host_write,
  output logic [7:0]  descriptor_host_index,
  output logic [31:0] descriptor_host_wdata,
  input  logic        descriptor_host_grant,
  input  logic [31:0] descriptor_host_rdata,

  // Schedule table host port
  output logic        schedule_host_request,
  output logic        schedule_host_write,
  output logic [7:0]  schedule_host_index,
  output logic [63:0] schedule_host_wdata,
  input  logic        schedule_host_grant,
  input  logic [63:0] schedule_host_rdata,

  // BIST
  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic        bist_refused,
  input  logic [31:0] bist_bank_fail,
  input  logic [1:0]  bist_table_fail
);

  // ------------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE = 32'h524F_4201;

  localparam logic [2:0] ID           = 3'd0;
  localparam logic [2:0] CONTROL      = 3'd1;
  localparam logic [2:0] STATUS       = 3'd2;
  localparam logic [2:0] ERROR        = 3'd3;
  localparam logic [2:0] BIST_CONTROL = 3'd4;
  localparam logic [2:0] BIST_BANKS   = 3'd5;
  localparam logic [2:0] BIST_TABLES  = 3'd6;
  localparam logic [2:0] SLOTS        = 3'd7;

  typedef enum logic [1:0] {
    IDLE,
    GRANT_WAIT,
    READ_CAPTURE,
    READ_SELECT
  } access_state_t;

  access_state_t state;

  logic        register_select;
  logic        descriptor_select;
  logic        schedule_select;
  logic        high_word;
  logic        register_access;
  logic        register_write;
  logic        refused_access;
  logic        staged_write;
  logic        table_access;
  logic        host_grant;
  logic        control_enable;
  logic        limb_range;
  logic [31:0] staged_low;
  logic [7:0]  host_index;
  logic        host_write;
  logic [31:0] register_value;
  logic [31:0] descriptor_read_data;
  logic [63:0] schedule_read_data;
  logic [31:0] table_value;

  // Word index is haddr[11:2]; the fabric side has already refused
  // addresses outside the map
  assign register_select   = (access_index[9:8] == 2'b00);
  assign descriptor_select = (access_index[9:8] == 2'b01);
  assign schedule_select   = access_index[9];
  assign high_word         = access_index[0];

  assign register_access = (state == IDLE) && access_valid && register_select;
  assign register_write  = register_access && access_write;
  assign refused_access  = (state == IDLE) && access_valid && !register_select && bist_busy;
  assign staged_write    = (state == IDLE) && access_valid && schedule_select && !high_word && access_write && !bist_busy;
  assign table_access    = (state == IDLE) && access_valid && !register_select && !bist_busy && !staged_write;

  always_comb begin
    case (access_index[2:0])
      ID:           register_value = ID_VALUE;
      CONTROL:      register_value = {31'd0, control_enable};
      STATUS:       register_value = {27'd0, bist_refused, bist_pass, bist_done, bist_busy, datapath_idle};
      ERROR:        register_value = {31'd0, limb_range};
      BIST_CONTROL: register_value = 32'd0;
      BIST_BANKS:   register_value = bist_bank_fail;
      BIST_TABLES:  register_value = {30'd0, bist_table_fail};
      SLOTS:        register_value = {16'd0, slots_released, slots_claimed};
      default:      register_value = 32'd0;
    endcase
  end

  // ------------------------------------------------------------------------
  // Control and error registers
  // ------------------------------------------------------------------------

  // ENABLE is held at 0 while BIST runs, so writes of 1 are lost
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_enable <= 1'b0;
    end else if (bist_busy) begin
      control_enable <= 1'b0;
    end else if (register_write && (access_index[2:0] == CONTROL)) begin
      control_enable <= access_wdata[0];
    end
  end

  assign traffic_enable = control_enable;

  // A discard in the cycle of the clearing write keeps the flag set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limb_range <= 1'b0;
    end else if (limb_error) begin
      limb_range <= 1'b1;
    end else if (register_write && (access_index[2:0] == ERROR) && access_wdata[0]) begin
      limb_range <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= register_write && (access_index[2:0] == BIST_CONTROL) && access_wdata[0];
    end
  end

  // ------------------------------------------------------------------------
  // Table host access
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_low <= 32'd0;
    end else if (staged_write) begin
      staged_low <= access_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (table_access) begin
      host_write <= access_write;
      host_index <= descriptor_select ? access_index[7:0] : access_index[8:1];
    end
  end

  assign host_grant = (descriptor_host_request && descriptor_host_grant) || (schedule_host_request && schedule_host_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_host_request <= 1'b0;
      schedule_host_request   <= 1'b0;
    end else if (table_access) begin
      descriptor_host_request <= descriptor_select;
      schedule_host_request   <= schedule_select;
    end else if (host_grant) begin
      descriptor_host_request <= 1'b0;
      schedule_host_request   <= 1'b0;
    end
  end

  assign descriptor_host_write = host_write;
  assign descriptor_host_index = host_index;
  assign descriptor_host_wdata = access_wdata;
  assign schedule_host_write   = host_write;
  assign schedule_host_index   = host_index;
  assign schedule_host_wdata   = {access_wdata, staged_low};

  // Macro read data is registered before the word select
  always_ff @(posedge clk) begin
    descriptor_read_data <= descriptor_host_rdata;
    schedule_read_data   <= schedule_host_rdata;
  end

  always_comb begin
    if (descriptor_select) begin
      table_value = descriptor_read_data;
    end else if (high_word) begin
      table_value = schedule_read_data[63:32];
    end else begin
      table_value = schedule_read_data[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (table_access) begin
            state <= GRANT_WAIT;
          end
        end
        GRANT_WAIT: begin
          if (host_grant) begin
            state <= host_write ? IDLE : READ_CAPTURE;
          end
        end
        READ_CAPTURE: begin
          state <= READ_SELECT;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Access response
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done  <= 1'b0;
      access_error <= 1'b0;
      access_rdata <= 32'd0;
    end else begin
      access_done <= register_access || refused_access || staged_write || ((state == GRANT_WAIT) && host_grant && host_write) || (state == READ_SELECT);
      if (register_access) begin
        access_error <= 1'b0;
        access_rdata <= access_write ? 32'd0 : register_value;
      end else if (refused_access) begin
        access_error <= 1'b1;
        access_rdata <= 32'd0;
      end else if (staged_write || (state == GRANT_WAIT)) begin
        access_error <= 1'b0;
        access_rdata <= 32'd0;
      end else if (state == READ_SELECT) begin
        access_error <= 1'b0;
        access_rdata <= table_value;
      end
    end
  end

endmodule
