diff --git a/model/combining_core.py b/model/combining_core.py
index 3d8d60d..bf7bb5c 100644
--- a/model/combining_core.py
+++ b/model/combining_core.py
@@ -153,7 +153,7 @@ class CombiningCore:
         index = word & 0xF
         model = self.filter.model
         if addr == 0x000:
-            return 0x43430100 + n
+            return 0x43430200 + n
         if addr == 0x004:
             return (self.run | (self.filter_en << 1) | (self.commit_pending << 2)
                     | (int(self.init_flag(cycle)) << 3))
diff --git a/model/filter.py b/model/filter.py
index b137e01..320c421 100644
--- a/model/filter.py
+++ b/model/filter.py
@@ -21,6 +21,7 @@ CORRECT_DELAY = 5            # last convert issue to the correction cycle
 
 # measurement timeline, cycles after the measurement start
 MEASURE_INNOVATION = 7
+DOPPLER_INNOVATION = 14
 MEASURE_CORDIC = 8
 MEASURE_NEWTON = (9, 16, 23, 30)
 MEASURE_GAINS = 37
@@ -74,8 +75,23 @@ def word_count(states):
 
 
 def alpha_bits(dump_log2):
-    """2^13 / 2^dump_log2 as FP32."""
-    return (127 + 13 - dump_log2) << 23
+    """8,203 / 2^dump_log2 as FP32, exact: the share of the interval before the load."""
+    return ((127 + 13 - dump_log2) << 23) | 0x002C00
+
+
+# FP32 of 1 - (1-a)^2/2 for a = 8,203 / 2^L, rounded to nearest even, L = 14 to 21
+RATE_WEIGHTS = (0x3F6015FC, 0x3F38107F, 0x3F1E09A0, 0x3F0F8528,
+                0x3F07E2AA, 0x3F03F95A, 0x3F01FEAF, 0x3F00FFD8)
+
+
+def rate_weight_bits(dump_log2):
+    """Weight of the rate correction loaded in the interval in the Doppler measurement."""
+    return RATE_WEIGHTS[min(max(dump_log2, 14), 21) - 14]
+
+
+def previous_weight_bits(dump_log2):
+    """a^2/2 rounded to FP32: weight of the rate correction loaded in the interval before."""
+    return ((152 - 2 * dump_log2) << 23) | 0x00580F
 
 
 # SCHEDULE
@@ -104,12 +120,12 @@ class Op:
 
 # Locations that hold a value from before the update. Every other location
 # must be written by the update before it is read.
-PERSISTENT = ("mem", "x", "corr")
+PERSISTENT = ("mem", "x", "corr", "previous")
 
 
 def _operand_location(operand):
     name = operand[0]
-    if name in ("read", "T", "H", "Y", "E", "R", "SREG", "Z"):
+    if name in ("read", "T", "H", "Y", "E", "R", "SREG", "Z", "previous"):
         return (name,)
     if name in ("col", "gain", "x", "corr"):
         return (name, operand[1])
@@ -156,7 +172,8 @@ class Schedule:
         self.ops.append(Op(cycle, "convert", [("x", state)], [], cycle + CONVERT_CYCLES, {"state": state, "lane": lane}))
 
     def correct(self, cycle):
-        locations = [("x", state) for state in range(self.states)] + [("corr", state) for state in range(self.states)]
+        locations = ([("x", state) for state in range(self.states)] + [("corr", state) for state in range(self.states)]
+                     + [("previous",)])
         self.ops.append(Op(cycle, "correct", list(locations), list(locations), cycle + 1, {}))
 
     def write_init(self, cycle, word, value):
@@ -277,6 +294,8 @@ class FilterModel:
         self.sum_phase = 0
         self.sum_phase_valid = False
         self.broken = False
+        self.refused_pending = False
+        self.previous_correction = 0    # rate correction loaded in the interval before
         self.update_count = 0
 
     # schedule
@@ -348,13 +367,21 @@ class FilterModel:
                 remaining_lanes.pop(0)
             diagonal = word_index(measured, measured, states)
             schedule.read(start, diagonal, measured)
-            schedule.fma(start, ("alpha",), ("corr", measured), ("x", measured), ("H",))
+            if measured == 0:
+                schedule.fma(start, ("rate_weight",), ("corr", 0), ("x", 0), ("H",))
+            else:
+                schedule.fma(start, ("alpha",), ("corr", measured), ("x", measured), ("H",))
             noise = "r_doppler" if measured == 0 else "r_phase"
             schedule.fma(start + 2, ("read",), ("one",), (noise,), ("SEED",))
             others = [row for row in range(states) if row != measured]
             for offset, row in enumerate(others, start=1):
                 schedule.read(start + offset, word_index(row, measured, states), row)
