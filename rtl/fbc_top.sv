// ============================================================================
// fbc_top.sv
// Georgette-FBC chip-level block
// ============================================================================
module fbc_top
  import fbc_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  reg_clk,
  input  logic                  reg_rst_n,

  input  logic [4*SAMPLE_W-1:0] rx_i,
  input  logic [4*SAMPLE_W-1:0] rx_q,
  input  logic [3:0]            rx_valid,
  input  logic                  rx_frame,

  output logic [4*SAMPLE_W-1:0] tx_i,
  output logic [4*SAMPLE_W-1:0] tx_q,
  output logic [3:0]            tx_valid,
  output logic                  tx_dir,
  output logic                  tx_guard,

  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [15:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,

  input  logic                  test_mode,
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]            scan_out,
  output logic                  test_phase0,
  input  logic                  mbist_mode,
  input  logic                  mbist_start,
  output logic                  mbist_done,
  output logic                  mbist_fail
);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic       clk_top;
  logic [3:0] clk_part;
  logic       scan_en_q;
  logic       top_rst_n;
  logic       reg_domain_clk;
  logic       reg_domain_rst_n;

  fbc_test_clock u_tcc (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .clk_top     (clk_top),
    .clk_part    (clk_part),
    .scan_en_q   (scan_en_q),
    .test_phase0 (test_phase0)
  );

  // Three stages, one more than the partitions', so the RX port opens last
  fbc_reset_sync #(
    .STAGES (3)
  ) u_core_rst_sync (
    .clk        (clk_top),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (top_rst_n)
  );

  fbc_clock_mux u_reg_clk_mux (
    .clk0    (reg_clk),
    .clk1    (clk_top),
    .select  (test_mode),
    .clk_out (reg_domain_clk)
  );

  fbc_reset_sync #(
    .STAGES (2)
  ) u_reg_rst_sync (
    .clk        (reg_domain_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (reg_domain_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Sample path
  // ---------------------------------------------------------------------------

  logic                        sample_accepted;
  logic                        frame_accepted;
  logic [3:0]                  overrun;
  logic [3:0][SAMPLE_W-1:0]    spine_i;
  logic [3:0][SAMPLE_W-1:0]    spine_q;
  logic [3:0]                  spine_valid;
  logic [3:0][SAMPLE_W-1:0]    err_i;
  logic [3:0][SAMPLE_W-1:0]    err_q;
  logic [3:0]                  err_valid;
  logic [3:0][SAMPLE_W-1:0]    ref_i;
  logic [3:0][SAMPLE_W-1:0]    ref_q;
  logic [3:0]                  ref_valid;
  logic [3:0][GAIN_W-1:0]      gain;
  logic                        sample_guard;
  logic                        sample_dir;

  fbc_rx_port u_rx_port (
    .clk             (clk_top),
    .rst_n           (top_rst_n),
    .rx_i            (rx_i),
    .rx_q            (rx_q),
    .rx_valid        (rx_valid),
    .rx_frame        (rx_frame),
    .sample_accepted (sample_accepted),
    .frame_accepted  (frame_accepted),
    .overrun         (overrun),
    .spine_i         (spine_i),
    .spine_q         (spine_q),
    .spine_valid     (spine_valid)
  );

  fbc_gain u_gain (
    .clk          (clk_top),
    .rst_n        (top_rst_n),
    .gain         (gain),
    .sample_guard (sample_guard),
    .sample_dir   (sample_dir),
    .err_i        (err_i),
    .err_q        (err_q),
    .err_valid    (err_valid),
    .tx_i         (tx_i),
    .tx_q         (tx_q),
    .tx_valid     (tx_valid),
    .tx_dir       (tx_dir),
    .tx_guard     (tx_guard),
    .ref_i        (ref_i),
    .ref_q        (ref_q),
    .ref_valid    (ref_valid)
  );

  // ---------------------------------------------------------------------------
  // Timer and schedule
  // ---------------------------------------------------------------------------

  logic            timer_write;
  logic [11:0]     timer_addr;
  logic [15:0]     timer_wdata;
  logic [31:0]     timer_rdata;
  logic            timer_run;
  logic            beam_error;
  logic            fetch_request;
  logic [7:0]      fetch_addr;
  logic            fetch_grant;
  logic            read_dir;
  logic [5:0]      read_beam;
  logic            write_strobe;
  logic [7:0]      write_addr;
  logic            write_dir;
  logic [5:0]      write_beam;
  logic [3:0]      tdd_load;
  logic [3:0]      tdd_switch;
  logic [3:0]      tdd_dir;
  logic [3:0][5:0] tdd_beam;
  logic [3:0]      tdd_guard;

  fbc_timer u_timer (
    .clk             (clk_top),
    .rst_n           (top_rst_n),
    .reg_write       (timer_write),
    .reg_addr        (timer_addr),
    .reg_wdata       (timer_wdata),
    .reg_rdata       (timer_rdata),
    .timer_run       (timer_run),
    .beam_error      (beam_error),
    .sample_accepted (sample_accepted),
    .frame_accepted  (frame_accepted),
    .fetch_request   (fetch_request),
    .fetch_addr      (fetch_addr),
    .fetch_grant     (fetch_grant),
    .read_dir        (read_dir),
    .read_beam       (read_beam),
    .write_strobe    (write_strobe),
    .write_addr      (write_addr),
    .write_dir       (write_dir),
    .write_beam      (write_beam),
    .sample_guard    (sample_guard),
    .sample_dir      (sample_dir),
    .tdd_load        (tdd_load),
    .tdd_switch      (tdd_switch),
    .tdd_dir         (tdd_dir),
    .tdd_beam        (tdd_beam),
    .tdd_guard       (tdd_guard)
  );

  logic        sched_start;
  logic        sched_we;
  logic [7:0]  sched_addr;
  logic [31:0] sched_wdata;
  logic        sched_done;
  logic [31:0] sched_rdata;
  logic        bist_en;
  logic        bist_req;
  logic        bist_we;
  logic [8:0]  bist_addr;
  logic        bist_data;
  logic        bist_clr;
  logic        sched_fail;

  fbc_sched_ram u_sched (
    .clk           (clk_top),
    .rst_n         (top_rst_n),
    .fetch_request (fetch_request),
    .fetch_addr    (fetch_addr),
    .fetch_grant   (fetch_grant),
    .read_dir      (read_dir),
    .read_beam     (read_beam),
    .access_start  (sched_start),
    .access_we     (sched_we),
    .access_addr   (sched_addr),
    .access_wdata  (sched_wdata),
    .access_done   (sched_done),
    .access_rdata  (sched_rdata),
    .write_strobe  (write_strobe),
    .write_addr    (write_addr),
    .write_dir     (write_dir),
    .write_beam    (write_beam),
    .mbist_en      (bist_en),
    .mbist_req     (bist_req),
    .mbist_we      (bist_we),
    .mbist_addr    (bist_addr),
    .mbist_data    (bist_data),
    .mbist_clr     (bist_clr),
    .mbist_fail    (sched_fail)
  );

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------

  logic              access_start;
  logic              access_we;
  logic [15:0]       access_addr;
  logic [31:0]       access_wdata;
  logic              access_done;
  logic [31:0]       access_rdata;
  logic [31:0]       mbist_status;
  logic [3:0]        cfg_req;
  logic [3:0]        cfg_we;
  logic [3:0][11:0]  cfg_addr;
  logic [3:0][31:0]  cfg_wdata;
  logic [3:0]        cfg_ack;
  logic [3:0][31:0]  cfg_rdata;

  fbc_reg_port u_reg_port (
    .reg_clk      (reg_domain_clk),
    .reg_rst_n    (reg_domain_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .core_clk     (clk_top),
    .core_rst_n   (top_rst_n),
    .access_start (access_start),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  fbc_cfg_master u_cfg_master (
    .clk          (clk_top),
    .rst_n        (top_rst_n),
    .access_start (access_start),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .timer_write  (timer_write),
    .timer_addr   (timer_addr),
    .timer_wdata  (timer_wdata),
    .timer_rdata  (timer_rdata),
    .timer_run    (timer_run),
    .overrun      (overrun),
    .beam_error   (beam_error),
    .mbist_status (mbist_status),
    .gain         (gain),
    .sched_start  (sched_start),
    .sched_we     (sched_we),
    .sched_addr   (sched_addr),
    .sched_wdata  (sched_wdata),
    .sched_done   (sched_done),
    .sched_rdata  (sched_rdata),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata)
  );

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------

  logic [3:0][2:0] part_fail;

  fbc_mbist_ctrl u_mbist (
    .clk          (clk_top),
    .rst_n        (top_rst_n),
    .mbist_mode   (mbist_mode),
    .mbist_start  (mbist_start),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .mbist_status (mbist_status),
    .bist_en      (bist_en),
    .bist_req     (bist_req),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clr     (bist_clr),
    .part_fail    (part_fail),
    .sched_fail   (sched_fail)
  );

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------

  // The top's own chains are stitched by the flow
  assign scan_out[1:0] = 2'b00;

  fbc_part u_part0 (
    .clk        (clk_part[0]),
    .rst_n      (core_rst_n),
    .rx_i       (spine_i[0]),
    .rx_q       (spine_q[0]),
    .rx_valid   (spine_valid[0]),
    .ref_i      (ref_i[0]),
    .ref_q      (ref_q[0]),
    .ref_valid  (ref_valid[0]),
    .err_i      (err_i[0]),
    .err_q      (err_q[0]),
    .err_valid  (err_valid[0]),
    .tdd_load   (tdd_load[0]),
    .tdd_switch (tdd_switch[0]),
    .tdd_dir    (tdd_dir[0]),
    .tdd_beam   (tdd_beam[0]),
    .tdd_guard  (tdd_guard[0]),
    .cfg_req    (cfg_req[0]),
    .cfg_we     (cfg_we[0]),
    .cfg_addr   (cfg_addr[0]),
    .cfg_wdata  (cfg_wdata[0]),
    .cfg_ack    (cfg_ack[0]),
    .cfg_rdata  (cfg_rdata[0]),
    .mbist_en   (bist_en),
    .mbist_req  (bist_req),
    .mbist_we   (bist_we),
    .mbist_addr (bist_addr),
    .mbist_data (bist_data),
    .mbist_clr  (bist_clr),
    .mbist_fail (part_fail[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en_q),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  fbc_part u_part1 (
    .clk        (clk_part[1]),
    .rst_n      (core_rst_n),
    .rx_i       (spine_i[1]),
    .rx_q       (spine_q[1]),
    .rx_valid   (spine_valid[1]),
    .ref_i      (ref_i[1]),
    .ref_q      (ref_q[1]),
    .ref_valid  (ref_valid[1]),
    .err_i      (err_i[1]),
    .err_q      (err_q[1]),
    .err_valid  (err_valid[1]),
    .tdd_load   (tdd_load[1]),
    .tdd_switch (tdd_switch[1]),
    .tdd_dir    (tdd_dir[1]),
    .tdd_beam   (tdd_beam[1]),
    .tdd_guard  (tdd_guard[1]),
    .cfg_req    (cfg_req[1]),
    .cfg_we     (cfg_we[1]),
    .cfg_addr   (cfg_addr[1]),
    .cfg_wdata  (cfg_wdata[1]),
    .cfg_ack    (cfg_ack[1]),
    .cfg_rdata  (cfg_rdata[1]),
    .mbist_en   (bist_en),
    .mbist_req  (bist_req),
    .mbist_we   (bist_we),
    .mbist_addr (bist_addr),
    .mbist_data (bist_data),
    .mbist_clr  (bist_clr),
    .mbist_fail (part_fail[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en_q),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  fbc_part u_part2 (
    .clk        (clk_part[2]),
    .rst_n      (core_rst_n),
    .rx_i       (spine_i[2]),
    .rx_q       (spine_q[2]),
    .rx_valid   (spine_valid[2]),
    .ref_i      (ref_i[2]),
    .ref_q      (ref_q[2]),
    .ref_valid  (ref_valid[2]),
    .err_i      (err_i[2]),
    .err_q      (err_q[2]),
    .err_valid  (err_valid[2]),
    .tdd_load   (tdd_load[2]),
    .tdd_switch (tdd_switch[2]),
    .tdd_dir    (tdd_dir[2]),
    .tdd_beam   (tdd_beam[2]),
    .tdd_guard  (tdd_guard[2]),
    .cfg_req    (cfg_req[2]),
    .cfg_we     (cfg_we[2]),
    .cfg_addr   (cfg_addr[2]),
    .cfg_wdata  (cfg_wdata[2]),
    .cfg_ack    (cfg_ack[2]),
    .cfg_rdata  (cfg_rdata[2]),
    .mbist_en   (bist_en),
    .mbist_req  (bist_req),
    .mbist_we   (bist_we),
    .mbist_addr (bist_addr),
    .mbist_data (bist_data),
    .mbist_clr  (bist_clr),
    .mbist_fail (part_fail[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en_q),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  fbc_part u_part3 (
    .clk        (clk_part[3]),
    .rst_n      (core_rst_n),
    .rx_i       (spine_i[3]),
    .rx_q       (spine_q[3]),
    .rx_valid   (spine_valid[3]),
    .ref_i      (ref_i[3]),
    .ref_q      (ref_q[3]),
    .ref_valid  (ref_valid[3]),
    .err_i      (err_i[3]),
    .err_q      (err_q[3]),
    .err_valid  (err_valid[3]),
    .tdd_load   (tdd_load[3]),
    .tdd_switch (tdd_switch[3]),
    .tdd_dir    (tdd_dir[3]),
    .tdd_beam   (tdd_beam[3]),
    .tdd_guard  (tdd_guard[3]),
    .cfg_req    (cfg_req[3]),
    .cfg_we     (cfg_we[3]),
    .cfg_addr   (cfg_addr[3]),
    .cfg_wdata  (cfg_wdata[3]),
    .cfg_ack    (cfg_ack[3]),
    .cfg_rdata  (cfg_rdata[3]),
    .mbist_en   (bist_en),
    .mbist_req  (bist_req),
    .mbist_we   (bist_we),
    .mbist_addr (bist_addr),
    .mbist_data (bist_data),
    .mbist_clr  (bist_clr),
    .mbist_fail (part_fail[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en_q),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8])
  );

endmodule
