// ==========================================================================
// rob_tb.sv
// Self-checking top-level testbench of Beaminster-ROB
// ==========================================================================

`timescale 1ns/1ps

module rob_tb;

  // ------------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE         = 32'h524F_4201;
  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_CONTROL      = 16'h0004;
  localparam logic [15:0] REG_STATUS       = 16'h0008;
  localparam logic [15:0] REG_ERROR        = 16'h000C;
  localparam logic [15:0] REG_BIST_CONTROL = 16'h0010;
  localparam logic [15:0] REG_BIST_BANKS   = 16'h0014;
  localparam logic [15:0] REG_BIST_TABLES  = 16'h0018;
  localparam logic [15:0] REG_SLOTS        = 16'h001C;
  localparam logic [15:0] DESCRIPTOR_BASE  = 16'h0400;
  localparam logic [15:0] SCHEDULE_BASE    = 16'h0800;

  localparam int STATUS_IDLE      = 1;
  localparam int STATUS_BIST_BUSY = 2;
  localparam int STATUS_BIST_DONE = 4;
  localparam int STATUS_BIST_PASS = 8;
  localparam int STATUS_REFUSED   = 16;

  localparam int AHB_PENDING = 0;
  localparam int AHB_OKAY    = 1;
  localparam int AHB_ERROR   = 2;
  localparam int AHB_ABORTED = 3;
  localparam int AHB_TIMEOUT = 4;
  localparam int AHB_LIMIT   = 100;
  localparam int XFERS       = 16;

  localparam int VECTOR_DEPTH = 8192;
  localparam int INSTANCES    = 4096;
  localparam int INSTANCE_STEP = 1367;

  localparam int WAIT_DRAIN = 1;
  localparam int HOLD_OUT   = 2;
  localparam int DISCARD    = 4;
  localparam int OUT_OF_ORDER = 8;

  // Cycles after a reset pin falls within which its outputs must be quiet
  localparam int CORE_RESET_ENTRY = 6;

  // fabric_clk edges after fabric_rst_n rises that still find the fabric
  // domain in reset
  localparam int FABRIC_RELEASE_EDGES = 2;

  // A transfer driven up to this many core cycles after the core pin falls
  // can still be accepted before the synchronized reset takes the core
  localparam int CORE_ENTRY_MARGIN = 3;

  // A March C- makes ten accesses to each entry, and a table has a single
  // port, so no BIST of the 256-entry tables can end sooner
  localparam int BIST_MIN_CYCLES = 10 * 256;

  // Cycles from a tile's first beat to its table lookups, used to bound
  // the window in which a rewritten schedule entry may give either tag
  localparam int LOOKUP_MARGIN = 8;

  localparam real INGRESS_GOAL = 15.9;
  localparam real EGRESS_GOAL  = 15.9;
  localparam int  LATENCY_GOAL = 20;

  // ------------------------------------------------------------------------
  // Ports and design
  // ------------------------------------------------------------------------

  logic         core_clk;
  logic         core_rst_n;
  logic         in_valid;
  logic         in_ready;
  logic [511:0] in_data;
  logic [7:0]   in_tag;
  logic         out_valid;
  logic         out_ready;
  logic [511:0] out_data;
  logic [15:0]  out_tag;
  logic         fabric_clk;
  logic         fabric_rst_n;
  logic         hsel;
  logic [15:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         test_clk;
  logic         test_mode;
  logic         scan_en;
  logic [47:0]  scan_in;
  logic [47:0]  scan_out;

  logic         hready_force_low;

  assign hready = hready_force_low ? 1'b0 : hreadyout;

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
    .hready       (hready),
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
  // Run state
  // ------------------------------------------------------------------------

  string   test_name;
  int      seed;
  real     core_period_ns;
  real     core_high_ns;
  real     core_low_ns;
  real     fabric_period_ns;
  real     fabric_high_ns;
  real     fabric_low_ns;
  real     fabric_phase_ns;
  real     watchdog_us;
  int      errors;
  longint  core_cycle;
  longint  fabric_cycle;
  bit      armed;

  function automatic void fail(string message);
    errors++;
    $display("ERROR [%s] core cycle %0d fabric cycle %0d: %s", test_name, core_cycle, fabric_cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  endfunction

  function automatic void bench_error(string message);
    $display("ERROR [%s] core cycle %0d: stimulus breaks its own rules: %s", test_name, core_cycle, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge fabric_clk) fabric_cycle <= fabric_cycle + 1;

  // ------------------------------------------------------------------------
  // Stimulus data
  // ------------------------------------------------------------------------

  // The residue names its instance, limb and coefficient, and is never
  // zero, so misrouted and zero lanes are told apart.
  function automatic logic [31:0] residue(int inst, int limb, int coef);
    logic [31:0] check;
    check = (inst * 43 + limb * 149 + coef * 29 + 341) & 32'h3FF;
    return {inst[11:0], limb[1:0], coef[7:0], check[9:0]};
  endfunction

  function automatic logic [511:0] ingress_beat(int inst, int limb, int k);
    logic [511:0] beat;
    for (int r = 0; r < 16; r++) beat[32*r +: 32] = residue(inst, limb, 16 * k + r);
    return beat;
  endfunction

  function automatic logic [511:0] egress_beat(int inst, int limbs, int j);
    logic [511:0] beat;
    beat = '0;
    for (int c = 0; c < 4; c++)
      for (int l = 0; l < 4; l++)
        if (l < limbs) beat[32*(4*c+l) +: 32] = residue(inst, l, 4 * j + c);
    return beat;
  endfunction

  function automatic logic [31:0] beat_hash(logic [511:0] beat);
    logic [31:0] h;
    h = 32'h811C_9DC5;
    for (int r = 0; r < 16; r++) h = (h ^ beat[32*r +: 32]) * 32'h0100_0193;
    return h;
  endfunction

  function automatic logic [511:0] random_beat();
    logic [511:0] beat;
    for (int r = 0; r < 16; r++) beat[32*r +: 32] = $urandom;
    return beat;
  endfunction

  // ------------------------------------------------------------------------
  // Shadow of the tables and registers
  // ------------------------------------------------------------------------

  logic [31:0] shadow_desc [256];
  logic [63:0] shadow_sched [256];
  logic [31:0] shadow_staged;
  bit          sched_pending [256];
  logic [15:0] sched_pending_tag [256];
  int          tag_for [256][4];
  bit          enable_allowed;
  int          limb_errors;

  // ------------------------------------------------------------------------
  // Traffic tracker
  // ------------------------------------------------------------------------

  typedef struct packed {
    logic [7:0]  tag;
    logic [1:0]  limb;
    logic [11:0] inst;
    logic [3:0]  flags;
    logic [15:0] hold;
  } tile_t;

  tile_t       tile_q [$];
  tile_t       cur_tile;
  bit          cur_active;
  bit          cur_discard;
  bit          cur_blocked;
  int          cur_blocked_slot;
  bit          cur_hold_started;
  int          cur_k;
  int          cur_inst;
  int          cur_limb;
  int          cur_reuse_owner;
  bit          cur_reuse_early;
  int          cur_stall_cycles;
  int          in_gap_percent;
  bit          producer_hold;
  longint      in_beats;

  bit          inst_used [INSTANCES];
  bit          inst_complete [INSTANCES];
  int          inst_digit [INSTANCES];
  int          inst_limbs [INSTANCES];
  int          inst_slot [INSTANCES];
  int          inst_mask [INSTANCES];
  logic [15:0] inst_tags [INSTANCES][4];
  int          inst_tag_count [INSTANCES];
  logic [15:0] inst_tag_out [INSTANCES];
  longint      inst_claim_cycle [INSTANCES];
  longint      inst_last_in [INSTANCES];
  longint      inst_shown [INSTANCES];
  int          inst_beats_out [INSTANCES];
  bit          inst_contended [INSTANCES];

  int          slot_owner [8];
  int          exp_q [$];
  int          out_beat;
  longint      out_beats;
  longint      out_residues;
  int          next_inst;

  // egress shaping
  int          out_mode;
  int          out_ready_percent;
  int          out_hold;
  int          out_period;
  int          out_quiet;
  bit          out_ready_next;

  // figures
  int          worst_latency;
  int          latency_samples;
  int          worst_reuse_stall;
  int          first_reuse_stall;
  int          reuse_stalls;
  event        hold_started;

  // vector case
  logic [79:0] vec [VECTOR_DEPTH];
  bit          vector_mode;
  logic [15:0] vexp_tag [VECTOR_DEPTH];
  logic [31:0] vexp_hash [VECTOR_DEPTH];
  int          vexp_inst [VECTOR_DEPTH];
  int          vexp_beats;
  int          vexp_ptr;
  int          vexp_limb_errors;
  longint      window_beat [4];
  longint      window_cycle [4];
  longint      window_residues [2];

  // test mode
  bit          test_clock_run;
  int          test_edges;

  // reset bookkeeping
  bit          core_reset_window;
  bit          fabric_reset_window;
  int          core_reset_count;

  function automatic void tracker_flush();
    tile_q.delete();
    cur_active = 0;
    cur_blocked = 0;
    exp_q.delete();
    out_beat = 0;
    for (int s = 0; s < 8; s++) slot_owner[s] = -1;
    for (int d = 0; d < 256; d++) sched_pending[d] = 0;
    shadow_staged = 0;
    enable_allowed = 0;
    limb_errors = 0;
  endfunction

  function automatic void add_tag(int inst, logic [15:0] tag);
    for (int i = 0; i < inst_tag_count[inst]; i++) if (inst_tags[inst][i] == tag) return;
    if (inst_tag_count[inst] < 4) begin
      inst_tags[inst][inst_tag_count[inst]] = tag;
      inst_tag_count[inst]++;
    end
  endfunction

  // Slot check of a tile's first beat, accepted at the coming edge
  function automatic void tile_start(tile_t t, longint accept_cycle);
    logic [31:0] desc;
    logic [63:0] sched;
    int d;
    int s;
    int l;
    int limbs;
    int owner;
    desc = shadow_desc[t.tag];
    d = int'(desc[7:0]);
    s = int'(desc[10:8]);
    l = int'(desc[13:12]);
    sched = shadow_sched[d];
    limbs = int'(sched[33:32]) + 1;
    cur_inst = t.inst;
    cur_limb = l;
    cur_discard = 0;
    cur_blocked = 0;
    if (l != int'(t.limb)) bench_error($sformatf("tag %02h is limb %0d, tile data is limb %0d", t.tag, l, t.limb));
    // A limb below the claimed count of the digit held on its slot joins
    // it, whatever the limb count of the tile's own lookup
    owner = slot_owner[s];
    if (owner >= 0 && !inst_complete[owner] && inst_digit[owner] == d && l < inst_limbs[owner] &&
        !((inst_mask[owner] >> l) & 1)) begin
      if (owner != int'(t.inst)) bench_error("tile instance differs from the slot owner");
      return;
    end
    if (l >= limbs) begin
      cur_discard = 1;
      limb_errors++;
      return;
    end
    if (owner >= 0 && !inst_complete[owner]) begin
      if ((t.flags & OUT_OF_ORDER) && inst_digit[owner] != d) begin
        cur_blocked = 1;
        cur_blocked_slot = s;
        return;
      end
      bench_error($sformatf("tag %02h on slot %0d owned by digit %0d, not complete", t.tag, s, inst_digit[owner]));
      return;
    end
    cur_reuse_owner = owner;
    cur_reuse_early = owner >= 0 && inst_beats_out[owner] == 0;
    if (inst_used[t.inst]) bench_error($sformatf("instance %0d claimed twice", t.inst));
    inst_used[t.inst] = 1;
    inst_complete[t.inst] = 0;
    inst_digit[t.inst] = d;
    inst_limbs[t.inst] = limbs;
    inst_slot[t.inst] = s;
    inst_mask[t.inst] = 0;
    inst_tag_count[t.inst] = 0;
    add_tag(t.inst, sched[15:0]);
    if (sched_pending[d]) add_tag(t.inst, sched_pending_tag[d]);
    inst_claim_cycle[t.inst] = accept_cycle;
    inst_beats_out[t.inst] = 0;
    inst_shown[t.inst] = -1;
    inst_contended[t.inst] = 0;
    slot_owner[s] = t.inst;
  endfunction

  // A tile that claims a slot still held by a released digit must stall
  // at the slot check. The ingress holds less than a tile ahead of that
  // check, and the egress side less than a digit, so the whole tile cannot
  // be taken before that digit has left a beat.
  function automatic void tile_end(longint accept_cycle);
    if (cur_discard) return;
    if (cur_blocked) begin
      fail($sformatf("whole tile taken on slot %0d, which another digit holds incomplete", cur_blocked_slot));
      return;
    end
    if (cur_reuse_owner >= 0) begin
      if (inst_beats_out[cur_reuse_owner] == 0)
        fail($sformatf("whole tile taken on slot %0d while digit %0d (instance %0d) there had left no beat",
                       inst_slot[cur_inst], inst_digit[cur_reuse_owner], cur_reuse_owner));
      if (cur_reuse_early && cur_stall_cycles == 0)
        fail($sformatf("tile on busy slot %0d did not stall", inst_slot[cur_inst]));
      if (cur_reuse_early) begin
        $display("slot %0d reused by digit %0d after digit %0d: tile stalled %0d cycles", inst_slot[cur_inst],
                 inst_digit[cur_inst], inst_digit[cur_reuse_owner], cur_stall_cycles);
        if (reuse_stalls == 0) first_reuse_stall = cur_stall_cycles;
        reuse_stalls++;
        if (cur_stall_cycles > worst_reuse_stall) worst_reuse_stall = cur_stall_cycles;
      end
    end
    inst_mask[cur_inst] |= 1 << cur_limb;
    if (inst_mask[cur_inst] == (1 << inst_limbs[cur_inst]) - 1) begin
      inst_complete[cur_inst] = 1;
      inst_last_in[cur_inst] = accept_cycle;
      exp_q.push_back(cur_inst);
      if (exp_q.size() > 1) inst_contended[cur_inst] = 1;
    end
  endfunction

  // A schedule rewrite can reach digits claimed shortly before it
  function automatic void schedule_write_start(int d, logic [15:0] tag);
    sched_pending[d] = 1;
    sched_pending_tag[d] = tag;
    for (int s = 0; s < 8; s++) begin
      int owner;
      owner = slot_owner[s];
      if (owner >= 0 && inst_digit[owner] == d && core_cycle - inst_claim_cycle[owner] <= LOOKUP_MARGIN)
        add_tag(owner, tag);
    end
  endfunction

  // ------------------------------------------------------------------------
  // Core-domain driver, consumer and monitors
  // ------------------------------------------------------------------------

  bit           prev_out_valid;
  bit           prev_out_ready;
  logic [511:0] prev_out_data;
  logic [15:0]  prev_out_tag;
  longint       core_rise_cycle;
  longint       core_fall_cycle;

  always @(negedge core_clk) begin : core_step
    bit     present;
    bit     accept;
    bit     take;
    longint edge_cycle;
    edge_cycle = core_cycle + 1;

    // ingress producer
    present = 0;
    if (!cur_active && tile_q.size() > 0 && !producer_hold && core_rst_n) begin
      if (!(tile_q[0].flags & WAIT_DRAIN) || (exp_q.size() == 0 && out_quiet >= 8)) begin
        cur_tile = tile_q.pop_front();
        cur_active = 1;
        cur_k = 0;
        cur_hold_started = 0;
        cur_stall_cycles = 0;
        cur_reuse_owner = -1;
      end
    end
    if (cur_active && !producer_hold && core_rst_n && $urandom_range(99, 0) >= in_gap_percent) present = 1;
    if (present && cur_k == 0 && (cur_tile.flags & HOLD_OUT) && !cur_hold_started) begin
      cur_hold_started = 1;
      out_hold = int'(cur_tile.hold);
      -> hold_started;
    end
    accept = present && in_ready;
    if (present && !in_ready) cur_stall_cycles++;
    if (present) begin
      in_valid <= 1'b1;
      in_data <= ingress_beat(int'(cur_tile.inst), int'(cur_tile.limb), cur_k);
      in_tag <= cur_k == 0 ? cur_tile.tag : 8'($urandom);
    end else begin
      in_valid <= 1'b0;
      in_data <= random_beat();
      in_tag <= 8'($urandom);
    end
    if (armed && in_ready && !enable_allowed) fail("in_ready high while traffic is not enabled");
    if (accept) begin
      if (window_beat[0] == in_beats) window_cycle[0] = edge_cycle;
      if (window_beat[1] == in_beats) window_cycle[1] = edge_cycle;
      if (cur_k == 0) tile_start(cur_tile, edge_cycle);
      in_beats++;
      cur_k++;
      if (cur_k == 16) begin
        tile_end(edge_cycle);
        cur_active = 0;
      end
    end

    // egress consumer
    if (out_hold > 0) begin
      out_ready_next = 0;
      out_hold--;
    end else begin
      case (out_mode)
        1:       out_ready_next = (core_cycle % out_period) != 0;
        2:       out_ready_next = !out_ready_next;
        3:       out_ready_next = $urandom_range(99, 0) < out_ready_percent;
        default: out_ready_next = 1;
      endcase
    end
    out_ready <= out_ready_next;
    take = out_valid && out_ready_next;

    if (armed && !core_reset_window) begin
      if (prev_out_valid && !prev_out_ready) begin
        if (!out_valid) fail("out_valid fell before its beat was taken");
        else if (out_data !== prev_out_data || out_tag !== prev_out_tag) fail("out_data or out_tag changed before the beat was taken");
      end
      if (out_valid && exp_q.size() == 0) fail("out_valid with no digit due");
    end
    if (exp_q.size() > 0) begin
      int head;
      head = exp_q[0];
      if (out_valid && out_beat == 0 && inst_shown[head] < 0) inst_shown[head] = core_cycle;
      if (!out_ready_next && inst_shown[head] < 0) inst_contended[head] = 1;
    end
    if (take && exp_q.size() > 0) check_beat(edge_cycle);
    out_quiet = out_valid ? 0 : out_quiet + 1;
    prev_out_valid = out_valid;
    prev_out_ready = out_ready_next;
    prev_out_data = out_data;
    prev_out_tag = out_tag;
  end

  function automatic void check_beat(longint edge_cycle);
    int           head;
    logic [511:0] expected;
    head = exp_q[0];
    expected = egress_beat(head, inst_limbs[head], out_beat);
    if (out_beat == 0) begin
      bit known;
      known = 0;
      for (int i = 0; i < inst_tag_count[head]; i++) if (out_tag == inst_tags[head][i]) known = 1;
      if (!known)
        fail($sformatf("digit %0d (instance %0d) out_tag %04h, expected %04h%s", inst_digit[head], head, out_tag,
                       inst_tags[head][0], inst_tag_count[head] > 1 ? $sformatf(" or %04h", inst_tags[head][1]) : ""));
      inst_tag_out[head] = out_tag;
      if (!inst_contended[head]) begin
        int latency;
        latency = int'(inst_shown[head] - inst_last_in[head]);
        latency_samples++;
        if (latency > worst_latency) worst_latency = latency;
      end
    end else if (out_tag != inst_tag_out[head]) begin
      fail($sformatf("digit %0d beat %0d out_tag %04h, first beat had %04h", inst_digit[head], out_beat, out_tag,
                     inst_tag_out[head]));
    end
    if (out_data !== expected) begin
      for (int r = 0; r < 16; r++)
        if (out_data[32*r +: 32] !== expected[32*r +: 32]) begin
          fail($sformatf("digit %0d (instance %0d) beat %0d residue %0d: %08h, expected %08h", inst_digit[head],
                         head, out_beat, r, out_data[32*r +: 32], expected[32*r +: 32]));
          break;
        end
    end
    if (vector_mode) begin
      if (vexp_ptr >= vexp_beats) fail("more beats than the model gives");
      else begin
        if (vexp_inst[vexp_ptr] != head) fail($sformatf("model expects instance %0d, tracker %0d", vexp_inst[vexp_ptr], head));
        if (out_tag != vexp_tag[vexp_ptr] || beat_hash(out_data) != vexp_hash[vexp_ptr])
          fail($sformatf("egress beat %0d differs from the model: tag %04h hash %08h, expected tag %04h hash %08h",
                         vexp_ptr, out_tag, beat_hash(out_data), vexp_tag[vexp_ptr], vexp_hash[vexp_ptr]));
      end
      vexp_ptr++;
    end
    if (window_beat[2] == out_beats) window_cycle[2] = edge_cycle;
    if (window_beat[3] == out_beats) window_cycle[3] = edge_cycle;
    if (out_beats >= window_beat[2] && out_beats < window_beat[3]) window_residues[1] += 4 * inst_limbs[head];
    out_beats++;
    inst_beats_out[head]++;
    out_beat++;
    if (out_beat == 64) begin
      out_beat = 0;
      void'(exp_q.pop_front());
    end
  endfunction

  // Outputs are registered, so none may move between a clock edge and
  // the next, while the bench changes its inputs at the falling edge.
  logic [529:0] core_snapshot;
  logic [33:0]  fabric_snapshot;

  initial begin : core_comb_monitor
    wait (armed);
    forever begin
      @(posedge core_clk);
      #(core_high_ns * 0.5);
      core_snapshot = {in_ready, out_valid, out_tag, out_data};
      @(negedge core_clk);
      #(core_low_ns * 0.5);
      if (armed && core_snapshot !== {in_ready, out_valid, out_tag, out_data}) fail("core output changed after an input, between clock edges");
    end
  end

  initial begin : fabric_comb_monitor
    wait (armed);
    forever begin
      @(posedge fabric_clk);
      #(fabric_high_ns * 0.5);
      fabric_snapshot = {hreadyout, hresp, hrdata};
      @(negedge fabric_clk);
      #(fabric_low_ns * 0.5);
      if (armed && fabric_snapshot !== {hreadyout, hresp, hrdata}) fail("AHB output changed after an input, between clock edges");
    end
  end

  // ------------------------------------------------------------------------
  // AHB-Lite master
  // ------------------------------------------------------------------------

  logic [15:0] x_addr [XFERS];
  bit          x_write [XFERS];
  bit          x_sel [XFERS];
  logic [2:0]  x_size [XFERS];
  logic [1:0]  x_trans [XFERS];
  logic [2:0]  x_burst [XFERS];
  logic [31:0] x_wdata [XFERS];
  logic [31:0] x_rdata [XFERS];
  int          x_status [XFERS];
  int          x_waits [XFERS];
  longint      x_start_core [XFERS];
  bit          ahb_data_phase;
  bit          prev_hreadyout;
  bit          prev_hresp;

  task automatic drive_bus_idle();
    hsel <= 1'b0;
    htrans <= 2'b00;
    haddr <= 16'($urandom);
    hwrite <= 1'($urandom);
    hsize <= 3'd2;
    hburst <= 3'($urandom);
    hprot <= 4'($urandom);
  endtask

  function automatic void set_xfer(int i, logic [15:0] addr, bit write, logic [31:0] data, logic [2:0] size = 3'd2,
                                   logic [1:0] trans = 2'b10, bit sel = 1, logic [2:0] burst = 3'd0);
    x_addr[i] = addr;
    x_write[i] = write;
    x_wdata[i] = data;
    x_size[i] = size;
    x_trans[i] = trans;
    x_sel[i] = sel;
    x_burst[i] = burst;
  endfunction

  // Runs transfers 0 to count-1 in order, pipelined (next address phase in
  // the data phase of the previous) if asked. Deselected entries occupy one
  // address cycle and have no data phase.
  task automatic ahb_run(int count, bit pipelined = 0);
    int  next;
    int  present;
    int  data_index;
    int  waits;
    bit  presenting;
    bit  busy;
    bit  ready;
    bit  ready_prev;
    bit  first;
    next = 0;
    presenting = 0;
    busy = 0;
    first = 1;
    ready_prev = 0;
    for (int i = 0; i < count; i++) x_status[i] = AHB_PENDING;
    forever begin
      @(negedge fabric_clk);
      if (!fabric_rst_n) begin
        for (int i = 0; i < count; i++) if (x_status[i] == AHB_PENDING) x_status[i] = AHB_ABORTED;
        drive_bus_idle();
        ahb_data_phase = 0;
        break;
      end
      if (!first && ready_prev) begin
        busy = 0;
        if (presenting) begin
          presenting = 0;
          if (x_sel[present]) begin
            data_index = present;
            busy = 1;
            waits = 0;
          end else begin
            x_status[present] = AHB_OKAY;
          end
        end
      end
      first = 0;
      ready = hready;
      if (busy) begin
        if (hreadyout) begin
          x_status[data_index] = hresp ? AHB_ERROR : AHB_OKAY;
          x_rdata[data_index] = hrdata;
          x_waits[data_index] = waits;
        end else begin
          waits++;
          if (waits > AHB_LIMIT) begin
            x_status[data_index] = AHB_TIMEOUT;
            fail($sformatf("AHB transfer to %04h hangs", x_addr[data_index]));
            for (int i = 0; i < count; i++) if (x_status[i] == AHB_PENDING) x_status[i] = AHB_TIMEOUT;
            drive_bus_idle();
            ahb_data_phase = 0;
            break;
          end
        end
      end
      if (presenting && !ready) begin
        waits++;
        if (!busy && waits > AHB_LIMIT) begin
          fail($sformatf("AHB address phase to %04h never accepted", x_addr[present]));
          for (int i = 0; i < count; i++) if (x_status[i] == AHB_PENDING) x_status[i] = AHB_TIMEOUT;
          drive_bus_idle();
          break;
        end
      end
      if (!presenting && next < count && (pipelined || !busy || !x_sel[next])) begin
        present = next;
        next++;
        presenting = 1;
        if (!busy) waits = 0;
        x_start_core[present] = core_cycle;
      end
      if (presenting) begin
        hsel <= x_sel[present];
        haddr <= x_addr[present];
        htrans <= x_trans[present];
        hwrite <= x_write[present];
        hsize <= x_size[present];
        hburst <= x_burst[present];
        hprot <= 4'($urandom);
      end else begin
        drive_bus_idle();
      end
      if (busy && x_write[data_index]) hwdata <= x_wdata[data_index];
      else if (presenting && x_write[present]) hwdata <= x_wdata[present];
      else if (!busy) hwdata <= $urandom;
      ahb_data_phase = busy && x_status[data_index] == AHB_PENDING;
      ready_prev = ready;
      if (!presenting && next >= count && (!busy || x_status[data_index] != AHB_PENDING)) break;
    end
  endtask

  // Shadow updates of a word write, applied at its response
  task automatic note_write_start(logic [15:0] addr, logic [31:0] data);
    if (addr == REG_CONTROL && data[0]) enable_allowed = 1;
    if (addr >= SCHEDULE_BASE && addr < 16'h1000 && addr[2])
      schedule_write_start(int'((addr - SCHEDULE_BASE) >> 3), shadow_staged[15:0]);
  endtask

  task automatic note_write_end(logic [15:0] addr, logic [31:0] data, int status);
    if (addr >= SCHEDULE_BASE && addr < 16'h1000 && addr[2]) sched_pending[int'((addr - SCHEDULE_BASE) >> 3)] = 0;
    if (status != AHB_OKAY) return;
    if (addr == REG_CONTROL && !data[0]) fork
      begin
        repeat (CORE_RESET_ENTRY) @(negedge core_clk);
        enable_allowed = 0;
      end
    join_none
    if (addr >= DESCRIPTOR_BASE && addr < SCHEDULE_BASE) begin
      int t;
      t = int'((addr - DESCRIPTOR_BASE) >> 2);
      shadow_desc[t] = data;
    end
    if (addr >= SCHEDULE_BASE && addr < 16'h1000) begin
      if (addr[2]) shadow_sched[int'((addr - SCHEDULE_BASE) >> 3)] = {data, shadow_staged};
      else shadow_staged = data;
    end
  endtask

  task automatic ahb_write(logic [15:0] addr, logic [31:0] data, output int status, input logic [2:0] size = 3'd2);
    set_xfer(0, addr, 1, data, size);
    if (size == 3'd2 && addr[1:0] == 0) note_write_start(addr, data);
    ahb_run(1);
    status = x_status[0];
    if (size == 3'd2 && addr[1:0] == 0) note_write_end(addr, data, status);
  endtask

  task automatic ahb_read(logic [15:0] addr, output logic [31:0] data, output int status, input logic [2:0] size = 3'd2);
    set_xfer(0, addr, 0, 32'h0, size);
    ahb_run(1);
    status = x_status[0];
    data = x_rdata[0];
  endtask

  function automatic string status_name(int status);
    case (status)
      AHB_OKAY:    return "OKAY";
      AHB_ERROR:   return "ERROR";
      AHB_ABORTED: return "aborted";
      AHB_TIMEOUT: return "timeout";
      default:     return "pending";
    endcase
  endfunction

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    int status;
    ahb_write(addr, data, status);
    if (status != AHB_OKAY) fail($sformatf("write %08h to %04h: %s, expected OKAY", data, addr, status_name(status)));
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    int status;
    ahb_read(addr, data, status);
    if (status != AHB_OKAY) fail($sformatf("read of %04h: %s, expected OKAY", addr, status_name(status)));
  endtask

  task automatic reg_check(logic [15:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF, string what = "");
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%04h %s reads %08h, expected %08h (mask %08h)", addr, what, data, expected, mask));
  endtask

  task automatic expect_error(logic [15:0] addr, bit write, logic [2:0] size = 3'd2, string what = "");
    int          status;
    logic [31:0] data;
    if (write) ahb_write(addr, 32'hFFFF_FFFF, status, size);
    else ahb_read(addr, data, status, size);
    if (status != AHB_ERROR)
      fail($sformatf("%s %04h size %0d %s: %s, expected ERROR", write ? "write" : "read", addr, size, what, status_name(status)));
  endtask

  // AHB protocol monitor, sampled after the master has updated its phase
  initial begin : ahb_monitor
    wait (armed);
    forever begin
      @(negedge fabric_clk);
      #(fabric_low_ns * 0.25);
      if (armed && !fabric_reset_window) begin
        if (prev_hresp && !prev_hreadyout && !(hresp && hreadyout)) fail("ERROR response is not two cycles");
        if (hresp && hreadyout && !(prev_hresp && !prev_hreadyout)) fail("ERROR response without its first cycle");
        if (!ahb_data_phase && !hresp && !hreadyout) fail("hreadyout low with no transfer in its data phase");
      end
      prev_hreadyout = hreadyout;
      prev_hresp = hresp;
    end
  end

  // ------------------------------------------------------------------------
  // Table programming
  // ------------------------------------------------------------------------

  task automatic write_descriptor(int t, logic [31:0] value);
    reg_write(DESCRIPTOR_BASE + 16'(4 * t), value);
  endtask

  task automatic write_schedule(int d, logic [63:0] value);
    reg_write(SCHEDULE_BASE + 16'(8 * d), value[31:0]);
    reg_write(SCHEDULE_BASE + 16'(8 * d + 4), value[63:32]);
  endtask

  function automatic logic [31:0] descriptor_value(int d, int s, int l, int modulus, logic [31:0] spare);
    return (spare & 32'hFF00_C800) | 32'(modulus & 255) << 16 | 32'(l & 3) << 12 | 32'(s & 7) << 8 | 32'(d & 255);
  endfunction

  function automatic logic [63:0] schedule_value(logic [15:0] tag, int limbs, logic [63:0] spare);
    return (spare & ~64'h3_0000_FFFF) | 64'(limbs - 1) << 32 | 64'(tag);
  endfunction

  function automatic logic [15:0] standard_tag(int d);
    return 16'h8000 | 16'(d * 16'h0151);
  endfunction

  // Digit d on slot d mod 8 with limb tags 4d+l; tags of limbs above the
  // limb count are programmed as well, for the range check
  task automatic program_digit(int d, int limbs, int slot = -1, logic [15:0] tag = 16'h0);
    logic [63:0] spare;
    spare = {$urandom, $urandom};
    if (slot < 0) slot = d % 8;
    if (tag == 0) tag = standard_tag(d);
    write_schedule(d, schedule_value(tag, limbs, spare));
    for (int l = 0; l < 4; l++) begin
      write_descriptor((4 * d + l) % 256, descriptor_value(d, slot, l, $urandom, $urandom));
      tag_for[d][l] = (4 * d + l) % 256;
    end
  endtask

  task automatic enable_traffic();
    reg_write(REG_CONTROL, 32'h1);
  endtask

  // ------------------------------------------------------------------------
  // Traffic helpers
  // ------------------------------------------------------------------------

  function automatic tile_t make_tile(int d, int l, int inst, int flags = 0, int hold = 0);
    tile_t t;
    t.tag = 8'(tag_for[d][l]);
    t.limb = 2'(l);
    t.inst = 12'(inst);
    t.flags = 4'(flags);
    t.hold = 16'(hold);
    return t;
  endfunction

  // Instance numbers are spread over the whole field, so that the top bits
  // of every residue toggle. An odd step visits each number once.
  function automatic int new_inst();
    for (int n = 0; n < INSTANCES; n++) begin
      int candidate;
      next_inst++;
      candidate = (next_inst * INSTANCE_STEP) % INSTANCES;
      if (candidate != 0 && !inst_used[candidate]) return candidate;
    end
    bench_error("every instance number is used");
    return 0;
  endfunction

  function automatic int send_digit(int d, int flags = 0, int hold = 0, bit shuffle = 0);
    int inst;
    int limbs;
    int order [4];
    inst = new_inst();
    limbs = int'(shadow_sched[d][33:32]) + 1;
    for (int l = 0; l < 4; l++) order[l] = l;
    if (shuffle)
      for (int l = limbs - 1; l > 0; l--) begin
        int k;
        int x;
        k = $urandom_range(l, 0);
        x = order[l];
        order[l] = order[k];
        order[k] = x;
      end
    for (int n = 0; n < limbs; n++) tile_q.push_back(make_tile(d, order[n], inst, n == 0 ? flags : 0, hold));
    return inst;
  endfunction

  task automatic core_cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic fabric_cycles(int n);
    repeat (n) @(negedge fabric_clk);
  endtask

  // Waits until every queued tile has been sent and every due beat taken
  task automatic wait_drained(int limit, string what);
    int n;
    n = 0;
    while ((tile_q.size() > 0 || cur_active || exp_q.size() > 0 || out_valid) && n < limit) begin
      @(negedge core_clk);
      n++;
    end
    if (n >= limit)
      fail($sformatf("%s: not drained after %0d cycles (%0d tiles queued, %0d digits due, beat %0d)", what, limit,
                     tile_q.size(), exp_q.size(), out_beat));
    core_cycles(4);
  endtask

  task automatic wait_tiles_sent(int limit);
    int n;
    n = 0;
    while ((tile_q.size() > 0 || cur_active) && n < limit) begin
      @(negedge core_clk);
      n++;
    end
    if (n >= limit) fail("tiles not taken");
  endtask

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  task automatic core_reset_assert();
    @(negedge core_clk);
    core_rst_n <= 1'b0;
    producer_hold = 1;
    core_reset_window = 1;
    core_fall_cycle = core_cycle;
    fork
      begin
        repeat (CORE_RESET_ENTRY) @(negedge core_clk);
        tracker_flush();
      end
    join_none
  endtask

  task automatic core_reset_release();
    @(negedge core_clk);
    core_rst_n <= 1'b1;
    core_rise_cycle = core_cycle;
    core_reset_count++;
    fork
      begin
        repeat (4) @(negedge core_clk);
        if (core_rst_n) begin
          core_reset_window = 0;
          producer_hold = 0;
        end
      end
    join_none
  endtask

  // Pin low for exactly cycles rising edges of core_clk
  task automatic core_reset_pulse(int cycles);
    core_reset_assert();
    repeat (cycles - 1) @(negedge core_clk);
    core_reset_release();
  endtask

  task automatic fabric_reset_assert();
    @(negedge fabric_clk);
    fabric_rst_n <= 1'b0;
    fabric_reset_window = 1;
  endtask

  task automatic fabric_reset_release();
    @(negedge fabric_clk);
    fabric_rst_n <= 1'b1;
    fork
      begin
        repeat (6) @(negedge fabric_clk);
        if (fabric_rst_n) fabric_reset_window = 0;
      end
    join_none
  endtask

  task automatic fabric_reset_pulse(int cycles);
    fabric_reset_assert();
    repeat (cycles - 1) @(negedge fabric_clk);
    fabric_reset_release();
  endtask

  // hreadyout low from the first fabric_clk edge after the pin falls until
  // the domain has been out of reset for a cycle
  initial begin : fabric_reset_monitor
    int edges_low;
    int edges_high;
    edges_low = 0;
    edges_high = FABRIC_RELEASE_EDGES + 1;
    forever begin
      @(posedge fabric_clk);
      if (!fabric_rst_n) begin
        edges_low++;
        edges_high = 0;
      end else begin
        if (edges_high <= FABRIC_RELEASE_EDGES) edges_high++;
        if (edges_high > FABRIC_RELEASE_EDGES) edges_low = 0;
      end
      #(fabric_high_ns * 0.5);
      if (armed && edges_low > 0 && hreadyout) begin
        if (edges_high == 0) fail($sformatf("hreadyout high after fabric_clk edge %0d of the fabric reset", edges_low));
        else fail($sformatf("hreadyout high after fabric_clk edge %0d since fabric_rst_n rose", edges_high));
      end
    end
  end

  initial begin : core_reset_monitor
    int low_cycles;
    wait (armed);
    forever begin
      @(negedge core_clk);
      if (!core_rst_n) low_cycles++;
      else low_cycles = 0;
      if (armed && low_cycles > CORE_RESET_ENTRY && (in_ready || out_valid)) fail("in_ready or out_valid high during core reset");
    end
  end

  // Checks after a core reset: cleared registers, and tables kept
  task automatic check_after_core_reset(string what);
    reg_check(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, {what, ": CONTROL"});
    reg_check(REG_STATUS, STATUS_IDLE, 32'hFFFF_FFFF, {what, ": STATUS"});
    reg_check(REG_SLOTS, 32'h0, 32'hFFFF_FFFF, {what, ": SLOTS"});
    reg_check(REG_ERROR, 32'h0, 32'hFFFF_FFFF, {what, ": ERROR"});
  endtask

  task automatic check_tables_kept(int first_digit, int digits);
    for (int d = first_digit; d < first_digit + digits; d++) begin
      reg_check(SCHEDULE_BASE + 16'(8 * d), shadow_sched[d][31:0], 32'hFFFF_FFFF, "schedule low word");
      reg_check(SCHEDULE_BASE + 16'(8 * d + 4), shadow_sched[d][63:32], 32'hFFFF_FFFF, "schedule high word");
      reg_check(DESCRIPTOR_BASE + 16'(4 * ((4 * d) % 256)), shadow_desc[(4 * d) % 256], 32'hFFFF_FFFF, "descriptor");
    end
  endtask

  // ------------------------------------------------------------------------
  // Vector cases
  // ------------------------------------------------------------------------

  task automatic load_case(string name);
    string path;
    int    digit_inst;
    int    n;
    path = {"tests/cases/", name, ".hex"};
    for (int i = 0; i < VECTOR_DEPTH; i++) vec[i] = {4'hF, 76'h0};
    $readmemh(path, vec);
    vexp_beats = 0;
    vexp_ptr = 0;
    vexp_limb_errors = -1;
    digit_inst = 0;
    n = 0;
    for (int i = 0; i < VECTOR_DEPTH; i++) begin
      logic [3:0]  kind;
      logic [11:0] aux;
      logic [63:0] value;
      {kind, aux, value} = vec[i];
      if (kind == 4'hF) break;
      n++;
      case (kind)
        4'h1: write_descriptor(int'(aux[7:0]), value[31:0]);
        4'h2: write_schedule(int'(aux[7:0]), value);
        4'h3: begin
          tile_t t;
          t.tag = value[7:0];
          t.limb = value[9:8];
          t.inst = aux;
          t.flags = {1'b0, value[18:16]};
          t.hold = value[47:32];
          tile_q.push_back(t);
        end
        4'h4: digit_inst = int'(aux);
        4'h5: begin
          vexp_tag[vexp_beats] = value[47:32];
          vexp_hash[vexp_beats] = value[31:0];
          vexp_inst[vexp_beats] = digit_inst;
          vexp_beats++;
        end
        4'h6: window_beat[aux[1:0]] = longint'(value);
        4'h7: vexp_limb_errors = int'(value[31:0]);
        default: bench_error($sformatf("%s: record %0d has type %0h", path, i, kind));
      endcase
    end
    if (n == 0 || vexp_limb_errors < 0) begin
      fail($sformatf("vector case %s is missing or incomplete", path));
      $display("BENCH FAIL");
      $finish;
    end
    vector_mode = 1;
    $display("case %s: %0d records, %0d tiles, %0d egress beats", name, n, tile_q.size(), vexp_beats);
  endtask

  task automatic finish_case(string name, int limit);
    wait_drained(limit, name);
    if (vexp_ptr != vexp_beats) fail($sformatf("%s: %0d of %0d model beats seen", name, vexp_ptr, vexp_beats));
    if (limb_errors != vexp_limb_errors) fail($sformatf("%s: %0d discarded tiles, model gives %0d", name, limb_errors, vexp_limb_errors));
    reg_check(REG_ERROR, vexp_limb_errors > 0 ? 32'h1 : 32'h0, 32'hFFFF_FFFF, "ERROR.LIMB_RANGE");
    reg_check(REG_SLOTS, 32'h0, 32'hFFFF_FFFF, "SLOTS when drained");
    reg_check(REG_STATUS, STATUS_IDLE, STATUS_IDLE, "STATUS.IDLE when drained");
  endtask

  function automatic real rate(longint beats_or_residues, longint first_cycle, longint last_cycle);
    if (last_cycle <= first_cycle) return 0.0;
    return real'(beats_or_residues) / real'(last_cycle - first_cycle);
  endfunction

  // ------------------------------------------------------------------------
  // Run: workload
  // ------------------------------------------------------------------------

  task automatic run_workload();
    real ingress;
    real egress;
    load_case("workload");
    enable_traffic();
    finish_case("workload", 20000);
    ingress = 16.0 * rate(window_beat[1] - window_beat[0], window_cycle[0], window_cycle[1]);
    egress = 16.0 * rate(window_beat[3] - window_beat[2], window_cycle[2], window_cycle[3]);
    $display("FIGURE ingress_residues_per_cycle %0.3f", ingress);
    $display("FIGURE egress_residues_per_cycle %0.3f", egress);
    $display("FIGURE release_latency_cycles %0d", worst_latency);
    $display("latency samples %0d, steady window %0d beats", latency_samples, window_beat[1] - window_beat[0]);
    if (ingress < INGRESS_GOAL) fail($sformatf("ingress rate %0.3f residues per cycle, goal %0.1f", ingress, INGRESS_GOAL));
    if (egress < EGRESS_GOAL) fail($sformatf("egress rate %0.3f residues per cycle, goal %0.1f", egress, EGRESS_GOAL));
    if (latency_samples < 4) fail($sformatf("only %0d digits without contention", latency_samples));
    if (worst_latency > LATENCY_GOAL) fail($sformatf("release latency %0d cycles, goal %0d", worst_latency, LATENCY_GOAL));
  endtask

  // ------------------------------------------------------------------------
  // Run: backpressure
  // ------------------------------------------------------------------------

  task automatic run_backpressure();
    load_case("backpressure");
    enable_traffic();
    fork
      begin
        out_mode = 1;
        out_period = 29;
        while (out_beats < 300) @(negedge core_clk);
        out_mode = 0;
        while (out_beats < 420) @(negedge core_clk);
        @(negedge core_clk);
        out_hold = 100;
        while (out_beats < 650) @(negedge core_clk);
        @(negedge core_clk);
        out_hold = 100;
        while (out_beats < 768) @(negedge core_clk);
        out_mode = 2;
        in_gap_percent = 30;
        while (out_beats < 1152) @(negedge core_clk);
        out_mode = 3;
        out_ready_percent = 60;
      end
    join_none
    finish_case("backpressure", 40000);
    $display("FIGURE backpressure_egress_beats %0d", out_beats);
  endtask

  // ------------------------------------------------------------------------
  // Run: mixed limb counts
  // ------------------------------------------------------------------------

  task automatic run_mixed();
    real measured;
    real bound;
    load_case("mixed");
    enable_traffic();
    finish_case("mixed", 20000);
    measured = rate(window_residues[1], window_cycle[2], window_cycle[3]);
    bound = rate(window_residues[1], 0, window_beat[3] - window_beat[2]);
    $display("FIGURE mixed_egress_residues_per_cycle %0.3f", measured);
    $display("mixed limit at one beat a cycle %0.3f", bound);
    if (measured < bound * (EGRESS_GOAL / 16.0))
      fail($sformatf("mixed egress %0.3f residues per cycle, 4L per cycle gives %0.3f", measured, bound));
  endtask

  // ------------------------------------------------------------------------
  // Run: slots
  // ------------------------------------------------------------------------

  task automatic run_slots();
    load_case("slots");
    enable_traffic();
    fork
      begin
        // busy slot, then the repeated digit: both held with out_ready low
        repeat (2) begin
          logic [31:0] slots;
          int          s;
          @(hold_started);
          s = int'(shadow_desc[cur_tile.tag][10:8]);
          core_cycles(60);
          reg_read(REG_SLOTS, slots);
          if (!slots[s] || !slots[8 + s])
            fail($sformatf("SLOTS %08h while slot %0d waits for readout, expected claimed and released", slots, s));
          reg_check(REG_STATUS, 32'h0, STATUS_IDLE, "STATUS.IDLE with a digit held");
        end
      end
    join_none
    finish_case("slots", 20000);
    $display("FIGURE slot_reuse_stall_cycles %0d", first_reuse_stall);
    $display("longest stall on a busy slot %0d cycles", worst_reuse_stall);
    if (reuse_stalls < 4) fail($sformatf("only %0d slot reuses seen", reuse_stalls));
    vector_mode = 0;
    producer_order_broken();
    repeated_limb_every_slot();
    count_grows_next_use();
    count_shrinks_next_use();
  endtask

  // A limb of a later digit on a slot, sent before the earlier digit is
  // complete, stalls the ingress for good, because the missing limb waits
  // behind it.
  // Neither software nor a fabric reset may clear it, only a core reset.
  task automatic producer_order_broken();
    int          x;
    int          y;
    int          n;
    logic [31:0] data;
    program_digit(42, 2, 6);
    program_digit(43, 1, 6);
    reg_write(REG_ERROR, 32'h1);
    enable_traffic();
    x = new_inst();
    y = new_inst();
    tile_q.push_back(make_tile(42, 0, x));
    tile_q.push_back(make_tile(43, 0, y, OUT_OF_ORDER));
    tile_q.push_back(make_tile(42, 1, x));

    // stall sets in within the tile of digit 43
    n = 0;
    while (!cur_blocked && n < 400) begin
      @(negedge core_clk);
      n++;
    end
    if (!cur_blocked) fail("tile of the later digit never reached the slot check");
    n = 0;
    while (in_ready && n < 16) begin
      @(negedge core_clk);
      n++;
    end
    $display("producer order broken: in_ready low %0d cycles after the first beat, %0d beats taken", n, cur_k);

    // held for 1000 cycles through software accesses and a fabric reset
    fork
      begin
        repeat (1000) begin
          @(negedge core_clk);
          if (in_ready) fail("in_ready high while a later digit waits on an incomplete slot");
        end
      end
      begin
        core_cycles(100);
        reg_check(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS with the ingress stalled");
        reg_check(REG_SLOTS, 32'h0040, 32'hFFFF_FFFF, "SLOTS with the ingress stalled");
        reg_write(REG_CONTROL, 32'h0);
        core_cycles(20);
        reg_write(REG_BIST_CONTROL, 32'h1);
        core_cycles(20);
        reg_check(REG_STATUS, STATUS_REFUSED, 32'hFFFF_FFFF, "STATUS after BIST start with the ingress stalled");
        enable_traffic();
        fabric_reset_pulse(6);
        fabric_cycles(10);
        reg_check(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL after fabric reset with the ingress stalled");
        reg_check(REG_SLOTS, 32'h0040, 32'hFFFF_FFFF, "SLOTS after fabric reset with the ingress stalled");
        reg_check(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR with the ingress stalled");
      end
    join
    if (!cur_active || !cur_blocked || tile_q.size() != 1) fail("stalled tile or the limb behind it has moved");
    reg_read(REG_STATUS, data);
    if (data[0]) fail($sformatf("STATUS %08h after 1000 stalled cycles, expected IDLE 0", data));

    // core reset clears the stall, then both digits pass in order
    core_reset_pulse(16);
    while (core_reset_window) @(negedge core_clk);
    fabric_cycles(8);
    check_after_core_reset("core reset after a broken producer order");
    enable_traffic();
    x = send_digit(42);
    y = send_digit(43);
    wait_drained(2000, "traffic after a broken producer order");
    if (inst_tag_out[x] != standard_tag(42) || inst_tag_out[y] != standard_tag(43))
      fail("digits after a broken producer order left with wrong tags");
    reg_check(REG_SLOTS, 32'h0, 32'hFFFF_FFFF, "SLOTS after traffic");
    reg_check(REG_STATUS, STATUS_IDLE, 32'hFFFF_FFFF, "STATUS after traffic");
  endtask

  // A digit sent again on each slot, its second copy led by a limb that the
  // first copy had accepted after the claim, so the busy-slot stall rests on
  // that limb's accepted bit and not on the claiming limb's.
  task automatic repeated_limb_every_slot();
    int stalls_before;
    stalls_before = reuse_stalls;
    for (int s = 0; s < 8; s++) program_digit(44 + s, 4, s);
    for (int s = 0; s < 8; s++) begin
      int first;
      int second;
      int lead;
      first = new_inst();
      second = new_inst();
      lead = 1 + s % 3;
      for (int l = 0; l < 4; l++) tile_q.push_back(make_tile(44 + s, l, first, l == 0 ? WAIT_DRAIN : 0));
      tile_q.push_back(make_tile(44 + s, lead, second, HOLD_OUT, 200));
      for (int l = 0; l < 4; l++) if (l != lead) tile_q.push_back(make_tile(44 + s, l, second));
      wait_drained(3000, $sformatf("digit repeated on slot %0d", s));
    end
    if (reuse_stalls - stalls_before != 8)
      fail($sformatf("%0d of 8 repeated digits met a held slot", reuse_stalls - stalls_before));
    reg_check(REG_SLOTS, 32'h0, 32'hFFFF_FFFF, "SLOTS after the repeated digits");
  endtask

  // Waits as wait_drained does, and fails if in_ready stays low for more
  // than ready_limit cycles while a tile waits to be sent
  task automatic wait_drained_ready(int limit, int ready_limit, string what);
    int n;
    int low;
    int longest;
    n = 0;
    low = 0;
    longest = 0;
    while ((tile_q.size() > 0 || cur_active || exp_q.size() > 0 || out_valid) && n < limit) begin
      @(negedge core_clk);
      n++;
      low = cur_active && !in_ready ? low + 1 : 0;
      if (low > longest) longest = low;
    end
    if (longest > ready_limit) fail($sformatf("%s: in_ready low for %0d cycles with a tile waiting", what, longest));
    if (n >= limit)
      fail($sformatf("%s: not drained after %0d cycles (%0d tiles queued, %0d digits due, beat %0d)", what, limit,
                     tile_q.size(), exp_q.size(), out_beat));
    core_cycles(4);
  endtask

  // Traffic or a claimed slot left behind by a failed case is cleared by a
  // core reset, so that the next case is judged on its own
  task automatic clear_stuck_traffic(string what);
    logic [31:0] slots;
    reg_read(REG_SLOTS, slots);
    if (tile_q.size() == 0 && !cur_active && exp_q.size() == 0 && slots == 0) return;
    $display("%s: traffic left behind, SLOTS %08h, cleared by a core reset", what, slots);
    core_reset_pulse(16);
    while (core_reset_window) @(negedge core_clk);
    fabric_cycles(8);
    enable_traffic();
  endtask

  // A schedule rewrite that raises a digit's limb count takes effect at the
  // digit's next use. Limb 3 cannot join the use claimed with two limbs, so
  // it waits for the slot and claims the next use, which leaves with four
  // limbs and the new tag, and another digit on the slot follows.
  task automatic count_grows_next_use();
    localparam int D = 60;
    localparam int F = 61;
    localparam int S = 5;
    localparam logic [15:0] E1 = 16'h60E1;
    localparam logic [15:0] E2 = 16'h60E2;
    int first;
    int again;
    int other;
    int left;
    int stall;
    int n;
    logic [63:0] entry;
    program_digit(D, 2, S, E1);
    program_digit(F, 4, S, 16'h61F0);
    reg_write(REG_ERROR, 32'h1);
    reg_check(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR before the count grows");
    first = new_inst();
    again = new_inst();
    entry = schedule_value(E2, 4, shadow_sched[D]);
    tile_q.push_back(make_tile(D, 0, first));
    tile_q.push_back(make_tile(D, 1, first));

    // the new entry's low word is staged after the claim by limb 0, and its
    // high word written once limb 1 has passed the slot check, so that
    // limb 3 comes while the first use still holds the slot
    n = 0;
    while (!cur_active && n < 200) begin
      @(negedge core_clk);
      n++;
    end
    core_cycles(LOOKUP_MARGIN);
    reg_write(SCHEDULE_BASE + 16'(8 * D), entry[31:0]);
    n = 0;
    while ((tile_q.size() > 0 || (cur_active && cur_k == 0)) && n < 200) begin
      @(negedge core_clk);
      n++;
    end
    core_cycles(LOOKUP_MARGIN);
    reg_write(SCHEDULE_BASE + 16'(8 * D + 4), entry[63:32]);
    wait_tiles_sent(200);
    if (shadow_sched[D] != entry) bench_error("count grows: schedule entry not written");
    tile_q.push_back(make_tile(D, 3, again));
    for (int l = 0; l < 3; l++) tile_q.push_back(make_tile(D, l, again));
    other = send_digit(F);

    // how far the first use has left when limb 3 is offered, and its stall
    n = 0;
    while (!(cur_active && int'(cur_tile.inst) == again) && n < 400) begin
      @(negedge core_clk);
      n++;
    end
    left = inst_beats_out[first];
    stall = 0;
    n = 0;
    while (cur_active && int'(cur_tile.inst) == again && int'(cur_tile.limb) == 3 && n < 600) begin
      stall = cur_stall_cycles;
      @(negedge core_clk);
      n++;
    end
    $display("count grows: limb 3 offered with %0d beats of the first use out, stalled %0d cycles", left, stall);
    if (left >= 16)
      fail($sformatf("count grows: limb 3 offered after %0d beats of the first use had left, too late to meet it on the slot",
                     left));

    wait_drained_ready(3000, 400, "count grows for the next use");
    if (inst_beats_out[first] != 64 || inst_limbs[first] != 2 || inst_tag_out[first] != E1)
      fail($sformatf("count grows: first use left %0d beats, %0d limbs, tag %04h, expected 64, 2, %04h",
                     inst_beats_out[first], inst_limbs[first], inst_tag_out[first], E1));
    if (inst_beats_out[again] != 64 || inst_limbs[again] != 4 || inst_tag_out[again] != E2)
      fail($sformatf("count grows: next use left %0d beats, %0d limbs, tag %04h, expected 64, 4, %04h",
                     inst_beats_out[again], inst_limbs[again], inst_tag_out[again], E2));
    if (inst_beats_out[other] != 64) fail($sformatf("count grows: digit %0d after it left %0d beats", F, inst_beats_out[other]));
    if (limb_errors != 0) bench_error("count grows: a tile counted as discarded");
    reg_check(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR.LIMB_RANGE after the count grows");
    reg_check(REG_SLOTS, 32'h0, 32'hFFFF_FFFF, "SLOTS after the count grows");
    clear_stuck_traffic("count grows");
  endtask

  // A schedule rewrite that lowers a digit's limb count while the digit
  // waits for limbs 2 and 3 leaves the claimed use at four limbs: both limbs
  // join it, none is discarded, another digit on the slot then passes, and
  // the digit's next use has two limbs and the new tag.
  task automatic count_shrinks_next_use();
    localparam int D = 62;
    localparam int G = 63;
    localparam int S = 2;
    localparam logic [15:0] E1 = 16'h62E1;
    localparam logic [15:0] E2 = 16'h62E2;
    int first;
    int other;
    int again;
    program_digit(D, 4, S, E1);
    program_digit(G, 1, S, 16'h63F0);
    reg_write(REG_ERROR, 32'h1);
    reg_check(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR before the count shrinks");
    first = new_inst();
    tile_q.push_back(make_tile(D, 0, first));
    tile_q.push_back(make_tile(D, 1, first));
    wait_tiles_sent(200);
    core_cycles(20);
    reg_check(REG_SLOTS, 32'h1 << S, 32'hFFFF_FFFF, "SLOTS with two of four limbs");

    write_schedule(D, schedule_value(E2, 2, shadow_sched[D]));
    tile_q.push_back(make_tile(D, 2, first));
    tile_q.push_back(make_tile(D, 3, first));
    other = send_digit(G);
    wait_drained_ready(3000, 400, "count shrinks for the next use");
    if (inst_beats_out[first] != 64 || inst_limbs[first] != 4 || inst_tag_out[first] != E1)
      fail($sformatf("count shrinks: claimed use left %0d beats, %0d limbs, tag %04h, expected 64, 4, %04h",
                     inst_beats_out[first], inst_limbs[first], inst_tag_out[first], E1));
    if (inst_beats_out[other] != 64) fail($sformatf("count shrinks: digit %0d after it left %0d beats", G, inst_beats_out[other]));
    reg_check(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR.LIMB_RANGE after the count shrinks");
    clear_stuck_traffic("count shrinks");

    again = send_digit(D);
    wait_drained_ready(2000, 400, "next use after the count shrinks");
    if (inst_beats_out[again] != 64 || inst_limbs[again] != 2 || inst_tag_out[again] != E2)
      fail($sformatf("count shrinks: next use left %0d beats, %0d limbs, tag %04h, expected 64, 2, %04h",
                     inst_beats_out[again], inst_limbs[again], inst_tag_out[again], E2));
    if (limb_errors != 0) bench_error("count shrinks: a tile counted as discarded");
    reg_check(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR.LIMB_RANGE after the next use");
    reg_check(REG_SLOTS, 32'h0, 32'hFFFF_FFFF, "SLOTS after the count shrinks");
  endtask

  // ------------------------------------------------------------------------
  // Run: tables in use, limb range
  // ------------------------------------------------------------------------

  task automatic rewrite_tag(int d, logic [15:0] tag);
    logic [63:0] entry;
    entry = shadow_sched[d];
    entry[15:0] = tag;
    write_schedule(d, entry);
  endtask

  task automatic run_tables();
    int          a;
    int          b;
    logic [31:0] data;
    for (int d = 48; d < 58; d++) program_digit(d, d == 57 ? 1 : 2);
    enable_traffic();

    // tag taken at the claim, while the digit waits for its next limb
    a = new_inst();
    tile_q.push_back(make_tile(48, 0, a));
    wait_tiles_sent(200);
    core_cycles(40);
    rewrite_tag(48, 16'h48FF);
    tile_q.push_back(make_tile(48, 1, a));
    wait_drained(2000, "tag at claim");
    if (inst_tag_out[a] != standard_tag(48)) fail("digit 48 took the tag written after its claim");
    b = send_digit(48);
    wait_drained(2000, "tag after rewrite");
    if (inst_tag_out[b] != 16'h48FF) fail("digit 48 did not take the rewritten tag");

    // tag kept while the digit waits for egress
    a = send_digit(49, HOLD_OUT, 300);
    @(hold_started);
    wait_tiles_sent(400);
    rewrite_tag(49, 16'h49EE);
    wait_drained(3000, "tag while held");
    if (inst_tag_out[a] != standard_tag(49)) fail("digit 49 changed its tag while waiting for egress");

    // rewrites during traffic, old or new entry
    fork
      begin
        for (int n = 0; n < 24; n++) begin
          void'(send_digit(50 + n % 6, 0, 0, 1));
          while (tile_q.size() != 0) @(negedge core_clk);
          core_cycles(50);
        end
      end
      begin
        for (int n = 0; n < 16; n++) begin
          int          d;
          int          t;
          logic [31:0] desc;
          d = 50 + $urandom_range(5, 0);
          rewrite_tag(d, 16'h5000 | 16'(n << 8) | 16'(d));
          t = 4 * (50 + $urandom_range(5, 0)) + $urandom_range(1, 0);
          desc = shadow_desc[t];
          desc[23:16] = 8'($urandom);
          desc[31:24] = 8'($urandom);
          write_descriptor(t, desc);
          core_cycles($urandom_range(30, 1));
          reg_check(DESCRIPTOR_BASE + 16'(4 * t), shadow_desc[t], 32'hFFFF_FFFF, "descriptor rewritten in use");
          reg_check(SCHEDULE_BASE + 16'(8 * d), shadow_sched[d][31:0], 32'hFFFF_FFFF, "schedule rewritten in use");
        end
      end
    join
    wait_drained(4000, "rewrites in traffic");

    // a remapped tag takes effect for tiles after the write
    write_descriptor(4 * 50, descriptor_value(51, 51 % 8, 0, 7, 0));
    tag_for[51][0] = 4 * 50;
    a = new_inst();
    tile_q.push_back(make_tile(51, 0, a));
    tile_q.push_back(make_tile(51, 1, a));
    wait_drained(2000, "remapped tag");
    write_descriptor(4 * 50, descriptor_value(50, 50 % 8, 0, 7, 0));
    tag_for[51][0] = 4 * 51;

    // limb range: discarded, slot unchanged, ERROR.LIMB_RANGE sticky W1C
    reg_check(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR before discard");
    tile_q.push_back(make_tile(56, 3, new_inst()));
    wait_drained(400, "discard alone");
    if (limb_errors != 1) bench_error("discard not counted");
    reg_check(REG_ERROR, 32'h1, 32'hFFFF_FFFF, "ERROR.LIMB_RANGE after discard");
    reg_check(REG_SLOTS, 32'h0, 32'hFFFF_FFFF, "SLOTS after discard on a free slot");
    reg_write(REG_ERROR, 32'hFFFF_FFFE);
    reg_check(REG_ERROR, 32'h1, 32'hFFFF_FFFF, "ERROR after writing 0 to LIMB_RANGE");
    reg_write(REG_ERROR, 32'h1);
    reg_check(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after writing 1 to LIMB_RANGE");
    a = new_inst();
    tile_q.push_back(make_tile(56, 0, a));
    tile_q.push_back(make_tile(56, 2, new_inst()));
    tile_q.push_back(make_tile(57, 1, new_inst()));
    wait_tiles_sent(400);
    core_cycles(30);
    reg_check(REG_SLOTS, 32'h01, 32'hFFFF_FFFF, "SLOTS with a digit half received and two discards");
    tile_q.push_back(make_tile(56, 1, a));
    wait_drained(2000, "digit around discards");
    reg_check(REG_ERROR, 32'h1, 32'hFFFF_FFFF, "ERROR.LIMB_RANGE after discards in a digit");
    if (limb_errors != 3) bench_error("discards not counted");
    reg_write(REG_ERROR, 32'h1);
    reg_check(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after clear");
    reg_check(REG_SLOTS, 32'h0, 32'hFFFF_FFFF, "SLOTS when drained");
  endtask

  // ------------------------------------------------------------------------
  // Run: core reset
  // ------------------------------------------------------------------------

  task automatic start_stream(int first_digit, int digits, int count);
    for (int n = 0; n < count; n++) void'(send_digit(first_digit + n % digits, 0, 0, 1));
  endtask

  // Descriptor entry after its write met a core reset. A write answered
  // with ERROR but accepted before the core entered reset may already have
  // reached the macro, so the entry holds the old or the new value. It must
  // then stay put, and the next write must win.
  task automatic check_reset_write(int t, logic [31:0] old_value, logic [31:0] new_value, int status,
                                   longint start_cycle, string what);
    logic [31:0] data;
    logic [31:0] probe;
    bit          in_flight;
    in_flight = start_cycle <= core_fall_cycle + CORE_ENTRY_MARGIN;
    reg_read(DESCRIPTOR_BASE + 16'(4 * t), data);
    case (status)
      AHB_OKAY:
        if (data != new_value) fail($sformatf("%s: write OKAY, descriptor %0d reads %08h, expected %08h", what, t, data, new_value));
      AHB_ERROR:
        if (data != old_value && !(in_flight && data == new_value))
          fail($sformatf("%s: write ERROR %s, descriptor %0d reads %08h, expected %08h%s", what,
                         in_flight ? "in flight at reset" : "after reset entry", t, data, old_value,
                         in_flight ? $sformatf(" or %08h", new_value) : ""));
      // A fabric reset that meets the transfer ends it at the master, and
      // the write may or may not have reached the table before it
      AHB_ABORTED:
        if (data != old_value && data != new_value)
          fail($sformatf("%s: write aborted by a fabric reset, descriptor %0d reads %08h, expected %08h or %08h",
                         what, t, data, old_value, new_value));
      default:
        fail($sformatf("%s: write %s", what, status_name(status)));
    endcase
    shadow_desc[t] = data;
    core_cycles(40);
    reg_check(DESCRIPTOR_BASE + 16'(4 * t), data, 32'hFFFF_FFFF, {what, ": descriptor later"});
    probe = ~data;
    write_descriptor(t, probe);
    core_cycles(40);
    reg_check(DESCRIPTOR_BASE + 16'(4 * t), probe, 32'hFFFF_FFFF, {what, ": descriptor rewritten"});
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    int          status;
    logic [31:0] old_value;
    logic [31:0] new_value;

    for (int d = 0; d < 8; d++) program_digit(d, 4);
    for (int d = 8; d < 16; d++) program_digit(d, 1);
    write_descriptor(250, 32'h1111_0250);
    write_descriptor(251, 32'h1111_0251);

    // core reset alone in mid-traffic, with accesses during it
    enable_traffic();
    out_mode = 3;
    out_ready_percent = 70;
    start_stream(0, 8, 12);
    core_cycles(700);
    core_reset_assert();
    fabric_cycles(10);
    ahb_read(REG_ID, data, status);
    if (status != AHB_ERROR) fail($sformatf("read during core reset: %s, expected ERROR", status_name(status)));
    ahb_write(REG_CONTROL, 32'h1, status);
    if (status != AHB_ERROR) fail($sformatf("write during core reset: %s, expected ERROR", status_name(status)));
    ahb_read(DESCRIPTOR_BASE + 16'(4 * 250), data, status);
    if (status != AHB_ERROR) fail($sformatf("table read during core reset: %s, expected ERROR", status_name(status)));
    core_cycles(10);
    core_reset_release();
    out_mode = 0;
    fabric_cycles(8);
    check_after_core_reset("core reset in traffic");
    check_tables_kept(0, 16);
    core_cycles(40);
    enable_traffic();
    start_stream(0, 8, 3);
    wait_drained(3000, "traffic after core reset");

    // access in the first fabric cycle after the pin rises: ERROR or done
    for (int n = 0; n < 4; n++) begin
      old_value = shadow_desc[250];
      new_value = 32'hA5A5_0000 | 32'(n);
      core_reset_assert();
      core_cycles(30);
      core_reset_release();
      if (n % 2 == 0) begin
        ahb_write(DESCRIPTOR_BASE + 16'(4 * 250), new_value, status);
        fabric_cycles(8);
        if (status == AHB_OKAY) reg_check(DESCRIPTOR_BASE + 16'(4 * 250), new_value, 32'hFFFF_FFFF, "write just after core reset");
        else if (status == AHB_ERROR) reg_check(DESCRIPTOR_BASE + 16'(4 * 250), old_value, 32'hFFFF_FFFF, "failed write just after core reset");
        else fail($sformatf("write just after core reset: %s", status_name(status)));
      end else begin
        ahb_read(REG_ID, data, status);
        if (status == AHB_OKAY && data != ID_VALUE) fail($sformatf("ID just after core reset reads %08h", data));
        if (status != AHB_OKAY && status != AHB_ERROR) fail($sformatf("read just after core reset: %s", status_name(status)));
      end
      reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after core reset");
    end

    // exactly the minimum length, swept over the landing of a tile
    for (int k = 0; k < 24; k += 2) begin
      int first;
      enable_traffic();
      first = send_digit(8 + k % 8);
      void'(send_digit(8 + (k + 3) % 8));
      while (!inst_complete[first]) @(negedge core_clk);
      core_cycles(k);
      core_reset_pulse(16);
      fabric_cycles(8);
      check_after_core_reset($sformatf("minimum core reset at %0d", k));
      enable_traffic();
      void'(send_digit(8 + k % 8));
      void'(send_digit(8 + (k + 3) % 8));
      void'(send_digit(0));
      wait_drained(3000, $sformatf("after minimum core reset at %0d", k));
      reg_check(REG_SLOTS, 32'h0, 32'hFFFF_FFFF, "SLOTS after traffic");
    end

    // core reset during a pending write: ERROR, and no write afterwards
    reg_write(REG_CONTROL, 32'h0);
    core_cycles(20);
    for (int n = 0; n < 2; n++) begin
      old_value = shadow_desc[251];
      new_value = 32'hDEAD_0251;
      fork
        begin
          if (n == 0) ahb_write(REG_CONTROL, 32'h1, status);
          else ahb_write(DESCRIPTOR_BASE + 16'(4 * 251), new_value, status);
        end
        begin
          while (!ahb_data_phase) @(negedge core_clk);
          core_reset_assert();
          core_cycles(100);
          if (status == AHB_PENDING) fail("transfer still pending at the end of a long core reset");
          core_reset_release();
        end
      join
      if (status != AHB_ERROR) fail($sformatf("transfer pending at core reset: %s, expected ERROR", status_name(status)));
      core_cycles(60);
      check_after_core_reset("core reset during a pending write");
      if (n == 1) check_reset_write(251, old_value, new_value, status, x_start_core[0], "write pending at core reset");
    end

    // core reset swept over each cycle of a bridge transfer, from before
    // its address phase to after its response
    reg_write(DESCRIPTOR_BASE + 16'(4 * 251), 32'h1111_0251);
    $display("bridge write: %0d wait states", x_waits[0]);
    if (real'(x_waits[0] + 3) * fabric_period_ns > 44.0 * core_period_ns)
      fail($sformatf("reset sweep of 44 core cycles is shorter than a transfer of %0d wait states", x_waits[0]));
    for (int k = 0; k < 44; k++) begin
      old_value = shadow_desc[251];
      new_value = 32'hC0DE_0000 | 32'(k);
      fork
        ahb_write(DESCRIPTOR_BASE + 16'(4 * 251), new_value, status);
        begin
          core_cycles(k);
          core_reset_pulse(20);
        end
      join
      while (core_reset_window) @(negedge core_clk);
      fabric_cycles(8);
      check_reset_write(251, old_value, new_value, status, x_start_core[0], $sformatf("reset at %0d", k));
    end

    // register write swept the same way, where CONTROL must read 0 whatever
    // the response because a late write would set it again
    for (int k = 0; k < 44; k += 2) begin
      fork
        ahb_write(REG_CONTROL, 32'h1, status);
        begin
          core_cycles(k);
          core_reset_pulse(20);
        end
      join
      if (status != AHB_OKAY && status != AHB_ERROR) fail($sformatf("CONTROL write with reset at %0d: %s", k, status_name(status)));
      while (core_reset_window) @(negedge core_clk);
      fabric_cycles(8);
      reg_check(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, $sformatf("CONTROL written %s, reset at %0d", status_name(status), k));
      core_cycles(40);
      reg_check(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, $sformatf("CONTROL later, reset at %0d", k));
      if (in_ready) fail($sformatf("in_ready high after a CONTROL write met a core reset at %0d", k));
    end
    for (int k = 0; k < 44; k += 3) begin
      fork
        ahb_read(REG_ID, data, status);
        begin
          core_cycles(k);
          core_reset_pulse(20);
        end
      join
      if (status == AHB_OKAY && data != ID_VALUE) fail($sformatf("read with reset at %0d: %08h", k, data));
      if (status != AHB_OKAY && status != AHB_ERROR) fail($sformatf("read with reset at %0d: %s", k, status_name(status)));
      while (core_reset_window) @(negedge core_clk);
      fabric_cycles(8);
    end
    check_after_core_reset("after the sweep");
  endtask

  // ------------------------------------------------------------------------
  // Run: fabric reset and both resets
  // ------------------------------------------------------------------------

  task automatic run_reset_fabric();
    logic [31:0] data;
    int          status;
    logic [31:0] old_value;
    logic [31:0] new_value;

    for (int d = 0; d < 8; d++) program_digit(d, 4);
    write_descriptor(252, 32'h2222_0252);
    write_descriptor(253, 32'h2222_0253);

    // fabric reset alone in mid-traffic: traffic runs on, checked strictly
    enable_traffic();
    out_mode = 3;
    out_ready_percent = 80;
    start_stream(0, 8, 10);
    core_cycles(300);
    fabric_reset_pulse(10);
    ahb_read(REG_ID, data, status);
    if (status != AHB_OKAY || data != ID_VALUE) fail($sformatf("first read after fabric reset: %s %08h", status_name(status), data));
    if (x_waits[0] == 0) fail("transfer in the first cycle after fabric reset did not wait");
    core_cycles(200);
    fabric_reset_pulse(4);
    ahb_write(DESCRIPTOR_BASE + 16'(4 * 253), 32'h3333_0253, status);
    if (status != AHB_OKAY) fail($sformatf("first write after minimum fabric reset: %s", status_name(status)));
    reg_check(DESCRIPTOR_BASE + 16'(4 * 253), 32'h3333_0253, 32'hFFFF_FFFF, "write after minimum fabric reset");
    reg_check(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL kept over fabric reset");
    wait_drained(8000, "traffic over fabric resets");

    // fabric reset with a transfer in flight
    start_stream(0, 8, 6);
    for (int k = 0; k < 12; k++) begin
      old_value = shadow_desc[252];
      new_value = 32'h4444_0000 | 32'(k);
      fork
        ahb_write(DESCRIPTOR_BASE + 16'(4 * 252), new_value, status);
        begin
          fabric_cycles(k);
          fabric_reset_pulse(4 + k % 3);
        end
      join
      if (status == AHB_OKAY) old_value = new_value;
      ahb_read(DESCRIPTOR_BASE + 16'(4 * 252), data, status);
      if (status != AHB_OKAY) fail($sformatf("read after fabric reset at %0d: %s", k, status_name(status)));
      if (data != old_value && data != new_value)
        fail($sformatf("entry written across a fabric reset at %0d reads %08h, expected %08h or %08h", k, data, old_value, new_value));
      shadow_desc[252] = data;
      reg_write(DESCRIPTOR_BASE + 16'(4 * 252), 32'h5555_0000 | 32'(k));
      reg_check(DESCRIPTOR_BASE + 16'(4 * 252), 32'h5555_0000 | 32'(k), 32'hFFFF_FFFF, "write after fabric reset");
      reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after fabric reset");
      reg_check(DESCRIPTOR_BASE + 16'(4 * 253), 32'h3333_0253, 32'hFFFF_FFFF, "other entry after fabric reset");
    end
    for (int k = 0; k < 8; k++) begin
      fork
        ahb_read(REG_ID, data, status);
        begin
          fabric_cycles(k);
          fabric_reset_pulse(4);
        end
      join
      reg_check(DESCRIPTOR_BASE + 16'(4 * 253), 32'h3333_0253, 32'hFFFF_FFFF, "read after a read met a fabric reset");
    end
    wait_drained(8000, "traffic over fabric resets in transfers");

    // both resets together, in mid-traffic and mid-transfer
    for (int n = 0; n < 3; n++) begin
      enable_traffic();
      start_stream(0, 8, 4);
      core_cycles(150 + 37 * n);
      fork
        ahb_write(DESCRIPTOR_BASE + 16'(4 * 252), 32'h6666_0000 | 32'(n), status);
        begin
          fabric_cycles(2);
          fork
            core_reset_assert();
            fabric_reset_assert();
          join
          core_cycles(20);
          case (n)
            0: fork
                 core_reset_release();
                 fabric_reset_release();
               join
            1: begin
                 core_reset_release();
                 fabric_cycles(5);
                 fabric_reset_release();
               end
            default: begin
                 fabric_reset_release();
                 core_cycles(9);
                 core_reset_release();
               end
          endcase
        end
      join
      while (core_reset_window || fabric_reset_window) @(negedge core_clk);
      fabric_cycles(8);
      check_after_core_reset($sformatf("both resets, order %0d", n));
      reg_read(DESCRIPTOR_BASE + 16'(4 * 252), data);
      shadow_desc[252] = data;
      enable_traffic();
      start_stream(0, 8, 2);
      wait_drained(3000, "traffic after both resets");
    end
  endtask

  // ------------------------------------------------------------------------
  // Run: writes cut by a fabric reset
  // ------------------------------------------------------------------------

  localparam int CUT_FIRST_ENTRY = 200;
  localparam int CUT_ENTRIES     = 16;
  localparam int CUT_LAST_CYCLE  = 5;

  int cut_entry;
  int cut_runs [2][2];
  int cut_met [2][2];
  int cut_met_cycle [2][CUT_LAST_CYCLE + 1];
  int cut_kept;
  int cut_performed;
  bit in_ready_watch;
  int in_ready_low_cycles;

  always @(negedge core_clk) if (in_ready_watch && !in_ready) in_ready_low_cycles++;

  // The AHB-Lite reset takes the master with the block. From the fall it
  // drives IDLE with hsel low, and its write data moves at once.
  task automatic fabric_reset_with_master(int cycles, logic [31:0] wdata);
    fabric_rst_n = 1'b0;
    fabric_reset_window = 1;
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 16'($urandom);
    hwrite = 1'($urandom);
    hwdata = wdata;
    #(cycles * fabric_period_ns);
    fabric_rst_n = 1'b1;
    fork
      begin
        repeat (6) @(negedge fabric_clk);
        if (fabric_rst_n) fabric_reset_window = 0;
      end
    join_none
  endtask

  // Edge 1 is the fabric_clk edge that ends the write's address phase, and
  // cycle k runs from edge k to edge k+1. The pin falls offset_ns into
  // cycle k. met tells whether the data phase was still waiting then.
  task automatic cut_write(logic [15:0] addr, logic [31:0] data, logic [31:0] cut_data, bit behind_read, int cycle,
                           real offset_ns, int low_cycles, output bit met);
    int write_index;
    bit waiting;
    bit found;
    write_index = behind_read ? 1 : 0;
    if (behind_read) set_xfer(0, REG_ID, 0, 32'h0);
    set_xfer(write_index, addr, 1, data);
    met = 0;
    found = 0;

    // The bridge takes a few cycles to close its previous handshake, so the
    // bus idles first and nothing is ahead of the first transfer
    fabric_cycles(10);

    fork
      ahb_run(write_index + 1, 1);
      begin
        for (int n = 0; n < AHB_LIMIT && !found; n++) begin
          @(negedge fabric_clk);
          #(fabric_low_ns * 0.5);
          found = hsel && hready && htrans[1] && hwrite && hsize == 3'd2 && haddr == addr;
        end
        if (found) begin
          @(posedge fabric_clk);
          waiting = 1;
          for (int k = 1; k <= cycle; k++) begin
            if (k > 1) @(posedge fabric_clk);
            #(0.05);
            if (hreadyout) waiting = 0;
          end
          #(offset_ns - 0.05);
          met = waiting && x_status[write_index] == AHB_PENDING;
          fabric_reset_with_master(low_cycles, cut_data);
        end
      end
    join
    if (!found) fail($sformatf("write of %08h to %04h: address phase not seen", data, addr));
    if (behind_read && (x_status[0] != AHB_OKAY || x_rdata[0] != ID_VALUE))
      fail($sformatf("read of ID ahead of the cut write: %s %08h", status_name(x_status[0]), x_rdata[0]));
  endtask

  task automatic cut_case(bit behind_read, bit control, int cycle);
    string       what;
    int          t;
    logic [15:0] addr;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] cut_value;
    logic [31:0] data;
    real         offset_ns;
    int          low_cycles;
    bit          met;

    offset_ns = 0.1 * $urandom_range(23, 1) + 0.03;
    low_cycles = $urandom_range(6, 4);
    if (control) begin
      addr = REG_CONTROL;
      old_value = 32'h1;
      new_value = {31'($urandom), 1'b1};
      case ($urandom_range(2, 0))
        0:       cut_value = 32'h0;
        1:       cut_value = 32'h2;
        default: cut_value = {31'($urandom), 1'b0};
      endcase
      what = "CONTROL";
    end else begin
      t = CUT_FIRST_ENTRY + cut_entry % CUT_ENTRIES;
      cut_entry++;
      addr = DESCRIPTOR_BASE + 16'(4 * t);
      old_value = $urandom;
      do new_value = $urandom; while (new_value == old_value);
      do cut_value = $urandom; while (cut_value == old_value || cut_value == new_value);
      write_descriptor(t, old_value);
      what = $sformatf("descriptor %0d", t);
    end
    what = $sformatf("case %s %s, fall %0.2f ns into cycle %0d, low %0d cycles", behind_read ? "B" : "A", what, offset_ns,
                     cycle, low_cycles);

    if (control) begin
      if (!in_ready) fail($sformatf("%s: in_ready low before the write", what));
      in_ready_low_cycles = 0;
      in_ready_watch = 1;
    end
    cut_write(addr, new_value, cut_value, behind_read, cycle, offset_ns, low_cycles, met);
    cut_runs[behind_read][control]++;
    if (met) begin
      cut_met[behind_read][control]++;
      cut_met_cycle[control][cycle]++;
    end else if (!behind_read) begin
      fail($sformatf("%s: the write was no longer waiting when the reset fell", what));
    end

    // the first address phase after the rise may not end before its third edge
    repeat (3) @(posedge fabric_clk);
    reg_read(addr, data);
    if (control) begin
      if (data !== 32'h1)
        fail($sformatf("%s: CONTROL reads %08h after a write of %08h, so the %08h driven after the fall was written",
                       what, data, new_value, cut_value));
      core_cycles(20);
      in_ready_watch = 0;
      if (in_ready_low_cycles > 0)
        fail($sformatf("%s: in_ready low for %0d core cycles over a fabric reset alone, %s at the end", what,
                       in_ready_low_cycles, in_ready ? "high" : "still low"));
      if (data !== 32'h1) begin
        reg_write(REG_CONTROL, 32'h1);
        core_cycles(20);
      end
    end else begin
      if (data === cut_value)
        fail($sformatf("%s: entry reads %08h, the data driven after the fall, expected %08h or %08h", what, data,
                       old_value, new_value));
      else if (data !== old_value && data !== new_value)
        fail($sformatf("%s: entry reads %08h, expected %08h or %08h", what, data, old_value, new_value));
      if (met && data === old_value) cut_kept++;
      if (met && data === new_value) cut_performed++;
      shadow_desc[t] = data;
    end
  endtask

  task automatic run_reset_fabric_cut();
    for (int d = 0; d < 8; d++) program_digit(d, 4);
    enable_traffic();

    // descriptor entries, with traffic running
    out_mode = 3;
    out_ready_percent = 70;
    in_gap_percent = 30;
    for (int n = 0; n < 6; n++) begin
      if (tile_q.size() < 8) start_stream(0, 8, 2);
      cut_case(0, 0, 1);
    end
    for (int cycle = 2; cycle <= CUT_LAST_CYCLE; cycle++)
      for (int n = 0; n < 3; n++) begin
        if (tile_q.size() < 8) start_stream(0, 8, 2);
        cut_case(1, 0, cycle);
      end
    wait_drained(8000, "traffic over cut writes");
    in_gap_percent = 0;
    out_mode = 0;

    // CONTROL with the ingress idle, so that in_ready must stay high
    reg_check(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL before the cut writes");
    for (int n = 0; n < 6; n++) cut_case(0, 1, 1);
    for (int cycle = 2; cycle <= CUT_LAST_CYCLE; cycle++)
      for (int n = 0; n < 3; n++) cut_case(1, 1, cycle);

    // falls with the bus idle, anywhere in the cycle
    for (int n = 0; n < 4; n++) begin
      fabric_cycles(10);
      #(0.1 * $urandom_range(23, 1) + 0.03);
      fabric_reset_with_master($urandom_range(6, 4), $urandom);
      repeat (3) @(posedge fabric_clk);
      reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after an idle fabric reset");
    end

    // cut cycles reached
    $display("cut writes: case A met %0d of %0d (descriptor), %0d of %0d (CONTROL)", cut_met[0][0], cut_runs[0][0],
             cut_met[0][1], cut_runs[0][1]);
    $display("cut writes: case B met %0d of %0d (descriptor), %0d of %0d (CONTROL)", cut_met[1][0], cut_runs[1][0],
             cut_met[1][1], cut_runs[1][1]);
    for (int cycle = 2; cycle <= CUT_LAST_CYCLE; cycle++)
      $display("cut writes: case B cycle %0d met %0d times (descriptor), %0d times (CONTROL)", cycle,
               cut_met_cycle[0][cycle], cut_met_cycle[1][cycle]);
    $display("cut writes: descriptor writes met in flight kept the old value %0d times, took the new %0d times", cut_kept,
             cut_performed);
    for (int control = 0; control < 2; control++)
      for (int cycle = 2; cycle <= 4; cycle++)
        if (cut_met_cycle[control][cycle] == 0)
          fail($sformatf("case B %s: no reset in cycle %0d met the write still waiting", control ? "CONTROL" : "descriptor",
                         cycle));

    reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the cut writes");
    reg_check(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL after the cut writes");
  endtask

  // ------------------------------------------------------------------------
  // Run: random start state, then reset
  // ------------------------------------------------------------------------

  // The second pass replays the stimulus of the next seed. The clocks are
  // not restarted, because their phase has long since swept every offset.
  task automatic run_reset_random();
    logic [31:0] data;
    int          status;
    for (int n = 0; n < 16; n++) begin
      int          kind;
      int          length;
      int          t;
      logic [31:0] old_value;
      logic [31:0] new_value;
      if (n % 8 == 0) begin
        if (n > 0) void'($urandom(seed + 1));
        for (int d = 0; d < 16; d++) program_digit(d, 1 + d % 4);
        for (int t = 240; t < 248; t++) write_descriptor(t, 32'h7777_0000 | 32'(t));
      end
      kind = $urandom_range(2, 0);
      length = $urandom_range(1, 0) ? (kind == 1 ? 4 : 16) : $urandom_range(60, kind == 1 ? 4 : 16);
      enable_traffic();
      in_gap_percent = $urandom_range(50, 0);
      out_mode = 3;
      out_ready_percent = $urandom_range(100, 20);
      start_stream(0, 16, $urandom_range(10, 2));
      t = 240 + $urandom_range(7, 0);
      old_value = shadow_desc[t];
      new_value = $urandom;
      fork
        begin
          core_cycles($urandom_range(600, 20));
          ahb_write(DESCRIPTOR_BASE + 16'(4 * t), new_value, status);
        end
        begin
          core_cycles($urandom_range(640, 40));
          if (kind != 1) core_reset_assert();
          if (kind != 0) fabric_reset_assert();
          if (kind == 1) fabric_cycles(length - 1);
          else core_cycles(length - 1);
          if (kind != 1) core_reset_release();
          if (kind != 0) fabric_reset_release();
        end
      join
      while (core_reset_window || fabric_reset_window) @(negedge core_clk);
      fabric_cycles(8);
      $display("random reset %0d: kind %0d length %0d, write %s", n, kind, length, status_name(status));
      if (kind != 1) begin
        check_reset_write(t, old_value, new_value, status, x_start_core[0], $sformatf("random reset %0d", n));
      end else begin
        reg_read(DESCRIPTOR_BASE + 16'(4 * t), data);
        if (status == AHB_OKAY && data != new_value) fail($sformatf("write OKAY before reset, entry reads %08h", data));
        if (status == AHB_ERROR && data != old_value) fail($sformatf("write ERROR before reset, entry reads %08h", data));
        if (data != new_value && data != old_value) fail($sformatf("entry reads %08h, neither old nor new", data));
        shadow_desc[t] = data;
      end
      if (kind != 1) check_after_core_reset($sformatf("random reset %0d", n));
      in_gap_percent = 0;
      out_mode = 0;
      enable_traffic();
      start_stream(0, 16, 3);
      wait_drained(8000, $sformatf("random reset %0d", n));
      reg_check(REG_SLOTS, 32'h0, 32'hFFFF_FFFF, "SLOTS after traffic");
    end
  endtask

  // ------------------------------------------------------------------------
  // Run: test mode
  // ------------------------------------------------------------------------

  // shift_clk0 rises at the third test_clk edge after test_mode rises and
  // every fourth after it. Inputs are driven and outputs sampled half way
  // between two of its edges, which leaves a test_clk cycle of slack either
  // side of the edge that the bench derives.
  always @(posedge test_clk) test_edges <= test_mode ? test_edges + 1 : 0;

  task automatic shift_cycles(int n);
    repeat (n) begin
      do @(negedge test_clk);
      while (test_edges % 4 != 1);
    end
  endtask

  // Single transfer clocked by shift_clk0, which clocks the AHB-Lite slave
  task automatic shift_transfer(logic [15:0] addr, bit write, logic [31:0] wdata, output int status,
                                output logic [31:0] rdata);
    int waits;
    status = AHB_TIMEOUT;
    rdata = 'x;
    waits = 0;
    while (!hreadyout && waits < 20) begin
      shift_cycles(1);
      waits++;
    end
    hsel <= 1'b1;
    haddr <= addr;
    htrans <= 2'b10;
    hwrite <= write;
    hsize <= 3'd2;
    hburst <= 3'd0;
    hprot <= 4'($urandom);
    shift_cycles(1);
    drive_bus_idle();
    hwdata <= write ? wdata : 32'($urandom);
    waits = 0;
    do begin
      shift_cycles(1);
      waits++;
    end while (!hreadyout && waits < AHB_LIMIT);
    if (hreadyout) begin
      status = hresp ? AHB_ERROR : AHB_OKAY;
      rdata = hrdata;
    end
    shift_cycles(1);
  endtask

  task automatic shift_check(logic [15:0] addr, bit write, logic [31:0] wdata, int expected_status,
                             logic [31:0] expected_rdata, string what);
    int          status;
    logic [31:0] rdata;
    shift_transfer(addr, write, wdata, status, rdata);
    if (status != expected_status)
      fail($sformatf("test mode %s: %s, expected %s", what, status_name(status), status_name(expected_status)));
    else if (status == AHB_OKAY && !write && rdata !== expected_rdata)
      fail($sformatf("test mode %s: reads %08h, expected %08h", what, rdata, expected_rdata));
  endtask

  task automatic run_test_mode();
    int a;

    // tables programmed in functional mode
    program_digit(20, 2);
    reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID before test mode");
    armed = 0;
    core_reset_window = 1;
    fabric_reset_window = 1;
    @(negedge core_clk);
    core_rst_n <= 1'b0;
    fabric_rst_n <= 1'b0;
    core_cycles(20);
    test_mode = 1;
    test_clock_run = 1;

    // resets from the pins, on shift_clk0
    shift_cycles(4);
    if (in_ready || out_valid || hreadyout) fail("test mode: in_ready, out_valid or hreadyout high in reset");
    fabric_rst_n <= 1'b1;
    shift_cycles(4);
    if (!hreadyout) fail("test mode: hreadyout low after the fabric reset");
    shift_check(REG_ID, 0, 0, AHB_ERROR, 0, "read of ID with the core in reset");
    core_rst_n <= 1'b1;
    shift_cycles(4);

    // register map on shift_clk0
    shift_check(REG_ID, 0, 0, AHB_OKAY, ID_VALUE, "ID");
    shift_check(REG_CONTROL, 0, 0, AHB_OKAY, 32'h0, "CONTROL after reset");
    shift_check(REG_STATUS, 0, 0, AHB_OKAY, STATUS_IDLE, "STATUS after reset");
    shift_check(REG_CONTROL, 1, 32'hFFFF_FFFF, AHB_OKAY, 0, "write of CONTROL");
    shift_check(REG_CONTROL, 0, 0, AHB_OKAY, 32'h1, "CONTROL after write");
    shift_cycles(2);
    if (!in_ready) fail("test mode: in_ready low with ENABLE set and no traffic");
    shift_check(16'h0020, 0, 0, AHB_ERROR, 0, "unmapped read");
    shift_check(REG_CONTROL, 1, 32'h0, AHB_OKAY, 0, "clear of CONTROL");
    shift_cycles(2);
    if (in_ready) fail("test mode: in_ready high with ENABLE clear");

    // core reset from the pin clears CONTROL
    shift_check(REG_CONTROL, 1, 32'h1, AHB_OKAY, 0, "second write of CONTROL");
    core_rst_n <= 1'b0;
    shift_cycles(3);
    if (in_ready) fail("test mode: in_ready high in core reset");
    shift_check(REG_CONTROL, 0, 0, AHB_ERROR, 0, "read of CONTROL in core reset");
    core_rst_n <= 1'b1;
    shift_cycles(4);
    shift_check(REG_CONTROL, 0, 0, AHB_OKAY, 32'h0, "CONTROL after core reset");

    // back to functional mode through both resets
    core_rst_n <= 1'b0;
    fabric_rst_n <= 1'b0;
    shift_cycles(2);
    @(negedge core_clk);
    test_mode = 0;
    test_clock_run = 0;
    core_cycles(40);
    core_rst_n <= 1'b1;
    fabric_rst_n <= 1'b1;
    tracker_flush();
    fabric_cycles(8);
    core_reset_window = 0;
    fabric_reset_window = 0;
    prev_hreadyout = hreadyout;
    prev_hresp = hresp;
    armed = 1;
    check_after_core_reset("functional mode after test mode");
    reg_check(SCHEDULE_BASE + 16'(8 * 20 + 4), shadow_sched[20][63:32], 32'hFFFF_FFFF, "schedule kept over test mode");
    reg_check(DESCRIPTOR_BASE + 16'(4 * 80), shadow_desc[80], 32'hFFFF_FFFF, "descriptor kept over test mode");
    enable_traffic();
    a = send_digit(20);
    wait_drained(2000, "traffic after test mode");

    // BIST after test mode; faults may be injected where this run's
    // traffic and table entries never reach
    reg_write(REG_CONTROL, 32'h0);
    core_cycles(20);
    bist_check("BIST after test mode");
  endtask

  // ------------------------------------------------------------------------
  // Run: table access in test mode
  // ------------------------------------------------------------------------

  // One transfer on shift_clk0 with its whole response checked: wait states
  // with hresp low, then OKAY or the two-cycle ERROR. A response later than
  // AHB_LIMIT shift cycles is a hang, and one later than max_waits is slow.
  task automatic shift_expect(logic [15:0] addr, bit write, logic [31:0] wdata, int expected, int max_waits,
                              logic [31:0] expected_rdata, string what, output int waits);
    int          cycles;
    int          status;
    bit          error_first;
    logic [31:0] rdata;
    waits = -1;

    // address phase
    cycles = 0;
    while (!hreadyout && cycles < AHB_LIMIT) begin
      shift_cycles(1);
      cycles++;
    end
    if (!hreadyout) begin
      fail($sformatf("test mode %s: slave busy, hreadyout low for %0d shift cycles before the address phase", what,
                     AHB_LIMIT));
      return;
    end
    hsel <= 1'b1;
    haddr <= addr;
    htrans <= 2'b10;
    hwrite <= write;
    hsize <= 3'd2;
    hburst <= 3'd0;
    hprot <= 4'($urandom);
    shift_cycles(1);
    drive_bus_idle();
    hwdata <= write ? wdata : 32'($urandom);

    // data phase
    cycles = 0;
    error_first = 0;
    status = AHB_PENDING;
    while (status == AHB_PENDING) begin
      shift_cycles(1);
      if (hreadyout) begin
        status = hresp ? AHB_ERROR : AHB_OKAY;
        rdata = hrdata;
        if (hresp && !error_first) fail($sformatf("test mode %s: ERROR without its first cycle", what));
        if (!hresp && error_first) fail($sformatf("test mode %s: first ERROR cycle followed by OKAY", what));
      end else if (hresp) begin
        if (error_first) fail($sformatf("test mode %s: first ERROR cycle longer than one cycle", what));
        error_first = 1;
      end else begin
        if (error_first) fail($sformatf("test mode %s: hresp fell inside the ERROR response", what));
        cycles++;
        if (cycles > AHB_LIMIT) begin
          fail($sformatf("test mode %s: hang, no response within %0d shift_clk0 cycles", what, AHB_LIMIT));
          shift_cycles(1);
          return;
        end
      end
    end
    waits = cycles;
    shift_cycles(1);

    if (status != expected)
      fail($sformatf("test mode %s: %s, expected %s", what, status_name(status), status_name(expected)));
    else if (waits > max_waits)
      fail($sformatf("test mode %s: %s after %0d wait states, at most %0d allowed", what, status_name(status), waits,
                     max_waits));
    else if (status == AHB_OKAY && !write && rdata !== expected_rdata)
      fail($sformatf("test mode %s: reads %08h, expected %08h", what, rdata, expected_rdata));
  endtask

  // Both changes of test_mode are made under both resets, with core_clk and
  // fabric_clk kept running
  task automatic test_mode_enter();
    armed = 0;
    core_reset_window = 1;
    fabric_reset_window = 1;
    @(negedge core_clk);
    core_rst_n <= 1'b0;
    fabric_rst_n <= 1'b0;
    core_cycles(20);
    scan_en = 0;
    test_mode = 1;
    test_clock_run = 1;
    shift_cycles(4);
    fabric_rst_n <= 1'b1;
    shift_cycles(4);
    core_rst_n <= 1'b1;
    shift_cycles(4);
  endtask

  task automatic test_mode_leave();
    core_rst_n <= 1'b0;
    fabric_rst_n <= 1'b0;
    shift_cycles(2);
    @(negedge core_clk);
    test_mode = 0;
    test_clock_run = 0;
    core_cycles(40);
    core_rst_n <= 1'b1;
    fabric_rst_n <= 1'b1;
    tracker_flush();
    fabric_cycles(8);
    core_reset_window = 0;
    fabric_reset_window = 0;
    prev_hreadyout = hreadyout;
    prev_hresp = hresp;
    armed = 1;
  endtask

  task automatic run_test_mode_tables();
    logic [15:0] descriptor_addr;
    logic [15:0] schedule_addr;
    logic [31:0] descriptor_old;
    logic [63:0] schedule_old;
    int          register_waits;
    int          waits;
    int          a;

    // entries in use by digit 21, programmed in functional mode
    program_digit(21, 2);
    descriptor_addr = DESCRIPTOR_BASE + 16'(4 * tag_for[21][0]);
    schedule_addr = SCHEDULE_BASE + 16'(8 * 21);
    descriptor_old = shadow_desc[tag_for[21][0]];
    schedule_old = shadow_sched[21];
    reg_check(descriptor_addr, descriptor_old, 32'hFFFF_FFFF, "descriptor before test mode");
    reg_check(schedule_addr + 16'h4, schedule_old[63:32], 32'hFFFF_FFFF, "schedule before test mode");

    test_mode_enter();

    // registers cross to the core and back, so they take wait states
    shift_expect(REG_ID, 0, 0, AHB_OKAY, AHB_LIMIT, ID_VALUE, "read of ID", register_waits);
    if (register_waits == 0) fail("test mode read of ID: OKAY with no wait state");
    $display("test mode: register read in %0d wait states", register_waits);

    shift_expect(16'h0020, 0, 0, AHB_ERROR, AHB_LIMIT, 0, "unmapped read", waits);
    $display("test mode: unmapped read refused in %0d wait states", waits);

    // A refused table access makes no request to the core domain, so its
    // ERROR cannot come later than a register transfer's OKAY.
    if (register_waits < 0) register_waits = AHB_LIMIT;
    shift_expect(descriptor_addr, 0, 0, AHB_ERROR, register_waits, 0, "descriptor read", waits);
    shift_expect(descriptor_addr, 1, ~descriptor_old, AHB_ERROR, register_waits, 0, "descriptor write", waits);
    shift_expect(schedule_addr, 0, 0, AHB_ERROR, register_waits, 0, "schedule low word read", waits);
    shift_expect(schedule_addr + 16'h4, 0, 0, AHB_ERROR, register_waits, 0, "schedule high word read", waits);
    shift_expect(schedule_addr, 1, ~schedule_old[31:0], AHB_ERROR, register_waits, 0, "schedule low word write",
                 waits);
    shift_expect(schedule_addr + 16'h4, 1, ~schedule_old[63:32], AHB_ERROR, register_waits, 0,
                 "schedule high word write", waits);

    // registers still served after the refusals
    shift_expect(REG_ID, 0, 0, AHB_OKAY, AHB_LIMIT, ID_VALUE, "read of ID after table accesses", waits);
    shift_expect(REG_CONTROL, 1, 32'h1, AHB_OKAY, AHB_LIMIT, 0, "write of CONTROL after table accesses", waits);
    shift_expect(REG_CONTROL, 0, 0, AHB_OKAY, AHB_LIMIT, 32'h1, "read of CONTROL after table accesses", waits);
    shift_expect(REG_CONTROL, 1, 32'h0, AHB_OKAY, AHB_LIMIT, 0, "clear of CONTROL", waits);

    test_mode_leave();

    // entries written in test mode kept, and normal accesses served
    check_after_core_reset("functional mode after table accesses in test mode");
    reg_check(descriptor_addr, descriptor_old, 32'hFFFF_FFFF, "descriptor written in test mode");
    reg_check(schedule_addr, schedule_old[31:0], 32'hFFFF_FFFF, "schedule low word written in test mode");
    reg_check(schedule_addr + 16'h4, schedule_old[63:32], 32'hFFFF_FFFF, "schedule high word written in test mode");
    enable_traffic();
    a = send_digit(21);
    wait_drained(2000, "traffic after test mode");
    if (inst_tag_out[a] != standard_tag(21))
      fail($sformatf("digit 21 after test mode left with tag %04h, expected %04h", inst_tag_out[a], standard_tag(21)));
    rewrite_tag(21, 16'h21A5);
    reg_check(schedule_addr, shadow_sched[21][31:0], 32'hFFFF_FFFF, "schedule low word rewritten after test mode");
    write_descriptor(tag_for[21][1], shadow_desc[tag_for[21][1]] ^ 32'hFF00_0000);
    reg_check(DESCRIPTOR_BASE + 16'(4 * tag_for[21][1]), shadow_desc[tag_for[21][1]], 32'hFFFF_FFFF,
              "descriptor rewritten after test mode");
    a = send_digit(21);
    wait_drained(2000, "traffic after rewrites");
    if (inst_tag_out[a] != 16'h21A5)
      fail($sformatf("digit 21 after its rewrite left with tag %04h, expected 21a5", inst_tag_out[a]));
  endtask

  // ------------------------------------------------------------------------
  // Run: BIST
  // ------------------------------------------------------------------------

  task automatic wait_bist_done(int limit, string what);
    logic [31:0] status_value;
    int          n;
    n = 0;
    do begin
      reg_read(REG_STATUS, status_value);
      if (!status_value[1] && !status_value[2]) fail($sformatf("%s: BIST neither busy nor done (STATUS %08h)", what, status_value));
      if (armed && in_ready) fail("in_ready high during BIST");
      n++;
    end while (!status_value[2] && n < limit);
    if (n >= limit) fail($sformatf("%s: BIST not done after %0d polls", what, limit));
    if (status_value[1]) fail("STATUS.BIST_BUSY with BIST_DONE");
  endtask

  // Expected fail bits for +macro_fault, which the macro models read. Names
  // are matched as the models match them, with brackets dropped.
  function automatic string unbracketed(string name);
    string result;
    result = "";
    for (int i = 0; i < name.len(); i++) begin
      if (name.getc(i) != "[" && name.getc(i) != "]") result = {result, name.substr(i, i)};
    end
    return result;
  endfunction

  // The parts of a PATH between stars appear in the name in order
  function automatic bit names_in_order(string name, string part);
    string piece;
    int    position;
    int    start;
    int    found;
    position = 0;
    start = 0;
    for (int i = 0; i <= part.len(); i++) begin
      if (i == part.len() || part.getc(i) == "*") begin
        if (i > start) begin
          piece = part.substr(start, i - 1);
          found = -1;
          for (int j = position; j + piece.len() <= name.len() && found < 0; j++) begin
            if (name.substr(j, j + piece.len() - 1) == piece) found = j;
          end
          if (found < 0) return 0;
          position = found + piece.len();
        end
        start = i + 1;
      end
    end
    return 1;
  endfunction

  function automatic bit faulty_macro(string name);
    string spec;
    string part;
    int    first;
    int    last;
    if (!$value$plusargs("macro_fault=%s", spec)) return 0;
    name = unbracketed(name);
    first = 0;
    last = -1;
    for (int i = 0; i <= spec.len(); i++) begin
      if (i < spec.len() && spec.getc(i) == ":" && last < first) last = i - 1;
      if (i == spec.len() || spec.getc(i) == ",") begin
        if (last < first) bench_error({"macro_fault entry without a bit: ", spec});
        part = unbracketed(spec.substr(first, last));
        if (names_in_order(name, part)) return 1;
        first = i + 1;
      end
    end
    return 0;
  endfunction

  function automatic logic [31:0] expected_bank_fail();
    logic [31:0] bits;
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < 8; b++) begin
        bits[8 * p + b] = faulty_macro($sformatf("rob_tb.dut.u_partition%0d.gen_bank[%0d].u_bank.u_macro", p, b));
      end
    end
    return bits;
  endfunction

  function automatic logic [31:0] expected_table_fail();
    return {30'd0, faulty_macro("rob_tb.dut.u_schedule_table.u_macro"),
            faulty_macro("rob_tb.dut.u_descriptor_table.u_macro")};
  endfunction

  // One BIST from idle with ENABLE 0, judged against the injected faults.
  // Every stuck read bit is seen by a March C-, which reads both values at
  // every address.
  task automatic bist_check(string what);
    logic [31:0] banks;
    logic [31:0] tables;
    longint      started;
    banks = expected_bank_fail();
    tables = expected_table_fail();
    reg_write(REG_BIST_CONTROL, 32'h1);
    started = x_start_core[0];
    wait_bist_done(4000, what);
    $display("%s: done within %0d core cycles, BIST_BANKS %08h BIST_TABLES %0h expected", what, core_cycle - started,
             banks, tables);
    if (core_cycle - started < BIST_MIN_CYCLES)
      fail($sformatf("%s: done within %0d cycles, a March C- of the tables takes at least %0d", what,
                     core_cycle - started, BIST_MIN_CYCLES));
    reg_check(REG_STATUS, STATUS_IDLE | STATUS_BIST_DONE | (banks == 0 && tables == 0 ? STATUS_BIST_PASS : 0),
              32'hFFFF_FFFF, {"STATUS after ", what});
    reg_check(REG_BIST_BANKS, banks, 32'hFFFF_FFFF, {"BIST_BANKS after ", what});
    reg_check(REG_BIST_TABLES, tables, 32'hFFFF_FFFF, {"BIST_TABLES after ", what});
  endtask

  task automatic run_bist();
    logic [31:0] data;
    int          status;
    int          a;
    longint      started;

    for (int d = 0; d < 4; d++) program_digit(d, 2);
    reg_check(REG_STATUS, STATUS_IDLE, 32'hFFFF_FFFF, "STATUS after reset");

    // refused while enabled
    enable_traffic();
    reg_write(REG_BIST_CONTROL, 32'h1);
    core_cycles(20);
    reg_check(REG_STATUS, STATUS_IDLE | STATUS_REFUSED, 32'hFFFF_FFFF, "STATUS after a start refused while enabled");

    // refused while not idle, with ENABLE 0
    a = new_inst();
    tile_q.push_back(make_tile(1, 0, a));
    wait_tiles_sent(200);
    core_cycles(30);
    reg_write(REG_CONTROL, 32'h0);
    core_cycles(10);
    reg_write(REG_BIST_CONTROL, 32'h1);
    core_cycles(20);
    reg_check(REG_STATUS, STATUS_REFUSED, 32'hFFFF_FFFF, "STATUS after a start refused while a slot is claimed");
    enable_traffic();
    tile_q.push_back(make_tile(1, 1, a));
    wait_drained(2000, "digit around refused starts");
    reg_write(REG_CONTROL, 32'h0);
    core_cycles(20);

    // full run, with accesses while busy
    reg_write(REG_BIST_CONTROL, 32'h1);
    started = x_start_core[0];
    reg_check(REG_STATUS, STATUS_BIST_BUSY, STATUS_BIST_BUSY | STATUS_BIST_DONE, "STATUS.BIST_BUSY");
    set_xfer(0, REG_CONTROL, 1, 32'h1);
    ahb_run(1);
    if (x_status[0] != AHB_OKAY) fail($sformatf("CONTROL write during BIST: %s", status_name(x_status[0])));
    reg_check(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL.ENABLE written during BIST");
    expect_error(DESCRIPTOR_BASE + 16'h10, 0, 3'd2, "during BIST");
    expect_error(DESCRIPTOR_BASE + 16'h10, 1, 3'd2, "during BIST");
    expect_error(SCHEDULE_BASE + 16'h08, 0, 3'd2, "during BIST");
    expect_error(SCHEDULE_BASE + 16'h0C, 1, 3'd2, "during BIST");
    reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID during BIST");
    wait_bist_done(4000, "first BIST");
    $display("BIST done within %0d core cycles of its start", core_cycle - started);
    if (core_cycle - started < BIST_MIN_CYCLES)
      fail($sformatf("BIST done within %0d cycles, a March C- of the tables takes at least %0d", core_cycle - started,
                     BIST_MIN_CYCLES));
    reg_check(REG_STATUS, STATUS_IDLE | STATUS_BIST_DONE | STATUS_BIST_PASS, 32'h0F, "STATUS after BIST");
    reg_check(REG_BIST_BANKS, 32'h0, 32'hFFFF_FFFF, "BIST_BANKS");
    reg_check(REG_BIST_TABLES, 32'h0, 32'hFFFF_FFFF, "BIST_TABLES");
    reg_check(REG_BIST_CONTROL, 32'h0, 32'hFFFF_FFFF, "BIST_CONTROL");
    if (in_ready) fail("in_ready high after BIST before software enables");

    // core reset during BIST ends it, BIST_DONE then reads 0
    reg_write(REG_BIST_CONTROL, 32'h1);
    core_cycles(150);
    core_reset_pulse(24);
    while (core_reset_window) @(negedge core_clk);
    fabric_cycles(8);
    reg_check(REG_STATUS, STATUS_IDLE, 32'hFFFF_FFFF, "STATUS after a core reset during BIST");
    reg_write(REG_BIST_CONTROL, 32'h1);
    wait_bist_done(4000, "BIST after an aborted one");
    reg_check(REG_STATUS, STATUS_IDLE | STATUS_BIST_DONE | STATUS_BIST_PASS, 32'hFFFF_FFFF, "STATUS after the second BIST");
    reg_check(REG_BIST_BANKS, 32'h0, 32'hFFFF_FFFF, "BIST_BANKS after the second BIST");
    reg_check(REG_BIST_TABLES, 32'h0, 32'hFFFF_FFFF, "BIST_TABLES after the second BIST");

    // every table word reads zero
    for (int t = 0; t < 256; t++) begin
      reg_read(DESCRIPTOR_BASE + 16'(4 * t), data);
      if (data != 0) fail($sformatf("descriptor %0d reads %08h after BIST", t, data));
      shadow_desc[t] = 0;
    end
    for (int w = 0; w < 512; w++) begin
      reg_read(SCHEDULE_BASE + 16'(4 * w), data);
      if (data != 0) fail($sformatf("schedule word %0d reads %08h after BIST", w, data));
    end
    for (int d = 0; d < 256; d++) shadow_sched[d] = 0;
    core_cycles(50);
    if (in_ready) fail("in_ready high before software re-enables traffic");

    // reload, re-enable, traffic
    for (int d = 0; d < 4; d++) program_digit(d, 1 + d);
    enable_traffic();
    start_stream(0, 4, 6);
    wait_drained(4000, "traffic after BIST");
  endtask

  // ------------------------------------------------------------------------
  // Run: BIST with stuck read bits
  // ------------------------------------------------------------------------

  task automatic run_bist_fault();
    if (expected_bank_fail() == 0 || expected_table_fail() == 0)
      bench_error("run bist_fault needs +macro_fault naming at least one bank and one table");
    reg_check(REG_STATUS, STATUS_IDLE, 32'hFFFF_FFFF, "STATUS after reset");
    bist_check("BIST with faults");

    // a core reset clears the result, and the next test finds the same faults
    core_reset_pulse(24);
    while (core_reset_window) @(negedge core_clk);
    fabric_cycles(8);
    reg_check(REG_STATUS, STATUS_IDLE, 32'hFFFF_FFFF, "STATUS after a core reset");
    reg_check(REG_BIST_BANKS, 32'h0, 32'hFFFF_FFFF, "BIST_BANKS after a core reset");
    reg_check(REG_BIST_TABLES, 32'h0, 32'hFFFF_FFFF, "BIST_TABLES after a core reset");
    bist_check("second BIST with faults");
  endtask

  // ------------------------------------------------------------------------
  // Run: register map
  // ------------------------------------------------------------------------

  task automatic run_registers();
    logic [31:0] data;
    int          status;
    logic [31:0] values [16];

    // reset values
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_CONTROL, 32'h0);
    reg_check(REG_STATUS, STATUS_IDLE);
    reg_check(REG_ERROR, 32'h0);
    reg_check(REG_BIST_CONTROL, 32'h0);
    reg_check(REG_BIST_BANKS, 32'h0);
    reg_check(REG_BIST_TABLES, 32'h0);
    reg_check(REG_SLOTS, 32'h0);

    // read-only registers ignore writes
    reg_write(REG_ID, 32'h0);
    reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after write");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_check(REG_STATUS, STATUS_IDLE, 32'hFFFF_FFFF, "STATUS after write");
    reg_write(REG_BIST_BANKS, 32'hFFFF_FFFF);
    reg_check(REG_BIST_BANKS, 32'h0, 32'hFFFF_FFFF, "BIST_BANKS after write");
    reg_write(REG_BIST_TABLES, 32'hFFFF_FFFF);
    reg_check(REG_BIST_TABLES, 32'h0, 32'hFFFF_FFFF, "BIST_TABLES after write");
    reg_write(REG_SLOTS, 32'hFFFF_FFFF);
    reg_check(REG_SLOTS, 32'h0, 32'hFFFF_FFFF, "SLOTS after write");
    reg_write(REG_BIST_CONTROL, 32'hFFFF_FFFE);
    core_cycles(10);
    reg_check(REG_STATUS, STATUS_IDLE, 32'hFFFF_FFFF, "STATUS after BIST_CONTROL reserved bits");

    // reserved bits
    reg_write(REG_CONTROL, 32'hFFFF_FFFF);
    reg_check(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL reserved bits");
    reg_write(REG_CONTROL, 32'hFFFF_FFFE);
    reg_check(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL ENABLE cleared");
    reg_write(REG_ERROR, 32'hFFFF_FFFF);
    reg_check(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after W1C of 0");

    // descriptor table: every bit, and address decoding
    for (int i = 0; i < 16; i++) begin
      int t;
      t = i * 17;
      values[i] = $urandom;
      write_descriptor(t, values[i]);
    end
    for (int i = 0; i < 16; i++) reg_check(DESCRIPTOR_BASE + 16'(4 * i * 17), values[i], 32'hFFFF_FFFF, "descriptor");
    write_descriptor(255, 32'hFFFF_FFFF);
    reg_check(DESCRIPTOR_BASE + 16'h3FC, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "descriptor 255 ones");
    write_descriptor(255, 32'h0);
    reg_check(DESCRIPTOR_BASE + 16'h3FC, 32'h0, 32'hFFFF_FFFF, "descriptor 255 zeros");

    // schedule table: low word staged, high word writes the entry
    write_schedule(5, 64'h0123_4567_89AB_CDEF);
    write_schedule(9, 64'hFEDC_BA98_7654_3210);
    reg_write(SCHEDULE_BASE + 16'(8 * 5), 32'h1111_2222);
    reg_check(SCHEDULE_BASE + 16'(8 * 5), 32'h89AB_CDEF, 32'hFFFF_FFFF, "schedule low word read while staged");
    reg_write(SCHEDULE_BASE + 16'(8 * 9 + 4), 32'h3333_4444);
    reg_check(SCHEDULE_BASE + 16'(8 * 9), 32'h1111_2222, 32'hFFFF_FFFF, "schedule 9 low word from the staged word");
    reg_check(SCHEDULE_BASE + 16'(8 * 9 + 4), 32'h3333_4444, 32'hFFFF_FFFF, "schedule 9 high word");
    reg_check(SCHEDULE_BASE + 16'(8 * 5), 32'h89AB_CDEF, 32'hFFFF_FFFF, "schedule 5 low word unchanged");
    reg_check(SCHEDULE_BASE + 16'(8 * 5 + 4), 32'h0123_4567, 32'hFFFF_FFFF, "schedule 5 high word unchanged");
    write_schedule(255, 64'hFFFF_FFFF_FFFF_FFFF);
    reg_check(SCHEDULE_BASE + 16'h7F8, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "schedule 255 low word");
    reg_check(SCHEDULE_BASE + 16'h7FC, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "schedule 255 high word");
    write_schedule(0, 64'h0);
    reg_check(SCHEDULE_BASE, 32'h0, 32'hFFFF_FFFF, "schedule 0 low word");
    reg_write(SCHEDULE_BASE + 16'(8 * 12), 32'h5555_6666);
    core_reset_pulse(20);
    while (core_reset_window) @(negedge core_clk);
    fabric_cycles(8);
    reg_write(SCHEDULE_BASE + 16'(8 * 7 + 4), 32'h7777_8888);
    reg_check(SCHEDULE_BASE + 16'(8 * 7), 32'h0, 32'hFFFF_FFFF, "staged word after core reset");
    reg_check(SCHEDULE_BASE + 16'(8 * 7 + 4), 32'h7777_8888, 32'hFFFF_FFFF, "schedule 7 high word");
    reg_check(SCHEDULE_BASE + 16'(8 * 9 + 4), 32'h3333_4444, 32'hFFFF_FFFF, "schedule kept over core reset");

    // size, alignment and unmapped addresses; writes with ERROR change nothing
    foreach (values[i]) values[i] = 0;
    expect_error(REG_CONTROL, 1, 3'd0, "byte");
    expect_error(REG_CONTROL, 1, 3'd1, "halfword");
    expect_error(REG_CONTROL, 1, 3'd3, "doubleword");
    expect_error(REG_CONTROL, 0, 3'd0, "byte");
    expect_error(REG_ID, 0, 3'd1, "halfword");
    expect_error(16'h0005, 1, 3'd2, "misaligned");
    expect_error(16'h0006, 1, 3'd2, "misaligned");
    expect_error(16'h0007, 1, 3'd2, "misaligned");
    expect_error(16'h0002, 0, 3'd2, "misaligned");
    expect_error(DESCRIPTOR_BASE + 16'h3FD, 1, 3'd2, "misaligned table");
    expect_error(DESCRIPTOR_BASE + 16'h3FC, 1, 3'd0, "byte table");
    expect_error(SCHEDULE_BASE + 16'h7FC, 1, 3'd3, "doubleword table");
    reg_check(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after writes with ERROR");
    reg_check(DESCRIPTOR_BASE + 16'h3FC, 32'h0, 32'hFFFF_FFFF, "descriptor after writes with ERROR");
    reg_check(SCHEDULE_BASE + 16'h7FC, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "schedule after write with ERROR");
    begin
      logic [15:0] unmapped [10];
      unmapped = '{16'h0020, 16'h0024, 16'h0100, 16'h03FC, 16'h1000, 16'h1004, 16'h2000, 16'h7FFC, 16'h8400, 16'hFFFC};
      foreach (unmapped[i]) begin
        expect_error(unmapped[i], 0, 3'd2, "unmapped");
        expect_error(unmapped[i], 1, 3'd2, "unmapped");
      end
    end
    reg_check(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after unmapped writes");
    reg_check(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after unmapped writes");

    // IDLE and BUSY transfers: OKAY with no wait state, no effect
    set_xfer(0, REG_CONTROL, 1, 32'h1, 3'd2, 2'b00);
    set_xfer(1, REG_CONTROL, 1, 32'h1, 3'd2, 2'b01);
    set_xfer(2, REG_BIST_CONTROL, 1, 32'h1, 3'd2, 2'b00);
    ahb_run(3);
    for (int i = 0; i < 3; i++)
      if (x_status[i] != AHB_OKAY || x_waits[i] != 0)
        fail($sformatf("IDLE or BUSY transfer %0d: %s with %0d wait states", i, status_name(x_status[i]), x_waits[i]));
    // deselected, and address phase while another slave holds hready low
    set_xfer(0, REG_CONTROL, 1, 32'h1, 3'd2, 2'b10, 0);
    ahb_run(1);
    @(negedge fabric_clk);
    hready_force_low = 1;
    hsel <= 1'b1;
    haddr <= REG_CONTROL;
    htrans <= 2'b10;
    hwrite <= 1'b1;
    hsize <= 3'd2;
    @(negedge fabric_clk);
    hwdata <= 32'h1;
    drive_bus_idle();
    hready_force_low = 0;
    fabric_cycles(4);
    reg_check(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after IDLE, BUSY, deselected and unready transfers");
    reg_check(REG_STATUS, STATUS_IDLE, 32'hFFFF_FFFF, "STATUS after IDLE transfer to BIST_CONTROL");

    // pipelined transfers, an INCR4 burst, and a transfer after ERROR
    set_xfer(0, DESCRIPTOR_BASE + 16'h20, 1, 32'hAAAA_0008, 3'd2, 2'b10, 1, 3'd3);
    set_xfer(1, DESCRIPTOR_BASE + 16'h24, 1, 32'hAAAA_0009, 3'd2, 2'b11, 1, 3'd3);
    set_xfer(2, DESCRIPTOR_BASE + 16'h28, 1, 32'hAAAA_000A, 3'd2, 2'b11, 1, 3'd3);
    set_xfer(3, DESCRIPTOR_BASE + 16'h2C, 1, 32'hAAAA_000B, 3'd2, 2'b11, 1, 3'd3);
    set_xfer(4, DESCRIPTOR_BASE + 16'h24, 0, 32'h0);
    set_xfer(5, REG_ID, 0, 32'h0);
    set_xfer(6, 16'h0040, 0, 32'h0);
    set_xfer(7, DESCRIPTOR_BASE + 16'h20, 0, 32'h0);
    set_xfer(8, REG_CONTROL, 1, 32'h0);
    set_xfer(9, REG_CONTROL, 0, 32'h0);
    ahb_run(10, 1);
    for (int i = 0; i < 10; i++)
      if (x_status[i] != (i == 6 ? AHB_ERROR : AHB_OKAY)) fail($sformatf("pipelined transfer %0d: %s", i, status_name(x_status[i])));
    if (x_rdata[4] != 32'hAAAA_0009) fail($sformatf("pipelined read of descriptor 9: %08h", x_rdata[4]));
    if (x_rdata[5] != ID_VALUE) fail($sformatf("pipelined read of ID: %08h", x_rdata[5]));
    if (x_rdata[7] != 32'hAAAA_0008) fail($sformatf("pipelined read after ERROR: %08h", x_rdata[7]));
    if (x_rdata[9] != 32'h0) fail($sformatf("pipelined read of CONTROL: %08h", x_rdata[9]));
    for (int t = 8; t < 12; t++) shadow_desc[t] = 32'hAAAA_0000 | 32'(t);
    for (int t = 8; t < 12; t++) reg_check(DESCRIPTOR_BASE + 16'(4 * t), shadow_desc[t], 32'hFFFF_FFFF, "burst beat");

    // SLOTS and STATUS with a digit in flight and held
    program_digit(3, 2);
    enable_traffic();
    a_digit_held();

    // BIST at the end; faults may be injected where this run never reaches
    reg_write(REG_CONTROL, 32'h0);
    core_cycles(20);
    bist_check("BIST after the register checks");
  endtask

  task automatic a_digit_held();
    int a;
    a = new_inst();
    out_hold = 400;
    tile_q.push_back(make_tile(3, 0, a));
    wait_tiles_sent(200);
    core_cycles(30);
    reg_check(REG_SLOTS, 32'h0008, 32'hFFFF_FFFF, "SLOTS with half a digit");
    reg_check(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS with half a digit");
    tile_q.push_back(make_tile(3, 1, a));
    wait_tiles_sent(200);
    core_cycles(40);
    reg_check(REG_SLOTS, 32'h0808, 32'hFFFF_FFFF, "SLOTS with a digit released and held");
    out_hold = 0;
    wait_drained(2000, "held digit");
    reg_check(REG_SLOTS, 32'h0, 32'hFFFF_FFFF, "SLOTS after drain");
    reg_check(REG_STATUS, STATUS_IDLE, 32'hFFFF_FFFF, "STATUS after drain");
  endtask

  // ------------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------------

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.941;
    void'($urandom(seed));
    fabric_period_ns = 2.5;
    fabric_phase_ns = 0.3 + 0.1 * (seed % 7);
    core_high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    core_low_ns = core_period_ns - core_high_ns;
    fabric_high_ns = fabric_period_ns / 2.0;
    fabric_low_ns = fabric_period_ns - fabric_high_ns;
    case (test_name)
      "bist":         watchdog_us = 200.0;
      "reset_core":   watchdog_us = 200.0;
      "reset_fabric": watchdog_us = 150.0;
      "reset_random": watchdog_us = 150.0;
      default:        watchdog_us = 80.0;
    endcase
    $display("run %s seed %0d: core_clk %0.3f ns, fabric_clk %0.3f ns from %0.2f ns", test_name, seed, core_period_ns,
             fabric_period_ns, fabric_phase_ns);

    errors = 0;
    armed = 0;
    core_cycle = 0;
    fabric_cycle = 0;
    core_clk = 0;
    fabric_clk = 0;
    test_clk = 0;
    test_clock_run = 0;
    test_edges = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    core_rst_n = 0;
    fabric_rst_n = 0;
    in_valid = 0;
    in_data = '0;
    in_tag = '0;
    out_ready = 0;
    hready_force_low = 0;
    hsel = 0;
    haddr = '0;
    htrans = '0;
    hwrite = 0;
    hsize = 3'd2;
    hburst = '0;
    hprot = '0;
    hwdata = '0;
    ahb_data_phase = 0;
    in_ready_watch = 0;
    in_ready_low_cycles = 0;
    cut_entry = 0;
    cut_kept = 0;
    cut_performed = 0;
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        cut_runs[i][j] = 0;
        cut_met[i][j] = 0;
      end
      for (int k = 0; k <= CUT_LAST_CYCLE; k++) cut_met_cycle[i][k] = 0;
    end
    prev_hreadyout = 1;
    prev_hresp = 0;
    prev_out_valid = 0;
    prev_out_ready = 0;
    out_ready_next = 0;
    out_mode = 0;
    out_hold = 0;
    out_period = 29;
    out_ready_percent = 100;
    out_quiet = 0;
    in_gap_percent = 0;
    producer_hold = 0;
    in_beats = 0;
    out_beats = 0;
    next_inst = 0;
    worst_latency = 0;
    latency_samples = 0;
    worst_reuse_stall = 0;
    first_reuse_stall = 0;
    reuse_stalls = 0;
    vector_mode = 0;
    core_reset_window = 1;
    fabric_reset_window = 1;
    core_reset_count = 0;
    for (int i = 0; i < 4; i++) begin
      window_beat[i] = -1;
      window_cycle[i] = 0;
    end
    window_residues[0] = 0;
    window_residues[1] = 0;
    for (int i = 0; i < INSTANCES; i++) begin
      inst_used[i] = 0;
      inst_complete[i] = 0;
    end
    for (int t = 0; t < 256; t++) begin
      shadow_desc[t] = 0;
      shadow_sched[t] = 0;
      for (int l = 0; l < 4; l++) tag_for[t][l] = 0;
    end
    tracker_flush();

    fork
      forever begin
        #(core_low_ns) core_clk = 1;
        #(core_high_ns) core_clk = 0;
      end
      begin
        #(fabric_phase_ns);
        forever begin
          fabric_clk = 1;
          #(fabric_high_ns) fabric_clk = 0;
          #(fabric_low_ns);
        end
      end
      forever begin
        #(1.25);
        if (test_clock_run || test_clk) test_clk = !test_clk;
      end
      begin
        #(watchdog_us * 1000.0);
        $display("ERROR [%s] watchdog: run not finished after %0.0f us", test_name, watchdog_us);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // power-on reset, both clocks running
    repeat (40) @(negedge core_clk);
    core_rst_n <= 1'b1;
    fabric_rst_n <= 1'b1;
    repeat (8) @(negedge fabric_clk);
    core_reset_window = 0;
    fabric_reset_window = 0;
    prev_hreadyout = hreadyout;
    prev_hresp = hresp;
    armed = 1;

    case (test_name)
      "workload":         run_workload();
      "backpressure":     run_backpressure();
      "mixed":            run_mixed();
      "slots":            run_slots();
      "tables":           run_tables();
      "reset_core":       run_reset_core();
      "reset_fabric":     begin
                            run_reset_fabric();
                            run_reset_fabric_cut();
                          end
      "reset_fabric_cut": run_reset_fabric_cut();
      "reset_random":     run_reset_random();
      "bist":             run_bist();
      "bist_fault":       run_bist_fault();
      "registers":        run_registers();
      "test_mode":        run_test_mode();
      "test_mode_tables": run_test_mode_tables();
      default:            bench_error({"unknown test ", test_name});
    endcase

    core_cycles(20);
    if (exp_q.size() != 0 || tile_q.size() != 0 || cur_active) fail("traffic left over at the end of the run");
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
