// ============================================================================
// fbc_lms.sv
// LMS product pipeline and pending coefficient updates
// ============================================================================
module fbc_lms
  import fbc_pkg::*;
#(
  parameter int TAP_W   = $clog2(TAPS),
  parameter int DELTA_W = COEF_W + 1
) (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              tick,
  input  logic [1:0]                        read_slot,
  input  logic [TAP_W-1:0]                  entry_tap,
  input  logic [2*SAMPLE_W-1:0]             entry_ref,
  input  logic                              entry_bank,
  input  logic                              entry_valid,
  input  logic signed [SAMPLE_W-1:0]        err_i,
  input  logic signed [SAMPLE_W-1:0]        err_q,

  input  logic                              adapt_en,
  input  logic [4:0]                        mu_shift,
  input  logic                              guard,
  input  logic                              in_bist,
  input  logic                              active,
  input  logic                              active_loaded,

  output logic [3:0]                        due,
  output logic [3:0]                        update_bank,
  output logic [3:0][TAP_W-1:0]             update_tap,
  output logic [3:0][DELTA_W-1:0]           update_delta_i,
  output logic [3:0][DELTA_W-1:0]           update_delta_q,
  output logic [1:0]                        pending
);

  localparam int REF_W  = SAMPLE_W + 1;
  localparam int G_W    = SAMPLE_W + REF_W + 1;
  localparam logic signed [G_W:0] DELTA_MAX = (G_W + 1)'((1 << (DELTA_W - 1)) - 1);
  localparam logic signed [G_W:0] DELTA_MIN = -(G_W + 1)'(1 << (DELTA_W - 1));

  // Capture at the tick
  logic                 capture_valid;
  logic                 capture_cond;
  logic [SAMPLE_W-1:0]  capture_ref_i;
  logic [SAMPLE_W-1:0]  capture_ref_q;
  logic [TAP_W-1:0]     capture_tap;
  logic                 capture_bank;
  logic [1:0]           capture_slot;
  logic [4:0]           capture_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_cond  <= 1'b0;
    end else begin
      capture_valid <= tick;
      if (tick) begin
        capture_cond <= adapt_en && !in_bist && !guard && entry_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tick) begin
      capture_ref_i <= entry_ref[SAMPLE_W-1:0];
      capture_ref_q <= entry_ref[2*SAMPLE_W-1:SAMPLE_W];
      capture_tap   <= entry_tap;
      capture_bank  <= entry_bank;
      capture_slot  <= read_slot;
      capture_shift <= mu_shift;
    end
  end

  // Stage 0: the update is made only if the FIR of this tick reads its bank
  logic create;

  assign create = capture_valid && capture_cond && (capture_bank == active) && active_loaded && !in_bist;

  logic [2:0]             stage_valid;
  logic [2:0]             stage_bank;
  logic [TAP_W-1:0]       stage_tap   [3];
  logic [1:0]             stage_slot  [3];
  logic [4:0]             stage_shift [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (in_bist) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], create};
    end
  end

  always_ff @(posedge clk) begin
    stage_bank     <= {stage_bank[1:0], capture_bank};
    stage_tap[0]   <= capture_tap;
    stage_slot[0]  <= capture_slot;
    stage_shift[0] <= capture_shift;
    for (int p = 1; p < 3; p++) begin
      stage_tap[p]   <= stage_tap[p-1];
      stage_slot[p]  <= stage_slot[p-1];
      stage_shift[p] <= stage_shift[p-1];
    end
  end

  // Operands: err times the conjugate reference
  logic signed [SAMPLE_W-1:0] op_err_i;
  logic signed [SAMPLE_W-1:0] op_err_q;
  logic signed [REF_W-1:0]    op_ref_i;
  logic signed [REF_W-1:0]    op_ref_q;

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      op_err_i <= err_i;
      op_err_q <= err_q;
      op_ref_i <= REF_W'($signed(capture_ref_i));
      op_ref_q <= -REF_W'($signed(capture_ref_q));
    end
  end

  logic signed [G_W-1:0] g_i;
  logic signed [G_W-1:0] g_q;

  fbc_cmul #(
    .A_W (SAMPLE_W),
    .B_W (REF_W)
  ) u_cmul (
    .clk (clk),
    .a_i (op_err_i),
    .a_q (op_err_q),
    .b_i (op_ref_i),
    .b_q (op_ref_q),
    .p_i (g_i),
    .p_q (g_q)
  );

  // Stage 3: round half up by 2^-s, then clip to what a coefficient can take
  function automatic logic [DELTA_W-1:0] scale(input logic signed [G_W-1:0] g, input logic [4:0] shift);
    logic signed [G_W:0] halved;
    logic signed [G_W:0] value;
    if (shift == 5'd0) begin
      value = (G_W + 1)'(g);
    end else begin
      halved = (G_W + 1)'(g >>> (shift - 5'd1));
      value  = (halved + (G_W + 1)'(1)) >>> 1;
    end
    if (value > DELTA_MAX) begin
      return DELTA_W'(DELTA_MAX);
    end else if (value < DELTA_MIN) begin
      return DELTA_W'(DELTA_MIN);
    end
    return DELTA_W'(value);
  endfunction

  logic [DELTA_W-1:0] delta_i;
  logic [DELTA_W-1:0] delta_q;

  assign delta_i = scale(g_i, stage_shift[2]);
  assign delta_q = scale(g_q, stage_shift[2]);

  // Pending updates by slot m mod 4
  logic [3:0] update_valid;
  logic [1:0] due_slot;

  assign due_slot = read_slot + 2'd1;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      due[e] = update_valid[e] && !in_bist && ((update_bank[e] != active) || (tick && due_slot == 2'(e)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (stage_valid[2] && stage_slot[2] == 2'(e) && !in_bist) begin
          update_valid[e] <= 1'b1;
        end else if (due[e] || in_bist) begin
          update_valid[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (stage_valid[2] && stage_slot[2] == 2'(e)) begin
        update_bank[e]    <= stage_bank[2];
        update_tap[e]     <= stage_tap[2];
        update_delta_i[e] <= delta_i;
        update_delta_q[e] <= delta_q;
      end
    end
  end

  // Updates not yet added, by bank
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      pending[b] = 1'b0;
      for (int p = 0; p < 3; p++) begin
        pending[b] = pending[b] || (stage_valid[p] && stage_bank[p] == 1'(b));
      end
      for (int e = 0; e < 4; e++) begin
        pending[b] = pending[b] || (update_valid[e] && update_bank[e] == 1'(b));
      end
    end
  end

  // A slot is free again before its next update arrives
  slot_free_on_write : assert property (
    @(posedge clk) disable iff (!rst_n)
      stage_valid[2] |-> !update_valid[stage_slot[2]] || due[stage_slot[2]]
  );

endmodule
