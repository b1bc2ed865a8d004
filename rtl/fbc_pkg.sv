// ============================================================================
// fbc_pkg.sv
// Sizing constants and register map of the canceller
// ============================================================================
package fbc_pkg;

  // Sizing
  localparam int TAPS        = 6;
  localparam int MULT_SETS   = (TAPS + 1) / 2;
  localparam int BEAMS       = 48;

  // Sample and coefficient formats
  localparam int SAMPLE_W    = 12;
  localparam int COEF_W      = 16;
  localparam int EST_W       = 18;
  localparam int GAIN_W      = 16;

  // Estimate pipeline
  // Estimates run this many samples ahead of the RX sample that uses them.
  localparam int EST_LEAD    = 3;
  // Least bulk delay: the reference must be in the delay line before it is read.
  localparam int DELAY_MIN   = 9;
  localparam int DELAY_RESET = 64;

  // Partition register map (cfg_addr, word addresses)
  localparam logic [11:0] P_CTRL        = 12'h000;
  localparam logic [11:0] P_DELAY       = 12'h001;
  localparam logic [11:0] P_STATUS      = 12'h002;
  localparam logic [11:0] P_BANKS       = 12'h003;
  localparam logic [11:0] P_SWAP_CYCLES = 12'h004;
  localparam logic [11:0] P_INFO        = 12'h005;
  localparam logic [2:0]  P_DL_WINDOW   = 3'b100;  // cfg_addr[11:9], 0x800 to 0x9FF
  localparam logic [2:0]  P_UL_WINDOW   = 3'b101;  // cfg_addr[11:9], 0xA00 to 0xBFF

  // Top register map (reg_addr with reg_addr[15:12] == 0)
  localparam logic [11:0] T_ID          = 12'h000;
  localparam logic [11:0] T_CTRL        = 12'h001;
  localparam logic [11:0] T_STATUS      = 12'h002;
  localparam logic [11:0] T_SLOT_LEN    = 12'h003;
  localparam logic [11:0] T_GUARD_LEN   = 12'h004;
  localparam logic [11:0] T_LOAD_LEAD   = 12'h005;
  localparam logic [11:0] T_SCHED_LEN   = 12'h006;
  localparam logic [11:0] T_TIMER_STATE = 12'h007;
  localparam logic [11:0] T_GAIN0       = 12'h008;
  localparam logic [11:0] T_MBIST       = 12'h010;
  localparam logic [3:0]  T_SCHED_PAGE  = 4'h1;    // reg_addr[11:8], 0x0100 to 0x01FF

  // Timer limits
  localparam int SLOT_LEN_MIN   = 512;
  localparam int GUARD_LEN_MIN  = 24;
  localparam int LOAD_LEAD_MIN  = 16;
  localparam int FIRST_SWITCH   = 16;

  // Identification
  localparam logic [31:0] CHIP_ID = {16'hFBC1, 8'h00, 8'(TAPS)};

endpackage
