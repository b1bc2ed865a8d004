// ============================================================================
// fbc_est_store.sv
// Four-entry estimate store with its sample counters
// ============================================================================
module fbc_est_store
  import fbc_pkg::*;
#(
  parameter int TAP_W = $clog2(TAPS)
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        tick,
  output logic [1:0]                  read_slot,
  output logic [1:0]                  lead_slot,
  output logic [TAP_W-1:0]            lead_tap,

  // Entry fields, written in the first FIR read cycle
  input  logic                        meta_write,
  input  logic [1:0]                  meta_slot,
  input  logic [TAP_W-1:0]            meta_tap,
  input  logic [2*SAMPLE_W-1:0]       meta_ref,
  input  logic                        meta_bank,
  input  logic                        meta_valid,

  // Estimate, written at the end of the FIR
  input  logic                        est_write,
  input  logic [1:0]                  est_slot,
  input  logic signed [EST_W-1:0]     est_i,
  input  logic signed [EST_W-1:0]     est_q,

  // Entry of the sample being ticked
  output logic signed [EST_W-1:0]     entry_est_i,
  output logic signed [EST_W-1:0]     entry_est_q,
  output logic [TAP_W-1:0]            entry_tap,
  output logic [2*SAMPLE_W-1:0]       entry_ref,
  output logic                        entry_bank,
  output logic                        entry_valid
);

  localparam logic [TAP_W-1:0] LEAD_RESET = TAP_W'(EST_LEAD % TAPS);
  localparam logic [TAP_W-1:0] LAST_TAP   = TAP_W'(TAPS - 1);

  // Slot and lead tap of the next sample to tick
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= '0;
      lead_tap  <= LEAD_RESET;
    end else if (tick) begin
      read_slot <= read_slot + 2'd1;
      lead_tap  <= (lead_tap == LAST_TAP) ? '0 : lead_tap + TAP_W'(1);
    end
  end

  assign lead_slot = read_slot + 2'(EST_LEAD);

  // Entries
  logic signed [EST_W-1:0]  store_est_i [4];
  logic signed [EST_W-1:0]  store_est_q [4];
  logic [TAP_W-1:0]         store_tap   [4];
  logic [2*SAMPLE_W-1:0]    store_ref   [4];
  logic [3:0]               store_bank;
  logic [3:0]               store_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 4; e++) begin
        store_est_i[e] <= '0;
        store_est_q[e] <= '0;
        store_tap[e]   <= '0;
        store_ref[e]   <= '0;
      end
      store_bank  <= '0;
      store_valid <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (meta_write && meta_slot == 2'(e)) begin
          store_tap[e]   <= meta_tap;
          store_ref[e]   <= meta_ref;
          store_bank[e]  <= meta_bank;
          store_valid[e] <= meta_valid;
        end
        if (est_write && est_slot == 2'(e)) begin
          store_est_i[e] <= est_i;
          store_est_q[e] <= est_q;
        end
      end
    end
  end

  assign entry_est_i = store_est_i[read_slot];
  assign entry_est_q = store_est_q[read_slot];
  assign entry_tap   = store_tap[read_slot];
  assign entry_ref   = store_ref[read_slot];
  assign entry_bank  = store_bank[read_slot];
  assign entry_valid = store_valid[read_slot];

  // An estimate is stored before the tick that uses it
  stored_before_use : assert property (
    @(posedge clk) disable iff (!rst_n)
      tick |-> !(est_write && est_slot == read_slot) && !(meta_write && meta_slot == read_slot)
  );

endmodule
