diff --git a/model/combining_core.py b/model/combining_core.py
index 8f01766..31581c8 100644
--- a/model/combining_core.py
+++ b/model/combining_core.py
@@ -5,6 +5,7 @@ MASK32 = 0xFFFFFFFF
 DUMP_LOG2_MIN = 14
 DUMP_LOG2_MAX = 21
 MARCH_CYCLES = 8 * 256 + 6 * 256     # one access a cycle, six elements read and write
+TEST_CYCLES = 3 + MARCH_CYCLES + 6   # ENTER, MARCH and LEAVE
 
 
 class MemoryTest:
@@ -20,9 +21,9 @@ class MemoryTest:
         self.done = 0
         self.restart = 0
 
-    def step(self, pin, run, filter_en):
+    def step(self, pin, run, filter_en, filter_busy):
         start = (self.state == "idle" and self.start_sync and not self.start_level
-                 and not run and not filter_en)
+                 and not run and not filter_en and not filter_busy)
         finish = self.state == "leave" and self.count == 5
         self.busy = 1 if (self.state != "idle" and not finish) else 0
         self.restart = 1 if finish else 0
@@ -106,7 +107,7 @@ class CombiningCore:
         self.init_request_cycle = None
         self.init_requested = 0
         self.init_needed_set = 0            # first cycle of the latest set of INIT_NEEDED
-        self.init_needed_clear = -1         # first cycle of the latest clear
+        self.init_needed_clears = []        # first cycle of every clear, some still ahead
         self.memory_test = MemoryTest()
 
     # REGISTER ACCESS
@@ -154,7 +155,7 @@ class CombiningCore:
         index = word & 0xF
         model = self.filter.model
         if addr == 0x000:
-            return 0x43430300 + n
+            return 0x43430400 + n
         if addr == 0x004:
             return (self.run | (self.filter_en << 1) | (self.commit_pending << 2)
                     | (int(self.init_flag(cycle)) << 3))
@@ -217,13 +218,14 @@ class CombiningCore:
         return first <= cycle <= last
 
     def init_flag(self, cycle):
-        if self.init_busy(cycle):
+        # A request written before this step already reads as pending.
+        if self.init_requested or self.init_busy(cycle):
             return True
         start = self.init_request_cycle
         return start is not None and start <= cycle and cycle <= self.filter.init_busy[1]
 
     def init_needed(self, cycle):
-        clear = self.init_needed_clear if self.init_needed_clear <= cycle else -1
+        clear = max((first for first in self.init_needed_clears if first <= cycle), default=-1)
         return self.init_needed_set >= clear
 
     def count_at(self, cycle):
@@ -240,7 +242,7 @@ class CombiningCore:
         result = self.filter.init_request(cycle, self.noise[5], self.noise[6], self.noise[7])
         if result is not None:
             self.init_request_cycle = cycle
-            self.init_needed_clear = result["init_busy"][1] + 2
+            self.init_needed_clears.append(result["init_busy"][1] + 2)
 
     # ONE EDGE
 
@@ -257,6 +259,7 @@ class CombiningCore:
         ctrl.nco_phase_init = list(self.nco_phase_shadow)
         ctrl.cfg_apply = self.cfg_apply
         ctrl.dump = self.dump
+        ctrl.dump_load = 1 if (self.dump and not self.update_busy(t)) else 0
         ctrl.run = self.run
         ctrl.ref_shift = self.ref_shift
         ctrl.bist_busy = self.memory_test.busy
@@ -285,11 +288,6 @@ class CombiningCore:
                 self.meas_events.append((update["meas_mask_cycle"], update["meas_mask"]))
                 self.count_events.append(update["update_busy"][1] + 1)
 
-        # A dump in the request's cycle is taken before the init, so its update runs first.
-        if self.init_requested:
-            self.init_requested = 0
-            self.init_request(t)
-
         # register file at edge t
         apply = epoch_q and self.commit_pending
         if self.dump:
@@ -321,11 +319,22 @@ class CombiningCore:
         self.timebase = (self.timebase + 1) & MASK32
 
         # memory test, which leaves every macro holding zeros
-        if self.memory_test.restart:
+        test = self.memory_test
+        if test.restart:
             self.init_needed_set = t + 1
-        self.memory_test.step(bist_start, self.run, self.filter_en)
-        if self.memory_test.restart:
+        idle = test.state == "idle"
+        test.step(bist_start, self.run, self.filter_en, self.update_busy(t) or self.init_busy(t))
+        if idle and test.state != "idle":
+            self.filter.bist_active = (t + 1, t + TEST_CYCLES)
+            # Covariance reads wait for the test's end, so its zeros are written at its start.
             self.filter.model.covariance = [0] * self.filter.model.words
+        if test.restart:
+            assert self.filter.bist_active[1] == t
+
+        # A dump or a test start in the request's cycle is taken before the init, so it runs first.
+        if self.init_requested:
+            self.init_requested = 0
+            self.init_request(t)
 
         self.cycle = t + 1
         if not self.cfg_apply:
diff --git a/model/datapath.py b/model/datapath.py
index 4b06bd4..0203880 100644
--- a/model/datapath.py
+++ b/model/datapath.py
@@ -335,13 +335,14 @@ class Combiner:
         self.interval_broken = 1
         self.qualified = 0
 
