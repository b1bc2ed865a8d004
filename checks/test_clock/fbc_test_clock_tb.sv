// ============================================================================
// fbc_test_clock_tb.sv
// Scan enable moves against the stagger clocks
// ============================================================================
`timescale 1ns / 1ps

module fbc_test_clock_tb;

  localparam int GROUPS     = 5;
  localparam int MOVE_LIMIT = 400;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic core_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic test_mode  = 1'b0;
  logic scan_en    = 1'b0;

  wire       clk_top;
  wire [3:0] clk_part;
  wire       scan_en_q;
  wire       test_phase0;

  always #4 core_clk = ~core_clk;

  fbc_test_clock dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .clk_top     (clk_top),
    .clk_part    (clk_part),
    .scan_en_q   (scan_en_q),
    .test_phase0 (test_phase0)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int errors = 0;

  task automatic fail(string text);
    errors++;
    $error("test clock: %s", text);
  endtask

  // ==========================================================================
  // Group pulses
  // ==========================================================================

  wire [GROUPS-1:0] group_clk = {clk_part, clk_top};

  int pulses [GROUPS];
  int pulses_total [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : gen_count
    always @(posedge group_clk[g]) begin
      if (test_mode) begin
        pulses[g]++;
        pulses_total[g]++;
      end
    end
  end

  // The tester counts phases from test_phase0 as a tester would.
  int phase_index = 0;

  always @(posedge core_clk) begin
    phase_index <= (test_phase0 === 1'b1) ? 1 : phase_index + 1;
  end

  // Every change of the registered enable closes a run of pulses.
  int enable_changes = 0;

  always @(scan_en_q) begin
    if (core_rst_n && test_mode) begin
      enable_changes++;
      for (int g = 1; g < GROUPS; g++) begin
        if (pulses[g] != pulses[0]) begin
          fail($sformatf("group %0d got %0d pulses against %0d of group 0", g, pulses[g], pulses[0]));
        end
      end
      foreach (pulses[g]) pulses[g] = 0;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Each bad value is held across one edge, then the counter runs free. The
  // forced edge breaks the rotation and the phase 0 output, so those two
  // assertions rest from the edge before it until the counter has recovered.
  logic [GROUPS-1:0] bad [6] = '{5'b00000, 5'b00011, 5'b11111, 5'b10100, 5'b01110, 5'b10001};
  logic [GROUPS-1:0] fault;

  task automatic phase_faults();
    foreach (bad[i]) begin
      fault = bad[i];
      @(negedge core_clk);
      $assertoff(0, dut.phase_rotates, dut.phase0_shown);
      @(negedge core_clk);
      force dut.phase = fault;
      @(negedge core_clk);
      release dut.phase;
      cycles(2);
      $asserton(0, dut.phase_rotates, dut.phase0_shown);
      cycles(4);
      if (dut.phase == '0 || (dut.phase & (dut.phase - 1'b1)) != '0) begin
        fail($sformatf("phase counter still at %b after %b", dut.phase, bad[i]));
      end
    end
  endtask

  // Scan entry as the specification orders it
  task automatic enter_scan();
    core_rst_n = 1'b0;
    cycles(5);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    cycles(2);
    core_rst_n = 1'b1;
    cycles(10);
  endtask

  bit [GROUPS-1:0] rises_seen = '0;
  bit [GROUPS-1:0] falls_seen = '0;
  int              moves      = 0;

  task automatic move_enable();
    int hold;
    int phase_now;
    hold = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 6) : $urandom_range(7, 60);
    cycles(hold);
    phase_now = phase_index % GROUPS;
    scan_en = ~scan_en;
    if (scan_en) rises_seen[phase_now] = 1'b1;
    else         falls_seen[phase_now] = 1'b1;
    moves++;
  endtask

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    cycles(5);
    core_rst_n = 1'b1;
    cycles(20);
    phase_faults();

    enter_scan();
    while (moves < 40 || !(&rises_seen && &falls_seen)) begin
      if (moves == MOVE_LIMIT) begin
        fail($sformatf("moves missed some phase: rises %b, falls %b", rises_seen, falls_seen));
        break;
      end
      move_enable();
    end
    scan_en = 1'b1;
    cycles(40);
    while (test_phase0 !== 1'b1) cycles(1);

    if (enable_changes < 2) fail($sformatf("only %0d enable changes", enable_changes));
    for (int g = 1; g < GROUPS; g++) begin
      if (pulses_total[g] != pulses_total[0]) begin
        fail($sformatf("group %0d: %0d pulses in all against %0d", g, pulses_total[g], pulses_total[0]));
      end
    end

    $display("test clock: seed %0d, %0d scan_en moves, %0d enable changes, %0d pulses a group",
             seed, moves, enable_changes, pulses_total[0]);
    if (errors == 0) $display("TEST CLOCK PASS");
    else             $display("TEST CLOCK FAIL");
    $finish;
  end

  initial begin
    #2ms;
    fail("watchdog");
    $display("TEST CLOCK FAIL");
    $finish;
  end

endmodule
