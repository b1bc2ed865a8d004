// ============================================================================
// fbc_rx_port.sv
// RX port register, overrun filter and RX spine
// ============================================================================
module fbc_rx_port
  import fbc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [4*SAMPLE_W-1:0]        rx_i,
  input  logic [4*SAMPLE_W-1:0]        rx_q,
  input  logic [3:0]                   rx_valid,
  input  logic                         rx_frame,

  output logic                         sample_accepted,
  output logic                         frame_accepted,
  output logic [3:0]                   overrun,

  output logic [3:0][SAMPLE_W-1:0]     spine_i,
  output logic [3:0][SAMPLE_W-1:0]     spine_q,
  output logic [3:0]                   spine_valid
);

  logic [4*SAMPLE_W-1:0] port_i;
  logic [4*SAMPLE_W-1:0] port_q;
  logic [3:0]            port_valid;
  logic                  port_frame;
  logic [3:0]            accepted;
  logic [3:0]            accepted_last;

  // Port register
  always_ff @(posedge clk) begin
    port_i <= rx_i;
    port_q <= rx_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= '0;
      port_frame <= 1'b0;
    end else begin
      port_valid <= rx_valid;
      port_frame <= rx_frame;
    end
  end

  // Overrun filter
  assign accepted = port_valid & ~accepted_last;
  assign overrun  = port_valid & accepted_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_last <= '0;
    end else begin
      accepted_last <= accepted;
    end
  end

  assign sample_accepted = accepted[0];
  assign frame_accepted  = accepted[0] & port_frame;

  // RX spine
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      spine_i[p] <= port_i[p*SAMPLE_W +: SAMPLE_W];
      spine_q[p] <= port_q[p*SAMPLE_W +: SAMPLE_W];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spine_valid <= '0;
    end else begin
      spine_valid <= accepted;
    end
  end

  no_back_to_back : assert property (
    @(posedge clk) disable iff (!rst_n) (spine_valid & accepted) == '0
  );

endmodule
