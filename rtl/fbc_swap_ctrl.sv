// ============================================================================
// fbc_swap_ctrl.sv
// Preload, bank flip and write-back of coefficient sets
// ============================================================================
module fbc_swap_ctrl
  import fbc_pkg::*;
#(
  parameter int TAP_W = $clog2(TAPS)
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // TDD strobes from the input registers
  input  logic                        load,
  input  logic                        switch,
  input  logic                        dir,
  input  logic [5:0]                  beam,
  input  logic                        in_bist,
  input  logic                        fir_first,
  input  logic [1:0]                  pending,

  // SRAM window of the configuration slave
  input  logic                        window_req,
  input  logic                        window_we,
  input  logic                        window_macro,
  input  logic [8:0]                  window_addr,
  input  logic [31:0]                 window_wdata,
  output logic                        window_grant,

  // Coefficient macros, 0 downlink and 1 uplink
  output logic [1:0]                  ram_men,
  output logic [1:0]                  ram_wen,
  output logic [1:0]                  ram_ren,
  output logic [1:0][8:0]             ram_addr,
  output logic [1:0][31:0]            ram_din,
  input  logic [1:0][31:0]            ram_dout_q,

  // Banks
  output logic                        active,
  output logic                        load_write,
  output logic                        load_bank,
  output logic [TAP_W-1:0]            load_tap,
  output logic [2*COEF_W-1:0]         load_word,
  output logic                        read_bank,
  output logic [TAP_W-1:0]            read_tap,
  input  logic [2*COEF_W-1:0]         read_word,

  // State for the registers
  output logic [1:0]                  loaded,
  output logic [1:0]                  bank_dir,
  output logic [1:0][5:0]             bank_beam,
  output logic                        busy,
  output logic [7:0]                  swap_cycles,
  output logic                        beam_err,
  output logic                        switch_err
);

  localparam logic [TAP_W-1:0] LAST_TAP = TAP_W'(TAPS - 1);

  function automatic logic [8:0] set_base(input logic [5:0] set_beam);
    return 9'(set_beam) * 9'(TAPS);
  endfunction

  function automatic logic [7:0] age_step(input logic [7:0] age);
    return (age == 8'd255) ? age : age + 8'd1;
  endfunction

  logic standby;
  logic load_now;
  logic switch_now;
  logic beam_ok;

  assign standby    = !active;
  assign load_now   = load && !in_bist;
  assign switch_now = switch && !in_bist;
  assign beam_ok    = beam < 6'(BEAMS);
  assign beam_err   = load_now && !beam_ok;

  // State
  logic                 preload_active;
  logic                 preload_issuing;
  logic                 preload_dir;
  logic [5:0]           preload_beam;
  logic [TAP_W-1:0]     issue_tap;
  logic [8:0]           issue_addr;
  logic [3:1]           return_valid;
  logic [TAP_W-1:0]     return_tap [1:3];

  logic                 load_waiting;
  logic                 waiting_dir;
  logic [5:0]           waiting_beam;

  logic                 switch_held;
  logic [7:0]           held_age;

  logic                 wb_phase;
  logic                 wb_issuing;
  logic                 wb_started;
  logic                 wb_last;
  logic                 wb_dir;
  logic [TAP_W-1:0]     wb_tap;
  logic [8:0]           wb_addr;
  logic [7:0]           swap_age;

  // Preload start, restart and cancel
  logic preload_start;
  logic start_dir;
  logic [5:0] start_beam;
  logic preload_issue;
  logic preload_done;

  assign preload_start = (load_now && beam_ok && !wb_phase) || (load_waiting && !wb_phase && !load_now);
  assign start_dir     = load_now ? dir : waiting_dir;
  assign start_beam    = load_now ? beam : waiting_beam;
  assign preload_issue = preload_active && preload_issuing && !load_now && !in_bist;
  assign preload_done  = preload_active && return_valid[3] && return_tap[3] == LAST_TAP && !load_now && !in_bist;

  assign load_write = preload_active && return_valid[3] && !load_now && !in_bist;
  assign load_bank  = standby;
  assign load_tap   = return_tap[3];
  assign load_word  = ram_dout_q[preload_dir];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preload_active  <= 1'b0;
      preload_issuing <= 1'b0;
      return_valid    <= '0;
    end else if (in_bist || beam_err) begin
      preload_active  <= 1'b0;
      preload_issuing <= 1'b0;
      return_valid    <= '0;
    end else if (preload_start) begin
      preload_active  <= 1'b1;
      preload_issuing <= 1'b1;
      return_valid    <= '0;
    end else begin
      return_valid <= {return_valid[2:1], preload_issue};
      if (preload_issue && issue_tap == LAST_TAP) begin
        preload_issuing <= 1'b0;
      end
      if (preload_done) begin
        preload_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (preload_start) begin
      preload_dir  <= start_dir;
      preload_beam <= start_beam;
      issue_tap    <= '0;
      issue_addr   <= set_base(start_beam);
    end else if (preload_issue) begin
      issue_tap  <= issue_tap + TAP_W'(1);
      issue_addr <= issue_addr + 9'd1;
    end
    return_tap[1] <= issue_tap;
    return_tap[2] <= return_tap[1];
    return_tap[3] <= return_tap[2];
  end

  // Load strobe that arrives during a write-back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_waiting <= 1'b0;
    end else if (in_bist || beam_err) begin
      load_waiting <= 1'b0;
    end else if (load_now && wb_phase) begin
      load_waiting <= 1'b1;
    end else if (preload_start) begin
      load_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_now) begin
      waiting_dir  <= dir;
      waiting_beam <= beam;
    end
  end

  // Switch strobe, held while a preload or write-back runs
  logic switch_request;
  logic switch_blocked;
  logic switch_act;
  logic flip;
  logic [7:0] age_now;

  assign switch_request = switch_now || switch_held;
  assign switch_blocked = preload_active || wb_phase || load_waiting || load_now;
  assign switch_act     = switch_request && !switch_blocked && !fir_first;
  assign flip           = switch_act && loaded[standby];
  assign switch_err     = switch_act && !loaded[standby];
  assign age_now        = switch_held ? age_step(held_age) : 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_held <= 1'b0;
      held_age    <= '0;
    end else if (in_bist) begin
      switch_held <= 1'b0;
    end else if (switch_act) begin
      switch_held <= 1'b0;
    end else if (switch_request) begin
      switch_held <= 1'b1;
      held_age    <= age_now;
    end
  end

  // Banks and their flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active    <= 1'b0;
      loaded    <= '0;
      bank_dir  <= '0;
      bank_beam <= '0;
    end else if (in_bist) begin
      loaded <= '0;
    end else begin
      if (flip) begin
        active <= standby;
      end
      if (load_now) begin
        loaded[standby] <= 1'b0;
      end else if (preload_done) begin
        loaded[standby]    <= 1'b1;
        bank_dir[standby]  <= preload_dir;
        bank_beam[standby] <= preload_beam;
      end
    end
  end

  // Write-back of the old bank once its updates are in
  logic wb_issue;

  assign wb_issue  = wb_phase && wb_issuing && (wb_started || !pending[standby]) && !in_bist;
  assign read_bank = standby;
  assign read_tap  = wb_tap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_phase    <= 1'b0;
      wb_issuing  <= 1'b0;
      wb_started  <= 1'b0;
      wb_last     <= 1'b0;
      swap_age    <= '0;
      swap_cycles <= '0;
    end else if (in_bist) begin
      wb_phase   <= 1'b0;
      wb_issuing <= 1'b0;
      wb_started <= 1'b0;
      wb_last    <= 1'b0;
    end else begin
      swap_age <= age_step(swap_age);
      wb_last  <= wb_issue && wb_tap == LAST_TAP;
      if (flip) begin
        wb_phase   <= loaded[active];
        wb_issuing <= loaded[active];
        wb_started <= 1'b0;
        swap_age   <= age_now;
        if (!loaded[active]) begin
          swap_cycles <= age_now;
        end
      end
      if (wb_issue) begin
        wb_started <= 1'b1;
        if (wb_tap == LAST_TAP) begin
          wb_issuing <= 1'b0;
        end
      end
      if (wb_last) begin
        wb_phase    <= 1'b0;
        swap_cycles <= age_step(swap_age);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flip) begin
      wb_dir  <= bank_dir[active];
      wb_tap  <= '0;
      wb_addr <= set_base(bank_beam[active]);
    end else if (wb_issue) begin
      wb_tap  <= wb_tap + TAP_W'(1);
      wb_addr <= wb_addr + 9'd1;
    end
  end

  assign busy = preload_active || load_waiting || wb_phase || switch_held;

  // Swap accesses win the macros, and the window takes only idle cycles
  assign window_grant = window_req && !busy && !load_now && !switch_now && !in_bist;

  // Command registers in front of the macros
  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic by_preload;
    logic by_wb;
    logic by_window;

    assign by_preload = preload_issue && preload_dir == 1'(m);
    assign by_wb      = wb_issue && wb_dir == 1'(m);
    assign by_window  = window_grant && window_macro == 1'(m);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ram_men[m] <= 1'b0;
        ram_wen[m] <= 1'b0;
        ram_ren[m] <= 1'b0;
      end else begin
        ram_men[m] <= by_preload || by_wb || by_window;
        ram_wen[m] <= by_wb || (by_window && window_we);
        ram_ren[m] <= by_preload || (by_window && !window_we);
      end
    end

    always_ff @(posedge clk) begin
      if (by_preload) begin
        ram_addr[m] <= issue_addr;
      end else if (by_wb) begin
        ram_addr[m] <= wb_addr;
      end else if (by_window) begin
        ram_addr[m] <= window_addr;
      end
      if (by_wb) begin
        ram_din[m] <= read_word;
      end else if (by_window) begin
        ram_din[m] <= window_wdata;
      end
    end
  end

  // The window never meets a swap access
  window_alone : assert property (
    @(posedge clk) disable iff (!rst_n) window_grant |-> !preload_issue && !wb_issue
  );

endmodule
