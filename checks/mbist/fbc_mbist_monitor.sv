// ============================================================================
// fbc_mbist_monitor.sv
// BIST accesses and enable rule at one macro's pins
// ============================================================================
module fbc_mbist_monitor #(
  parameter int ADDR_BITS = 9
) (
  input logic                 clk,
  input logic                 men,
  input logic                 bist_en,
  input logic                 bist_men,
  input logic                 bist_wen,
  input logic                 bist_ren,
  input logic [ADDR_BITS-1:0] bist_addr
);

  import fbc_mbist_pkg::*;

  // Functional accesses are counted this many edges either side of BIST.
  localparam int WINDOW = 32;

  macro_record record;

  initial begin
    record = new(short_name($sformatf("%m")), 1 << ADDR_BITS);
    records.push_back(record);
  end

  logic              enable_last        = 1'bx;
  logic              enable_before_last = 1'bx;
  logic              busy               = 1'b0;
  logic              busy_last          = 1'b0;
  logic [WINDOW-1:0] history            = '0;
  int                after_fall         = -1;

  // Pins are read at the falling edge, as the next rising edge takes them.
  always @(negedge clk) begin
    busy = (men === 1'b1) || (bist_men === 1'b1);

    if (armed) begin
      if ($isunknown({men, bist_en, bist_men})) record.unknown_edges++;

      // Datasheet rule: both enables low one cycle either side of a change
      if (!$isunknown(enable_last) && bist_en !== enable_last) begin
        if (bist_en === 1'b1) begin
          record.enable_rises++;
          record.traffic_before = $countones(history);
        end else begin
          record.enable_falls++;
          after_fall = 0;
        end
        if (busy || busy_last) record.rule_faults++;
      end
      if (!$isunknown(enable_before_last) && enable_last !== enable_before_last && busy) begin
        record.rule_faults++;
      end

      // March accesses by address
      if (bist_en === 1'b1 && bist_men === 1'b1) begin
        if ($isunknown({bist_addr, bist_wen, bist_ren})) begin
          record.unknown_edges++;
        end else if (bist_wen) begin
          record.writes[bist_addr]++;
        end else if (bist_ren) begin
          record.reads[bist_addr]++;
        end
      end

      // Functional traffic after the exit
      if (after_fall >= 0 && after_fall < WINDOW) begin
        if (bist_en === 1'b0 && men === 1'b1) record.traffic_after++;
        after_fall++;
      end
    end

    history            = {history[WINDOW-2:0], (men === 1'b1) && (bist_en === 1'b0)};
    enable_before_last = enable_last;
    enable_last        = bist_en;
    busy_last          = busy;
  end

endmodule
