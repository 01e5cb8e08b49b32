from collections import defaultdict

from model import cordic, fp32

ONE = 0x3F800000
TWO = 0x40000000
MINUS_ONE = 0xBF800000
NEGATIVE_ZERO = 0x80000000

FMA_LATENCY = 5
LOAD_DELAY = 8192            # dump cycle to nco_load cycle
SCHEDULE_OFFSET = 4          # dump cycle to schedule cycle 0
INIT_OFFSET = 4              # start decision to the first init write
COV_READ_CYCLES = 3          # grant to cov_ack
RESULT_VISIBLE = FMA_LATENCY + 2    # issue to first cycle a destination register holds the result
WRITE_CYCLE = FMA_LATENCY + 2       # issue to the cycle the SRAM pins carry the write
READ_VISIBLE = 2             # read pins to first cycle the read register holds the word
CORDIC_VISIBLE = cordic.CYCLES + 2  # start to first cycle Z holds the converted phase
CONVERT_CYCLES = 4           # convert issue to the nco_stage_we cycle
CORRECT_DELAY = 5            # last convert issue to the correction cycle

# measurement timeline, cycles after the measurement start
MEASURE_INNOVATION = 7
MEASURE_CORDIC = 8
MEASURE_NEWTON = (9, 16, 23, 30)
MEASURE_GAINS = 37

SEED_INDEX_BITS = 6
SEED_FRACTION_BITS = 8


def _seed_table():
    table = []
    for index in range(1 << SEED_INDEX_BITS):
        # 2 / (1 + (index + 0.5) / 64) with 8 fraction bits, rounded to nearest
        denominator = (2 << SEED_INDEX_BITS) + 2 * index + 1
        numerator = 1 << (SEED_FRACTION_BITS + SEED_INDEX_BITS + 2)
        value = (2 * numerator + denominator) // (2 * denominator)
        table.append(value - (1 << SEED_FRACTION_BITS))
    return table


SEED_TABLE = _seed_table()


def seed(bits):
    """(reciprocal seed, stored variance) for an innovation variance.

    Only a positive normal variance whose reciprocal is normal gets a seed.
    Any other value stores zero for both, so the Newton steps give a zero
    reciprocal and the measurement leaves the state and covariance unchanged.
    """
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    if sign or exponent < 1 or exponent > 252:
        return 0, 0
    index = (bits >> (23 - SEED_INDEX_BITS)) & ((1 << SEED_INDEX_BITS) - 1)
    fraction = SEED_TABLE[index] << (23 - SEED_FRACTION_BITS)
    return ((253 - exponent) << 23) | fraction, bits


def negate(bits):
    return bits ^ 0x80000000


def word_index(row, column, states):
    if row > column:
        row, column = column, row
    return row * states - row * (row - 1) // 2 + (column - row)


def word_count(states):
    return states * (states + 1) // 2


def alpha_bits(dump_log2):
    """2^13 / 2^dump_log2 as FP32."""
    return (127 + 13 - dump_log2) << 23


# SCHEDULE

class Op:
    """One issue of the update microcode.

    kind is read, load, fma, cordic, convert, correct or write_init. sources
    are the tracked locations the op reads at its cycle, destinations the ones
    it writes, with the first cycle at which readers see the new values.
    """

    __slots__ = ("cycle", "kind", "sources", "destinations", "visible", "detail")

    def __init__(self, cycle, kind, sources, destinations, visible, detail):
        self.cycle = cycle
        self.kind = kind
        self.sources = sources
        self.destinations = destinations
        self.visible = visible
        self.detail = detail

    def __repr__(self):
        return f"Op({self.cycle}, {self.kind}, {self.detail})"


# Locations that hold a value from before the update. Every other location
# must be written by the update before it is read.
PERSISTENT = ("mem", "x", "corr")