-    def step(self, lanes, valid, marker, enabled, run, dump):
+    def step(self, lanes, valid, marker, enabled, run, dump, dump_load):
         """lanes: list of (i, q) transport values, already masked."""
         value, take, delayed_marker, delayed_enabled = self.delayed[3]
         add = value if take else (0, 0)
         broken = 1 if (delayed_marker or not delayed_enabled or not run) else 0
-        if dump:
+        if dump_load:
             self.dump = self.acc
+        if dump:
             self.acc = (wrap(add[0], ACC_BITS), wrap(add[1], ACC_BITS))
             self.qualified = 1 - self.interval_broken
             self.interval_broken = broken
@@ -380,7 +381,7 @@ class Correlator:
         self.interval_broken = 1
         self.qualified = 0
 
-    def step(self, running, restart, run, dump, ref_shift,
+    def step(self, running, restart, run, dump, dump_load, ref_shift,
              transport, transport_enable, sum_value, sum_valid):
         """enable[0..1]: own delay stages, [2] scaled difference, [3] reference,
         [4] products, [5] pair sums; valid[0..3] from the difference stage on."""
@@ -395,7 +396,7 @@ class Correlator:
 
         take = self.valid[3] & self.enable[5]
         pair = self.pair if take else (0, 0)
-        if dump:
+        if dump_load:
             self.dump = self.acc
         if restart:
             self.acc = (0, 0)
@@ -439,6 +440,7 @@ class ControlInputs:
         self.nco_phase_init = [0] * antennas
         self.cfg_apply = 0
         self.dump = 0
+        self.dump_load = 0          # a dump with no update running
         self.run = 0
         self.ref_shift = 0
         self.stage_write = None     # (lane, phase_delta, rate_delta)
@@ -520,10 +522,10 @@ class Datapath:
         for k in range(n):
             lane = self.lanes[k]
             self.correlators[k].step(lane_gate[k], lane_restart[k], ctrl.run, ctrl.dump,
-                                     ctrl.ref_shift, lane.transport, lane.transport_enable,
+                                     ctrl.dump_load, ctrl.ref_shift, lane.transport, lane.transport_enable,
                                      combiner.sum_value, combiner.sum_valid)
         combiner.step([lane.transport for lane in self.lanes], self.valid_pipe[4],
-                      self.marker_pipe[4], self.enabled_pipe[4], ctrl.run, ctrl.dump)
+                      self.marker_pipe[4], self.enabled_pipe[4], ctrl.run, ctrl.dump, ctrl.dump_load)
 
         # lanes
         for k in range(n):
diff --git a/model/filter.py b/model/filter.py
index 1ccbe3c..dd6e226 100644
--- a/model/filter.py
+++ b/model/filter.py
@@ -555,7 +555,9 @@ class FilterEngine:
 
     Cycles are clock cycles, with a pulse input high in its own cycle. The
     update itself is applied at the dump, which is exact at the ports because
-    state and covariance reads wait while update_busy or init_busy is high.
+    state and covariance reads wait while update_busy or init_busy is high,
+    and the dump registers hold while update_busy is high. Covariance reads
+    also wait while the memory test's state is not IDLE.
     """
 
     def __init__(self, antennas=10):
@@ -566,17 +568,19 @@ class FilterEngine:
         self.update_busy = (0, -1)
         self.init_busy = (0, -1)
         self.init_marked = (0, -1)      # request to start_init of the last init
+        self.bist_active = (0, -1)      # cycles of the last memory test out of IDLE
 
     def _busy(self, cycle):
-        first, last = self.update_busy
-        if first <= cycle <= last:
-            return True
-        first, last = self.init_busy
-        return first <= cycle <= last
+        for first, last in (self.update_busy, self.init_busy, self.bist_active):
+            if first <= cycle <= last:
+                return True
+        return False
 
     def accepts(self, cycle, filter_en):
         first, last = self.init_busy
-        return bool(filter_en) and not (first <= cycle <= last) and cycle > self.timer_last
+        test_first, test_last = self.bist_active
+        return (bool(filter_en) and not (first <= cycle <= last) and not (test_first <= cycle <= test_last)
+                and cycle > self.timer_last)
 
     def dump(self, cycle, filter_en, dumps, mask, config):
         """A dump strobe in cycle. Returns None when the engine ignores it."""
@@ -607,14 +611,16 @@ class FilterEngine:
         """A filter_init_req pulse. A request while an init is pending or running is merged with it.
 
         A dump in the same cycle must be passed first, because its update runs
