// ============================================================================
// fbc_scan_top_tb.sv
// Staggered scan shift through the ten chains of the top
// ============================================================================
`timescale 1ns / 1ps

module fbc_scan_top_tb;

  import fbc_scan_pkg::*;

  localparam real CORE_PERIOD = 8.0;
  localparam int  GROUPS      = 5;
  localparam int  CHAINS      = 2 * GROUPS;
  localparam int  PHASES      = 5;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic core_clk = 1'b0;
  logic reg_clk  = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #25.0 reg_clk = ~reg_clk;

  logic              core_rst_n = 1'b0;
  logic              reg_rst_n  = 1'b0;
  logic              test_mode  = 1'b0;
  logic              scan_en    = 1'b0;
  logic [CHAINS-1:0] scan_in    = '0;

  wire  [47:0]       tx_i;
  wire  [47:0]       tx_q;
  wire  [3:0]        tx_valid;
  wire               tx_dir;
  wire               tx_guard;
  wire               reg_ack;
  wire  [31:0]       reg_rdata;
  wire  [CHAINS-1:0] scan_out;
  wire               test_phase0;
  wire               mbist_done;
  wire               mbist_fail;

  fbc_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .rx_i        (48'd0),
    .rx_q        (48'd0),
    .rx_valid    (4'd0),
    .rx_frame    (1'b0),
    .tx_i        (tx_i),
    .tx_q        (tx_q),
    .tx_valid    (tx_valid),
    .tx_dir      (tx_dir),
    .tx_guard    (tx_guard),
    .reg_req     (1'b0),
    .reg_we      (1'b0),
    .reg_addr    (16'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .test_phase0 (test_phase0),
    .mbist_mode  (1'b0),
    .mbist_start (1'b0),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int errors = 0;
  int seed   = 1;

  task automatic fail(string text);
    errors++;
    $error("scan shift: %s", text);
  endtask

  // ==========================================================================
  // Group clocks
  // ==========================================================================

  // The pulses are counted at the outputs of the five group clock gates.
  wire [GROUPS-1:0] group_clk = {
    dut.\u_tcc.u_gate_p3.u_icg .GCLK,
    dut.\u_tcc.u_gate_p2.u_icg .GCLK,
    dut.\u_tcc.u_gate_p1.u_icg .GCLK,
    dut.\u_tcc.u_gate_p0.u_icg .GCLK,
    dut.\u_tcc.u_gate_top.u_icg .GCLK
  };

  int pulses [GROUPS];
  int counted [GROUPS];

  bit running = 1'b0;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_count
    always @(posedge group_clk[g]) begin
      if (running) pulses[g]++;
    end
  end

  // ==========================================================================
  // Tester
  // ==========================================================================

  // The controller compares its registered copy of scan_en at the start of
  // phase 0, so the level that the edge at the end of phase 3 takes decides
  // the next rotation. A move in phase 4 counts one rotation later.
  typedef enum {IDLE, SHIFT, CAPTURE} rotation_t;

  rotation_t rotation      = IDLE;
  logic      decided       = 1'b0;
  logic      enable        = 1'b0;
  logic      phase0_before = 1'b0;
  int        phase         = 0;
  int        rotations     = 0;
  int        expected      = 0;
  int        kinds [3];

  // Moves of scan_en: rotation, phase and level
  typedef struct {
    int   rotation;
    int   phase;
    logic level;
  } move_t;

  move_t     moves [$];
  int        moves_done [PHASES];

  scan_chain chains [CHAINS];
  int        shifts  = 0;
  int        planned = 0;
  bit        loading = 1'b0;

  // A shift or capture rotation gives every group one edge, which the gates
  // must have passed by the phase 0 that follows.
  task automatic check_pulses();
    int wanted;
    wanted = (rotation == IDLE) ? 0 : 1;
    for (int g = 0; g < GROUPS; g++) begin
      if (pulses[g] - counted[g] != wanted) begin
        fail($sformatf("group %0d got %0d pulses in %s rotation %0d",
                       g, pulses[g] - counted[g], rotation.name(), rotations));
      end
      counted[g] = pulses[g];
    end
    expected += wanted;
  endtask

  task automatic start_rotation();
    check_pulses();
    rotations++;
    if (decided !== enable) begin
      rotation = IDLE;
      enable   = decided;
    end else begin
      rotation = enable ? SHIFT : CAPTURE;
    end
    kinds[int'(rotation)]++;
    if (loading && rotation == CAPTURE) fail($sformatf("capture rotation %0d during the load", rotations));
  endtask

  // Unload what the last shift rotations moved out, then drive the next bits
  // ahead of the first group's pulse at the end of phase 0.
  task automatic shift_step();
    foreach (chains[c]) begin
      chains[c].unloaded.push_back(scan_out[c]);
      scan_in[c] = chains[c].pattern[shifts];
    end
    shifts++;
  endtask

  // Fall and rise at the same phase one rotation apart give two idle
  // rotations and no capture, wherever the phase lies.
  task automatic plan_move(int at_phase);
    moves.push_back('{rotation: rotations,     phase: at_phase, level: 1'b0});
    moves.push_back('{rotation: rotations + 1, phase: at_phase, level: 1'b1});
  endtask

  task automatic apply_moves();
    while (moves.size() > 0 && moves[0].rotation == rotations && moves[0].phase == phase) begin
      scan_en = moves[0].level;
      if (loading) moves_done[phase]++;
      void'(moves.pop_front());
    end
  endtask

  // A rotation starts where test_phase0 rises. It stays high through reset,
  // and the first rotation after the release is the reset's idle one.
  always @(negedge core_clk) begin
    phase = (test_phase0 === 1'b1) ? 0 : phase + 1;
    if (running) begin
      if (phase >= PHASES) begin
        fail($sformatf("test_phase0 missing after phase %0d", phase - 1));
        phase = 0;
      end
      if (phase == 0 && !phase0_before) begin
        start_rotation();
        if (loading && rotation == SHIFT && shifts < planned) begin
          shift_step();
          if (moves.size() == 0 && shifts % (planned / 6) == planned / 12) begin
            plan_move((shifts / (planned / 6)) % PHASES);
          end
        end
      end
      apply_moves();
      if (phase == 3) decided = scan_en;
    end
    phase0_before = (test_phase0 === 1'b1);
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int listed [CHAINS];
    int last;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    foreach (listed[c]) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), listed[c]) || listed[c] < 1) begin
        fail($sformatf("no listed length for chain %0d", c));
        listed[c] = 1;
      end
    end
    planned = 2 * (listed.max()[0] + MARGIN);
    foreach (chains[c]) begin
      chains[c] = new($sformatf("scan_in[%0d] to scan_out[%0d]", c, c), listed[c], planned);
    end

    // Scan entry as the specification orders it
    repeat (5) @(negedge core_clk);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    running    = 1'b1;

    // Three capture rotations from the drawn start state
    wait (rotations == 2);
    moves.push_back('{rotation: 2, phase: 1, level: 1'b0});
    moves.push_back('{rotation: 6, phase: 2, level: 1'b1});
    wait (rotations == 9);
    loading = 1'b1;

    wait (shifts == planned);
    last = rotations;
    wait (rotations > last);
    loading = 1'b0;
    running = 1'b0;

    foreach (chains[c]) begin
      chains[c].measure();
      $display("scan shift: %s", chains[c].verdict());
      if (chains[c].measured != chains[c].listed) fail(chains[c].verdict());
    end
    foreach (moves_done[p]) begin
      if (moves_done[p] == 0) fail($sformatf("scan_en never moved in phase %0d during the load", p));
    end

    $display("scan shift: fbc_top, seed %0d, %0d shifts in %0d rotations (%0d idle, %0d capture)",
             seed, shifts, rotations, kinds[int'(IDLE)], kinds[int'(CAPTURE)]);
    $display("scan shift: scan_en moves during the load by phase %0d %0d %0d %0d %0d",
             moves_done[0], moves_done[1], moves_done[2], moves_done[3], moves_done[4]);
    $display("scan shift: pulses by group %0d %0d %0d %0d %0d, expected %0d",
             pulses[0], pulses[1], pulses[2], pulses[3], pulses[4], expected);
    if (errors == 0) $display("SCAN SHIFT PASS");
    else             $display("SCAN SHIFT FAIL");
    $finish;
  end

  initial begin
    #10ms;
    fail("watchdog");
    $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
