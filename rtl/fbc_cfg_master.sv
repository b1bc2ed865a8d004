// ============================================================================
// fbc_cfg_master.sv
// Address decode, top registers and partition bus master
// ============================================================================
module fbc_cfg_master
  import fbc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Accesses from the register port
  input  logic                  access_start,
  input  logic                  access_we,
  input  logic [15:0]           access_addr,
  input  logic [31:0]           access_wdata,
  output logic                  access_done,
  output logic [31:0]           access_rdata,

  // Timer registers
  output logic                  timer_write,
  output logic [11:0]           timer_addr,
  output logic [15:0]           timer_wdata,
  input  logic [31:0]           timer_rdata,
  input  logic                  timer_run,

  // Status sources
  input  logic [3:0]            overrun,
  input  logic                  beam_error,
  input  logic [31:0]           mbist_status,

  output logic [3:0][GAIN_W-1:0] gain,

  // Schedule window
  output logic                  sched_start,
  output logic                  sched_we,
  output logic [7:0]            sched_addr,
  output logic [31:0]           sched_wdata,
  input  logic                  sched_done,
  input  logic [31:0]           sched_rdata,

  // Partition configuration buses
  output logic [3:0]            cfg_req,
  output logic [3:0]            cfg_we,
  output logic [3:0][11:0]      cfg_addr,
  output logic [3:0][31:0]      cfg_wdata,
  input  logic [3:0]            cfg_ack,
  input  logic [3:0][31:0]      cfg_rdata
);

  localparam logic [GAIN_W-1:0] GAIN_RESET = GAIN_W'(16'h1000);
  localparam logic [11:0]       T_GAIN1    = T_GAIN0 + 12'd1;
  localparam logic [11:0]       T_GAIN2    = T_GAIN0 + 12'd2;
  localparam logic [11:0]       T_GAIN3    = T_GAIN0 + 12'd3;

  // Decode
  logic       top_page;
  logic       partition_page;
  logic [1:0] partition;
  logic       sched_page;
  logic [3:0] gain_select;
  logic       status_select;

  assign top_page       = (access_addr[15:12] == 4'd0);
  assign partition_page = (access_addr[15:12] >= 4'd1) && (access_addr[15:12] <= 4'd4);
  assign partition      = 2'(access_addr[15:12] - 4'd1);
  assign sched_page     = top_page && (access_addr[11:8] == T_SCHED_PAGE);
  assign status_select  = top_page && (access_addr[11:0] == T_STATUS);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      gain_select[k] = top_page && (access_addr[11:0] == T_GAIN0 + 12'(k));
    end
  end

  assign timer_write = access_start && access_we && top_page;
  assign timer_addr  = access_addr[11:0];
  assign timer_wdata = access_wdata[15:0];

  assign sched_start = access_start && sched_page;
  assign sched_we    = access_we;
  assign sched_addr  = access_addr[7:0];
  assign sched_wdata = access_wdata;

  // Top registers
  logic [3:0] overrun_flags;
  logic       beam_error_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain            <= {4{GAIN_RESET}};
      overrun_flags   <= '0;
      beam_error_flag <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (access_start && access_we && gain_select[k]) begin
          gain[k] <= access_wdata[GAIN_W-1:0];
        end
      end
      if (access_start && access_we && status_select) begin
        overrun_flags   <= (overrun_flags & ~access_wdata[3:0]) | overrun;
        beam_error_flag <= (beam_error_flag & ~access_wdata[4]) | beam_error;
      end else begin
        overrun_flags   <= overrun_flags | overrun;
        beam_error_flag <= beam_error_flag | beam_error;
      end
    end
  end

  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = '0;
    if (top_page) begin
      case (access_addr[11:0])
        T_ID        : local_rdata = CHIP_ID;
        T_STATUS    : local_rdata = {23'd0, timer_run, 3'd0, beam_error_flag, overrun_flags};
        T_GAIN0     : local_rdata = {16'd0, gain[0]};
        T_GAIN1     : local_rdata = {16'd0, gain[1]};
        T_GAIN2     : local_rdata = {16'd0, gain[2]};
        T_GAIN3     : local_rdata = {16'd0, gain[3]};
        T_MBIST     : local_rdata = mbist_status;
        default     : local_rdata = timer_rdata;
      endcase
    end
  end

  // Partition boundary registers
  logic [3:0]       ack_q;
  logic [3:0][31:0] rdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q   <= '0;
      rdata_q <= '0;
    end else begin
      ack_q   <= cfg_ack;
      rdata_q <= cfg_rdata;
    end
  end

  // Access sequencing
  typedef enum logic [1:0] {
    READY,
    PARTITION,
    SCHEDULE
  } phase_t;

  phase_t     phase;
  logic [1:0] target;
  logic       target_we;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= READY;
      target       <= '0;
      target_we    <= 1'b0;
      access_done  <= 1'b0;
      access_rdata <= '0;
      cfg_req      <= '0;
      cfg_we       <= '0;
      cfg_addr     <= '0;
      cfg_wdata    <= '0;
    end else begin
      access_done <= 1'b0;
      cfg_req     <= '0;
      case (phase)
        READY : begin
          if (access_start) begin
            target    <= partition;
            target_we <= access_we;
            if (partition_page) begin
              phase                <= PARTITION;
              cfg_req[partition]   <= 1'b1;
              cfg_we[partition]    <= access_we;
              cfg_addr[partition]  <= access_addr[11:0];
              cfg_wdata[partition] <= access_wdata;
            end else if (sched_page) begin
              phase <= SCHEDULE;
            end else begin
              access_done  <= 1'b1;
              access_rdata <= access_we ? '0 : local_rdata;
            end
          end
        end
        PARTITION : begin
          if (ack_q[target]) begin
            phase        <= READY;
            access_done  <= 1'b1;
            access_rdata <= target_we ? '0 : rdata_q[target];
          end
        end
        SCHEDULE : begin
          if (sched_done) begin
            phase        <= READY;
            access_done  <= 1'b1;
            access_rdata <= target_we ? '0 : sched_rdata;
          end
        end
        default : begin
          phase <= READY;
        end
      endcase
    end
  end

endmodule
