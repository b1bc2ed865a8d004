// ============================================================================
// fbc_fir_bank.sv
// Complex FIR over the tap line, two taps per multiplier
// ============================================================================
module fbc_fir_bank
  import fbc_pkg::*;
#(
  parameter int TAP_W = $clog2(TAPS)
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                tick,
  input  logic [1:0]                          lead_slot,
  input  logic [TAP_W-1:0]                    lead_tap,

  input  logic [TAPS-1:0][2*SAMPLE_W-1:0]     tap_data,
  input  logic [TAPS-1:0]                     tap_valid,
  input  logic [TAPS-1:0][2*COEF_W-1:0]       coef,
  input  logic                                active,

  output logic                                meta_write,
  output logic [1:0]                          meta_slot,
  output logic [TAP_W-1:0]                    meta_tap,
  output logic [2*SAMPLE_W-1:0]               meta_ref,
  output logic                                meta_bank,
  output logic                                meta_valid,

  output logic                                est_write,
  output logic [1:0]                          est_slot,
  output logic signed [EST_W-1:0]             est_i,
  output logic signed [EST_W-1:0]             est_q
);

  localparam int PROD_W = SAMPLE_W + COEF_W + 1;
  localparam int SUM_W  = PROD_W + $clog2(MULT_SETS) + 2;
  localparam logic signed [SUM_W-1:0] ROUND_HALF = SUM_W'(1) <<< 14;

  // Pipeline phases after the tick
  logic [5:1] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= {phase[4:1], tick};
    end
  end

  // Slot and tap of the estimate
  logic [1:0]       slot_pipe [1:5];
  logic [TAP_W-1:0] start_tap;

  always_ff @(posedge clk) begin
    if (tick) begin
      slot_pipe[1] <= lead_slot;
      start_tap    <= lead_tap;
    end
    for (int p = 2; p <= 5; p++) begin
      slot_pipe[p] <= slot_pipe[p-1];
    end
  end

  // Entry fields from the tap line the FIR starts on
  assign meta_write = phase[1];
  assign meta_slot  = slot_pipe[1];
  assign meta_tap   = start_tap;
  assign meta_ref   = tap_data[start_tap];
  assign meta_bank  = active;
  assign meta_valid = &tap_valid;

  // Multiplier sets
  logic signed [PROD_W-1:0] prod_i [MULT_SETS];
  logic signed [PROD_W-1:0] prod_q [MULT_SETS];

  for (genvar s = 0; s < MULT_SETS; s++) begin : g_set
    localparam int EVEN = 2 * s;
    localparam int ODD  = (2 * s + 1 < TAPS) ? 2 * s + 1 : 2 * s;

    logic [2*SAMPLE_W-1:0] x_sel;
    logic [2*COEF_W-1:0]   c_sel;
    logic [2*SAMPLE_W-1:0] x_op;
    logic [2*COEF_W-1:0]   c_op;

    // Odd TAPS: the last set's second tap is zero
    if (2 * s + 1 < TAPS) begin : g_pair
      assign x_sel = phase[1] ? tap_data[EVEN] : tap_data[ODD];
      assign c_sel = phase[1] ? coef[EVEN] : coef[ODD];
    end else begin : g_single
      assign x_sel = phase[1] ? tap_data[EVEN] : '0;
      assign c_sel = phase[1] ? coef[EVEN] : '0;
    end

    // Operand registers
    always_ff @(posedge clk) begin
      if (phase[1] || phase[2]) begin
        x_op <= x_sel;
        c_op <= c_sel;
      end
    end

    fbc_cmul #(
      .A_W (SAMPLE_W),
      .B_W (COEF_W)
    ) u_cmul (
      .clk (clk),
      .a_i (x_op[SAMPLE_W-1:0]),
      .a_q (x_op[2*SAMPLE_W-1:SAMPLE_W]),
      .b_i (c_op[COEF_W-1:0]),
      .b_q (c_op[2*COEF_W-1:COEF_W]),
      .p_i (prod_i[s]),
      .p_q (prod_q[s])
    );
  end

  // Sum over the sets
  logic signed [SUM_W-1:0] set_sum_i;
  logic signed [SUM_W-1:0] set_sum_q;

  always_comb begin
    set_sum_i = '0;
    set_sum_q = '0;
    for (int s = 0; s < MULT_SETS; s++) begin
      set_sum_i = set_sum_i + SUM_W'(prod_i[s]);
      set_sum_q = set_sum_q + SUM_W'(prod_q[s]);
    end
  end

  // Even taps with the rounding half, then odd taps
  logic signed [SUM_W-1:0] even_sum_i;
  logic signed [SUM_W-1:0] even_sum_q;
  logic signed [SUM_W-1:0] total_i;
  logic signed [SUM_W-1:0] total_q;

  always_ff @(posedge clk) begin
    if (phase[4]) begin
      even_sum_i <= set_sum_i + ROUND_HALF;
      even_sum_q <= set_sum_q + ROUND_HALF;
    end
  end

  assign total_i = even_sum_i + set_sum_i;
  assign total_q = even_sum_q + set_sum_q;

  assign est_write = phase[5];
  assign est_slot  = slot_pipe[5];
  assign est_i     = EST_W'(total_i >>> 15);
  assign est_q     = EST_W'(total_q >>> 15);

endmodule
