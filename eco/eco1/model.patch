--- a/model/fbc_model.py
+++ b/model/fbc_model.py
@@ -41,6 +41,12 @@
 # Top STATUS bits
 TOP_BEAM_ERR = 1 << 4
 TIMER_RUN = 1 << 8
+TX_SAT = 0xF << 12
+TOP_W1C = 0xF | TOP_BEAM_ERR | TX_SAT
+
+# Identification
+CHIP_ID = 0xFBC10000
+REVISION = 1
 
 
 class CaseError(Exception):
@@ -97,6 +103,11 @@
     return tuple(sat12(round_shift(part * gain_value, 12)) for part in error)
 
 
+def gain_clips(error, gain_value):
+    """Stage 2 saturates the I or the Q part."""
+    return any(not -2048 <= round_shift(part * gain_value, 12) <= 2047 for part in error)
+
+
 def pack_coefficient(c_i, c_q):
     return ((c_q & 0xFFFF) << 16) | (c_i & 0xFFFF)
 
@@ -427,6 +438,7 @@
         self.timer = Timer(self)
         self.count = 0
         self.steps = []
+        self.saturations = []
 
     # Timer settings as the timer uses them
     @property
@@ -453,9 +465,12 @@
         step = self.timer.step(frame)
         self.steps.append(step)
         tx = []
-        for partition, value, gain_value in zip(self.partitions, rx, self.gains):
+        for stream, (partition, value, gain_value) in enumerate(zip(self.partitions, rx, self.gains)):
             error = partition.tick(value, step.guard)
             out = (0, 0) if step.guard else gain(error, gain_value)
+            if not step.guard and gain_clips(error, gain_value):
+                self.status |= 1 << (12 + stream)
+                self.saturations.append((self.count, stream))
             partition.reference_in(out)
             tx.append(out)
         for partition in self.partitions:
@@ -480,7 +495,7 @@
             self.ctrl = data & 1
             self.timer.enable(bool(data & 1))
         elif local == 0x002:
-            self.status &= ~(data & 0x1F)
+            self.status &= ~(data & TOP_W1C)
         elif local == 0x003:
             self.slot_length_register = data & 0xFFFF
         elif local == 0x004:
@@ -503,7 +518,7 @@
         if page != 0:
             return 0, 0xFFFFFFFF
         if local == 0x000:
-            return 0xFBC10000 | self.taps, 0xFFFFFFFF
+            return CHIP_ID | REVISION << 8 | self.taps, 0xFFFFFFFF
         if local == 0x001:
             return self.ctrl, 0xFFFFFFFF
         if local == 0x002:
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -162,7 +162,7 @@
             self.channels[key] = random_channel(self.random, self.taps, 0.2)
         return self.channels[key]
 
-    def air(self, frame=False, gap=1):
+    def air(self, frame=False, gap=1, force=None):
         """One sample on every stream through the leakage of the slot in force."""
         n = self.model.count
         direction, beam = self.model.timer.current
@@ -176,8 +176,10 @@
             rx.append((fm.sat12(s_i + leak_i), fm.sat12(s_q + leak_q)))
             desired.append((s_i, s_q))
             leak_power += leak_i * leak_i + leak_q * leak_q
+        for stream, value in (force or {}).items():
+            rx[stream] = value
         tx, guard, _ = self.sample(rx, frame, gap)
-        if not guard:
+        if not guard and not force:
             error_power = 0
             for stream in range(fm.STREAMS):
                 last = self.model.partitions[stream].last_error
@@ -190,6 +192,15 @@
         for _ in range(count):
             self.air(gap=gap if not callable(gap) else gap())
 
+    def rx_for(self, stream, error):
+        """RX sample that leaves the canceller of the stream as the given error."""
+        partition = self.model.partitions[stream]
+        estimate = partition.store.get(partition.count, fm.Estimate()).value
+        rx = tuple(part + est for part, est in zip(error, estimate))
+        if any(not -2048 <= part <= 2047 for part in rx):
+            raise fm.CaseError(f"stream {stream}: error {error} needs RX {rx} against the estimate {estimate}")
+        return rx
+
     def run_until(self, slot, position):
         """Play up to and including the given sample of the given slot since the frame mark."""
         timer = self.model.timer
