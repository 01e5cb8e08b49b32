diff --git a/model/combining_core.py b/model/combining_core.py
index bf7bb5c..8f01766 100644
--- a/model/combining_core.py
+++ b/model/combining_core.py
@@ -104,6 +104,7 @@ class CombiningCore:
         self.meas_events = []               # (first cycle, mask)
         self.count_events = []              # first cycle of each count step
         self.init_request_cycle = None
+        self.init_requested = 0
         self.init_needed_set = 0            # first cycle of the latest set of INIT_NEEDED
         self.init_needed_clear = -1         # first cycle of the latest clear
         self.memory_test = MemoryTest()
@@ -129,7 +130,7 @@ class CombiningCore:
             if data & 4:
                 self.commit_pending = 1
             if data & 8:
-                self.init_request(self.cycle)
+                self.init_requested = 1
         elif addr == 0x00C:
             self.dump_log2 = min(max(data & 0x1F, DUMP_LOG2_MIN), DUMP_LOG2_MAX)
         elif addr == 0x010:
@@ -153,7 +154,7 @@ class CombiningCore:
         index = word & 0xF
         model = self.filter.model
         if addr == 0x000:
-            return 0x43430200 + n
+            return 0x43430300 + n
         if addr == 0x004:
             return (self.run | (self.filter_en << 1) | (self.commit_pending << 2)
                     | (int(self.init_flag(cycle)) << 3))
@@ -284,6 +285,11 @@ class CombiningCore:
                 self.meas_events.append((update["meas_mask_cycle"], update["meas_mask"]))
                 self.count_events.append(update["update_busy"][1] + 1)
 
+        # A dump in the request's cycle is taken before the init, so its update runs first.
+        if self.init_requested:
+            self.init_requested = 0
+            self.init_request(t)
+
         # register file at edge t
         apply = epoch_q and self.commit_pending
         if self.dump:
diff --git a/model/filter.py b/model/filter.py
index 320c421..1ccbe3c 100644
--- a/model/filter.py
+++ b/model/filter.py
@@ -427,6 +427,10 @@ class FilterModel:
         self.previous_correction = 0
         self.sum_phase = 0
         self.sum_phase_valid = False
+        # A load staged before the init can still fall in this interval, so
+        # the interval counts as broken with a load pending.
+        self.broken = True
+        self.refused_pending = True
         return schedule
 
     def ignore_dump(self, load_pending=False):
@@ -561,6 +565,7 @@ class FilterEngine:
         self.load_mask = 0
         self.update_busy = (0, -1)
         self.init_busy = (0, -1)
+        self.init_marked = (0, -1)      # request to start_init of the last init
 
     def _busy(self, cycle):
         first, last = self.update_busy
@@ -576,6 +581,10 @@ class FilterEngine:
     def dump(self, cycle, filter_en, dumps, mask, config):
         """A dump strobe in cycle. Returns None when the engine ignores it."""
         if not self.accepts(cycle, filter_en):
+            first, last = self.init_marked
+            if first <= cycle <= last:
+                # start_init sets both flags after this dump
+                return None
             # pending: the load timer runs, or the load strobe is in this cycle
             pending = cycle <= self.timer_last + 1 and self.load_mask != 0
             self.model.ignore_dump(pending)
@@ -595,7 +604,13 @@ class FilterEngine:
         return result
 
     def init_request(self, cycle, p0_doppler, p0_rate, p0_phase):
-        """A filter_init_req pulse. A request while an init is pending or running is merged with it."""
+        """A filter_init_req pulse. A request while an init is pending or running is merged with it.
+
+        A dump in the same cycle must be passed first, because its update runs
+        before the init. The init is applied here, but the RTL sets its flags
+        at start_init, the cycle after the start decision, so a dump refused
+        from the request up to then leaves them as the init sets them.
+        """
         first, last = self.init_busy
         if first <= cycle + 1 <= last:
             return None
@@ -603,6 +618,7 @@ class FilterEngine:
         schedule = self.model.init(p0_doppler, p0_rate, p0_phase)
         origin = start + INIT_OFFSET
         self.init_busy = (cycle + 1, origin + schedule.end)
