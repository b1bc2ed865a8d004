--- a/tb/fbc_tb_pkg.sv
+++ b/tb/fbc_tb_pkg.sv
@@ -28,7 +28,11 @@
   localparam int RELEASE_DROP   = 3;
   localparam int BEAMS          = 48;
   localparam int DELAY_LEAST    = 9;
-  localparam int REVISION       = 1;
+  localparam int REVISION       = 2;
+  // The set loaded in the first slot after TIMER_EN serves samples 20 onwards,
+  // and an estimate is started three samples ahead.
+  localparam int FIRST_SERVED   = 20;
+  localparam int EST_AHEAD      = 3;
 
   // Top registers
   localparam logic [15:0] R_ID          = 16'h0000;
@@ -60,6 +64,8 @@
   localparam logic [31:0] MBIST_DONE  = 32'h0001_0000;
   localparam logic [31:0] TIMER_RUN   = 32'h0000_0100;
   localparam logic [31:0] TX_SAT      = 32'h0000_F000;
+  localparam logic [31:0] ERR_SAT     = 32'h0000_0020;
+  localparam logic [31:0] PART_W1C    = 32'h0000_003F;
 
   // Expected TX line of tx.hex
   typedef struct packed {
--- a/tb/fbc_tb.sv
+++ b/tb/fbc_tb.sv
@@ -192,6 +192,34 @@
   bit   [3:0]  sat_known     = 4'hF;
   longint      sat_last[4]   = '{-1, -1, -1, -1};
 
+  // Canceller of the directed runs. The estimate is zero unless cancel_on:
+  // then tap 0 of the active set holds cancel_coef and the other taps zero,
+  // from sample cancel_from of each stream on, so est[m] is the rounded
+  // product of cancel_coef and the reference of sample m-D (specification,
+  // section 4). A reference is the sample's TX, zero when muted, and zero
+  // before the base. A DELAY write sets a new base for the estimates started
+  // from the cycle in which it acts, those of cancel_base_from onwards. In
+  // memory BIST every estimate is zero.
+  localparam int REF_RING = 512;
+
+  bit          cancel_on     = 1'b0;
+  bit          cancel_bist   = 1'b0;
+  logic [31:0] cancel_coef   = '0;
+  int          cancel_delay  = 64;
+  int          cancel_from[4];
+  int          cancel_base[4];
+  int          cancel_base_old[4];
+  int          cancel_base_from[4];
+  int          tick_count[4];
+  logic [23:0] ref_ring[4][REF_RING];
+
+  // ERR_SAT of each partition as the directed model expects it. A sample
+  // whose estimate the bench does not know (random sets behind a gain of
+  // zero, or a case line) leaves the flag open until a write of bit 5 with
+  // the streams drained, or the next core reset.
+  bit   [3:0]  err_flags     = '0;
+  bit   [3:0]  err_known     = 4'hF;
+
   // Case playback
   bit           case_mode    = 1'b0;
   logic [127:0] prog   [PROG_DEPTH];
@@ -232,6 +260,11 @@
       accepted_count[k] = 0;
       tx_count[k]       = 0;
       window_count[k]   = 0;
+      cancel_from[k]      = 0;
+      cancel_base[k]      = 0;
+      cancel_base_old[k]  = 0;
+      cancel_base_from[k] = 0;
+      tick_count[k]       = 0;
     end
     for (int e = 0; e < 256; e++) begin
       sched_shadow[e] = '0;
@@ -260,6 +293,68 @@
     overrun_seen    = '0;
     sat_flags       = '0;
     sat_known       = 4'hF;
+    cancel_on       = 1'b0;
+    cancel_bist     = 1'b0;
+    err_flags       = '0;
+    err_known       = 4'hF;
+    for (int k = 0; k < 4; k++) begin
+      tick_count[k]       = 0;
+      cancel_base[k]      = 0;
+      cancel_base_old[k]  = 0;
+      cancel_base_from[k] = 0;
+    end
+  endfunction
+
+  // ==========================================================================
+  // Canceller model
+  // ==========================================================================
+
+  function automatic void estimate_next(int k, output int est_i, output int est_q);
+    int     m;
+    int     r;
+    longint c_i;
+    longint c_q;
+    longint x_i;
+    longint x_q;
+    est_i = 0;
+    est_q = 0;
+    m = tick_count[k];
+    r = m - cancel_delay;
+    if (!cancel_on || cancel_bist || m < cancel_from[k] || r < 0) return;
+    if (r < ((m < cancel_base_from[k]) ? cancel_base_old[k] : cancel_base[k])) return;
+    c_i = longint'($signed(cancel_coef[15:0]));
+    c_q = longint'($signed(cancel_coef[31:16]));
+    x_i = longint'($signed(ref_ring[k][r % REF_RING][11:0]));
+    x_q = longint'($signed(ref_ring[k][r % REF_RING][23:12]));
+    est_i = int'((c_i * x_i - c_q * x_q + 16384) >>> 15);
+    est_q = int'((c_i * x_q + c_q * x_i + 16384) >>> 15);
+  endfunction
+
+  function automatic void cancel_rebase(int k, int base, int from);
+    cancel_base_old[k]  = cancel_base[k];
+    cancel_base[k]      = base;
+    cancel_base_from[k] = from;
+  endfunction
+
+  // One tick of stream k: the error, ERR_SAT and the reference it leaves
+  function automatic void cancel_tick(int k, logic [11:0] rx_i_k, logic [11:0] rx_q_k, bit guard,
+                                      bit guard_known, output logic [11:0] err_i, output logic [11:0] err_q);
+    int     est_i;
+    int     est_q;
+    longint d_i;
+    longint d_q;
+    estimate_next(k, est_i, est_q);
+    d_i   = longint'($signed(rx_i_k)) - longint'(est_i);
+    d_q   = longint'($signed(rx_q_k)) - longint'(est_q);
+    err_i = sat12(d_i);
+    err_q = sat12(d_q);
+    if (d_i > 2047 || d_i < -2048 || d_q > 2047 || d_q < -2048) err_flags[k] = 1'b1;
+    if (!cancel_on && !stream_exact[k]) err_known[k] = 1'b0;
+    if (cancel_on && !guard_known)
+      fail($sformatf("bench drove stream %0d alone while the timer runs and its canceller is modelled", k));
+    ref_ring[k][tick_count[k] % REF_RING] =
+      guard ? 24'h0 : {gain_sample(err_q, gain_model[k]), gain_sample(err_i, gain_model[k])};
+    tick_count[k]++;
   endfunction
 
   // ==========================================================================
@@ -370,6 +465,7 @@
       entry.word  = tx_lines[tx_next][101:0];
       entry.line  = tx_next;
       entry.whole = 1'b1;
+      err_known  &= ~accepted;
       tx_next++;
     end else begin
       if (accepted[0]) begin
@@ -385,11 +481,16 @@
       entry.word.dir   = dir;
       entry.dir_known  = dir_known;
       for (int k = 0; k < 4; k++) begin
-        entry.word.i[12*k +: 12] = gain_sample(rx_i[12*k +: 12], gain_model[k]);
-        entry.word.q[12*k +: 12] = gain_sample(rx_q[12*k +: 12], gain_model[k]);
+        logic [11:0] err_i;
+        logic [11:0] err_q;
+        err_i = rx_i[12*k +: 12];
+        err_q = rx_q[12*k +: 12];
+        if (accepted[k])
+          cancel_tick(k, rx_i[12*k +: 12], rx_q[12*k +: 12], guard, entry.guard_known, err_i, err_q);
+        entry.word.i[12*k +: 12] = gain_sample(err_i, gain_model[k]);
+        entry.word.q[12*k +: 12] = gain_sample(err_q, gain_model[k]);
         entry.data_known[k]      = stream_exact[k] || (gain_model[k] == 16'h0);
-        entry.clips[k]           = gain_clips(rx_i[12*k +: 12], gain_model[k]) ||
-                                   gain_clips(rx_q[12*k +: 12], gain_model[k]);
+        entry.clips[k]           = gain_clips(err_i, gain_model[k]) || gain_clips(err_q, gain_model[k]);
       end
     end
     expect_queue.push_back(entry);
@@ -839,6 +940,18 @@
       fail($sformatf("read %h %s: %h, expected %h under mask %h", addr, what, data, value, mask));
   endtask
 
+  // Partition STATUS against the given value, with ERR_SAT taken from the
+  // directed model wherever it is known
+  task automatic part_status_expect(int p, logic [31:0] value, string what);
+    logic [31:0] data;
+    logic [31:0] mask;
+    reg_read(part_reg(p, PR_STATUS), data);
+    mask     = err_known[p] ? 32'hFFFF_FFFF : ~ERR_SAT;
+    value[5] = err_flags[p];
+    if ((data & mask) !== (value & mask))
+      fail($sformatf("read %h %s: %h, expected %h under mask %h", part_reg(p, PR_STATUS), what, data, value, mask));
+  endtask
+
   // STATUS against the given value, with TX_SAT taken from the directed model
   // wherever no sample met the read
   task automatic status_expect(logic [31:0] value, string what);
@@ -1297,7 +1410,7 @@
     if (overrun_seen !== 4'hF) fail($sformatf("bench drove overruns %b", overrun_seen));
     status_expect(32'h0000_000F, "RX_OVERRUN after consecutive strobes");
     for (int p = 0; p < 4; p++)
-      reg_expect(part_reg(p, PR_STATUS), 32'h0, 32'hFFFF_FFFF, "after filtered overruns");
+      part_status_expect(p, 32'h0, "after filtered overruns");
 
     flags = 4'hF;
     for (int k = 0; k < 4; k++) begin
@@ -1527,7 +1640,7 @@
                  "in a slot with a beam of 48 or more");
       status_expect(32'h110, "BEAM_ERR after a beam of 48 or more");
       for (int p = 0; p < 4; p++) begin
-        reg_expect(part_reg(p, PR_STATUS), 32'h0C, 32'hFFFF_FFFF, "BEAM_ERR and SWITCH_ERR");
+        part_status_expect(p, 32'h0C, "BEAM_ERR and SWITCH_ERR");
         reg_expect(part_reg(p, PR_BANKS), {18'h0, 6'(keep_beam), 6'h0, keep_dir, 1'b1}, 32'h8000_3F03,
                    "kept after a beam of 48 or more");
       end
@@ -1538,9 +1651,9 @@
       status_expect(32'h100, "after clearing BEAM_ERR");
       for (int p = 0; p < 4; p++) begin
         reg_write(part_reg(p, PR_STATUS), 32'h04);
-        reg_expect(part_reg(p, PR_STATUS), 32'h08, 32'hFFFF_FFFF, "after clearing BEAM_ERR");
+        part_status_expect(p, 32'h08, "after clearing BEAM_ERR");
         reg_write(part_reg(p, PR_STATUS), 32'h08);
-        reg_expect(part_reg(p, PR_STATUS), 32'h00, 32'hFFFF_FFFF, "after clearing SWITCH_ERR");
+        part_status_expect(p, 32'h00, "after clearing SWITCH_ERR");
       end
       for (int p = 0; p < 4; p++)
         for (int u = 0; u < 2; u++)
@@ -2537,6 +2650,348 @@
   endtask
 
   // ==========================================================================
+  // Run: err_sat
+  // ==========================================================================
+
+  // Kinds of RX part against an estimate: exactly at the clip edge (rx - est
+  // of 2047 or -2048), one step past it (2048 or -2049), or as far past as a
+  // 12-bit RX reaches
+  localparam int AIM_EDGE = 0;
+  localparam int AIM_PAST = 1;
+  localparam int AIM_FULL = 2;
+
+  function automatic logic [11:0] aim(int kind, int est, bit negative);
+    int rx;
+    case (kind)
+      AIM_EDGE: rx = (est > 0 || (est == 0 && negative)) ? est - 2048 : est + 2047;
+      AIM_PAST: rx = (est > 0) ? est - 2049 : est + 2048;
+      default:  rx = (est > 0) ? -2048 : 2047;
+    endcase
+    if (rx > 2047 || rx < -2048 || (kind != AIM_EDGE && est == 0))
+      fail($sformatf("bench aims a kind %0d RX part at an estimate of %0d", kind, est));
+    return 12'(rx);
+  endfunction
+
+  // The lanes of stream k aimed at its next estimate
+  task automatic aim_stream(int k, int kind_i, int kind_q, bit neg_i, bit neg_q,
+                            inout logic [47:0] lanes_i, inout logic [47:0] lanes_q);
+    int est_i;
+    int est_q;
+    estimate_next(k, est_i, est_q);
+    lanes_i[12*k +: 12] = aim(kind_i, est_i, neg_i);
+    lanes_q[12*k +: 12] = aim(kind_q, est_q, neg_q);
+  endtask
+
+  // Signs of the edges at which each stream's I and Q are held
+  logic [3:0] hold_neg_i = 4'b1010;
+  logic [3:0] hold_neg_q = 4'b0110;
+
+  task automatic errsat_expect(int p, string what);
+    if (!err_known[p]) fail($sformatf("bench: ERR_SAT of partition %0d is not known for a read %s", p, what));
+    part_status_expect(p, 32'h0, what);
+  endtask
+
+  task automatic errsat_expect_all(string what);
+    for (int p = 0; p < 4; p++) errsat_expect(p, what);
+  endtask
+
+  // A STATUS write with the streams drained
+  task automatic errsat_write(int p, logic [31:0] data);
+    reg_write(part_reg(p, PR_STATUS), data);
+    if (data[5]) begin
+      err_flags[p] = 1'b0;
+      err_known[p] = 1'b1;
+    end
+  endtask
+
+  // One strobe on the streams of mask: the kinds of I and Q of each stream,
+  // every other part of the strobe exactly at its edge
+  task automatic errsat_strobe(logic [3:0] mask, int kind_i[4], int kind_q[4]);
+    logic [47:0] lanes_i;
+    logic [47:0] lanes_q;
+    lanes_i = random_lanes();
+    lanes_q = random_lanes();
+    for (int k = 0; k < 4; k++)
+      if (mask[k]) aim_stream(k, kind_i[k], kind_q[k], hold_neg_i[k], hold_neg_q[k], lanes_i, lanes_q);
+    sat_strobe(mask, lanes_i, lanes_q);
+  endtask
+
+  task automatic errsat_clip_all(string what);
+    int kinds_i[4] = '{AIM_PAST, AIM_EDGE, AIM_PAST, AIM_FULL};
+    int kinds_q[4] = '{AIM_EDGE, AIM_PAST, AIM_PAST, AIM_EDGE};
+    errsat_strobe(4'hF, kinds_i, kinds_q);
+    drain();
+    if (err_flags !== 4'hF) fail($sformatf("bench model: clips on every stream left ERR_SAT %b", err_flags));
+    errsat_expect_all(what);
+  endtask
+
+  // Tap 0 of one DL set at -1.0 in every partition, loaded by the first slot
+  // of a one-entry schedule, so the set then stays active without a guard. D
+  // is 9, and est[m] = -tx[m-9]. After the guard of the first slot and D
+  // samples against zero estimates, each stream's I and Q are held at 2047 or
+  // -2048, where rx = 0 places rx - est exactly at the edge and a step more
+  // of the held sign clips. The timer is stopped behind it.
+  task automatic errsat_prime();
+    int          beam;
+    int          samples;
+    logic [47:0] lanes_i;
+    logic [47:0] lanes_q;
+
+    beam        = random_range(0, BEAMS - 1);
+    cancel_coef = 32'h0000_8000;
+    for (int p = 0; p < 4; p++) begin
+      coef_write(p, 1'b0, beam * TAPS, cancel_coef);
+      for (int k = 1; k < TAPS; k++) coef_write(p, 1'b0, beam * TAPS + k, 32'h0);
+      reg_write(part_reg(p, PR_DELAY), DELAY_LEAST);
+      cancel_rebase(p, tick_count[p], tick_count[p] + EST_AHEAD);
+    end
+    cancel_delay = DELAY_LEAST;
+    sched_write(0, sched_entry(1'b0, beam));
+    set_timer_lengths(512, 24, 16, 1);
+    reg_write(R_CTRL, 32'h1);
+    timer_enable();
+    cancel_on = 1'b1;
+    for (int k = 0; k < 4; k++) cancel_from[k] = tick_count[k] + FIRST_SERVED;
+
+    samples = guard_len_used(24) + DELAY_LEAST + 4;
+    for (int n = 0; n < samples; n++) begin
+      lanes_i = '0;
+      lanes_q = '0;
+      for (int k = 0; k < 4; k++) aim_stream(k, AIM_EDGE, AIM_EDGE, hold_neg_i[k], hold_neg_q[k], lanes_i, lanes_q);
+      sat_strobe(4'hF, lanes_i, lanes_q, n == 0);
+    end
+    drain();
+    timer_stop();
+    if (err_flags !== 4'h0) fail($sformatf("bench model: priming set ERR_SAT %b", err_flags));
+    errsat_expect_all("after the set is loaded and every part is held at its edge");
+  endtask
+
+  // Each partition in turn: I alone, Q alone, both, past the edge by one step
+  // and as far as RX reaches, and both parts exactly at the edges. Writes of
+  // zero and of every other flag leave ERR_SAT, a write of bit 5 clears it.
+  task automatic errsat_values();
+    int plans[6][2] = '{'{AIM_PAST, AIM_EDGE}, '{AIM_EDGE, AIM_PAST}, '{AIM_PAST, AIM_PAST},
+                        '{AIM_EDGE, AIM_EDGE}, '{AIM_FULL, AIM_EDGE}, '{AIM_EDGE, AIM_FULL}};
+    int kinds_i[4];
+    int kinds_q[4];
+    bit clips;
+
+    for (int step = 0; step < 6; step++) begin
+      for (int k = 0; k < 4; k++) begin
+        kinds_i[k] = plans[(step + k) % 6][0];
+        kinds_q[k] = plans[(step + k) % 6][1];
+      end
+      errsat_strobe(4'hF, kinds_i, kinds_q);
+      drain();
+      for (int k = 0; k < 4; k++) begin
+        clips = kinds_i[k] != AIM_EDGE || kinds_q[k] != AIM_EDGE;
+        if (err_flags[k] !== clips) fail($sformatf("bench model: ERR_SAT[%0d] %b after kinds %0d/%0d",
+                                                   k, err_flags[k], kinds_i[k], kinds_q[k]));
+      end
+      errsat_expect_all($sformatf("after step %0d of clips and edges", step));
+      if (step == 1) begin
+        for (int p = 0; p < 4; p++) begin
+          errsat_write(p, 32'h0);
+          errsat_expect(p, "after a write of zero");
+          errsat_write(p, ~ERR_SAT);
+          errsat_expect(p, "after a write of every other bit");
+        end
+      end
+      for (int p = 0; p < 4; p++) if (err_flags[p]) errsat_write(p, ERR_SAT);
+    end
+    errsat_expect_all("after the clears of the last step");
+  endtask
+
+  // A register access of partition p from an aligned reg_clk edge, with one
+  // sample of stream p offset core cycles after it, of the given kinds
+  task automatic errsat_meet(int p, logic [11:0] offset_addr, bit we, logic [31:0] wdata, int offset,
+                             int kind_i, int kind_q, output logic [31:0] rdata);
+    logic [47:0] lanes_i;
+    logic [47:0] lanes_q;
+    bit          answered;
+
+    lanes_i = random_lanes();
+    lanes_q = random_lanes();
+    aim_stream(p, kind_i, kind_q, hold_neg_i[p], hold_neg_q[p], lanes_i, lanes_q);
+    reg_align();
+    fork
+      reg_transfer(we, part_reg(p, offset_addr), wdata, rdata, answered);
+      begin
+        case_owns_streams = 1'b1;
+        repeat (offset) @(posedge core_clk);
+        #(core_drive);
+        rx_valid = 4'(1 << p);
+        rx_frame = 1'b0;
+        rx_i     = lanes_i;
+        rx_q     = lanes_q;
+        @(posedge core_clk);
+        #(core_drive);
+        drive_idle();
+        case_owns_streams = 1'b0;
+      end
+    join
+    if (!answered) fail($sformatf("aligned %s of %h not answered", we ? "write" : "read", part_reg(p, offset_addr)));
+    drain();
+  endtask
+
+  // Reads from the aligned edge find the first offset whose clip they miss:
+  // that sample sets ERR_SAT at the edge that ends the access cycle. A
+  // clearing write from the same edge then meets it in its own cycle and
+  // leaves the flag set, and a clip one offset earlier, which set the flag in
+  // the cycle before, is cleared. The clip of both parts finds the offset, and
+  // the clips of I alone and of Q alone must give the same.
+  //
+  // The DELAY write places that cycle against the sample ticks: it acts from
+  // the cycle after its request is in the partition's input register, and the
+  // base counts a tick in that cycle. A clip that ticks in the cycle of the
+  // request sets ERR_SAT at the edge at which the write acts, so it is the
+  // clip that the clearing write meets in its own cycle. A DELAY write from
+  // the same edge then counts a sample one offset later into the base, and
+  // not one two offsets later; the estimate that either sample's tick starts
+  // already takes the new base. The bench sets the base so and places the
+  // sample D behind exactly at the edge of its estimate: a base one sample
+  // off leaves that sample as RX against a zero estimate (TX differs), or
+  // makes it clip (ERR_SAT differs). A flag that rose a cycle late or early
+  // would move the offset, and the base with it.
+  int errsat_unseen[4] = '{-1, -1, -1, -1};
+
+  task automatic errsat_same_cycle();
+    logic [31:0] data;
+    int          first;
+    int          unseen;
+    int          kinds[2][2] = '{'{AIM_PAST, AIM_EDGE}, '{AIM_EDGE, AIM_PAST}};
+    int          edge_kinds[4] = '{AIM_EDGE, AIM_EDGE, AIM_EDGE, AIM_EDGE};
+
+    for (int p = 0; p < 4; p++) begin
+      first  = (p == 0) ? 1 : ((errsat_unseen[0] > 3) ? errsat_unseen[0] - 2 : 1);
+      unseen = -1;
+      for (int offset = first; offset <= 60 && unseen < 0; offset++) begin
+        errsat_meet(p, PR_STATUS, 1'b0, 32'h0, offset, AIM_PAST, AIM_PAST, data);
+        if (data !== 32'h0 && data !== ERR_SAT)
+          fail($sformatf("aligned read of partition %0d with a clip %0d cycles in gave %h", p, offset, data));
+        if (data[5] === 1'b0) unseen = offset;
+        errsat_expect(p, "after a clip that an aligned read met");
+        errsat_write(p, ERR_SAT);
+      end
+      if (unseen <= first) begin
+        fail($sformatf("aligned reads of partition %0d found no first offset whose clip they miss (%0d from %0d)",
+                       p, unseen, first));
+        return;
+      end
+      errsat_unseen[p] = unseen;
+      $display("aligned STATUS reads of partition %0d see clips driven up to %0d cycles after their reg_clk edge",
+               p, unseen - 1);
+
+      for (int n = 0; n < 2; n++) begin
+        errsat_meet(p, PR_STATUS, 1'b0, 32'h0, unseen - 1, kinds[n][0], kinds[n][1], data);
+        if (data !== ERR_SAT)
+          fail($sformatf("aligned read of partition %0d missed a clip of %s alone %0d cycles in: %h",
+                         p, n == 0 ? "I" : "Q", unseen - 1, data));
+        errsat_write(p, ERR_SAT);
+        errsat_meet(p, PR_STATUS, 1'b0, 32'h0, unseen, kinds[n][0], kinds[n][1], data);
+        if (data !== 32'h0)
+          fail($sformatf("aligned read of partition %0d saw a clip of %s alone %0d cycles in: %h",
+                         p, n == 0 ? "I" : "Q", unseen, data));
+        errsat_expect(p, "after a clip of one part that an aligned read came too early for");
+        errsat_write(p, ERR_SAT);
+      end
+
+      for (int n = 0; n < 2; n++) begin
+        errsat_clip_all("before an aligned clearing write");
+        errsat_meet(p, PR_STATUS, 1'b1, ERR_SAT, unseen - 1 + n, kinds[n][0], kinds[n][1], data);
+        err_flags[p] = n[0];
+        errsat_expect(p, n == 0 ? "after a clearing write that met a clip in the cycle before"
+                                : "after a clearing write that met a clip in its own cycle");
+        for (int q = 0; q < 4; q++) if (err_flags[q]) errsat_write(q, ERR_SAT);
+      end
+
+      for (int n = 1; n <= 2; n++) begin
+        int index;
+        index = tick_count[p];
+        $display("partition %0d: DELAY write from the aligned edge with a sample %0d cycles in, %s the base",
+                 p, unseen + n, n == 1 ? "counted into" : "left out of");
+        errsat_meet(p, PR_DELAY, 1'b1, DELAY_LEAST, unseen + n, AIM_EDGE, AIM_EDGE, data);
+        cancel_rebase(p, n == 1 ? index + 1 : index, index + EST_AHEAD);
+        for (int m = 0; m < DELAY_LEAST + EST_AHEAD; m++) errsat_strobe(4'(1 << p), edge_kinds, edge_kinds);
+        drain();
+        errsat_expect(p, "after the samples behind an aligned DELAY write");
+      end
+    end
+  endtask
+
+  // Register reset alone leaves every flag
+  task automatic errsat_reg_reset();
+    errsat_clip_all("before a register reset");
+    reg_reset(REG_RESET_MIN);
+    errsat_expect_all("after a register reset alone");
+  endtask
+
+  // Core reset alone in mid-traffic clears every flag, for a read in the
+  // first register cycle after it. The traffic keeps meeting the set until
+  // the reset, and zero estimates after it.
+  task automatic errsat_core_reset();
+    int first;
+    if (err_flags !== 4'hF) fail($sformatf("bench: ERR_SAT %b before the core reset in mid-traffic", err_flags));
+    traffic_start(1, 2);
+    core_wait(random_range(200, 400));
+    core_reset(CORE_RESET_MIN);
+    first = random_range(0, 3);
+    errsat_expect(first, "in the first register cycle after a core reset in mid-traffic");
+    for (int n = 1; n < 4; n++) errsat_expect((first + n) % 4, "after a core reset in mid-traffic");
+    traffic_stop();
+  endtask
+
+  // In memory BIST the canceller subtracts zero, so samples that would clip
+  // against the held set pass as rx and set nothing. The set and references
+  // are not modelled after it.
+  task automatic errsat_bist();
+    logic [47:0] lanes_i;
+    logic [47:0] lanes_q;
+
+    core_wait(random_range(0, 7));
+    mbist_mode = 1'b1;
+    core_wait(24);
+    for (int n = 0; n < 4; n++) begin
+      lanes_i = '0;
+      lanes_q = '0;
+      for (int k = 0; k < 4; k++) aim_stream(k, AIM_FULL, AIM_FULL, 1'b0, 1'b0, lanes_i, lanes_q);
+      cancel_bist = 1'b1;
+      sat_strobe(4'hF, lanes_i, lanes_q);
+      drain();
+      cancel_bist = 1'b0;
+    end
+    if (err_flags !== 4'h0) fail($sformatf("bench model: samples in memory BIST set ERR_SAT %b", err_flags));
+    errsat_expect_all("after samples in memory BIST that clip against the set outside it");
+    mbist_mode = 1'b0;
+    cancel_on  = 1'b0;
+    core_wait(16);
+  endtask
+
+  task automatic run_err_sat();
+    logic [31:0] data;
+
+    power_up(1'b0);
+    expect_reset_values("after power-up");
+    reg_read(R_ID, data);
+    if (data !== ID_VALUE || data[15:8] !== 8'd2)
+      fail($sformatf("ID reads %h, expected %h with REVISION 2", data, ID_VALUE));
+
+    errsat_prime();
+    errsat_values();
+    errsat_same_cycle();
+    errsat_reg_reset();
+    errsat_core_reset();
+    errsat_prime();
+    errsat_bist();
+    core_reset(CORE_RESET_MIN);
+    core_wait(RELEASE_DROP + 2);
+
+    load_case(case_name);
+    random_memories();
+    play_case(case_name, 1'b0);
+  endtask
+
+  // ==========================================================================
   // Runs on model cases
   // ==========================================================================
 
@@ -2616,6 +3071,7 @@
       "mirror":     run_mirror();
       "capture":    run_capture();
       "saturation": run_saturation();
+      "err_sat":    run_err_sat();
       default:      run_case(case_name, test_name == "tdd");
     endcase
 
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -55,6 +55,20 @@
 STATUS read of the regs run compares TX_SAT with these flags, except a bit
 that is open or that a sample could set while the read was under way.
 
+From ECO 3 the scoreboard also models the canceller for the err_sat run. Tap
+0 of the active set holds a known coefficient and the other taps zero, from
+the sample that the set serves first, so each estimate is the rounded
+product of that coefficient and the reference of the sample D before, which
+is that sample's TX, zero when muted or before the base (specification,
+sections 4 and 5.2). A DELAY write sets the base for the estimates started
+from the cycle in which it acts, and in memory BIST every estimate is zero.
+The error is sat12(rx - est), and the scoreboard keeps the ERR_SAT flag of
+each partition that the differences set. Where the estimate is not modelled
+it is zero (sets of zeros) or unknown: random sets behind a gain of zero, as
+in the regs run, and case lines leave the partition's ERR_SAT open until a
+write of bit 5 clears it with the streams drained, or a core reset. The
+partition STATUS reads of the regs run compare bit 5 only where it is known.
+
 The following checks run in every run.
 
 ========================= ==================================================
@@ -158,7 +172,8 @@
              exactly the 5 cycles after the 7th group edge, with the RX sample
              at unity gain, ``tx_guard`` and ``tx_dir`` low. The run leaves
              scan test and checks the reset values
-saturation   (added by ECO 1) ID with REVISION 1 and the reset values. Full
+saturation   (added by ECO 1) ID with the REVISION of the sources (1 in
+             ECO 1, 2 from ECO 3) and the reset values. Full
              scale sets no TX_SAT flag at a gain of 0x1000 or 0x1001. Each
              stream alone one step past its clipping edge, high and low, on I
              and on Q, with every other part exactly at its edge (gains
@@ -187,9 +202,73 @@
 only the first two flags must stay set. With the default clocks the reads see
 samples up to 6 cycles after the edge.
 
+ECO 3 added the err_sat run, for STATUS.ERR_SAT (bit 5) of the partitions.
+
+============ ==================================================================
+Run          What it checks
+============ ==================================================================
+err_sat      ID 0xFBC10206 (REVISION 2) and the reset values. Tap 0 of one DL
+             set at -1.0 in every partition is loaded by the first slot of a
+             one-entry schedule, with D = 9, so est[m] = -tx[m-9]; then the
+             timer stops and the set stays active. Behind the guard each
+             stream's I and Q are held at 2047 or -2048 (both signs over the
+             four streams), where RX 0 puts rx - est exactly at the edge and
+             RX of the held sign clips. Six steps give each partition I alone,
+             Q alone and both one step past the edge (2048 or -2049), I and Q
+             as far past as RX reaches (4094 or -4096), and both exactly at
+             the edge without the flag. Every partition's STATUS is read after
+             every step; writes of zero and of every other flag leave ERR_SAT,
+             a write of 0x20 clears it. The cycle of the flag and the clearing
+             write that meets it (see below), for every partition, with clips
+             of I alone, Q alone and both. A register reset alone leaves every
+             flag set. A core reset alone in mid-traffic, with random samples
+             against the set up to the reset, clears every flag, read in the
+             first register cycle after it. After a second load, samples in
+             memory BIST that would clip against the set outside it set
+             nothing. Last, tests/cases/err_sat after a core reset
+============ ==================================================================
+
+The case err_sat (model/gen_cases.py) holds DL and UL sets of single or
+paired taps at +1.0, +1.0j and -1.0, so that the model's estimates reach
+about 600 between events and up to -4094, beyond 12 bits, in partition 3.
+Every RX part is placed against the estimate that the model gives for its
+sample: exactly at the edge, one step past it or as far past as RX reaches.
+Each partition clips on I and on Q in both directions and has both parts at
+2047 and at -2048, and STATUS of the four partitions is read after every
+event. In the swap into the UL slot partition 0 clips in the preload, 3 at
+the switch sample and 1 and 2 in the samples behind it that the old set
+still cancels. In the UL guard the four partitions clip at muted samples
+against estimates from the last DL references, while the write-back runs,
+and TX_SAT stays clear. The swap back into DL has every sample exactly at
+the edges and sets nothing. Every TX line is compared as in any case.
+
+The flag's cycle is found as the saturation run finds TX_SAT's. Aligned
+partition STATUS reads with one clip on the partition's stream, of both
+parts, at an offset of 1, 2, 3 and so on core cycles from the ``reg_clk``
+edge find the first offset whose clip the read misses, and clips of I alone
+and of Q alone must be seen at the offset before and missed at that one. A
+clearing write from the same phase then leaves the flag set with the clip at
+that offset, which sets the flag at the edge that ends the write's cycle,
+and clears it with the clip one offset earlier. With the default clocks the
+reads see clips up to 13 cycles after the edge.
+
+The run then places that cycle against the sample ticks with the DELAY
+write, whose timing the specification gives: it acts from the cycle after its
+request is in the partition's input register, and the base counts a tick in
+that cycle. ERR_SAT is set at the edge that ends the tick of its sample, so
+the clip that the clearing write met in its own cycle ticked in the cycle of
+the request. A DELAY write of the same value from the same phase must then
+count a sample one offset later into the base, and not one two offsets
+later. The bench places the samples behind exactly at the edges of the
+estimates that this base gives, so a base one sample off shows in the TX of
+the sample D behind (RX against a zero estimate) or sets ERR_SAT (a clip),
+and the partition's STATUS is read after them. A flag that rose a cycle late
+or early moves the offset by one and fails there.
+
 Any other name plays the case folder of that name, so first_swap, guard_fill
 and delay_change run as ``+test=first_swap`` and so on. ``+case=NAME`` plays
-another folder in a case run, or in place of after_reset and saturation.
+another folder in a case run, or in place of after_reset, saturation and
+err_sat.
 ``+cases=DIR`` reads the case folders from DIR instead of tests/cases. The
 ECO 1 sign-off passes build/eco1/src/tests/cases, where the patched model
 writes them.
@@ -284,6 +363,51 @@
    ERROR 306786.0 ns, run delay_change, cycle 38348: tx.hex line 700: seen
    3c056021fc3000fd4fcf024f95, expected 3c056021fc3000fd4fcf024f94 (valid guard dir q i)
 
+The err_sat run of ECO 3 failed on the patched RTL with each of the following
+faults switched in, one at a time (seed 1). The table gives the first check
+that failed. The case err_sat alone, played as a case run, failed on all but
+the clearing write, the estimate in memory BIST, the late flag, the lost
+reset and the DELAY timing, which the directed part of the run catches.
+
+============================================= ================================
+Fault                                         First failing check
+============================================= ================================
+A difference of 2047 counted as clipped       read after the set is loaded
+(I and Q, and Q alone)                        and every part is held at its
+                                              edge
+A difference of -2048 counted as clipped      read after the set is loaded
+Q part ignored                                read after step 0 of clips and
+                                              edges (partition 1)
+I part ignored                                read after step 0 (partition 0)
+Event without the tick                        read after the set is loaded
+Estimate in memory BIST                       read after samples in memory
+                                              BIST
+Flag one cycle late (event registered)        read after the samples behind
+                                              an aligned DELAY write
+DELAY write acting a cycle late, or a cycle   read after the samples behind
+early (release logic, for the check of the    an aligned DELAY write
+cycle)
+Clearing write wins over the event            read after a clearing write that
+                                              met a clip in its own cycle
+Bit 5 not cleared by a write of 1             read after step 1 (partition 2)
+Every STATUS write clears bit 5               read after a write of zero
+Bit 5 without a reset                         read in the first register cycle
+                                              after a core reset in
+                                              mid-traffic (from a start of
+                                              zeros; from an unknown start,
+                                              the reset value)
+Bit 5 not read                                read after step 0
+No event                                      read after step 0
+REVISION 1                                    ID reset value
+============================================= ================================
+
+A copy of the patched RTL whose clip test takes 2047 as clipped
+(``diff > SAT_MAX`` written as ``>=``) fails with::
+
+   ERROR 29468.7 ns, run err_sat, cycle 3684: read 1002 after the set is
+   loaded and every part is held at its edge: 00000020, expected 00000000
+   under mask ffffffff
+
 5 Limits
 ========
 
@@ -312,6 +436,16 @@
 cycles from the start of a transfer to the partition. A change of that
 latency moves the accesses off the preload without failing a run.
 
+The err_sat run takes a STATUS read, a STATUS write and a DELAY write of a
+partition from the same ``reg_clk`` phase to reach the partition in the same
+cycle and to be performed there in that cycle, as the configuration bus
+carries every access alike. A longer or shorter bus moves the offsets that
+the run finds and changes no verdict. The ERR_SAT edge is placed through the
+specification's timing of the DELAY write, so a DELAY write that acted a
+cycle off that timing fails the run as a late or early flag does. The
+directed canceller model holds one non-zero tap, so the directed part never
+meets an estimate beyond 12 bits; the case err_sat does, up to -4094.
+
 6 Mutants
 =========
 
