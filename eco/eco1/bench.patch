--- a/tb/fbc_tb_pkg.sv
+++ b/tb/fbc_tb_pkg.sv
@@ -28,6 +28,7 @@
   localparam int RELEASE_DROP   = 3;
   localparam int BEAMS          = 48;
   localparam int DELAY_LEAST    = 9;
+  localparam int REVISION       = 1;
 
   // Top registers
   localparam logic [15:0] R_ID          = 16'h0000;
@@ -53,10 +54,12 @@
   localparam logic [11:0] PR_UL_COEF     = 12'hA00;
 
   // Field values
-  localparam logic [31:0] ID_VALUE    = {16'hFBC1, 8'h00, 8'(TAPS)};
+  localparam logic [31:0] ID_VALUE    = {16'hFBC1, 8'(REVISION), 8'(TAPS)};
   localparam logic [31:0] INFO_VALUE  = {16'h0000, 8'(DELAY_LEAST), 8'(TAPS)};
   localparam logic [31:0] GAIN_UNITY  = 32'h0000_1000;
   localparam logic [31:0] MBIST_DONE  = 32'h0001_0000;
+  localparam logic [31:0] TIMER_RUN   = 32'h0000_0100;
+  localparam logic [31:0] TX_SAT      = 32'h0000_F000;
 
   // Expected TX line of tx.hex
   typedef struct packed {
@@ -76,6 +79,7 @@
     bit [3:0] data_known;
     bit       guard_known;
     bit       dir_known;
+    bit [3:0] clips;
   } tx_expect_t;
 
   // Addresses
@@ -140,6 +144,24 @@
     return sat12(product >>> 12);
   endfunction
 
+  function automatic bit gain_clips(logic [11:0] err, logic [15:0] gain);
+    longint product;
+    product = (longint'($signed(err)) * longint'({1'b0, gain}) + 2048) >>> 12;
+    return product > 2047 || product < -2048;
+  endfunction
+
+  // Largest error of one sign that the gain passes unclipped, or one past it.
+  // The bounds follow from (err * gain + 2048) >>> 12 within -2048 to 2047, and
+  // a gain below 0x1002 has no error past them.
+  function automatic logic [11:0] gain_edge(logic [15:0] gain, bit negative, bit past);
+    longint limit;
+    if (gain == 0) return negative ? 12'h800 : 12'h7FF;
+    limit = negative ? 64'd8390656 / gain : 64'd8386559 / gain;
+    if (limit > (negative ? 2048 : 2047)) limit = negative ? 2048 : 2047;
+    limit += longint'(past);
+    return negative ? 12'(-limit) : 12'(limit);
+  endfunction
+
   // Timer clamps
   function automatic int slot_len_used(logic [31:0] value);
     return (value[15:0] < 512) ? 512 : int'(value[15:0]);
--- a/tb/fbc_tb.sv
+++ b/tb/fbc_tb.sv
@@ -110,6 +110,7 @@
 
   string test_name = "";
   string case_name = "";
+  string cases_dir = "tests/cases";
   int    errors     = 0;
   int    max_errors = 4;
   bit    finished   = 1'b0;
@@ -186,6 +187,11 @@
   logic [15:0] gain_model[4];
   bit   [3:0]  stream_exact  = 4'hF;
 
+  // TX_SAT as the directed model expects it
+  logic [3:0]  sat_flags     = '0;
+  bit   [3:0]  sat_known     = 4'hF;
+  longint      sat_last[4]   = '{-1, -1, -1, -1};
+
   // Case playback
   bit           case_mode    = 1'b0;
   logic [127:0] prog   [PROG_DEPTH];
@@ -252,6 +258,8 @@
     tm_lead         = load_lead_used(64);
     tm_sched_len    = sched_len_used(20);
     overrun_seen    = '0;
+    sat_flags       = '0;
+    sat_known       = 4'hF;
   endfunction
 
   // ==========================================================================
@@ -351,6 +359,7 @@
     entry.data_known  = '0;
     entry.line        = -1;
     entry.whole       = 1'b0;
+    entry.clips       = '0;
 
     if (case_mode) begin
       if (tx_next >= tx_lines_count) begin
@@ -379,6 +388,8 @@
         entry.word.i[12*k +: 12] = gain_sample(rx_i[12*k +: 12], gain_model[k]);
         entry.word.q[12*k +: 12] = gain_sample(rx_q[12*k +: 12], gain_model[k]);
         entry.data_known[k]      = stream_exact[k] || (gain_model[k] == 16'h0);
+        entry.clips[k]           = gain_clips(rx_i[12*k +: 12], gain_model[k]) ||
+                                   gain_clips(rx_q[12*k +: 12], gain_model[k]);
       end
     end
     expect_queue.push_back(entry);
@@ -399,6 +410,22 @@
   bit     in_test      = 1'b0;
   bit     mirror       = 1'b0;
 
+  // A flag rises with the TX strobe of its sample. A sample that the bench
+  // cannot predict leaves the flag unknown until it is set or cleared for sure.
+  function automatic void sat_follow(tx_expect_t entry);
+    for (int k = 0; k < 4; k++) begin
+      if (!entry.word.valid[k]) continue;
+      if (entry.whole || !entry.guard_known || !entry.data_known[k]) begin
+        sat_known[k] = 1'b0;
+        sat_last[k]  = cycle;
+      end else if (!entry.word.guard && entry.clips[k]) begin
+        sat_flags[k] = 1'b1;
+        sat_known[k] = 1'b1;
+        sat_last[k]  = cycle;
+      end
+    end
+  endfunction
+
   function automatic void tx_compare(tx_expect_t entry);
     tx_word_t seen;
     bit guard;
@@ -406,6 +433,7 @@
 
     seen    = {tx_valid, tx_guard, tx_dir, tx_q, tx_i};
     latency = int'(cycle + 1 - entry.take);
+    sat_follow(entry);
     if (latency > max_latency) max_latency = latency;
     if (latency != RX_TX_LATENCY)
       fail($sformatf("TX sample of the RX sample taken at cycle %0d came after %0d cycles, not %0d",
@@ -632,6 +660,11 @@
   bit     reg_check      = 1'b0;
   logic   ack_last       = 1'b0;
 
+  // TX_SAT as the model had it when the last request rose
+  longint     request_at       = -1;
+  logic [3:0] sat_at_request   = '0;
+  bit   [3:0] known_at_request = '0;
+
   // In test mode the port's output flops are in the scan chains, so the
   // handshake is not checked there.
   always @(posedge reg_clk) begin
@@ -671,6 +704,20 @@
     reg_wdata = random32();
   endfunction
 
+  // A flag that saw a sample while its clearing write was under way may hold
+  // either value.
+  function automatic void sat_cleared(logic [3:0] bits);
+    for (int k = 0; k < 4; k++) begin
+      if (!bits[k]) continue;
+      if (sat_last[k] >= request_at) begin
+        sat_known[k] = 1'b0;
+      end else begin
+        sat_flags[k] = 1'b0;
+        sat_known[k] = 1'b1;
+      end
+    end
+  endfunction
+
   // Four-phase transfer. The host abandons it when reg_rst_n falls.
   task automatic host_transfer(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                                output logic [31:0] rdata, output bit answered);
@@ -693,12 +740,16 @@
     reg_wdata = wdata;
     reg_req   = 1'b1;
     ack_seen_at = -1;
+    request_at  = cycle;
+    sat_at_request   = sat_flags;
+    known_at_request = sat_known;
     waited    = 0;
     forever begin
       reg_edge();
       if (reg_rst_n !== 1'b1) begin
         reg_req = 1'b0;
         reg_fields_random();
+        if (we && addr == R_STATUS) sat_known &= ~wdata[15:12];
         return;
       end
       if (reg_ack === 1'b1) break;
@@ -714,6 +765,7 @@
     rdata       = reg_rdata;
     answered    = 1'b1;
     ack_seen_at = cycle;
+    if (we && addr == R_STATUS) sat_cleared(wdata[15:12]);
     if (we && reg_rdata !== 32'h0) fail($sformatf("reg_rdata %h during a write acknowledge", reg_rdata));
     if (!we && $isunknown(reg_rdata)) fail($sformatf("reg_rdata %h unknown for address %h", reg_rdata, addr));
     reg_req = 1'b0;
@@ -787,6 +839,20 @@
       fail($sformatf("read %h %s: %h, expected %h under mask %h", addr, what, data, value, mask));
   endtask
 
+  // STATUS against the given value, with TX_SAT taken from the directed model
+  // wherever no sample met the read
+  task automatic status_expect(logic [31:0] value, string what);
+    logic [31:0] data;
+    logic [3:0]  sure;
+    reg_read(R_STATUS, data);
+    for (int k = 0; k < 4; k++)
+      sure[k] = known_at_request[k] && (sat_at_request[k] || sat_last[k] < request_at);
+    value[15:12] = sat_at_request;
+    if ((data & ~TX_SAT) !== (value & ~TX_SAT) || (data[15:12] & sure) !== (value[15:12] & sure))
+      fail($sformatf("read %h %s: %h, expected %h with TX_SAT compared on bits %b",
+                     R_STATUS, what, data, value, sure));
+  endtask
+
   // ==========================================================================
   // Memory windows and schedule
   // ==========================================================================
@@ -903,8 +969,8 @@
     int    fd;
     bit    has_end;
 
-    prog_path = {"tests/cases/", name, "/prog.hex"};
-    tx_path   = {"tests/cases/", name, "/tx.hex"};
+    prog_path = {cases_dir, "/", name, "/prog.hex"};
+    tx_path   = {cases_dir, "/", name, "/tx.hex"};
     fd = $fopen(prog_path, "r");
     if (fd == 0) begin
       fail({"case file missing: ", prog_path});
@@ -1153,7 +1219,7 @@
     end
     reg_write(R_CTRL, 32'hFFFF_FFFE);
     reg_expect(R_CTRL, 32'h0, 32'hFFFF_FFFF, "after a write of zero to TIMER_EN");
-    reg_expect(R_STATUS, 32'h0, 32'hFFFF_FFFF, "after writes of one");
+    status_expect(32'h0, "after writes of one");
 
     for (int p = 0; p < 4; p++) begin
       for (int index = 0; index < PART_REGS; index++) begin
@@ -1229,17 +1295,17 @@
     end
     drain();
     if (overrun_seen !== 4'hF) fail($sformatf("bench drove overruns %b", overrun_seen));
-    reg_expect(R_STATUS, 32'h0000_000F, 32'hFFFF_FFFF, "RX_OVERRUN after consecutive strobes");
+    status_expect(32'h0000_000F, "RX_OVERRUN after consecutive strobes");
     for (int p = 0; p < 4; p++)
       reg_expect(part_reg(p, PR_STATUS), 32'h0, 32'hFFFF_FFFF, "after filtered overruns");
 
     flags = 4'hF;
     for (int k = 0; k < 4; k++) begin
       reg_write(R_STATUS, 32'h0);
-      reg_expect(R_STATUS, {28'h0, flags}, 32'hFFFF_FFFF, "after writing zero");
+      status_expect({28'h0, flags}, "after writing zero");
       flags[k] = 1'b0;
       reg_write(R_STATUS, 32'(1 << k));
-      reg_expect(R_STATUS, {28'h0, flags}, 32'hFFFF_FFFF, "after clearing one RX_OVERRUN bit");
+      status_expect({28'h0, flags}, "after clearing one RX_OVERRUN bit");
     end
     overrun_seen = '0;
     traffic_on   = 1'b1;
@@ -1391,7 +1457,7 @@
         expect_swap_cycles();
         reg_expect(R_TIMER_STATE, {10'h0, 6'(tm_beam), 7'h0, tm_dir, 8'(tm_slot)}, 32'hFFFF_FFFF,
                    "mid-slot");
-        reg_expect(R_STATUS, 32'h100, 32'hFFFF_FFFF, "while the timer runs");
+        status_expect(32'h100, "while the timer runs");
       end
 
       // Held sets: the active one in slot 4, the standby one in slot 6
@@ -1459,7 +1525,7 @@
       wait_slot_sample(16, 120);
       reg_expect(R_TIMER_STATE, {10'h0, 6'(bad_beam), 7'h0, ~keep_dir, 8'(entry)}, 32'hFFFF_FFFF,
                  "in a slot with a beam of 48 or more");
-      reg_expect(R_STATUS, 32'h110, 32'hFFFF_FFFF, "BEAM_ERR after a beam of 48 or more");
+      status_expect(32'h110, "BEAM_ERR after a beam of 48 or more");
       for (int p = 0; p < 4; p++) begin
         reg_expect(part_reg(p, PR_STATUS), 32'h0C, 32'hFFFF_FFFF, "BEAM_ERR and SWITCH_ERR");
         reg_expect(part_reg(p, PR_BANKS), {18'h0, 6'(keep_beam), 6'h0, keep_dir, 1'b1}, 32'h8000_3F03,
@@ -1467,9 +1533,9 @@
       end
       sched_write(entry, old_entry);
       reg_write(R_STATUS, 32'h0);
-      reg_expect(R_STATUS, 32'h110, 32'hFFFF_FFFF, "after writing zero");
+      status_expect(32'h110, "after writing zero");
       reg_write(R_STATUS, 32'h10);
-      reg_expect(R_STATUS, 32'h100, 32'hFFFF_FFFF, "after clearing BEAM_ERR");
+      status_expect(32'h100, "after clearing BEAM_ERR");
       for (int p = 0; p < 4; p++) begin
         reg_write(part_reg(p, PR_STATUS), 32'h04);
         reg_expect(part_reg(p, PR_STATUS), 32'h08, 32'hFFFF_FFFF, "after clearing BEAM_ERR");
@@ -1484,7 +1550,7 @@
     wait_slot_sample(17, 120);
     expect_banks("after the slot with a bad beam");
     timer_stop();
-    reg_expect(R_STATUS, 32'h0, 32'hFFFF_FFFF, "after the timer stops");
+    status_expect(32'h0, "after the timer stops");
     for (int p = 0; p < 4; p++)
       for (int n = 0; n < 5; n++)
         for (int u = 0; u < 2; u++) set_expect(p, u[0], beam_pick[n]);
@@ -2194,14 +2260,331 @@
   endtask
 
   // ==========================================================================
+  // Run: saturation
+  // ==========================================================================
+
+  // One strobe of the given samples, with idle cycles around it
+  task automatic sat_strobe(logic [3:0] mask, logic [47:0] i, logic [47:0] q, bit frame = 1'b0);
+    case_owns_streams = 1'b1;
+    @(posedge core_clk);
+    #(core_drive);
+    rx_valid = mask;
+    rx_frame = frame;
+    rx_i     = i;
+    rx_q     = q;
+    @(posedge core_clk);
+    #(core_drive);
+    drive_idle();
+    case_owns_streams = 1'b0;
+  endtask
+
+  function automatic logic [47:0] edge_lanes(bit past);
+    logic [47:0] lanes;
+    for (int k = 0; k < 4; k++) lanes[12*k +: 12] = gain_edge(gain_model[k], random32() % 2 == 0, past);
+    return lanes;
+  endfunction
+
+  function automatic logic [47:0] full_lanes();
+    logic [47:0] lanes;
+    for (int k = 0; k < 4; k++) lanes[12*k +: 12] = (random32() % 2 == 0) ? 12'h7FF : 12'h800;
+    return lanes;
+  endfunction
+
+  task automatic sat_expect(logic [3:0] flags, string what);
+    logic [31:0] data;
+    reg_read(R_STATUS, data);
+    if ((data & ~TIMER_RUN) !== {16'h0, flags, 12'h0})
+      fail($sformatf("read %h %s: %h, expected TX_SAT %b and no other flag", R_STATUS, what, data, flags));
+  endtask
+
+  task automatic sat_full_scale(string what);
+    sat_strobe(4'hF, {4{12'h7FF}}, {4{12'h800}});
+    sat_strobe(4'hF, {4{12'h800}}, {4{12'h7FF}});
+    drain();
+    sat_expect(4'h0, what);
+  endtask
+
+  // Every stream alone one step past its edge, high and low, on I and on Q,
+  // with every other part exactly at its own edge
+  task automatic sat_streams();
+    logic [47:0] lanes_i;
+    logic [47:0] lanes_q;
+    bit          quadrature;
+    bit          negative;
+    string       side;
+
+    set_gain(0, 16'h1002);
+    set_gain(1, 16'h2000);
+    set_gain(2, 16'(random_range(16'h1003, 16'h3FFF)));
+    set_gain(3, 16'(random_range(16'h4000, 16'hFFFF)));
+    sat_strobe(4'hF, edge_lanes(1'b0), edge_lanes(1'b0));
+    drain();
+    sat_expect(4'h0, "with every part at its edge");
+
+    for (int k = 0; k < 4; k++)
+      for (int n = 0; n < 4; n++) begin
+        quadrature = n / 2 == 1;
+        negative   = n % 2 == 1;
+        side       = negative ? "low" : "high";
+        lanes_i    = edge_lanes(1'b0);
+        lanes_q    = edge_lanes(1'b0);
+        if (quadrature) lanes_q[12*k +: 12] = gain_edge(gain_model[k], negative, 1'b1);
+        else            lanes_i[12*k +: 12] = gain_edge(gain_model[k], negative, 1'b1);
+        sat_strobe(4'hF, lanes_i, lanes_q);
+        drain();
+        sat_expect(4'(1 << k), $sformatf("after stream %0d went past its %s edge on %s", k, side,
+                                         quadrature ? "Q" : "I"));
+        reg_write(R_STATUS, 32'h1000 << k);
+        sat_expect(4'h0, $sformatf("after clearing TX_SAT[%0d]", k));
+      end
+  endtask
+
+  // Writes of zero and of every other bit leave the flags, and each bit clears its own
+  task automatic sat_clears();
+    logic [3:0] flags;
+    int         first;
+    int         k;
+
+    sat_strobe(4'hF, edge_lanes(1'b1), edge_lanes(1'b0));
+    drain();
+    sat_expect(4'hF, "after every stream went past its edge");
+    reg_write(R_STATUS, 32'h0);
+    sat_expect(4'hF, "after writing zero");
+    reg_write(R_STATUS, ~TX_SAT);
+    sat_expect(4'hF, "after writing one to every other bit");
+    flags = 4'hF;
+    first = random_range(0, 3);
+    for (int n = 0; n < 4; n++) begin
+      k = (first + n) % 4;
+      reg_write(R_STATUS, 32'h1000 << k);
+      flags[k] = 1'b0;
+      sat_expect(flags, $sformatf("after clearing TX_SAT[%0d]", k));
+    end
+  endtask
+
+  // A transfer started from a reg_clk edge at one fixed phase of core_clk
+  // reaches the core in the same cycle every time.
+  realtime core_edge_at = 0.0;
+  realtime align_phase  = -1.0;
+
+  always @(posedge core_clk) core_edge_at = $realtime;
+
+  task automatic reg_align();
+    realtime phase;
+    for (int n = 0; n < 64; n++) begin
+      @(posedge reg_clk);
+      phase = $realtime - core_edge_at;
+      if (align_phase < 0.0) align_phase = phase;
+      if (phase > align_phase - 0.001 && phase < align_phase + 0.001) begin
+        #(REG_DRIVE);
+        return;
+      end
+    end
+    fail("reg_clk never returns to the phase of core_clk that the aligned accesses use");
+  endtask
+
+  // A STATUS access from an aligned edge, with samples one step past the edge
+  // on the streams of early and of late, offset and offset + 1 core cycles after it
+  task automatic sat_meet(bit we, logic [31:0] wdata, int offset, logic [3:0] early, logic [3:0] late,
+                          output logic [31:0] rdata);
+    logic [47:0] lanes_i;
+    logic [47:0] lanes_q;
+    bit          answered;
+
+    lanes_i = edge_lanes(1'b1);
+    lanes_q = edge_lanes(1'b0);
+    reg_align();
+    fork
+      reg_transfer(we, R_STATUS, wdata, rdata, answered);
+      begin
+        case_owns_streams = 1'b1;
+        repeat (offset) @(posedge core_clk);
+        #(core_drive);
+        rx_valid = early;
+        rx_frame = 1'b0;
+        rx_i     = lanes_i;
+        rx_q     = lanes_q;
+        @(posedge core_clk);
+        #(core_drive);
+        rx_valid = late;
+        @(posedge core_clk);
+        #(core_drive);
+        drive_idle();
+        case_owns_streams = 1'b0;
+      end
+    join
+    if (!answered) fail($sformatf("aligned STATUS %s not answered", we ? "write" : "read"));
+    drain();
+  endtask
+
+  // Reads from the aligned edge find the first offset whose samples they miss.
+  // Those samples enter the TX port at the edge that ends the access cycle, so a
+  // clearing write from the same edge meets them in its own cycle, and the
+  // samples one offset earlier in the cycle before.
+  task automatic sat_same_cycle();
+    logic [31:0] data;
+    logic [3:0]  early;
+    int          unseen;
+
+    unseen = -1;
+    for (int offset = 1; offset <= 40 && unseen < 0; offset++) begin
+      sat_meet(1'b0, 32'h0, offset, 4'hF, 4'h0, data);
+      if (data[15:12] == 4'h0) begin
+        unseen = offset;
+        sat_expect(4'hF, "after samples that an aligned read came too early for");
+      end else if (data[15:12] != 4'hF) begin
+        fail($sformatf("aligned read with samples %0d cycles in saw TX_SAT %b, not all four or none",
+                       offset, data[15:12]));
+      end
+      reg_write(R_STATUS, TX_SAT);
+    end
+    if (unseen <= 1) begin
+      fail($sformatf("aligned reads found no first offset whose samples they miss (%0d)", unseen));
+      return;
+    end
+    $display("aligned STATUS reads see samples driven up to %0d cycles after their reg_clk edge", unseen - 1);
+
+    for (int n = 0; n < 2; n++) begin
+      early = n == 0 ? 4'b0101 : 4'b1010;
+      sat_strobe(4'hF, edge_lanes(1'b1), edge_lanes(1'b0));
+      drain();
+      sat_expect(4'hF, "before an aligned clearing write");
+      sat_meet(1'b1, TX_SAT, unseen - 1, early, ~early, data);
+      sat_expect(~early, $sformatf("after a clearing write that met saturation of streams %b in its cycle, %b in the cycle before",
+                                   ~early, early));
+      reg_write(R_STATUS, TX_SAT);
+    end
+  endtask
+
+  // Samples at full scale while the timer waits for the frame mark and in the
+  // guard of the first slot are muted. The first sample behind the guard sets
+  // its stream's flag.
+  task automatic sat_muted();
+    int          beam;
+    int          k;
+    logic [47:0] lanes_i;
+
+    beam = random_range(0, BEAMS - 1);
+    for (int p = 0; p < 4; p++) set_write(p, 1'b0, beam, 1'b1);
+    sched_write(0, sched_entry(1'b0, beam));
+    set_timer_lengths(512, 24, 16, 1);
+    for (int s = 0; s < 4; s++) set_gain(s, 16'hFFFF);
+    reg_write(R_CTRL, 32'h1);
+    timer_enable();
+    repeat (4) sat_strobe(4'hF, full_lanes(), full_lanes());
+    for (int n = 0; n < 24; n++) sat_strobe(4'hF, full_lanes(), full_lanes(), n == 0);
+    drain();
+    sat_expect(4'h0, "after muted samples at full scale");
+
+    k       = random_range(0, 3);
+    lanes_i = '0;
+    lanes_i[12*k +: 12] = 12'h7FF;
+    sat_strobe(4'hF, lanes_i, 48'h0);
+    drain();
+    sat_expect(4'(1 << k), "after the first sample behind the guard");
+    timer_stop();
+    reg_write(R_STATUS, TX_SAT);
+  endtask
+
+  // Core reset clears every flag, for a read in the first register cycle after
+  // it and for one that waited through it
+  task automatic sat_reset();
+    logic [31:0] data;
+
+    sat_strobe(4'hF, full_lanes(), full_lanes());
+    drain();
+    sat_expect(4'hF, "before a core reset");
+    core_reset(CORE_RESET_MIN);
+    sat_expect(4'h0, "in the first register cycle after a core reset");
+
+    for (int s = 0; s < 4; s++) set_gain(s, 16'h2000);
+    sat_strobe(4'hF, full_lanes(), full_lanes());
+    drain();
+    sat_expect(4'hF, "after a core reset");
+    fork
+      core_reset(16);
+      begin
+        core_wait(2);
+        reg_read(R_STATUS, data);
+      end
+    join
+    if (data !== 32'h0) fail($sformatf("STATUS read pending at a core reset gave %h", data));
+    core_wait(RELEASE_DROP + 2);
+    sat_full_scale("after full scale at unity gain behind a core reset");
+  endtask
+
+  task automatic run_saturation();
+    logic [31:0] data;
+
+    power_up(1'b0);
+    expect_reset_values("after power-up");
+    reg_read(R_ID, data);
+    if (data[15:8] !== 8'(REVISION))
+      fail($sformatf("REVISION reads %0d, expected %0d", data[15:8], REVISION));
+
+    sat_full_scale("after full scale at unity gain");
+    for (int k = 0; k < 4; k++) set_gain(k, 16'h1001);
+    sat_full_scale("after full scale at a gain of 0x1001");
+    sat_streams();
+    sat_clears();
+    sat_same_cycle();
+    sat_muted();
+    sat_reset();
+
+    load_case(case_name);
+    random_memories();
+    play_case(case_name, 1'b0);
+  endtask
+
+  // ==========================================================================
   // Runs on model cases
   // ==========================================================================
 
-  task automatic run_case(string name);
+  task automatic run_case(string name, bit swap_reads);
     power_up(1'b0);
     load_case(name);
     random_memories();
-    play_case(name, test_name == "tdd");
+    play_case(name, swap_reads);
+  endtask
+
+  // ==========================================================================
+  // Second case behind a passing run
+  // ==========================================================================
+
+  // The second case starts from a power-up, as its own run would. The first
+  // run's test ports, modes, counts and figures are put back first, because
+  // they would leak into the second's checks, and the prefill of the delay
+  // lines counts accepted samples from zero.
+  task automatic run_then(string name);
+    longint from;
+
+    if (errors > 0) finish_fail();
+    $display("run %s passed, then case %s from a fresh power-up", test_name, name);
+    test_name = name;
+
+    test_mode   = 1'b0;
+    scan_en     = 1'b0;
+    mbist_mode  = 1'b0;
+    mbist_start = 1'b0;
+    in_test     = 1'b0;
+    mirror      = 1'b0;
+    mbist_ran   = 1'b0;
+    traffic_stop();
+
+    max_latency     = 0;
+    reset_count     = 0;
+    mark_start      = -1;
+    mark_end        = -1;
+    swap_cycles_max = 0;
+    for (int k = 0; k < 4; k++) begin
+      accepted_count[k] = 0;
+      tx_count[k]       = 0;
+      window_count[k]   = 0;
+    end
+
+    from = cycle;
+    run_case(name, 1'b0);
+    $display("run %s: %0d cycles, %0d resets, latency %0d", test_name, cycle - from, reset_count, max_latency);
   endtask
 
   // ==========================================================================
@@ -2212,6 +2595,7 @@
     int          seed;
     int          watchdog_us;
     logic [31:0] data;
+    string       then_name;
 
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = int'($urandom() % 1000000);
@@ -2222,13 +2606,17 @@
 
     case_name = (test_name == "resets" || test_name == "mbist") ? "after_reset" : test_name;
     void'($value$plusargs("case=%s", case_name));
+    void'($value$plusargs("cases=%s", cases_dir));
+    then_name = "";
+    void'($value$plusargs("then=%s", then_name));
     case (test_name)
-      "regs":   run_regs();
-      "resets": run_resets();
-      "mbist":  run_mbist();
-      "mirror": run_mirror();
-      "capture": run_capture();
-      default:  run_case(case_name);
+      "regs":       run_regs();
+      "resets":     run_resets();
+      "mbist":      run_mbist();
+      "mirror":     run_mirror();
+      "capture":    run_capture();
+      "saturation": run_saturation();
+      default:      run_case(case_name, test_name == "tdd");
     endcase
 
     if (test_name == "workload") begin
@@ -2250,6 +2638,7 @@
       $display("FIGURE swap_cycles %0d", swap_cycles_max);
     end
     $display("run %s: %0d cycles, %0d resets, latency %0d", test_name, cycle, reset_count, max_latency);
+    if (then_name != "") run_then(then_name);
     finish_run();
   end
 
