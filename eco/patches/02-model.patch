diff --git a/model/gen_cases.py b/model/gen_cases.py
index c34f8f9..1ac6e56 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -45,10 +45,20 @@ FLAG_EXACT = 32
 RESET_CORE = 0
 RESET_AXI = 1
 RESET_CMD = 2
+RESET_BOTH = 3
 
 # a reset input that falls in cycle k has cleared its clk_core registers from cycle k + 3
 RESET_REACH = 3
 
+# An exact write offered at an even epoch cycle t, with the port idle, is applied to the model
+# before cycle t + WRITE_REACH. Even epoch cycles end on a clk_axi high phase, which the bench
+# checks, so the core performs it at one fixed edge.
+WRITE_REACH = 9
+
+# Both reset inputs falling in cycle k clear the DAC format by cycle k + 6 at the latest, once the
+# AXI reset has reached the register file.
+FORMAT_CLEAR_REACH = 6
+
 # expected DAC word: [31:0] data, [32] valid, [33] lane 0 and [34] lane 1 carry two segments
 DAC_VALID = 1 << 32
 DAC_TWO_LANE0 = 1 << 33
@@ -84,6 +94,7 @@ class Op:
         self.c = c
         self.d = d
         self.given = None
+        self.disabled = False
         self.response = None
         self.epoch = 0
 
@@ -120,7 +131,11 @@ class Case:
 
     # register port
 
-    def write(self, address, value, time=ASAP, strobe=0xF, flags=0, response=None, **delays):
+    def write(self, address, value, time=ASAP, strobe=0xF, flags=0, response=None, exact=False, **delays):
+        if exact:
+            if time == ASAP or time % 2:
+                raise GenerationError('%s: an exact write needs an even time, not %s' % (self.name, time))
+            flags |= FLAG_EXACT
         if self.latency and not flags & FLAG_CONCURRENT:
             flags |= self.latency(address, True, strobe) << 8
         op = Op(WRITE, time, flags, a=address, b=axi_control(strobe, 0, **delays), c=value)
@@ -231,8 +246,9 @@ class Case:
 
     # checks
 
-    def check(self, first, last):
+    def check(self, first, last, disabled=False):
         op = self.add(Op(CHECK, max(0, first - 4), a=first, b=last - first))
+        op.disabled = disabled
         return op
 
     def quiet(self, first, last, valid=False):
@@ -255,6 +271,7 @@ class Case:
         self.read(m.LATE_COUNT)
         self.read(m.COLLISION_COUNT)
         self.read(m.BAD_COUNT)
+        self.read(m.CLIP_COUNT)
 
 
 # model runs
@@ -322,7 +339,9 @@ def run_block(case, model, block, variant, run, state):
     for order, op in enumerate(block):
         time = base + op.time
         last = max(last, op.time)
-        if op.code == WRITE:
+        if op.code == WRITE and op.flags & FLAG_EXACT:
+            events.append((time + WRITE_REACH, order, 'write', op))
+        elif op.code == WRITE:
             events.append((time + variant.delay('write'), order, 'write', op))
         elif op.code == READ:
             events.append((time + variant.delay('read'), order, 'read', op))
@@ -334,6 +353,11 @@ def run_block(case, model, block, variant, run, state):
         elif op.code == RESET and op.a == RESET_CORE:
             delay = RESET_REACH if op.flags & FLAG_EXACT else variant.delay('core')
             events.append((time + delay, order, 'reset_core', op))
+        elif op.code == RESET and op.a == RESET_BOTH:
+            if not op.flags & FLAG_EXACT:
+                raise GenerationError('%s: a reset of both domains must be exact' % case.name)
+            events.append((time + RESET_REACH, order, 'reset_core', op))
+            events.append((time + FORMAT_CLEAR_REACH, order, 'reset_power', op))
         elif op.code == RESET and op.a == RESET_CMD:
             delay = RESET_REACH if op.flags & FLAG_EXACT else variant.delay('cmd')
             events.append((time + delay, order, 'reset_cmd', op))
@@ -343,6 +367,14 @@ def run_block(case, model, block, variant, run, state):
             raise GenerationError('%s: bulk shape access must not be timed' % case.name)
     events.sort(key=lambda event: (event[0], event[1]))
 
