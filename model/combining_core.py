from model import datapath
from model.filter import FilterEngine

MASK32 = 0xFFFFFFFF
DUMP_LOG2_MIN = 14
DUMP_LOG2_MAX = 21
MARCH_CYCLES = 8 * 256 + 6 * 256     # one access a cycle, six elements read and write


class MemoryTest:
    """mbist at its outputs, with fault-free macros."""

    def __init__(self):
        self.meta = 1                    # the synchronizer resets high
        self.start_sync = 1
        self.start_level = 1             # a level already high at reset is no rising edge
        self.state = "idle"
        self.count = 0
        self.busy = 0
        self.done = 0
        self.restart = 0

    def step(self, pin, run, filter_en):
        start = (self.state == "idle" and self.start_sync and not self.start_level
                 and not run and not filter_en)
        finish = self.state == "leave" and self.count == 5
        self.busy = 1 if (self.state != "idle" and not finish) else 0
        self.restart = 1 if finish else 0
        if self.state == "enter":
            self.done = 0
        elif finish:
            self.done = 1
        if self.state == "idle":
            if start:
                self.state, self.count = "enter", 0
        elif self.state == "enter":
            if self.count == 2:
                self.state, self.count = "march", MARCH_CYCLES
            else:
                self.count += 1
        elif self.state == "march":
            self.count -= 1
            if self.count == 0:
                self.state = "leave"
        elif finish:
            self.state = "idle"
        else:
            self.count += 1
        self.start_level = self.start_sync
        self.start_sync = self.meta
        self.meta = pin


def sign_extend_high(value):
    """Bits 39:32 of a 40-bit register, sign-extended to 32 bits."""
    high = (value >> 32) & 0xFF
    return high | (0xFFFFFF00 if high & 0x80 else 0)