-            schedule.fma(start + MEASURE_INNOVATION, ("H",), ("minus_one",), ("Z",), ("Y",))
+            if measured == 0:
+                # second term of the Doppler prediction, then the innovation in a free slot
+                schedule.fma(start + MEASURE_INNOVATION, ("previous_weight",), ("previous",), ("H",), ("H",))
+                schedule.fma(start + DOPPLER_INNOVATION, ("H",), ("minus_one",), ("Z",), ("Y",))
+            else:
+                schedule.fma(start + MEASURE_INNOVATION, ("H",), ("minus_one",), ("Z",), ("Y",))
             if measured >= 2:
                 schedule.cordic(start + MEASURE_CORDIC, remaining_lanes[0] if remaining_lanes else None)
             first, second, third, fourth = MEASURE_NEWTON
@@ -397,13 +424,20 @@ class FilterModel:
             self.covariance[op.detail["word"]] = op.detail["value"]
         self.state = [0] * self.states
         self.corrections = [0] * self.states
+        self.previous_correction = 0
         self.sum_phase = 0
         self.sum_phase_valid = False
         return schedule
 
-    def ignore_dump(self):
-        """A dump the engine did not take: the next update counts no correction and no Doppler."""
+    def ignore_dump(self, load_pending=False):
+        """A dump the engine did not take.
+
+        The next update counts no correction and takes no Doppler measurement.
+        When a load with corrections was pending at this dump, it falls inside
+        the broken interval, and the next update measures nothing.
+        """
         self.broken = True
+        self.refused_pending = load_pending
 
     def update(self, dumps, mask, config):
         """Run one update.
@@ -414,15 +448,19 @@ class FilterModel:
         Returns a dict with the staged words [(lane, phase, rate)], load_mask,
         meas_mask and the schedule.
         """
-        lane_mask = mask & ((1 << self.antennas) - 1)
+        skip = self.broken and self.refused_pending
+        lane_mask = 0 if skip else mask & ((1 << self.antennas) - 1)
         lanes = [lane for lane in range(self.antennas) if (lane_mask >> lane) & 1]
         sum_qualified = bool(config.get("sum_qualified", 1))
         doppler = sum_qualified and self.sum_phase_valid and not self.broken
+        sum_qualified = sum_qualified and not skip
         dump_log2 = config["dump_log2"]
         alpha = 0 if self.broken else alpha_bits(dump_log2)
+        broken = self.broken
         self.broken = False
         constants = {
             "one": ONE, "two": TWO, "minus_one": MINUS_ONE, "neg_zero": NEGATIVE_ZERO, "alpha": alpha,
+            "rate_weight": rate_weight_bits(dump_log2), "previous_weight": previous_weight_bits(dump_log2),
             "qd": config["q_doppler"], "qr": config["q_rate"], "qphi": config["q_phase"],
             "r_phase": config["r_phase"], "r_doppler": config["r_doppler"],
         }
@@ -444,6 +482,8 @@ class FilterModel:
                 value = self.state[spec[1]]
             elif name == "corr":
                 value = self.corrections[spec[1]]
+            elif name == "previous":
+                value = self.previous_correction
             else:
                 value = registers[(name,)]
             return negate(value) if negated else value
@@ -481,6 +521,8 @@ class FilterModel:
                 else:
                     staged.append((detail["lane"], to_fixed(value, 32), rate_word))
             elif op.kind == "correct":
+                # the last load fell before a broken interval, not inside it
+                self.previous_correction = 0 if broken else self.corrections[0]
                 for lane in range(self.antennas):
                     if (lane_mask >> lane) & 1:
                         self.corrections[2 + lane] = self.state[2 + lane]
@@ -516,6 +558,7 @@ class FilterEngine:
         self.model = FilterModel(antennas)
         self.antennas = antennas
         self.timer_last = -1
+        self.load_mask = 0
         self.update_busy = (0, -1)
         self.init_busy = (0, -1)
 
@@ -533,9 +576,12 @@ class FilterEngine:
     def dump(self, cycle, filter_en, dumps, mask, config):
         """A dump strobe in cycle. Returns None when the engine ignores it."""
         if not self.accepts(cycle, filter_en):
-            self.model.ignore_dump()
+            # pending: the load timer runs, or the load strobe is in this cycle
+            pending = cycle <= self.timer_last + 1 and self.load_mask != 0
+            self.model.ignore_dump(pending)
             return None
         result = self.model.update(dumps, mask, config)
+        self.load_mask = result["load_mask"]
         schedule = result["schedule"]
         origin = cycle + SCHEDULE_OFFSET
         self.timer_last = cycle + LOAD_DELAY - 1
diff --git a/model/gen_vectors.py b/model/gen_vectors.py
index 43b01a2..782d2c9 100644
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -98,7 +98,7 @@ def COV(w):
 def set_antennas(count, output_dir=None):
     """Sets every constant that follows the lane count, and the folder the files go to."""
     global ANTENNAS, STATES, COV_WORDS, ALL_LANES, SRAMS, SRAM_FAILS, SCRATCH, OUTPUT_DIR, HEADER
