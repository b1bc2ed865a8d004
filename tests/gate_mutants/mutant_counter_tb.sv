// ============================================================================
// mutant_counter_tb.sv
// Counter checked cycle by cycle
// ============================================================================
module mutant_counter_tb;

  logic       clk      = 1'b0;
  logic       rst_n    = 1'b0;
  logic       step     = 1'b0;
  logic [3:0] count;
  logic [3:0] expected = '0;
  int         errors   = 0;
  string      test_name;

  mutant_counter dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .step    (step),
    .count   (count)
  );

  always #4 clk = ~clk;

  // Steps on every edge in the steady run, on every third in the sparse run
  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "sparse";
    $display("run %s", test_name);
    step = test_name == "steady";
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < 48; cycle++) begin
      if (step) begin
        expected = expected + 4'd1;
      end
      @(negedge clk);
      if (count !== expected) begin
        $display("ERROR cycle %0d: count %0d, expected %0d", cycle, count, expected);
        errors++;
      end
      step = test_name == "steady" || cycle % 3 == 0;
    end
    if (errors > 0) begin
      $display("BENCH FAIL");
      $error("run %s failed with %0d errors", test_name, errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
