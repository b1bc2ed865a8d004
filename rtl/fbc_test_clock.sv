// ============================================================================
// fbc_test_clock.sv
// Stagger phase counter and group clock gates
// ============================================================================
module fbc_test_clock (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       test_mode,
  input  logic       scan_en,

  output logic       clk_top,
  output logic [3:0] clk_part,
  output logic       scan_en_q,
  output logic       test_phase0
);

  localparam int PHASES = 5;

  typedef enum logic [1:0] {
    IDLE,
    SHIFT,
    CAPTURE
  } rotation_t;

  // Phase counter
  logic [PHASES-1:0] phase;
  logic [PHASES-1:0] next_phase;
  logic              one_hot;

  assign one_hot    = (phase != '0) && ((phase & (phase - PHASES'(1))) == '0);
  assign next_phase = one_hot ? {phase[PHASES-2:0], phase[PHASES-1]} : PHASES'(1);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase       <= PHASES'(1);
      test_phase0 <= 1'b1;
    end else begin
      phase       <= next_phase;
      test_phase0 <= next_phase[0];
    end
  end

  // Rotation choice at the start of phase 0
  logic       scan_en_sample;
  logic       rotation_start;
  rotation_t  rotation;
  logic       scan_en_next;
  logic       scan_en_change;

  assign rotation_start = next_phase[0];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      scan_en_sample <= 1'b0;
      rotation       <= IDLE;
      scan_en_next   <= 1'b0;
      scan_en_change <= 1'b0;
      scan_en_q      <= 1'b0;
    end else begin
      scan_en_sample <= scan_en;
      scan_en_change <= 1'b0;
      if (rotation_start) begin
        if (scan_en_sample != scan_en_q) begin
          rotation       <= IDLE;
          scan_en_next   <= scan_en_sample;
          scan_en_change <= 1'b1;
        end else begin
          rotation <= scan_en_q ? SHIFT : CAPTURE;
        end
      end
      // The enable moves one phase into the idle rotation, clear of the last
      // shift edge of group 4, and still a whole rotation ahead of the next pulse.
      if (scan_en_change) begin
        scan_en_q <= scan_en_next;
      end
    end
  end

  // Gate pattern: the gate passes the edge at the end of the cycle it is open in
  logic [PHASES-1:0] gate_open;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gate_open <= '0;
    end else if (rotation_start) begin
      gate_open <= '0;
      if (scan_en_sample == scan_en_q) begin
        gate_open <= scan_en_q ? PHASES'(1) : {PHASES{1'b1}};
      end
    end else if (rotation == SHIFT) begin
      gate_open <= next_phase;
    end else begin
      gate_open <= '0;
    end
  end

  // Group clock gates
  fbc_clock_gate u_gate_top (
    .clk         (core_clk),
    .enable      (gate_open[0]),
    .test_enable (~test_mode),
    .gated_clk   (clk_top)
  );

  fbc_clock_gate u_gate_p0 (
    .clk         (core_clk),
    .enable      (gate_open[1]),
    .test_enable (~test_mode),
    .gated_clk   (clk_part[0])
  );

  fbc_clock_gate u_gate_p1 (
    .clk         (core_clk),
    .enable      (gate_open[2]),
    .test_enable (~test_mode),
    .gated_clk   (clk_part[1])
  );

  fbc_clock_gate u_gate_p2 (
    .clk         (core_clk),
    .enable      (gate_open[3]),
    .test_enable (~test_mode),
    .gated_clk   (clk_part[2])
  );

  fbc_clock_gate u_gate_p3 (
    .clk         (core_clk),
    .enable      (gate_open[4]),
    .test_enable (~test_mode),
    .gated_clk   (clk_part[3])
  );

  single_phase : assert property (
    @(posedge core_clk) disable iff (!core_rst_n) one_hot
  );

endmodule