-    global LATER_TESTS
+    global LATER_TESTS, ID_VALUE
     ANTENNAS = count
     # The schedules of release 1.0 at the default count stay as they were signed off, so the
     # tests added since then run at other counts only.
@@ -112,6 +112,8 @@ def set_antennas(count, output_dir=None):
     SRAM_FAILS = ((1 << (SRAMS + 1)) - 1) << 16
     # NCO_PHASE of the last lane, a shadow that nothing uses without a commit
     SCRATCH = NCO_PHASE(ANTENNAS - 1)
+    # for the reads in segments that the model does not run
+    ID_VALUE = CombiningCore(antennas=count).read(ID)
     if count == DEFAULT_ANTENNAS:
         folder = 'bench'
         command = 'model/gen_vectors.py'
@@ -771,11 +773,11 @@ def filter_setup(cursor, dump_log2=14, ref_shift=5):
         cursor.write(addr, value)
 
 
-def tones(segment, cycle, phases, rate=0, amplitude=128, noise=2, rates=None, seed=1):
+def tones(segment, cycle, phases, rate=0, amplitude=128, noise=2, rates=None, seed=1, accel=0):
     for k in range(ANTENNAS):
         lane_rate = rates[k] if rates is not None else rate
-        segment.tone(cycle, k, phase=phases[k], rate=lane_rate, amplitude=amplitude, noise=noise,
-                     seed=seed * 97 + k + 1)
+        segment.tone(cycle, k, phase=phases[k], rate=lane_rate, accel=accel, amplitude=amplitude,
+                     noise=noise, seed=seed * 97 + k + 1)
 
 
 def reset_values(segment, cursor, full):
@@ -962,7 +964,7 @@ def run_resets():
     # both resets together in mid-traffic and mid-read
     end = middle + 1200
     seg.end_with_reset(end, RESET_BOTH, flags=RESET_OVERLAP, offset_ps=70000,
-                       during=Record(READ, end, [ID, 0x43430100 + ANTENNAS, MASK32, 0]))
+                       during=Record(READ, end, [ID, ID_VALUE, MASK32, 0]))
 
     # after both resets: every delay at 255 and an epoch right after
     seg = run.segment()
@@ -1368,13 +1370,15 @@ def aligned_phases(offsets, extra, delays, epoch):
     return [(turns(o) + e * (d - epoch)) & MASK32 for o, e, d in zip(offsets, extra, delays)]
 
 
-def tracking_setup(seg, offsets, residuals, common, extra, seed):
+def tracking_setup(seg, offsets, residuals, common, extra, seed, accel=0, settings=()):
     """Returns the run epoch and each lane's tone phase at cycle 0."""
     delays = [2 * k + 3 for k in range(ANTENNAS)]
     seg.valid(0, 1)
     seg.read_retry(IMMEDIATE, ID)
     cursor = Cursor(seg, 20)
     filter_setup(cursor, 14)
+    for addr, value in settings:
+        cursor.write(addr, value)
     lane_setup(cursor, delays, rates=[-e & MASK32 for e in extra],
                phases=[turns(-o + r) for o, r in zip(offsets, residuals)])
     cursor.write(CONTROL, FILTER_INIT)
@@ -1382,7 +1386,8 @@ def tracking_setup(seg, offsets, residuals, common, extra, seed):
     cursor.write(CONTROL, COMMIT)
     epoch = seg.epoch(cursor.skip(300))
     phases = aligned_phases(offsets, extra, delays, epoch)
-    tones(seg, 0, phases, noise=3, seed=seed, rates=[(common + e) & MASK32 for e in extra])
+    tones(seg, 0, phases, noise=3, seed=seed, rates=[(common + e) & MASK32 for e in extra],
+          accel=accel)
 
     # lanes enabled at the commit join the measurements only after a whole interval
     cursor.skip(100)
@@ -1535,6 +1540,124 @@ def run_doppler():
     return run
 
 
