// ============================================================================
// fbc_scan_part_tb.sv
// Scan shift through the partition's two chains
// ============================================================================
`timescale 1ns / 1ps

module fbc_scan_part_tb;

  import fbc_scan_pkg::*;

  localparam real PERIOD = 40.0;
  localparam int  CHAINS = 2;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2.0) clk = ~clk;

  logic             test_mode = 1'b0;
  logic             scan_en   = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  wire [11:0] err_i;
  wire [11:0] err_q;
  wire        err_valid;
  wire        cfg_ack;
  wire [31:0] cfg_rdata;
  wire [2:0]  mbist_fail;

  fbc_part dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .rx_i       (12'd0),
    .rx_q       (12'd0),
    .rx_valid   (1'b0),
    .ref_i      (12'd0),
    .ref_q      (12'd0),
    .ref_valid  (1'b0),
    .err_i      (err_i),
    .err_q      (err_q),
    .err_valid  (err_valid),
    .tdd_load   (1'b0),
    .tdd_switch (1'b0),
    .tdd_dir    (1'b0),
    .tdd_beam   (6'd0),
    .tdd_guard  (1'b0),
    .cfg_req    (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   (12'd0),
    .cfg_wdata  (32'd0),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .mbist_en   (1'b0),
    .mbist_req  (1'b0),
    .mbist_we   (1'b0),
    .mbist_addr (9'd0),
    .mbist_data (1'b0),
    .mbist_clr  (1'b0),
    .mbist_fail (mbist_fail),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Sequence
  // ==========================================================================

  scan_chain chains [CHAINS];
  int        errors = 0;
  int        seed   = 1;

  task automatic fail(string text);
    errors++;
    $error("scan shift: %s", text);
  endtask

  initial begin
    int listed [CHAINS];
    int shifts;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    foreach (listed[c]) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), listed[c]) || listed[c] < 1) begin
        fail($sformatf("no listed length for chain %0d", c));
        listed[c] = 1;
      end
    end
    shifts = 2 * (listed.max()[0] + MARGIN);
    foreach (chains[c]) begin
      chains[c] = new($sformatf("scan_in[%0d] to scan_out[%0d]", c, c), listed[c], shifts);
    end

    // Scan entry as the specification orders it, then two capture edges from
    // the drawn start state
    repeat (5) @(negedge clk);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    scan_en = 1'b0;
    repeat (2) @(negedge clk);
    scan_en = 1'b1;

    // Load and unload: each edge takes the bit driven at the falling edge before it
    for (int t = 0; t < shifts; t++) begin
      @(negedge clk);
      foreach (chains[c]) begin
        chains[c].unloaded.push_back(scan_out[c]);
        scan_in[c] = chains[c].pattern[t];
      end
    end

    foreach (chains[c]) begin
      chains[c].measure();
      $display("scan shift: %s", chains[c].verdict());
      if (chains[c].measured != chains[c].listed) fail(chains[c].verdict());
    end

    $display("scan shift: fbc_part, seed %0d, %0d shifts", seed, shifts);
    if (errors == 0) $display("SCAN SHIFT PASS");
    else             $display("SCAN SHIFT FAIL");
    $finish;
  end

  initial begin
    #10ms;
    fail("watchdog");
    $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
