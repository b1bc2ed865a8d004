--- a/rtl/fbc_canceller.sv
+++ b/rtl/fbc_canceller.sv
@@ -17,7 +17,10 @@
 
   output logic signed [SAMPLE_W-1:0]  err_i,
   output logic signed [SAMPLE_W-1:0]  err_q,
-  output logic                        err_valid
+  output logic                        err_valid,
+
+  // The error of the ticked sample is clipped in I or Q
+  output logic                        err_sat
 );
 
   localparam int DIFF_W = EST_W + 1;
@@ -44,6 +47,9 @@
   assign diff_i    = DIFF_W'(rx_i) - DIFF_W'(use_est_i);
   assign diff_q    = DIFF_W'(rx_q) - DIFF_W'(use_est_q);
 
+  // A difference outside -2048 to 2047 is clipped; the limits themselves are not
+  assign err_sat = tick && (diff_i > SAT_MAX || diff_i < SAT_MIN || diff_q > SAT_MAX || diff_q < SAT_MIN);
+
   // Partition error register
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/fbc_part.sv
+++ b/rtl/fbc_part.sv
@@ -170,6 +170,7 @@
   logic [8:0]                          delay;
   logic                                delay_write;
   logic                                ref_late;
+  logic                                err_sat;
 
   logic [2:0]                          func_men;
   logic [2:0]                          func_wen;
@@ -323,7 +324,8 @@
     .est_q     (entry_est_q),
     .err_i     (err_i),
     .err_q     (err_q),
-    .err_valid (err_valid)
+    .err_valid (err_valid),
+    .err_sat   (err_sat)
   );
 
   fbc_lms u_lms (
@@ -427,6 +429,7 @@
     .beam_err     (beam_err),
     .switch_err   (switch_err),
     .ref_late     (ref_late),
+    .err_sat      (err_sat),
     .loaded       (loaded),
     .bank_dir     (bank_dir),
     .bank_beam    (bank_beam),
--- a/rtl/fbc_part_regs.sv
+++ b/rtl/fbc_part_regs.sv
@@ -28,6 +28,7 @@
   input  logic                  beam_err,
   input  logic                  switch_err,
   input  logic                  ref_late,
+  input  logic                  err_sat,
 
   // Bank state
   input  logic [1:0]            loaded,
@@ -64,7 +65,7 @@
   assign hit_status = cfg_addr == P_STATUS;
 
   // Registers
-  logic [4:0] status;
+  logic [5:0] status;
   logic       reg_write;
 
   assign reg_write = cfg_req && cfg_we && !is_window;
@@ -88,11 +89,11 @@
   end
 
   // Sticky status, an event wins over a clear in the same cycle
-  logic [4:0] events;
-  logic [4:0] clears;
+  logic [5:0] events;
+  logic [5:0] clears;
 
-  assign events = {ref_late, switch_err, beam_err, ref_overrun, rx_overrun};
-  assign clears = (reg_write && hit_status) ? cfg_wdata[4:0] : 5'b0;
+  assign events = {err_sat, ref_late, switch_err, beam_err, ref_overrun, rx_overrun};
+  assign clears = (reg_write && hit_status) ? cfg_wdata[5:0] : 6'b0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -114,7 +115,7 @@
     unique case (cfg_addr)
       P_CTRL:        read_word = {19'b0, mu_shift, 7'b0, adapt_en};
       P_DELAY:       read_word = {23'b0, delay};
-      P_STATUS:      read_word = {27'b0, status};
+      P_STATUS:      read_word = {26'b0, status};
       P_BANKS:       read_word = banks_word;
       P_SWAP_CYCLES: read_word = {24'b0, swap_cycles};
       P_INFO:        read_word = INFO_WORD;
--- a/rtl/fbc_pkg.sv
+++ b/rtl/fbc_pkg.sv
@@ -52,7 +52,7 @@
   localparam int FIRST_SWITCH   = 16;
 
   // Identification
-  localparam logic [7:0]  REVISION = 8'd1;
+  localparam logic [7:0]  REVISION = 8'd2;
   localparam logic [31:0] CHIP_ID  = {16'hFBC1, REVISION, 8'(TAPS)};
 
 endpackage
