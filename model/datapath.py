import math

# NUMBER FORMATS

TABLE_SIZE = 256
TABLE_PEAK = 511
RUN_LIMIT = 256
LINGER_START = 7
TEST_LINGER = 3
FILL_LIMIT = 255
ACC_BITS = 40


def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def split_sample(raw):
    return wrap(raw >> 8, 8), wrap(raw, 8)


def round_shift(value, shift):
    """Shift right by shift bits, rounding half to even."""
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and (quotient & 1)):
        quotient += 1
    return quotient


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


# SIN/COS TABLE

def quarter_table():
    return [int(math.floor(TABLE_PEAK * math.sin(2 * math.pi * (i + 0.5) / 1024) + 0.5))
            for i in range(TABLE_SIZE)]


TABLE = quarter_table()


def sincos(top10):
    """sin and cos for the top ten phase bits (quadrant, index)."""
    quadrant = (top10 >> 8) & 3
    index = top10 & 0xFF
    direct = TABLE[index]
    mirrored = TABLE[255 - index]
    if quadrant == 0:
        return direct, mirrored
    if quadrant == 1:
        return mirrored, -direct
    if quadrant == 2:
        return -direct, -mirrored
    return -mirrored, direct


# ROTATOR, REFERENCE, CORRELATION

def rotate(i, q, sin, cos):
    real = i * cos - q * sin
    imag = i * sin + q * cos
    return round_shift(real, 8), round_shift(imag, 8)


def reference(sum_i, sum_q, own_i, own_q, shift):
    ref_i = saturate(round_shift(sum_i - own_i, shift), 8)
    ref_q = saturate(round_shift(sum_q - own_q, shift), 8)
    return ref_i, ref_q


def correlate(own_i, own_q, ref_i, ref_q):
    """own times the conjugate of ref."""
    return own_i * ref_i + own_q * ref_q, own_q * ref_i - own_i * ref_q


def accumulate(acc, value):
    return wrap(acc + value, ACC_BITS)


def combine(lanes):
    """Exact sum of (i, q, enable) tuples, as 16-bit values."""
    sum_i = sum(i for i, q, en in lanes if en)
    sum_q = sum(q for i, q, en in lanes if en)
    return wrap(sum_i, 16), wrap(sum_q, 16)


# PAIR MEMORY SCHEDULE

def read_slot(first, delay):
    """Edge at which the word whose first sample is `first` is read for `delay`."""
    return first + 3 + delay if delay % 2 == 0 else first + 2 + delay


def write_slot(first):
    """Edge at which the word whose first sample is `first` is written."""
    return first + 2


# CYCLE MODEL OF ONE PAIR