-        before the init. The init is applied here, but the RTL sets its flags
-        at start_init, the cycle after the start decision, so a dump refused
-        from the request up to then leaves them as the init sets them.
+        before the init, and so must a memory test that starts in that cycle,
+        because the init then waits for the test's end. The init is applied
+        here, but the RTL sets its flags at start_init, the cycle after the
+        start decision, so a dump refused from the request up to then leaves
+        them as the init sets them.
         """
         first, last = self.init_busy
         if first <= cycle + 1 <= last:
             return None
-        start = max(cycle + 1, self.update_busy[1] + 1)
+        start = max(cycle + 1, self.update_busy[1] + 1, self.bist_active[1] + 1)
         schedule = self.model.init(p0_doppler, p0_rate, p0_phase)
         origin = start + INIT_OFFSET
         self.init_busy = (cycle + 1, origin + schedule.end)
@@ -625,7 +631,10 @@ class FilterEngine:
         }
 
     def cov_request(self, cycle, word):
-        """A cov_req pulse. Returns (ack cycle, read pins cycle, data)."""
+        """A cov_req pulse, granted once no update, init or memory test runs.
+
+        Returns (ack cycle, read pins cycle, data).
+        """
         grant = cycle + 1
         while self._busy(grant):
             grant += 1
diff --git a/model/gen_vectors.py b/model/gen_vectors.py
index 8c86884..2264c4f 100644
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -621,6 +621,12 @@ def simulate(segment, verbose=False):
     stimulus = Stimulus()
     stim = sorted(segment.stim, key=lambda r: r.cycle)
     ops = sorted(segment.ops, key=lambda r: max(r.cycle, 0))
+    # The bench raises bist_start at the falling edge of a start record's cycle and holds it for
+    # eight edges.
+    bist_edges = set()
+    for record in ops:
+        if record.tag == BIST and record.args[0] == BIST_START:
+            bist_edges.update(range(record.cycle + 1, record.cycle + 1 + BIST_PULSE))
     outputs = []
     stable = []
     waiting = []
@@ -687,7 +693,7 @@ def simulate(segment, verbose=False):
             stimulus.apply(record.tag, record.cycle, record.args)
             stim_index += 1
         samples, valid, epoch = stimulus.next(cycle)
-        sample, dm_valid = model.step(samples, valid, epoch)
+        sample, dm_valid = model.step(samples, valid, epoch, 1 if cycle in bist_edges else 0)
         outputs.append((sample & MASK32, dm_valid & 1))
         if verbose and cycle % 10000 == 0:
             print(f'  {segment.run.name} segment {segment.number}: cycle {cycle}', flush=True)
@@ -901,6 +907,7 @@ def lane_phases(seed, spread):
 
 INTERVAL = 1 << 14
 BIST_TIMEOUT = 100000
+BIST_PULSE = 8          # edges with bist_start high after a start record
 BIST_START = 0
 BIST_WATCH = 1
 BIST_WAIT = 2
@@ -1425,10 +1432,120 @@ def run_mbist():
     cursor.write(CONTROL, FILTER_INIT)
     cursor.skip(600)
     cursor.read(STATUS, mask=INIT_NEEDED | INIT_BUSY | UPDATE_BUSY)
-    seg.end_run(cursor.skip(200))
+    seg.end_with_reset(cursor.skip(200), RESET_BOTH)
+    update_against_test_segment(run)
+    init_across_test_segment(run)
     return run
 
 
+def bist_done_offset():
+    """Cycles from a start record on an idle block to the first cycle with bist_done high."""
+    model = CombiningCore(antennas=ANTENNAS)
+    silent = [0] * ANTENNAS
+    for cycle in range(2 * BIST_TIMEOUT):
+        model.step(silent, 0, 0, 1 if 1 <= cycle <= BIST_PULSE else 0)
+        if model.memory_test.done:
+            return cycle + 1
+    raise ScheduleError('mbist: the model never ends a memory test')
+
+
+def test_after_update(seg, start, status):
+    """A memory test on an idle block from a start record, and the reads at its end."""
+    done = start + bist_done_offset()
+    seg.bist(start, BIST_START, 0)
+    seg.read(start + 500, STATUS, mask=status)
+    seg.bist(start + 580, BIST_WAIT, BIST_TIMEOUT)
+    seg.pins(done + 20, 1, 0)
+    cursor = Cursor(seg, done + 40)
+    cursor.read(STATUS, mask=status | SRAM_FAILS)
+    return cursor
+
+
+def update_against_test_segment(run):
+    """A bist_start edge during an update that measured every lane and the Doppler, with RUN
+    and FILTER_EN already low, then a test after the load."""
+    seg = run.segment()
+    run_epoch = carrier_setup(seg, 141)
+    accepted = dump_cycle(run_epoch, 2)
+    last_busy = update_end(accepted)
+    status = BIST_BUSY | BIST_DONE | BIST_FAIL | UPDATE_BUSY | INIT_BUSY | INIT_NEEDED
+
+    # the edge is ignored, and the update and its load run on
+    seg.write(accepted + 2, CONTROL, 0)
+    edge = seg.bist(accepted + 40, BIST_START, 0).cycle + 1
+    if edge + BIST_PULSE > last_busy:
+        raise ScheduleError('mbist: bist_start rises after the update')
+    during = seg.read(accepted + 120, STATUS, mask=status)
+    seg.read(accepted + 200, DUMP_STAMP, slot=1)
+    control = seg.read(accepted + 280, CONTROL)
+    cursor = Cursor(seg, max(accepted + 360, last_busy + 100))
+    cursor.read(STATUS, mask=status)
+    cursor.read(MEAS_MASK)
+    cursor.read(UPDATE_COUNT)
+    for i in range(STATES):
+        cursor.read(STATE(i))
+    # by then a test started by the edge would have ended
+    seg.pins(max(cursor.take(10), accepted + 40 + bist_done_offset() + 200), 0, 0)
+    cursor = Cursor(seg, accepted + LOAD_DELAY + 300)
+    for k in range(ANTENNAS):
+        seg.read(cursor.take(), LOAD_STAMP(k), slot=2 + k)
+    seg.update_latency(cursor.take(10), 1, 2)
+    for k in range(ANTENNAS):
+        cursor.read(NCO_RATE_ACTIVE(k))
+    cursor.read(STATUS, mask=status)
+
+    # a new edge once the filter is idle starts the test
+    start = cursor.skip(STABLE_CYCLES)
+    cursor = test_after_update(seg, start, status)
+    seg.end_with_reset(cursor.skip(100), RESET_BOTH)
+
+    def ignored():
+        first = seg.model.filter.bist_active[0]
+        if during.args[1] != UPDATE_BUSY or control.args[1] != 0 or first != start + 4:
+            raise ScheduleError(f'mbist: STATUS 0x{during.args[1]:x} and CONTROL 0x{control.args[1]:x} '
+                                f'at the edge, the last test from cycle {first}')
+
+    run.checks.append(ignored)
+
+
+def init_across_test_segment(run):
+    """FILTER_INIT landing about 30 cycles before bist_done rises, so the initialisation waits
+    for the end of the test and INIT_NEEDED, set by that end, clears when it ends."""
+    seg = run.segment()
+    seg.read_retry(IMMEDIATE, ID)
+    cursor = Cursor(seg, 20)
+    for addr, value in CARRIER_SETTINGS:
+        cursor.write(addr, value)
+    status = BIST_BUSY | BIST_DONE | BIST_FAIL | UPDATE_BUSY | INIT_BUSY | INIT_NEEDED
+    start = cursor.skip(100)
+    done = start + bist_done_offset()
+    seg.bist(start, BIST_START, 0)
+    seg.read(start + 500, STATUS, mask=status)
+    # The write lands 8 to 13 cycles after its slot, within the test in the RTL as in the model.
+    request = done - 41
+    seg.write(request, CONTROL, FILTER_INIT)
+    seg.bist(request + 80, BIST_WAIT, BIST_TIMEOUT)
+    seg.pins(request + 90, 1, 0)
+    cursor = Cursor(seg, done + 300)
+    cursor.read(STATUS, mask=status | SRAM_FAILS)
+    cursor.read(CONTROL)
+    for i in range(STATES):
+        cursor.read(COV(cov_word(i, i)))
+    for i in range(3):
+        cursor.read(STATE(i))
+    seg.end_run(cursor.skip(100))
+
+    def init_waits():
+        engine = seg.model.filter
+        first, last = engine.bist_active
+        if first != start + 4 or not last - 45 <= request <= last - 25:
+            raise ScheduleError(f'mbist: FILTER_INIT at {request}, the test in cycles {first} to {last}')
+        if engine.init_busy[1] != last + 1 + INIT_OFFSET + COV_WORDS - 1:
+            raise ScheduleError('mbist: the initialisation does not start at the end of the test')
+
+    run.checks.append(init_waits)
+
+
 def aligned_phases(offsets, extra, delays, epoch):
     """Tone phases at cycle 0 that leave lane k off by its offset alone once the NCOs cancel the
     extra rates.