+def run_rates():
+    run = Run('rates')
+    seg = run.segment()
+    offsets = lane_phases(101, 0.5)
+    residuals = lane_phases(102, 0.05)
+    doppler = turns(0.05) // INTERVAL
+    extra = lane_rates(103)
+    # An acceleration of one rate step per cycle is 1/16 turn per interval squared at
+    # DUMP_LOG2 = 14, the smallest Doppler rate the stimulus can give. P0_RATE is raised so that
+    # the filter takes it up within the run.
+    run_epoch, _ = tracking_setup(seg, offsets, residuals, doppler, extra, seed=19, accel=1,
+                                  settings=[(P0_RATE, fp32(1e-2))])
+    dumps = [dump_cycle(run_epoch, n) for n in range(6)]
+    for dump in dumps[:5]:
+        cursor = after_update(seg, dump)
+        for i, j in ((0, 0), (0, 1), (1, 1)):
+            cursor.read(COV(cov_word(i, j)))
+
+    # The sixth update takes L = 21 after an interval of 2^14 cycles, because the filter samples
+    # DUMP_LOG2 at the dump for the interval just ended. The timer then counts 2^21 cycles, so
+    # the run is restarted at 14, with FILTER_EN low and the first dump in the cycle of the load
+    # strobe. That dump is refused with the load pending, so the next update measures nothing.
+    seg.write(dumps[5] - 1500, DUMP_LOG2, 21)
+    seg.read(dumps[5] + 300, DUMP_STAMP, slot=1)
+    cursor = Cursor(seg, dumps[5] + 5000)
+    cursor.write(CONTROL, 0)
+    cursor.write(DUMP_LOG2, 14)
+    cursor.write(CONTROL, RUN)
+    load = dumps[5] + 8192
+    seg.epoch(load - 2)
+    cursor = Cursor(seg, load + 300)
+    loads = [seg.read(cursor.take(), LOAD_STAMP(k), slot=2 + k) for k in range(ANTENNAS)]
+    seg.update_latency(cursor.take(10), 1, 2)
+    cursor.read(MEAS_MASK)
+    for k in range(ANTENNAS):
+        cursor.read(NCO_RATE_ACTIVE(k))
+    for i in range(STATES):
+        cursor.read(STATE(i))
+    for i, j in ((0, 0), (0, 1), (1, 1)):
+        cursor.read(COV(cov_word(i, j)))
+    refused = cursor.read(DUMP_STAMP)
+    cursor.read(UPDATE_COUNT)
+    cursor.read(DUMP_LOG2)
+    cursor.write(CONTROL, RUN | FILTER_EN)
+    cursor = after_update(seg, load + INTERVAL)
+    cursor.read(UPDATE_COUNT)
+    seg.end_run(cursor.skip(100))
+
+    def refused_at_load():
+        if refused.args[1] != loads[0].args[1]:
+            raise ScheduleError('rates: the first dump of the new run is not in the load cycle')
+
+    run.checks.append(refused_at_load)
+    return run
+
+
+def run_restart():
+    run = Run('restart')
+    seg = run.segment()
+    offsets = lane_phases(111, 0.5)
+    residuals = lane_phases(112, 0.05)
+    doppler = turns(0.05) // INTERVAL
+    extra = lane_rates(113)
+    run_epoch, _ = tracking_setup(seg, offsets, residuals, doppler, extra, seed=21)
+    first = dump_cycle(run_epoch, 0)
+
+    def new_run(cycle, load):
+        """A new run whose first dump comes before the load of the last update."""
+        cursor = Cursor(seg, cycle)
+        cursor.write(CONTROL, FILTER_EN)
+        cursor.write(CONTROL, RUN | FILTER_EN)
+        refused = seg.epoch(cursor.skip(250)) + 2
+        if refused >= load:
+            raise ScheduleError('restart: the first dump of a new run falls after the load')
+        cursor = Cursor(seg, refused + 300)
+        cursor.read(DUMP_STAMP)
+        cursor.read(UPDATE_COUNT)
+        return refused
+
+    # The first update of a run has an empty mask, so its pending load carries no correction
+    # and the refused dump leaves the rule of a broken interval with alpha = 0.
+    refused = new_run(first + 1000, first + 8192)
+    dumps = [refused + n * INTERVAL for n in (1, 2)]
+    after_update(seg, dumps[0])
+
+    # A new run whose first dump comes before the load of an update that measured every lane.
+    # The load falls inside the next interval, so the next update must measure nothing. The
+    # refused dump moves DUMP_STAMP, so the stamp of this update is read before it.
+    seg.read(dumps[1] + 300, DUMP_STAMP, slot=1)
+    refused = new_run(dumps[1] + 4000, dumps[1] + 8192)
+    cursor = Cursor(seg, dumps[1] + 8192 + 300)
+    for k in range(ANTENNAS):
+        seg.read(cursor.take(), LOAD_STAMP(k), slot=2 + k)
+    seg.update_latency(cursor.take(10), 1, 2)
+    cursor.read(MEAS_MASK)
+    for k in range(ANTENNAS):
+        cursor.read(NCO_RATE_ACTIVE(k))
+    for i in range(STATES):
+        cursor.read(STATE(i))
+    accepted = [refused + n * INTERVAL for n in (1, 2)]
+    for dump in accepted:
+        cursor = after_update(seg, dump)
+        cursor.read(UPDATE_COUNT)
+
+    # A dump refused with FILTER_EN low, long after the last load. The update after it must
+    # also drop the rate correction booked before the break from the next Doppler prediction.
+    cursor.write(CONTROL, RUN)
+    ignored = accepted[1] + INTERVAL
+    cursor = Cursor(seg, ignored + 300)
+    cursor.read(DUMP_STAMP)
+    cursor.read(UPDATE_COUNT)
+    cursor.write(CONTROL, RUN | FILTER_EN)
+    for n in (1, 2):
+        cursor = after_update(seg, ignored + n * INTERVAL)
+    seg.end_run(cursor.skip(100))
+    return run
+
+
 def run_extremes():
     run = Run('extremes')
     seg = run.segment()
