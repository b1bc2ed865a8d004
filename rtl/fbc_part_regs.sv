// ============================================================================
// fbc_part_regs.sv
// Configuration slave and partition registers
// ============================================================================
module fbc_part_regs
  import fbc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Configuration bus, from the input registers
  input  logic                  cfg_req,
  input  logic                  cfg_we,
  input  logic [11:0]           cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_ack,
  output logic [31:0]           cfg_rdata,

  // Control
  output logic                  adapt_en,
  output logic [4:0]            mu_shift,
  output logic [8:0]            delay,
  output logic                  delay_write,

  // Status events
  input  logic                  rx_overrun,
  input  logic                  ref_overrun,
  input  logic                  beam_err,
  input  logic                  switch_err,
  input  logic                  ref_late,

  // Bank state
  input  logic [1:0]            loaded,
  input  logic [1:0]            bank_dir,
  input  logic [1:0][5:0]       bank_beam,
  input  logic                  active,
  input  logic                  swap_busy,
  input  logic [7:0]            swap_cycles,

  // SRAM window
  input  logic                  in_bist,
  input  logic                  func_allowed,
  output logic                  window_req,
  output logic                  window_we,
  output logic                  window_macro,
  output logic [8:0]            window_addr,
  output logic [31:0]           window_wdata,
  input  logic                  window_grant,
  input  logic [1:0][31:0]      ram_dout_q
);

  localparam logic [31:0] INFO_WORD = {16'h0000, 8'(DELAY_MIN), 8'(TAPS)};
  localparam logic [8:0]  DELAY_LEAST = 9'(DELAY_MIN);

  // Address decode
  logic is_window;
  logic hit_ctrl;
  logic hit_delay;
  logic hit_status;

  assign is_window  = cfg_addr[11:9] == P_DL_WINDOW || cfg_addr[11:9] == P_UL_WINDOW;
  assign hit_ctrl   = cfg_addr == P_CTRL;
  assign hit_delay  = cfg_addr == P_DELAY;
  assign hit_status = cfg_addr == P_STATUS;

  // Registers
  logic [4:0] status;
  logic       reg_write;

  assign reg_write = cfg_req && cfg_we && !is_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt_en    <= 1'b0;
      mu_shift    <= 5'd12;
      delay       <= 9'(DELAY_RESET);
      delay_write <= 1'b0;
    end else begin
      delay_write <= reg_write && hit_delay;
      if (reg_write && hit_ctrl) begin
        adapt_en <= cfg_wdata[0];
        mu_shift <= cfg_wdata[12:8];
      end
      if (reg_write && hit_delay) begin
        delay <= (cfg_wdata[8:0] < DELAY_LEAST) ? DELAY_LEAST : cfg_wdata[8:0];
      end
    end
  end

  // Sticky status, an event wins over a clear in the same cycle
  logic [4:0] events;
  logic [4:0] clears;

  assign events = {ref_late, switch_err, beam_err, ref_overrun, rx_overrun};
  assign clears = (reg_write && hit_status) ? cfg_wdata[4:0] : 5'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~clears) | events;
    end
  end

  // Register read
  logic [31:0] banks_word;
  logic [31:0] read_word;

  assign banks_word = {swap_busy, 1'b0, bank_beam[!active], 6'b0, bank_dir[!active], loaded[!active],
                       2'b0, bank_beam[active], 6'b0, bank_dir[active], loaded[active]};

  always_comb begin
    read_word = '0;
    unique case (cfg_addr)
      P_CTRL:        read_word = {19'b0, mu_shift, 7'b0, adapt_en};
      P_DELAY:       read_word = {23'b0, delay};
      P_STATUS:      read_word = {27'b0, status};
      P_BANKS:       read_word = banks_word;
      P_SWAP_CYCLES: read_word = {24'b0, swap_cycles};
      P_INFO:        read_word = INFO_WORD;
      default:       read_word = '0;
    endcase
  end

  // Window access: wait for the grant, then for the data beside the macro
  logic       window_wait;
  logic [3:1] access_pipe;
  logic       access_blocked;
  logic       window_done;
  logic       window_zero;

  assign window_req   = window_wait && !in_bist;
  assign window_we    = cfg_we;
  assign window_macro = cfg_addr[9];
  assign window_addr  = cfg_addr[8:0];
  assign window_wdata = cfg_wdata;
  assign window_done  = access_pipe[3];
  assign window_zero  = window_wait && in_bist;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_wait    <= 1'b0;
      access_pipe    <= '0;
      access_blocked <= 1'b0;
    end else begin
      access_pipe <= {access_pipe[2:1], window_req && window_grant};
      if (cfg_req && is_window && !in_bist) begin
        window_wait <= 1'b1;
      end else if (window_grant || in_bist) begin
        window_wait <= 1'b0;
      end
      // The macro access is in the cycle after the grant
      if (access_pipe[1]) begin
        access_blocked <= !func_allowed;
      end
    end
  end

  // Acknowledge and read data
  logic        ack_now;
  logic [31:0] ack_data;

  always_comb begin
    ack_now  = 1'b0;
    ack_data = '0;
    if (cfg_req && (!is_window || in_bist)) begin
      ack_now  = 1'b1;
      ack_data = (cfg_we || is_window) ? '0 : read_word;
    end else if (window_zero) begin
      ack_now = 1'b1;
    end else if (window_done) begin
      ack_now  = 1'b1;
      ack_data = (cfg_we || access_blocked || in_bist) ? '0 : ram_dout_q[cfg_addr[9]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= ack_now;
      if (ack_now) begin
        cfg_rdata <= ack_data;
      end
    end
  end

  // One access at a time on the configuration bus
  one_access : assert property (
    @(posedge clk) disable iff (!rst_n) cfg_req |-> !window_wait && access_pipe == '0
  );

endmodule