@@ -1475,6 +1592,50 @@ def after_update(seg, dump, lanes=None):
     return cursor
 
 
+# ONE CARRIER ON EVERY LANE
+CARRIER_SETTINGS = [
+    (Q_DOPPLER, fp32(1e-6)),
+    (Q_RATE, fp32(1e-8)),
+    (Q_PHASE, fp32(1e-5)),
+    (R_PHASE, fp32(1e-3)),
+    (R_DOPPLER, fp32(1e-4)),
+    (P0_DOPPLER, fp32(1e-2)),
+    (P0_RATE, fp32(1e-4)),
+    (P0_PHASE, fp32(0.05)),
+]
+
+
+def carrier_setup(seg, seed):
+    """Every lane at delay 1 with one carrier of its own amplitude and phase and a common Doppler,
+    the NCOs at zero. Returns the run epoch. The third dump of the run measures every lane and
+    the Doppler."""
+    generator = random.Random(seed)
+    seg.valid(0, 1)
+    for k in range(ANTENNAS):
+        seg.tone(0, k, phase=generator.getrandbits(32), rate=turns(1e-6),
+                 amplitude=generator.randint(56, 80), noise=3, seed=seed * 97 + k + 1)
+    seg.read_retry(IMMEDIATE, ID)
+    cursor = Cursor(seg, 20)
+    for addr, value in CARRIER_SETTINGS:
+        cursor.write(addr, value)
+    cursor.write(CONTROL, FILTER_INIT)
+    cursor.write(REF_SHIFT, 4)
+    for k in range(ANTENNAS):
+        cursor.write(DELAY(k), 1)
+    cursor.write(ENABLE, ALL_LANES)
+    cursor.write(CONTROL, COMMIT)
+    seg.epoch(cursor.skip(300))
+    cursor.skip(100)
+    cursor.write(DUMP_LOG2, 14)
+    cursor.write(CONTROL, RUN | FILTER_EN)
+    return seg.epoch(cursor.skip(300))
+
+
+def update_end(dump):
+    """The last busy cycle of an update that measures every lane and the Doppler."""
+    return dump + SCHEDULE_OFFSET + FilterModel(ANTENNAS).update_cycles(ALL_LANES, True) - 1
+
+
 def run_reenable():
     run = Run('reenable')
     seg = run.segment()