+    # A core reset that falls in cycle k clears the register file at the edge before cycle k + 3.
+    # An exact write that the core performs from that edge on does not land.
+    core_resets = [(base + op.time, op.b) for op in block
+                   if op.code == RESET and op.a in (RESET_CORE, RESET_BOTH) and op.flags & FLAG_EXACT]
+
+    def lost_in_reset(cycle):
+        return any(fall + RESET_REACH + 1 <= cycle < fall + RESET_REACH + 1 + cycles for fall, cycles in core_resets)
+
     end = base + last + 60
     if events:
         end = max(end, events[-1][0] + 60)
@@ -353,7 +385,9 @@ def run_block(case, model, block, variant, run, state):
             cycle, _, kind, op = events[index]
             if cycle < model.cycle:
                 raise GenerationError('%s: event %s at %d is in the past' % (case.name, kind, cycle - base))
-            if kind == 'write':
+            if kind == 'write' and op.flags & FLAG_EXACT and lost_in_reset(cycle):
+                run.expect[id(op)] = m.SLVERR
+            elif kind == 'write':
                 run.expect[id(op)] = model.write(op.a, op.c, op.b & 0xF)
             elif kind == 'read':
                 run.expect[id(op)] = model.read(op.a)
@@ -366,6 +400,8 @@ def run_block(case, model, block, variant, run, state):
                     model.push_command((op.c << 32) | op.d, ready)
             elif kind == 'reset_core':
                 model.reset_core()
+            elif kind == 'reset_power':
+                model.offset_binary = 0
             elif kind == 'reset_cmd':
                 model.reset_cmd()
             index += 1
@@ -491,11 +527,15 @@ def fill_expectations(case, run):
             op.c = len(dac)
             for cycle in range(op.a, op.a + op.b):
                 word = port_word(run.ports[(op.epoch, cycle)])
-                if not word & DAC_VALID:
+                if not word & DAC_VALID and not op.disabled:
                     raise GenerationError('%s: checked cycle %d has no valid sample' % (case.name, cycle))
                 dac.append(word)
         elif op.code == QUIET:
-            wanted = DAC_VALID if op.d else 0
+            # zero in the format of the first cycle, which must hold through the window
+            op.c = port_word(run.ports[(op.epoch, op.a)]) & FULL
+            if op.c not in (0, 0x80008000):
+                raise GenerationError('%s: quiet cycle %d has a sample' % (case.name, op.a))
+            wanted = op.c | (DAC_VALID if op.d else 0)
             for cycle in range(op.a, op.a + op.b):
                 if port_word(run.ports[(op.epoch, cycle)]) & (DAC_VALID | FULL) != wanted:
                     raise GenerationError('%s: quiet cycle %d has a sample' % (case.name, cycle))
@@ -745,13 +785,26 @@ def case_regs():
     case.read(m.BAD_COUNT, expect=0)
     case.read(m.TIMEBASE_LOAD, expect=0)
     case.read(m.PARAMS, expect=PARAMS_RESET)
+    case.read(m.CLIP_COUNT, expect=0)
 
     # control and load value
     case.write(m.CTRL, 1)
     case.read(m.CTRL, expect=1)
-    case.write(m.CTRL, 0xFFFFFFFE)
+    case.write(m.CTRL, 0xFFFFFFFC)
     case.read(m.CTRL, expect=0)
+    case.write(m.CTRL, 0xFFFFFFFD)
+    case.read(m.CTRL, expect=1)
+
+    # DAC format, which a write of the reserved bits as ones sets too
+    case.write(m.CTRL, 2)
+    case.read(m.CTRL, expect=2)
     case.write(m.CTRL, 0xFFFFFFFF)
+    case.read(m.CTRL, expect=3)
+    case.write(m.CTRL, 0, strobe=0x1, response=m.SLVERR)
+    case.read(m.CTRL, expect=3)
+    case.write(m.CTRL, 0xFFFFFFFE)
+    case.read(m.CTRL, expect=2)
+    case.write(m.CTRL, 1)
     case.read(m.CTRL, expect=1)
     for value in (0xA5A55A5A, 0x5A5AA5A5, 0xFFFFFFFF, 0x00000000, 0x80000001):
         case.write(m.TIMEBASE_LOAD, value)