@@ -1620,12 +1743,12 @@ def run_testmode():
 
     # bist_start is ignored with test_mode high and not remembered after it falls
     seg = run.segment(checked=False)
-    seg.read_retry(IMMEDIATE, ID).args[1] = 0x43430100 + ANTENNAS
+    seg.read_retry(IMMEDIATE, ID).args[1] = ID_VALUE
     cursor = Cursor(seg, 20)
     seg.test_mode(cursor.take(10), 1)
     cursor.write(SCRATCH, 0x13579BDF)
     cursor.read(SCRATCH, expect=0x13579BDF)
-    cursor.read(ID, expect=0x43430100 + ANTENNAS)
+    cursor.read(ID, expect=ID_VALUE)
     seg.bist(cursor.take(40), BIST_START, 0)
     seg.bist(cursor.take(1500), BIST_WATCH, 1400)
     cursor.read(STATUS, mask=busy_bits, expect=0)
@@ -1637,7 +1760,7 @@ def run_testmode():
     seg.test_mode(cursor.take(10), 1)
     seg.end_with_reset(cursor.take(), RESET_CLK)
     seg = run.segment(checked=False)
-    seg.read_retry(IMMEDIATE, ID).args[1] = 0x43430100 + ANTENNAS
+    seg.read_retry(IMMEDIATE, ID).args[1] = ID_VALUE
     cursor = Cursor(seg, 20)
     cursor.read(SCRATCH, expect=0)
     cursor.read(STATUS, mask=busy_bits | INIT_NEEDED | SRAM_FAILS, expect=INIT_NEEDED)
@@ -1677,7 +1800,7 @@ def run_testmode():
         # a new segment, because the bench runs behind the schedule after the tests above
         seg.end_with_reset(cursor.take(), RESET_CLK)
         seg = run.segment(checked=False)
-        seg.read_retry(IMMEDIATE, ID).args[1] = 0x43430100 + ANTENNAS
+        seg.read_retry(IMMEDIATE, ID).args[1] = ID_VALUE
         cursor = Cursor(seg, 20)
         for parity in (0, 1):
             seg.test_mode(cursor.take(10), 0)
@@ -1701,7 +1824,7 @@ def run_testmode():
 def run_failbits():
     run = Run('failbits')
     seg = run.segment(checked=False)
-    seg.read_retry(IMMEDIATE, ID).args[1] = 0x43430100 + ANTENNAS
+    seg.read_retry(IMMEDIATE, ID).args[1] = ID_VALUE
     cursor = Cursor(seg, 20)
 
     # one SRAM at a time with a stuck bit, at a different word, bit and value in each, must set
@@ -1742,6 +1865,8 @@ RUNS = {
     'doppler': run_doppler,
     'extremes': run_extremes,
     'testmode': run_testmode,
+    'rates': run_rates,
+    'restart': run_restart,
     'failbits': run_failbits,
 }
 
diff --git a/rtl/control_regs.sv b/rtl/control_regs.sv
index 6e0fa3b..3a41dfc 100644
--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -67,7 +67,7 @@ module control_regs #(
 );
 
   localparam int PAIRS = ANTENNAS / 2;
-  localparam logic [31:0] ID_VALUE = 32'h4343_0100 + 32'(ANTENNAS);
+  localparam logic [31:0] ID_VALUE = 32'h4343_0200 + 32'(ANTENNAS);
   localparam logic [4:0] DUMP_LOG2_MIN = 5'd14;
   localparam logic [4:0] DUMP_LOG2_MAX = 5'd21;
 
diff --git a/rtl/filter_engine.sv b/rtl/filter_engine.sv
index 9fd09fa..84de502 100644
--- a/rtl/filter_engine.sv
+++ b/rtl/filter_engine.sv
@@ -116,6 +116,7 @@ module filter_engine #(
   logic [31:0]         gain [STATES];
   logic [31:0]         lane_correction [ANTENNAS];
   logic [31:0]         doppler_correction;
+  logic [31:0]         previous_correction;    // rate correction loaded in the interval before
   logic [31:0]         temporary;
   logic [31:0]         predicted;
   logic [31:0]         innovation;
