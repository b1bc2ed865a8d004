--- a/model/fbc_model.py
+++ b/model/fbc_model.py
@@ -37,6 +37,8 @@
 BEAM_ERR = 1 << 2
 SWITCH_ERR = 1 << 3
 REF_LATE = 1 << 4
+ERR_SAT = 1 << 5
+PART_W1C = RX_OVERRUN | REF_OVERRUN | BEAM_ERR | SWITCH_ERR | REF_LATE | ERR_SAT
 
 # Top STATUS bits
 TOP_BEAM_ERR = 1 << 4
@@ -46,7 +48,7 @@
 
 # Identification
 CHIP_ID = 0xFBC10000
-REVISION = 1
+REVISION = 2
 
 
 class CaseError(Exception):
@@ -108,6 +110,11 @@
     return any(not -2048 <= round_shift(part * gain_value, 12) <= 2047 for part in error)
 
 
+def error_clips(difference):
+    """The canceller saturates the I or the Q part of rx - est."""
+    return any(not -2048 <= part <= 2047 for part in difference)
+
+
 def pack_coefficient(c_i, c_q):
     return ((c_q & 0xFFFF) << 16) | (c_i & 0xFFFF)
 
@@ -171,6 +178,7 @@
         self.pending = []
         self.update_log = []
         self.write_backs = []
+        self.err_saturations = []
 
     @property
     def adapt_enable(self):
@@ -228,9 +236,14 @@
             valid=all_valid,
         )
 
-        # Canceller
+        # Canceller. A guarded sample is cancelled as any other, so it sets
+        # ERR_SAT as well.
         entry = self.store.pop(n, Estimate())
