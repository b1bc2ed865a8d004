// ============================================================================
// fbc_extra_tb.sv
// Directed runs for BIST, timer, error hold and SRAM map
// ============================================================================
`timescale 1ns / 1ps

module fbc_extra_tb;

  import fbc_pkg::TAPS;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real REG_PHASE   = 13.7;
  localparam real REG_DRIVE   = 5.0;
  localparam int  REG_TIMEOUT = 200;

  localparam logic [15:0] R_CTRL        = 16'h0001;
  localparam logic [15:0] R_STATUS      = 16'h0002;
  localparam logic [15:0] R_SLOT_LEN    = 16'h0003;
  localparam logic [15:0] R_GUARD_LEN   = 16'h0004;
  localparam logic [15:0] R_LOAD_LEAD   = 16'h0005;
  localparam logic [15:0] R_SCHED_LEN   = 16'h0006;
  localparam logic [15:0] R_TIMER_STATE = 16'h0007;
  localparam logic [15:0] R_MBIST       = 16'h0010;
  localparam logic [15:0] R_SCHED       = 16'h0100;

  localparam logic [11:0] PR_STATUS      = 12'h002;
  localparam logic [11:0] PR_BANKS       = 12'h003;
  localparam logic [11:0] PR_SWAP_CYCLES = 12'h004;
  localparam logic [11:0] PR_DL_COEF     = 12'h800;
  localparam logic [11:0] PR_UL_COEF     = 12'hA00;

  localparam int SLOT_LEN     = 512;
  localparam int GUARD_LEN    = 24;
  localparam int LOAD_LEAD    = 16;
  localparam int MARCH_CYCLES = 5120;
  localparam int SWAP_LIMIT   = 32;

  // Planted BIST fault: partition 2, uplink macro, word 200, bit 7 stuck at 1
  localparam int FAULT_PART = 2;
  localparam int FAULT_RAM  = 2;
  localparam int FAULT_WORD = 200;
  localparam int FAULT_BIT  = 7;
  localparam int FAULT_FLAG = 3 * FAULT_PART + FAULT_RAM;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  core_period = 8.0;
  real  reg_period  = 50.0;
  real  core_drive;
  real  core_sample;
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
          #(reg_period / 2.0);
        end
      end
    join_none
  end

  longint cycle = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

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
  int    errors    = 0;
  bit    finished  = 1'b0;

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
    if (errors >= 8) finish_fail();
  endfunction

  task automatic finish_run();
    if (errors > 0) finish_fail();
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Register host
  // ==========================================================================

  function automatic logic [15:0] part_reg(int p, logic [11:0] offset);
    return {4'(p + 1), offset};
  endfunction

  function automatic logic [15:0] coef_addr(int p, bit uplink, int word);
    return part_reg(p, (uplink ? PR_UL_COEF : PR_DL_COEF) + 12'(word));
  endfunction

  task automatic reg_edge();
    @(posedge reg_clk);
    #(REG_DRIVE);
  endtask

  // Four-phase transfer; edges counts the reg_clk edges from the request to reg_ack
  task automatic reg_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int edges);
    rdata     = 'x;
    edges     = 0;
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    do begin
      reg_edge();
      edges++;
      if (edges > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for address %h", addr));
        reg_req = 1'b0;
        return;
      end
    end while (reg_ack !== 1'b1);
    rdata   = reg_rdata;
    reg_req = 1'b0;
    do reg_edge(); while (reg_ack !== 1'b0);
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    int          edges;
    reg_edge();
    reg_access(1'b1, addr, data, rdata, edges);
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    int edges;
    reg_edge();
    reg_access(1'b0, addr, 32'h0, data, edges);
  endtask

  task automatic reg_expect(logic [15:0] addr, logic [31:0] value, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("read %h %s: %h, expected %h under mask %h", addr, what, data, value, mask));
  endtask

  task automatic set_write(int p, bit uplink, int beam);
    for (int t = 0; t < TAPS; t++) reg_write(coef_addr(p, uplink, beam * TAPS + t), 32'h0);
  endtask

  task automatic timer_lengths(int sched_len);
    reg_write(R_SLOT_LEN, SLOT_LEN);
    reg_write(R_GUARD_LEN, GUARD_LEN);
    reg_write(R_LOAD_LEAD, LOAD_LEAD);
    reg_write(R_SCHED_LEN, sched_len);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
    #(core_drive);
  endtask

  // The resets fall after time zero, so that they act on the random start state.
  task automatic power_up();
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    #(0.5);
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    fork
      begin
        repeat (16) @(posedge core_clk);
        #(core_drive);
        core_rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge reg_clk);
        #(REG_DRIVE);
        reg_rst_n = 1'b1;
      end
    join
    core_wait(8);
  endtask

  // ==========================================================================
  // Streams
  // ==========================================================================

  // One strobe on all four streams every second cycle while streaming is set.
  // Sample n carries the frame mark when n is frame_at.
  localparam int HISTORY = 8192;

  bit          streaming    = 1'b0;
  int          frame_at     = 0;
  int          rx_count     = 0;
  logic [11:0] rx_hist_i[4][HISTORY];
  logic [11:0] rx_hist_q[4][HISTORY];

  initial begin : stream_driver
    bit gap;
    gap = 1'b0;
    forever begin
      @(posedge core_clk);
      #(core_drive);
      if (streaming && !gap) begin
        for (int k = 0; k < 4; k++) begin
          rx_hist_i[k][rx_count % HISTORY] = 12'($urandom);
          rx_hist_q[k][rx_count % HISTORY] = 12'($urandom);
          rx_i[12*k +: 12] = rx_hist_i[k][rx_count % HISTORY];
          rx_q[12*k +: 12] = rx_hist_q[k][rx_count % HISTORY];
        end
        rx_valid = 4'hF;
        rx_frame = rx_count == frame_at;
        rx_count++;
        gap      = 1'b1;
      end else begin
        rx_valid = 4'h0;
        rx_frame = 1'b0;
        rx_i     = {$urandom, $urandom};
        rx_q     = {$urandom, $urandom};
        gap      = 1'b0;
      end
    end
  end

  task automatic stream_until(int samples);
    streaming = 1'b1;
    while (rx_count < samples) core_wait(1);
    streaming = 1'b0;
    core_wait(24);
  endtask

  // ==========================================================================
  // TX checks
  // ==========================================================================

  // Sample n of stream k leaves as the n-th TX sample of the stream. The
  // check sees slot guards and directions as the specification places them
  // for the schedule that the run sets up, with slot 0 starting at sample 0.
  bit tx_checked   = 1'b0;
  int tx_count[4]  = '{0, 0, 0, 0};
  bit slot_dirs[4] = '{0, 0, 0, 0};
  int dir_slots    = 1;

  function automatic bit guarded(int n);
    int slot;
    slot = n / SLOT_LEN;
    if (slot == 0) return n < GUARD_LEN;
    return slot_dirs[slot % dir_slots] != slot_dirs[(slot - 1) % dir_slots] && n % SLOT_LEN < GUARD_LEN;
  endfunction

  always @(posedge core_clk) begin
    #(core_sample);
    for (int k = 0; k < 4; k++) begin
      if (tx_valid[k] !== 1'b1) continue;
      if (tx_checked) tx_check(k, tx_count[k]);
      tx_count[k]++;
    end
  end

  function automatic void tx_check(int k, int n);
    logic [11:0] got_i;
    logic [11:0] got_q;
    logic [11:0] want_i;
    logic [11:0] want_q;
    bit          muted;
    got_i = tx_i[12*k +: 12];
    got_q = tx_q[12*k +: 12];
    muted = guarded(n);
    if (tx_guard !== muted)
      fail($sformatf("stream %0d sample %0d: tx_guard %b, expected %b", k, n, tx_guard, muted));
    if (tx_dir !== slot_dirs[(n / SLOT_LEN) % dir_slots])
      fail($sformatf("stream %0d sample %0d: tx_dir %b, expected %b", k, n, tx_dir,
                     slot_dirs[(n / SLOT_LEN) % dir_slots]));
    want_i = muted ? 12'h0 : rx_hist_i[k][n % HISTORY];
    want_q = muted ? 12'h0 : rx_hist_q[k][n % HISTORY];
    if (got_i !== want_i || got_q !== want_q)
      fail($sformatf("stream %0d sample %0d: tx %h/%h, expected %h/%h", k, n, got_i, got_q, want_i, want_q));
  endfunction

  function automatic void tx_counts_expect(int samples);
    for (int k = 0; k < 4; k++)
      if (tx_count[k] != samples)
        fail($sformatf("stream %0d left %0d TX samples for %0d RX samples", k, tx_count[k], samples));
  endfunction

  // ==========================================================================
  // Run: mbist
  // ==========================================================================

  // The fault model below is bound into the kit's behavioural SRAM, because
  // the specification requires BIST to report a stuck bit in any macro.
  // Macros are numbered as the fail flags: 0 delay line, 1 downlink, 2 uplink.
  bit fault_armed = 1'b0;
  int fault_part  = FAULT_PART;
  int fault_ram   = FAULT_RAM;
  int fault_word  = FAULT_WORD;
  int fault_bit   = FAULT_BIT;

  task automatic march(bit faulty, int index);
    longint started;
    longint waited;
    logic [31:0] want;

    @(posedge core_clk);
    #(core_drive);
    mbist_start = 1'b1;
    started     = cycle;
    core_wait(4);
    mbist_start = 1'b0;
    core_wait(8);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      fail($sformatf("March %0d: done %b and fail %b after the start", index, mbist_done, mbist_fail));

    waited = 0;
    forever begin
      @(posedge core_clk);
      #(core_sample);
      if (mbist_done === 1'b1) break;
      if (mbist_fail !== 1'b0) fail($sformatf("March %0d: mbist_fail %b before mbist_done", index, mbist_fail));
      if (++waited > MARCH_CYCLES + 400) begin
        fail($sformatf("March %0d: mbist_done never rises", index));
        return;
      end
    end
    if (cycle - started < MARCH_CYCLES)
      fail($sformatf("March %0d: done after %0d cycles", index, cycle - started));
    if (mbist_fail !== faulty)
      fail($sformatf("March %0d: mbist_fail %b with mbist_done, expected %b", index, mbist_fail, faulty));
    core_wait(16);
    if (mbist_done !== 1'b1 || mbist_fail !== faulty)
      fail($sformatf("March %0d: done %b and fail %b do not hold", index, mbist_done, mbist_fail));
    want = 32'h0001_0000 | (faulty ? 32'(1) << FAULT_FLAG : 32'h0);
    reg_expect(R_MBIST, want, 32'hFFFF_FFFF, $sformatf("after March %0d", index));
  endtask

  // Back in function after BIST, every set and the schedule are written again
  task automatic function_after_bist();
    logic [31:0] data;
    int          samples;

    for (int p = 0; p < 4; p++) begin
      set_write(p, 1'b0, 3);
      set_write(p, 1'b1, 5);
    end
    reg_write(R_SCHED + 16'd0, 32'h0000_0300);
    reg_write(R_SCHED + 16'd1, 32'h0000_0501);
    timer_lengths(2);

    tx_checked = 1'b1;
    slot_dirs  = '{0, 1, 0, 1};
    dir_slots  = 2;
    reg_write(R_CTRL, 32'h1);
    core_wait(16);
    samples = 2 * SLOT_LEN + 64;
    stream_until(samples);
    reg_expect(R_TIMER_STATE, 32'h0003_0000, 32'h003F_01FF, "in the third slot");
    reg_write(R_CTRL, 32'h0);
    tx_counts_expect(samples);

    for (int p = 0; p < 4; p++) begin
      reg_expect(part_reg(p, PR_BANKS), 32'h0503_0301, 32'hBF3F_3F03, "after three swaps");
      reg_expect(part_reg(p, PR_STATUS), 32'h0, 32'h0000_000F, "after three swaps");
      reg_read(part_reg(p, PR_SWAP_CYCLES), data);
      if (data < TAPS || data > SWAP_LIMIT) fail($sformatf("partition %0d SWAP_CYCLES %0d", p, data));
    end
  endtask

  task automatic run_mbist();
    power_up();
    mbist_mode = 1'b1;
    core_wait(16);
    fault_armed = 1'b1;
    march(1'b1, 1);
    fault_armed = 1'b0;
    march(1'b0, 2);
    mbist_mode = 1'b0;
    core_wait(16);
    function_after_bist();
  endtask

  // ==========================================================================
  // Run: timer
  // ==========================================================================

  // Once the timer has read the entry it waits on, it follows register writes
  // to the schedule and reads the macro no more, so a register access never
  // meets a timer read. A schedule read must then take as many reg_clk edges
  // as with the timer idle, at every phase of reg_clk against core_clk. The
  // register clock steps through periods around 50 ns, because whether one
  // core cycle more shows at the port depends on where the acknowledge falls
  // within a register cycle.
  int idle_edges[int];

  function automatic int clock_phase();
    return int'($realtime * 10.0) % int'(core_period * 10.0);
  endfunction

  // Each access starts skip reg_clk edges late, so that the reads visit every phase
  task automatic sched_read_timed(int entry, int skip, output int phase, output int edges);
    logic [31:0] data;
    repeat (skip + 8) reg_edge();
    phase = clock_phase();
    reg_access(1'b0, R_SCHED + 16'(entry), 32'h0, data, edges);
    if (data !== 32'(entry) << 8)
      fail($sformatf("schedule entry %0d reads %h", entry, data));
  endtask

  task automatic timer_reads(real period);
    int phase;
    int edges;
    int compared;

    reg_period = period;
    idle_edges.delete();
    for (int n = 0; n < 16; n++) begin
      sched_read_timed(n % 8, n % 8, phase, edges);
      if (idle_edges.exists(phase) && idle_edges[phase] != edges)
        fail($sformatf("schedule read with the timer idle took %0d and %0d reg_clk edges at one phase",
                       idle_edges[phase], edges));
      idle_edges[phase] = edges;
    end

    reg_write(R_CTRL, 32'h1);
    core_wait(32);
    reg_expect(R_STATUS, 32'h0, 32'h0000_0100, "while the timer waits for the frame mark");
    compared = 0;
    for (int n = 0; n < 32; n++) begin
      sched_read_timed((n + 1) % 8, n % 8 + n / 8, phase, edges);
      if (!idle_edges.exists(phase)) continue;
      compared++;
      if (idle_edges[phase] != edges)
        fail($sformatf("schedule read with a %0.1f ns reg_clk and the timer waiting took %0d reg_clk edges, %0d with it idle",
                       period, edges, idle_edges[phase]));
    end
    if (compared < 16)
      fail($sformatf("only %0d schedule reads met a phase seen with the timer idle", compared));
    reg_write(R_CTRL, 32'h0);
  endtask

  task automatic run_timer();
    real periods[6] = '{50.0, 56.0, 60.0, 64.0, 68.0, 72.0};

    power_up();
    for (int e = 0; e < 8; e++) reg_write(R_SCHED + 16'(e), 32'(e) << 8);
    timer_lengths(8);
    foreach (periods[n]) timer_reads(periods[n]);
  endtask

  // ==========================================================================
  // Run: error_hold
  // ==========================================================================

  // The partitions' ports are scopes of their own only where the partition
  // is built from its RTL, as in the partition's configuration, which defines
  // FBC_PARTITION_PORTS. A top built as one flat netlist has none.
`ifdef FBC_PARTITION_PORTS
  // The partitions' own err_i, err_q and err_valid ports are read through the
  // hierarchy, because the top shows an error only with its TX strobe.
  // Between strobes the RX port register carries random data, so an error
  // register that loads outside a tick shows at once.
  wire [3:0][11:0] part_err_i     = {dut.u_part3.err_i, dut.u_part2.err_i, dut.u_part1.err_i, dut.u_part0.err_i};
  wire [3:0][11:0] part_err_q     = {dut.u_part3.err_q, dut.u_part2.err_q, dut.u_part1.err_q, dut.u_part0.err_q};
  wire [3:0]       part_err_valid = {dut.u_part3.err_valid, dut.u_part2.err_valid,
                                     dut.u_part1.err_valid, dut.u_part0.err_valid};

  bit          err_checked  = 1'b0;
  int          err_count[4] = '{0, 0, 0, 0};
  logic [11:0] err_last_i[4];
  logic [11:0] err_last_q[4];

  always @(posedge core_clk) begin
    #(core_sample);
    if (err_checked)
      for (int k = 0; k < 4; k++) err_check(k);
  end

  // With the active bank zero after reset every estimate is zero, so the
  // error of sample n is the RX sample itself.
  function automatic void err_check(int k);
    int n;
    if (part_err_valid[k] === 1'b1) begin
      n = err_count[k];
      if (part_err_i[k] !== rx_hist_i[k][n % HISTORY] || part_err_q[k] !== rx_hist_q[k][n % HISTORY])
        fail($sformatf("partition %0d sample %0d: error %h/%h, expected %h/%h", k, n, part_err_i[k],
                       part_err_q[k], rx_hist_i[k][n % HISTORY], rx_hist_q[k][n % HISTORY]));
      err_count[k]++;
    end else if (part_err_i[k] !== err_last_i[k] || part_err_q[k] !== err_last_q[k]) begin
      fail($sformatf("partition %0d: error changed from %h/%h to %h/%h without err_valid", k,
                     err_last_i[k], err_last_q[k], part_err_i[k], part_err_q[k]));
    end
    err_last_i[k] = part_err_i[k];
    err_last_q[k] = part_err_q[k];
  endfunction

  task automatic run_error_hold();
    logic [31:0] data;

    power_up();
    for (int k = 0; k < 4; k++) begin
      err_last_i[k] = '0;
      err_last_q[k] = '0;
    end
    err_checked = 1'b1;

    stream_until(256);
    core_wait(40);
    for (int p = 0; p < 4; p++) reg_read(part_reg(p, PR_BANKS), data);
    stream_until(640);
    core_wait(40);

    err_checked = 1'b0;
    for (int k = 0; k < 4; k++)
      if (err_count[k] != 640)
        fail($sformatf("partition %0d strobed %0d errors for 640 RX samples", k, err_count[k]));
  endtask
`endif

  // ==========================================================================
  // Run: coef_map
  // ==========================================================================

  // A stuck bit planted in one word of a coefficient macro must show in the
  // window word of the same index, in that partition and macro only. Each
  // word holds its own value, so two window words can never share a macro word.
  localparam int MAP_WORD = 100;
  localparam int MAP_BIT  = 5;

  function automatic logic [31:0] map_value(int p, bit uplink, int word);
    return {8'hC0 | 8'(p), 7'(uplink), 1'b0, 16'(word)} & ~(32'(1) << MAP_BIT);
  endfunction

  task automatic run_coef_map();
    logic [31:0] want;

    power_up();
    fault_part  = 1;
    fault_ram   = 1;
    fault_word  = MAP_WORD;
    fault_bit   = MAP_BIT;
    fault_armed = 1'b1;

    for (int p = 0; p < 4; p++)
      for (int u = 0; u < 2; u++)
        for (int w = MAP_WORD - 2; w <= MAP_WORD + 2; w++)
          reg_write(coef_addr(p, u, w), map_value(p, u, w));

    for (int p = 0; p < 4; p++)
      for (int u = 0; u < 2; u++)
        for (int w = MAP_WORD - 2; w <= MAP_WORD + 2; w++) begin
          want = map_value(p, u, w);
          if (p == fault_part && u == fault_ram - 1 && w == MAP_WORD) want[MAP_BIT] = 1'b1;
          reg_expect(coef_addr(p, u, w), want, 32'hFFFF_FFFF, "with a stuck bit in downlink word 100 of partition 1");
        end

    fault_armed = 1'b0;
  endtask

  // ==========================================================================
  // Run selection and watchdog
  // ==========================================================================

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "mbist";
    case (test_name)
      "mbist": run_mbist();
      "timer": run_timer();
`ifdef FBC_PARTITION_PORTS
      "error_hold": run_error_hold();
`endif
      "coef_map": run_coef_map();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin : watchdog
    #(2_000_000);
    fail("watchdog: run still going after 2 ms");
    finish_fail();
  end

endmodule

// ============================================================================
// Stuck bit planted in one macro word
// ============================================================================

module fbc_extra_fault (
  input logic clk
);

  int part = -1;
  int ram  = -1;

  function automatic bit holds(string text, string piece);
    for (int n = 0; n + piece.len() <= text.len(); n++)
      if (text.substr(n, n + piece.len() - 1) == piece) return 1'b1;
    return 1'b0;
  endfunction

  // The instance path reads alike in the RTL and in a flattened netlist
  initial begin
    string where;
    string names[3];
    names = '{"u_delay_ram", "u_dl_ram", "u_ul_ram"};
    where = $sformatf("%m");
    for (int p = 0; p < 4; p++)
      if (holds(where, $sformatf("u_part%0d.", p))) part = p;
    for (int r = 0; r < 3; r++)
      if (holds(where, names[r])) ram = r;
  end

  always @(negedge clk) begin
    if (fbc_extra_tb.fault_armed && part == fbc_extra_tb.fault_part && ram == fbc_extra_tb.fault_ram)
      i_SRAM_1P_behavioral_bm_bist.memory[fbc_extra_tb.fault_word][fbc_extra_tb.fault_bit] = 1'b1;
  end

endmodule

bind SRAM_1P_behavioral_bm_bist fbc_extra_fault u_fault (.clk(A_CLK));
