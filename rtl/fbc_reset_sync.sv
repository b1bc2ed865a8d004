// ============================================================================
// fbc_reset_sync.sv
// Reset synchronizer, held inactive in test mode
// ============================================================================
module fbc_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic [STAGES-1:0] stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= '0;
    end else begin
      stages <= {stages[STAGES-2:0], 1'b1};
    end
  end

  // Scan test drives the reset pins from the tester, so the synchronized
  // reset stays released while test_mode is high.
  assign rst_n_sync = stages[STAGES-1] | test_mode;

endmodule