@@ -129,7 +130,10 @@ module filter_engine #(
   // A dump starts an update only while the filter is enabled, no init is
   // pending or running and the previous load is done. Any other dump marks
   // the next interval as broken, which drops its correction term and its
-  // Doppler measurement.
+  // Doppler measurement. When a load that carries corrections was still
+  // pending at that dump, it falls inside the broken interval at a share
+  // that the filter does not know, so the next update measures nothing and
+  // its sum phase does not start a Doppler measurement.
   logic        accept;
   logic        start_update;
   logic        start_init;
@@ -138,12 +142,18 @@ module filter_engine #(
   logic        init_last;
   logic        correct;
   logic        broken;
+  logic        refused_pending;
+  logic        skip;
+  logic        broken_update;
+  logic [ANTENNAS-1:0] measure_mask;
   logic [15:0] sum_phase;
   logic        sum_phase_valid;
   logic        sum_ok;
   logic        start_doppler;
   logic [4:0]  interval_log2;
   logic [31:0] alpha;
+  logic [31:0] rate_weight;
+  logic [31:0] previous_weight;
   logic [31:0] q_doppler_sample;
   logic [31:0] q_rate_sample;
   logic [31:0] q_phase_sample;
@@ -155,6 +165,8 @@ module filter_engine #(
 
   assign accept = dump && filter_en && !init_busy && (load_timer == '0);
   assign start_doppler = sum_qualified && sum_phase_valid && !broken;
+  assign skip = broken && refused_pending;
+  assign measure_mask = skip ? '0 : corr_qualified;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -167,6 +179,8 @@ module filter_engine #(
       init_busy <= 1'b0;
       init_running <= 1'b0;
       broken <= 1'b0;
+      refused_pending <= 1'b0;
+      broken_update <= 1'b0;
       nco_load_mask <= '0;
       meas_mask <= '0;
       sum_ok <= 1'b0;
@@ -183,13 +197,15 @@ module filter_engine #(
       end
 
       if (start_update) begin
-        nco_load_mask <= corr_qualified;
-        meas_mask <= {start_doppler, corr_qualified};
-        sum_ok <= sum_qualified;
+        nco_load_mask <= measure_mask;
+        meas_mask <= {start_doppler, measure_mask};
+        sum_ok <= sum_qualified && !skip;
         broken <= 1'b0;
+        broken_update <= broken;
       end
       if (dump && !accept) begin
         broken <= 1'b1;
+        refused_pending <= ((load_timer != '0) || nco_load) && (nco_load_mask != '0);
       end
 
       if (correct) begin
@@ -230,7 +246,7 @@ module filter_engine #(
   always_ff @(posedge clk) begin
     if (start_update) begin
       interval_log2 <= dump_log2;
-      alpha <= broken ? 32'd0 : {1'b0, 8'd140 - {3'd0, dump_log2}, 23'd0};
+      alpha <= broken ? 32'd0 : {1'b0, 8'd140 - {3'd0, dump_log2}, 23'h002C00};
       q_doppler_sample <= q_doppler;
       q_rate_sample <= q_rate;
       q_phase_sample <= q_phase;
@@ -244,6 +260,25 @@ module filter_engine #(
     end
   end
 
