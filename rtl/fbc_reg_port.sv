// ============================================================================
// fbc_reg_port.sv
// Register port and its crossing into the core
// ============================================================================
module fbc_reg_port (
  // Register domain
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core domain
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        access_start,
  output logic        access_we,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // ---------------------------------------------------------------------------
  // Register side
  // ---------------------------------------------------------------------------

  logic        command_we;
  logic [15:0] command_addr;
  logic [31:0] command_wdata;
  logic        request_level;
  logic        ack_level;
  logic        ack_seen;
  logic        take_request;
  logic [31:0] core_rdata;

  // A new request waits until the core side is seen idle.
  assign take_request = reg_req & ~request_level & ~reg_ack & ~ack_seen;

  // Command registers, held for the whole access
  always_ff @(posedge reg_clk) begin
    if (take_request) begin
      command_we    <= reg_we;
      command_addr  <= reg_addr;
      command_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request_level <= 1'b0;
      reg_ack       <= 1'b0;
      reg_rdata     <= '0;
    end else if (take_request) begin
      request_level <= 1'b1;
    end else if (request_level && !reg_ack && ack_seen) begin
      reg_ack   <= 1'b1;
      reg_rdata <= core_rdata;
    end else if (reg_ack && !reg_req) begin
      request_level <= 1'b0;
      reg_ack       <= 1'b0;
      reg_rdata     <= '0;
    end
  end

  // The stages start at the busy value, so a register reset waits for the core.
  fbc_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (ack_level),
    .q     (ack_seen)
  );

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  logic request_seen;
  logic take_access;
  logic busy;
  logic dropped;

  fbc_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request_level),
    .q     (request_seen)
  );

  assign take_access = request_seen & ~ack_level & ~busy;

  // The command registers are stable whenever the request level is seen.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_we    <= 1'b0;
      access_addr  <= '0;
      access_wdata <= '0;
    end else if (take_access) begin
      access_we    <= command_we;
      access_addr  <= command_addr;
      access_wdata <= command_wdata;
    end
  end

  // An access whose request level falls before it ends belongs to a register
  // reset. It still completes in the core, but no acknowledge is raised for it.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_start <= 1'b0;
      busy         <= 1'b0;
      dropped      <= 1'b0;
      ack_level    <= 1'b0;
    end else begin
      access_start <= take_access;
      if (take_access) begin
        busy    <= 1'b1;
        dropped <= 1'b0;
      end else if (busy) begin
        if (!request_seen) begin
          dropped <= 1'b1;
        end
        if (access_done) begin
          busy <= 1'b0;
          if (request_seen && !dropped) begin
            ack_level  <= 1'b1;
          end
        end
      end else if (ack_level && !request_seen) begin
        ack_level <= 1'b0;
      end
    end
  end

  // Read data hold register
  // It has no reset: an acknowledge already on its way through the
  // synchronizer when the core is reset must still carry the data it answers.
  always_ff @(posedge core_clk) begin
    if (busy && access_done && request_seen && !dropped) begin
      core_rdata <= access_rdata;
    end
  end

  one_access_at_a_time : assert property (
    @(posedge core_clk) disable iff (!core_rst_n) access_start |-> !ack_level
  );

endmodule