@@ -1863,10 +2024,83 @@ def run_restart():
     cursor.write(CONTROL, RUN | FILTER_EN)
     for n in (1, 2):
         cursor = after_update(seg, ignored + n * INTERVAL)
-    seg.end_run(cursor.skip(100))
+    seg.end_with_reset(cursor.skip(100), RESET_BOTH)
+    refused_in_update_segment(run)
     return run
 
 
+# A DUMP REFUSED DURING AN UPDATE
+def refused_in_update_segment(run):
+    """The last segment of the run restart: a new run whose first dump comes 300 cycles after
+    an accepted dump that measured every lane and the Doppler, while its update runs."""
+    seg = run.segment()
+    run_epoch = carrier_setup(seg, 131)
+    accepted = dump_cycle(run_epoch, 2)
+    last_busy = update_end(accepted)
+    seg.read(accepted + 20, DUMP_STAMP, slot=1)
+    seg.write(accepted + 100, CONTROL, FILTER_EN)
+    seg.write(accepted + 180, CONTROL, RUN | FILTER_EN)
+    refused = seg.epoch(accepted + 298) + 2
+    if refused + 100 > last_busy:
+        raise ScheduleError('restart: the refused dump falls after the update')
+    cursor = Cursor(seg, refused + 20)
+    cursor.read(DUMP_STAMP)
+    cursor.read(UPDATE_COUNT)
+
+    # The dump registers keep the accepted dump's words through the update. As many as end
+    # within the update are read during it, the rest after it.
+    words = [SUM_I_LO + 4 * word for word in range(4)]
+    words += [CORR(k, word) for k in range(ANTENNAS) for word in range(4)]
+    held = {}
+    while words and cursor.cycle + OP_CYCLES <= last_busy:
+        addr = words.pop(0)
+        held[addr] = cursor.read(addr)
+    cursor = Cursor(seg, max(cursor.cycle, last_busy + 100))
+    mask = cursor.read(MEAS_MASK)
+    cursor.read(UPDATE_COUNT)
+    for i in range(STATES):
+        cursor.read(STATE(i))
+    for i, j in ((0, 0), (0, 1), (1, 1), (2, 2)):
+        cursor.read(COV(cov_word(i, j)))
+    for addr in words:
+        held[addr] = cursor.read(addr)
+    if cursor.cycle > accepted + LOAD_DELAY + 200:
+        raise ScheduleError('restart: the reads after the update run into the load')
+
+    # the load of the accepted dump, whatever the refused one
+    cursor = Cursor(seg, accepted + LOAD_DELAY + 300)
+    for k in range(ANTENNAS):
+        seg.read(cursor.take(), LOAD_STAMP(k), slot=2 + k)
+    seg.update_latency(cursor.take(10), 1, 2)
+    for k in range(ANTENNAS):
+        cursor.read(NCO_RATE_ACTIVE(k))
+
+    # The next dump is accepted and takes new words. Its update measures nothing, because the
+    # load was pending at the refused dump.
+    cursor = Cursor(seg, refused + INTERVAL + 300)
+    cursor.read(DUMP_STAMP)
+    cursor.read(MEAS_MASK)
+    cursor.read(UPDATE_COUNT)
+    fresh = [cursor.read(addr) for addr in (SUM_I_LO, SUM_I_LO + 8, CORR(0, 0), CORR(0, 2))]
+    seg.end_run(cursor.skip(100))
+
+    def refused_in_update():
+        calls = run.trace[seg.trace_start:]
+        updates = [call.cycle for call in calls if call.kind == 'update']
+        refusals = [call.cycle for call in calls if call.kind == 'ignore_dump']
+        if updates != [dump_cycle(run_epoch, n) for n in range(3)] + [refused + INTERVAL]:
+            raise ScheduleError(f'restart: updates at {updates}')
+        if refusals != [refused]:
+            raise ScheduleError(f'restart: dumps refused at {refusals}')
+        if mask.args[1] != ALL_LANES | 1 << ANTENNAS:
+            raise ScheduleError(f'restart: the accepted dump measures 0x{mask.args[1]:x}')
+        for record in fresh:
+            if record.args[1] == held[record.args[0]].args[1]:
+                raise ScheduleError(f'restart: 0x{record.args[0]:03x} keeps its word at the next dump')
+
+    run.checks.append(refused_in_update)
+
+
 # INITIALISATIONS AROUND A LOAD
 INIT_OFFSETS = (0, 1, 6, 11)    # init start less the load strobe, for the inits placed exactly
 
diff --git a/rtl/combiner.sv b/rtl/combiner.sv
index 3fe9802..dfbf12b 100644
--- a/rtl/combiner.sv
+++ b/rtl/combiner.sv
@@ -13,6 +13,7 @@ module combiner #(
 
   input  logic                   run,
   input  logic                   dump,