def _operand_location(operand):
    name = operand[0]
    if name in ("read", "T", "H", "Y", "E", "R", "SREG", "Z"):
        return (name,)
    if name in ("col", "gain", "x", "corr"):
        return (name, operand[1])
    return None


class Schedule:
    def __init__(self, states):
        self.states = states
        self.words = word_count(states)
        self.ops = []
        self.end = 0

    # builders

    def read(self, cycle, word, column=None):
        self.ops.append(Op(cycle, "read", [("mem", word)], [("read",)], cycle + READ_VISIBLE, {"word": word}))
        if column is not None:
            load = cycle + READ_VISIBLE
            self.ops.append(Op(load, "load", [("read",)], [("col", column)], load + 1, {"column": column}))

    def fma(self, cycle, a, b, c, destination):
        """a, b, c are operands (name, index, negate); destination (name, index)."""
        sources = [location for location in (_operand_location(a), _operand_location(b), _operand_location(c)) if location]
        name = destination[0]
        if name == "mem":
            visible = cycle + WRITE_CYCLE + 1
            destinations = [destination]
        elif name == "SEED":
            visible = cycle + RESULT_VISIBLE
            destinations = [("R",), ("SREG",)]
        else:
            visible = cycle + RESULT_VISIBLE
            destinations = [destination]
        self.ops.append(Op(cycle, "fma", sources, destinations, visible,
                           {"a": a, "b": b, "c": c, "destination": destination}))

    def cordic(self, cycle, lane):
        """lane None converts the sum accumulator."""
        self.ops.append(Op(cycle, "cordic", [], [("Z",)], cycle + CORDIC_VISIBLE, {"lane": lane}))

    def convert(self, cycle, state, lane):
        """lane None converts the Doppler rate word."""
        self.ops.append(Op(cycle, "convert", [("x", state)], [], cycle + CONVERT_CYCLES, {"state": state, "lane": lane}))

    def correct(self, cycle):
        locations = [("x", state) for state in range(self.states)] + [("corr", state) for state in range(self.states)]
        self.ops.append(Op(cycle, "correct", list(locations), list(locations), cycle + 1, {}))

    def write_init(self, cycle, word, value):
        self.ops.append(Op(cycle, "write_init", [], [("mem", word)], cycle + 1, {"word": word, "value": value}))

    # views

    def port_events(self):
        """(cycle, 'R' or 'W', word) for every SRAM access, in cycle order."""
        events = []
        for op in self.ops:
            if op.kind == "read":
                events.append((op.cycle, "R", op.detail["word"]))
            elif op.kind == "write_init":
                events.append((op.cycle, "W", op.detail["word"]))
            elif op.kind == "fma" and op.detail["destination"][0] == "mem":
                events.append((op.cycle + WRITE_CYCLE, "W", op.detail["destination"][1]))
        return sorted(events)

    def fma_cycles(self):
        return sorted(op.cycle for op in self.ops if op.kind == "fma")

    def cordic_cycles(self):
        return sorted(op.cycle for op in self.ops if op.kind == "cordic")

    def stage_cycles(self):
        return sorted(op.cycle + CONVERT_CYCLES for op in self.ops if op.kind == "convert" and op.detail["lane"] is not None)


class HazardError(Exception):
    pass


