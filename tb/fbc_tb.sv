// ============================================================================
// fbc_tb.sv
// Self-checking top-level testbench of fbc_top
// ============================================================================
`timescale 1ns / 1ps

module fbc_tb;

  import fbc_pkg::TAPS;
  import fbc_tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam real REG_PERIOD = 50.0;
  localparam real REG_PHASE  = 13.7;
  localparam real REG_DRIVE  = 5.0;
  localparam real REG_LOOK   = 1.0;

  real core_period = 8.0;
  real core_drive;
  real core_sample;

  logic core_clk = 1'b0;
  logic reg_clk  = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_drive  = core_period * 0.25;
    core_sample = core_period * 0.75;
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(REG_PHASE);
        forever begin
          reg_clk = ~reg_clk;
          #(REG_PERIOD / 2.0);
        end
      end
    join_none
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        core_rst_n  = 1'b0;
  logic        reg_rst_n   = 1'b0;
  logic [47:0] rx_i        = '0;
  logic [47:0] rx_q        = '0;
  logic [3:0]  rx_valid    = '0;
  logic        rx_frame    = 1'b0;
  logic        reg_req     = 1'b0;
  logic        reg_we      = 1'b0;
  logic [15:0] reg_addr    = '0;
  logic [31:0] reg_wdata   = '0;
  logic        test_mode   = 1'b0;
  logic        scan_en     = 1'b0;
  logic [9:0]  scan_in     = '0;
  logic        mbist_mode  = 1'b0;
  logic        mbist_start = 1'b0;

  wire  [47:0] tx_i;
  wire  [47:0] tx_q;
  wire  [3:0]  tx_valid;
  wire         tx_dir;
  wire         tx_guard;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [9:0]  scan_out;
  wire         test_phase0;
  wire         mbist_done;
  wire         mbist_fail;

  fbc_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .rx_i        (rx_i),
    .rx_q        (rx_q),
    .rx_valid    (rx_valid),
    .rx_frame    (rx_frame),
    .tx_i        (tx_i),
    .tx_q        (tx_q),
    .tx_valid    (tx_valid),
    .tx_dir      (tx_dir),
    .tx_guard    (tx_guard),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .test_phase0 (test_phase0),
    .mbist_mode  (mbist_mode),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================

  string test_name = "";
  string case_name = "";
  int    errors     = 0;
  int    max_errors = 4;
  bit    finished   = 1'b0;
  longint cycle     = 0;

  function automatic void finish_fail();
    if (finished) return;
    finished = 1'b1;
    $display("BENCH FAIL");
    $error("run %s failed with %0d errors", test_name, errors);
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished) return;
    $display("ERROR %0.1f ns, run %s, cycle %0d: %s", $realtime, test_name, cycle, message);
    errors++;
    if (errors >= max_errors) finish_fail();
  endfunction

  task automatic finish_run();
    if (errors > 0) finish_fail();
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  // Edge values are drawn often so that saturation is exercised.
  function automatic logic [11:0] random_sample();
    case (random32() % 8)
      0:       return 12'h7FF;
      1:       return 12'h800;
      default: return 12'(random32());
    endcase
  endfunction

  function automatic logic [47:0] random_lanes();
    return {random_sample(), random_sample(), random_sample(), random_sample()};
  endfunction

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  bit          checking      = 1'b0;
  longint      rx_ok_from    = 0;
  logic [3:0]  prev_accepted = '0;
  logic [3:0]  overrun_seen  = '0;
  tx_expect_t  expect_queue[$];
  int          accepted_count[4];
  int          tx_count[4];
  int          max_latency   = 0;
  int          reset_count   = 0;

  // Directed model
  logic [15:0] gain_model[4];
  bit   [3:0]  stream_exact  = 4'hF;

  // Case playback
  bit           case_mode    = 1'b0;
  logic [127:0] prog   [PROG_DEPTH];
  logic [103:0] tx_lines [TX_DEPTH];
  int           tx_lines_count = 0;
  int           tx_next        = 0;
  longint       mark_start     = -1;
  longint       mark_end       = -1;
  int           window_count[4];

  // Timer model
  bit          timer_on       = 1'b0;
  bit          timer_waiting  = 1'b0;
  bit          timer_dir_known = 1'b1;
  int          tm_slot_len    = 30720;
  int          tm_guard_len   = 1024;
  int          tm_lead        = 64;
  int          tm_sched_len   = 20;
  int          tm_slot        = 0;
  int          tm_sample      = 0;
  bit          tm_dir         = 1'b0;
  int          tm_beam        = 0;
  bit          tm_guarding    = 1'b0;
  bit          tm_next_dir    = 1'b0;
  int          tm_next_beam   = 0;
  int          tm_slots       = 0;
  longint      tm_last_take   = 0;
  logic [31:0] sched_shadow[256];
  bit          sched_known[256];

  // Memory windows as written through the register port
  logic [31:0] coef_shadow [4][2][512];
  bit          coef_known  [4][2][512];

  initial begin
    for (int k = 0; k < 4; k++) begin
      gain_model[k]     = 16'h1000;
      accepted_count[k] = 0;
      tx_count[k]       = 0;
      window_count[k]   = 0;
    end
    for (int e = 0; e < 256; e++) begin
      sched_shadow[e] = '0;
      sched_known[e]  = 1'b0;
    end
    for (int p = 0; p < 4; p++)
      for (int u = 0; u < 2; u++)
        for (int w = 0; w < 512; w++) begin
          coef_shadow[p][u][w] = '0;
          coef_known[p][u][w]  = 1'b0;
        end
  end

  // A core reset returns every partition and the top to the reset state.
  function automatic void model_reset();
    for (int k = 0; k < 4; k++) gain_model[k] = 16'h1000;
    stream_exact    = 4'hF;
    timer_on        = 1'b0;
    timer_waiting   = 1'b0;
    timer_dir_known = 1'b1;
    tm_dir          = 1'b0;
    tm_slot_len     = slot_len_used(30720);
    tm_guard_len    = guard_len_used(1024);
    tm_lead         = load_lead_used(64);
    tm_sched_len    = sched_len_used(20);
    overrun_seen    = '0;
  endfunction

  // ==========================================================================
  // Slot and guard timer model
  // ==========================================================================

  function automatic void timer_enable();
    timer_on      = 1'b1;
    timer_waiting = 1'b1;
    tm_next_dir   = sched_shadow[0][0];
    tm_next_beam  = int'(sched_shadow[0][13:8]);
  endfunction

  function automatic void timer_step(input bit frame, output bit guard, output bit dir,
                                     output bit dir_known);
    if (!timer_on) begin
      guard     = 1'b0;
      dir       = tm_dir;
      dir_known = timer_dir_known;
      return;
    end

    if (timer_waiting) begin
      if (!frame) begin
        guard     = 1'b1;
        dir       = tm_dir;
        dir_known = 1'b0;
        return;
      end
      timer_waiting   = 1'b0;
      timer_dir_known = 1'b1;
      tm_slot         = 0;
      tm_sample       = 0;
      tm_dir          = tm_next_dir;
      tm_beam         = tm_next_beam;
      tm_guarding     = 1'b1;
      tm_slots++;
      tm_last_take    = cycle;
    end else begin
      tm_last_take = cycle;
      tm_sample++;
      if (tm_sample == tm_slot_len) begin
        tm_sample   = 0;
        tm_slot     = (tm_slot + 1) % tm_sched_len;
        tm_guarding = (tm_next_dir != tm_dir);
        tm_dir      = tm_next_dir;
        tm_beam     = tm_next_beam;
        tm_slots++;
      end
    end

    if (tm_sample == tm_slot_len - tm_lead) begin
      int entry;
      entry = (tm_slot + 1) % tm_sched_len;
      if (!sched_known[entry]) fail($sformatf("timer reads schedule entry %0d that the bench never wrote", entry));
      tm_next_dir  = sched_shadow[entry][0];
      tm_next_beam = int'(sched_shadow[entry][13:8]);
    end

    guard     = tm_guarding && (tm_sample < tm_guard_len);
    dir       = tm_dir;
    dir_known = 1'b1;
  endfunction

  // ==========================================================================
  // RX port: what the design takes at each edge
  // ==========================================================================

  function automatic void rx_take();
    logic [3:0] accepted;
    tx_expect_t entry;
    bit guard;
    bit dir;
    bit dir_known;

    if (core_rst_n !== 1'b1) begin
      rx_ok_from    = cycle + RELEASE_DROP + 1;
      prev_accepted = '0;
      model_reset();
      return;
    end
    if (cycle < rx_ok_from) begin
      prev_accepted = '0;
      return;
    end

    accepted      = rx_valid & ~prev_accepted;
    overrun_seen |= rx_valid & prev_accepted;
    prev_accepted = accepted;
    if (accepted == 4'h0) return;

    for (int k = 0; k < 4; k++) accepted_count[k] += int'(accepted[k]);

    entry.take        = cycle;
    entry.guard_known = 1'b1;
    entry.dir_known   = 1'b1;
    entry.data_known  = '0;
    entry.line        = -1;
    entry.whole       = 1'b0;

    if (case_mode) begin
      if (tx_next >= tx_lines_count) begin
        fail($sformatf("RX sample accepted at cycle %0d has no line left in tx.hex (%0d lines)",
                       cycle, tx_lines_count));
        return;
      end
      entry.word  = tx_lines[tx_next][101:0];
      entry.line  = tx_next;
      entry.whole = 1'b1;
      tx_next++;
    end else begin
      if (accepted[0]) begin
        timer_step(rx_frame, guard, dir, dir_known);
      end else begin
        guard     = 1'b0;
        dir       = tm_dir;
        dir_known = timer_dir_known && !timer_on;
        entry.guard_known = !timer_on;
      end
      entry.word.valid = accepted;
      entry.word.guard = guard;
      entry.word.dir   = dir;
      entry.dir_known  = dir_known;
      for (int k = 0; k < 4; k++) begin
        entry.word.i[12*k +: 12] = gain_sample(rx_i[12*k +: 12], gain_model[k]);
        entry.word.q[12*k +: 12] = gain_sample(rx_q[12*k +: 12], gain_model[k]);
        entry.data_known[k]      = stream_exact[k] || (gain_model[k] == 16'h0);
      end
    end
    expect_queue.push_back(entry);
  endfunction

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    rx_take();
  end

  // ==========================================================================
  // TX port and test outputs
  // ==========================================================================

  longint phase_last   = -1;
  longint phase_from   = 0;
  bit     mbist_ran    = 1'b0;
  bit     in_test      = 1'b0;
  bit     mirror       = 1'b0;

  function automatic void tx_compare(tx_expect_t entry);
    tx_word_t seen;
    bit guard;
    int latency;

    seen    = {tx_valid, tx_guard, tx_dir, tx_q, tx_i};
    latency = int'(cycle + 1 - entry.take);
    if (latency > max_latency) max_latency = latency;
    if (latency != RX_TX_LATENCY)
      fail($sformatf("TX sample of the RX sample taken at cycle %0d came after %0d cycles, not %0d",
                     entry.take, latency, RX_TX_LATENCY));

    if (entry.whole) begin
      if (seen !== entry.word)
        fail($sformatf("tx.hex line %0d: seen %h, expected %h (valid guard dir q i)",
                       entry.line + 1, seen, entry.word));
    end else begin
      if (seen.valid !== entry.word.valid)
        fail($sformatf("tx_valid %b, expected %b for the RX sample taken at cycle %0d",
                       seen.valid, entry.word.valid, entry.take));
      if (entry.guard_known && seen.guard !== entry.word.guard)
        fail($sformatf("tx_guard %b, expected %b for the RX sample taken at cycle %0d",
                       seen.guard, entry.word.guard, entry.take));
      if (entry.dir_known && seen.dir !== entry.word.dir)
        fail($sformatf("tx_dir %b, expected %b for the RX sample taken at cycle %0d",
                       seen.dir, entry.word.dir, entry.take));
      if ($isunknown({seen.guard, seen.dir}))
        fail("tx_guard or tx_dir unknown during a strobe");
      guard = entry.guard_known ? entry.word.guard : seen.guard;
      for (int k = 0; k < 4; k++) begin
        logic [23:0] want;
        logic [23:0] got;
        if (!entry.word.valid[k]) continue;
        got  = {seen.q[12*k +: 12], seen.i[12*k +: 12]};
        want = guard ? 24'h0 : {entry.word.q[12*k +: 12], entry.word.i[12*k +: 12]};
        if ($isunknown(got))
          fail($sformatf("stream %0d TX data unknown for the RX sample taken at cycle %0d", k, entry.take));
        else if ((entry.data_known[k] || guard) && got !== want)
          fail($sformatf("stream %0d TX (q,i) %h, expected %h for the RX sample taken at cycle %0d",
                         k, got, want, entry.take));
      end
    end

    for (int k = 0; k < 4; k++) begin
      tx_count[k] += int'(seen.valid[k]);
      if (seen.valid[k] && mark_start >= 0 && entry.take >= mark_start &&
          (mark_end < 0 || entry.take < mark_end))
        window_count[k]++;
    end
  endfunction

  // Every stream carries the same samples, so every partition must answer alike
  function automatic void mirror_check();
    for (int k = 1; k < 4; k++)
      if (tx_valid[k] !== tx_valid[0] ||
          {tx_q[12*k +: 12], tx_i[12*k +: 12]} !== {tx_q[11:0], tx_i[11:0]})
        fail($sformatf("stream %0d TX %b (q,i) %h differs from stream 0 %b %h on equal streams",
                       k, tx_valid[k], {tx_q[12*k +: 12], tx_i[12*k +: 12]}, tx_valid[0],
                       {tx_q[11:0], tx_i[11:0]}));
  endfunction

  function automatic void tx_check();
    if (!checking) return;

    if (in_test) begin
      expect_queue.delete();
    end else if (core_rst_n !== 1'b1) begin
      expect_queue.delete();
      if (tx_valid !== 4'h0) fail($sformatf("tx_valid %b while core_rst_n is low", tx_valid));
    end else if ($isunknown(tx_valid)) begin
      fail("tx_valid unknown");
    end else if (tx_valid != 4'h0) begin
      if (expect_queue.size() == 0)
        fail($sformatf("TX strobe %b with no accepted RX sample behind it", tx_valid));
      else
        tx_compare(expect_queue.pop_front());
      if (mirror) mirror_check();
    end else if (expect_queue.size() > 0 &&
                 cycle + 1 - expect_queue[0].take > RX_TX_LATENCY + 2) begin
      fail($sformatf("no TX sample for the RX sample taken at cycle %0d", expect_queue[0].take));
      void'(expect_queue.pop_front());
    end

    // Stagger phase counter runs in every mode
    if (core_rst_n !== 1'b1) begin
      phase_from = cycle + 8;
      phase_last = -1;
    end else if (cycle >= phase_from) begin
      if (test_phase0 === 1'b1) begin
        if (phase_last >= 0 && cycle - phase_last != 5)
          fail($sformatf("test_phase0 high %0d cycles after its last pulse", cycle - phase_last));
        phase_last = cycle;
      end else if (test_phase0 !== 1'b0) begin
        fail("test_phase0 unknown");
      end else if (phase_last >= 0 && cycle - phase_last > 5) begin
        fail("test_phase0 missed phase 0");
        phase_last = cycle;
      end else if (phase_last < 0 && cycle - phase_from > 5) begin
        fail("test_phase0 never rises after reset");
        phase_last = cycle;
      end
    end

    // Scan shift loads the BIST flags with chain data, so they are judged
    // outside scan test only.
    if (cycle >= phase_from && !in_test) begin
      if (mbist_fail !== 1'b0) fail("mbist_fail is set");
      if (!mbist_ran && mbist_done !== 1'b0) fail("mbist_done is set before any memory BIST");
    end
  endfunction

  always @(posedge core_clk) begin
    #(core_sample);
    tx_check();
  end

  // ==========================================================================
  // Stream driver
  // ==========================================================================

  bit         case_owns_streams = 1'b0;
  bit         traffic_on        = 1'b0;
  bit         traffic_idle      = 1'b1;
  int         gap_min           = 1;
  int         gap_max           = 1;
  int         gap_left          = 0;
  logic [3:0] traffic_mask      = 4'hF;
  bit         frame_request     = 1'b0;
  logic [4:0] burst_queue[$];

  function automatic void drive_idle();
    rx_valid = 4'h0;
    rx_i     = random_lanes();
    rx_q     = random_lanes();
    rx_frame = random32() % 4 == 0;
    scan_in  = 10'(random32());
  endfunction

  function automatic void drive_strobe(logic [3:0] mask, bit frame);
    logic [11:0] same_i;
    logic [11:0] same_q;
    same_i   = random_sample();
    same_q   = random_sample();
    rx_valid = mask;
    rx_i     = mirror ? {4{same_i}} : random_lanes();
    rx_q     = mirror ? {4{same_q}} : random_lanes();
    rx_frame = frame;
    scan_in  = 10'(random32());
  endfunction

  initial begin : stream_driver
    forever begin
      @(posedge core_clk);
      #(core_drive);
      if (case_owns_streams) continue;
      if (burst_queue.size() > 0) begin
        logic [4:0] step;
        step = burst_queue.pop_front();
        drive_strobe(step[3:0], step[4]);
        gap_left     = gap_min;
        traffic_idle = 1'b0;
      end else if (!traffic_on) begin
        drive_idle();
        traffic_idle = 1'b1;
      end else if (gap_left > 0) begin
        drive_idle();
        gap_left--;
        traffic_idle = 1'b0;
      end else begin
        bit frame;
        if (timer_on && timer_waiting) begin
          frame         = frame_request && traffic_mask[0];
          frame_request = frame_request && !frame;
        end else begin
          frame = random32() % 16 == 0;
        end
        drive_strobe(traffic_mask, frame);
        gap_left     = random_range(gap_min, gap_max);
        traffic_idle = 1'b0;
      end
    end
  end

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
    #(core_drive);
  endtask

  task automatic drain(int limit = 1000);
    int waited;
    if (traffic_on) fail("bench waits for the pipeline to empty while the streams run");
    waited = 0;
    while (expect_queue.size() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d TX samples still missing after %0d cycles", expect_queue.size(), limit));
        expect_queue.delete();
      end
    end
    #(core_drive);
  endtask

  task automatic traffic_start(int low, int high);
    gap_min    = low;
    gap_max    = high;
    traffic_on = 1'b1;
  endtask

  task automatic traffic_stop();
    traffic_on = 1'b0;
    while (!traffic_idle || burst_queue.size() > 0) @(posedge core_clk);
    drain();
  endtask

  task automatic burst(logic [3:0] first, logic [3:0] second, logic [3:0] third = 4'h0);
    burst_queue.push_back(5'h00);
    burst_queue.push_back({1'b0, first});
    burst_queue.push_back({1'b0, second});
    burst_queue.push_back({1'b0, third});
    burst_queue.push_back(5'h00);
    while (burst_queue.size() > 0) @(posedge core_clk);
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

  int     reg_timeout    = 400;
  longint ack_seen_at    = -1;
  bit     reg_check      = 1'b0;
  logic   ack_last       = 1'b0;

  // In test mode the port's output flops are in the scan chains, so the
  // handshake is not checked there.
  always @(posedge reg_clk) begin
    #(REG_LOOK);
    if (reg_check && !in_test) begin
      if (reg_rst_n !== 1'b1) begin
        if (reg_ack !== 1'b0) fail("reg_ack not low while reg_rst_n is low");
      end else if ($isunknown(reg_ack)) begin
        fail("reg_ack unknown");
      end else begin
        if (reg_ack && !ack_last && !reg_req) fail("reg_ack rose with no request");
        if (!reg_ack && ack_last && reg_req) fail("reg_ack fell while reg_req is high");
      end
    end
    ack_last = reg_ack;
  end

  // Register outputs move only at a reg_clk edge, or when reg_rst_n falls
  realtime reg_rise_at = -1.0;

  always @(posedge reg_clk) reg_rise_at = $realtime;

  always @(reg_ack or reg_rdata) begin
    if (reg_check && !in_test && test_mode === 1'b0 && reg_rst_n === 1'b1 && $realtime != reg_rise_at)
      fail($sformatf("reg_ack %b or reg_rdata %h changed %0.3f ns after the last reg_clk edge",
                     reg_ack, reg_rdata, $realtime - reg_rise_at));
  end

  task automatic reg_edge();
    @(posedge reg_clk);
    #(REG_DRIVE);
  endtask

  function automatic void reg_fields_random();
    reg_we    = random32() % 2 == 0;
    reg_addr  = 16'(random32());
    reg_wdata = random32();
  endfunction

  // Four-phase transfer. The host abandons it when reg_rst_n falls.
  task automatic host_transfer(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                               output logic [31:0] rdata, output bit answered);
    int waited;
    answered = 1'b0;
    rdata    = 'x;
    waited   = 0;
    reg_edge();
    while (reg_rst_n !== 1'b1 || reg_ack !== 1'b0) begin
      reg_edge();
      waited++;
      if (waited > reg_timeout) begin
        fail($sformatf("register port busy for %0d register cycles before a request", waited));
        return;
      end
    end

    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    ack_seen_at = -1;
    waited    = 0;
    forever begin
      reg_edge();
      if (reg_rst_n !== 1'b1) begin
        reg_req = 1'b0;
        reg_fields_random();
        return;
      end
      if (reg_ack === 1'b1) break;
      waited++;
      if (waited > reg_timeout) begin
        fail($sformatf("no reg_ack for %s of address %h after %0d register cycles",
                       we ? "write" : "read", addr, waited));
        reg_req = 1'b0;
        return;
      end
    end

    rdata       = reg_rdata;
    answered    = 1'b1;
    ack_seen_at = cycle;
    if (we && reg_rdata !== 32'h0) fail($sformatf("reg_rdata %h during a write acknowledge", reg_rdata));
    if (!we && $isunknown(reg_rdata)) fail($sformatf("reg_rdata %h unknown for address %h", reg_rdata, addr));
    reg_req = 1'b0;
    reg_fields_random();

    waited = 0;
    forever begin
      reg_edge();
      if (reg_rst_n !== 1'b1) return;
      if (reg_ack === 1'b0) break;
      waited++;
      if (waited > reg_timeout) begin
        fail($sformatf("reg_ack stays high %0d register cycles after reg_req fell", waited));
        return;
      end
    end
  endtask

  // One process owns the port, so the transfer is built once and callers queue on it.
  bit          host_busy     = 1'b0;
  int          host_requests = 0;
  int          host_served   = 0;
  bit          host_we;
  logic [15:0] host_addr;
  logic [31:0] host_wdata;
  logic [31:0] host_rdata;
  bit          host_answered;

  initial begin : register_host
    forever begin
      wait (host_requests != host_served);
      host_transfer(host_we, host_addr, host_wdata, host_rdata, host_answered);
      host_served++;
    end
  end

  task automatic reg_transfer(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit answered);
    int ticket;
    wait (!host_busy);
    host_busy  = 1'b1;
    host_we    = we;
    host_addr  = addr;
    host_wdata = wdata;
    ticket     = host_requests + 1;
    host_requests = ticket;
    wait (host_served == ticket);
    rdata     = host_rdata;
    answered  = host_answered;
    host_busy = 1'b0;
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit answered;
    reg_transfer(1'b1, addr, data, rdata, answered);
    if (!answered) fail($sformatf("write of %h to %h not answered", data, addr));
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    bit answered;
    reg_transfer(1'b0, addr, 32'h0, data, answered);
    if (!answered) fail($sformatf("read of %h not answered", addr));
  endtask

  task automatic reg_expect(logic [15:0] addr, logic [31:0] value, logic [31:0] mask = 32'hFFFF_FFFF,
                            string what = "");
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("read %h %s: %h, expected %h under mask %h", addr, what, data, value, mask));
  endtask

  // ==========================================================================
  // Memory windows and schedule
  // ==========================================================================

  task automatic coef_write(int p, bit uplink, int word, logic [31:0] data);
    reg_write(coef_addr(p, uplink, word), data);
    coef_shadow[p][uplink][word] = data;
    coef_known[p][uplink][word]  = 1'b1;
  endtask

  task automatic coef_expect(int p, bit uplink, int word);
    if (!coef_known[p][uplink][word]) return;
    reg_expect(coef_addr(p, uplink, word), coef_shadow[p][uplink][word], 32'hFFFF_FFFF,
               $sformatf("(partition %0d %s word %0d)", p, uplink ? "UL" : "DL", word));
  endtask

  task automatic sched_write(int entry, logic [31:0] data);
    reg_write(R_SCHED + 16'(entry), data);
    sched_shadow[entry] = data & 32'h0000_3F01;
    sched_known[entry]  = 1'b1;
  endtask

  task automatic set_write(int p, bit uplink, int beam, bit zero);
    for (int k = 0; k < TAPS; k++)
      coef_write(p, uplink, beam * TAPS + k, zero ? 32'h0 : random32());
  endtask

  task automatic set_expect(int p, bit uplink, int beam);
    for (int k = 0; k < TAPS; k++) coef_expect(p, uplink, beam * TAPS + k);
  endtask

  // Random contents in the first words of every window and schedule
  task automatic fill_memories(int words, int entries);
    for (int w = 0; w < words; w++)
      for (int p = 0; p < 4; p++)
        for (int u = 0; u < 2; u++)
          coef_write(p, u[0], w, random32());
    for (int e = 0; e < entries; e++) sched_write(e, random32());
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset(int cycles);
    @(posedge core_clk);
    #(core_drive);
    core_rst_n = 1'b0;
    reset_count++;
    repeat (cycles) @(posedge core_clk);
    #(core_drive);
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset(int cycles);
    @(posedge reg_clk);
    #(REG_DRIVE);
    reg_rst_n = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    #(REG_DRIVE);
    reg_rst_n = 1'b1;
  endtask

  // Both resets are low from time zero.
  task automatic power_up(bit shortest);
    // A power-up reset falls after time zero, so that the asynchronous
    // resets act on the random start state before the first clock edge.
    if ($time == 0) begin
      core_rst_n = 1'b1;
      reg_rst_n  = 1'b1;
      #(0.5);
    end
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    checking   = 1'b1;
    reg_check  = 1'b1;
    fork
      begin
        repeat (shortest ? CORE_RESET_MIN : 16) @(posedge core_clk);
        #(core_drive);
        core_rst_n = 1'b1;
      end
      begin
        repeat (shortest ? REG_RESET_MIN : 4) @(posedge reg_clk);
        #(REG_DRIVE);
        reg_rst_n = 1'b1;
      end
    join
    core_wait(RELEASE_DROP + 2);
  endtask

  task automatic expect_reset_values(string when);
    reg_entry_t entry;
    for (int index = 0; index < TOP_REGS; index++) begin
      entry = top_reg(index);
      reg_expect(entry.addr, entry.value, 32'hFFFF_FFFF, {"reset value ", when});
    end
    for (int p = 0; p < 4; p++)
      for (int index = 0; index < PART_REGS; index++) begin
        entry = part_reg_entry(p, index);
        reg_expect(entry.addr, entry.value, 32'hFFFF_FFFF, {"reset value ", when});
      end
  endtask

  // ==========================================================================
  // Case playback
  // ==========================================================================

  longint case_cycles = 0;

  task automatic load_case(string name);
    string prog_path;
    string tx_path;
    int    fd;
    bit    has_end;

    prog_path = {"tests/cases/", name, "/prog.hex"};
    tx_path   = {"tests/cases/", name, "/tx.hex"};
    fd = $fopen(prog_path, "r");
    if (fd == 0) begin
      fail({"case file missing: ", prog_path});
      finish_fail();
    end
    $fclose(fd);
    fd = $fopen(tx_path, "r");
    if (fd == 0) begin
      fail({"case file missing: ", tx_path});
      finish_fail();
    end
    $fclose(fd);

    for (int n = 0; n < PROG_DEPTH; n++) prog[n] = '0;
    for (int n = 0; n < TX_DEPTH; n++) tx_lines[n] = '0;
    $readmemh(prog_path, prog);
    $readmemh(tx_path, tx_lines);

    has_end = 1'b0;
    for (int n = 0; n < PROG_DEPTH; n++)
      if (prog[n][127:124] === OP_END) begin
        has_end = 1'b1;
        break;
      end
    if (!has_end) begin
      fail({prog_path, " has no END"});
      finish_fail();
    end

    tx_lines_count = 0;
    while (tx_lines_count < TX_DEPTH && !$isunknown(tx_lines[tx_lines_count]) &&
           tx_lines[tx_lines_count][101:98] != 4'h0)
      tx_lines_count++;
    if (tx_lines_count == TX_DEPTH) begin
      fail({tx_path, " is longer than the bench holds"});
      finish_fail();
    end
    $display("case %s: %0d TX lines", name, tx_lines_count);
  endtask

  task automatic case_step(logic [3:0] mask, logic frame, logic [47:0] q, logic [47:0] i);
    @(posedge core_clk);
    #(core_drive);
    rx_valid = mask;
    rx_frame = frame;
    rx_q     = q;
    rx_i     = i;
  endtask

  task automatic case_idle();
    @(posedge core_clk);
    #(core_drive);
    drive_idle();
  endtask

  int swap_cycles_max = 0;

  task automatic read_swap_cycles();
    logic [31:0] data;
    for (int p = 0; p < 4; p++) begin
      reg_read(part_reg(p, PR_SWAP_CYCLES), data);
      if (data[31:8] != 0) fail($sformatf("SWAP_CYCLES of partition %0d reads %h", p, data));
      if (int'(data[7:0]) > swap_cycles_max) swap_cycles_max = int'(data[7:0]);
    end
  endtask

  // The model counts in samples, so pauses that the bench adds change nothing.
  task automatic play_case(string name, bit swap_reads);
    int           pc;
    int           samples;
    logic [127:0] word;
    logic [31:0]  data;
    bit           strobe_last;
    longint       started;

    traffic_stop();
    case_mode         = 1'b1;
    tx_next           = 0;
    case_owns_streams = 1'b1;
    samples           = 0;
    strobe_last       = 1'b0;
    started           = cycle;
    for (int k = 0; k < 4; k++) begin
      accepted_count[k] = 0;
      tx_count[k]       = 0;
    end

    for (pc = 0; pc < PROG_DEPTH; pc++) begin
      word = prog[pc];
      if (word[127:124] != OP_SAMPLE && word[127:124] != OP_MARK && strobe_last) begin
        case_idle();
        strobe_last = 1'b0;
      end
      case (word[127:124])
        OP_SAMPLE: begin
          if (word[123:112] == 0) fail($sformatf("prog.hex line %0d: gap 0", pc + 1));
          if (swap_reads && samples > 0 && samples % 256 == 0 && strobe_last) begin
            case_idle();
            read_swap_cycles();
          end
          repeat (word[123:112]) case_idle();
          case_step(word[99:96], word[100], word[95:48], word[47:0]);
          strobe_last = 1'b1;
          samples++;
        end
        OP_WRITE: begin
          reg_write(word[111:96], word[31:0]);
        end
        OP_READ: begin
          reg_read(word[111:96], data);
          if ((data & word[31:0]) !== (word[63:32] & word[31:0]))
            fail($sformatf("prog.hex line %0d: read %h gave %h, expected %h under mask %h",
                           pc + 1, word[111:96], data, word[63:32], word[31:0]));
        end
        OP_IDLE: begin
          drain();
          repeat (word[31:0]) case_idle();
        end
        OP_MARK: begin
          $display("MARK %0d", word[31:0]);
          if (word[31:0] == 1) mark_start = cycle + 2;
          if (word[31:0] == 2) mark_end = cycle + 2;
        end
        OP_END: break;
        default: begin
          fail($sformatf("prog.hex line %0d: unknown opcode %h", pc + 1, word[127:124]));
          finish_fail();
        end
      endcase
    end

    if (strobe_last) case_idle();
    drain(64);
    repeat (16) case_idle();
    if (swap_reads) read_swap_cycles();
    case_cycles = cycle - started;

    if (tx_next != tx_lines_count)
      fail($sformatf("case %s: %0d samples accepted, tx.hex has %0d lines", name, tx_next, tx_lines_count));
    for (int k = 0; k < 4; k++)
      if (tx_count[k] != accepted_count[k])
        fail($sformatf("stream %0d: %0d RX samples accepted, %0d TX samples", k, accepted_count[k], tx_count[k]));
    $display("case %s: %0d program lines, %0d samples, %0d TX lines checked, %0d cycles",
             name, pc, samples, tx_next, case_cycles);

    case_mode         = 1'b0;
    case_owns_streams = 1'b0;
  endtask

  // ==========================================================================
  // Common preparation
  // ==========================================================================

  int prefill_samples = 600;

  // Random contents in every set that the case schedules and in its neighbours,
  // in the schedule, and in the delay lines, then a core reset. The case writes
  // what it uses, so any read of a word that it did not write shows in the TX.
  task automatic random_memories();
    bit fill_beam[BEAMS];
    int beams;

    for (int b = 0; b < BEAMS; b++) fill_beam[b] = 1'b0;
    for (int n = 0; n < PROG_DEPTH && prog[n][127:124] != OP_END; n++)
      if (prog[n][127:124] == OP_WRITE && prog[n][111:104] == 8'h01)
        for (int b = int'(prog[n][13:8]) - 1; b <= int'(prog[n][13:8]) + 1; b++)
          if (b >= 0 && b < BEAMS) fill_beam[b] = 1'b1;

    traffic_start(1, 2);
    beams = 0;
    for (int b = 0; b < BEAMS; b++)
      if (fill_beam[b]) begin
        beams++;
        for (int p = 0; p < 4; p++) begin
          set_write(p, 1'b0, b, 1'b0);
          set_write(p, 1'b1, b, 1'b0);
        end
      end
    for (int e = 0; e < 64; e++) sched_write(e, random32());
    while (accepted_count[0] < prefill_samples) core_wait(16);
    traffic_stop();
    $display("random contents in %0d sets of each direction and partition", beams);
    core_reset(8);
    core_wait(RELEASE_DROP + 2);
  endtask

  task automatic set_gain(int k, logic [15:0] gain);
    reg_write(R_GAIN0 + 16'(k), {16'h0, gain});
    gain_model[k] = gain;
  endtask

  task automatic set_timer_lengths(int slot_len, int guard_len, int lead, int sched_len);
    reg_write(R_SLOT_LEN, slot_len);
    reg_write(R_GUARD_LEN, guard_len);
    reg_write(R_LOAD_LEAD, lead);
    reg_write(R_SCHED_LEN, sched_len);
    tm_slot_len  = slot_len_used(slot_len);
    tm_guard_len = guard_len_used(guard_len);
    tm_lead      = load_lead_used(lead);
    tm_sched_len = sched_len_used(sched_len);
  endtask

  // The timer starts while the streams pause, and slot 0 starts at the next frame mark.
  task automatic timer_start();
    bit was_on;
    was_on = traffic_on;
    traffic_stop();
    reg_write(R_CTRL, 32'h1);
    timer_enable();
    frame_request = 1'b1;
    if (was_on) traffic_on = 1'b1;
  endtask

  task automatic timer_stop();
    bit was_on;
    was_on = traffic_on;
    traffic_stop();
    reg_write(R_CTRL, 32'h0);
    timer_on        = 1'b0;
    timer_dir_known = 1'b0;
    if (was_on) traffic_on = 1'b1;
  endtask

  task automatic wait_slot_sample(int slots, int sample);
    while (tm_slots < slots || (tm_slots == slots && tm_sample < sample)) @(posedge core_clk);
    #(core_drive);
  endtask

  // ==========================================================================
  // Run: regs
  // ==========================================================================

  task automatic regs_rw();
    reg_entry_t  entry;
    logic [31:0] value;
    logic [31:0] data;

    for (int index = 0; index < TOP_REGS; index++) begin
      entry = top_reg(index);
      if (entry.addr == R_CTRL) continue;
      value = random32();
      reg_write(entry.addr, value);
      if (entry.addr == R_STATUS) continue;
      reg_expect(entry.addr, entry.writable != 0 ? (value & entry.writable) : entry.value,
                 32'hFFFF_FFFF, "after a write");
    end
    reg_write(R_CTRL, 32'hFFFF_FFFE);
    reg_expect(R_CTRL, 32'h0, 32'hFFFF_FFFF, "after a write of zero to TIMER_EN");
    reg_expect(R_STATUS, 32'h0, 32'hFFFF_FFFF, "after writes of one");

    for (int p = 0; p < 4; p++) begin
      for (int index = 0; index < PART_REGS; index++) begin
        entry = part_reg_entry(p, index);
        value = random32();
        if (index == 1) continue;
        reg_write(entry.addr, value);
        reg_expect(entry.addr, entry.writable != 0 ? (value & entry.writable) : entry.value,
                   32'hFFFF_FFFF, "after a write");
      end
      for (int n = 0; n < 7; n++) begin
        case (n)
          0: value = 32'd0;
          1: value = 32'd8;
          2: value = 32'd9;
          3: value = 32'd10;
          4: value = 32'd511;
          5: value = 32'hFFFF_FE05;
          default: value = random32();
        endcase
        reg_write(part_reg(p, PR_DELAY), value);
        data = value & 32'h1FF;
        if (data < DELAY_LEAST) data = DELAY_LEAST;
        reg_expect(part_reg(p, PR_DELAY), data, 32'hFFFF_FFFF, "after a DELAY write");
      end
    end

    // Back to the reset state for what follows
    for (int index = 0; index < TOP_REGS; index++) begin
      entry = top_reg(index);
      if (entry.writable != 0) reg_write(entry.addr, entry.value);
    end
    for (int p = 0; p < 4; p++)
      for (int index = 0; index < 2; index++) begin
        entry = part_reg_entry(p, index);
        reg_write(entry.addr, entry.value);
      end
    expect_reset_values("after restoring");
  endtask

  task automatic regs_unmapped();
    logic [15:0] addresses[$];
    logic [31:0] data;

    addresses = '{16'h000C, 16'h000F, 16'h0011, 16'h001F, 16'h00FF, 16'h0200, 16'h0FFF,
                  16'h5000, 16'h8000, 16'hFFFF};
    for (int n = 0; n < 6; n++) begin
      addresses.push_back(16'(random_range(16'h0011, 16'h00FF)));
      addresses.push_back(16'(random_range(16'h0200, 16'h0FFF)));
      addresses.push_back(16'(random_range(16'h5000, 16'hFFFF)));
    end
    for (int p = 0; p < 4; p++) begin
      addresses.push_back(part_reg(p, 12'h006));
      addresses.push_back(part_reg(p, 12'h7FF));
      addresses.push_back(part_reg(p, 12'hC00));
      addresses.push_back(part_reg(p, 12'hFFF));
      addresses.push_back(part_reg(p, 12'(random_range(12'h006, 12'h7FF))));
      addresses.push_back(part_reg(p, 12'(random_range(12'hC00, 12'hFFF))));
    end
    foreach (addresses[n]) begin
      reg_write(addresses[n], random32());
      reg_expect(addresses[n], 32'h0, 32'hFFFF_FFFF, "(unmapped)");
    end
    expect_reset_values("after unmapped writes");
  endtask

  task automatic regs_overrun();
    logic [3:0] flags;
    traffic_stop();
    for (int k = 0; k < 4; k++) begin
      burst(4'hF, 4'(1 << k));
      burst(4'(1 << k), 4'(1 << k), 4'(1 << k));
    end
    drain();
    if (overrun_seen !== 4'hF) fail($sformatf("bench drove overruns %b", overrun_seen));
    reg_expect(R_STATUS, 32'h0000_000F, 32'hFFFF_FFFF, "RX_OVERRUN after consecutive strobes");
    for (int p = 0; p < 4; p++)
      reg_expect(part_reg(p, PR_STATUS), 32'h0, 32'hFFFF_FFFF, "after filtered overruns");

    flags = 4'hF;
    for (int k = 0; k < 4; k++) begin
      reg_write(R_STATUS, 32'h0);
      reg_expect(R_STATUS, {28'h0, flags}, 32'hFFFF_FFFF, "after writing zero");
      flags[k] = 1'b0;
      reg_write(R_STATUS, 32'(1 << k));
      reg_expect(R_STATUS, {28'h0, flags}, 32'hFFFF_FFFF, "after clearing one RX_OVERRUN bit");
    end
    overrun_seen = '0;
    traffic_on   = 1'b1;
  endtask

  // Beams of the hammer schedule, and two that stand by for entry changes
  int beam_pick[5];

  task automatic regs_prepare_sets();
    for (int n = 0; n < 5; n++) begin
      bit fresh;
      do begin
        beam_pick[n] = random_range(0, BEAMS - 1);
        fresh = 1'b1;
        for (int m = 0; m < n; m++) if (beam_pick[m] == beam_pick[n]) fresh = 1'b0;
      end while (!fresh);
    end
    // Partitions 0 and 1 get random sets behind a gain of zero, 2 and 3 zero sets.
    for (int n = 0; n < 5; n++)
      for (int p = 0; p < 4; p++)
        for (int u = 0; u < 2; u++)
          set_write(p, u[0], beam_pick[n], p >= 2);
  endtask

  function automatic bit word_in_sets(int word);
    for (int n = 0; n < 5; n++)
      if (word >= beam_pick[n] * TAPS && word < (beam_pick[n] + 1) * TAPS) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int hammer_word();
    if (random32() % 2 == 0) return random_range(0, 63);
    return beam_pick[random_range(0, 4)] * TAPS + random_range(0, TAPS - 1);
  endfunction

  // One access on a coefficient window or the schedule. Writes go only where no
  // swap reads, and the schedule is written back with its own value.
  task automatic hammer_one();
    int p;
    int u;
    int word;
    int entry;
    case (random32() % 4)
      0: begin
        entry = random_range(0, 255);
        if (sched_known[entry]) reg_expect(R_SCHED + 16'(entry), sched_shadow[entry], 32'h0000_3F01, "(schedule)");
      end
      1: begin
        entry = random_range(0, tm_sched_len - 1);
        sched_write(entry, sched_shadow[entry]);
      end
      2: begin
        p    = random_range(0, 3);
        u    = random_range(0, 1);
        word = hammer_word();
        coef_expect(p, u[0], word);
      end
      default: begin
        p    = random_range(0, 3);
        u    = random_range(0, 1);
        word = hammer_word();
        if (!word_in_sets(word)) coef_write(p, u[0], word, random32());
        else coef_expect(p, u[0], word);
      end
    endcase
  endtask

  task automatic hammer_until(int slots, int sample);
    while (tm_slots < slots || (tm_slots == slots && tm_sample < sample)) hammer_one();
  endtask

  // Take cycle of a later stream-0 sample while every gap is one cycle
  function automatic longint take_of(int slots, int sample);
    return tm_last_take + 2 * ((slots - tm_slots) * tm_slot_len + sample - tm_sample);
  endfunction

  // Random accesses up to a point, then one access started near a swap step.
  // The start sweeps over the slots, so over the run the access meets each cycle of it.
  task automatic hammer_aimed(longint aim, bit schedule, bit uplink, int beam);
    int p;
    int word;
    while (cycle + 64 < aim) hammer_one();
    while (cycle < aim) @(posedge core_clk);
    if (schedule) begin
      word = random_range(0, tm_sched_len - 1);
      reg_expect(R_SCHED + 16'(word), sched_shadow[word], 32'h0000_3F01, "(schedule, at a timer read)");
    end else begin
      p    = random_range(0, 3);
      word = beam * TAPS + random_range(0, TAPS - 1);
      if (random32() % 2 == 0) begin
        coef_expect(p, uplink, word);
      end else begin
        word = random_range(0, 63);
        if (word_in_sets(word)) coef_expect(p, uplink, word);
        else coef_write(p, uplink, word, random32());
      end
    end
  endtask

  task automatic expect_banks(string when);
    for (int p = 0; p < 4; p++)
      reg_expect(part_reg(p, PR_BANKS), {1'b0, 17'h0, 6'(tm_beam), 6'h0, tm_dir, 1'b1},
                 32'h8000_3F03, {"active bank ", when});
  endtask

  task automatic expect_swap_cycles();
    logic [31:0] data;
    for (int p = 0; p < 4; p++) begin
      reg_read(part_reg(p, PR_SWAP_CYCLES), data);
      if (data == 0 || data > SWAP_LIMIT)
        fail($sformatf("SWAP_CYCLES of partition %0d is %0d after a swap", p, data));
      if (int'(data) > swap_cycles_max) swap_cycles_max = int'(data);
    end
  endtask

  task automatic regs_timer();
    int          slot_len;
    int          lead;
    int          held_word;
    logic [31:0] held_value;
    logic [31:0] old_entry;
    int          entry;
    int          bad_beam;

    slot_len = 512;
    lead     = 100;
    regs_prepare_sets();
    traffic_stop();
    set_gain(0, 16'h0);
    set_gain(1, 16'h0);
    set_gain(2, 16'(random_range(1, 16'hFFFF)));
    set_gain(3, 16'(random_range(1, 16'hFFFF)));
    stream_exact = 4'b1100;
    sched_write(0, sched_entry(1'b0, beam_pick[0]));
    sched_write(1, sched_entry(1'b0, beam_pick[1]));
    sched_write(2, sched_entry(1'b1, beam_pick[2]));
    sched_write(3, sched_entry(1'b1, beam_pick[0]));
    sched_write(4, sched_entry(1'b0, beam_pick[2]));
    sched_write(5, sched_entry(1'b1, beam_pick[1]));
    set_timer_lengths(slot_len, 30, lead, 6);
    traffic_start(1, 1);
    timer_start();

    // Hammer the windows and the schedule around every preload and switch
    for (int slot = 1; slot <= 14; slot++) begin
      wait_slot_sample(slot, 120);
      if (slot > 1) begin
        expect_banks($sformatf("in slot %0d", slot));
        expect_swap_cycles();
        reg_expect(R_TIMER_STATE, {10'h0, 6'(tm_beam), 7'h0, tm_dir, 8'(tm_slot)}, 32'hFFFF_FFFF,
                   "mid-slot");
        reg_expect(R_STATUS, 32'h100, 32'hFFFF_FFFF, "while the timer runs");
      end

      // Held sets: the active one in slot 4, the standby one in slot 6
      if (slot == 4) begin
        held_word  = tm_beam * TAPS + random_range(0, TAPS - 1);
        held_value = ~coef_shadow[0][tm_dir][held_word];
        reg_write(coef_addr(0, tm_dir, held_word), held_value);
        reg_expect(coef_addr(0, tm_dir, held_word), held_value, 32'hFFFF_FFFF, "written to the active set");
      end
      if (slot == 5) set_expect(0, sched_shadow[(tm_slot + 5) % 6][0], int'(sched_shadow[(tm_slot + 5) % 6][13:8]));

      // Entry change ahead of the preload point, and one just after it
      if (slot == 8) begin
        entry = (tm_slot + 1) % 6;
        old_entry = sched_shadow[entry];
        sched_write(entry, sched_entry(~old_entry[0], beam_pick[3]));
      end
      if (slot == 9) begin
        reg_expect(R_TIMER_STATE, {10'h0, 6'(beam_pick[3]), 7'h0, ~old_entry[0], 8'(entry)}, 32'hFFFF_FFFF,
                   "after an entry change before the preload point");
        sched_write(entry, old_entry);
      end

      entry = (tm_slot + 1) % tm_sched_len;
      hammer_aimed(take_of(slot, slot_len - lead) - 24 + 2 * ((5 * slot) % 14), slot % 3 == 0,
                   sched_shadow[entry][0], int'(sched_shadow[entry][13:8]));
      hammer_until(slot, slot_len - lead + 24);

      if (slot == 6) begin
        entry      = (tm_slot + 1) % 6;
        held_word  = int'(sched_shadow[entry][13:8]) * TAPS + random_range(0, TAPS - 1);
        held_value = ~coef_shadow[1][sched_shadow[entry][0]][held_word];
        reg_write(coef_addr(1, sched_shadow[entry][0], held_word), held_value);
        reg_expect(coef_addr(1, sched_shadow[entry][0], held_word), held_value, 32'hFFFF_FFFF,
                   "written to the standby set");
      end
      if (slot == 8) set_expect(1, sched_shadow[(tm_slot + 5) % 6][0], int'(sched_shadow[(tm_slot + 5) % 6][13:8]));

      if (slot == 10) begin
        entry = (tm_slot + 1) % 6;
        old_entry = sched_shadow[entry];
        wait_slot_sample(slot, slot_len - lead + 30);
        sched_write(entry, sched_entry(~old_entry[0], beam_pick[4]));
      end
      if (slot == 11) sched_write(entry, old_entry);

      if (slot % 2 == 1)
        hammer_aimed(take_of(slot + 1, 0) - 24 + 2 * ((5 * slot) % 14), 1'b1, 1'b0, 0);
      else
        hammer_aimed(take_of(slot, slot_len - 4) - 18 + 2 * ((3 * slot) % 14), 1'b0, tm_dir, tm_beam);
      hammer_until(slot + 1, 16);
    end

    // An entry with a beam of 48 or more
    wait_slot_sample(15, 120);
    entry    = (tm_slot + 1) % 6;
    old_entry = sched_shadow[entry];
    bad_beam = random_range(BEAMS, 63);
    sched_write(entry, sched_entry(~tm_dir, bad_beam));
    begin
      bit          keep_dir;
      int          keep_beam;
      keep_dir  = tm_dir;
      keep_beam = tm_beam;
      wait_slot_sample(16, 120);
      reg_expect(R_TIMER_STATE, {10'h0, 6'(bad_beam), 7'h0, ~keep_dir, 8'(entry)}, 32'hFFFF_FFFF,
                 "in a slot with a beam of 48 or more");
      reg_expect(R_STATUS, 32'h110, 32'hFFFF_FFFF, "BEAM_ERR after a beam of 48 or more");
      for (int p = 0; p < 4; p++) begin
        reg_expect(part_reg(p, PR_STATUS), 32'h0C, 32'hFFFF_FFFF, "BEAM_ERR and SWITCH_ERR");
        reg_expect(part_reg(p, PR_BANKS), {18'h0, 6'(keep_beam), 6'h0, keep_dir, 1'b1}, 32'h8000_3F03,
                   "kept after a beam of 48 or more");
      end
      sched_write(entry, old_entry);
      reg_write(R_STATUS, 32'h0);
      reg_expect(R_STATUS, 32'h110, 32'hFFFF_FFFF, "after writing zero");
      reg_write(R_STATUS, 32'h10);
      reg_expect(R_STATUS, 32'h100, 32'hFFFF_FFFF, "after clearing BEAM_ERR");
      for (int p = 0; p < 4; p++) begin
        reg_write(part_reg(p, PR_STATUS), 32'h04);
        reg_expect(part_reg(p, PR_STATUS), 32'h08, 32'hFFFF_FFFF, "after clearing BEAM_ERR");
        reg_write(part_reg(p, PR_STATUS), 32'h08);
        reg_expect(part_reg(p, PR_STATUS), 32'h00, 32'hFFFF_FFFF, "after clearing SWITCH_ERR");
      end
      for (int p = 0; p < 4; p++)
        for (int u = 0; u < 2; u++)
          for (int k = 0; k < TAPS; k++) coef_expect(p, u[0], bad_beam * TAPS + k);
    end

    wait_slot_sample(17, 120);
    expect_banks("after the slot with a bad beam");
    timer_stop();
    reg_expect(R_STATUS, 32'h0, 32'hFFFF_FFFF, "after the timer stops");
    for (int p = 0; p < 4; p++)
      for (int n = 0; n < 5; n++)
        for (int u = 0; u < 2; u++) set_expect(p, u[0], beam_pick[n]);
  endtask

  // Window accesses that reach a partition while a preload reads its macro
  // must wait and complete unchanged. A transfer was measured at 13 to 19 core
  // cycles from its start to the partition, and the load strobe arrives 3
  // cycles after the take of its sample, so the starts lie 8 to 12 cycles
  // ahead of that take.
  localparam int PRELOAD_AIMS  = 16;
  localparam int PRELOAD_AHEAD = 12;

  task automatic regs_preload_sweep();
    int     first;
    int     slot;
    int     p;
    int     entry;
    int     word;
    bit     uplink;
    longint aim;
    int     written_part[$];
    bit     written_dir[$];
    int     written_word[$];

    timer_start();
    wait_slot_sample(tm_slots + 1, 120);
    first = tm_slots;
    for (int n = 0; n < PRELOAD_AIMS; n++) begin
      slot   = first + n;
      p      = n % 4;
      entry  = (tm_slot + 1) % tm_sched_len;
      uplink = sched_shadow[entry][0];
      do word = random_range(0, 63); while (word_in_sets(word));
      aim = take_of(slot, tm_slot_len - tm_lead) - PRELOAD_AHEAD + 2 * ((n / 4) % 3);
      while (cycle + 64 < aim) hammer_one();
      while (cycle < aim) @(posedge core_clk);
      if (n % 2 == 0) begin
        coef_expect(p, uplink, word);
      end else begin
        coef_write(p, uplink, word, random32());
        written_part.push_back(p);
        written_dir.push_back(uplink);
        written_word.push_back(word);
      end
      wait_slot_sample(slot + 1, 120);
    end
    timer_stop();

    foreach (written_part[n]) coef_expect(written_part[n], written_dir[n], written_word[n]);
    for (int q = 0; q < 4; q++)
      for (int u = 0; u < 2; u++)
        for (int n = 0; n < 5; n++) set_expect(q, u[0], beam_pick[n]);
  endtask

  task automatic run_regs();
    power_up(1'b0);
    expect_reset_values("after power-up");
    regs_rw();
    regs_unmapped();
    fill_memories(64, 256);
    for (int k = 2; k < 4; k++) set_gain(k, 16'(random32()));
    traffic_start(1, 3);
    core_wait(200);
    regs_overrun();
    regs_timer();
    regs_preload_sweep();
    traffic_stop();
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  // Random configuration with adaptation and swaps, so the state is far from reset.
  task automatic random_activity(int cycles);
    traffic_stop();
    stream_exact = 4'h0;
    for (int k = 0; k < 4; k++) set_gain(k, 16'(random32()));
    for (int p = 0; p < 4; p++) begin
      reg_write(part_reg(p, PR_CTRL), {19'h0, 5'(random_range(0, 15)), 7'h0, 1'b1});
      reg_write(part_reg(p, PR_DELAY), 32'(random_range(9, 200)));
      for (int b = 0; b < 4; b++) begin
        set_write(p, 1'b0, b, 1'b0);
        set_write(p, 1'b1, b, 1'b0);
      end
    end
    for (int e = 0; e < 4; e++) sched_write(e, sched_entry(random32() % 2 == 0, e));
    set_timer_lengths(512, 24, 16, 4);
    traffic_start(1, 2);
    timer_start();
    core_wait(cycles);
  endtask

  task automatic check_passthrough(int samples);
    int target;
    target = accepted_count[0] + samples;
    while (accepted_count[0] < target) core_wait(8);
  endtask

  // A register access in flight while a reset falls
  logic [31:0] flight_data;
  bit          flight_answered;

  task automatic resets_single();
    logic [15:0] gain;
    logic [15:0] probe;
    logic [31:0] prior;

    // Core reset alone in mid-traffic, with a read in flight
    random_activity(3000);
    prior = {16'h0, gain_model[1]};
    fork
      reg_transfer(1'b0, R_GAIN0 + 1, 32'h0, flight_data, flight_answered);
      begin
        core_wait(random_range(0, 40));
        core_reset(CORE_RESET_MIN);
      end
    join
    if (!flight_answered || (flight_data !== prior && flight_data !== GAIN_UNITY))
      fail($sformatf("read in flight at a core reset gave %h, answered %b", flight_data, flight_answered));
    check_passthrough(200);
    expect_reset_values("after a core reset alone");

    // Access in the first register cycle after a core reset ends
    core_reset(CORE_RESET_MIN);
    reg_write(R_GUARD_LEN, 32'h0000_2345);
    reg_expect(R_GUARD_LEN, 32'h2345, 32'hFFFF_FFFF, "written in the first cycle after a core reset");
    reg_write(R_GUARD_LEN, 32'd1024);

    // Register reset alone in mid-traffic: the streams and the core registers carry on
    traffic_stop();
    gain  = 16'(random32());
    probe = 16'(random32());
    set_gain(1, gain);
    set_gain(3, probe);
    traffic_start(1, 2);
    fork
      reg_transfer(1'b0, R_GAIN0 + 1, 32'h0, flight_data, flight_answered);
      begin
        core_wait(random_range(0, 50));
        reg_reset(REG_RESET_MIN);
      end
    join
    reg_expect(R_GAIN0 + 3, {16'h0, probe}, 32'hFFFF_FFFF, "first access after a register reset");
    reg_expect(R_GAIN0 + 1, {16'h0, gain}, 32'hFFFF_FFFF, "after a register reset alone");
    check_passthrough(300);

    // Both resets together at their shortest, from a random state
    random_activity(2500);
    fork
      core_reset(CORE_RESET_MIN);
      reg_reset(REG_RESET_MIN);
    join
    reg_expect(R_CTRL, 32'h0, 32'hFFFF_FFFF, "first access after both resets");
    expect_reset_values("after both resets");
    check_passthrough(300);

    // Shortest core reset alone from a random state
    random_activity(2500);
    core_reset(CORE_RESET_MIN);
    reg_expect(R_TIMER_STATE, 32'h0, 32'hFFFF_FFFF, "first access after a shortest core reset");
    expect_reset_values("after a shortest core reset");
    check_passthrough(200);

    // Shortest register reset alone from a random state: the timer keeps running
    random_activity(1500);
    reg_reset(REG_RESET_MIN);
    reg_expect(R_CTRL, 32'h1, 32'hFFFF_FFFF, "first access after a shortest register reset");
    traffic_stop();
    core_reset(CORE_RESET_MIN);
    core_wait(RELEASE_DROP + 2);
    traffic_start(1, 3);
    check_passthrough(200);
  endtask

  // Core reset at every cycle of a transfer. A pending access completes against
  // the reset state, and an answer is either the value before or the reset value.
  // A write must survive when the reset falls well before the acknowledge. Near the
  // acknowledge the request level can drop during the reset, and either value is right.
  task automatic resets_core_sweep();
    logic [31:0] prior;
    logic [31:0] stale;
    logic [31:0] reset_value;
    logic [31:0] other_reset;
    logic [15:0] target;
    logic [15:0] other;
    logic [31:0] data;
    bit          we;
    longint      reset_at;
    longint      ack_at;
    int          sweep;

    traffic_start(1, 4);
    sweep = 72;
    for (int d = 0; d < 2 * sweep; d++) begin
      we = d >= sweep;
      if ((d / 2) % 2 == 0) begin
        target      = R_SLOT_LEN;
        other       = R_LOAD_LEAD;
        reset_value = 32'd30720;
        other_reset = 32'd64;
        prior      = 32'(random_range(1, 16'hFFFF));
        stale       = 32'(random_range(65, 255));
      end else begin
        target      = part_reg(d % 4, PR_DELAY);
        other       = part_reg((d + 1) % 4, PR_DELAY);
        reset_value = 32'd64;
        other_reset = 32'd64;
        prior      = 32'(random_range(65, 511));
        stale       = 32'(random_range(9, 63));
      end
      if (prior == reset_value) prior = prior ^ 32'h1;
      reg_write(target, prior);
      reg_write(other, stale);
      reg_expect(other, stale, 32'hFFFF_FFFF, "before the sweep point");
      data = we ? (reset_value == 64 ? 32'(random_range(9, 63)) : 32'(random_range(1, 16'hFFFF))) : 32'h0;

      reset_at = -1;
      fork
        reg_transfer(we, target, data, flight_data, flight_answered);
        begin
          core_wait(d % sweep);
          reset_at = cycle;
          core_reset(CORE_RESET_MIN);
        end
      join
      ack_at = ack_seen_at;

      if (!flight_answered) begin
        fail($sformatf("access with a core reset %0d cycles in was not answered", d % sweep));
      end else if (!we) begin
        if (flight_data !== prior && flight_data !== reset_value)
          fail($sformatf("read with a core reset %0d cycles in gave %h: neither %h before nor %h after",
                         d % sweep, flight_data, prior, reset_value));
        if (d % sweep < 2 && flight_data !== reset_value)
          fail($sformatf("read with a core reset %0d cycles in gave %h, not the reset value %h",
                         d % sweep, flight_data, reset_value));
      end
      core_wait(RELEASE_DROP + 2);

      reg_read(target, flight_data);
      if (we && ack_at - reset_at > 12 && flight_data !== data)
        fail($sformatf("write of %h with a core reset %0d cycles in left %h", data, d % sweep, flight_data));
      if (we && flight_data !== data && flight_data !== reset_value)
        fail($sformatf("write of %h with a core reset %0d cycles in left %h", data, d % sweep, flight_data));
      if (!we && flight_data !== reset_value)
        fail($sformatf("%h reads %h after a core reset", target, flight_data));
      reg_expect(other, other_reset, 32'hFFFF_FFFF, "after the sweep point");
    end
    traffic_stop();
  endtask

  // Register reset at every cycle of a transfer. An access that reached the core
  // takes effect, and the next answer is never the dropped one.
  task automatic resets_reg_sweep();
    logic [31:0] prior;
    logic [31:0] probe;
    logic [31:0] data;
    bit          we;
    longint      reset_at;
    longint      raised_at;
    int          sweep;

    traffic_start(1, 4);
    sweep = 72;
    for (int d = 0; d < 2 * sweep; d++) begin
      we     = d >= sweep;
      prior = 32'(random_range(1, 16'hFFFF));
      probe  = 32'(random_range(1, 16'hFFFF));
      reg_write(R_SLOT_LEN, prior);
      reg_write(R_GUARD_LEN, probe);
      reg_expect(R_SLOT_LEN, prior, 32'hFFFF_FFFF, "before the sweep point");
      data = we ? 32'(random_range(1, 16'hFFFF)) : 32'h0;

      reset_at = -1;
      fork
        begin
          reg_transfer(we, R_SLOT_LEN, data, flight_data, flight_answered);
        end
        begin
          @(posedge reg_clk);
          #(REG_DRIVE);
          raised_at = cycle;
          core_wait(d % sweep);
          reset_at = cycle;
          reg_rst_n = 1'b0;
          repeat (REG_RESET_MIN) @(posedge reg_clk);
          #(REG_DRIVE);
          reg_rst_n = 1'b1;
        end
      join

      // The first access after release must not take the dropped answer.
      reg_expect(R_GUARD_LEN, probe, 32'hFFFF_FFFF,
                 $sformatf("first access after a register reset %0d cycles in", d % sweep));
      reg_read(R_SLOT_LEN, flight_data);
      if (we && flight_data !== data && flight_data !== prior)
        fail($sformatf("write of %h with a register reset %0d cycles in left %h", data, d % sweep, flight_data));
      if (we && ack_seen_at >= 0 && ack_seen_at < reset_at && flight_data !== data)
        fail($sformatf("acknowledged write of %h lost at a register reset, %h left", data, flight_data));
      if (we && reset_at - raised_at < 2 && flight_data !== prior)
        fail($sformatf("write cut by a register reset before its edge took effect (%h)", flight_data));
      if (!we && flight_data !== prior)
        fail($sformatf("SLOT_LEN reads %h after a read and a register reset", flight_data));
    end
    traffic_stop();
  endtask

  // Scan test entered and left in the order of the specification. The streams are
  // not defined in test mode, so only the stagger phase is checked there.
  task automatic resets_test_mode();
    traffic_stop();
    @(posedge core_clk);
    #(core_drive);
    core_rst_n = 1'b0;
    reset_count++;
    core_wait(CORE_RESET_MIN);

    // The design's assertions state functional rules. In scan test the chains
    // load every flop of a netlist with shift data, so they are off until
    // both resets have ended.
    $assertoff;
    in_test   = 1'b1;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    core_wait(1);
    core_rst_n = 1'b1;
    core_wait(10 + 5 * random_range(4, 12) + random_range(0, 4));
    scan_en = 1'b0;
    core_wait(5 * random_range(1, 3) + random_range(0, 4));
    scan_en = 1'b1;
    core_wait(5 * random_range(2, 6) + random_range(0, 4));
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    core_wait(1);
    test_mode = 1'b0;
    scan_en   = 1'b0;
    fork
      begin
        core_wait(CORE_RESET_MIN);
        core_rst_n = 1'b1;
      end
      begin
        repeat (REG_RESET_MIN) @(posedge reg_clk);
        #(REG_DRIVE);
        reg_rst_n = 1'b1;
      end
    join
    in_test = 1'b0;
    $asserton;
    core_wait(RELEASE_DROP + 2);
    expect_reset_values("after scan test");
    traffic_start(1, 2);
    check_passthrough(200);
  endtask

  task automatic run_resets();
    power_up(1'b1);
    expect_reset_values("after the shortest power-up resets");
    fill_memories(16, 16);
    traffic_start(1, 3);
    check_passthrough(300);
    resets_single();
    resets_core_sweep();
    resets_reg_sweep();
    resets_test_mode();

    // Mid-traffic core reset, then the model from its first sample
    load_case(case_name);
    random_activity(3000);
    core_reset(CORE_RESET_MIN);
    traffic_on = 1'b0;
    play_case("after_reset", 1'b0);
  endtask

  // ==========================================================================
  // Run: mbist
  // ==========================================================================

  task automatic march(int index);
    longint started;
    longint ended;
    logic [31:0] data;
    bit seen_running;

    @(posedge core_clk);
    #(core_drive);
    mbist_start = 1'b1;
    mbist_ran   = 1'b1;
    started     = cycle + 1;
    core_wait(3);
    mbist_start = 1'b0;
    core_wait(8);
    if (mbist_done !== 1'b0) fail($sformatf("mbist_done still high after start %0d", index));

    seen_running = 1'b0;
    while (mbist_done !== 1'b1) begin
      reg_read(R_MBIST, data);
      if (data[16] === 1'b0 && data[17] === 1'b1) seen_running = 1'b1;
      if (data[12:0] !== 13'h0) fail($sformatf("MBIST fail flags %h during the March test", data[12:0]));
      if (cycle - started > MARCH_CYCLES + 400) begin
        fail("mbist_done never rises");
        return;
      end
    end
    ended = cycle;
    if (!seen_running) fail("MBIST running bit never seen during the March test");
    if (ended - started < MARCH_CYCLES)
      fail($sformatf("March test done after %0d cycles, fewer than %0d", ended - started, MARCH_CYCLES));
    $display("March test %0d: done after about %0d cycles", index, ended - started);
    if (mbist_fail !== 1'b0) fail("mbist_fail after the March test");
    reg_expect(R_MBIST, MBIST_DONE, 32'hFFFF_FFFF, "after the March test");
  endtask

  // Only stream 0 runs across the switch strobe, so partitions 1 to 3 take it
  // in a cycle with no tick of their own. Memory BIST must still ignore it.
  task automatic mbist_idle_streams();
    int first;
    first = tm_slots + 1;
    wait_slot_sample(first, tm_slot_len - tm_lead + 4);
    traffic_mask = 4'b0001;
    mbist_mode   = 1'b1;
    wait_slot_sample(first + 1, 8);
    mbist_mode   = 1'b0;
    core_wait(16);
    traffic_mask = 4'hF;
    expect_banks_loaded(1'b0);
    for (int p = 0; p < 4; p++)
      reg_expect(part_reg(p, PR_STATUS), 32'h0, 32'h0000_000C, "after load and switch strobes in memory BIST");
  endtask

  task automatic run_mbist();
    int          word;
    logic [31:0] value;
    logic [31:0] data;

    power_up(1'b0);
    fill_memories(32, 16);
    regs_prepare_sets();
    set_gain(0, 16'h0);
    set_gain(1, 16'h0);
    set_gain(2, 16'(random32()));
    set_gain(3, 16'(random32()));
    stream_exact = 4'b1100;
    sched_write(0, sched_entry(1'b0, beam_pick[0]));
    sched_write(1, sched_entry(1'b1, beam_pick[1]));
    set_timer_lengths(512, 24, 16, 2);
    traffic_start(1, 1);
    timer_start();
    mbist_idle_streams();
    wait_slot_sample(4, 100);
    timer_stop();
    expect_banks_loaded(1'b1);

    // Enter under full traffic with window reads on the way in
    core_wait(random_range(0, 7));
    mbist_mode = 1'b1;
    for (int n = 0; n < 3; n++) begin
      int p;
      int u;
      p    = random_range(0, 3);
      u    = random_range(0, 1);
      word = random_range(0, 31);
      reg_read(coef_addr(p, u[0], word), data);
      if (data !== coef_shadow[p][u][word] && data !== 32'h0)
        fail($sformatf("window read on entry to memory BIST gave %h, neither %h nor zero",
                       data, coef_shadow[p][u][word]));
    end
    expect_banks_loaded(1'b0);
    word  = random_range(0, 511);
    reg_expect(coef_addr(2, 1'b0, word), 32'h0, 32'hFFFF_FFFF, "window read in memory BIST");
    march(1);
    value = random32() | 32'h1;
    reg_write(coef_addr(3, 1'b1, word), value);
    reg_expect(coef_addr(3, 1'b1, word), 32'h0, 32'hFFFF_FFFF, "window read after a write in memory BIST");
    reg_write(R_SCHED + 16'(word % 256), value);
    march(2);

    // Leave under traffic: the macros hold the March test's last background
    core_wait(random_range(0, 7));
    mbist_mode = 1'b0;
    core_wait(16);
    reg_expect(R_MBIST, MBIST_DONE, 32'hFFFF_FFFF, "after leaving memory BIST");
    if (mbist_done !== 1'b1) fail("mbist_done fell when memory BIST was left");
    reg_expect(coef_addr(3, 1'b1, word), 32'h0, 32'hFFFF_FFFF, "write dropped in memory BIST");
    reg_expect(R_SCHED + 16'(word % 256), 32'h0, 32'hFFFF_FFFF, "schedule write dropped in memory BIST");
    for (int p = 0; p < 4; p++)
      for (int u = 0; u < 2; u++)
        for (int w = 0; w < 512; w++) coef_known[p][u][w] = 1'b0;
    for (int e = 0; e < 256; e++) sched_known[e] = 1'b0;
    check_passthrough(400);

    load_case(case_name);
    core_reset(CORE_RESET_MIN);
    mbist_ran = 1'b0;
    traffic_on = 1'b0;
    play_case("after_reset", 1'b0);
  endtask

  task automatic expect_banks_loaded(bit loaded);
    for (int p = 0; p < 4; p++)
      reg_expect(part_reg(p, PR_BANKS), {15'h0, loaded, 15'h0, loaded}, loaded ? 32'h0000_0001 : 32'h0001_0001,
                 loaded ? "loaded before memory BIST" : "flags cleared in memory BIST");
  endtask

  // ==========================================================================
  // Run: mirror
  // ==========================================================================

  // Partitions are read one after another, so the reads are placed between the
  // write-back and the next preload, where nothing in BANKS moves.
  task automatic mirror_registers(string when);
    logic [31:0] first;
    logic [31:0] data;
    logic [11:0] offsets[3] = '{PR_BANKS, PR_SWAP_CYCLES, PR_STATUS};
    for (int r = 0; r < 3; r++)
      for (int p = 0; p < 4; p++) begin
        reg_read(part_reg(p, offsets[r]), data);
        if (p == 0) first = data;
        else if (data !== first)
          fail($sformatf("partition register %h of partition %0d reads %h, partition 0 %h, %s",
                         offsets[r], p, data, first, when));
      end
  endtask

  function automatic logic [31:0] small_coef();
    logic [31:0] r;
    r = random32();
    return {{6{r[25]}}, r[25:16], {6{r[9]}}, r[9:0]};
  endfunction

  task automatic run_mirror();
    int          beams[4];
    logic [31:0] word;
    logic [15:0] gain;
    int          shift;
    int          delay;

    power_up(1'b0);
    mirror       = 1'b1;
    stream_exact = 4'h0;

    // Equal sets, schedule and settings in every partition
    for (int n = 0; n < 4; n++) begin
      bit fresh;
      do begin
        beams[n] = random_range(0, BEAMS - 1);
        fresh = 1'b1;
        for (int m = 0; m < n; m++) if (beams[m] == beams[n]) fresh = 1'b0;
      end while (!fresh);
    end
    for (int n = 0; n < 4; n++)
      for (int u = 0; u < 2; u++)
        for (int k = 0; k < TAPS; k++) begin
          word = small_coef();
          for (int p = 0; p < 4; p++) coef_write(p, u[0], beams[n] * TAPS + k, word);
        end
    shift = random_range(6, 10);
    delay = random_range(DELAY_LEAST, 120);
    for (int p = 0; p < 4; p++) begin
      reg_write(part_reg(p, PR_CTRL), {19'h0, 5'(shift), 7'h0, 1'b1});
      reg_write(part_reg(p, PR_DELAY), 32'(delay));
    end
    gain = 16'(random_range(16'h0800, 16'h1800));
    for (int k = 0; k < 4; k++) set_gain(k, gain);
    for (int e = 0; e < 4; e++) sched_write(e, sched_entry(e % 2 == 1, beams[e]));
    set_timer_lengths(512, 24, 16, 4);

    // Adaptation across swaps
    traffic_start(1, 2);
    timer_start();
    for (int s = 1; s <= 4; s++) begin
      wait_slot_sample(s, 150);
      mirror_registers($sformatf("in slot %0d", s));
    end

    // Memory BIST over a switch strobe, entered after the preload point
    wait_slot_sample(5, slot_len_used(512) - load_lead_used(16) + 4);
    core_wait(random_range(0, 7));
    mbist_mode = 1'b1;
    wait_slot_sample(6, 100);
    mbist_mode = 1'b0;
    core_wait(16);
    mirror_registers("after memory BIST over a switch");
    for (int s = 7; s <= 9; s++) begin
      wait_slot_sample(s, 150);
      mirror_registers($sformatf("in slot %0d after memory BIST", s));
    end
    traffic_stop();
    mirror = 1'b0;
  endtask

  // ==========================================================================
  // Run: capture
  // ==========================================================================

  // In capture rotations every group takes one edge at the end of phase 0, so
  // the chip runs as in functional mode with one edge every 5 cycles.
  localparam int ROTATION = 5;

  bit          capture_on = 1'b0;
  longint      capture_take[$];
  logic [47:0] capture_i[$];
  logic [47:0] capture_q[$];

  function automatic void capture_check();
    logic [3:0] want;
    longint     from;
    while (capture_take.size() > 0 && cycle >= capture_take[0] + ROTATION * RX_TX_LATENCY) begin
      void'(capture_take.pop_front());
      void'(capture_i.pop_front());
      void'(capture_q.pop_front());
    end
    from = (capture_take.size() > 0) ? capture_take[0] + ROTATION * (RX_TX_LATENCY - 1) : -1;
    want = (from >= 0 && cycle >= from) ? 4'hF : 4'h0;
    if (tx_valid !== want) begin
      fail($sformatf("capture rotations: tx_valid %b, expected %b", tx_valid, want));
    end else if (want != 4'h0) begin
      if (tx_guard !== 1'b0 || tx_dir !== 1'b0)
        fail($sformatf("capture rotations: tx_guard %b tx_dir %b with the timer off", tx_guard, tx_dir));
      for (int k = 0; k < 4; k++)
        if ({tx_q[12*k +: 12], tx_i[12*k +: 12]} !==
            {gain_sample(capture_q[0][12*k +: 12], 16'h1000), gain_sample(capture_i[0][12*k +: 12], 16'h1000)})
          fail($sformatf("capture rotations: stream %0d TX (q,i) %h, RX was %h", k,
                         {tx_q[12*k +: 12], tx_i[12*k +: 12]},
                         {capture_q[0][12*k +: 12], capture_i[0][12*k +: 12]}));
    end
  endfunction

  always @(posedge core_clk) begin
    #(core_sample);
    if (capture_on) capture_check();
  end

  // One strobe in a phase 0 cycle, taken by the top's edge that ends it
  task automatic capture_samples(int count);
    case_owns_streams = 1'b1;
    capture_on        = 1'b1;
    for (int n = 0; n < count; n++) begin
      do begin
        @(posedge core_clk);
        #(core_drive);
        drive_idle();
      end while (test_phase0 !== 1'b1);
      drive_strobe(4'hF, 1'b0);
      capture_take.push_back(cycle + 1);
      capture_i.push_back(rx_i);
      capture_q.push_back(rx_q);
      repeat (random_range(ROTATION + 1, 3 * ROTATION)) begin
        @(posedge core_clk);
        #(core_drive);
        drive_idle();
      end
    end
    while (capture_take.size() > 0) begin
      @(posedge core_clk);
      #(core_drive);
      drive_idle();
    end
    capture_on        = 1'b0;
    case_owns_streams = 1'b0;
  endtask

  task automatic run_capture();
    logic [31:0] delay;

    power_up(1'b0);
    traffic_stop();

    // Enter with scan_en low, so every rotation is a capture rotation
    @(posedge core_clk);
    #(core_drive);
    core_rst_n = 1'b0;
    reset_count++;
    core_wait(CORE_RESET_MIN);
    in_test   = 1'b1;
    test_mode = 1'b1;
    scan_en   = 1'b0;
    core_wait(1);
    core_rst_n = 1'b1;
    core_wait(2 * ROTATION);

    // Register port on the top's group clock
    for (int p = 0; p < 4; p++) begin
      reg_expect(part_reg(p, PR_INFO), INFO_VALUE, 32'hFFFF_FFFF, "in capture rotations");
      delay = 32'(random_range(DELAY_LEAST, 511));
      reg_write(part_reg(p, PR_DELAY), delay);
      reg_expect(part_reg(p, PR_DELAY), delay, 32'hFFFF_FFFF, "in capture rotations");
    end
    reg_expect(R_GAIN0, GAIN_UNITY, 32'hFFFF_FFFF, "in capture rotations");

    capture_samples(24);

    // Leave with core_rst_n low
    core_rst_n = 1'b0;
    core_wait(1);
    test_mode = 1'b0;
    core_wait(CORE_RESET_MIN);
    core_rst_n = 1'b1;
    in_test    = 1'b0;
    core_wait(RELEASE_DROP + 2);
    expect_reset_values("after capture rotations");
    traffic_start(1, 2);
    check_passthrough(200);
    traffic_stop();
  endtask

  // ==========================================================================
  // Runs on model cases
  // ==========================================================================

  task automatic run_case(string name);
    power_up(1'b0);
    load_case(name);
    random_memories();
    play_case(name, test_name == "tdd");
  endtask

  // ==========================================================================
  // Run selection and watchdog
  // ==========================================================================

  initial begin : main
    int          seed;
    int          watchdog_us;
    logic [31:0] data;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = int'($urandom() % 1000000);
    random_state = 64'(seed) * 64'h2545_F491_4F6C_DD1D + 1;
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("prefill=%d", prefill_samples));
    $display("run %s, seed %0d, core clock %0.3f ns", test_name, seed, core_period);

    case_name = (test_name == "resets" || test_name == "mbist") ? "after_reset" : test_name;
    void'($value$plusargs("case=%s", case_name));
    case (test_name)
      "regs":   run_regs();
      "resets": run_resets();
      "mbist":  run_mbist();
      "mirror": run_mirror();
      "capture": run_capture();
      default:  run_case(case_name);
    endcase

    if (test_name == "workload") begin
      real rate;
      int  slowest;
      if (mark_start < 0 || mark_end <= mark_start) begin
        fail("workload case has no MARK 1 to MARK 2 window");
      end else begin
        slowest = window_count[0];
        for (int k = 1; k < 4; k++) if (window_count[k] < slowest) slowest = window_count[k];
        rate = 125.0 * real'(slowest) / real'(mark_end - mark_start);
        $display("FIGURE stream_msps %0.3f", rate);
      end
      $display("FIGURE rx_tx_latency_cycles %0d", max_latency);
    end
    if (test_name == "tdd") begin
      if (swap_cycles_max == 0) fail("no swap seen in the tdd case");
      if (swap_cycles_max > SWAP_LIMIT) fail($sformatf("SWAP_CYCLES reached %0d", swap_cycles_max));
      $display("FIGURE swap_cycles %0d", swap_cycles_max);
    end
    $display("run %s: %0d cycles, %0d resets, latency %0d", test_name, cycle, reset_count, max_latency);
    finish_run();
  end

  initial begin : watchdog
    int limit_us;
    limit_us = 4000;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0d us", limit_us));
    finish_fail();
  end

endmodule
