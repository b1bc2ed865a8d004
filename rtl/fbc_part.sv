// ============================================================================
// fbc_part.sv
// Canceller partition for one stream
// ============================================================================
module fbc_part
  import fbc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [SAMPLE_W-1:0]         rx_i,
  input  logic [SAMPLE_W-1:0]         rx_q,
  input  logic                        rx_valid,
  input  logic [SAMPLE_W-1:0]         ref_i,
  input  logic [SAMPLE_W-1:0]         ref_q,
  input  logic                        ref_valid,
  output logic [SAMPLE_W-1:0]         err_i,
  output logic [SAMPLE_W-1:0]         err_q,
  output logic                        err_valid,

  input  logic                        tdd_load,
  input  logic                        tdd_switch,
  input  logic                        tdd_dir,
  input  logic [5:0]                  tdd_beam,
  input  logic                        tdd_guard,

  input  logic                        cfg_req,
  input  logic                        cfg_we,
  input  logic [11:0]                 cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic                        cfg_ack,
  output logic [31:0]                 cfg_rdata,

  input  logic                        mbist_en,
  input  logic                        mbist_req,
  input  logic                        mbist_we,
  input  logic [8:0]                  mbist_addr,
  input  logic                        mbist_data,
  input  logic                        mbist_clr,
  output logic [2:0]                  mbist_fail,

  input  logic                        test_mode,
  // The flow stitches the scan chains, so these stay unread here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        scan_en,
  input  logic [1:0]                  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                  scan_out
);

  localparam int TAP_W   = $clog2(TAPS);
  localparam int DELTA_W = COEF_W + 1;

  // ==========================================================================
  // Reset and test
  // ==========================================================================
  logic rst_n_sync;

  fbc_reset_sync #(
    .STAGES (2)
  ) u_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  assign scan_out = 2'b00;

  // ==========================================================================
  // Input registers
  // ==========================================================================
  logic                       rx_valid_q;
  logic                       ref_valid_q;
  logic                       tdd_load_q;
  logic                       tdd_switch_q;
  logic                       tdd_dir_q;
  logic [5:0]                 tdd_beam_q;
  logic                       tdd_guard_q;
  logic                       cfg_req_q;
  logic                       cfg_we_q;
  logic                       mbist_en_q;
  logic                       mbist_req_q;
  logic                       mbist_we_q;
  logic                       mbist_clr_q;
  logic signed [SAMPLE_W-1:0] rx_i_q;
  logic signed [SAMPLE_W-1:0] rx_q_q;
  logic signed [SAMPLE_W-1:0] ref_i_q;
  logic signed [SAMPLE_W-1:0] ref_q_q;
  logic [11:0]                cfg_addr_q;
  logic [31:0]                cfg_wdata_q;
  logic [8:0]                 mbist_addr_q;
  logic                       mbist_data_q;

  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      rx_valid_q   <= 1'b0;
      ref_valid_q  <= 1'b0;
      tdd_load_q   <= 1'b0;
      tdd_switch_q <= 1'b0;
      tdd_dir_q    <= 1'b0;
      tdd_beam_q   <= '0;
      tdd_guard_q  <= 1'b0;
      cfg_req_q    <= 1'b0;
      cfg_we_q     <= 1'b0;
      mbist_en_q   <= 1'b0;
      mbist_req_q  <= 1'b0;
      mbist_we_q   <= 1'b0;
      mbist_clr_q  <= 1'b0;
    end else begin
      rx_valid_q   <= rx_valid;
      ref_valid_q  <= ref_valid;
      tdd_load_q   <= tdd_load;
      tdd_switch_q <= tdd_switch;
      tdd_dir_q    <= tdd_dir;
      tdd_beam_q   <= tdd_beam;
      tdd_guard_q  <= tdd_guard;
      cfg_req_q    <= cfg_req;
      cfg_we_q     <= cfg_we;
      mbist_en_q   <= mbist_en;
      mbist_req_q  <= mbist_req;
      mbist_we_q   <= mbist_we;
      mbist_clr_q  <= mbist_clr;
    end
  end

  always_ff @(posedge clk) begin
    rx_i_q       <= rx_i;
    rx_q_q       <= rx_q;
    ref_i_q      <= ref_i;
    ref_q_q      <= ref_q;
    cfg_addr_q   <= cfg_addr;
    cfg_wdata_q  <= cfg_wdata;
    mbist_addr_q <= mbist_addr;
    mbist_data_q <= mbist_data;
  end

  // ==========================================================================
  // Sample ticks and overrun
  // ==========================================================================
  logic tick;
  logic tick_q;
  logic ref_accept;
  logic ref_accept_q;
  logic rx_overrun;
  logic ref_overrun;

  assign tick        = rx_valid_q && !tick_q;
  assign rx_overrun  = rx_valid_q && tick_q;
  assign ref_accept  = ref_valid_q && !ref_accept_q;
  assign ref_overrun = ref_valid_q && ref_accept_q;

  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      tick_q       <= 1'b0;
      ref_accept_q <= 1'b0;
    end else begin
      tick_q       <= tick;
      ref_accept_q <= ref_accept;
    end
  end

  // ==========================================================================
  // Units
  // ==========================================================================
  logic                                in_bist;
  logic                                func_allowed;
  logic                                adapt_en;
  logic [4:0]                          mu_shift;
  logic [8:0]                          delay;
  logic                                delay_write;
  logic                                ref_late;

  logic [2:0]                          func_men;
  logic [2:0]                          func_wen;
  logic [2:0]                          func_ren;
  logic [2:0]                          ram_men;
  logic [2:0]                          ram_wen;
  logic [2:0]                          ram_ren;
  logic [2:0][31:0]                    ram_dout_q;
  logic [8:0]                          delay_ram_addr;
  logic [31:0]                         delay_ram_din;
  logic [1:0][8:0]                     coef_ram_addr;
  logic [1:0][31:0]                    coef_ram_din;

  logic                                bist_en;
  logic                                bist_men;
  logic                                bist_wen;
  logic                                bist_ren;
  logic [8:0]                          bist_addr;
  logic [31:0]                         bist_din;

  logic [TAPS-1:0][2*SAMPLE_W-1:0]     tap_data;
  logic [TAPS-1:0]                     tap_valid;
  logic [TAPS-1:0][2*COEF_W-1:0]       fir_coef;

  logic [1:0]                          read_slot;
  logic [1:0]                          lead_slot;
  logic [TAP_W-1:0]                    lead_tap;
  logic                                meta_write;
  logic [1:0]                          meta_slot;
  logic [TAP_W-1:0]                    meta_tap;
  logic [2*SAMPLE_W-1:0]               meta_ref;
  logic                                meta_bank;
  logic                                meta_valid;
  logic                                est_write;
  logic [1:0]                          est_slot;
  logic signed [EST_W-1:0]             est_i;
  logic signed [EST_W-1:0]             est_q;
  logic signed [EST_W-1:0]             entry_est_i;
  logic signed [EST_W-1:0]             entry_est_q;
  logic [TAP_W-1:0]                    entry_tap;
  logic [2*SAMPLE_W-1:0]               entry_ref;
  logic                                entry_bank;
  logic                                entry_valid;

  logic [3:0]                          due;
  logic [3:0]                          update_bank;
  logic [3:0][TAP_W-1:0]               update_tap;
  logic [3:0][DELTA_W-1:0]             update_delta_i;
  logic [3:0][DELTA_W-1:0]             update_delta_q;
  logic [1:0]                          pending;

  logic                                active;
  logic                                load_write;
  logic                                load_bank;
  logic [TAP_W-1:0]                    load_tap;
  logic [2*COEF_W-1:0]                 load_word;
  logic                                read_bank;
  logic [TAP_W-1:0]                    read_tap;
  logic [2*COEF_W-1:0]                 read_word;
  logic [1:0]                          loaded;
  logic [1:0]                          bank_dir;
  logic [1:0][5:0]                     bank_beam;
  logic                                swap_busy;
  logic [7:0]                          swap_cycles;
  logic                                beam_err;
  logic                                switch_err;

  logic                                window_req;
  logic                                window_we;
  logic                                window_macro;
  logic [8:0]                          window_addr;
  logic [31:0]                         window_wdata;
  logic                                window_grant;

  fbc_delay_line u_delay_line (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .tick        (tick),
    .ref_accept  (ref_accept),
    .ref_i       (ref_i_q),
    .ref_q       (ref_q_q),
    .in_bist     (in_bist),
    .delay       (delay),
    .delay_write (delay_write),
    .ram_men     (func_men[0]),
    .ram_wen     (func_wen[0]),
    .ram_ren     (func_ren[0]),
    .ram_addr    (delay_ram_addr),
    .ram_din     (delay_ram_din),
    .ram_dout_q  (ram_dout_q[0][2*SAMPLE_W-1:0]),
    .tap_data    (tap_data),
    .tap_valid   (tap_valid),
    .ref_late    (ref_late)
  );

  fbc_est_store u_est_store (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .tick        (tick),
    .read_slot   (read_slot),
    .lead_slot   (lead_slot),
    .lead_tap    (lead_tap),
    .meta_write  (meta_write),
    .meta_slot   (meta_slot),
    .meta_tap    (meta_tap),
    .meta_ref    (meta_ref),
    .meta_bank   (meta_bank),
    .meta_valid  (meta_valid),
    .est_write   (est_write),
    .est_slot    (est_slot),
    .est_i       (est_i),
    .est_q       (est_q),
    .entry_est_i (entry_est_i),
    .entry_est_q (entry_est_q),
    .entry_tap   (entry_tap),
    .entry_ref   (entry_ref),
    .entry_bank  (entry_bank),
    .entry_valid (entry_valid)
  );

  fbc_fir_bank u_fir_bank (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .tick       (tick),
    .lead_slot  (lead_slot),
    .lead_tap   (lead_tap),
    .tap_data   (tap_data),
    .tap_valid  (tap_valid),
    .coef       (fir_coef),
    .active     (active),
    .meta_write (meta_write),
    .meta_slot  (meta_slot),
    .meta_tap   (meta_tap),
    .meta_ref   (meta_ref),
    .meta_bank  (meta_bank),
    .meta_valid (meta_valid),
    .est_write  (est_write),
    .est_slot   (est_slot),
    .est_i      (est_i),
    .est_q      (est_q)
  );

  fbc_canceller u_canceller (
    .clk       (clk),
    .rst_n     (rst_n_sync),
    .tick      (tick),
    .in_bist   (in_bist),
    .rx_i      (rx_i_q),
    .rx_q      (rx_q_q),
    .est_i     (entry_est_i),
    .est_q     (entry_est_q),
    .err_i     (err_i),
    .err_q     (err_q),
    .err_valid (err_valid)
  );

  fbc_lms u_lms (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .tick           (tick),
    .read_slot      (read_slot),
    .entry_tap      (entry_tap),
    .entry_ref      (entry_ref),
    .entry_bank     (entry_bank),
    .entry_valid    (entry_valid),
    .err_i          (err_i),
    .err_q          (err_q),
    .adapt_en       (adapt_en),
    .mu_shift       (mu_shift),
    .guard          (tdd_guard_q),
    .in_bist        (in_bist),
    .active         (active),
    .active_loaded  (loaded[active]),
    .due            (due),
    .update_bank    (update_bank),
    .update_tap     (update_tap),
    .update_delta_i (update_delta_i),
    .update_delta_q (update_delta_q),
    .pending        (pending)
  );

  fbc_coef_banks u_coef_banks (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .active         (active),
    .fir_coef       (fir_coef),
    .due            (due),
    .update_bank    (update_bank),
    .update_tap     (update_tap),
    .update_delta_i (update_delta_i),
    .update_delta_q (update_delta_q),
    .load_write     (load_write),
    .load_bank      (load_bank),
    .load_tap       (load_tap),
    .load_word      (load_word),
    .read_bank      (read_bank),
    .read_tap       (read_tap),
    .read_word      (read_word)
  );

  fbc_swap_ctrl u_swap_ctrl (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .load         (tdd_load_q),
    .switch       (tdd_switch_q),
    .dir          (tdd_dir_q),
    .beam         (tdd_beam_q),
    .in_bist      (in_bist),
    .fir_first    (tick_q),
    .pending      (pending),
    .window_req   (window_req),
    .window_we    (window_we),
    .window_macro (window_macro),
    .window_addr  (window_addr),
    .window_wdata (window_wdata),
    .window_grant (window_grant),
    .ram_men      (func_men[2:1]),
    .ram_wen      (func_wen[2:1]),
    .ram_ren      (func_ren[2:1]),
    .ram_addr     (coef_ram_addr),
    .ram_din      (coef_ram_din),
    .ram_dout_q   (ram_dout_q[2:1]),
    .active       (active),
    .load_write   (load_write),
    .load_bank    (load_bank),
    .load_tap     (load_tap),
    .load_word    (load_word),
    .read_bank    (read_bank),
    .read_tap     (read_tap),
    .read_word    (read_word),
    .loaded       (loaded),
    .bank_dir     (bank_dir),
    .bank_beam    (bank_beam),
    .busy         (swap_busy),
    .swap_cycles  (swap_cycles),
    .beam_err     (beam_err),
    .switch_err   (switch_err)
  );

  fbc_part_regs u_regs (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .cfg_req      (cfg_req_q),
    .cfg_we       (cfg_we_q),
    .cfg_addr     (cfg_addr_q),
    .cfg_wdata    (cfg_wdata_q),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .adapt_en     (adapt_en),
    .mu_shift     (mu_shift),
    .delay        (delay),
    .delay_write  (delay_write),
    .rx_overrun   (rx_overrun),
    .ref_overrun  (ref_overrun),
    .beam_err     (beam_err),
    .switch_err   (switch_err),
    .ref_late     (ref_late),
    .loaded       (loaded),
    .bank_dir     (bank_dir),
    .bank_beam    (bank_beam),
    .active       (active),
    .swap_busy    (swap_busy),
    .swap_cycles  (swap_cycles),
    .in_bist      (in_bist),
    .func_allowed (func_allowed),
    .window_req   (window_req),
    .window_we    (window_we),
    .window_macro (window_macro),
    .window_addr  (window_addr),
    .window_wdata (window_wdata),
    .window_grant (window_grant),
    .ram_dout_q   (ram_dout_q[2:1])
  );

  fbc_bist_collar u_bist_collar (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .mbist_en     (mbist_en_q),
    .mbist_req    (mbist_req_q),
    .mbist_we     (mbist_we_q),
    .mbist_addr   (mbist_addr_q),
    .mbist_data   (mbist_data_q),
    .mbist_clr    (mbist_clr_q),
    .mbist_fail   (mbist_fail),
    .func_men     (func_men),
    .func_wen     (func_wen),
    .func_ren     (func_ren),
    .ram_men      (ram_men),
    .ram_wen      (ram_wen),
    .ram_ren      (ram_ren),
    .ram_dout_q   (ram_dout_q),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_din     (bist_din),
    .in_bist      (in_bist),
    .func_allowed (func_allowed)
  );

  // ==========================================================================
  // Macros
  // ==========================================================================
  fbc_sram_512x32 u_delay_ram (
    .clk       (clk),
    .rst_n     (rst_n_sync),
    .men       (ram_men[0]),
    .wen       (ram_wen[0]),
    .ren       (ram_ren[0]),
    .addr      (delay_ram_addr),
    .din       (delay_ram_din),
    .dout_q    (ram_dout_q[0]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  fbc_sram_512x32 u_dl_ram (
    .clk       (clk),
    .rst_n     (rst_n_sync),
    .men       (ram_men[1]),
    .wen       (ram_wen[1]),
    .ren       (ram_ren[1]),
    .addr      (coef_ram_addr[0]),
    .din       (coef_ram_din[0]),
    .dout_q    (ram_dout_q[1]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  fbc_sram_512x32 u_ul_ram (
    .clk       (clk),
    .rst_n     (rst_n_sync),
    .men       (ram_men[2]),
    .wen       (ram_wen[2]),
    .ren       (ram_ren[2]),
    .addr      (coef_ram_addr[1]),
    .din       (coef_ram_din[1]),
    .dout_q    (ram_dout_q[2]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

endmodule