+        self.init_marked = (cycle, start + 1)
         return {
             "init_busy": self.init_busy,
             "port": [(origin + when, kind, word) for when, kind, word in schedule.port_events()],
diff --git a/model/gen_vectors.py b/model/gen_vectors.py
index f02805c..8c86884 100644
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -3,6 +3,7 @@ import argparse
 import contextlib
 import copy
 import inspect
+import itertools
 import math
 import os
 import random
@@ -615,6 +616,7 @@ def check_stable(segment, model, stable, cycle):
 def simulate(segment, verbose=False):
     model = CombiningCore(antennas=ANTENNAS)
     if segment.run.trace is not None:
+        segment.trace_start = len(segment.run.trace)
         trace_filter(model, segment.run.trace)
     stimulus = Stimulus()
     stim = sorted(segment.stim, key=lambda r: r.cycle)
@@ -1437,7 +1439,7 @@ def aligned_phases(offsets, extra, delays, epoch):
     return [(turns(o) + e * (d - epoch)) & MASK32 for o, e, d in zip(offsets, extra, delays)]
 
 
-def tracking_setup(seg, offsets, residuals, common, extra, seed, accel=0, settings=()):
+def tracking_setup(seg, offsets, residuals, common, extra, seed, accel=0, settings=(), run_delay=300):
     """Returns the run epoch and each lane's tone phase at cycle 0."""
     delays = [2 * k + 3 for k in range(ANTENNAS)]
     seg.valid(0, 1)
@@ -1459,7 +1461,7 @@ def tracking_setup(seg, offsets, residuals, common, extra, seed, accel=0, settin
     # lanes enabled at the commit join the measurements only after a whole interval
     cursor.skip(100)
     cursor.write(CONTROL, RUN | FILTER_EN)
-    return seg.epoch(cursor.skip(300)), phases
+    return seg.epoch(cursor.skip(run_delay)), phases
 
 
 def after_update(seg, dump, lanes=None):
@@ -1803,6 +1805,8 @@ def run_rates():
 
 def run_restart():
     run = Run('restart')
+    run.trace = []
+    inits_segment(run)
     seg = run.segment()
     offsets = lane_phases(111, 0.5)
     residuals = lane_phases(112, 0.05)
@@ -1863,6 +1867,129 @@ def run_restart():
     return run
 
 
+# INITIALISATIONS AROUND A LOAD
+INIT_OFFSETS = (0, 1, 6, 11)    # init start less the load strobe, for the inits placed exactly
+
+
+def init_request_delay(slot):
+    """Cycles from the slot of a FILTER_INIT write alone on the bus to filter_init_req.
+
+    The bench's clocks (6.45 ns and 20 ns) repeat every 400 cycles of clk, and the write waits
+    for an edge of hclk, so the delay follows the phase of hclk at the slot. The thresholds were
+    measured on the RTL at both lane counts, for every slot modulo 400.
+    """
+    phase = (129 * slot + 78) % 400     # in steps of 0.05 ns
+    return 11 if phase < 109 else 14 if phase < 142 else 13 if phase < 271 else 12
+
+
+def init_slot(start):
+    """The slot whose FILTER_INIT starts an init (its first busy cycle) in cycle start of an
+    idle filter, or None where no edge of hclk leads there."""
+    for slot in range(start - 15, start - 11):
+        if slot + init_request_delay(slot) + 1 == start:
+            return slot
+    return None
+
+
+def init_reads(seg, dump, first=3700):
+    """An update's mask, stamp, count, state and covariance, then the loads after its strobe."""
+    cursor = Cursor(seg, dump + first)
+    cursor.read(MEAS_MASK)
+    seg.read(cursor.take(), DUMP_STAMP, slot=1)
+    cursor.read(UPDATE_COUNT)
+    for i in range(STATES):
+        cursor.read(STATE(i))
+    for i, j in ((0, 0), (0, 1), (1, 1), (2, 2)):
+        cursor.read(COV(cov_word(i, j)))
+    cursor = Cursor(seg, dump + LOAD_DELAY + 300)
+    for k in range(ANTENNAS):
+        seg.read(cursor.take(), LOAD_STAMP(k), slot=2 + k)
+    seg.update_latency(cursor.take(10), 1, 2)
+    for k in range(ANTENNAS):
+        cursor.read(NCO_RATE_ACTIVE(k))
+    return cursor
+
+
+def inits_segment(run):
+    """The first segment of the run restart: initialisations at each offset from a load."""
+    seg = run.segment()
+    carrier = (lane_phases(121, 0.5), lane_phases(122, 0.05), turns(0.05) // INTERVAL, lane_rates(123))
+    control = RUN | FILTER_EN | FILTER_INIT
+
+    # The exact inits follow the accepted updates 5, 7, 9 and 11. Only about one cycle in three
+    # can start an init, so the run's epoch is moved until each offset fits one of them.
+    exact = (5, 7, 9, 11)
+    origin = tracking_setup(Run('scratch').segment(), *carrier, seed=23)[0] - 300
+
+    def placements(run_delay):
+        strobes = [dump_cycle(origin + run_delay, n) + LOAD_DELAY for n in exact]
+        for order in itertools.permutations(INIT_OFFSETS):
+            slots = [init_slot(strobe + offset) for strobe, offset in zip(strobes, order)]
+            if None not in slots:
+                return list(zip(order, slots))
+        return None
+
+    run_delay = next((delay for delay in range(300, 700) if placements(delay)), None)
+    if run_delay is None:
+        raise ScheduleError('restart: no run epoch places every offset')
+    run_epoch, _ = tracking_setup(seg, *carrier, seed=23, run_delay=run_delay)
+    dumps = [dump_cycle(run_epoch, n) for n in range(16)]
+    strobes = [dump + LOAD_DELAY for dump in dumps]
+
+    # The third update takes the first Doppler measurement, so its load carries a rate
+    # correction. An init requested during that update starts in the cycle after it.
+    init_reads(seg, dumps[1])
+    seg.write(dumps[2] + 10, CONTROL, control)
+    init_reads(seg, dumps[2], first=4000)
+    for n in (3, 4, 5):
+        init_reads(seg, dumps[n])
+
+    # inits from the strobe's cycle to 11 cycles after it, then one late in the interval
+    for n, (offset, slot) in zip(exact, placements(run_delay)):
+        seg.write(slot, CONTROL, control)
+        for later in (n + 1, n + 2):
+            init_reads(seg, dumps[later])
+    seg.write(strobes[13] + 5000, CONTROL, control)
+    for n in (14, 15):
+        init_reads(seg, dumps[n])
+
+    # A new run whose first dump is refused with the load pending, then an init before the load
+    cursor = Cursor(seg, dumps[15] + 5500)
+    cursor.write(CONTROL, FILTER_EN)
+    cursor.write(CONTROL, RUN | FILTER_EN)
+    refused = seg.epoch(cursor.skip(250)) + 2
+    cursor = Cursor(seg, refused + 300)
+    cursor.read(DUMP_STAMP)
+    cursor.read(UPDATE_COUNT)
+    seg.write(cursor.skip(300), CONTROL, control)
+    restarted = [refused + n * INTERVAL for n in range(5)]
+    for dump in restarted[1:3]:
+        init_reads(seg, dump)
+
+    # An init that runs over the next dump, which is refused after the load, so the update
+    # after it measures every lane with alpha = 0
+    seg.write(restarted[3] - 40, CONTROL, control)
+    cursor = Cursor(seg, restarted[3] + 300)
+    cursor.read(DUMP_STAMP)
+    cursor.read(UPDATE_COUNT)
+    cursor = init_reads(seg, restarted[4])
+    seg.end_with_reset(cursor.skip(100), RESET_BOTH)
+
+    def placed():
+        calls = run.trace[:run.segments[seg.number + 1].trace_start]
+        inits = [call.cycle for call in calls if call.kind == 'init'][1:]
+        refusals = [call.cycle for call in calls if call.kind == 'ignore_dump']
+        wanted = [(dumps[2], strobes[2])] + [(strobes[n] - 15, strobes[n]) for n in exact]
+        wanted += [(strobes[13], dumps[14]), (refused, strobes[15]), (restarted[2], restarted[3])]
+        if len(inits) != len(wanted) or any(not first <= cycle < last
+                                             for cycle, (first, last) in zip(inits, wanted)):
+            raise ScheduleError(f'restart: initialisations at {inits}')
+        if refusals != [refused, restarted[3]]:
+            raise ScheduleError(f'restart: dumps refused at {refusals}')
+
+    run.checks.append(placed)
+
+
 def run_extremes():
     run = Run('extremes')
     seg = run.segment()
@@ -1929,13 +2056,20 @@ def run_extremes():
     for i, j in ((0, 0), (0, 1), (0, 2), (1, 1), (1, 2), (2, 2), (STATES - 1, STATES - 1)):
         cursor.read(COV(cov_word(i, j)))
 
+    # The first update after an initialisation measures nothing, so the negative innovation
+    # variance is met at the one after it.
+    cursor = after_update(seg, dump_cycle(run_epoch, 5))
+    cursor.read(MEAS_MASK)
+    for i, j in ((0, 0), (0, 1), (0, 2), (1, 1), (1, 2), (2, 2), (STATES - 1, STATES - 1)):
+        cursor.read(COV(cov_word(i, j)))
+
     # an infinity plus an infinity of the same sign stays infinite
     if LATER_TESTS:
         cursor.write(Q_DOPPLER, fp32(math.inf))
         cursor.write(CONTROL, RUN | FILTER_EN | FILTER_INIT)
         cursor.skip(200)
         cursor.read(COV(cov_word(0, 0)))
-        cursor = after_update(seg, dump_cycle(run_epoch, 5))
+        cursor = after_update(seg, dump_cycle(run_epoch, 6))
         for i, j in ((0, 0), (0, 1), (1, 1), (2, 2)):
             cursor.read(COV(cov_word(i, j)))
     seg.end_run(cursor.skip(100))
diff --git a/rtl/control_regs.sv b/rtl/control_regs.sv
index 3a41dfc..d3e748b 100644
--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -67,7 +67,7 @@ module control_regs #(
 );
 
   localparam int PAIRS = ANTENNAS / 2;
-  localparam logic [31:0] ID_VALUE = 32'h4343_0200 + 32'(ANTENNAS);
+  localparam logic [31:0] ID_VALUE = 32'h4343_0300 + 32'(ANTENNAS);
   localparam logic [4:0] DUMP_LOG2_MIN = 5'd14;
   localparam logic [4:0] DUMP_LOG2_MAX = 5'd21;
 
diff --git a/rtl/filter_engine.sv b/rtl/filter_engine.sv
index 84de502..1d85eb7 100644
--- a/rtl/filter_engine.sv
+++ b/rtl/filter_engine.sv
@@ -207,6 +207,13 @@ module filter_engine #(
         broken <= 1'b1;
         refused_pending <= ((load_timer != '0) || nco_load) && (nco_load_mask != '0);
       end
+      // An init clears the corrections while a staged load may still fall
+      // in its interval, so that interval counts as broken with a load
+      // pending and the next update measures nothing.
+      if (start_init) begin
+        broken <= 1'b1;
+        refused_pending <= 1'b1;
+      end
 
       if (correct) begin
         update_busy <= 1'b0;
diff --git a/tb/README.rst b/tb/README.rst
index c703998..b04107a 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -113,6 +113,17 @@ and ``design_a12_eco1.json`` name the copy, so that
 ``signoff run signoff/combining_core_eco1.toml --only design,bench`` runs the
 revision 2 bench. The two runs exist only in the patched copy.
 
+Revision 3 (functional ECO 2) changes the bench only through
+``eco/eco2.patch``, applied after ``eco/eco1.patch`` to a copy in
+``build/eco2/src/``. In that copy ``DATA`` names
+``build/eco2/src/tests/cases/bench/`` (``bench_a12/`` under ``TB_A12``), the
+model gives ``ID`` = 0x43430300 + N, and the run ``restart`` gains a first
+segment of initialisations around a load (below).
+``make rev3-vectors`` writes the vectors with the twice-patched model
+(``LEVEL=combining_core_a12`` for 12 lanes). The segment exists only in that
+copy. It is a segment of ``restart`` rather than a run of its own, because
+sign-off takes at most twelve runs.
+
 Runs
 ====
 
@@ -295,6 +306,33 @@ Runs
        update, whose Doppler prediction must leave out the rate correction
        booked before the break. ``MEAS_MASK``, the stamps, ``UPDATE_COUNT``,
        ``NCO_RATE_ACTIVE`` and ``STATE`` are read after every update.
+   * - ``+test=restart``, first segment (revision 3)
+     - Eight initialisations at ``DUMP_LOG2`` = 14, each in the interval of the
+       load of an accepted update that measured every lane. We count an
+       initialisation from its first busy cycle g. The first is requested
+       during the third update, which takes the first Doppler measurement, and
+       starts in the cycle after it (5,783 cycles before the load strobe, 4,621
+       at 12 lanes). Four start exactly in the strobe's cycle and 1, 6 and 11
+       cycles after it, one about 5,000 cycles after it, and one about 1,500
+       cycles before it, after ``RUN`` was cleared and set and the new run's
+       first dump was refused with the load pending. Each of these must make
+       the next update measure nothing (``MEAS_MASK`` reads 0, no lane loads, d
+       is kept) and the one after it measure every lane without the Doppler
+       measurement. The third update after the first initialisation takes the
+       Doppler measurement again, so the next load also carries a rate
+       correction. The last initialisation runs over the next dump, which is
+       refused after the load, so the update after it measures every lane with
+       alpha = 0. ``MEAS_MASK``, ``DUMP_STAMP``, ``UPDATE_COUNT``, ``STATE``
+       and P(0,0), P(0,1), P(1,1), P(2,2) are read after every update,
+       ``LOAD_STAMP`` and ``NCO_RATE_ACTIVE`` after its strobe. A
+       ``FILTER_INIT`` write alone on the bus raises the request 11 to 14
+       cycles after its slot, by the phase of ``hclk``. The generator holds
+       that relation for 6.45 ns and moves the run's epoch until each of the
+       four offsets falls on a cycle that a write can reach, so the offsets are
+       exact only at that period. Tracing ``start_init`` and ``nco_load`` in
+       the RTL gave these offsets at both lane counts. Revision 2 fails the run
+       at the first ``MEAS_MASK`` read after an initialisation. 332,054 cycles
+       at 10 lanes, 332,852 at 12.
 
 Memory test faults
 ------------------
diff --git a/tb/combining_core_tb.sv b/tb/combining_core_tb.sv
index e9757bf..00afb1f 100644
--- a/tb/combining_core_tb.sv
+++ b/tb/combining_core_tb.sv
@@ -3,14 +3,14 @@
 module combining_core_tb;
 
   // vectors of the patched model, read from the project root
-  localparam string GENERATOR = "build/eco1/src/model/gen_vectors.py ";
+  localparam string GENERATOR = "build/eco2/src/model/gen_vectors.py ";
 `ifdef TB_A12
   localparam int ANTENNAS = 12;                 // combining_core_a12
-  localparam string DATA = "build/eco1/src/tests/cases/bench_a12/";
+  localparam string DATA = "build/eco2/src/tests/cases/bench_a12/";
   localparam string GENERATOR_OPTIONS = "--antennas 12 ";
 `else
   localparam int ANTENNAS = 10;                 // the top's default, and the schedules'
-  localparam string DATA = "build/eco1/src/tests/cases/bench/";
+  localparam string DATA = "build/eco2/src/tests/cases/bench/";
   localparam string GENERATOR_OPTIONS = "";
 `endif
   localparam int SCHEDULE_WORDS = 1 << 17;