class DelayAlignPair:
    """Registers of delay_align for one antenna pair."""

    def __init__(self):
        self.memory = [0] * 256
        self.reset()

    def reset(self):
        self.input = [0, 0]
        self.input_valid = 0
        self.pack = [0, 0]
        self.write_addr = 0
        self.read_addr = 0
        self.read_age = 0
        self.read_good = 0
        self.dout = 0
        self.capture = 0
        self.capture_good = 0
        self.hold = [0, 0]
        self.hold_good = [0, 0]
        self.enable_pipe = [[0, 0, 0], [0, 0, 0]]
        self.odd_pipe = [[0, 0, 0], [0, 0, 0]]
        self.out = [0, 0]
        self.out_enable = [0, 0]
        self.fill = 0
        self.prime = 0

    def masked(self, lane):
        return self.input[lane] if self.input_valid else 0

    def step(self, index, pins, pin_valid, delays, enables, restart, blocked):
        """One edge of the pair clock.

        index: sample index of the cycle before the edge (edge - 1, 8 bits).
        pins: the two lanes' raw 16-bit samples on the pins.
        """
        odd = index & 1

        # write port
        write_lane = 0 if odd else 1
        if not blocked:
            word = (self.masked(write_lane) << 16) | self.pack[write_lane]
            self.memory[self.write_addr] = word

        # read port
        dout = self.dout
        if not blocked:
            dout = self.memory[self.read_addr]
        good = 1 if self.fill >= 2 * self.read_age + 1 else 0

        # output select
        out = [0, 0]
        for lane in (0, 1):
            phase = odd ^ lane
            odd_delay = self.odd_pipe[lane][2]
            if phase == 0 and odd_delay == 0:
                word, word_good, high = self.capture, self.capture_good, 0
            elif phase == 1 and odd_delay == 1:
                word, word_good, high = self.hold[lane], self.hold_good[lane], 0
            else:
                word, word_good, high = self.hold[lane], self.hold_good[lane], 1
            half = (word >> 16) & 0xFFFF if high else word & 0xFFFF
            out[lane] = half if word_good else 0

        # next read address
        age = (delays[0] >> 1) if odd else (delays[1] >> 1)
        next_read_addr = ((0 if odd else 1) << 7) | (((index >> 1) - age) & 0x7F)
        next_write_addr = ((odd) << 7) | (((index + 1) >> 1) & 0x7F)

        # hold registers
        if odd:
            self.hold[1] = self.capture
            self.hold_good[1] = self.capture_good
        else:
            self.hold[0] = self.capture
            self.hold_good[0] = self.capture_good

        self.capture = self.dout
        self.capture_good = self.read_good
        self.dout = dout
        self.read_good = good
        self.read_addr = next_read_addr
        self.read_age = age
        self.write_addr = next_write_addr

        for lane in (0, 1):
            self.out_enable[lane] = self.enable_pipe[lane][2]
            self.enable_pipe[lane] = [enables[lane]] + self.enable_pipe[lane][:2]
            self.odd_pipe[lane] = [delays[lane] & 1] + self.odd_pipe[lane][:2]
        self.out = out

        self.pack = [self.masked(0), self.masked(1)]
        self.input = list(pins)
        self.input_valid = pin_valid

        # fill counter
        if restart:
            self.fill = 0
            self.prime = 1
        elif self.prime == 2:
            self.fill = min(self.fill + 1, FILL_LIMIT)
        else:
            self.prime += 1


# CYCLE MODELS OF THE LANE UNITS

class Nco:
    def __init__(self):
        self.reset()

    def reset(self):
        self.phase = 0
        self.rate = 0
        self.stage_phase = 0
        self.stage_rate = 0

    def step(self, init_load, init_phase, init_rate, stage_write, load, clear):
        """stage_write: None or (phase_delta, rate_delta)."""
        if init_load:
            # two rate steps before the first output of the commit
            self.phase = (init_phase - 2 * init_rate) & 0xFFFFFFFF
            self.rate = init_rate
        elif load:
            self.phase = (self.phase + self.rate + self.stage_phase) & 0xFFFFFFFF
            self.rate = (self.rate + self.stage_rate) & 0xFFFFFFFF
        else:
            self.phase = (self.phase + self.rate) & 0xFFFFFFFF

        # a write wins over the clear
        if stage_write is not None:
            self.stage_phase, self.stage_rate = stage_write
        elif clear:
            self.stage_phase = 0
            self.stage_rate = 0


class SincosRom:
    def __init__(self):
        self.reset()

    def reset(self):
        self.sin = 0
        self.cos = 0

    def step(self, top10):
        self.sin, self.cos = sincos(top10)


class Rotator:
    def __init__(self):
        self.reset()

    def reset(self):
        self.products = (0, 0, 0, 0)
        self.product_enable = 0
        self.rotated = (0, 0)
        self.rotated_enable = 0
        self.transport = (0, 0)
        self.transport_enable = 0

    def step(self, sample, sample_enable, sin, cos):
        self.transport = self.rotated if self.rotated_enable else (0, 0)
        self.transport_enable = self.rotated_enable

        ic, qs, is_, qc = self.products
        self.rotated = (round_shift(ic - qs, 8), round_shift(is_ + qc, 8))
        self.rotated_enable = self.product_enable

        i, q = split_sample(sample)
        self.products = (i * cos, q * sin, i * sin, q * cos)
        self.product_enable = sample_enable