def check_hazards(schedule):
    """Check that the timed schedule computes what program order computes.

    Every read of a location must see exactly the value its program-order
    producer wrote: the producer's result is visible by then and no other
    write to the location has become visible in between. Writes to one
    location become visible in program order. The SRAM port takes one access
    a cycle, the FMA one issue, the CORDIC one job at a time and the
    converter one issue.
    """
    writers = defaultdict(list)     # location -> [(program index, visible)]
    for index, op in enumerate(schedule.ops):
        for location in op.destinations:
            writers[location].append((index, op.visible))

    # writes in program order
    for location, entries in writers.items():
        for earlier, later in zip(entries, entries[1:]):
            if later[1] <= earlier[1]:
                raise HazardError(f"writes to {location} by ops {earlier[0]} and {later[0]} land out of order")

    # reads see their producer
    last_writer = {}
    for index, op in enumerate(schedule.ops):
        for location in op.sources:
            producer = last_writer.get(location)
            if producer is None:
                if location[0] not in PERSISTENT:
                    raise HazardError(f"op {index} {op} reads {location} before any write")
                produced = None
            else:
                produced = schedule.ops[producer].visible
                if produced > op.cycle:
                    raise HazardError(f"op {index} {op} reads {location} at cycle {op.cycle}, "
                                      f"written by op {producer} only from cycle {produced}")
            for writer, visible in writers[location]:
                if writer == producer:
                    continue
                if (produced is None or visible > produced) and visible <= op.cycle:
                    raise HazardError(f"op {index} {op} reads {location} at cycle {op.cycle} after op {writer} "
                                      f"overwrote it from cycle {visible}")
        for location in op.destinations:
            last_writer[location] = index

    # resources
    port = defaultdict(list)
    for cycle, kind, word in schedule.port_events():
        port[cycle].append((kind, word))
    for cycle, accesses in port.items():
        if len(accesses) > 1:
            raise HazardError(f"SRAM port takes {accesses} in cycle {cycle}")
    issues = defaultdict(int)
    for cycle in schedule.fma_cycles():
        issues[cycle] += 1
        if issues[cycle] > 1:
            raise HazardError(f"two FMA issues in cycle {cycle}")
    starts = schedule.cordic_cycles()
    for earlier, later in zip(starts, starts[1:]):
        if later - earlier < cordic.CYCLES:
            raise HazardError(f"CORDIC restarted at cycle {later} while busy since {earlier}")
    converts = sorted(op.cycle for op in schedule.ops if op.kind == "convert")
    if len(set(converts)) != len(converts):
        raise HazardError("two conversions in one cycle")
    return True


# FLOAT TO FIXED

def to_fixed(bits, scale_log2):
    """value * 2^scale_log2 rounded half to even, saturated to int32, NaN to 0."""
    return fp32.fp32_to_int_rne(bits, scale_log2) & 0xFFFFFFFF


# MODEL