+  // DOPPLER WEIGHTS
+  // The rate correction loaded in this interval enters the Doppler
+  // measurement with 1 - (1-a)^2/2, the one loaded in the interval before
+  // with a^2/2, for a = 8,203 x 2^-L. Both are rounded to FP32.
+  always_comb begin
+    case (interval_log2)
+      5'd14: rate_weight = 32'h3F6015FC;
+      5'd15: rate_weight = 32'h3F38107F;
+      5'd16: rate_weight = 32'h3F1E09A0;
+      5'd17: rate_weight = 32'h3F0F8528;
+      5'd18: rate_weight = 32'h3F07E2AA;
+      5'd19: rate_weight = 32'h3F03F95A;
+      5'd20: rate_weight = 32'h3F01FEAF;
+      default: rate_weight = 32'h3F00FFD8;
+    endcase
+  end
+
+  assign previous_weight = {1'b0, 8'd152 - {2'd0, interval_log2, 1'b0}, 23'h00580F};
+
   // SEQUENCER
   logic       read_en;
   logic [6:0] read_address;
@@ -272,7 +307,7 @@ module filter_engine #(
     .clk(clk),
     .rst_n(rst_n),
     .start_update(start_update),
-    .start_mask(corr_qualified),
+    .start_mask(measure_mask),
     .start_doppler(start_doppler),
     .start_init(start_init),
     .read_en(read_en),
@@ -309,7 +344,9 @@ module filter_engine #(
   localparam int A_RECIPROCAL = 6;
   localparam int A_GAIN = 7;
   localparam int A_MINUS_GAIN = 8;
-  localparam int A_SOURCES = 9;
+  localparam int A_RATE_WEIGHT = 9;
+  localparam int A_PREVIOUS_WEIGHT = 10;
+  localparam int A_SOURCES = 11;
 
   localparam int B_ONE = 0;
   localparam int B_MINUS_ONE = 1;
@@ -319,7 +356,8 @@ module filter_engine #(
   localparam int B_RECIPROCAL = 5;
   localparam int B_ERROR = 6;
   localparam int B_INNOVATION = 7;
-  localparam int B_SOURCES = 8;
+  localparam int B_PREVIOUS = 8;
+  localparam int B_SOURCES = 9;
 
   localparam int C_READ = 0;
   localparam int C_Q_DOPPLER = 1;
@@ -333,7 +371,8 @@ module filter_engine #(
   localparam int C_ONE = 9;
   localparam int C_RECIPROCAL = 10;
   localparam int C_NEGATIVE_ZERO = 11;
-  localparam int C_SOURCES = 12;
+  localparam int C_PREDICTED = 12;
+  localparam int C_SOURCES = 13;
 
   logic [A_SOURCES-1:0] a_select;
   logic [B_SOURCES-1:0] b_select;
@@ -400,9 +439,17 @@ module filter_engine #(
         next_destination = TO_STATE;
       end
       OP_PREDICTED: begin
-        next_a_select[A_ALPHA] = 1'b1;
-        next_b_select[B_CORRECTION] = 1'b1;
-        next_c_select[C_STATE] = 1'b1;
+        // column 1 marks the Doppler's second term
+        if (fma_column == 4'd1) begin
+          next_a_select[A_PREVIOUS_WEIGHT] = 1'b1;
+          next_b_select[B_PREVIOUS] = 1'b1;
+          next_c_select[C_PREDICTED] = 1'b1;
+        end else begin
+          next_a_select[A_ALPHA] = (fma_row != '0);
+          next_a_select[A_RATE_WEIGHT] = (fma_row == '0);
+          next_b_select[B_CORRECTION] = 1'b1;
+          next_c_select[C_STATE] = 1'b1;
+        end
         next_destination = TO_PREDICTED;
       end
       OP_VARIANCE: begin
@@ -530,7 +577,9 @@ module filter_engine #(
               | ({32{a_select[A_MINUS_VARIANCE]}} & {~variance[31], variance[30:0]})
               | ({32{a_select[A_RECIPROCAL]}} & reciprocal)
               | ({32{a_select[A_GAIN]}} & gain_row)
-              | ({32{a_select[A_MINUS_GAIN]}} & {~gain_row[31], gain_row[30:0]});
+              | ({32{a_select[A_MINUS_GAIN]}} & {~gain_row[31], gain_row[30:0]})
+              | ({32{a_select[A_RATE_WEIGHT]}} & rate_weight)
+              | ({32{a_select[A_PREVIOUS_WEIGHT]}} & previous_weight);
     operand_b = ({32{b_select[B_ONE]}} & ONE)
               | ({32{b_select[B_MINUS_ONE]}} & MINUS_ONE)
               | ({32{b_select[B_COLUMN]}} & column_word)
@@ -538,7 +587,8 @@ module filter_engine #(
               | ({32{b_select[B_CORRECTION]}} & correction_word)
               | ({32{b_select[B_RECIPROCAL]}} & reciprocal)
               | ({32{b_select[B_ERROR]}} & error)
-              | ({32{b_select[B_INNOVATION]}} & innovation);
+              | ({32{b_select[B_INNOVATION]}} & innovation)
+              | ({32{b_select[B_PREVIOUS]}} & previous_correction);
     operand_c = ({32{c_select[C_READ]}} & read_data)
               | ({32{c_select[C_Q_DOPPLER]}} & q_doppler_sample)
               | ({32{c_select[C_Q_RATE]}} & q_rate_sample)
@@ -550,7 +600,8 @@ module filter_engine #(
               | ({32{c_select[C_MEASUREMENT]}} & measurement)
               | ({32{c_select[C_ONE]}} & ONE)
               | ({32{c_select[C_RECIPROCAL]}} & reciprocal)
-              | ({32{c_select[C_NEGATIVE_ZERO]}} & NEGATIVE_ZERO);
+              | ({32{c_select[C_NEGATIVE_ZERO]}} & NEGATIVE_ZERO)
+              | ({32{c_select[C_PREDICTED]}} & predicted);
   end
 
   // FMA
@@ -651,6 +702,7 @@ module filter_engine #(
         lane_correction[lane] <= '0;
       end
       doppler_correction <= '0;
+      previous_correction <= '0;
     end else if (start_init) begin
       for (int index = 0; index < STATES; index++) begin
         state[index] <= '0;
@@ -659,7 +711,10 @@ module filter_engine #(
         lane_correction[lane] <= '0;
       end
       doppler_correction <= '0;
+      previous_correction <= '0;
     end else if (correct) begin
+      // the last load fell before a broken interval, not inside it
+      previous_correction <= broken_update ? 32'd0 : doppler_correction;
       for (int lane = 0; lane < ANTENNAS; lane++) begin
         if (nco_load_mask[lane]) begin
           lane_correction[lane] <= state[lane + 2];
diff --git a/rtl/filter_sequencer.sv b/rtl/filter_sequencer.sv
index 62d0339..65e60fc 100644
--- a/rtl/filter_sequencer.sv
+++ b/rtl/filter_sequencer.sv
@@ -372,9 +372,22 @@ module filter_sequencer #(
             next_fma_code = OP_VARIANCE;
             next_fma_row = measured;
           end
+          // The Doppler's prediction takes a second term, so its
+          // innovation waits for it in a free issue slot.
           9'd7: begin
             next_fma_en = 1'b1;
-            next_fma_code = OP_INNOVATION;
+            if (measured == '0) begin
+              next_fma_code = OP_PREDICTED;
+              next_fma_column = 4'd1;
+            end else begin
+              next_fma_code = OP_INNOVATION;
+            end
+          end
+          9'd14: begin
+            if (measured == '0) begin
+              next_fma_en = 1'b1;
+              next_fma_code = OP_INNOVATION;
+            end
           end
           9'd9, 9'd23: begin
             next_fma_en = 1'b1;
diff --git a/tb/combining_core_tb.sv b/tb/combining_core_tb.sv
index 089286f..e9757bf 100644
--- a/tb/combining_core_tb.sv
+++ b/tb/combining_core_tb.sv
@@ -2,13 +2,15 @@
 
 module combining_core_tb;
 
+  // vectors of the patched model, read from the project root
+  localparam string GENERATOR = "build/eco1/src/model/gen_vectors.py ";
 `ifdef TB_A12
   localparam int ANTENNAS = 12;                 // combining_core_a12
-  localparam string DATA = "tests/cases/bench_a12/";
+  localparam string DATA = "build/eco1/src/tests/cases/bench_a12/";
   localparam string GENERATOR_OPTIONS = "--antennas 12 ";
 `else
   localparam int ANTENNAS = 10;                 // the top's default, and the schedules'
-  localparam string DATA = "tests/cases/bench/";
+  localparam string DATA = "build/eco1/src/tests/cases/bench/";
   localparam string GENERATOR_OPTIONS = "";
 `endif
   localparam int SCHEDULE_WORDS = 1 << 17;
@@ -1325,7 +1327,7 @@ module combining_core_tb;
     $readmemh({DATA, "tone_table.hex"}, tone_table);
     $readmemh({DATA, test_name, ".hex"}, schedule);
     board.run_name = test_name;
-    board.generator_options = GENERATOR_OPTIONS;
+    board.generator = {GENERATOR, GENERATOR_OPTIONS};
     board.load({DATA, test_name, "_expect.hex"});
     end_record = find_end();
     if (end_record < 0) begin
diff --git a/tb/output_scoreboard.sv b/tb/output_scoreboard.sv
index 517cdbe..563850c 100644
--- a/tb/output_scoreboard.sv
+++ b/tb/output_scoreboard.sv
@@ -22,7 +22,7 @@ module output_scoreboard #(
   logic        history_valid [0:HISTORY-1];
 
   string run_name;
-  string generator_options;
+  string generator;
   int errors = 0;
   int mismatches;
   int mode;
@@ -124,7 +124,7 @@ module output_scoreboard #(
       for (int cycle = first; cycle <= last; cycle++)
         $display("  output %0d: dm_valid %0d dm_sample %08x", cycle, sample_valid(cycle),
                  sample_at(cycle));
-      $display("  expected: python3 model/gen_vectors.py %s--show %s %0d %0d %0d", generator_options,
+      $display("  expected: python3 %s--show %s %0d %0d %0d", generator,
                run_name, segment, first, last);
     end
   endtask
diff --git a/tests/formal/filter_result_miter.sv b/tests/formal/filter_result_miter.sv
index cd350f2..07221f0 100644
--- a/tests/formal/filter_result_miter.sv
+++ b/tests/formal/filter_result_miter.sv
@@ -134,6 +134,8 @@ module filter_result_miter #(
     `check(init_busy) \
     `check(init_running) \
     `check(broken) \
+    `check(refused_pending) \
+    `check(broken_update) \
     `check(nco_load_mask) \
     `check(meas_mask) \
     `check(sum_ok) \
@@ -178,6 +180,7 @@ module filter_result_miter #(
     `check(state) \
     `check(lane_correction) \
     `check(doppler_correction) \
+    `check(previous_correction) \
     `check(sram_men) \
     `check(sram_wen) \
     `check(sram_ren) \