class Lane:
    """NCO, sin/cos table and rotator of one lane, all on the lane clock."""

    def __init__(self):
        self.nco = Nco()
        self.wave = SincosRom()
        self.rotator = Rotator()

    def reset(self):
        self.nco.reset()
        self.wave.reset()
        self.rotator.reset()

    @property
    def transport(self):
        return self.rotator.transport

    @property
    def transport_enable(self):
        return self.rotator.transport_enable

    def step(self, sample, sample_enable, init_load, init_phase, init_rate,
             load, stage_write, clear):
        self.rotator.step(sample, sample_enable, self.wave.sin, self.wave.cos)
        self.wave.step(self.nco.phase >> 22)
        self.nco.step(init_load, init_phase, init_rate, stage_write, load, clear)


class Combiner:
    """Carry-save stage, output and center registers, sum accumulator."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.saved = (0, 0)
        self.saved_flags = (0, 0, 0)
        self.dm_sample = 0
        self.dm_valid = 0
        self.sum_value = (0, 0)
        self.sum_valid = 0
        self.sum_flags = (0, 0)
        self.delayed = [((0, 0), 0, 0, 0)] * 4
        self.acc = (0, 0)
        self.dump = (0, 0)
        self.interval_broken = 1
        self.qualified = 0

    def step(self, lanes, valid, marker, enabled, run, dump):
        """lanes: list of (i, q) transport values, already masked."""
        value, take, delayed_marker, delayed_enabled = self.delayed[3]
        add = value if take else (0, 0)
        broken = 1 if (delayed_marker or not delayed_enabled or not run) else 0
        if dump:
            self.dump = self.acc
            self.acc = (wrap(add[0], ACC_BITS), wrap(add[1], ACC_BITS))
            self.qualified = 1 - self.interval_broken
            self.interval_broken = broken
        else:
            self.acc = (accumulate(self.acc[0], add[0]), accumulate(self.acc[1], add[1]))
            self.interval_broken |= broken

        self.delayed = [(self.sum_value, self.sum_valid) + self.sum_flags] + self.delayed[:3]

        self.dm_sample = (unsigned(self.saved[0], 16) << 16) | unsigned(self.saved[1], 16)
        self.dm_valid = self.saved_flags[0]
        self.sum_value = self.saved
        self.sum_valid = self.saved_flags[0]
        self.sum_flags = self.saved_flags[1:]

        self.saved = combine([(i, q, 1) for i, q in lanes])
        self.saved_flags = (valid, marker, enabled)


class Correlator:
    """Correlator pipeline on the lane clock, qualification on the free clock."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.own = [(0, 0), (0, 0), (0, 0), (0, 0)]
        self.enable = [0] * 6
        self.valid = [0] * 4
        self.scaled = (0, 0)               # difference, shifted and rounded
        self.ref = (0, 0)
        self.products = (0, 0, 0, 0)
        self.pair = (0, 0)
        self.acc = (0, 0)
        self.dump = (0, 0)
        self.interval_broken = 1
        self.qualified = 0

    def step(self, running, restart, run, dump, ref_shift,
             transport, transport_enable, sum_value, sum_valid):
        """enable[0..1]: own delay stages, [2] scaled difference, [3] reference,
        [4] products, [5] pair sums; valid[0..3] from the difference stage on."""
        broken = 1 if (not running or not self.enable[5] or not run) else 0
        if dump:
            self.qualified = 1 - self.interval_broken
            self.interval_broken = broken
        else:
            self.interval_broken |= broken
        if not running:
            return

        take = self.valid[3] & self.enable[5]
        pair = self.pair if take else (0, 0)
        if dump:
            self.dump = self.acc
        if restart:
            self.acc = (0, 0)
        elif dump:
            self.acc = (wrap(pair[0], ACC_BITS), wrap(pair[1], ACC_BITS))
        else:
            self.acc = (accumulate(self.acc[0], pair[0]), accumulate(self.acc[1], pair[1]))

        ii, qq, qi, iq = self.products
        self.pair = (ii + qq, qi - iq)

        own_i, own_q = self.own[3]
        ref_i, ref_q = self.ref
        self.products = (own_i * ref_i, own_q * ref_q, own_q * ref_i, own_i * ref_q)

        scaled_i, scaled_q = self.scaled
        self.ref = (saturate(scaled_i, 8), saturate(scaled_q, 8))

        own_i, own_q = self.own[1]
        self.scaled = (round_shift(wrap(sum_value[0] - own_i, 16), ref_shift),
                       round_shift(wrap(sum_value[1] - own_q, 16), ref_shift))

        self.own = [transport, self.own[0], self.own[1], self.own[2]]
        if restart:
            self.enable = [0] * 6
            self.valid = [0] * 4
        else:
            self.enable = [transport_enable] + self.enable[:5]
            self.valid = [sum_valid] + self.valid[:3]