class FilterModel:
    def __init__(self, antennas=10):
        assert antennas % 2 == 0 and 6 <= antennas <= 12
        self.antennas = antennas
        self.states = antennas + 2
        self.words = word_count(self.states)
        self.state = [0] * self.states
        self.covariance = [0] * self.words
        self.corrections = [0] * self.states    # [0] Doppler, [1] unused, [2 + k] lane k
        self.sum_phase = 0
        self.sum_phase_valid = False
        self.broken = False
        self.update_count = 0

    # schedule

    def measure_cycles(self):
        return 2 * self.words + self.states + 43

    def predict_cycles(self):
        return 5 * self.states + 8

    def init_schedule(self, p0_doppler=0, p0_rate=0, p0_phase=0):
        schedule = Schedule(self.states)
        for row in range(self.states):
            for column in range(row, self.states):
                value = 0
                if row == column:
                    value = p0_doppler if row == 0 else p0_rate if row == 1 else p0_phase
                schedule.write_init(word_index(row, column, self.states), word_index(row, column, self.states), value)
        schedule.end = self.words - 1
        return schedule

    def schedule(self, lane_mask=None, doppler=True):
        """The update microcode for the measured lanes and the Doppler flag.

        Cycle 0 is SCHEDULE_OFFSET cycles after the dump. schedule.end is the
        correction cycle, the last cycle of update_busy.
        """
        states = self.states
        if lane_mask is None:
            lane_mask = (1 << self.antennas) - 1
        lanes = [lane for lane in range(self.antennas) if (lane_mask >> lane) & 1]
        measurements = [2 + lane for lane in lanes] + ([0] if doppler else [])
        schedule = Schedule(states)
        words = self.words

        # first CORDIC job: the first measured lane, or the sum
        schedule.cordic(0, lanes[0] if lanes else None)

        # PREDICT
        base = 0
        schedule.read(base, word_index(0, 1, states), 0)
        for column in range(1, states):
            schedule.read(base + column, word_index(1, column, states), column)
        stream = base + states
        schedule.fma(stream + 3, ("one",), ("x", 1), ("x", 0), ("x", 0))
        schedule.read(stream, word_index(0, 0, states))
        schedule.fma(stream + 2, ("read",), ("one",), ("qd",), ("T",))
        schedule.fma(stream + 9, ("two",), ("col", 0), ("T",), ("T",))
        slot = 1
        for column in range(1, states):
            word = word_index(0, column, states)
            schedule.read(stream + 2 * slot, word)
            schedule.fma(stream + 2 * slot + 2, ("one",), ("col", column), ("read",), ("mem", word))
            slot += 1
        for row in range(2, states):
            word = word_index(row, row, states)
            schedule.read(stream + 2 * slot, word)
            schedule.fma(stream + 2 * slot + 2, ("read",), ("one",), ("qphi",), ("mem", word))
            slot += 1
        schedule.fma(stream + 2 * slot + 2, ("one",), ("col", 1), ("qr",), ("mem", word_index(1, 1, states)))
        slot += 1
        schedule.fma(stream + 2 * slot + 2, ("one",), ("col", 1), ("T",), ("mem", word_index(0, 0, states)))
        start = base + self.predict_cycles()

        # MEASUREMENTS
        remaining_lanes = list(lanes)
        for measured in measurements:
            if measured >= 2:
                remaining_lanes.pop(0)
            diagonal = word_index(measured, measured, states)
            schedule.read(start, diagonal, measured)
            schedule.fma(start, ("alpha",), ("corr", measured), ("x", measured), ("H",))
            noise = "r_doppler" if measured == 0 else "r_phase"
            schedule.fma(start + 2, ("read",), ("one",), (noise,), ("SEED",))
            others = [row for row in range(states) if row != measured]
            for offset, row in enumerate(others, start=1):
                schedule.read(start + offset, word_index(row, measured, states), row)
            schedule.fma(start + MEASURE_INNOVATION, ("H",), ("minus_one",), ("Z",), ("Y",))
            if measured >= 2:
                schedule.cordic(start + MEASURE_CORDIC, remaining_lanes[0] if remaining_lanes else None)
            first, second, third, fourth = MEASURE_NEWTON
            schedule.fma(start + first, ("SREG", None, True), ("R",), ("one",), ("E",))
            schedule.fma(start + second, ("R",), ("E",), ("R",), ("R",))
            schedule.fma(start + third, ("SREG", None, True), ("R",), ("one",), ("E",))
            schedule.fma(start + fourth, ("R",), ("E",), ("R",), ("R",))
            for row in range(states):
                schedule.fma(start + MEASURE_GAINS + row, ("R",), ("col", row), ("neg_zero",), ("gain", row))
            stream = start + MEASURE_GAINS + states - 2
            for row in range(states):
                schedule.fma(stream + 3 + 2 * row, ("gain", row), ("Y",), ("x", row), ("x", row))
            element = 0
            for row in range(states):
                for column in range(row, states):
                    schedule.read(stream + 2 * element, element)
                    schedule.fma(stream + 2 * element + 2, ("gain", row, True), ("col", column), ("read",),
                                 ("mem", element))
                    element += 1
            assert element == words
            start = stream + 2 * words + 8
            assert start - (stream - MEASURE_GAINS - states + 2) == self.measure_cycles()

        # NCO WORDS AND CORRECTIONS
        schedule.convert(start, 0, None)
        for offset, lane in enumerate(lanes, start=1):
            schedule.convert(start + offset, 2 + lane, lane)
        schedule.end = start + len(lanes) + CORRECT_DELAY
        schedule.correct(schedule.end)
        return schedule

    def update_cycles(self, lane_mask=None, doppler=True):
        return self.schedule(lane_mask, doppler).end + 1

    # execution

    def init(self, p0_doppler, p0_rate, p0_phase):
        schedule = self.init_schedule(p0_doppler, p0_rate, p0_phase)
        for op in schedule.ops:
            self.covariance[op.detail["word"]] = op.detail["value"]
        self.state = [0] * self.states
        self.corrections = [0] * self.states
        self.sum_phase = 0
        self.sum_phase_valid = False
        return schedule

    def ignore_dump(self):
        """A dump the engine did not take: the next update counts no correction and no Doppler."""
        self.broken = True

    def update(self, dumps, mask, config):
        """Run one update.

        dumps: {'lanes': [(i, q)] * antennas, 'sum': (i, q)}, 40-bit integers.
        mask: corr_qualified bits. config: dump_log2, sum_qualified and the
        noise terms q_doppler, q_rate, q_phase, r_phase, r_doppler (FP32 bits).
        Returns a dict with the staged words [(lane, phase, rate)], load_mask,
        meas_mask and the schedule.
        """
        lane_mask = mask & ((1 << self.antennas) - 1)
        lanes = [lane for lane in range(self.antennas) if (lane_mask >> lane) & 1]
        sum_qualified = bool(config.get("sum_qualified", 1))
        doppler = sum_qualified and self.sum_phase_valid and not self.broken
        dump_log2 = config["dump_log2"]
        alpha = 0 if self.broken else alpha_bits(dump_log2)
        self.broken = False
        constants = {
            "one": ONE, "two": TWO, "minus_one": MINUS_ONE, "neg_zero": NEGATIVE_ZERO, "alpha": alpha,
            "qd": config["q_doppler"], "qr": config["q_rate"], "qphi": config["q_phase"],
            "r_phase": config["r_phase"], "r_doppler": config["r_doppler"],
        }
        schedule = self.schedule(lane_mask, doppler)
        registers = {}
        rate_word = 0
        staged = []

        def operand(spec):
            name = spec[0]
            negated = len(spec) > 2 and spec[2]
            if name in constants:
                value = constants[name]
            elif name == "col":
                value = registers[("col", spec[1])]
            elif name == "gain":
                value = registers[("gain", spec[1])]
            elif name == "x":
                value = self.state[spec[1]]
            elif name == "corr":
                value = self.corrections[spec[1]]
            else:
                value = registers[(name,)]
            return negate(value) if negated else value

        for op in schedule.ops:
            detail = op.detail
            if op.kind == "read":
                registers[("read",)] = self.covariance[detail["word"]]
            elif op.kind == "load":
                registers[("col", detail["column"])] = registers[("read",)]
            elif op.kind == "fma":
                result = fp32.fma(operand(detail["a"]), operand(detail["b"]), operand(detail["c"]))
                destination = detail["destination"]
                if destination[0] == "mem":
                    self.covariance[destination[1]] = result
                elif destination[0] == "x":
                    self.state[destination[1]] = result
                elif destination[0] == "SEED":
                    registers[("R",)], registers[("SREG",)] = seed(result)
                else:
                    registers[destination] = result
            elif op.kind == "cordic":
                if detail["lane"] is None:
                    measured = cordic.phase(*dumps["sum"])
                    difference = cordic.wrap(measured - self.sum_phase, cordic.PHASE_BITS)
                    registers[("Z",)] = cordic.to_fp32(difference)
                    self.sum_phase = measured
                    self.sum_phase_valid = sum_qualified
                else:
                    registers[("Z",)] = cordic.to_fp32(cordic.phase(*dumps["lanes"][detail["lane"]]))
            elif op.kind == "convert":
                value = negate(self.state[detail["state"]])
                if detail["lane"] is None:
                    rate_word = to_fixed(value, 32 - dump_log2)
                else:
                    staged.append((detail["lane"], to_fixed(value, 32), rate_word))
            elif op.kind == "correct":
                for lane in range(self.antennas):
                    if (lane_mask >> lane) & 1:
                        self.corrections[2 + lane] = self.state[2 + lane]
                        self.state[2 + lane] = 0
                    else:
                        self.corrections[2 + lane] = 0
                if lane_mask:
                    self.corrections[0] = self.state[0]
                    self.state[0] = 0
                else:
                    self.corrections[0] = 0

        self.update_count += 1
        return {
            "staged": staged,
            "load_mask": lane_mask,
            "meas_mask": lane_mask | (int(doppler) << self.antennas),
            "schedule": schedule,
        }