@@ -764,7 +817,7 @@ def case_regs():
     case.read(m.PARAMS, expect=PARAMS_RESET)
     case.write(m.STATUS, 0xFFFFFFFF, response=m.OKAY)
     case.read(m.STATUS, expect=0)
-    for address in (m.LATE_COUNT, m.COLLISION_COUNT, m.BAD_COUNT):
+    for address in (m.LATE_COUNT, m.COLLISION_COUNT, m.BAD_COUNT, m.CLIP_COUNT):
         case.write(address, 0x12345678, response=m.OKAY)
         case.read(address, expect=0)
 
@@ -790,7 +843,7 @@ def case_regs():
     case.write(coef_zero, 0x0777)
     case.write64(m.desc_address(0), 0x0000_0ABC_0000_0DEF)
     case.write64(m.shape_address(0), 0x0001_0002_0003_0004)
-    outside = [0x0024, 0x0028, 0x0100, 0x0FFC, 0x1400, 0x1404, 0x1FFC, 0x2200, 0x2204, 0x3000,
+    outside = [0x0028, 0x002C, 0x003C, 0x0100, 0x0FFC, 0x1400, 0x1404, 0x1FFC, 0x2200, 0x2204, 0x3000,
                0x4000, 0x7FFC, 0xC000, 0xC004, 0xFFFC, 0x0002, 0x0006, 0x1001, 0x2002, 0x8003]
     outside += [m.coef_address(phase, tap) for phase in (0, 6, 15) for tap in range(m.TAPS, 8)]
     for address in outside:
@@ -950,6 +1003,7 @@ def case_single():
     case.descriptor(40, 0, 3400, 0)
     case.place(7000, pulse(rng, 16, 'alternate'))
     case.descriptor(41, 7000, 16, 0x7FFF)
+    format_shapes(case)
     case.load_shapes()
     case.reference(0x40000000)
 
@@ -975,9 +1029,80 @@ def case_single():
     time += 80
     case.check(4, time + 80)
     case.final_status()
+    format_and_clips(case)
     return case
 
 
+# Shapes of whole words for the format and clip tests. They take no draw from the case's
+# generator, so the vectors of the tests before them stay as they were.
+FULL_POSITIVE = 50
+FULL_NEGATIVE = 51
+ONE_LANE = 52
+TWO_SAMPLES = 53
+FORMAT_SEGMENT = 55
+
+
+def format_shapes(case):
+    draw = random.Random(113)
+    case.place(3504, [32767] * 4)
+    case.descriptor(FULL_POSITIVE, 3504, 4, 0x7FFF)
+    case.place(3508, [-32768] * 4)
+    case.descriptor(FULL_NEGATIVE, 3508, 4, 0x7FFF)
+    case.place(3512, [32767, 100] * 4)
+    case.descriptor(ONE_LANE, 3512, 8, 0x7FFF)
+    case.place(3520, [32767, 32767, 0, 0])
+    case.descriptor(TWO_SAMPLES, 3520, 2, 0x7FFF)
+    case.place(5600, pulse(draw, 600, 'bipolar', amplitude=20000))
+    case.descriptor(FORMAT_SEGMENT, 5600, 600, 0x6000)
+
+
+def format_and_clips(case):
+    unity = unity_phase()
+
+    def pair(time, index, lane=0, gain=0x7FFF):
+        case.send(time, index, lane=lane, phase=unity, gain=gain)
+        case.send(time, index, lane=lane, phase=unity, gain=gain)
+
+    # full-scale sums, one engine alone, clips on each lane, and a gain stage that saturates
+    # without a clip
+    def full_scale(time):
+        pair(time, FULL_POSITIVE)
+        pair(time + 30, FULL_NEGATIVE)
+        case.send(time + 60, FULL_POSITIVE, phase=unity, gain=0x7FFF)
+        case.send(time + 90, FULL_NEGATIVE, phase=unity, gain=0x7FFF)
+        pair(time + 120, ONE_LANE)
+        pair(time + 150, ONE_LANE, lane=1)
+        case.send(time + 180, FULL_NEGATIVE, phase=unity, gain=-32768)
+        return time + 220
+
+    case.reference(0x48000000)
+    time = full_scale(100)
+    case.write(m.CTRL, 3, time=time, exact=True)
+    time = full_scale(time + 40)
+
+    # format switched during a segment, and while the output is disabled
+    case.send(time + 40, FORMAT_SEGMENT, lane=1, phase=5, gain=0x6000)
+    switch = time + 100
+    for value in (1, 3, 2, 0, 2, 3):
+        case.write(m.CTRL, value, time=switch, exact=True)
+        switch += 40
+    time = switch + 100
+
+    # A clear lands in the edge that counts the clips of a pair, or in one of its neighbours. A
+    # pair before it leaves something to clear.
+    for register, mask in ((m.CLIP_COUNT, FULL), (m.STATUS, m.STATUS_CLIPPED)):
+        for trial in range(8):
+            pair(time, TWO_SAMPLES)
+            clear = time + 40
+            case.write(register, FULL if register == m.STATUS else 0, time=clear, exact=True)
+            pair(clear + WRITE_REACH - m.MATCH_LATENCY - 6 + trial, TWO_SAMPLES)
+            case.read(register, time=clear + 60, mask=mask)
+            time += 160
+    case.check(4, time, disabled=True)
+    case.final_status()
+    case.read(m.CTRL, expect=3)
+
+
 def case_back_to_back():
     case = Case('back_to_back', 14)
     rng = case.rng
@@ -1091,6 +1216,8 @@ def case_errors():
     case.descriptor(40, 0, 0, 0x1000)
     case.descriptor(41, 0, 8193, 0x1000)
     case.descriptor(42, 0, 16383, 0x1000)
+    case.place(SATURATION_ADDRESS, [32767] * SATURATION_LENGTH)
+    case.descriptor(SATURATION_INDEX, SATURATION_ADDRESS, SATURATION_LENGTH, 0x7FFF)
     case.load_shapes()
     case.reference(0x20000000)
     timebase = case.timebase_at
@@ -1163,9 +1290,43 @@ def case_errors():
     case.repeat(burst, 0x10004, timebase(burst - 1000), 0)
     case.quiet(burst + 20, burst + 4 * 0x10004, valid=True)
     case.final_status()
+    clip_saturation(case)
     return case
 
 
+# Two engines play full-scale segments back to back, each clipping both lanes in all but 4 of
+# its 1028 slots, so 64 pairs reach the counter's top.
+SATURATION_ADDRESS = 4096
+SATURATION_LENGTH = 1024
+SATURATION_INDEX = 50
+SATURATION_PAIRS = 66
+SATURATION_PAUSE = 63
+
+
+def clip_saturation(case):
+    unity = unity_phase()
+    period = (SATURATION_LENGTH + m.TAPS - 1) // 2
+    case.write(m.CTRL, 0)
+    case.write(m.CLIP_COUNT, 0)
+    case.reference(0x21000000)
+    start = 200
+    for pair in range(SATURATION_PAIRS):
+        if pair == SATURATION_PAUSE:
+            # the count just below the top, read while nothing plays
+            case.read(m.CLIP_COUNT, time=start + 20)
+            start += 100
+        for _ in range(2):
+            case.send(start, SATURATION_INDEX, phase=unity, default=True)
+        start += period
+    case.quiet(100, start + 40)
+    case.read(m.CLIP_COUNT, time=start + 40, expect=m.COUNT_MAX)
+    case.read(m.STATUS, time=start + 80, mask=m.STATUS_CLIPPED, expect=m.STATUS_CLIPPED)
+    case.write(m.CLIP_COUNT, 0x5A5A, time=start + 120)
+    case.read(m.CLIP_COUNT, time=start + 160, expect=0)
+    case.nop(start + 200)
+    case.write(m.CTRL, 1)
+
+
 def case_timebase():
     case = Case('timebase', 18)
     rng = case.rng
@@ -1431,6 +1592,44 @@ def case_resets():
         address = m.desc_address(3)
         case.read(address, time=time + 60, flags=idle_latency(address, False, 0xF) << 8)
     case.final_status()
+
+    # offset binary through a core reset alone, an AXI reset alone, and both together, which
+    # clear it
+    case.write(m.CTRL, 3)
+    case.reference(0x00200000)
+    background(100, 300)
+    case.reset(RESET_CORE, 300, 16, exact=True)
+    case.check(4, 300 + RESET_REACH)
+    case.quiet(300 + RESET_REACH, 400)
+    case.nop(400)
+    case.read(m.CTRL, expect=2)
+    case.write(m.CTRL, 3)
+    case.reference(0x00300000)
+    background(100, 400)
+    case.reset(RESET_AXI, 200, 16)
+    case.check(4, 480)
+    case.nop(480)
+    case.read(m.CTRL, expect=3)
+    case.reference(0x00400000)
+    background(100, 300)
+    case.reset(RESET_BOTH, 300, 16, exact=True)
+    case.check(4, 300 + RESET_REACH)
+    case.quiet(300 + 12, 400)
+    case.nop(400)
+    case.read(m.CTRL, expect=0)
+
+    # A CTRL write that clears the format meets a core reset. It lands when the core performs it
+    # before the reset reaches the register file, and not in the first cycle of the reset.
+    case.write(m.CTRL, 3)
+    case.reference(0x00500000)
+    for trial in range(5):
+        time = 100 + 200 * trial
+        case.write(m.CTRL, 1, time=time, exact=True, flags=FLAG_RESET_TOLERANT)
+        case.reset(RESET_CORE, time + WRITE_REACH - RESET_REACH - 3 + trial, 16, exact=True)
+        case.check(time - 20, time + 110, disabled=True)
+        case.write(m.CTRL, 3, time=time + 120)
+    case.nop(1100)
+    case.final_status()
     return case
 
 
diff --git a/model/shiraz_model.py b/model/shiraz_model.py
index 3686d88..fd381c5 100644
--- a/model/shiraz_model.py
+++ b/model/shiraz_model.py
@@ -28,14 +28,20 @@ BAD_COUNT = 0x0014
 TIMEBASE_LOAD = 0x0018
 TIMEBASE = 0x001C
 PARAMS = 0x0020
+CLIP_COUNT = 0x0024
 DESC_BASE = 0x1000
 COEF_BASE = 0x2000
 SHAPE_BASE = 0x8000
 
+CTRL_ENABLE = 1 << 0
+CTRL_OFFSET_BINARY = 1 << 1
+
 STATUS_LATE = 1 << 0
 STATUS_COLLISION = 1 << 1
 STATUS_BAD = 1 << 2
 STATUS_UNDERRUN = 1 << 3
+STATUS_CLIPPED = 1 << 4
+STATUS_STICKY = 0x1F
 STATUS_ENGINE0 = 1 << 8
 STATUS_ENGINE1 = 1 << 9
 STATUS_QUEUE = 1 << 10
@@ -56,6 +62,13 @@ def sat16(value):
     return max(-0x8000, min(0x7FFF, value))
 
 
+def format_word(data, offset_binary):
+    # offset binary inverts the sign bit of each lane
+    if offset_binary:
+        return data ^ 0x80008000
+    return data
+
+
 def lead(start, timebase):
     return to_signed(start - timebase, 32)
 
@@ -138,16 +151,23 @@ class Channel:
         self.cycle = 0
         self.log = []
         self.trace = None
-        self.reset_core()
+        self.reset_power()
 
     # resets
 
+    def reset_power(self):
+        # both resets asserted together, as at power-up
+        self.offset_binary = 0
+        self.reset_core()
+
     def reset_core(self):
         self.enable = 0
         self.status = 0
         self.late_count = 0
         self.collision_count = 0
         self.bad_count = 0
+        self.clip_count = 0
+        self.recent_clips = deque([0, 0], maxlen=2)
         self.timebase_load = 0
         self.timebase = 0
         self.queue = deque()
@@ -176,6 +196,18 @@ class Channel:
         self.status |= STATUS_BAD
         self.bad_count = min(COUNT_MAX, self.bad_count + 1)
 
+    def count_clips(self, number):
+        self.recent_clips.append(number)
+        if number:
+            self.status |= STATUS_CLIPPED
+            self.clip_count = min(COUNT_MAX, self.clip_count + number)
+
+    # The register file counts the clips of a port cycle one edge after the sample, and a write
+    # applied before step c lands at the edge that counts cycle c - 2. A clear therefore keeps
+    # the clips of the two port cycles already stepped.
+    def clips_after_clear(self):
+        return sum(self.recent_clips)
+
     # register access
 
     def write(self, address, data, strobe=0xF):
@@ -183,15 +215,20 @@ class Channel:
         if strobe != 0xF:
             return SLVERR
         if address == CTRL:
-            self.enable = data & 1
+            self.enable = data & CTRL_ENABLE
+            self.offset_binary = int(bool(data & CTRL_OFFSET_BINARY))
         elif address == STATUS:
-            self.status &= ~(data & 0xF)
+            self.status &= ~(data & STATUS_STICKY)
+            if self.clips_after_clear():
+                self.status |= STATUS_CLIPPED
         elif address == LATE_COUNT:
             self.late_count = 0
         elif address == COLLISION_COUNT:
             self.collision_count = 0
         elif address == BAD_COUNT:
             self.bad_count = 0
+        elif address == CLIP_COUNT:
+            self.clip_count = self.clips_after_clear()
         elif address == TIMEBASE_LOAD:
             self.timebase_load = data
         elif address in (ID, TIMEBASE, PARAMS):
@@ -225,7 +262,7 @@ class Channel:
         if address == ID:
             return OKAY, ID_VALUE | self.taps
         if address == CTRL:
-            return OKAY, self.enable
+            return OKAY, self.enable | (self.offset_binary << 1)
         if address == STATUS:
             return OKAY, self.status | self.activity_bits()
         if address == LATE_COUNT:
@@ -234,6 +271,8 @@ class Channel:
             return OKAY, self.collision_count
         if address == BAD_COUNT:
             return OKAY, self.bad_count
+        if address == CLIP_COUNT:
+            return OKAY, self.clip_count
         if address == TIMEBASE_LOAD:
             return OKAY, self.timebase_load
         if address == TIMEBASE:
@@ -425,6 +464,7 @@ class Channel:
 
         lanes = []
         owners = []
+        clips = []
         for lane in range(2):
             slot = 2 * self.cycle + lane
             total = 0
@@ -437,15 +477,17 @@ class Channel:
                 outputs.append((z, segment))
             lanes.append(sat16(total))
             owners.append(count)
+            clips.append(int(sat16(total) != total))
             if self.trace is not None:
                 self.trace[slot] = outputs
-        self.slot_results[self.cycle] = (lanes, owners)
+        self.slot_results[self.cycle] = (lanes, owners, clips)
 
-        lanes, owners = self.slot_results.pop(self.cycle - MATCH_LATENCY, ([0, 0], [0, 0]))
+        lanes, owners, clips = self.slot_results.pop(self.cycle - MATCH_LATENCY, ([0, 0], [0, 0], [0, 0]))
+        self.count_clips(sum(clips))
         if self.enable:
-            port = (1, ((lanes[1] & 0xFFFF) << 16) | (lanes[0] & 0xFFFF), owners)
+            port = (1, format_word(((lanes[1] & 0xFFFF) << 16) | (lanes[0] & 0xFFFF), self.offset_binary), owners)
         else:
-            port = (0, 0, owners)
+            port = (0, format_word(0, self.offset_binary), owners)
 
         self.timebase = (self.timebase + 1) & 0xFFFFFFFF
         self.cycle += 1
diff --git a/model/test_shiraz_model.py b/model/test_shiraz_model.py
index ff54641..8150476 100644
--- a/model/test_shiraz_model.py
+++ b/model/test_shiraz_model.py
@@ -143,5 +143,93 @@ class ChannelTest(unittest.TestCase):
         self.assertEqual(self.channel.read(m.coef_address(1, 1))[1], 0x8001)
 
 
+    def full_scale_pair(self, samples, gain=0x7FFF):
+        # two segments with one start, through the unity set of phase 0
+        self.set_shape(0, samples)
+        self.set_descriptor(0, 0, 4)
+        start = self.channel.timebase + 16
+        self.channel.push_command(m.command_word(start, 0, 0, gain, 0))
+        self.channel.push_command(m.command_word(start, 0, 0, gain, 0), ready_cycle=self.channel.cycle + 4)
+
+    def test_offset_binary_zero_and_reads(self):
+        self.channel.write(m.CTRL, 3)
+        self.assertEqual(self.channel.read(m.CTRL), (m.OKAY, 3))
+        self.assertEqual(self.advance(1)[0][:2], (1, 0x80008000))
+        self.channel.write(m.CTRL, 2)
+        self.assertEqual(self.advance(1)[0][:2], (0, 0x80008000))
+        self.channel.write(m.CTRL, 0xFFFFFFFD)
+        self.assertEqual(self.channel.read(m.CTRL)[1], 1)
+        self.assertEqual(self.advance(1)[0][:2], (1, 0))
+
+    def test_full_scale_sums_in_both_formats(self):
+        self.full_scale_pair([32767, -32768, 32767, -32768])
+        ports = self.advance(30)
+        self.assertEqual(ports[26][1], 0x80007FFF)
+        self.channel.write(m.CTRL, 3)
+        self.full_scale_pair([-32768, 32767, 0, 0])
+        ports = self.advance(30)
+        self.assertEqual(ports[25][1], 0x80008000)
+        self.assertEqual(ports[26][1], 0xFFFF0000)
+
+    def test_clips_count_per_lane(self):
+        self.full_scale_pair([32767, 100, 32767, 100])
+        self.advance(40)
+        self.assertEqual(self.channel.read(m.CLIP_COUNT), (m.OKAY, 2))
+        self.assertEqual(self.channel.read(m.STATUS)[1] & m.STATUS_CLIPPED, m.STATUS_CLIPPED)
+        self.full_scale_pair([32767, 32767, -32768, -32768])
+        self.advance(40)
+        self.assertEqual(self.channel.clip_count, 6)
+        self.channel.write(m.CLIP_COUNT, 0x12345678)
+        self.channel.write(m.STATUS, m.STATUS_CLIPPED)
+        self.assertEqual(self.channel.read(m.CLIP_COUNT)[1], 0)
+        self.assertEqual(self.channel.read(m.STATUS)[1] & m.STATUS_CLIPPED, 0)
+
+    def test_clips_count_while_disabled(self):
+        self.channel.write(m.CTRL, 0)
+        self.full_scale_pair([32767] * 4)
+        ports = self.advance(40)
+        self.assertTrue(all(port[:2] == (0, 0) for port in ports))
+        self.assertEqual(self.channel.clip_count, 4)
+
+    def test_gain_stage_saturation_is_not_a_clip(self):
+        self.set_shape(0, [-32768, -32768, 0, 0])
+        self.set_descriptor(0, 0, 2)
+        self.channel.push_command(m.command_word(16, 0, 0, -32768, 0))
+        ports = self.advance(40)
+        self.assertEqual(lanes(ports[26])[1:], (32767, 32767))
+        self.assertEqual(self.channel.clip_count, 0)
+
+    def test_clear_and_clip_in_one_cycle(self):
+        self.full_scale_pair([32767] * 4)
+        self.advance(27)
+        # port cycles 26 and 27 clip both lanes, the clear lands with the count of cycle 26
+        self.channel.write(m.CLIP_COUNT, 0)
+        self.channel.write(m.STATUS, m.STATUS_CLIPPED)
+        self.assertEqual(self.channel.clip_count, 2)
+        self.assertEqual(self.channel.status & m.STATUS_CLIPPED, m.STATUS_CLIPPED)
+        self.advance(1)
+        self.channel.write(m.STATUS, m.STATUS_CLIPPED)
+        self.assertEqual(self.channel.status & m.STATUS_CLIPPED, m.STATUS_CLIPPED)
+        self.advance(2)
+        self.channel.write(m.STATUS, m.STATUS_CLIPPED)
+        self.assertEqual(self.channel.status & m.STATUS_CLIPPED, 0)
+        self.assertEqual(self.channel.clip_count, 4)
+
+    def test_clip_count_saturates(self):
+        self.channel.clip_count = m.COUNT_MAX - 1
+        self.full_scale_pair([32767] * 4)
+        self.advance(40)
+        self.assertEqual(self.channel.clip_count, m.COUNT_MAX)
+
+    def test_format_kept_by_core_reset_alone(self):
+        self.channel.write(m.CTRL, 3)
+        self.channel.reset_core()
+        self.assertEqual(self.channel.read(m.CTRL)[1], 2)
+        self.assertEqual(self.advance(1)[0][:2], (0, 0x80008000))
+        self.channel.reset_power()
+        self.assertEqual(self.channel.read(m.CTRL)[1], 0)
+        self.assertEqual(self.advance(1)[0][:2], (0, 0))
+
+
 if __name__ == '__main__':
     unittest.main()