# CYCLE MODEL OF THE WHOLE DATAPATH

class ControlInputs:
    """Values of the control_regs, filter_engine and mbist outputs in one cycle."""

    def __init__(self, antennas):
        self.enable_active = [0] * antennas
        self.delay_active = [0] * antennas
        self.nco_rate_init = [0] * antennas
        self.nco_phase_init = [0] * antennas
        self.cfg_apply = 0
        self.dump = 0
        self.run = 0
        self.ref_shift = 0
        self.stage_write = None     # (lane, phase_delta, rate_delta)
        self.nco_load = 0
        self.nco_load_mask = [0] * antennas
        self.bist_busy = 0
        self.bist_restart = 0


class Datapath:
    """Cycle model of every datapath register of combining_core.

    step() is one clk edge. The pins are the sample on ch_* before the edge,
    and the control inputs are the values during the cycle before the edge.
    """

    def __init__(self, antennas=10):
        assert antennas % 2 == 0 and 6 <= antennas <= 12
        self.antennas = antennas
        self.pairs = [DelayAlignPair() for _ in range(antennas // 2)]
        self.lanes = [Lane() for _ in range(antennas)]
        self.correlators = [Correlator() for _ in range(antennas)]
        self.combiner = Combiner()
        self.reset()

    def reset(self):
        n = self.antennas
        for unit in self.pairs + self.lanes + self.correlators + [self.combiner]:
            unit.reset()
        self.index = 0xFF
        self.valid_q = 0
        self.epoch_q = 0
        self.run_count = 0
        self.run_clear = 0
        self.run_delayed = [0, 0]
        self.longest = 0
        self.longest_partial = 0
        self.any_enabled = 0
        self.any_enabled_partial = 0
        self.delay_q = [0] * n
        self.spoiled = [0, 0, 0]
        self.test_q = 0
        self.apply_delayed = [0, 0]
        self.linger = [0] * n
        self.lane_gate_q = [0] * n
        self.pair_gate_q = [0] * (n // 2)
        self.test_linger = 0
        self.valid_pipe = [0] * 5         # decision for sample m, edges m+4 .. m+8
        self.marker_pipe = [0] * 5
        self.enabled_pipe = [0] * 5
        self.lane_clock = [0] * n
        self.pair_clock = [0] * (n // 2)
        self.enable_before = [0] * n

    def gates(self, ctrl):
        """Clock gate enables in the cycle before the edge."""
        n = self.antennas
        lane_gate = [1 if (ctrl.enable_active[k] or self.linger[k]) else 0 for k in range(n)]
        test_active = 1 if (ctrl.bist_busy or ctrl.bist_restart or self.test_linger) else 0
        pair_gate = [1 if (lane_gate[2 * p] or lane_gate[2 * p + 1] or test_active) else 0
                     for p in range(n // 2)]
        return lane_gate, pair_gate, test_active

    def step(self, pins, pin_valid, pin_epoch, ctrl):
        n = self.antennas
        lane_gate, pair_gate, test_active = self.gates(ctrl)
        lane_restart = [lane_gate[k] & (1 - self.lane_gate_q[k]) for k in range(n)]
        pair_restart = [pair_gate[p] & (1 - self.pair_gate_q[p]) for p in range(n // 2)]
        fill_restart = [1 if (pair_restart[p] or test_active) else 0 for p in range(n // 2)]
        self.lane_clock = lane_gate
        self.pair_clock = pair_gate

        # decision for the sample taken at edge - 4
        kill = self.spoiled[1] | self.spoiled[2] | self.test_q
        decision = 1 if (self.any_enabled and self.run_delayed[1] > self.longest and not kill) else 0

        # correlators, then the combiner (both take the registers before the edge)
        combiner = self.combiner
        for k in range(n):
            lane = self.lanes[k]
            self.correlators[k].step(lane_gate[k], lane_restart[k], ctrl.run, ctrl.dump,
                                     ctrl.ref_shift, lane.transport, lane.transport_enable,
                                     combiner.sum_value, combiner.sum_valid)
        combiner.step([lane.transport for lane in self.lanes], self.valid_pipe[4],
                      self.marker_pipe[4], self.enabled_pipe[4], ctrl.run, ctrl.dump)

        # lanes
        for k in range(n):
            if not lane_gate[k]:
                continue
            pair = self.pairs[k // 2]
            stage = None
            if ctrl.stage_write is not None and ctrl.stage_write[0] == k:
                stage = (ctrl.stage_write[1], ctrl.stage_write[2])
            newly_enabled = ctrl.enable_active[k] and not self.enable_before[k]
            self.lanes[k].step(pair.out[k % 2], pair.out_enable[k % 2],
                               1 if (ctrl.cfg_apply and newly_enabled) else 0,
                               ctrl.nco_phase_init[k], ctrl.nco_rate_init[k],
                               1 if (ctrl.nco_load and ctrl.nco_load_mask[k]) else 0, stage,
                               1 if (lane_restart[k] or ctrl.nco_load) else 0)

        # pairs
        for p in range(n // 2):
            if not pair_gate[p]:
                continue
            a, b = 2 * p, 2 * p + 1
            self.pairs[p].step(self.index, (pins[a], pins[b]), pin_valid,
                               (ctrl.delay_active[a], ctrl.delay_active[b]),
                               (ctrl.enable_active[a], ctrl.enable_active[b]),
                               fill_restart[p], test_active)

        # valid pipeline
        self.valid_pipe = [decision] + self.valid_pipe[:4]
        self.marker_pipe = [self.apply_delayed[1]] + self.marker_pipe[:4]
        self.enabled_pipe = [self.any_enabled] + self.enabled_pipe[:4]

        # longest enabled delay, two stages
        self.longest = self.longest_partial
        self.any_enabled = self.any_enabled_partial
        enabled = [ctrl.delay_active[k] for k in range(n) if ctrl.enable_active[k]]
        self.longest_partial = max(enabled) if enabled else 0
        self.any_enabled_partial = 1 if enabled else 0

        # spoiled outputs and commit markers
        spoiled = 1 if (ctrl.delay_active != self.delay_q or any(pair_restart)) else 0
        self.spoiled = [spoiled, self.spoiled[0], self.spoiled[1]]
        self.test_q = test_active
        self.delay_q = list(ctrl.delay_active)
        self.apply_delayed = [ctrl.cfg_apply, self.apply_delayed[0]]

        # run counter
        self.run_delayed = [self.run_count, self.run_delayed[0]]
        if self.run_clear or not self.valid_q:
            self.run_count = 0
        else:
            self.run_count = min(self.run_count + 1, RUN_LIMIT)
        self.run_clear = 1 if any(fill_restart) else 0

        # clock gate control
        for k in range(n):
            self.linger[k] = LINGER_START if ctrl.enable_active[k] else max(self.linger[k] - 1, 0)
        self.lane_gate_q = lane_gate
        self.pair_gate_q = pair_gate
        if ctrl.bist_busy or ctrl.bist_restart:
            self.test_linger = TEST_LINGER
        else:
            self.test_linger = max(self.test_linger - 1, 0)

        # input register
        self.valid_q = pin_valid
        self.epoch_q = pin_epoch
        self.index = (self.index + 1) & 0xFF
        self.enable_before = list(ctrl.enable_active)

        return combiner.dm_sample, combiner.dm_valid

    # outputs seen by control_regs and filter_engine
    @property
    def dm_sample(self):
        return self.combiner.dm_sample

    @property
    def dm_valid(self):
        return self.combiner.dm_valid

    def corr_dumps(self):
        return [c.dump for c in self.correlators]

    def corr_qualified(self):
        return [c.qualified for c in self.correlators]

    def sum_dump(self):
        return self.combiner.dump

    def sum_qualified(self):
        return self.combiner.qualified

    def nco_rate_active(self):
        return [lane.nco.rate for lane in self.lanes]
