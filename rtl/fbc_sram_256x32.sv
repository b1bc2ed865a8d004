// ============================================================================
// fbc_sram_256x32.sv
// 256x32 single-port SRAM with its read data register
// ============================================================================
module fbc_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,

  // Functional port
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout_q,

  // BIST port
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din
);

  logic [31:0] dout;

  // A_DLY is tied high as the datasheet recommends.
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}})
  );

  // Read data register beside the macro
  always_ff @(posedge clk) begin
    dout_q <= dout;
  end

  // Datasheet rule: no access one cycle either side of an A_BIST_EN change
  // The reset only arms the check, so that a random start state of its
  // history registers cannot fire it.
  logic bist_en_q;
  logic bist_en_qq;
  logic men_any;
  logic men_any_q;

  assign men_any = men | bist_men;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q  <= 1'b0;
      bist_en_qq <= 1'b0;
      men_any_q  <= 1'b0;
    end else begin
      bist_en_q  <= bist_en;
      bist_en_qq <= bist_en_q;
      men_any_q  <= men_any;
    end
  end

  bist_en_quiet_before : assert property (
    @(posedge clk) disable iff (!rst_n) (bist_en != bist_en_q) |-> (!men_any && !men_any_q)
  );

  bist_en_quiet_after : assert property (
    @(posedge clk) disable iff (!rst_n) (bist_en_q != bist_en_qq) |-> !men_any
  );

endmodule
