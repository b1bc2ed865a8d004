// ============================================================================
// fbc_xcheck_tb.sv
// Unknown control outputs and clock gates after reset
// ============================================================================
`timescale 1ns / 1ps

module fbc_xcheck_tb;

  localparam real CORE_PERIOD = 8.0;
  localparam real REG_PERIOD  = 50.0;

  // Release cycles of the specification's reset table
  localparam int CORE_RELEASE = 3;
  localparam int REG_RELEASE  = 2;

  localparam int IDLE_CYCLES  = 400;
  localparam int ACK_LIMIT    = 64;
  localparam int REPORT_LIMIT = 20;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic core_clk = 1'b0;
  logic reg_clk  = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(REG_PERIOD * 0.27);
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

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
  // Unknown outputs
  // ==========================================================================

  // Revision that ID must read, 0 in release 1.0
  int revision     = 0;
  initial void'($value$plusargs("revision=%d", revision));

  int errors       = 0;
  int unknowns     = 0;
  int core_samples = 0;
  int reg_samples  = 0;
  bit core_armed   = 1'b0;
  bit reg_armed    = 1'b0;

  task automatic fail(string text);
    errors++;
    $error("xcheck: %s", text);
  endtask

  // Control outputs in the order of the summary, the last one on reg_clk
  localparam int    OUTPUTS = 8;
  localparam string OUTPUT_NAMES [OUTPUTS] = '{"tx_valid", "tx_dir", "tx_guard", "mbist_done",
                                               "mbist_fail", "test_phase0", "scan_out", "reg_ack"};

  int unknown_count [string];

  // The first unknown of every output is reported, however many came before.
  task automatic unknown(string name, string value);
    unknowns++;
    if (!unknown_count.exists(name)) unknown_count[name] = 0;
    unknown_count[name]++;
    if (unknowns <= REPORT_LIMIT || unknown_count[name] == 1) begin
      fail($sformatf("%s is %s", name, value));
    end
  endtask

  // Outputs are read at the falling edge, where every model has settled, and
  // stand for the value that the next rising edge samples.
  always @(negedge core_clk) begin
    if (core_armed) begin
      core_samples++;
      if ($isunknown(tx_valid))    unknown("tx_valid", $sformatf("%b", tx_valid));
      if ($isunknown(tx_dir))      unknown("tx_dir", $sformatf("%b", tx_dir));
      if ($isunknown(tx_guard))    unknown("tx_guard", $sformatf("%b", tx_guard));
      if ($isunknown(mbist_done))  unknown("mbist_done", $sformatf("%b", mbist_done));
      if ($isunknown(mbist_fail))  unknown("mbist_fail", $sformatf("%b", mbist_fail));
      if ($isunknown(test_phase0)) unknown("test_phase0", $sformatf("%b", test_phase0));
      if ($isunknown(scan_out))    unknown("scan_out", $sformatf("%b", scan_out));
    end
  end

  // Clock gates report through gate_unknown, from the checker bound into
  // each of them below.
  int gates         = 0;
  int gate_samples  = 0;
  int gate_unknowns = 0;

  function automatic void gate_unknown(string name, string what, logic value);
    gate_unknowns++;
    if (gate_unknowns <= REPORT_LIMIT) begin
      fail($sformatf("clock gate %s: %s is %b", name, what, value));
    end
  endfunction

  always @(negedge reg_clk) begin
    if (reg_armed) begin
      reg_samples++;
      if ($isunknown(reg_ack)) unknown("reg_ack", $sformatf("%b", reg_ack));
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic reg_cycles(int count);
    repeat (count) @(posedge reg_clk);
  endtask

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
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for address 0x%04h", addr));
    end
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_LIMIT);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("acknowledge of address 0x%04h stays high", addr));
    end
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] ignored;
    reg_transfer(1'b1, addr, data, ignored);
  endtask

  task automatic reg_expect(logic [15:0] addr, logic [31:0] value, logic [31:0] mask, string name);
    logic [31:0] data;
    reg_transfer(1'b0, addr, '0, data);
    if ($isunknown(data) || (data & mask) !== (value & mask)) begin
      fail($sformatf("%s reads 0x%08h, expected 0x%08h under mask 0x%08h", name, data, value, mask));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] id;

  initial begin
    repeat (6) @(posedge core_clk);
    #1 core_rst_n = 1'b1;
    repeat (CORE_RELEASE) @(posedge core_clk);
    #1 core_armed = 1'b1;

    reg_cycles(3);
    #1 reg_rst_n = 1'b1;
    reg_cycles(REG_RELEASE);
    #1 reg_armed = 1'b1;

    repeat (IDLE_CYCLES / 2) @(posedge core_clk);

    reg_transfer(1'b0, 16'h0000, '0, id);
    if ($isunknown(id) || id[31:16] !== 16'hFBC1 || id[15:8] !== revision[7:0]) begin
      fail($sformatf("ID reads 0x%08h", id));
    end
    reg_write(16'h0008, 32'h0000_1234);
    reg_expect(16'h0008, 32'h0000_1234, 32'h0000_FFFF, "GAIN0");
    reg_expect(16'h0002, 32'h0000_0000, 32'hFFFF_FFFF, "STATUS");
    reg_write(16'h2001, 32'h0000_0077);
    reg_expect(16'h2001, 32'h0000_0077, 32'h0000_01FF, "DELAY of partition 1");
    reg_expect(16'h4005, {16'h0000, 8'h09, id[7:0]}, 32'h0000_FFFF, "INFO of partition 3");

    repeat (IDLE_CYCLES / 2) @(posedge core_clk);

    if (core_samples == 0 || reg_samples == 0) fail("no output was sampled");
    $display("xcheck: Output       Samples  Unknown");
    foreach (OUTPUT_NAMES[n]) begin
      $display("xcheck: %s %8d %8d", {OUTPUT_NAMES[n], {(12 - OUTPUT_NAMES[n].len()){" "}}},
               (n == OUTPUTS - 1) ? reg_samples : core_samples,
               unknown_count.exists(OUTPUT_NAMES[n]) ? unknown_count[OUTPUT_NAMES[n]] : 0);
    end
    $display("xcheck: ID 0x%08h, %0d core and %0d register edges sampled, %0d unknown outputs",
             id, core_samples, reg_samples, unknowns);
    if (gates == 0) fail("no clock gate was seen");
    $display("xcheck: clock gates %0d, %0d samples of enable and gated clock, %0d unknown",
             gates, gate_samples, gate_unknowns);
    if (errors == 0) $display("XCHECK PASS");
    else             $display("XCHECK FAIL");
    $finish;
  end

  initial begin
    #1ms;
    fail("watchdog");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule

// ============================================================================
// Clock gate checker
// ============================================================================

// Bound into the kit's clock gate cell, so that it follows every gate of the
// RTL and of the netlists alike. The enable is read at the falling edge, where
// the gate's latch takes it, and the gated clock just after the rising edge,
// where an unknown latch shows: at the falling edge the gated clock is low
// whatever the latch holds.
module fbc_xcheck_gate (
  input logic clk,
  input logic gate,
  input logic gclk
);

  initial fbc_xcheck_tb.gates++;

  always @(negedge clk) begin
    if (fbc_xcheck_tb.core_armed) begin
      fbc_xcheck_tb.gate_samples++;
      if ($isunknown(gate)) fbc_xcheck_tb.gate_unknown($sformatf("%m"), "enable", gate);
    end
  end

  always @(posedge clk) begin
    #0.1;
    if (fbc_xcheck_tb.core_armed && $isunknown(gclk)) begin
      fbc_xcheck_tb.gate_unknown($sformatf("%m"), "gated clock", gclk);
    end
  end

endmodule

bind sg13g2_slgcp_1 fbc_xcheck_gate u_xcheck_gate (.clk(CLK), .gate(GATE), .gclk(GCLK));