# PORT TIMING

class FilterEngine:
    """filter_engine as seen at its ports, cycle by cycle.

    Cycles are clock cycles, with a pulse input high in its own cycle. The
    update itself is applied at the dump, which is exact at the ports because
    state and covariance reads wait while update_busy or init_busy is high.
    """

    def __init__(self, antennas=10):
        self.model = FilterModel(antennas)
        self.antennas = antennas
        self.timer_last = -1
        self.update_busy = (0, -1)
        self.init_busy = (0, -1)

    def _busy(self, cycle):
        first, last = self.update_busy
        if first <= cycle <= last:
            return True
        first, last = self.init_busy
        return first <= cycle <= last

    def accepts(self, cycle, filter_en):
        first, last = self.init_busy
        return bool(filter_en) and not (first <= cycle <= last) and cycle > self.timer_last

    def dump(self, cycle, filter_en, dumps, mask, config):
        """A dump strobe in cycle. Returns None when the engine ignores it."""
        if not self.accepts(cycle, filter_en):
            self.model.ignore_dump()
            return None
        result = self.model.update(dumps, mask, config)
        schedule = result["schedule"]
        origin = cycle + SCHEDULE_OFFSET
        self.timer_last = cycle + LOAD_DELAY - 1
        self.update_busy = (cycle + 1, origin + schedule.end)
        result["update_busy"] = self.update_busy
        result["load_cycle"] = cycle + LOAD_DELAY
        result["meas_mask_cycle"] = cycle + 2
        result["stage_cycles"] = [origin + stage for stage in schedule.stage_cycles()]
        result["port"] = [(origin + when, kind, word) for when, kind, word in schedule.port_events()]
        result["fma"] = [origin + when for when in schedule.fma_cycles()]
        return result

    def init_request(self, cycle, p0_doppler, p0_rate, p0_phase):
        """A filter_init_req pulse. A request while an init is pending or running is merged with it."""
        first, last = self.init_busy
        if first <= cycle + 1 <= last:
            return None
        start = max(cycle + 1, self.update_busy[1] + 1)
        schedule = self.model.init(p0_doppler, p0_rate, p0_phase)
        origin = start + INIT_OFFSET
        self.init_busy = (cycle + 1, origin + schedule.end)
        return {
            "init_busy": self.init_busy,
            "port": [(origin + when, kind, word) for when, kind, word in schedule.port_events()],
        }

    def cov_request(self, cycle, word):
        """A cov_req pulse. Returns (ack cycle, read pins cycle, data)."""
        grant = cycle + 1
        while self._busy(grant):
            grant += 1
        return grant + COV_READ_CYCLES, grant + 1, self.model.covariance[word]


# WORST CASE

def worst_case(antennas=10):
    model = FilterModel(antennas)
    schedule = model.schedule((1 << antennas) - 1, True)
    check_hazards(schedule)
    busy = SCHEDULE_OFFSET + schedule.end + 1
    return {
        "schedule_cycles": schedule.end + 1,
        "dump_to_idle": busy,
        "last_stage_write": SCHEDULE_OFFSET + max(schedule.stage_cycles()),
        "margin": LOAD_DELAY - busy,
    }


if __name__ == "__main__":
    for count in (6, 8, 10, 12):
        print(count, worst_case(count))
