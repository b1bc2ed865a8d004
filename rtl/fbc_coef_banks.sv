// ============================================================================
// fbc_coef_banks.sv
// Active and standby coefficient banks
// ============================================================================
module fbc_coef_banks
  import fbc_pkg::*;
#(
  parameter int TAP_W   = $clog2(TAPS),
  parameter int DELTA_W = COEF_W + 1
) (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              active,
  output logic [TAPS-1:0][2*COEF_W-1:0]     fir_coef,

  // LMS updates
  input  logic [3:0]                        due,
  input  logic [3:0]                        update_bank,
  input  logic [3:0][TAP_W-1:0]             update_tap,
  input  logic [3:0][DELTA_W-1:0]           update_delta_i,
  input  logic [3:0][DELTA_W-1:0]           update_delta_q,

  // Preload
  input  logic                              load_write,
  input  logic                              load_bank,
  input  logic [TAP_W-1:0]                  load_tap,
  input  logic [2*COEF_W-1:0]               load_word,

  // Write-back read
  input  logic                              read_bank,
  input  logic [TAP_W-1:0]                  read_tap,
  output logic [2*COEF_W-1:0]               read_word
);

  localparam int ADD_W = DELTA_W + 1;
  localparam logic signed [ADD_W-1:0] COEF_MAX = ADD_W'(32767);
  localparam logic signed [ADD_W-1:0] COEF_MIN = -ADD_W'(32768);

  function automatic logic [COEF_W-1:0] add_sat16(input logic [COEF_W-1:0] coef, input logic [DELTA_W-1:0] delta);
    logic signed [ADD_W-1:0] sum;
    sum = ADD_W'($signed(coef)) + ADD_W'($signed(delta));
    if (sum > COEF_MAX) begin
      return COEF_W'(COEF_MAX);
    end else if (sum < COEF_MIN) begin
      return COEF_W'(COEF_MIN);
    end
    return COEF_W'(sum);
  endfunction

  logic [1:0][TAPS-1:0][2*COEF_W-1:0] bank;

  // One adder for each pending update, read from the tap it names
  logic [3:0][2*COEF_W-1:0] sum_word;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      sum_word[e] = {add_sat16(bank[update_bank[e]][update_tap[e]][2*COEF_W-1:COEF_W], update_delta_q[e]),
                     add_sat16(bank[update_bank[e]][update_tap[e]][COEF_W-1:0], update_delta_i[e])};
    end
  end

  // Updates of different slots never share a tap, so their sums are OR-ed
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar t = 0; t < TAPS; t++) begin : g_tap
      logic [3:0]          hit;
      logic [2*COEF_W-1:0] new_word;

      always_comb begin
        new_word = '0;
        for (int e = 0; e < 4; e++) begin
          hit[e] = due[e] && update_bank[e] == 1'(b) && update_tap[e] == TAP_W'(t);
          if (hit[e]) begin
            new_word = new_word | sum_word[e];
          end
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          bank[b][t] <= '0;
        end else if (load_write && load_bank == 1'(b) && load_tap == TAP_W'(t)) begin
          bank[b][t] <= load_word;
        end else if (|hit) begin
          bank[b][t] <= new_word;
        end
      end

      one_update_a_tap : assert property (
        @(posedge clk) disable iff (!rst_n) $onehot0(hit)
      );
    end
  end

  assign fir_coef  = bank[active];
  assign read_word = bank[read_bank][read_tap];

endmodule