@@ -495,7 +506,123 @@
     return case
 
 
-BUILDERS = [workload, tdd, first_swap, guard_fill, cadence, beam, after_reset, delay_change]
+def gain_edges(gain_value):
+    """Largest positive and negative errors that stage 2 passes unclipped."""
+    high = max(e for e in range(2048) if fm.round_shift(e * gain_value, 12) <= 2047)
+    low = min(e for e in range(-2048, 1) if fm.round_shift(e * gain_value, 12) >= -2048)
+    return high, low
+
+
+def saturation():
+    schedule = [(DOWNLINK, 6), (UPLINK, 6)]
+    gains = [0x1000, 0x1002, 0x2000, 0x3400]
+    case = Case("saturation", 19, "TX_SAT flags at the edges of the gain stage, their W1C clears and muted guards")
+    case.sigma = 60
+    case.write_set(DOWNLINK, 6)
+    case.write_set(UPLINK, 6)
+    case.timer_setup(512, 96, 32, schedule)
+    case.partition_setup(delay=24, mu_shift=9)
+    for stream, value in enumerate(gains):
+        case.write(T_GAIN0 + stream, value)
+    edges = [gain_edges(value) for value in gains]
+    case.setting("GAIN0 to GAIN3 " + ", ".join(f"0x{value:04X}" for value in gains) + ", whose largest "
+                 "unclipped errors are " + ", ".join(f"{high}/{low}" for high, low in edges) + ".")
+    case.setting("Every sample before the frame and in both guards is at full scale on every stream.")
+    case.setting("Samples 96 to 119 of a slot follow a guard by less than D and meet a zero estimate, "
+                 "so their errors are placed exactly at the edges and one step past them.")
+    case.setting("Errors one step past an edge are also placed against a running estimate, "
+                 "and GAIN0 is raised to 0x1800 for one of them.")
+    case.setting("TX_SAT is read after every saturation and cleared by writes of 1, 0 and other bits.")
+
+    def full_scale():
+        return {stream: tuple(2047 if case.random.integers(2) else -2048 for _ in range(2))
+                for stream in range(fm.STREAMS)}
+
+    def at_edges(*swap):
+        force = {}
+        for stream, (high, low) in enumerate(edges):
+            force[stream] = case.rx_for(stream, (low, high) if stream in swap else (high, low))
+        return force
+
+    def past(force, stream, error):
+        force[stream] = case.rx_for(stream, error)
+        return force
+
+    def flags(expected):
+        seen = case.model.status & fm.TX_SAT
+        if seen != expected:
+            raise fm.CaseError(f"TX_SAT is 0x{seen:04X} where the case expects 0x{expected:04X}")
+        case.idle(32)
+        case.read(T_STATUS)
+
+    # Full scale while the timer waits and through the first guard
+    case.write(T_CTRL, 1)
+    for _ in range(6):
+        case.air(force=full_scale())
+    case.air(frame=True, force=full_scale())
+    while case.model.timer.position < 95:
+        case.air(force=full_scale())
+    flags(0)
+
+    # Edges behind the first guard
+    case.air(force=at_edges())
+    case.air(force=at_edges(0, 1, 2, 3))
+    flags(0)
+    high, low = edges[2]
+    case.air(force=past(at_edges(), 2, (high + 1, low)))
+    flags(0x4000)
+    high, low = edges[1]
+    case.air(force=past(at_edges(0, 2), 1, (high, low - 1)))
+    flags(0x6000)
+    case.write(T_STATUS, 0)
+    flags(0x6000)
+    case.write(T_STATUS, 0x901F)
+    flags(0x6000)
+    case.write(T_STATUS, 0x2000)
+    flags(0x4000)
+    high, low = edges[3]
+    case.air(force=past(at_edges(1), 3, (high, low - 1)))
+    flags(0xC000)
+    case.write(T_STATUS, 0xF000)
+    flags(0)
+    case.air(force=past(past(at_edges(3), 3, (high + 1, 0)), 1, (edges[1][0] + 1, edges[1][1])))
+    flags(0xA000)
+    case.write(T_STATUS, 0xA000)
+    flags(0)
+
+    # Past the edges against a running estimate
+    case.run(200)
+    flags(0)
+    high, low = edges[3]
+    case.air(force={3: case.rx_for(3, (40, high + 1))})
+    case.air(force={2: case.rx_for(2, edges[2])})
+    flags(0x8000)
+    case.write(T_STATUS, 0x8000)
+    case.write(T_GAIN0, 0x1800)
+    case.air(force={0: case.rx_for(0, (-1400, 25))})
+    case.write(T_GAIN0, 0x1000)
+    flags(0x1000)
+    case.write(T_STATUS, 0x1000)
+    flags(0)
+
+    # Full scale through the uplink guard, then one stream past its edge
+    case.run_until(0, 511)
+    case.air(force=full_scale())
+    while case.model.timer.position < 95:
+        case.air(force=full_scale())
+    flags(0)
+    case.air(force=past(at_edges(), 2, (2047, -2048)))
+    flags(0x4000)
+    case.run(100)
+    case.idle(64)
+    case.read_partitions(P_STATUS, P_BANKS)
+    flags(0x4000)
+    case.write(T_STATUS, 0xF000)
+    flags(0)
+    return case
+
+
+BUILDERS = [workload, tdd, first_swap, guard_fill, cadence, beam, after_reset, delay_change, saturation]
 
 
 # -----------------------------------------------------------------------------
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -43,6 +43,18 @@
     assert fm.gain((-3, 3), 2048) == (-1, 2)
 
 