class CombiningCore:
    """combining_core at its ports, one clk edge per step().

    Step t is edge t. Cycle 0 is the first edge at which the input register
    takes a west sample after reset. write() and read() act in the cycle
    before the next edge, as the register file sees a bus access, with no
    bridge timing. A write before step t is visible to step t.
    """

    def __init__(self, antennas=10):
        assert antennas % 2 == 0 and 6 <= antennas <= 12
        self.antennas = antennas
        self.reset()

    # RESET

    def reset(self):
        n = self.antennas
        self.datapath = datapath.Datapath(n)
        self.filter = FilterEngine(n)
        self.cycle = 0                      # index of the next edge
        self.run = 0
        self.filter_en = 0
        self.commit_pending = 0
        self.cfg_apply = 0
        self.dump = 0
        self.dump_started = 0
        self.dump_count = 0
        self.dump_log2 = DUMP_LOG2_MIN
        self.ref_shift = 0
        self.enable_shadow = 0
        self.enable_active = [0] * n
        self.delay_shadow = [0] * n
        self.delay_active = [0] * n
        self.nco_rate_shadow = [0] * n
        self.nco_phase_shadow = [0] * n
        self.noise = [0] * 8
        self.timebase = MASK32
        self.dump_stamp = 0
        self.load_stamp = [0] * n
        self.deferred = []
        # filter port events
        self.stage_events = {}              # cycle -> (lane, phase, rate)
        self.load_events = {}               # cycle -> lane mask
        self.meas_events = []               # (first cycle, mask)
        self.count_events = []              # first cycle of each count step
        self.init_request_cycle = None
        self.init_needed_set = 0            # first cycle of the latest set of INIT_NEEDED
        self.init_needed_clear = -1         # first cycle of the latest clear
        self.memory_test = MemoryTest()

    # REGISTER ACCESS

    def write(self, addr, data):
        # A write never lands on the edge where an epoch applies the shadows.
        if self.cfg_apply:
            self.deferred.append((addr, data))
        else:
            self._write(addr, data)

    def _write(self, addr, data):
        n = self.antennas
        data &= MASK32
        word = (addr & 0xFFF) >> 2
        group = word >> 4
        index = word & 0xF
        if addr == 0x004:
            self.run = data & 1
            self.filter_en = (data >> 1) & 1
            if data & 4:
                self.commit_pending = 1
            if data & 8:
                self.init_request(self.cycle)
        elif addr == 0x00C:
            self.dump_log2 = min(max(data & 0x1F, DUMP_LOG2_MIN), DUMP_LOG2_MAX)
        elif addr == 0x010:
            self.ref_shift = data & 7
        elif addr == 0x020:
            self.enable_shadow = data & ((1 << n) - 1)
        elif group == 0x1 and index < n:
            self.delay_shadow[index] = data & 0xFF
        elif group == 0x3 and index < n:
            self.nco_rate_shadow[index] = data
        elif group == 0x4 and index < n:
            self.nco_phase_shadow[index] = data
        elif 0x180 <= addr <= 0x19C:
            self.noise[(addr - 0x180) >> 2] = data

    def read(self, addr):
        n = self.antennas
        cycle = self.cycle
        word = (addr & 0xFFF) >> 2
        group = word >> 4
        index = word & 0xF
        model = self.filter.model
        if addr == 0x000:
            return 0x43430100 + n
        if addr == 0x004:
            return (self.run | (self.filter_en << 1) | (self.commit_pending << 2)
                    | (int(self.init_flag(cycle)) << 3))
        if addr == 0x008:
            test = self.memory_test
            return ((int(self.update_busy(cycle)) << 0) | (test.busy << 1) | (test.done << 2)
                    | (self.commit_pending << 4) | (int(self.init_busy(cycle)) << 5)
                    | (int(self.init_needed(cycle)) << 6))
        if addr == 0x00C:
            return self.dump_log2
        if addr == 0x010:
            return self.ref_shift
        if addr == 0x014:
            return self.timebase
        if addr == 0x018:
            return self.count_at(cycle)
        if addr == 0x01C:
            return self.dump_stamp
        if addr == 0x020:
            return self.enable_shadow
        if addr == 0x024:
            return sum(bit << k for k, bit in enumerate(self.enable_active))
        if addr == 0x028:
            return self.mask_at(cycle)
        if group == 0x1 and index < n:
            return self.delay_shadow[index]
        if group == 0x2 and index < n:
            return self.delay_active[index]
        if group == 0x3 and index < n:
            return self.nco_rate_shadow[index]
        if group == 0x4 and index < n:
            return self.nco_phase_shadow[index]
        if group == 0x5 and index < n:
            return self.load_stamp[index]
        if 0x180 <= addr <= 0x19C:
            return self.noise[(addr - 0x180) >> 2]
        if 0x1C0 <= addr < 0x1C0 + 4 * (n + 2):
            return model.state[(addr - 0x1C0) >> 2]
        if 0x200 <= addr < 0x200 + 16 * n:
            lane = (addr - 0x200) >> 4
            value = self.datapath.correlators[lane].dump[(addr >> 3) & 1]
            return sign_extend_high(value) if addr & 4 else value & MASK32
        if 0x300 <= addr <= 0x30C:
            value = self.datapath.combiner.dump[(addr >> 3) & 1]
            return sign_extend_high(value) if addr & 4 else value & MASK32
        if group == 0xD and index < n:
            return self.datapath.lanes[index].nco.rate
        if 0x400 <= addr < 0x400 + 4 * model.words:
            return model.covariance[(addr - 0x400) >> 2]
        return 0

    # FILTER PORT STATE

    def update_busy(self, cycle):
        first, last = self.filter.update_busy
        return first <= cycle <= last

    def init_busy(self, cycle):
        first, last = self.filter.init_busy
        return first <= cycle <= last

    def init_flag(self, cycle):
        if self.init_busy(cycle):
            return True
        start = self.init_request_cycle
        return start is not None and start <= cycle and cycle <= self.filter.init_busy[1]

    def init_needed(self, cycle):
        clear = self.init_needed_clear if self.init_needed_clear <= cycle else -1
        return self.init_needed_set >= clear

    def count_at(self, cycle):
        return sum(1 for first in self.count_events if first <= cycle) & MASK32

    def mask_at(self, cycle):
        mask = 0
        for first, value in self.meas_events:
            if first <= cycle:
                mask = value
        return mask

    def init_request(self, cycle):
        result = self.filter.init_request(cycle, self.noise[5], self.noise[6], self.noise[7])
        if result is not None:
            self.init_request_cycle = cycle
            self.init_needed_clear = result["init_busy"][1] + 2

    # ONE EDGE

    def step(self, samples, valid, epoch, bist_start=0):
        n = self.antennas
        t = self.cycle
        dp = self.datapath

        # control outputs in the cycle before edge t
        ctrl = datapath.ControlInputs(n)
        ctrl.enable_active = list(self.enable_active)
        ctrl.delay_active = list(self.delay_active)
        ctrl.nco_rate_init = list(self.nco_rate_shadow)
        ctrl.nco_phase_init = list(self.nco_phase_shadow)
        ctrl.cfg_apply = self.cfg_apply
        ctrl.dump = self.dump
        ctrl.run = self.run
        ctrl.ref_shift = self.ref_shift
        ctrl.bist_busy = self.memory_test.busy
        ctrl.bist_restart = self.memory_test.restart
        ctrl.stage_write = self.stage_events.pop(t, None)
        load_mask = self.load_events.pop(t, None)
        if load_mask is not None:
            ctrl.nco_load = 1
            ctrl.nco_load_mask = [(load_mask >> k) & 1 for k in range(n)]
        epoch_q = dp.epoch_q

        result = dp.step(samples, valid, epoch, ctrl)

        # filter update on the dump registers just loaded
        if ctrl.dump:
            dumps = {"lanes": dp.corr_dumps(), "sum": dp.sum_dump()}
            mask = sum(bit << k for k, bit in enumerate(dp.corr_qualified()))
            config = {"dump_log2": self.dump_log2, "sum_qualified": dp.sum_qualified(),
                      "q_doppler": self.noise[0], "q_rate": self.noise[1], "q_phase": self.noise[2],
                      "r_phase": self.noise[3], "r_doppler": self.noise[4]}
            update = self.filter.dump(t, self.filter_en, dumps, mask, config)
            if update is not None:
                for cycle, (lane, phase, rate) in zip(update["stage_cycles"], update["staged"]):
                    self.stage_events[cycle] = (lane, phase, rate)
                self.load_events[update["load_cycle"]] = update["load_mask"]
                self.meas_events.append((update["meas_mask_cycle"], update["meas_mask"]))
                self.count_events.append(update["update_busy"][1] + 1)

        # register file at edge t
        apply = epoch_q and self.commit_pending
        if self.dump:
            self.dump_stamp = self.timebase
        if ctrl.nco_load:
            for k in range(n):
                if ctrl.nco_load_mask[k]:
                    self.load_stamp[k] = self.timebase
        self.cfg_apply = 1 if apply else 0
        if apply:
            self.enable_active = [(self.enable_shadow >> k) & 1 for k in range(n)]
            self.delay_active = list(self.delay_shadow)
            self.commit_pending = 0

        dump = 0
        if not self.run:
            self.dump_started = 0
        elif not self.dump_started:
            if epoch_q:
                dump = 1
                self.dump_started = 1
                self.dump_count = (1 << self.dump_log2) - 1
        elif self.dump_count == 0:
            dump = 1
            self.dump_count = (1 << self.dump_log2) - 1
        else:
            self.dump_count -= 1
        self.dump = dump
        self.timebase = (self.timebase + 1) & MASK32

        # memory test, which leaves every macro holding zeros
        if self.memory_test.restart:
            self.init_needed_set = t + 1
        self.memory_test.step(bist_start, self.run, self.filter_en)
        if self.memory_test.restart:
            self.filter.model.covariance = [0] * self.filter.model.words

        self.cycle = t + 1
        if not self.cfg_apply:
            deferred, self.deferred = self.deferred, []
            for addr, data in deferred:
                self._write(addr, data)
        return result
