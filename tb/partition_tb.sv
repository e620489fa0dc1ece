// ==========================================================================
// partition_tb.sv
// Self-checking testbench of the hardened partition
// ==========================================================================

`timescale 1ns/1ps

module partition_tb;

  import rob_pkg::*;

  // ------------------------------------------------------------------------
  // Limits of the checks
  // ------------------------------------------------------------------------

  localparam int CREDIT_LIMIT       = 16;
  localparam int LATE_CREDIT_CYCLES = 150;
  localparam int BIST_START_CYCLES  = 8;
  localparam int BIST_CYCLES        = 20000;
  localparam int BIST_BUSY_CYCLES   = 6 * BANK_WORDS + 4 + 3;
  localparam int QUIET_CYCLES       = 4;
  localparam int IN_CREDIT_LATENCY  = 2;
  localparam int LANDED_LATENCY     = 8;
  localparam int OUT_LATENCY        = 4;

  localparam int MODE_EAGER  = 0;
  localparam int MODE_RANDOM = 1;
  localparam int MODE_LATE   = 2;
  localparam int MODE_BURST  = 3;

  // ------------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------------

  logic                        clk = 1'b0;
  logic                        rst_n = 1'b0;
  logic                        in_valid = 1'b0;
  logic [BEAT_WIDTH-1:0]       in_data = '0;
  logic [SLOT_WIDTH-1:0]       in_slot = '0;
  logic [LIMB_WIDTH-1:0]       in_limb = '0;
  logic [LOCAL_BEAT_WIDTH-1:0] in_beat = '0;
  logic                        in_credit;
  logic                        landed_valid;
  logic [SLOT_WIDTH-1:0]       landed_slot;
  logic [LIMB_WIDTH-1:0]       landed_limb;
  logic                        release_valid = 1'b0;
  logic [SLOT_WIDTH-1:0]       release_slot = '0;
  logic [LIMB_WIDTH-1:0]       release_limbs = '0;
  logic                        drained_valid;
  logic [SLOT_WIDTH-1:0]       drained_slot;
  logic                        out_credit = 1'b0;
  logic                        out_valid;
  logic [BEAT_WIDTH-1:0]       out_data;
  logic                        bist_start = 1'b0;
  logic                        bist_busy;
  logic                        bist_done;
  logic [BANKS-1:0]            bist_fail;
  logic                        test_mode = 1'b0;
  logic                        scan_en = 1'b0;
  logic [SCAN_SEGMENTS-1:0]    scan_in = '0;
  logic [SCAN_SEGMENTS-1:0]    scan_out;

  rob_partition dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_slot       (in_slot),
    .in_limb       (in_limb),
    .in_beat       (in_beat),
    .in_credit     (in_credit),
    .landed_valid  (landed_valid),
    .landed_slot   (landed_slot),
    .landed_limb   (landed_limb),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .release_limbs (release_limbs),
    .drained_valid (drained_valid),
    .drained_slot  (drained_slot),
    .out_credit    (out_credit),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .bist_start    (bist_start),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ------------------------------------------------------------------------
  // Run settings
  // ------------------------------------------------------------------------

  string test_name;
  int    seed;
  real   period_ns;
  real   high_ns;
  real   low_ns;
  int    errors = 0;
  int    cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR [%s] cycle %0d: %s", test_name, cycle, message);
  endtask

  // ------------------------------------------------------------------------
  // Bank contents as written
  // ------------------------------------------------------------------------

  logic [BEAT_WIDTH-1:0] stored [SLOTS][LIMBS][LOCAL_BEATS];
  bit                    known  [SLOTS][LIMBS][LOCAL_BEATS];

  task automatic forget_all();
    for (int s = 0; s < SLOTS; s++)
      for (int l = 0; l < LIMBS; l++)
        for (int m = 0; m < LOCAL_BEATS; m++)
          known[s][l][m] = 1'b0;
  endtask

  task automatic clear_all();
    for (int s = 0; s < SLOTS; s++)
      for (int l = 0; l < LIMBS; l++)
        for (int m = 0; m < LOCAL_BEATS; m++) begin
          stored[s][l][m] = '0;
          known[s][l][m] = 1'b1;
        end
  endtask

  // Egress beat e = 4m + q carries residue 4q + c of limb l's local beat m in lane 4c + l
  function automatic logic [BEAT_WIDTH-1:0] egress_beat(input int slot, input int limbs, input int e);
    logic [BEAT_WIDTH-1:0] beat;
    int m;
    int q;
    beat = '0;
    m = e / 4;
    q = e % 4;
    for (int c = 0; c < 4; c++)
      for (int l = 0; l <= limbs; l++)
        beat[RESIDUE_WIDTH*(4*c+l) +: RESIDUE_WIDTH] = stored[slot][l][m][RESIDUE_WIDTH*(4*q+c) +: RESIDUE_WIDTH];
    return beat;
  endfunction

  function automatic logic [BEAT_WIDTH-1:0] random_beat();
    logic [BEAT_WIDTH-1:0] beat;
    for (int r = 0; r < LANES; r++) beat[RESIDUE_WIDTH*r +: RESIDUE_WIDTH] = $urandom | 32'h0000_0100;
    return beat;
  endfunction

  // ------------------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------------------

  typedef struct {
    logic [BEAT_WIDTH-1:0]       data;
    logic [SLOT_WIDTH-1:0]       slot;
    logic [LIMB_WIDTH-1:0]       limb;
    logic [LOCAL_BEAT_WIDTH-1:0] beat;
  } ingress_beat_t;

  ingress_beat_t         ingress_queue[$];
  logic [4:0]            landed_expected[$];
  logic [BEAT_WIDTH-1:0] egress_expected[$];
  int                    egress_slot[$];
  int                    egress_index[$];
  int                    drained_expected[$];
  int                    beat_cycles[$];
  int                    credit_cycles[$];

  bit monitor_on = 1'b0;
  bit quiet_check = 1'b0;
  bit driver_on = 1'b0;
  bit bist_window = 1'b0;
  int ingress_gap_pct = 0;
  int ingress_credits;
  int beats_sent = 0;
  int credits_returned = 0;
  int released_beats = 0;
  int granted = 0;
  int received = 0;
  int credit_mode = MODE_EAGER;
  int hold_until = 0;
  int landed_count [SLOTS];
  bit slot_busy [SLOTS];
  int release_cycle [SLOTS];
  int in_credit_latency_max = 0;
  int landed_latency_max = 0;
  int out_latency_ready_max = 0;
  int beat3_cycles[$];

  task automatic clear_bench();
    ingress_queue.delete();
    landed_expected.delete();
    egress_expected.delete();
    egress_slot.delete();
    egress_index.delete();
    drained_expected.delete();
    beat_cycles.delete();
    credit_cycles.delete();
    beat3_cycles.delete();
    ingress_credits = BUFFER_DEPTH;
    released_beats = 0;
    granted = 0;
    received = 0;
    for (int s = 0; s < SLOTS; s++) begin
      landed_count[s] = 0;
      slot_busy[s] = 1'b0;
    end
  endtask

  // ------------------------------------------------------------------------
  // Clock
  // ------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "traffic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    void'($urandom(seed));
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // BIST length
  // ------------------------------------------------------------------------

  // Each of the six March C- elements takes one step per word, and the four
  // with a read and a write one more for the trailing write, then three
  // drain steps. A run cut by reset is not judged.
  int bist_length = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      bist_length = 0;
    end
    else if (bist_busy) begin
      bist_length++;
    end
    else if (bist_length != 0) begin
      if (bist_done && bist_length != BIST_BUSY_CYCLES)
        fail($sformatf("bist_busy for %0d cycles, a March C- of %0d words takes %0d", bist_length, BANK_WORDS,
                       BIST_BUSY_CYCLES));
      bist_length = 0;
    end
  end

  // ------------------------------------------------------------------------
  // Output monitor
  // ------------------------------------------------------------------------

  always @(posedge clk) begin
    cycle++;

    if (quiet_check && (in_credit || landed_valid || drained_valid || out_valid || bist_busy || bist_done))
      fail($sformatf("output active in or after reset: in_credit %b landed %b drained %b out %b busy %b done %b",
                     in_credit, landed_valid, drained_valid, out_valid, bist_busy, bist_done));

    if (monitor_on) begin
      // egress beats against their credits
      if (out_valid) begin
        if (granted - received < 1) fail("out_valid without a credit");
        if (egress_expected.size() == 0) begin
          fail("out_valid with no released beat");
        end
        else begin
          if (out_data !== egress_expected[0])
            fail($sformatf("slot %0d egress beat %0d: got %h expected %h", egress_slot[0], egress_index[0],
                           out_data, egress_expected[0]));
          if (credit_cycles.size() > 0 && credit_cycles[0] > release_cycle[egress_slot[0]] + LATE_CREDIT_CYCLES / 2
              && egress_index[0] == 0) begin
            if (cycle - credit_cycles[0] > out_latency_ready_max) out_latency_ready_max = cycle - credit_cycles[0];
            if (cycle - credit_cycles[0] > OUT_LATENCY)
              fail($sformatf("out_valid %0d cycles after a credit for a waiting beat", cycle - credit_cycles[0]));
          end
          void'(egress_expected.pop_front());
          void'(egress_slot.pop_front());
          void'(egress_index.pop_front());
        end
        if (credit_cycles.size() > 0) void'(credit_cycles.pop_front());
        received++;
      end
      if (out_credit) begin
        granted++;
        credit_cycles.push_back(cycle);
        if (granted > released_beats) fail("bench granted a credit for no beat");
      end

      // ingress beats against credits
      if (in_valid) begin
        if (ingress_credits < 1) fail("bench sent a beat with no credit");
        ingress_credits--;
        beats_sent++;
        stored[in_slot][in_limb][in_beat] = in_data;
        known[in_slot][in_limb][in_beat] = 1'b1;
        beat_cycles.push_back(cycle);
        if (in_beat == 2'd3) begin
          landed_expected.push_back({in_slot, in_limb});
          beat3_cycles.push_back(cycle);
        end
      end
      if (in_credit) begin
        ingress_credits++;
        credits_returned++;
        if (ingress_credits > BUFFER_DEPTH) fail("in_credit with no beat in the buffer");
        if (beat_cycles.size() > 0) begin
          if (!bist_window && cycle - beat_cycles[0] > in_credit_latency_max)
            in_credit_latency_max = cycle - beat_cycles[0];
          if (!bist_window && cycle - beat_cycles[0] > IN_CREDIT_LATENCY)
            fail($sformatf("in_credit %0d cycles after its beat with no BIST", cycle - beat_cycles[0]));
          void'(beat_cycles.pop_front());
        end
      end

      // landed reports in beat order
      if (landed_valid) begin
        if (landed_expected.size() == 0) begin
          fail($sformatf("landed slot %0d limb %0d with no local beat 3 sent", landed_slot, landed_limb));
        end
        else begin
          if ({landed_slot, landed_limb} !== landed_expected[0])
            fail($sformatf("landed slot %0d limb %0d, expected slot %0d limb %0d", landed_slot, landed_limb,
                           landed_expected[0][4:2], landed_expected[0][1:0]));
          void'(landed_expected.pop_front());
          if (!bist_window && cycle - beat3_cycles[0] > landed_latency_max)
            landed_latency_max = cycle - beat3_cycles[0];
          if (!bist_window && cycle - beat3_cycles[0] > LANDED_LATENCY)
            fail($sformatf("landed %0d cycles after local beat 3", cycle - beat3_cycles[0]));
          void'(beat3_cycles.pop_front());
        end
        landed_count[landed_slot]++;
      end

      // releases and drained reports in release order
      if (release_valid) begin
        for (int l = 0; l <= release_limbs; l++)
          for (int m = 0; m < LOCAL_BEATS; m++)
            if (!known[release_slot][l][m])
              fail($sformatf("bench released slot %0d with limb %0d beat %0d unknown", release_slot, l, m));
        for (int e = 0; e < LOCAL_EGRESS_BEATS; e++) begin
          egress_expected.push_back(egress_beat(release_slot, release_limbs, e));
          egress_slot.push_back(release_slot);
          egress_index.push_back(e);
        end
        drained_expected.push_back(release_slot);
        release_cycle[release_slot] = cycle;
        released_beats += LOCAL_EGRESS_BEATS;
        if (credit_mode == MODE_LATE) hold_until = cycle + LATE_CREDIT_CYCLES;
      end
      if (drained_valid) begin
        if (drained_expected.size() == 0) begin
          fail($sformatf("drained slot %0d with no release", drained_slot));
        end
        else begin
          if (drained_slot !== 3'(drained_expected[0]))
            fail($sformatf("drained slot %0d, expected %0d", drained_slot, drained_expected[0]));
          slot_busy[drained_expected[0]] = 1'b0;
          void'(drained_expected.pop_front());
        end
      end

      if (bist_busy && bist_done) fail("bist_done high while bist_busy");
    end
  end

  // ------------------------------------------------------------------------
  // Ingress driver
  // ------------------------------------------------------------------------

  always @(negedge clk) begin
    in_valid = 1'b0;
    if (driver_on && ingress_queue.size() > 0 && ingress_credits > 0 && ($urandom % 100) >= ingress_gap_pct) begin
      in_valid = 1'b1;
      in_data = ingress_queue[0].data;
      in_slot = ingress_queue[0].slot;
      in_limb = ingress_queue[0].limb;
      in_beat = ingress_queue[0].beat;
      void'(ingress_queue.pop_front());
    end
  end

  // ------------------------------------------------------------------------
  // Egress credit driver
  // ------------------------------------------------------------------------

  always @(negedge clk) begin
    bit give;
    give = driver_on && granted < released_beats && granted - received < CREDIT_LIMIT;
    case (credit_mode)
      MODE_RANDOM: give = give && ($urandom % 2 == 0);
      MODE_LATE:   give = give && cycle >= hold_until;
      MODE_BURST:  give = give && cycle % 16 < 4;
      default:     give = give;
    endcase
    out_credit = give;
  end

  // ------------------------------------------------------------------------
  // Sequencing tasks
  // ------------------------------------------------------------------------

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic queue_tile(input int slot, input int limb);
    ingress_beat_t beat;
    for (int m = 0; m < LOCAL_BEATS; m++) begin
      beat.data = random_beat();
      beat.slot = SLOT_WIDTH'(slot);
      beat.limb = LIMB_WIDTH'(limb);
      beat.beat = LOCAL_BEAT_WIDTH'(m);
      ingress_queue.push_back(beat);
    end
  endtask

  task automatic release_now(input int slot, input int limbs);
    slot_busy[slot] = 1'b1;
    release_valid = 1'b1;
    release_slot = SLOT_WIDTH'(slot);
    release_limbs = LIMB_WIDTH'(limbs);
    @(negedge clk);
    release_valid = 1'b0;
  endtask

  task automatic wait_landed();
    while (ingress_queue.size() > 0 || landed_expected.size() > 0) @(negedge clk);
  endtask

  task automatic wait_drained();
    while (drained_expected.size() > 0 || egress_expected.size() > 0 || granted != received) @(negedge clk);
    cycles(4);
  endtask

  task automatic check_idle(input string where);
    if (ingress_credits != BUFFER_DEPTH)
      fail($sformatf("%s: %0d ingress credits held, expected %0d", where, ingress_credits, BUFFER_DEPTH));
    if (granted != released_beats || received != released_beats)
      fail($sformatf("%s: %0d beats released, %0d credits, %0d sent", where, released_beats, granted, received));
  endtask

  // One round writes a set of slots with random limb counts, shuffled by tile, then releases them
  task automatic round(input int first, input int count, input int fixed_limbs, input int mode, input bit spaced);
    int slots[$];
    int limbs[SLOTS];
    int tiles[$];
    int target;
    for (int i = 0; i < count; i++) slots.push_back((first + i) % SLOTS);
    foreach (slots[i]) while (slot_busy[slots[i]]) @(negedge clk);

    // tiles of all slots in random order
    foreach (slots[i]) begin
      limbs[slots[i]] = fixed_limbs >= 0 ? fixed_limbs : int'($urandom % LIMBS);
      landed_count[slots[i]] = 0;
      for (int l = 0; l <= limbs[slots[i]]; l++) tiles.push_back(slots[i] * LIMBS + l);
    end
    tiles.shuffle();
    foreach (tiles[i]) queue_tile(tiles[i] / LIMBS, tiles[i] % LIMBS);

    // release once every limb has landed
    foreach (slots[i]) begin
      target = limbs[slots[i]] + 1;
      while (landed_count[slots[i]] < target) @(negedge clk);
    end
    credit_mode = mode;
    slots.shuffle();
    foreach (slots[i]) begin
      release_now(slots[i], limbs[slots[i]]);
      if (spaced) cycles($urandom % 24);
    end
  endtask

  // ------------------------------------------------------------------------
  // Reset and BIST
  // ------------------------------------------------------------------------

  task automatic apply_reset(input int length);
    driver_on = 1'b0;
    monitor_on = 1'b0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    release_valid = 1'b0;
    out_credit = 1'b0;
    bist_start = 1'b0;
    cycles(QUIET_CYCLES);
    quiet_check = 1'b1;
    cycles(length - QUIET_CYCLES);
    rst_n = 1'b1;
    clear_bench();
    forget_all();
    bist_window = 1'b0;
    cycles(QUIET_CYCLES);
    quiet_check = 1'b0;
    monitor_on = 1'b1;
    driver_on = 1'b1;
  endtask

  task automatic run_bist();
    int count;
    bist_window = 1'b1;
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    clear_all();
    count = 0;
    while (!bist_busy && count < BIST_START_CYCLES) begin
      @(negedge clk);
      count++;
    end
    if (!bist_busy) fail("bist_busy not raised after bist_start");
    if (bist_done) fail("bist_done not cleared by bist_start");
  endtask

  task automatic finish_bist();
    int count;
    count = 0;
    while (!bist_done && count < BIST_CYCLES) begin
      @(negedge clk);
      count++;
      if (!bist_done && !bist_busy) fail("bist_busy fell before bist_done");
    end
    if (!bist_done) fail("BIST did not end");
    if (bist_busy) fail("bist_busy high with bist_done");
    if (bist_fail !== '0) fail($sformatf("bist_fail %b", bist_fail));
    $display("BIST ended after %0d cycles of bist_busy", count);
  endtask

  // ------------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------------

  task automatic test_traffic();
    // every slot with four limbs, eager credits, back-to-back releases
    round(0, SLOTS, LIMBS - 1, MODE_EAGER, 1'b0);
    wait_drained();
    check_idle("four-limb round");

    // one slot per limb count, credits long after the data
    for (int l = 0; l < LIMBS; l++) begin
      round(2 * l + 1, 1, l, MODE_LATE, 1'b0);
      wait_drained();
    end
    check_idle("late credits");

    // overlapping halves with random limb counts, credit modes and gaps
    for (int r = 0; r < 12; r++) begin
      ingress_gap_pct = (r % 3) * 30;
      round((r % 2) * 4, 4, -1, r % 4, r % 3 == 2);
    end
    wait_drained();
    check_idle("random rounds");
  endtask

  task automatic test_bist();
    // data that BIST must clear
    round(0, SLOTS, LIMBS - 1, MODE_EAGER, 1'b0);
    wait_drained();
    check_idle("before BIST");

    // fill the ingress buffer while BIST runs
    run_bist();
    for (int l = 0; l <= BUFFER_DEPTH / LOCAL_BEATS; l++) queue_tile(5, l);
    while (ingress_credits > 0) @(negedge clk);
    cycles(20);
    if (!bist_busy) fail("BIST ended before the buffer was checked");
    if (ingress_credits != 0) fail("in_credit while BIST runs");
    if (landed_expected.size() != BUFFER_DEPTH / LOCAL_BEATS)
      fail($sformatf("%0d limbs landed while BIST runs", BUFFER_DEPTH / LOCAL_BEATS - landed_expected.size()));
    finish_bist();
    wait_landed();
    bist_window = 1'b0;

    // slot 5 holds the buffered limbs, every other word reads zero
    release_now(5, BUFFER_DEPTH / LOCAL_BEATS);
    for (int s = 0; s < SLOTS; s++) if (s != 5) release_now(s, LIMBS - 1);
    wait_drained();
    check_idle("after BIST");
    if (!bist_done) fail("bist_done not held after the run");

    // a second run clears the data just written
    run_bist();
    finish_bist();
    bist_window = 1'b0;
    round(2, 2, 1, MODE_RANDOM, 1'b1);
    wait_drained();
    for (int s = 0; s < SLOTS; s++) release_now(s, LIMBS - 1);
    wait_drained();
    check_idle("second BIST");
  endtask

  // Needs a stuck read bit in every bank (+macro_fault), which every bank's March C- must find
  task automatic test_bist_fault();
    run_bist();
    while (!bist_done && bist_busy) @(negedge clk);
    if (!bist_done) fail("BIST did not end");
    if (bist_busy) fail("bist_busy high with bist_done");
    if (bist_fail !== '1) fail($sformatf("bist_fail %b with a stuck bit in every bank", bist_fail));
    cycles(10);
    if (!bist_done || bist_fail !== '1) fail("BIST result not held");
  endtask

  task automatic test_reset();
    // reset in the middle of ingress and egress traffic
    round(0, 4, LIMBS - 1, MODE_RANDOM, 1'b0);
    ingress_gap_pct = 20;
    for (int s = 4; s < SLOTS; s++)
      for (int l = 0; l < LIMBS; l++) queue_tile(s, l);
    cycles(20 + $urandom % 30);
    if (egress_expected.size() == 0 || ingress_queue.size() == 0) fail("reset not placed in traffic");
    apply_reset(12);
    ingress_gap_pct = 0;

    // full credits straight after reset, then a clean pass over every slot
    round(0, SLOTS, LIMBS - 1, MODE_EAGER, 1'b0);
    wait_drained();
    check_idle("after reset in traffic");

    // reset while BIST runs
    run_bist();
    cycles(100);
    apply_reset(12);
    for (int l = 0; l < LIMBS; l++) queue_tile(6, l);
    wait_landed();
    round(0, SLOTS, -1, MODE_BURST, 1'b1);
    wait_drained();
    check_idle("after reset in BIST");
  endtask

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  initial begin
    clear_bench();
    forget_all();
    @(negedge clk);
    $display("run %s seed %0d: clk %0.3f ns, BUFFER_DEPTH %0d", test_name, seed, period_ns, BUFFER_DEPTH);
    apply_reset(16);

    case (test_name)
      "traffic":    test_traffic();
      "bist":       test_bist();
      "reset":      test_reset();
      "bist_fault": test_bist_fault();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    // quiet once traffic ends
    cycles(50);
    if (ingress_queue.size() != 0 || landed_expected.size() != 0 || drained_expected.size() != 0)
      fail("reports missing at the end");
    $display("%0d beats in, %0d beats out, %0d credits returned; latencies: in_credit %0d, landed %0d, ready out %0d",
             beats_sent, received, credits_returned, in_credit_latency_max, landed_latency_max,
             out_latency_ready_max);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // ------------------------------------------------------------------------
  // Watchdog
  // ------------------------------------------------------------------------

  initial begin
    #1;
    #(200000.0 * period_ns);
    $display("ERROR [%s] watchdog at cycle %0d", test_name, cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