+  input  logic                   dump_load,
 
   output logic [31:0]            dm_sample,
   output logic                   dm_valid,
@@ -235,19 +236,27 @@ module combiner #(
     if (!rst_n) begin
       acc_i <= '0;
       acc_q <= '0;
-      sum_dump_i <= '0;
-      sum_dump_q <= '0;
     end else if (dump) begin
       acc_i <= add_i;
       acc_q <= add_q;
-      sum_dump_i <= acc_i;
-      sum_dump_q <= acc_q;
     end else begin
       acc_i <= accumulate(acc_i, add_i);
       acc_q <= accumulate(acc_q, add_q);
     end
   end
 
+  // The dump registers take the accumulators at a dump that comes while no
+  // filter update runs, so an update reads its own dump to its end.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sum_dump_i <= '0;
+      sum_dump_q <= '0;
+    end else if (dump_load) begin
+      sum_dump_i <= acc_i;
+      sum_dump_q <= acc_q;
+    end
+  end
+
   // QUALIFICATION
   // The interval counts for the Doppler measurement only if it ran with RUN
   // set, with some lane enabled and without a commit inside it.
diff --git a/rtl/combining_core.sv b/rtl/combining_core.sv
index 04d44ce..88abce8 100644
--- a/rtl/combining_core.sv
+++ b/rtl/combining_core.sv
@@ -169,6 +169,8 @@ module combining_core #(
   logic [NCO_LOAD_COPIES-1:0] nco_load_copy;
   logic                   bist_busy;
   logic                   bist_restart;
+  logic                   bist_active;
+  logic                   dump_load;
   logic [PAIRS:0]         sram_fail;
 
   control_regs #(
@@ -248,6 +250,8 @@ module combining_core #(
     .bist_start_sync(bist_start_sync),
     .run(run),
     .filter_en(filter_en),
+    .filter_busy(update_busy | init_busy),
+    .bist_active(bist_active),
     .bist_en(bist_en),
     .bist_men(bist_men),
     .bist_wen(bist_wen),
@@ -265,6 +269,11 @@ module combining_core #(
     .bist_restart(bist_restart)
   );
 
+  // DUMP REGISTER LOAD
+  // A dump that comes while a filter update runs leaves the dump registers,
+  // which that update reads until it ends.
+  assign dump_load = dump & ~update_busy;
+
   // FILTER ENGINE
   filter_engine #(
     .ANTENNAS(ANTENNAS),
@@ -276,6 +285,7 @@ module combining_core #(
     .scan_en(scan_en),
     .filter_en(filter_en),
     .filter_init_req(filter_init_req),
+    .bist_active(bist_active),
     .dump(dump),
     .dump_log2(dump_log2),
     .corr_dump_i(corr_dump_i),
@@ -652,6 +662,7 @@ module combining_core #(
       .restart(lane_restart[k]),
       .run(run),
       .dump(dump),
+      .dump_load(dump_load),
       .ref_shift(ref_shift),
       .transport_i(transport_i[k*10 +: 10]),
       .transport_q(transport_q[k*10 +: 10]),
@@ -678,6 +689,7 @@ module combining_core #(
     .enabled(enabled_pipe[4]),
     .run(run),
     .dump(dump),
+    .dump_load(dump_load),
     .dm_sample(dm_sample),
     .dm_valid(dm_valid),
     .sum_i(sum_i),
diff --git a/rtl/control_regs.sv b/rtl/control_regs.sv
index d3e748b..f192370 100644
--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -67,7 +67,7 @@ module control_regs #(
 );
 
   localparam int PAIRS = ANTENNAS / 2;
-  localparam logic [31:0] ID_VALUE = 32'h4343_0300 + 32'(ANTENNAS);
+  localparam logic [31:0] ID_VALUE = 32'h4343_0400 + 32'(ANTENNAS);
   localparam logic [4:0] DUMP_LOG2_MIN = 5'd14;
   localparam logic [4:0] DUMP_LOG2_MAX = 5'd21;
 
