// ============================================================================
// fbc_bist_collar.sv
// Memory BIST collar of the three partition macros
// ============================================================================
module fbc_bist_collar (
  input  logic                  clk,
  input  logic                  rst_n,

  // BIST command bus, from the input registers
  input  logic                  mbist_en,
  input  logic                  mbist_req,
  input  logic                  mbist_we,
  input  logic [8:0]            mbist_addr,
  input  logic                  mbist_data,
  input  logic                  mbist_clr,
  output logic [2:0]            mbist_fail,

  // Functional enables: 0 delay line, 1 downlink, 2 uplink
  input  logic [2:0]            func_men,
  input  logic [2:0]            func_wen,
  input  logic [2:0]            func_ren,
  output logic [2:0]            ram_men,
  output logic [2:0]            ram_wen,
  output logic [2:0]            ram_ren,
  input  logic [2:0][31:0]      ram_dout_q,

  // BIST port, shared by the three macros
  output logic                  bist_en,
  output logic                  bist_men,
  output logic                  bist_wen,
  output logic                  bist_ren,
  output logic [8:0]            bist_addr,
  output logic [31:0]           bist_din,

  output logic                  in_bist,
  output logic                  func_allowed
);

  typedef enum logic [2:0] {
    FUNC,
    ENTER_1,
    ENTER_2,
    BIST,
    LEAVE_1,
    LEAVE_2
  } collar_state_t;

  collar_state_t state;

  // Both enables stay low one cycle either side of every bist_en change
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= FUNC;
      bist_en <= 1'b0;
    end else begin
      unique case (state)
        FUNC: begin
          if (mbist_en) begin
            state   <= ENTER_1;
            bist_en <= 1'b1;
          end
        end
        ENTER_1: begin
          state <= ENTER_2;
        end
        ENTER_2: begin
          state <= BIST;
        end
        BIST: begin
          if (!mbist_en) begin
            state   <= LEAVE_1;
            bist_en <= 1'b0;
          end
        end
        LEAVE_1: begin
          state <= LEAVE_2;
        end
        LEAVE_2: begin
          state <= FUNC;
        end
        default: begin
          state   <= FUNC;
          bist_en <= 1'b0;
        end
      endcase
    end
  end

  assign in_bist      = mbist_en || state != FUNC;
  assign func_allowed = !in_bist;

  assign ram_men = func_allowed ? func_men : 3'b000;
  assign ram_wen = func_allowed ? func_wen : 3'b000;
  assign ram_ren = func_allowed ? func_ren : 3'b000;

  // BIST accesses
  logic access;

  assign access    = state == BIST && mbist_en && mbist_req;
  assign bist_men  = access;
  assign bist_wen  = access && mbist_we;
  assign bist_ren  = access && !mbist_we;
  assign bist_addr = mbist_addr;
  assign bist_din  = {32{mbist_data}};

  // Compare when the data is beside the macro
  logic [2:1] compare_pipe;
  logic [2:1] expect_pipe;
  logic [2:0] mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_pipe <= '0;
    end else begin
      compare_pipe <= {compare_pipe[1], access && !mbist_we};
    end
  end

  always_ff @(posedge clk) begin
    expect_pipe <= {expect_pipe[1], mbist_data};
  end

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      mismatch[m] = compare_pipe[2] && ram_dout_q[m] != {32{expect_pipe[2]}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_fail <= '0;
    end else begin
      mbist_fail <= (mbist_fail & {3{!mbist_clr}}) | mismatch;
    end
  end

endmodule
