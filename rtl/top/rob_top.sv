// ==========================================================================
// rob_top.sv
// Top level of the key-switch reorder buffer
// ==========================================================================

module rob_top
  import rob_pkg::*;
(
  // Core clock and reset
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  // NTT ingress
  input  logic                        in_valid,
  output logic                        in_ready,
  input  logic [BEAT_WIDTH-1:0]       in_data,
  input  logic [TAG_WIDTH-1:0]        in_tag,

  // Basis-extension egress
  output logic                        out_valid,
  input  logic                        out_ready,
  output logic [BEAT_WIDTH-1:0]       out_data,
  output logic [EGRESS_TAG_WIDTH-1:0] out_tag,

  // AHB-Lite
  input  logic                        fabric_clk,
  input  logic                        fabric_rst_n,
  input  logic                        hsel,
  input  logic [15:0]                 haddr,
  input  logic [1:0]                  htrans,
  input  logic                        hwrite,
  input  logic [2:0]                  hsize,
  input  logic [2:0]                  hburst,
  input  logic [3:0]                  hprot,
  input  logic [31:0]                 hwdata,
  input  logic                        hready,
  output logic                        hreadyout,
  output logic [31:0]                 hrdata,
  output logic                        hresp,

  // Test
  input  logic                        test_clk,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic                  top_core_clk;
  logic                  top_fabric_clk;
  logic [PARTITIONS-1:0] partition_clk;
  logic                  core_reset_n;
  logic                  fabric_reset_n;
  logic [PARTITIONS-1:0] partition_rst_n;

  test_clocking u_test_clocking (
    .core_clk        (core_clk),
    .fabric_clk      (fabric_clk),
    .test_clk        (test_clk),
    .core_rst_n      (core_rst_n),
    .fabric_rst_n    (fabric_rst_n),
    .test_mode       (test_mode),
    .top_core_clk    (top_core_clk),
    .top_fabric_clk  (top_fabric_clk),
    .partition_clk   (partition_clk),
    .core_reset_n    (core_reset_n),
    .fabric_reset_n  (fabric_reset_n),
    .partition_rst_n (partition_rst_n)
  );

  // --------------------------------------------------------------------------
  // Partition buses
  // --------------------------------------------------------------------------
  logic [PARTITIONS-1:0]                       partition_in_valid;
  logic [BEAT_WIDTH-1:0]                       partition_in_data;
  logic [SLOT_WIDTH-1:0]                       partition_in_slot;
  logic [LIMB_WIDTH-1:0]                       partition_in_limb;
  logic [LOCAL_BEAT_WIDTH-1:0]                 partition_in_beat;
  logic [PARTITIONS-1:0]                       partition_in_credit;
  logic [PARTITIONS-1:0]                       partition_landed_valid;
  logic [PARTITIONS-1:0][SLOT_WIDTH-1:0]       partition_landed_slot;
  logic [PARTITIONS-1:0][LIMB_WIDTH-1:0]       partition_landed_limb;
  logic                                        release_valid;
  logic [SLOT_WIDTH-1:0]                       release_slot;
  logic [LIMB_WIDTH-1:0]                       release_limbs;
  logic [EGRESS_TAG_WIDTH-1:0]                 release_egress_tag;
  logic [PARTITIONS-1:0]                       partition_drained_valid;
  logic [PARTITIONS-1:0][SLOT_WIDTH-1:0]       partition_drained_slot;
  logic [PARTITIONS-1:0]                       partition_out_credit;
  logic [PARTITIONS-1:0]                       partition_out_valid;
  logic [PARTITIONS-1:0][BEAT_WIDTH-1:0]       partition_out_data;
  logic                                        partition_bist_start;
  logic [PARTITIONS-1:0]                       partition_bist_busy;
  logic [PARTITIONS-1:0]                       partition_bist_done;
  logic [PARTITIONS*BANKS-1:0]                 partition_bist_fail;
  logic [PARTITIONS-1:0][SCAN_SEGMENTS-1:0]    partition_scan_out;

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------
  rob_partition u_partition0 (
    .clk           (partition_clk[0]),
    .rst_n         (partition_rst_n[0]),
    .in_valid      (partition_in_valid[0]),
    .in_data       (partition_in_data),
    .in_slot       (partition_in_slot),
    .in_limb       (partition_in_limb),
    .in_beat       (partition_in_beat),
    .in_credit     (partition_in_credit[0]),
    .landed_valid  (partition_landed_valid[0]),
    .landed_slot   (partition_landed_slot[0]),
    .landed_limb   (partition_landed_limb[0]),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .release_limbs (release_limbs),
    .drained_valid (partition_drained_valid[0]),
    .drained_slot  (partition_drained_slot[0]),
    .out_credit    (partition_out_credit[0]),
    .out_valid     (partition_out_valid[0]),
    .out_data      (partition_out_data[0]),
    .bist_start    (partition_bist_start),
    .bist_busy     (partition_bist_busy[0]),
    .bist_done     (partition_bist_done[0]),
    .bist_fail     (partition_bist_fail[0*BANKS +: BANKS]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0*SCAN_SEGMENTS +: SCAN_SEGMENTS]),
    .scan_out      (partition_scan_out[0])
  );

  rob_partition u_partition1 (
    .clk           (partition_clk[1]),
    .rst_n         (partition_rst_n[1]),
    .in_valid      (partition_in_valid[1]),
    .in_data       (partition_in_data),
    .in_slot       (partition_in_slot),
    .in_limb       (partition_in_limb),
    .in_beat       (partition_in_beat),
    .in_credit     (partition_in_credit[1]),
    .landed_valid  (partition_landed_valid[1]),
    .landed_slot   (partition_landed_slot[1]),
    .landed_limb   (partition_landed_limb[1]),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .release_limbs (release_limbs),
    .drained_valid (partition_drained_valid[1]),
    .drained_slot  (partition_drained_slot[1]),
    .out_credit    (partition_out_credit[1]),
    .out_valid     (partition_out_valid[1]),
    .out_data      (partition_out_data[1]),
    .bist_start    (partition_bist_start),
    .bist_busy     (partition_bist_busy[1]),
    .bist_done     (partition_bist_done[1]),
    .bist_fail     (partition_bist_fail[1*BANKS +: BANKS]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1*SCAN_SEGMENTS +: SCAN_SEGMENTS]),
    .scan_out      (partition_scan_out[1])
  );

  rob_partition u_partition2 (
    .clk           (partition_clk[2]),
    .rst_n         (partition_rst_n[2]),
    .in_valid      (partition_in_valid[2]),
    .in_data       (partition_in_data),
    .in_slot       (partition_in_slot),
    .in_limb       (partition_in_limb),
    .in_beat       (partition_in_beat),
    .in_credit     (partition_in_credit[2]),
    .landed_valid  (partition_landed_valid[2]),
    .landed_slot   (partition_landed_slot[2]),
    .landed_limb   (partition_landed_limb[2]),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .release_limbs (release_limbs),
    .drained_valid (partition_drained_valid[2]),
    .drained_slot  (partition_drained_slot[2]),
    .out_credit    (partition_out_credit[2]),
    .out_valid     (partition_out_valid[2]),
    .out_data      (partition_out_data[2]),
    .bist_start    (partition_bist_start),
    .bist_busy     (partition_bist_busy[2]),
    .bist_done     (partition_bist_done[2]),
    .bist_fail     (partition_bist_fail[2*BANKS +: BANKS]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2*SCAN_SEGMENTS +: SCAN_SEGMENTS]),
    .scan_out      (partition_scan_out[2])
  );

  rob_partition u_partition3 (
    .clk           (partition_clk[3]),
    .rst_n         (partition_rst_n[3]),
    .in_valid      (partition_in_valid[3]),
    .in_data       (partition_in_data),
    .in_slot       (partition_in_slot),
    .in_limb       (partition_in_limb),
    .in_beat       (partition_in_beat),
    .in_credit     (partition_in_credit[3]),
    .landed_valid  (partition_landed_valid[3]),
    .landed_slot   (partition_landed_slot[3]),
    .landed_limb   (partition_landed_limb[3]),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .release_limbs (release_limbs),
    .drained_valid (partition_drained_valid[3]),
    .drained_slot  (partition_drained_slot[3]),
    .out_credit    (partition_out_credit[3]),
    .out_valid     (partition_out_valid[3]),
    .out_data      (partition_out_data[3]),
    .bist_start    (partition_bist_start),
    .bist_busy     (partition_bist_busy[3]),
    .bist_done     (partition_bist_done[3]),
    .bist_fail     (partition_bist_fail[3*BANKS +: BANKS]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3*SCAN_SEGMENTS +: SCAN_SEGMENTS]),
    .scan_out      (partition_scan_out[3])
  );

  // --------------------------------------------------------------------------
  // Ingress
  // --------------------------------------------------------------------------
  logic                                   traffic_enable;
  logic [8:0]                             port_stall;
  logic [32:0]                            lookup_stall;
  logic                                   port_valid;
  logic [BEAT_WIDTH-1:0]                  port_data;
  logic [3:0]                             port_beat;
  logic                                   port_first;
  logic [TAG_WIDTH-1:0]                   port_tag;
  logic                                   port_idle;

  ingress_port u_ingress_port (
    .clk            (top_core_clk),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .traffic_enable (traffic_enable),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_tag         (in_tag),
    .stall          (port_stall),
    .port_valid     (port_valid),
    .port_data      (port_data),
    .port_beat      (port_beat),
    .port_first     (port_first),
    .port_tag       (port_tag),
    .port_idle      (port_idle)
  );

  logic                                   descriptor_lookup_enable;
  logic [7:0]                             descriptor_lookup_index;
  logic [31:0]                            descriptor_data;
  logic                                   schedule_lookup_enable;
  logic [7:0]                             schedule_lookup_index;
  logic [63:0]                            schedule_data;
  logic                                   schedule_read_valid;
  logic [1:0]                             schedule_read_partition;
  logic                                   schedule_read_first;
  logic                                   schedule_valid;
  logic [BEAT_WIDTH-1:0]                  schedule_beat_data;
  logic [3:0]                             schedule_beat;
  logic                                   schedule_first;
  logic [DIGIT_WIDTH-1:0]                 tile_digit;
  logic [SLOT_WIDTH-1:0]                  tile_slot;
  logic [LIMB_WIDTH-1:0]                  tile_limb;
  logic [EGRESS_TAG_WIDTH-1:0]            tile_egress_tag;
  logic [LIMB_WIDTH-1:0]                  tile_limbs;
  logic                                   lookup_idle;

  ingress_lookup u_ingress_lookup (
    .clk                      (top_core_clk),
    .rst_n                    (core_reset_n),
    .test_mode                (test_mode),
    .stall                    (lookup_stall),
    .port_valid               (port_valid),
    .port_data                (port_data),
    .port_beat                (port_beat),
    .port_first               (port_first),
    .port_tag                 (port_tag),
    .port_idle                (port_idle),
    .descriptor_lookup_enable (descriptor_lookup_enable),
    .descriptor_lookup_index  (descriptor_lookup_index),
    .descriptor_data          (descriptor_data),
    .schedule_lookup_enable   (schedule_lookup_enable),
    .schedule_lookup_index    (schedule_lookup_index),
    .schedule_data            (schedule_data),
    .schedule_read_valid      (schedule_read_valid),
    .schedule_read_partition  (schedule_read_partition),
    .schedule_read_first      (schedule_read_first),
    .schedule_valid           (schedule_valid),
    .schedule_beat_data       (schedule_beat_data),
    .schedule_beat            (schedule_beat),
    .schedule_first           (schedule_first),
    .tile_digit               (tile_digit),
    .tile_slot                (tile_slot),
    .tile_limb                (tile_limb),
    .tile_egress_tag          (tile_egress_tag),
    .tile_limbs               (tile_limbs),
    .lookup_idle              (lookup_idle)
  );

  // --------------------------------------------------------------------------
  // Tables
  // --------------------------------------------------------------------------
  logic                                   descriptor_host_request;
  logic                                   descriptor_host_write;
  logic [7:0]                             descriptor_host_index;
  logic [31:0]                            descriptor_host_wdata;
  logic                                   descriptor_host_grant;
  logic [31:0]                            descriptor_host_rdata;
  logic                                   schedule_host_request;
  logic                                   schedule_host_write;
  logic [7:0]                             schedule_host_index;
  logic [63:0]                            schedule_host_wdata;
  logic                                   schedule_host_grant;
  logic [63:0]                            schedule_host_rdata;
  logic                                   table_bist_select;
  logic                                   table_bist_enable;
  logic                                   table_bist_write;
  logic [7:0]                             table_bist_index;
  logic [63:0]                            table_bist_wdata;
  logic [31:0]                            descriptor_bist_rdata;
  logic [63:0]                            schedule_bist_rdata;

  table_ram #(
    .WIDTH (32)
  ) u_descriptor_table (
    .clk           (top_core_clk),
    .rst_n         (core_reset_n),
    .test_mode     (test_mode),
    .lookup_enable (descriptor_lookup_enable),
    .lookup_index  (descriptor_lookup_index),
    .lookup_data   (descriptor_data),
    .host_request  (descriptor_host_request),
    .host_write    (descriptor_host_write),
    .host_index    (descriptor_host_index),
    .host_wdata    (descriptor_host_wdata),
    .host_grant    (descriptor_host_grant),
    .host_rdata    (descriptor_host_rdata),
    .bist_select   (table_bist_select),
    .bist_enable   (table_bist_enable),
    .bist_write    (table_bist_write),
    .bist_index    (table_bist_index),
    .bist_wdata    (table_bist_wdata[31:0]),
    .bist_rdata    (descriptor_bist_rdata)
  );

  table_ram #(
    .WIDTH (64)
  ) u_schedule_table (
    .clk           (top_core_clk),
    .rst_n         (core_reset_n),
    .test_mode     (test_mode),
    .lookup_enable (schedule_lookup_enable),
    .lookup_index  (schedule_lookup_index),
    .lookup_data   (schedule_data),
    .host_request  (schedule_host_request),
    .host_write    (schedule_host_write),
    .host_index    (schedule_host_index),
    .host_wdata    (schedule_host_wdata),
    .host_grant    (schedule_host_grant),
    .host_rdata    (schedule_host_rdata),
    .bist_select   (table_bist_select),
    .bist_enable   (table_bist_enable),
    .bist_write    (table_bist_write),
    .bist_index    (table_bist_index),
    .bist_wdata    (table_bist_wdata),
    .bist_rdata    (schedule_bist_rdata)
  );

  // --------------------------------------------------------------------------
  // Slot check and distribution
  // --------------------------------------------------------------------------
  logic [SLOTS-1:0]                       slots_claimed;
  logic [SLOTS-1:0]                       slots_released;
  logic [SLOTS-1:0][DIGIT_WIDTH-1:0]      slot_owner;
  logic [SLOTS-1:0][LIMBS-1:0]            slot_accepted;
  logic [SLOTS-1:0][LIMB_WIDTH-1:0]       slot_limbs;
  logic                                   claim_valid;
  logic                                   claim_new;
  logic [SLOT_WIDTH-1:0]                  claim_slot;
  logic [DIGIT_WIDTH-1:0]                 claim_digit;
  logic [LIMB_WIDTH-1:0]                  claim_limb;
  logic [LIMB_WIDTH-1:0]                  claim_limbs;
  logic [EGRESS_TAG_WIDTH-1:0]            claim_egress_tag;
  logic                                   limb_error;
  logic                                   ingress_idle;

  ingress_distribute u_ingress_distribute (
    .clk                     (top_core_clk),
    .rst_n                   (core_reset_n),
    .test_mode               (test_mode),
    .schedule_read_valid     (schedule_read_valid),
    .schedule_read_partition (schedule_read_partition),
    .schedule_read_first     (schedule_read_first),
    .schedule_valid          (schedule_valid),
    .schedule_beat_data      (schedule_beat_data),
    .schedule_beat           (schedule_beat),
    .schedule_first          (schedule_first),
    .tile_digit              (tile_digit),
    .tile_slot               (tile_slot),
    .tile_limb               (tile_limb),
    .tile_egress_tag         (tile_egress_tag),
    .tile_limbs              (tile_limbs),
    .lookup_idle             (lookup_idle),
    .slots_claimed           (slots_claimed),
    .slot_owner              (slot_owner),
    .slot_accepted           (slot_accepted),
    .slot_limbs              (slot_limbs),
    .port_stall              (port_stall),
    .lookup_stall            (lookup_stall),
    .partition_in_valid      (partition_in_valid),
    .partition_in_data       (partition_in_data),
    .partition_in_slot       (partition_in_slot),
    .partition_in_limb       (partition_in_limb),
    .partition_in_beat       (partition_in_beat),
    .partition_in_credit     (partition_in_credit),
    .claim_valid             (claim_valid),
    .claim_new               (claim_new),
    .claim_slot              (claim_slot),
    .claim_digit             (claim_digit),
    .claim_limb              (claim_limb),
    .claim_limbs             (claim_limbs),
    .claim_egress_tag        (claim_egress_tag),
    .limb_error              (limb_error),
    .ingress_idle            (ingress_idle)
  );

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------
  logic                                   egress_idle;
  logic                                   datapath_idle;

  scoreboard u_scoreboard (
    .clk                (top_core_clk),
    .rst_n              (core_reset_n),
    .test_mode          (test_mode),
    .claim_valid        (claim_valid),
    .claim_new          (claim_new),
    .claim_slot         (claim_slot),
    .claim_digit        (claim_digit),
    .claim_limb         (claim_limb),
    .claim_limbs        (claim_limbs),
    .claim_egress_tag   (claim_egress_tag),
    .landed_valid       (partition_landed_valid),
    .landed_slot        (partition_landed_slot),
    .landed_limb        (partition_landed_limb),
    .drained_valid      (partition_drained_valid),
    .drained_slot       (partition_drained_slot),
    .slots_claimed      (slots_claimed),
    .slots_released     (slots_released),
    .slot_owner         (slot_owner),
    .slot_accepted      (slot_accepted),
    .slot_limbs         (slot_limbs),
    .release_valid      (release_valid),
    .release_slot       (release_slot),
    .release_limbs      (release_limbs),
    .release_egress_tag (release_egress_tag),
    .ingress_idle       (ingress_idle),
    .egress_idle        (egress_idle),
    .datapath_idle      (datapath_idle)
  );

  // --------------------------------------------------------------------------
  // Egress
  // --------------------------------------------------------------------------
  logic                                   reserve_ready;
  logic                                   reserve_valid;
  logic [EGRESS_TAG_WIDTH-1:0]            reserve_egress_tag;
  logic [BEAT_WIDTH-1:0]                  merge_low_data;
  logic [BEAT_WIDTH-1:0]                  merge_high_data;
  logic [7:0][7:0]                        write_enable;
  logic                                   merge_idle;
  logic                                   head_valid;
  logic [BEAT_WIDTH-1:0]                  head_data;
  logic [EGRESS_TAG_WIDTH-1:0]            head_egress_tag;
  logic                                   fifo_idle;
  logic                                   pop;

  egress_merge u_egress_merge (
    .clk                  (top_core_clk),
    .rst_n                (core_reset_n),
    .test_mode            (test_mode),
    .release_valid        (release_valid),
    .release_egress_tag   (release_egress_tag),
    .partition_out_credit (partition_out_credit),
    .partition_out_valid  (partition_out_valid),
    .partition_out_data   (partition_out_data),
    .reserve_ready        (reserve_ready),
    .reserve_valid        (reserve_valid),
    .reserve_egress_tag   (reserve_egress_tag),
    .merge_low_data       (merge_low_data),
    .merge_high_data      (merge_high_data),
    .write_enable         (write_enable),
    .merge_idle           (merge_idle)
  );

  egress_fifo u_egress_fifo (
    .clk                (top_core_clk),
    .rst_n              (core_reset_n),
    .test_mode          (test_mode),
    .reserve_valid      (reserve_valid),
    .reserve_egress_tag (reserve_egress_tag),
    .reserve_ready      (reserve_ready),
    .merge_low_data     (merge_low_data),
    .merge_high_data    (merge_high_data),
    .write_enable       (write_enable),
    .pop                (pop),
    .head_valid         (head_valid),
    .head_data          (head_data),
    .head_egress_tag    (head_egress_tag),
    .merge_idle         (merge_idle),
    .fifo_idle          (fifo_idle)
  );

  egress_port u_egress_port (
    .clk             (top_core_clk),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .out_ready       (out_ready),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_tag         (out_tag),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_egress_tag (head_egress_tag),
    .pop             (pop),
    .fifo_idle       (fifo_idle),
    .egress_idle     (egress_idle)
  );

  // --------------------------------------------------------------------------
  // AHB-Lite slave and bridge
  // --------------------------------------------------------------------------
  logic                                   core_in_reset;
  logic                                   request_ready;
  logic                                   request_start;
  logic                                   request_write;
  logic [9:0]                             request_index;
  logic [31:0]                            request_wdata;
  logic                                   response_valid;
  logic                                   response_error;
  logic [31:0]                            response_rdata;
  logic                                   access_valid;
  logic                                   access_write;
  logic [9:0]                             access_index;
  logic [31:0]                            access_wdata;
  logic                                   access_done;
  logic                                   access_error;
  logic [31:0]                            access_rdata;

  // hburst and hprot are not read: every burst beat is taken as a single transfer
  ahb_slave u_ahb_slave (
    .clk            (top_fabric_clk),
    .rst_n          (fabric_reset_n),
    .test_mode      (test_mode),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .core_in_reset  (core_in_reset),
    .request_ready  (request_ready),
    .request_start  (request_start),
    .request_write  (request_write),
    .request_index  (request_index),
    .request_wdata  (request_wdata),
    .response_valid (response_valid),
    .response_error (response_error),
    .response_rdata (response_rdata)
  );

  ahb_bridge u_ahb_bridge (
    .fabric_clk     (top_fabric_clk),
    .fabric_rst_n   (fabric_reset_n),
    .request_start  (request_start),
    .request_write  (request_write),
    .request_index  (request_index),
    .request_wdata  (request_wdata),
    .request_ready  (request_ready),
    .response_valid (response_valid),
    .response_error (response_error),
    .response_rdata (response_rdata),
    .core_in_reset  (core_in_reset),
    .core_clk       (top_core_clk),
    .core_rst_n     (core_reset_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_index   (access_index),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_error   (access_error),
    .access_rdata   (access_rdata)
  );

  // --------------------------------------------------------------------------
  // Registers and BIST
  // --------------------------------------------------------------------------
  logic                                   bist_start;
  logic                                   bist_busy;
  logic                                   bist_done;
  logic                                   bist_pass;
  logic                                   bist_refused;
  logic [PARTITIONS*BANKS-1:0]            bist_bank_fail;
  logic [1:0]                             bist_table_fail;

  core_registers u_core_registers (
    .clk                     (top_core_clk),
    .rst_n                   (core_reset_n),
    .access_valid            (access_valid),
    .access_write            (access_write),
    .access_index            (access_index),
    .access_wdata            (access_wdata),
    .access_done             (access_done),
    .access_error            (access_error),
    .access_rdata            (access_rdata),
    .traffic_enable          (traffic_enable),
    .datapath_idle           (datapath_idle),
    .slots_claimed           (slots_claimed),
    .slots_released          (slots_released),
    .limb_error              (limb_error),
    .descriptor_host_request (descriptor_host_request),
    .descriptor_host_write   (descriptor_host_write),
    .descriptor_host_index   (descriptor_host_index),
    .descriptor_host_wdata   (descriptor_host_wdata),
    .descriptor_host_grant   (descriptor_host_grant),
    .descriptor_host_rdata   (descriptor_host_rdata),
    .schedule_host_request   (schedule_host_request),
    .schedule_host_write     (schedule_host_write),
    .schedule_host_index     (schedule_host_index),
    .schedule_host_wdata     (schedule_host_wdata),
    .schedule_host_grant     (schedule_host_grant),
    .schedule_host_rdata     (schedule_host_rdata),
    .bist_start              (bist_start),
    .bist_busy               (bist_busy),
    .bist_done               (bist_done),
    .bist_pass               (bist_pass),
    .bist_refused            (bist_refused),
    .bist_bank_fail          (bist_bank_fail),
    .bist_table_fail         (bist_table_fail)
  );

  bist_control u_bist_control (
    .clk                   (top_core_clk),
    .rst_n                 (core_reset_n),
    .start_request         (bist_start),
    .control_enable        (traffic_enable),
    .datapath_idle         (datapath_idle),
    .busy                  (bist_busy),
    .done                  (bist_done),
    .pass                  (bist_pass),
    .refused               (bist_refused),
    .bank_fail             (bist_bank_fail),
    .table_fail            (bist_table_fail),
    .table_bist_select     (table_bist_select),
    .table_bist_enable     (table_bist_enable),
    .table_bist_write      (table_bist_write),
    .table_bist_index      (table_bist_index),
    .table_bist_wdata      (table_bist_wdata),
    .descriptor_bist_rdata (descriptor_bist_rdata),
    .schedule_bist_rdata   (schedule_bist_rdata),
    .partition_bist_start  (partition_bist_start),
    .partition_bist_busy   (partition_bist_busy),
    .partition_bist_done   (partition_bist_done),
    .partition_bist_fail   (partition_bist_fail)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  // Chains are stitched after placement, through each partition segment and a share of the top's flops
  assign scan_out = '0;

endmodule
