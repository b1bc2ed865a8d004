// ============================================================================
// fbc_lockstep.sv
// Ports of fbc_top against a golden copy every cycle
// ============================================================================
// The design's RTL without mutants is compiled beside the mutated design
// with every module and package renamed golden_*, and this checker is bound
// into fbc_top, so that the testbench drives both. Outputs are compared at
// each falling edge of core_clk, where no register of either clock domain
// changes. Nothing is compared in scan test or while the core reset is
// asserted.
module fbc_lockstep
  import fbc_pkg::*;
(
  input logic                  core_clk,
  input logic                  core_rst_n,
  input logic                  reg_clk,
  input logic                  reg_rst_n,
  input logic [4*SAMPLE_W-1:0] rx_i,
  input logic [4*SAMPLE_W-1:0] rx_q,
  input logic [3:0]            rx_valid,
  input logic                  rx_frame,
  input logic [4*SAMPLE_W-1:0] tx_i,
  input logic [4*SAMPLE_W-1:0] tx_q,
  input logic [3:0]            tx_valid,
  input logic                  tx_dir,
  input logic                  tx_guard,
  input logic                  reg_req,
  input logic                  reg_we,
  input logic [15:0]           reg_addr,
  input logic [31:0]           reg_wdata,
  input logic                  reg_ack,
  input logic [31:0]           reg_rdata,
  input logic                  test_mode,
  input logic                  scan_en,
  input logic [9:0]            scan_in,
  input logic [9:0]            scan_out,
  input logic                  test_phase0,
  input logic                  mbist_mode,
  input logic                  mbist_start,
  input logic                  mbist_done,
  input logic                  mbist_fail
);

  logic [4*SAMPLE_W-1:0] golden_tx_i;
  logic [4*SAMPLE_W-1:0] golden_tx_q;
  logic [3:0]            golden_tx_valid;
  logic                  golden_tx_dir;
  logic                  golden_tx_guard;
  logic                  golden_reg_ack;
  logic [31:0]           golden_reg_rdata;
  logic [9:0]            golden_scan_out;
  logic                  golden_test_phase0;
  logic                  golden_mbist_done;
  logic                  golden_mbist_fail;

  golden_fbc_top u_golden (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .rx_i        (rx_i),
    .rx_q        (rx_q),
    .rx_valid    (rx_valid),
    .rx_frame    (rx_frame),
    .tx_i        (golden_tx_i),
    .tx_q        (golden_tx_q),
    .tx_valid    (golden_tx_valid),
    .tx_dir      (golden_tx_dir),
    .tx_guard    (golden_tx_guard),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (golden_reg_ack),
    .reg_rdata   (golden_reg_rdata),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (golden_scan_out),
    .test_phase0 (golden_test_phase0),
    .mbist_mode  (mbist_mode),
    .mbist_start (mbist_start),
    .mbist_done  (golden_mbist_done),
    .mbist_fail  (golden_mbist_fail)
  );

  // Comparison
  int differences = 0;

  function automatic void compare(string name, logic [63:0] value, logic [63:0] golden);
    if (value !== golden) begin
      differences++;
      $display("LOCKSTEP %0.1f ns: %s is %h, the golden copy gives %h", $realtime, name, value, golden);
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_rst_n && !test_mode) begin
      compare("tx_i", 64'(tx_i), 64'(golden_tx_i));
      compare("tx_q", 64'(tx_q), 64'(golden_tx_q));
      compare("tx_valid", 64'(tx_valid), 64'(golden_tx_valid));
      compare("tx_dir", 64'(tx_dir), 64'(golden_tx_dir));
      compare("tx_guard", 64'(tx_guard), 64'(golden_tx_guard));
      compare("reg_ack", 64'(reg_ack), 64'(golden_reg_ack));
      compare("reg_rdata", 64'(reg_rdata), 64'(golden_reg_rdata));
      compare("scan_out", 64'(scan_out), 64'(golden_scan_out));
      compare("test_phase0", 64'(test_phase0), 64'(golden_test_phase0));
      compare("mbist_done", 64'(mbist_done), 64'(golden_mbist_done));
      compare("mbist_fail", 64'(mbist_fail), 64'(golden_mbist_fail));
      if (differences > 0) begin
        $error("LOCKSTEP FAIL: the ports part from the golden copy");
      end
    end
  end

endmodule

bind fbc_top fbc_lockstep u_lockstep (.*);