diff --git a/rtl/correlator.sv b/rtl/correlator.sv
index 63f6cb1..b07435e 100644
--- a/rtl/correlator.sv
+++ b/rtl/correlator.sv
@@ -8,6 +8,7 @@ module correlator (
   input  logic        restart,          // first edge of the lane clock after a stop
   input  logic        run,
   input  logic        dump,
+  input  logic        dump_load,
   input  logic [2:0]  ref_shift,
 
   input  logic [9:0]  transport_i,
@@ -209,11 +210,13 @@ module correlator (
     end
   end
 
+  // The dump registers take the accumulators at a dump that comes while no
+  // filter update runs, so an update reads its own dump to its end.
   always_ff @(posedge lane_clk or negedge rst_n) begin
     if (!rst_n) begin
       dump_i <= '0;
       dump_q <= '0;
-    end else if (dump) begin
+    end else if (dump_load) begin
       dump_i <= acc_i;
       dump_q <= acc_q;
     end
diff --git a/rtl/filter_engine.sv b/rtl/filter_engine.sv
index 1d85eb7..f8c8574 100644
--- a/rtl/filter_engine.sv
+++ b/rtl/filter_engine.sv
@@ -10,6 +10,7 @@ module filter_engine #(
 
   input  logic                   filter_en,
   input  logic                   filter_init_req,
+  input  logic                   bist_active,      // the memory test holds the covariance SRAM
   input  logic                   dump,
   input  logic [4:0]             dump_log2,
 
@@ -128,7 +129,8 @@ module filter_engine #(
 
   // UPDATE START
   // A dump starts an update only while the filter is enabled, no init is
-  // pending or running and the previous load is done. Any other dump marks
+  // pending or running, no memory test runs and the previous load is done.
+  // An init pending during a memory test starts after it. Any other dump marks
   // the next interval as broken, which drops its correction term and its
   // Doppler measurement. When a load that carries corrections was still
   // pending at that dump, it falls inside the broken interval at a share
@@ -163,7 +165,7 @@ module filter_engine #(
   logic [31:0] p0_rate_sample;
   logic [31:0] p0_phase_sample;
 
-  assign accept = dump && filter_en && !init_busy && (load_timer == '0);
+  assign accept = dump && filter_en && !init_busy && !bist_active && (load_timer == '0);
   assign start_doppler = sum_qualified && sum_phase_valid && !broken;
   assign skip = broken && refused_pending;
   assign measure_mask = skip ? '0 : corr_qualified;
@@ -186,7 +188,7 @@ module filter_engine #(
       sum_ok <= 1'b0;
     end else begin
       start_update <= accept;
-      start_init <= init_busy && !init_running && !update_busy && !start_init;
+      start_init <= init_busy && !init_running && !update_busy && !start_init && !bist_active;
       nco_load <= (load_timer == 13'd1);
 
       if (accept) begin
@@ -774,7 +776,9 @@ module filter_engine #(
   logic [31:0] init_value;
 
   assign result_write = result_ready && (result_to == TO_MEMORY);
-  assign cov_grant = cov_pending && !update_busy && !init_busy;
+  // A covariance read waits for a memory test as for an update, because the
+  // test holds the SRAM.
+  assign cov_grant = cov_pending && !update_busy && !init_busy && !bist_active;
 
   always_comb begin
     case (init_kind)
diff --git a/rtl/mbist.sv b/rtl/mbist.sv
index 02226d9..34bfbe3 100644
--- a/rtl/mbist.sv
+++ b/rtl/mbist.sv
@@ -8,6 +8,8 @@ module mbist #(
   input  logic                  bist_start_sync,
   input  logic                  run,
   input  logic                  filter_en,
+  input  logic                  filter_busy,     // an update or init runs or is pending
+  output logic                  bist_active,     // the test holds the macros' test ports
 
   output logic                  bist_en,
   output logic                  bist_men,
@@ -83,7 +85,12 @@ module mbist #(
     end
   end
 
-  assign start = (state == IDLE) && bist_start_sync && !start_level && !run && !filter_en && !test_mode;
+  // The test starts only while the filter neither updates nor initialises,
+  // and the filter starts neither while the test runs, so the two never share
+  // the covariance SRAM.
+  assign start = (state == IDLE) && bist_start_sync && !start_level && !run && !filter_en && !filter_busy
+                 && !test_mode;
+  assign bist_active = state != IDLE;
 
   // SEQUENCER
   // ENTER and LEAVE keep the test enable one cycle apart from any access
diff --git a/tb/README.rst b/tb/README.rst
index b04107a..d7487c0 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -124,6 +124,19 @@ segment of initialisations around a load (below).
 copy. It is a segment of ``restart`` rather than a run of its own, because
 sign-off takes at most twelve runs.
 
+Revision 4 (functional ECO 3) changes the bench only through
+``eco/eco3.patch``, applied after the two earlier ones to a copy in
+``build/eco3/src/``. In that copy ``DATA`` names
+``build/eco3/src/tests/cases/bench/`` (``bench_a12/`` under ``TB_A12``), the
+model gives ``ID`` = 0x43430400 + N, and ``mbist`` gains two segments and
+``restart`` one, at every lane count (below). They follow the old segments,
+each after both resets, so the old segments keep their numbers and records.
+Only their last one now ends with the resets instead of the end of the run.
+The release 1.0 files stay as they were, because the segments exist only in
+the copy. The generator now drives the model's ``bist_start`` from the memory
+test records inside a segment, high for the eight edges after the record's
+cycle as the bench drives it, so a test can run inside a compared segment.
+
 Runs
 ====
 
@@ -209,6 +222,24 @@ Runs
        ``INIT_NEEDED``), and traffic that resumes over delay lines of 255
        with zero output from words not written since the test, compared with
        the model, and ``INIT_NEEDED`` cleared by ``FILTER_INIT``.
+   * - ``+test=mbist``, last two segments (revision 4)
+     - One carrier on every lane at delay 1 (amplitudes 56 to 80, a common
+       Doppler of 10\ :sup:`-6` turn per cycle, NCOs at zero) at
+       ``DUMP_LOG2`` = 14. ``CONTROL`` = 0 is written right after the third
+       dump c, whose update measures every lane and the Doppler, and
+       ``bist_start`` rises at c+41. The edge comes while the update runs, so
+       it must be ignored and not remembered. ``STATUS`` at c+120 must show
+       ``UPDATE_BUSY`` alone, both pins stay low, and the update and its load
+       run on. ``MEAS_MASK``, ``UPDATE_COUNT`` and ``STATE`` are read after
+       the update, ``LOAD_STAMP`` and ``NCO_RATE_ACTIVE`` after the load, and
+       a new edge then starts a test that passes. The last segment writes the
+       noise terms after both resets (``P0_DOPPLER`` 0x3C23D70A), starts a
+       test and lets ``FILTER_INIT`` land about 30 cycles before ``bist_done``
+       rises. The initialisation must wait for the end of the test, so
+       ``INIT_NEEDED`` reads 0 after it and every diagonal word of the
+       covariance holds its P0 value. Revision 3 fails the first segment at
+       the ``STATUS`` read (``BIST_BUSY`` set) and the second at ``COV`` word
+       0, which reads 0. 55,726 cycles at 10 lanes, 56,366 at 12.
    * - ``+test=reenable``
      - Every lane disabled after the staging of an update and enabled again
        before its load, so the load must add nothing (a staged correction is
@@ -333,6 +364,22 @@ Runs
        the RTL gave these offsets at both lane counts. Revision 2 fails the run
        at the first ``MEAS_MASK`` read after an initialisation. 332,054 cycles
        at 10 lanes, 332,852 at 12.
+   * - ``+test=restart``, last segment (revision 4)
+     - The carrier of the ``mbist`` segments above. Within 200 cycles of the
+       third dump c, whose update measures every lane and the Doppler, ``RUN``
+       is cleared and set, and the next epoch gives the new run's first dump
+       at c+300 (``DUMP_STAMP``), while the update runs (to c+2,408 at 10
+       lanes, c+3,570 at 12 and c+924 at 6). The dump is refused and must
+       leave the dump registers, so every ``SUM_*`` and ``CORR_*`` word holds
+       dump c's data. As many of them as end within the update are read from
+       c+480 on, the rest after it. ``MEAS_MASK``, ``UPDATE_COUNT``, ``STATE``
+       and P(0,0), P(0,1), P(1,1), P(2,2) are read after the update, and
+       ``LOAD_STAMP`` and ``NCO_RATE_ACTIVE`` after the load at c+8192. The
+       next dump, one interval after the refused one, is accepted and
+       measures nothing (the load was pending at the refused dump), and the
+       dump registers must take its new words. Revision 3 fails at the first
+       ``SUM_I_LO`` read after c+300 and at ``STATE(1)``. 53,054 cycles at 10
+       lanes, 53,214 at 12.
 
 Memory test faults
 ------------------
diff --git a/tb/combining_core_tb.sv b/tb/combining_core_tb.sv
index 00afb1f..6e1bfcd 100644
--- a/tb/combining_core_tb.sv
+++ b/tb/combining_core_tb.sv
@@ -3,14 +3,14 @@
 module combining_core_tb;
 
   // vectors of the patched model, read from the project root
-  localparam string GENERATOR = "build/eco2/src/model/gen_vectors.py ";
+  localparam string GENERATOR = "build/eco3/src/model/gen_vectors.py ";
 `ifdef TB_A12
   localparam int ANTENNAS = 12;                 // combining_core_a12
-  localparam string DATA = "build/eco2/src/tests/cases/bench_a12/";
+  localparam string DATA = "build/eco3/src/tests/cases/bench_a12/";
   localparam string GENERATOR_OPTIONS = "--antennas 12 ";
 `else
   localparam int ANTENNAS = 10;                 // the top's default, and the schedules'
-  localparam string DATA = "build/eco2/src/tests/cases/bench/";
+  localparam string DATA = "build/eco3/src/tests/cases/bench/";
   localparam string GENERATOR_OPTIONS = "";
 `endif
   localparam int SCHEDULE_WORDS = 1 << 17;
diff --git a/tests/formal/start_sync_miter.sv b/tests/formal/start_sync_miter.sv
--- a/tests/formal/start_sync_miter.sv
+++ b/tests/formal/start_sync_miter.sv
@@ -8,6 +8,7 @@
   input logic                bist_start,
   input logic                run,
   input logic                filter_en,
+  input logic                filter_busy,
   input logic [ANTENNAS/2:0] sram_fail
 );
 
@@ -68,6 +69,7 @@
     logic        done;
     logic        fail;
     logic        restart;
+    logic        active;
   } outputs_t;
 
   outputs_t design_out;
@@ -82,6 +84,8 @@
     .bist_start_sync(start_design),
     .run(run),
     .filter_en(filter_en),
+    .filter_busy(filter_busy),
+    .bist_active(design_out.active),
     .bist_en(design_out.en),
     .bist_men(design_out.men),
     .bist_wen(design_out.wen),
@@ -108,6 +112,8 @@
     .bist_start_sync(start_mutant),
     .run(run),
     .filter_en(filter_en),
+    .filter_busy(filter_busy),
+    .bist_active(mutant_out.active),
     .bist_en(mutant_out.en),
     .bist_men(mutant_out.men),
     .bist_wen(mutant_out.wen),
