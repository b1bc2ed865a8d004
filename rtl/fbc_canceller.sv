// ============================================================================
// fbc_canceller.sv
// Error of the ticked sample and the partition error register
// ============================================================================
module fbc_canceller
  import fbc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        tick,
  input  logic                        in_bist,
  input  logic signed [SAMPLE_W-1:0]  rx_i,
  input  logic signed [SAMPLE_W-1:0]  rx_q,
  input  logic signed [EST_W-1:0]     est_i,
  input  logic signed [EST_W-1:0]     est_q,

  output logic signed [SAMPLE_W-1:0]  err_i,
  output logic signed [SAMPLE_W-1:0]  err_q,
  output logic                        err_valid
);

  localparam int DIFF_W = EST_W + 1;
  localparam logic signed [DIFF_W-1:0] SAT_MAX = DIFF_W'(2047);
  localparam logic signed [DIFF_W-1:0] SAT_MIN = -DIFF_W'(2048);

  function automatic logic signed [SAMPLE_W-1:0] sat12(input logic signed [DIFF_W-1:0] value);
    if (value > SAT_MAX) begin
      return SAMPLE_W'(SAT_MAX);
    end else if (value < SAT_MIN) begin
      return SAMPLE_W'(SAT_MIN);
    end
    return SAMPLE_W'(value);
  endfunction

  // Memory BIST cancels with zero taps
  logic signed [EST_W-1:0]  use_est_i;
  logic signed [EST_W-1:0]  use_est_q;
  logic signed [DIFF_W-1:0] diff_i;
  logic signed [DIFF_W-1:0] diff_q;

  assign use_est_i = in_bist ? '0 : est_i;
  assign use_est_q = in_bist ? '0 : est_q;
  assign diff_i    = DIFF_W'(rx_i) - DIFF_W'(use_est_i);
  assign diff_q    = DIFF_W'(rx_q) - DIFF_W'(use_est_q);

  // Partition error register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_i     <= '0;
      err_q     <= '0;
      err_valid <= 1'b0;
    end else begin
      err_valid <= tick;
      if (tick) begin
        err_i <= sat12(diff_i);
        err_q <= sat12(diff_q);
      end
    end
  end

endmodule