+def test_gain_clips():
+    assert not fm.gain_clips((2047, -2048), 4096)
+    assert not fm.gain_clips((2047, -2048), 4097)
+    assert fm.gain_clips((2047, 0), 4098)
+    assert fm.gain_clips((0, -2048), 4098)
+    assert not fm.gain_clips((2046, -2047), 4098)
+    assert not fm.gain_clips((1023, -1024), 8192)
+    assert fm.gain_clips((1024, 0), 8192)
+    assert fm.gain_clips((0, -1025), 8192)
+    assert not fm.gain_clips((0, 0), 65535)
+
+
 def test_coefficient_word():
     assert fm.pack_coefficient(-1, 2) == 0x0002FFFF
     assert fm.unpack_coefficient(0x8000_7FFF) == (32767, -32768)
@@ -203,6 +215,29 @@
     assert top.read(1 << 12 | 0x003)[0] == 0x00000501
 
 
+def test_tx_sat_flags():
+    top = fm.FbcTop()
+    assert top.read(0x0000)[0] == 0xFBC10100 | fm.TAPS
+    top.write(0x0008 + 2, 0x2000)
+    top.write(0x0008 + 3, 0x2000)
+    top.sample([(1023, -1024), (2047, -2048), (1024, 0), (0, -1024)])
+    assert top.read(0x0002)[0] == 0x4000
+    top.sample([(0, 0), (0, 0), (0, 0), (0, -1025)])
+    assert top.read(0x0002)[0] == 0xC000
+    top.write(0x0002, 0x0000)
+    assert top.read(0x0002)[0] == 0xC000
+    top.write(0x0002, 0x401F)
+    assert top.read(0x0002)[0] == 0x8000
+    assert top.saturations == [(0, 2), (1, 3)]
+
+    # Muted samples while the timer waits for the frame mark
+    top.write(0x0002, 0xF000)
+    top.write(0x0100, 0)
+    top.write(0x0001, 1)
+    top.sample([(2047, -2048)] * fm.STREAMS)
+    assert top.read(0x0002)[0] == 0
+
+
 def test_unwritten_word_is_a_case_error():
     top = fm.FbcTop()
     top.write(0x0100, 3 << 8)
