// ============================================================================
// mutant_counter.sv
// Two gated registers, one of them unread
// ============================================================================
module mutant_counter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       step,
  output logic [3:0] count
);

  logic       count_clk;
  logic       shadow_clk;
  logic [3:0] shadow;

  // Counter
  fbc_clock_gate u_cg_count (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 4'd1;
    end
  end

  // Nothing reads the shadow, so each of its mutants survives.
  fbc_clock_gate u_cg_shadow (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow <= '0;
    end else begin
      shadow <= count;
    end
  end

endmodule
