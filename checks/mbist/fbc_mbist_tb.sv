// ============================================================================
// fbc_mbist_tb.sv
// Memory BIST of the thirteen macros under stream traffic
// ============================================================================
`timescale 1ns / 1ps

module fbc_mbist_tb;

  import fbc_mbist_pkg::*;

  localparam real CORE_PERIOD = 8.0;
  localparam real REG_PERIOD  = 50.0;

  localparam int STREAMS      = 4;
  localparam int MACROS       = 13;
  localparam int LATENCY      = 8;
  localparam int READY_WAIT   = 12;
  localparam int START_CYCLES = 4;
  localparam int DONE_LIMIT   = 8000;
  localparam int SETTLE       = 40;
  localparam int ACK_LIMIT    = 64;
  localparam int REPORT_LIMIT = 20;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic core_clk = 1'b0;
  logic reg_clk  = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(REG_PERIOD * 0.31);
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  logic        core_rst_n  = 1'b0;
  logic        reg_rst_n   = 1'b0;
  logic [47:0] rx_i        = '0;
  logic [47:0] rx_q        = '0;
  logic [3:0]  rx_valid    = '0;
  logic        reg_req     = 1'b0;
  logic        reg_we      = 1'b0;
  logic [15:0] reg_addr    = '0;
  logic [31:0] reg_wdata   = '0;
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
    .rx_frame    (1'b0),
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
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (10'd0),
    .scan_out    (scan_out),
    .test_phase0 (test_phase0),
    .mbist_mode  (mbist_mode),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // Every macro of the kit's two types gets a monitor at its pins.
  bind RM_IHPSG13_1P_512x32_c2_bm_bist fbc_mbist_monitor #(.ADDR_BITS(9)) u_monitor (
    .clk       (A_CLK),
    .men       (A_MEN),
    .bist_en   (A_BIST_EN),
    .bist_men  (A_BIST_MEN),
    .bist_wen  (A_BIST_WEN),
    .bist_ren  (A_BIST_REN),
    .bist_addr (A_BIST_ADDR)
  );

  bind RM_IHPSG13_1P_256x32_c2_bm_bist fbc_mbist_monitor #(.ADDR_BITS(8)) u_monitor (
    .clk       (A_CLK),
    .men       (A_MEN),
    .bist_en   (A_BIST_EN),
    .bist_men  (A_BIST_MEN),
    .bist_wen  (A_BIST_WEN),
    .bist_ren  (A_BIST_REN),
    .bist_addr (A_BIST_ADDR)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int errors   = 0;
  int reported = 0;
  int seed     = 1;

  task automatic fail(string text);
    errors++;
    if (reported < REPORT_LIMIT) begin
      reported++;
      $error("mbist: %s", text);
    end
  endtask

  // ==========================================================================
  // Streams
  // ==========================================================================

  // Every stream strobes in every second cycle. The coefficient banks stay
  // zero because the timer never loads a set, so each TX sample equals its
  // RX sample, in BIST too.
  typedef struct {
    logic [11:0] i;
    logic [11:0] q;
    int          cycle;
  } sample_t;

  sample_t sent [STREAMS][$];
  int      cycle     = 0;
  bit      streaming = 1'b0;
  bit      checking  = 1'b0;
  int      sent_count;
  int      received;
  int      sent_in_bist;

  always @(negedge core_clk) begin
    cycle++;

    if (checking) begin
      if ($isunknown({tx_valid, mbist_done, mbist_fail})) begin
        fail($sformatf("unknown output: tx_valid %b, mbist_done %b, mbist_fail %b",
                       tx_valid, mbist_done, mbist_fail));
      end
      for (int k = 0; k < STREAMS; k++) begin
        if (tx_valid[k] === 1'b1) begin
          if (sent[k].size() == 0) begin
            fail($sformatf("stream %0d: TX sample without an RX sample in cycle %0d", k, cycle));
          end else begin
            sample_t expected;
            expected = sent[k].pop_front();
            received++;
            if (tx_i[12*k +: 12] !== expected.i || tx_q[12*k +: 12] !== expected.q || tx_guard !== 1'b0) begin
              fail($sformatf("stream %0d: TX %h %h guard %b in cycle %0d, expected %h %h",
                             k, tx_i[12*k +: 12], tx_q[12*k +: 12], tx_guard, cycle,
                             expected.i, expected.q));
            end
            if (cycle - expected.cycle != LATENCY) begin
              fail($sformatf("stream %0d: latency %0d cycles in cycle %0d",
                             k, cycle - expected.cycle, cycle));
            end
          end
        end
      end
    end

    if (streaming && !rx_valid[0]) begin
      for (int k = 0; k < STREAMS; k++) begin
        sample_t drawn;
        drawn.i     = 12'($urandom);
        drawn.q     = 12'($urandom);
        drawn.cycle = cycle;
        rx_i[12*k +: 12] = drawn.i;
        rx_q[12*k +: 12] = drawn.q;
        sent[k].push_back(drawn);
      end
      rx_valid = '1;
      sent_count += STREAMS;
      if (mbist_mode) sent_in_bist += STREAMS;
    end else begin
      rx_valid = '0;
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic reg_transfer(bit we, logic [15:0] addr, logic [31:0] wdata,
                              output logic [31:0] rdata);
    int waited;
    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_LIMIT);
    rdata = reg_rdata;
    if (reg_ack !== 1'b1) fail($sformatf("no acknowledge for address 0x%04h", addr));
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_LIMIT);
    if (reg_ack !== 1'b0) fail($sformatf("acknowledge of address 0x%04h stays high", addr));
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] ignored;
    reg_transfer(1'b1, addr, data, ignored);
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    reg_transfer(1'b0, addr, '0, data);
  endtask

  // ==========================================================================
  // Words of every macro behind a register window
  // ==========================================================================

  // The first and last word of both coefficient macros of each partition,
  // and of the schedule macro, whose entries keep bits 13:8 and 0.
  localparam logic [31:0] SCHED_MASK = 32'h0000_3F01;

  typedef struct {
    logic [15:0] addr;
    logic [31:0] mask;
    logic [31:0] value;
  } word_t;

  word_t words [$];

  localparam logic [11:0] COEF_WORDS [4] = '{12'h800, 12'h9FF, 12'hA00, 12'hBFF};

  function automatic void plan_words();
    for (int p = 0; p < 4; p++) begin
      foreach (COEF_WORDS[n]) begin
        words.push_back('{addr: {4'(p + 1), COEF_WORDS[n]}, mask: '1, value: '0});
      end
    end
    words.push_back('{addr: 16'h0100, mask: SCHED_MASK, value: '0});
    words.push_back('{addr: 16'h01FF, mask: SCHED_MASK, value: '0});
  endfunction

  task automatic write_words();
    foreach (words[n]) begin
      words[n].value = $urandom & words[n].mask;
      reg_write(words[n].addr, words[n].value);
    end
  endtask

  task automatic expect_words(string when, bit zero);
    logic [31:0] data;
    foreach (words[n]) begin
      reg_read(words[n].addr, data);
      if (data !== (zero ? 32'd0 : words[n].value)) begin
        fail($sformatf("%s: address 0x%04h reads 0x%08h, expected 0x%08h",
                       when, words[n].addr, data, zero ? 32'd0 : words[n].value));
      end
    end
  endtask

  // Window reads run through the entry and exit. Each returns the word or,
  // once the partition or schedule is in BIST, zero. A read made wholly
  // inside the settled BIST must return zero.
  bit  window_running = 1'b0;
  int  window_reads   = 0;
  int  window_zero    = 0;
  int  mode_rise      = -1;
  int  mode_fall      = -1;

  task automatic window_traffic();
    int          n = 0;
    int          issued;
    logic [31:0] data;
    while (window_running) begin
      issued = cycle;
      reg_read(words[n].addr, data);
      window_reads++;
      if (data === 32'd0) window_zero++;
      if (data !== 32'd0 && data !== words[n].value) begin
        fail($sformatf("window read of 0x%04h returns 0x%08h, neither 0x%08h nor zero",
                       words[n].addr, data, words[n].value));
      end
      if (mode_rise >= 0 && issued >= mode_rise + SETTLE && mode_fall < 0 && data !== 32'd0) begin
        fail($sformatf("window read of 0x%04h in BIST returns 0x%08h", words[n].addr, data));
      end
      n = (n + 1) % words.size();
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] status;
  int          start_cycle;
  int          run_cycles;
  int          passed_macros;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    plan_words();

    // Resets from the unknown start
    repeat (6) @(posedge core_clk);
    #1 core_rst_n = 1'b1;
    repeat (3) @(posedge reg_clk);
    #1 reg_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    armed    = 1'b1;
    checking = 1'b1;

    // Streams and the functional ports before BIST
    streaming = 1'b1;
    write_words();
    expect_words("before BIST", 1'b0);

    // Entry under traffic, at a drawn cycle of the window reads
    window_running = 1'b1;
    fork
      window_traffic();
    join_none
    repeat (600 + $urandom_range(0, 200)) @(negedge core_clk);
    mbist_mode = 1'b1;
    mode_rise  = cycle;
    repeat (READY_WAIT) @(negedge core_clk);
    if (mbist_done !== 1'b0) fail($sformatf("mbist_done is %b before the start", mbist_done));
    mbist_start = 1'b1;
    repeat (START_CYCLES) @(negedge core_clk);
    mbist_start = 1'b0;
    start_cycle = cycle;

    fork
      begin
        fork
          wait (mbist_done === 1'b1);
          repeat (DONE_LIMIT) @(negedge core_clk);
        join_any
        disable fork;
      end
    join
    run_cycles = cycle - start_cycle;
    if (mbist_done !== 1'b1) fail($sformatf("no mbist_done within %0d cycles", DONE_LIMIT));
    if (mbist_fail !== 1'b0) fail($sformatf("mbist_fail is %b", mbist_fail));

    // Exit under traffic, a drawn time after the end
    repeat (10 + $urandom_range(0, 60)) @(negedge core_clk);
    mbist_mode = 1'b0;
    mode_fall  = cycle;
    repeat (600) @(negedge core_clk);
    window_running = 1'b0;
    wait fork;

    // Results, and the functional ports after BIST
    reg_read(16'h0010, status);
    if (status !== 32'h0001_0000) begin
      fail($sformatf("MBIST register reads 0x%08h, expected done and no fail flag", status));
    end
    if (mbist_done !== 1'b1 || mbist_fail !== 1'b0) begin
      fail($sformatf("after the exit mbist_done is %b and mbist_fail %b", mbist_done, mbist_fail));
    end
    expect_words("after BIST", 1'b1);
    write_words();
    expect_words("rewritten after BIST", 1'b0);

    streaming = 1'b0;
    repeat (2 * LATENCY) @(negedge core_clk);
    for (int k = 0; k < STREAMS; k++) begin
      if (sent[k].size() != 0) fail($sformatf("stream %0d: %0d RX samples never left", k, sent[k].size()));
    end

    // Report
    $display("mbist: %s", header());
    foreach (records[m]) begin
      $display("mbist: %s", records[m].row());
      if (records[m].passed()) passed_macros++;
      else fail($sformatf("macro %s", records[m].name));
    end
    if (records.size() != MACROS) fail($sformatf("%0d macros found, expected %0d", records.size(), MACROS));

    $display("mbist: seed %0d, %0d macros, %0d pass, start to done %0d cycles, MBIST register 0x%08h",
             seed, records.size(), passed_macros, run_cycles, status);
    $display("mbist: fail flags 0x%04h, mbist_done %b, mbist_fail %b",
             status[12:0], mbist_done, mbist_fail);
    $display("mbist: %0d RX samples sent, %0d of them in BIST, %0d TX samples checked",
             sent_count, sent_in_bist, received);
    $display("mbist: %0d window reads across entry and exit, %0d of them zero",
             window_reads, window_zero);
    if (errors == 0) $display("MBIST PASS");
    else             $display("MBIST FAIL");
    $finish;
  end

  initial begin
    #5ms;
    fail("watchdog");
    $display("MBIST FAIL");
    $finish;
  end

endmodule
