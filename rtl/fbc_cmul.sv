// ============================================================================
// fbc_cmul.sv
// Two-stage pipelined complex multiplier
// ============================================================================
module fbc_cmul #(
  parameter int A_W = 12,
  parameter int B_W = 16
) (
  input  logic                      clk,
  input  logic signed [A_W-1:0]     a_i,
  input  logic signed [A_W-1:0]     a_q,
  input  logic signed [B_W-1:0]     b_i,
  input  logic signed [B_W-1:0]     b_q,
  output logic signed [A_W+B_W:0]   p_i,
  output logic signed [A_W+B_W:0]   p_q
);

  logic signed [A_W+B_W-1:0] prod_ii;
  logic signed [A_W+B_W-1:0] prod_qq;
  logic signed [A_W+B_W-1:0] prod_iq;
  logic signed [A_W+B_W-1:0] prod_qi;

  // Stage 1: products
  always_ff @(posedge clk) begin
    prod_ii <= a_i * b_i;
    prod_qq <= a_q * b_q;
    prod_iq <= a_i * b_q;
    prod_qi <= a_q * b_i;
  end

  // Stage 2: final adders
  always_ff @(posedge clk) begin
    p_i <= prod_ii - prod_qq;
    p_q <= prod_iq + prod_qi;
  end

endmodule
