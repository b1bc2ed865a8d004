// ============================================================================
// fbc_sched_ram.sv
// Schedule SRAM with BIST collar and port arbitration
// ============================================================================
module fbc_sched_ram (
  input  logic        clk,
  input  logic        rst_n,

  // Timer reads
  input  logic        fetch_request,
  input  logic [7:0]  fetch_addr,
  output logic        fetch_grant,
  output logic        read_dir,
  output logic [5:0]  read_beam,

  // Register window
  input  logic        access_start,
  input  logic        access_we,
  input  logic [7:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,

  // Writes as they reach the macro
  output logic        write_strobe,
  output logic [7:0]  write_addr,
  output logic        write_dir,
  output logic [5:0]  write_beam,

  // Memory BIST bus
  input  logic        mbist_en,
  input  logic        mbist_req,
  input  logic        mbist_we,
  input  logic [8:0]  mbist_addr,
  input  logic        mbist_data,
  input  logic        mbist_clr,
  output logic        mbist_fail
);

  localparam logic [31:0] ENTRY_MASK = 32'h0000_3F01;

  // BIST command register
  logic       bist_en_q;
  logic       bist_req_q;
  logic       bist_we_q;
  logic [8:0] bist_addr_q;
  logic       bist_data_q;
  logic       bist_clr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q   <= 1'b0;
      bist_req_q  <= 1'b0;
      bist_we_q   <= 1'b0;
      bist_addr_q <= '0;
      bist_data_q <= 1'b0;
      bist_clr_q  <= 1'b0;
    end else begin
      bist_en_q   <= mbist_en;
      bist_req_q  <= mbist_req;
      bist_we_q   <= mbist_we;
      bist_addr_q <= mbist_addr;
      bist_data_q <= mbist_data;
      bist_clr_q  <= mbist_clr;
    end
  end

  // Entry and exit sequence
  logic       macro_bist_en;
  logic [1:0] macro_bist_en_delay;
  logic       functional_blocked;
  logic       bist_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_bist_en       <= 1'b0;
      macro_bist_en_delay <= '0;
    end else begin
      macro_bist_en       <= bist_en_q;
      macro_bist_en_delay <= {macro_bist_en_delay[0], macro_bist_en};
    end
  end

  assign functional_blocked = bist_en_q | macro_bist_en | (|macro_bist_en_delay);
  assign bist_ready         = bist_en_q & macro_bist_en_delay[1];

  // Register access, waiting behind the timer
  logic        pending;
  logic        pending_we;
  logic [7:0]  pending_addr;
  logic [31:0] pending_wdata;
  logic        access_go;
  logic [1:0]  access_stage;
  logic [1:0]  access_stage_read;
  logic        blocked_done;

  assign fetch_grant = fetch_request & ~functional_blocked;
  assign access_go   = pending & ~fetch_request & ~functional_blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending           <= 1'b0;
      pending_we        <= 1'b0;
      pending_addr      <= '0;
      pending_wdata     <= '0;
      access_stage      <= '0;
      access_stage_read <= '0;
      blocked_done      <= 1'b0;
    end else begin
      if (access_start) begin
        pending       <= 1'b1;
        pending_we    <= access_we;
        pending_addr  <= access_addr;
        pending_wdata <= access_wdata & ENTRY_MASK;
      end else if (access_go || (pending && functional_blocked)) begin
        pending <= 1'b0;
      end
      access_stage      <= {access_stage[0], access_go};
      access_stage_read <= {access_stage_read[0], access_go & ~pending_we};
      blocked_done      <= pending & functional_blocked & ~access_start;
    end
  end

  // Macro
  logic        men;
  logic        wen;
  logic        ren;
  logic [7:0]  addr;
  logic [31:0] dout_q;
  logic        bist_men;

  assign men      = fetch_grant | access_go;
  assign wen      = access_go & pending_we;
  assign ren      = fetch_grant | (access_go & ~pending_we);
  assign addr     = fetch_grant ? fetch_addr : pending_addr;
  assign bist_men = bist_ready & bist_req_q & ~bist_addr_q[8];

  fbc_sram_256x32 u_sched_ram (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (men),
    .wen       (wen),
    .ren       (ren),
    .addr      (addr),
    .din       (pending_wdata),
    .dout_q    (dout_q),
    .bist_en   (macro_bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_we_q),
    .bist_ren  (~bist_we_q),
    .bist_addr (bist_addr_q[7:0]),
    .bist_din  ({32{bist_data_q}})
  );

  assign read_dir     = dout_q[0];
  assign read_beam    = dout_q[13:8];
  assign access_done  = access_stage[1] | blocked_done;
  assign access_rdata = access_stage_read[1] ? (dout_q & ENTRY_MASK) : '0;

  assign write_strobe = wen;
  assign write_addr   = pending_addr;
  assign write_dir    = pending_wdata[0];
  assign write_beam   = pending_wdata[13:8];

  // BIST compare, two cycles behind the read
  logic [1:0] compare_stage;
  logic [1:0] expect_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_stage <= '0;
      expect_stage  <= '0;
      mbist_fail    <= 1'b0;
    end else begin
      compare_stage <= {compare_stage[0], bist_men & ~bist_we_q};
      expect_stage  <= {expect_stage[0], bist_data_q};
      if (bist_clr_q) begin
        mbist_fail <= 1'b0;
      end else if (compare_stage[1] && (dout_q != {32{expect_stage[1]}})) begin
        mbist_fail <= 1'b1;
      end
    end
  end

  functional_quiet_in_bist : assert property (
    @(posedge clk) disable iff (!rst_n) functional_blocked |-> !men
  );

endmodule
