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

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Phase counter: never six cycles in a row without a single phase
  phase_recovers : assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    one_hot || $past(one_hot, 1) || $past(one_hot, 2) || $past(one_hot, 3)
            || $past(one_hot, 4) || $past(one_hot, 5)
  );

  phase_rotates : assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    one_hot |=> phase == {$past(phase[PHASES-2:0]), $past(phase[PHASES-1])}
  );

  phase0_shown : assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    test_phase0 == phase[0]
  );

  // Gate enables by rotation
  rotation_whole : assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    $changed(rotation) |-> phase[0]
  );

  rotation_follows_enable : assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    rotation != IDLE |-> rotation == (scan_en_q ? SHIFT : CAPTURE)
  );

  shift_gates : assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    test_mode && rotation == SHIFT |-> gate_open == phase
  );

  capture_gates : assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    test_mode && rotation == CAPTURE |-> gate_open == (phase[0] ? {PHASES{1'b1}} : '0)
  );

  idle_gates : assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    test_mode && rotation == IDLE |-> gate_open == '0
  );

  // Registered scan enable
  scan_enable_in_idle : assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    $changed(scan_en_q) |-> $past(phase[0] && rotation == IDLE)
  );

  // Pulses are compared a rotation at a time. The enable changes only inside
  // an idle rotation, which has no pulse, so equal rotations give equal counts
  // between two changes.
  for (genvar g = 1; g < PHASES; g++) begin : gen_pulses
    equal_pulses : assert property (
      @(posedge core_clk) disable iff (!core_rst_n)
      test_mode && phase[PHASES-1] |->
        $countones({gate_open[g], $past(gate_open[g], 1), $past(gate_open[g], 2),
                    $past(gate_open[g], 3), $past(gate_open[g], 4)})
        == $countones({gate_open[0], $past(gate_open[0], 1), $past(gate_open[0], 2),
                       $past(gate_open[0], 3), $past(gate_open[0], 4)})
    );
  end

endmodule
