// ============================================================================
// fbc_tb_pkg.sv
// Testbench constants, case formats and sample arithmetic
// ============================================================================
`timescale 1ns / 1ps

package fbc_tb_pkg;

  import fbc_pkg::TAPS;

  // Case program opcodes
  localparam logic [3:0] OP_SAMPLE = 4'd1;
  localparam logic [3:0] OP_WRITE  = 4'd2;
  localparam logic [3:0] OP_READ   = 4'd3;
  localparam logic [3:0] OP_IDLE   = 4'd4;
  localparam logic [3:0] OP_MARK   = 4'd5;
  localparam logic [3:0] OP_END    = 4'd15;

  localparam int PROG_DEPTH = 1 << 18;
  localparam int TX_DEPTH   = 1 << 18;

  // Contract figures
  localparam int RX_TX_LATENCY  = 8;
  localparam int SWAP_LIMIT     = 32;
  localparam int MARCH_CYCLES   = 5120;
  localparam int CORE_RESET_MIN = 4;
  localparam int REG_RESET_MIN  = 2;
  localparam int RELEASE_DROP   = 3;
  localparam int BEAMS          = 48;
  localparam int DELAY_LEAST    = 9;

  // Top registers
  localparam logic [15:0] R_ID          = 16'h0000;
  localparam logic [15:0] R_CTRL        = 16'h0001;
  localparam logic [15:0] R_STATUS      = 16'h0002;
  localparam logic [15:0] R_SLOT_LEN    = 16'h0003;
  localparam logic [15:0] R_GUARD_LEN   = 16'h0004;
  localparam logic [15:0] R_LOAD_LEAD   = 16'h0005;
  localparam logic [15:0] R_SCHED_LEN   = 16'h0006;
  localparam logic [15:0] R_TIMER_STATE = 16'h0007;
  localparam logic [15:0] R_GAIN0       = 16'h0008;
  localparam logic [15:0] R_MBIST       = 16'h0010;
  localparam logic [15:0] R_SCHED       = 16'h0100;

  // Partition registers
  localparam logic [11:0] PR_CTRL        = 12'h000;
  localparam logic [11:0] PR_DELAY       = 12'h001;
  localparam logic [11:0] PR_STATUS      = 12'h002;
  localparam logic [11:0] PR_BANKS       = 12'h003;
  localparam logic [11:0] PR_SWAP_CYCLES = 12'h004;
  localparam logic [11:0] PR_INFO        = 12'h005;
  localparam logic [11:0] PR_DL_COEF     = 12'h800;
  localparam logic [11:0] PR_UL_COEF     = 12'hA00;

  // Field values
  localparam logic [31:0] ID_VALUE    = {16'hFBC1, 8'h00, 8'(TAPS)};
  localparam logic [31:0] INFO_VALUE  = {16'h0000, 8'(DELAY_LEAST), 8'(TAPS)};
  localparam logic [31:0] GAIN_UNITY  = 32'h0000_1000;
  localparam logic [31:0] MBIST_DONE  = 32'h0001_0000;

  // Expected TX line of tx.hex
  typedef struct packed {
    logic [3:0]  valid;
    logic        guard;
    logic        dir;
    logic [47:0] q;
    logic [47:0] i;
  } tx_word_t;

  // Pending TX sample of the scoreboard
  typedef struct {
    longint   take;
    tx_word_t word;
    int       line;
    bit       whole;
    bit [3:0] data_known;
    bit       guard_known;
    bit       dir_known;
  } tx_expect_t;

  // Addresses
  function automatic logic [15:0] part_reg(int p, logic [11:0] offset);
    return {4'(p + 1), offset};
  endfunction

  function automatic logic [15:0] coef_addr(int p, bit uplink, int word);
    return part_reg(p, (uplink ? PR_UL_COEF : PR_DL_COEF) | 12'(word));
  endfunction

  // Register, reset value and writable bits
  typedef struct {
    logic [15:0] addr;
    logic [31:0] value;
    logic [31:0] writable;
  } reg_entry_t;

  localparam int TOP_REGS  = 13;
  localparam int PART_REGS = 6;

  function automatic reg_entry_t top_reg(int index);
    case (index)
      0:       return '{R_ID,          ID_VALUE,   32'h0000_0000};
      1:       return '{R_CTRL,        32'h0,      32'h0000_0001};
      2:       return '{R_STATUS,      32'h0,      32'h0000_0000};
      3:       return '{R_SLOT_LEN,    32'd30720,  32'h0000_FFFF};
      4:       return '{R_GUARD_LEN,   32'd1024,   32'h0000_FFFF};
      5:       return '{R_LOAD_LEAD,   32'd64,     32'h0000_00FF};
      6:       return '{R_SCHED_LEN,   32'd20,     32'h0000_01FF};
      7:       return '{R_TIMER_STATE, 32'h0,      32'h0000_0000};
      8:       return '{R_GAIN0,       GAIN_UNITY, 32'h0000_FFFF};
      9:       return '{R_GAIN0 + 1,   GAIN_UNITY, 32'h0000_FFFF};
      10:      return '{R_GAIN0 + 2,   GAIN_UNITY, 32'h0000_FFFF};
      11:      return '{R_GAIN0 + 3,   GAIN_UNITY, 32'h0000_FFFF};
      default: return '{R_MBIST,       32'h0,      32'h0000_0000};
    endcase
  endfunction

  function automatic reg_entry_t part_reg_entry(int p, int index);
    case (index)
      0:       return '{part_reg(p, PR_CTRL),        32'h0000_0C00, 32'h0000_1F01};
      1:       return '{part_reg(p, PR_DELAY),       32'd64,        32'h0000_01FF};
      2:       return '{part_reg(p, PR_STATUS),      32'h0,         32'h0000_0000};
      3:       return '{part_reg(p, PR_BANKS),       32'h0,         32'h0000_0000};
      4:       return '{part_reg(p, PR_SWAP_CYCLES), 32'h0,         32'h0000_0000};
      default: return '{part_reg(p, PR_INFO),        INFO_VALUE,    32'h0000_0000};
    endcase
  endfunction

  // Sample arithmetic
  function automatic logic [11:0] sat12(longint value);
    if (value > 2047) return 12'h7FF;
    if (value < -2048) return 12'h800;
    return value[11:0];
  endfunction

  // The estimate is zero whenever every coefficient is zero, so err equals rx.
  function automatic logic [11:0] gain_sample(logic [11:0] err, logic [15:0] gain);
    longint product;
    product = longint'($signed(err)) * longint'({1'b0, gain}) + 2048;
    return sat12(product >>> 12);
  endfunction

  // Timer clamps
  function automatic int slot_len_used(logic [31:0] value);
    return (value[15:0] < 512) ? 512 : int'(value[15:0]);
  endfunction

  function automatic int guard_len_used(logic [31:0] value);
    return (value[15:0] < 24) ? 24 : int'(value[15:0]);
  endfunction

  function automatic int load_lead_used(logic [31:0] value);
    return (value[7:0] < 16) ? 16 : int'(value[7:0]);
  endfunction

  function automatic int sched_len_used(logic [31:0] value);
    return (value[8:0] == 0 || value[8:0] > 256) ? 256 : int'(value[8:0]);
  endfunction

  function automatic logic [31:0] sched_entry(bit dir, int beam);
    return {18'h0, 6'(beam), 7'h0, dir};
  endfunction

endpackage
