--- a/rtl/fbc_cfg_master.sv
+++ b/rtl/fbc_cfg_master.sv
@@ -26,6 +26,7 @@
   // Status sources
   input  logic [3:0]            overrun,
   input  logic                  beam_error,
+  input  logic [3:0]            sat_event,
   input  logic [31:0]           mbist_status,
 
   output logic [3:0][GAIN_W-1:0] gain,
@@ -84,12 +85,14 @@
   // Top registers
   logic [3:0] overrun_flags;
   logic       beam_error_flag;
+  logic [3:0] tx_sat_flags;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       gain            <= {4{GAIN_RESET}};
       overrun_flags   <= '0;
       beam_error_flag <= 1'b0;
+      tx_sat_flags    <= '0;
     end else begin
       for (int k = 0; k < 4; k++) begin
         if (access_start && access_we && gain_select[k]) begin
@@ -99,9 +102,11 @@
       if (access_start && access_we && status_select) begin
         overrun_flags   <= (overrun_flags & ~access_wdata[3:0]) | overrun;
         beam_error_flag <= (beam_error_flag & ~access_wdata[4]) | beam_error;
+        tx_sat_flags    <= (tx_sat_flags & ~access_wdata[15:12]) | sat_event;
       end else begin
         overrun_flags   <= overrun_flags | overrun;
         beam_error_flag <= beam_error_flag | beam_error;
+        tx_sat_flags    <= tx_sat_flags | sat_event;
       end
     end
   end
@@ -113,7 +118,7 @@
     if (top_page) begin
       case (access_addr[11:0])
         T_ID        : local_rdata = CHIP_ID;
-        T_STATUS    : local_rdata = {23'd0, timer_run, 3'd0, beam_error_flag, overrun_flags};
+        T_STATUS    : local_rdata = {16'd0, tx_sat_flags, 3'd0, timer_run, 3'd0, beam_error_flag, overrun_flags};
         T_GAIN0     : local_rdata = {16'd0, gain[0]};
         T_GAIN1     : local_rdata = {16'd0, gain[1]};
         T_GAIN2     : local_rdata = {16'd0, gain[2]};
--- a/rtl/fbc_gain.sv
+++ b/rtl/fbc_gain.sv
@@ -27,7 +27,10 @@
 
   output logic [3:0][SAMPLE_W-1:0]  ref_i,
   output logic [3:0][SAMPLE_W-1:0]  ref_q,
-  output logic [3:0]                ref_valid
+  output logic [3:0]                ref_valid,
+
+  // Stage 2 clipped a valid, unmuted sample of the stream
+  output logic [3:0]                sat_event
 );
 
   localparam int LANES     = 8;
@@ -47,6 +50,8 @@
   logic [3:0]                             stage1_valid;
   logic [LANES-1:0][SAMPLE_W-1:0]         stage2_sample;
   logic [3:0]                             stage2_valid;
+  logic [LANES-1:0]                       clipped;
+  logic [3:0]                             stage2_sat;
 
   // Tags of cycles 1 to 6
   logic [6:1]                             guard_tag;
@@ -89,6 +94,19 @@
     end
   end
 
+  // Stage 2 clipping, as the saturation above decides it
+  always_comb begin
+    for (int lane = 0; lane < LANES; lane++) begin
+      logic signed [SUM_W-1:0]    sum;
+      logic signed [SCALED_W-1:0] scaled;
+      sum    = (SUM_W'($signed(partial_high[lane])) <<< (GAIN_W / 2))
+             + SUM_W'($signed(partial_low[lane]))
+             + SUM_W'(2**(SHIFT-1));
+      scaled = SCALED_W'(sum >>> SHIFT);
+      clipped[lane] = (scaled > SAMPLE_MAX) || (scaled < SAMPLE_MIN);
+    end
+  end
+
   // Strobes and tags
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -101,6 +119,7 @@
       dir_tag      <= '0;
       tx_guard     <= 1'b0;
       tx_dir       <= 1'b0;
+      stage2_sat   <= '0;
     end else begin
       input_valid  <= err_valid;
       stage1_valid <= input_valid;
@@ -111,9 +130,14 @@
       dir_tag      <= {dir_tag[5:1], sample_dir};
       tx_guard     <= guard_tag[6];
       tx_dir       <= dir_tag[6];
+      for (int k = 0; k < 4; k++) begin
+        stage2_sat[k] <= stage1_valid[k] && !guard_tag[5] && (clipped[2*k] || clipped[2*k+1]);
+      end
     end
   end
 
+  assign sat_event = stage2_sat;
+
   // TX port register
   always_ff @(posedge clk) begin
     for (int k = 0; k < 4; k++) begin
--- a/rtl/fbc_pkg.sv
+++ b/rtl/fbc_pkg.sv
@@ -52,6 +52,7 @@
   localparam int FIRST_SWITCH   = 16;
 
   // Identification
-  localparam logic [31:0] CHIP_ID = {16'hFBC1, 8'h00, 8'(TAPS)};
+  localparam logic [7:0]  REVISION = 8'd1;
+  localparam logic [31:0] CHIP_ID  = {16'hFBC1, REVISION, 8'(TAPS)};
 
 endpackage
--- a/rtl/fbc_top.sv
+++ b/rtl/fbc_top.sv
@@ -108,6 +108,7 @@
   logic [3:0][GAIN_W-1:0]      gain;
   logic                        sample_guard;
   logic                        sample_dir;
+  logic [3:0]                  sat_event;
 
   fbc_rx_port u_rx_port (
     .clk             (clk_top),
@@ -140,7 +141,8 @@
     .tx_guard     (tx_guard),
     .ref_i        (ref_i),
     .ref_q        (ref_q),
-    .ref_valid    (ref_valid)
+    .ref_valid    (ref_valid),
+    .sat_event    (sat_event)
   );
 
   // ---------------------------------------------------------------------------
@@ -291,6 +293,7 @@
     .timer_run    (timer_run),
     .overrun      (overrun),
     .beam_error   (beam_error),
+    .sat_event    (sat_event),
     .mbist_status (mbist_status),
     .gain         (gain),
     .sched_start  (sched_start),