-        error = (sat12(rx[0] - entry.value[0]), sat12(rx[1] - entry.value[1]))
+        difference = (rx[0] - entry.value[0], rx[1] - entry.value[1])
+        error = (sat12(difference[0]), sat12(difference[1]))
+        if error_clips(difference):
+            self.status |= ERR_SAT
+            self.err_saturations.append(n)
 
         # LMS update
         if (self.adapt_enable and not guard and entry.valid
@@ -292,7 +305,7 @@
             self.delay = max(DELAY_MIN, data & 0x1FF)
             self.base = self.count
         elif address == 0x002:
-            self.status &= ~(data & 0x1F)
+            self.status &= ~(data & PART_W1C)
         elif 0x800 <= address <= 0xBFF:
             self.macros[(address >> 9) & 1][address & 0x1FF] = data & 0xFFFFFFFF
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -622,7 +622,270 @@
     return case
 
 
-BUILDERS = [workload, tdd, first_swap, guard_fill, cadence, beam, after_reset, delay_change, saturation]
+# Coefficients of -1.0 and of the largest positive value, in Q15
+MINUS_ONE = -32768
+PLUS_ONE = 32767
+
+
+def err_sat():
+    schedule = [(DOWNLINK, 8), (UPLINK, 9)]
+    delay = 12
+    case = Case("err_sat", 20, "STATUS.ERR_SAT of the partitions at the clip edges of the canceller, "
+                "in a guard and across swaps, with its W1C clears")
+    taps = case.taps
+    zero = [(0, 0)] * taps
+    downlink = [(MINUS_ONE, 0)] + zero[1:]
+    uplink = [
+        [(PLUS_ONE, 0)] + zero[1:],
+        [(0, PLUS_ONE)] + zero[1:],
+        [(0, 0), (MINUS_ONE, 0)] + zero[2:],
+        [(MINUS_ONE, 0)] * 2 + zero[2:],
+    ]
+    for p in range(fm.STREAMS):
+        for direction, beam in schedule:
+            words = downlink if direction == DOWNLINK else uplink[p]
+            for k, (c_i, c_q) in enumerate(words):
+                case.write(coefficient_address(p, direction, beam * taps + k), fm.pack_coefficient(c_i, c_q))
+    case.timer_setup(512, 32, 32, schedule)
+    for p in range(fm.STREAMS):
+        case.write(partition_address(p, P_DELAY), delay)
+        case.write(partition_address(p, P_CTRL), 8 << 8)
+    case.setting(f"DELAY {delay}, ADAPT_EN 0, GAIN 0x1000. DL8 has tap 0 at -1.0 in every partition, so "
+                 f"est[m] = -tx[m-{delay}]. UL9 has tap 0 at +1.0 (partition 0), tap 0 at +1.0j (partition 1), "
+                 "tap 1 at -1.0 (partition 2) and taps 0 and 1 at -1.0 (partition 3, whose estimate goes "
+                 "beyond 12 bits).")
+    case.setting("Between events every stream holds a planned error, whose signs set the signs of the "
+                 "estimates D samples later. Every RX part is placed against the estimate that the model "
+                 "gives for its sample.")
+    case.setting("An event puts the I or Q part of rx - est exactly at 2047 or -2048, one step past (2048 "
+                 "or -2049), or as far past as a 12-bit RX reaches, in the direction that the estimate "
+                 "allows. STATUS of every partition is read after every event.")
+
+    model = case.model
+    hold = [(600, -600)] * fm.STREAMS
+    seen = {p: set() for p in range(fm.STREAMS)}
+    widest = [0] * fm.STREAMS
+
+    def upcoming(stream):
+        partition = model.partitions[stream]
+        return partition.store.get(partition.count, fm.Estimate()).value
+
+    def place(kind, est, held, stream):
+        """RX part of one kind against the estimate."""
+        if kind == "hold":
+            rx = min(max(held + est, -2048), 2047)
+        elif kind == "edge":
+            rx = (2047 if est <= 0 else -2048) + est
+        elif est == 0:
+            raise fm.CaseError(f"stream {stream}: no RX clips against a zero estimate")
+        elif kind == "past":
+            rx = (2048 if est < 0 else -2049) + est
+        elif kind == "full":
+            rx = 2047 if est < 0 else -2048
+        else:
+            raise ValueError(kind)
+        if not -2048 <= rx <= 2047:
+            raise fm.CaseError(f"stream {stream}: {kind} needs RX {rx} against the estimate {est}")
+        return rx
+
+    def play(plan=None, frame=False, where="running"):
+        """One sample on every stream. plan maps a stream to the kinds of its I and Q parts."""
+        plan = plan or {}
+        rx = []
+        clips = set()
+        for stream in range(fm.STREAMS):
+            est = upcoming(stream)
+            kinds = plan.get(stream, ("hold", "hold"))
+            value = tuple(place(kind, e, h, stream) for kind, e, h in zip(kinds, est, hold[stream]))
+            for part, (kind, r, e) in enumerate(zip(kinds, value, est)):
+                d = r - e
+                widest[stream] = max(widest[stream], abs(d))
+                clipped = not -2048 <= d <= 2047
+                if clipped != (kind in ("past", "full")):
+                    raise fm.CaseError(f"stream {stream}: {kind} gives rx - est = {d} ({where})")
+                if clipped:
+                    clips.add(stream)
+                    seen[stream].add(("IQ"[part], "+" if d > 0 else "-", where))
+                elif kind == "edge":
+                    seen[stream].add(("IQ"[part], str(d), where))
+            rx.append(value)
+        before = [bool(partition.status & fm.ERR_SAT) for partition in model.partitions]
+        case.sample(rx, frame)
+        for p, partition in enumerate(model.partitions):
+            if bool(partition.status & fm.ERR_SAT) != (before[p] or p in clips):
+                raise fm.CaseError(f"partition {p}: ERR_SAT does not follow the plan ({where})")
+        return clips
+
+    def hold_for(count):
+        for _ in range(count):
+            play()
+
+    def edges():
+        return {p: ("edge", "edge") for p in range(fm.STREAMS)}
+
+    def flags(expected):
+        for p in range(fm.STREAMS):
+            if bool(model.partitions[p].status & fm.ERR_SAT) != (p in expected):
+                raise fm.CaseError(f"partition {p}: ERR_SAT is not {int(p in expected)} where the case reads it")
+        case.read_partitions(P_STATUS)
+
+    def clear(partitions=range(fm.STREAMS)):
+        for p in partitions:
+            case.write(partition_address(p, P_STATUS), fm.ERR_SAT)
+
+    # Identification and reset value
+    case.read(0x0000)
+    case.read_partitions(P_STATUS)
+
+    # Samples while the timer waits and in the first guard meet zero estimates,
+    # so they are placed at the edges with rx itself
+    case.write(T_CTRL, 1)
+    for _ in range(4):
+        play(edges(), where="waiting")
+    play(edges(), frame=True, where="first guard")
+    while model.timer.position < 60:
+        play(edges(), where="first guard")
+    flags(set())
+
+    # Events against the running estimates, one kind a partition and step
+    kinds = [("past", "edge"), ("edge", "past"), ("past", "past"), ("edge", "edge"),
+             ("full", "hold"), ("hold", "full")]
+
+    def events(block, steps, writes=False):
+        for step in range(steps):
+            clips = play({p: kinds[(step + p) % len(kinds)] for p in range(fm.STREAMS)}, where=block)
+            hold_for(delay + 2)
+            flags(clips)
+            if writes and step == 1:
+                for p in range(fm.STREAMS):
+                    case.write(partition_address(p, P_STATUS), 0)
+                flags(clips)
+                for p in range(fm.STREAMS):
+                    case.write(partition_address(p, P_STATUS), fm.PART_W1C & ~fm.ERR_SAT)
+                flags(clips)
+            clear(sorted(clips))
+        # A clear that failed shows in the next step's reads, and in these
+        flags(set())
+
+    events("DL8", len(kinds), writes=True)
+    hold = [(-600, 600)] * fm.STREAMS
+    hold_for(delay + 8)
+    events("DL8", len(kinds))
+
+    # Into the UL slot: one clip a partition in the swap, in the preload, at
+    # the switch sample and in the samples behind it, which the old set still
+    # cancels; every other sample exactly at the edges
+    hold = [(500, -500), (-500, 500), (500, 500), (-500, -500)]
+    while model.timer.position < 470:
+        play()
+    swap_clips = {481: 0, 508: 3, 509: 1, 511: 2}
+    while model.timer.position != 511:
+        position = model.timer.position + 1
+        plan = edges()
+        if position >= 496:
+            # Partition 3 adds two taps in the UL guard, so its references
+            # there stay within half of full scale
+            plan[3] = ("hold", "hold")
+        if position in swap_clips:
+            plan[swap_clips[position]] = kinds[position % 3]
+        play(plan, where="swap into UL9")
+        if position == 512 - 32 and model.steps[-1].load is None:
+            raise fm.CaseError("the UL9 preload is not sent where the case expects it")
+        if position == 512 - 4 and not model.steps[-1].switch:
+            raise fm.CaseError("the switch is not sent where the case expects it")
+    flags(set(range(fm.STREAMS)))
+    clear()
+
+    # The UL guard: the estimates come from the last DL references for D
+    # samples (D + 1 in partitions 2 and 3), then they are zero. The
+    # write-back of DL8 runs in the first samples.
+    guard_clips = {0: 0, 2: 1, 5: 2, delay: 3}
+    for position in range(32):
+        plan = edges()
+        if position in guard_clips:
+            plan[guard_clips[position]] = ("full", "past")
+        play(plan, where="UL guard")
+        if not (model.steps[-1].guard and model.timer.position == position):
+            raise fm.CaseError(f"sample {position} of the UL slot is not in its guard")
+    flags(set(range(fm.STREAMS)))
+    case.read(T_STATUS)
+    clear()
+
+    # Events against the UL9 estimates
+    hold = [(600, -600), (600, 600), (-600, 600), (450, -450)]
+    hold_for(2 * delay + 20)
+    events("UL9", 3)
+    hold = [(-600, 600), (-600, -600), (600, -600), (-450, 450)]
+    hold_for(delay + 8)
+    events("UL9", 3)
+
+    # Two references of 2047 in the two taps of partition 3 give an estimate
+    # of -4094 for the sample 13 behind the first, which is placed exactly at
+    # the edge (RX -2047) and, in a second round, as far past as RX reaches
+    # (rx - est = 6141)
+    hold[3] = (450, -450)
+    hold_for(delay + 8)
+    for kind in ("edge", "full"):
+        play({3: ("full", "hold")}, where="UL9 wide")
+        play({3: ("full", "hold")}, where="UL9 wide")
+        flags({3})
+        clear([3])
+        hold_for(delay - 1)
+        if upcoming(3)[0] != -4094:
+            raise fm.CaseError(f"partition 3: estimate {upcoming(3)} where the case wants -4094 on I")
+        clips = play({3: (kind, "hold")}, where="UL9 wide")
+        hold_for(delay + 2)
+        flags(clips)
+        clear(sorted(clips))
+
+    # Into the DL slot with no clip: exact edges through the preload, the
+    # switch, the write-back and the guard
+    while model.timer.position < 470:
+        play()
+    while model.timer.position != 40:
+        plan = edges()
+        if model.timer.position % 2 == 0:
+            # The two taps of partition 3 never meet two references at the edges
+            plan[3] = ("hold", "hold")
+        play(plan, where="swap into DL8")
+    flags(set())
+
+    # Last, a clip of both parts on every stream, after a pause
+    hold_for(delay + 8)
+    case.idle(32)
+    case.read_partitions(P_STATUS, P_BANKS)
+    case.read(T_STATUS)
+    play({p: ("past", "past") for p in range(fm.STREAMS)}, where="DL8")
+    hold_for(4)
+    case.idle(32)
+    flags(set(range(fm.STREAMS)))
+    case.read(T_STATUS)
+    clear()
+    flags(set())
+
+    for p in range(fm.STREAMS):
+        missing = [f"{part}{sign}" for part in "IQ" for sign in "+-"
+                   if not any(s[:2] == (part, sign) for s in seen[p])]
+        missing += [f"{part} at {edge}" for part in "IQ" for edge in ("2047", "-2048")
+                    if not any(s[:2] == (part, edge) for s in seen[p])]
+        missing += [f"a clip in the {where}" for where in ("swap into UL9", "UL guard")
+                    if not any(s[2] == where and s[1] in "+-" for s in seen[p])]
+        if missing:
+            raise fm.CaseError(f"partition {p}: no " + ", ".join(missing))
+    case.setting("Every partition sees clips of I and of Q in both directions and both parts exactly at "
+                 "2047 and -2048. The largest |rx - est| of partitions 0 to 3 are "
+                 + ", ".join(str(w) for w in widest) + ". Partition 3 also meets an estimate of -4094 on I, "
+                 "once with rx - est exactly 2047 and once with 6141.")
+    case.setting("Into the UL slot, partition 0 clips in the preload (sample 481), 3 at the switch sample "
+                 "508, 1 and 2 at samples 509 and 511, which the old set still cancels. In the UL guard, "
+                 f"partitions 0 to 3 clip at samples 0, 2, 5 and {delay}, muted, against estimates from "
+                 "the last DL references, while the DL8 write-back runs in the first of them.")
+    case.setting("Into the next DL slot every sample is exactly at the edges, and none sets ERR_SAT.")
+    case.setting("ERR_SAT is cleared by writes of 0x20, and left by writes of 0 and of the other flags.")
+    return case
+
+
+BUILDERS = [workload, tdd, first_swap, guard_fill, cadence, beam, after_reset, delay_change, saturation, err_sat]
 
 
 # -----------------------------------------------------------------------------
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -217,7 +217,7 @@
 
 def test_tx_sat_flags():
     top = fm.FbcTop()
-    assert top.read(0x0000)[0] == 0xFBC10100 | fm.TAPS
+    assert top.read(0x0000)[0] == 0xFBC10200 | fm.TAPS
     top.write(0x0008 + 2, 0x2000)
     top.write(0x0008 + 3, 0x2000)
     top.sample([(1023, -1024), (2047, -2048), (1024, 0), (0, -1024)])
@@ -238,6 +238,44 @@
     assert top.read(0x0002)[0] == 0
 
 
+def cancel(estimate, rx, guard=False):
+    """Error and ERR_SAT of one tick against a given estimate."""
+    partition = fm.Partition(0)
+    partition.store[0] = fm.Estimate(value=estimate)
+    error = partition.tick(rx, guard)
+    return error, bool(partition.status & fm.ERR_SAT)
+
+
+def test_err_sat_flag():
+    assert cancel((0, 0), (2047, -2048)) == ((2047, -2048), False)
+    assert cancel((-1, 0), (2046, 0)) == ((2047, 0), False)
+    assert cancel((-1, 0), (2047, 0)) == ((2047, 0), True)
+    assert cancel((0, 1), (0, -2047)) == ((0, -2048), False)
+    assert cancel((0, 1), (0, -2048)) == ((0, -2048), True)
+    assert cancel((1, -1), (-2048, 2047)) == ((-2048, 2047), True)
+    assert cancel((-4094, 0), (-2047, 0)) == ((2047, 0), False)
+    assert cancel((-4094, 0), (2047, 0)) == ((2047, 0), True)
+    assert cancel((70000, -70000), (0, 0)) == ((-2048, 2047), True)
+    assert cancel((-1, 0), (2047, 0), guard=True) == ((2047, 0), True)
+
+
+def test_err_sat_clear():
+    top = fm.FbcTop()
+    partition = top.partitions[2]
+    partition.store[0] = fm.Estimate(value=(0, -5))
+    top.sample([(0, 0), (0, 0), (0, 2047), (0, 0)])
+    status = [top.read((p + 1) << 12 | 0x002)[0] for p in range(fm.STREAMS)]
+    assert status == [0, 0, 0x20, 0]
+    assert partition.err_saturations == [0]
+    top.write(3 << 12 | 0x002, 0)
+    assert top.read(3 << 12 | 0x002)[0] == 0x20
+    top.write(3 << 12 | 0x002, 0x1F)
+    assert top.read(3 << 12 | 0x002)[0] == 0x20
+    top.write(3 << 12 | 0x002, 0x20)
+    assert top.read(3 << 12 | 0x002)[0] == 0
+    assert top.read(0x0002)[0] == 0
+
+
 def test_unwritten_word_is_a_case_error():
     top = fm.FbcTop()
     top.write(0x0100, 3 << 8)
