// ============================================================================
// fbc_gain.sv
// Gain stage, mute, TX port and reference spine
// ============================================================================
module fbc_gain
  import fbc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [3:0][GAIN_W-1:0]    gain,

  // Sample tags in the cycle of the RX port register
  input  logic                      sample_guard,
  input  logic                      sample_dir,

  // Partition errors
  input  logic [3:0][SAMPLE_W-1:0]  err_i,
  input  logic [3:0][SAMPLE_W-1:0]  err_q,
  input  logic [3:0]                err_valid,

  output logic [4*SAMPLE_W-1:0]     tx_i,
  output logic [4*SAMPLE_W-1:0]     tx_q,
  output logic [3:0]                tx_valid,
  output logic                      tx_dir,
  output logic                      tx_guard,

  output logic [3:0][SAMPLE_W-1:0]  ref_i,
  output logic [3:0][SAMPLE_W-1:0]  ref_q,
  output logic [3:0]                ref_valid
);

  localparam int LANES     = 8;
  localparam int PARTIAL_W = SAMPLE_W + GAIN_W / 2 + 1;
  localparam int SUM_W     = SAMPLE_W + GAIN_W + 2;
  localparam int SHIFT     = 12;
  localparam int SCALED_W  = SUM_W - SHIFT;

  localparam logic signed [SCALED_W-1:0] SAMPLE_MAX = SCALED_W'(2**(SAMPLE_W-1) - 1);
  localparam logic signed [SCALED_W-1:0] SAMPLE_MIN = -SCALED_W'(2**(SAMPLE_W-1));

  // Lane 2k is stream k in-phase, lane 2k+1 its quadrature
  logic [LANES-1:0][SAMPLE_W-1:0]         input_sample;
  logic [3:0]                             input_valid;
  logic [LANES-1:0][PARTIAL_W-1:0]        partial_low;
  logic [LANES-1:0][PARTIAL_W-1:0]        partial_high;
  logic [3:0]                             stage1_valid;
  logic [LANES-1:0][SAMPLE_W-1:0]         stage2_sample;
  logic [3:0]                             stage2_valid;

  // Tags of cycles 1 to 6
  logic [6:1]                             guard_tag;
  logic [6:1]                             dir_tag;

  // Gain input register
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      input_sample[2*k]   <= err_i[k];
      input_sample[2*k+1] <= err_q[k];
    end
  end

  // Stage 1 partial products
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      partial_low[lane]  <= PARTIAL_W'($signed(input_sample[lane]) * $signed({1'b0, gain[lane/2][GAIN_W/2-1:0]}));
      partial_high[lane] <= PARTIAL_W'($signed(input_sample[lane]) * $signed({1'b0, gain[lane/2][GAIN_W-1:GAIN_W/2]}));
    end
  end

  // Stage 2 sum, rounding, saturation and mute
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic signed [SUM_W-1:0]    sum;
      logic signed [SCALED_W-1:0] scaled;
      sum    = (SUM_W'($signed(partial_high[lane])) <<< (GAIN_W / 2))
             + SUM_W'($signed(partial_low[lane]))
             + SUM_W'(2**(SHIFT-1));
      scaled = SCALED_W'(sum >>> SHIFT);
      if (guard_tag[5]) begin
        stage2_sample[lane] <= '0;
      end else if (scaled > SAMPLE_MAX) begin
        stage2_sample[lane] <= SAMPLE_MAX[SAMPLE_W-1:0];
      end else if (scaled < SAMPLE_MIN) begin
        stage2_sample[lane] <= SAMPLE_MIN[SAMPLE_W-1:0];
      end else begin
        stage2_sample[lane] <= scaled[SAMPLE_W-1:0];
      end
    end
  end

  // Strobes and tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid  <= '0;
      stage1_valid <= '0;
      stage2_valid <= '0;
      tx_valid     <= '0;
      ref_valid    <= '0;
      guard_tag    <= '0;
      dir_tag      <= '0;
      tx_guard     <= 1'b0;
      tx_dir       <= 1'b0;
    end else begin
      input_valid  <= err_valid;
      stage1_valid <= input_valid;
      stage2_valid <= stage1_valid;
      tx_valid     <= stage2_valid;
      ref_valid    <= tx_valid;
      guard_tag    <= {guard_tag[5:1], sample_guard};
      dir_tag      <= {dir_tag[5:1], sample_dir};
      tx_guard     <= guard_tag[6];
      tx_dir       <= dir_tag[6];
    end
  end

  // TX port register
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      tx_i[k*SAMPLE_W +: SAMPLE_W] <= stage2_sample[2*k];
      tx_q[k*SAMPLE_W +: SAMPLE_W] <= stage2_sample[2*k+1];
    end
  end

  // Reference spine
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      ref_i[k] <= tx_i[k*SAMPLE_W +: SAMPLE_W];
      ref_q[k] <= tx_q[k*SAMPLE_W +: SAMPLE_W];
    end
  end

endmodule
