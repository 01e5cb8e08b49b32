#!/usr/bin/env python3
"""Closed-loop tracking test of the filter model against a carrier of known Doppler."""
import argparse
import contextlib
import math
import os
import sys
import time

import numpy as np

LOAD_OUTPUTS = 8203          # outputs of an interval ahead of the first corrected one
REF_SHIFT = 5
AMPLITUDE = 64.0             # lane signal per output, in rotator LSBs
SNR_DB = -10.0               # per lane and output
CHUNKS = 64
CORDIC_LSB = 2.0 ** -16
K_SIGMA = 5.0
CLEAR_FACTOR = 2.0           # a failure of the release must exceed its bound this many times
MASK32 = 0xFFFFFFFF

# per interval length: initial Doppler, Doppler rate (turns per interval, per interval squared)
CARRIER = {14: (0.02, 0.01), 21: (0.02, 0.004)}
UPDATES = 800
SETTLE = 100

# acquisition from a common Doppler, checked from the update after the first Doppler update
ACQUISITION = {14: (0.05, 0.01), 15: (0.05, 0.01), 16: (0.05, 0.01)}
ACQUISITION_UPDATES = 40
ACQUISITION_FIRST = 3
ACQUISITION_SEEDS = 16

# noise-free acquisition of the study, without rate and with the lanes aligned
QUIET_DOPPLER = 0.05
QUIET_UPDATES = 120
QUIET_RESIDUAL = 1e-5

# initialisation mid-run: Doppler, rate and the lane offsets either way at the start
INIT_CARRIER = {14: (0.1, 0.01, 0.2), 21: (0.1, 0.004, 0.05)}
INIT_SEEDS = 4               # per offset and position
INIT_LOAD = 8192             # dump to load strobe, cycles


def load_model(folder):
    folder = os.path.abspath(folder)
    if os.path.basename(folder) != "model" or not os.path.isfile(os.path.join(folder, "filter.py")):
        sys.exit(f"FAIL  no model package in {folder}")
    sys.path.insert(0, os.path.dirname(folder))
    from model import fp32
    from model import filter as kalman
    return fp32, kalman


def shares(dump_log2):
    """(a, w1, w0) of the Doppler measurement in float64."""
    share = LOAD_OUTPUTS / (1 << dump_log2)
    return share, 1 - (1 - share) ** 2 / 2, share ** 2 / 2


def one_weight_bits(fp32, dump_log2):
    """1/2 + 8,203 / 2^L in FP32, exact for L = 14 to 21."""
    if dump_log2 == 14:
        bits = 0x3F801600
    else:
        bits = (126 << 23) | (LOAD_OUTPUTS << (24 - dump_log2))
    if fp32.from_bits(bits) != 0.5 + LOAD_OUTPUTS / (1 << dump_log2):
        sys.exit(f"FAIL  one-weight word {bits:#010x} is not exact at L = {dump_log2}")
    return bits


@contextlib.contextmanager
def one_weight(kalman, fp32):
    """The Doppler prediction d + (1/2 + a) cd, set through the model's own weight functions."""
    if not (hasattr(kalman, "rate_weight_bits") and hasattr(kalman, "previous_weight_bits")):
        sys.exit("FAIL  the one-weight form needs a model with both Doppler weights")
    saved = kalman.rate_weight_bits, kalman.previous_weight_bits
    kalman.rate_weight_bits = lambda dump_log2: one_weight_bits(fp32, dump_log2)
    kalman.previous_weight_bits = lambda dump_log2: 0
    try:
        yield
    finally:
        kalman.rate_weight_bits, kalman.previous_weight_bits = saved


class Recorder:
    """Stands in for the fp32 module inside the filter model and keeps every FMA result."""

    def __init__(self, module):
        self.module = module
        self.results = []

    def fma(self, a, b, c):
        result = self.module.fma(a, b, c)
        self.results.append(result)
        return result

    def __getattr__(self, name):
        return getattr(self.module, name)


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value >> 31 else value


def piece_sum(start_phase, frequency, curvature, count):
    """sum over i < count of exp(j 2 pi (start_phase + frequency i + curvature i^2 / 2))."""
    edges = np.linspace(0, count, CHUNKS + 1).round().astype(np.int64)
    first = edges[:-1].astype(float)
    length = np.diff(edges).astype(float)
    centre = first + (length - 1) / 2
    phase = start_phase + frequency * centre + curvature * centre ** 2 / 2 + curvature * (length ** 2 - 1) / 24
    local = frequency + curvature * centre
    angle = np.pi * local
    small = np.abs(np.sin(angle)) < 1e-300
    kernel = np.where(small, length, np.sin(angle * length) / np.where(small, 1.0, np.sin(angle)))
    return complex(np.sum(np.exp(2j * np.pi * np.mod(phase, 1.0)) * kernel))


def complex_normal(generator, variance, shape):
    scale = math.sqrt(variance / 2)
    return generator.normal(0, scale, shape) + 1j * generator.normal(0, scale, shape)


def noise_terms(lanes, dump_log2, snr_db=SNR_DB):
    """(R_PHASE, R_DOPPLER, per-output noise variance of one component)."""
    outputs = 1 << dump_log2
    ratio = 10 ** (-snr_db / 10) / 2        # sigma^2 / A^2
    sigma2 = ratio * AMPLITUDE ** 2
    radian2 = 1 / (2 * math.pi) ** 2
    lane = (ratio * lanes / (lanes - 1) + 2 * ratio ** 2 / (lanes - 1)) / outputs * radian2
    doppler = 2 * ratio / (lanes * outputs) * radian2
    quantization = CORDIC_LSB ** 2 / 12
    return lane + quantization, doppler + 2 * quantization, sigma2


class Carrier:
    """Common carrier with a Doppler and a Doppler rate, and one phase offset per lane."""

    def __init__(self, generator, lanes, dump_log2, doppler, rate, offsets):
        self.outputs = 1 << dump_log2
        self.phase = generator.uniform(0, 1)
        self.frequency = doppler / self.outputs           # turns per output
        self.curvature = rate / self.outputs ** 2         # turns per output squared
        self.offsets = np.array(offsets)
        self.lanes = lanes

    def advance(self, generator, q_doppler, q_rate, q_phase):
        outputs = self.outputs
        self.phase = (self.phase + self.frequency * outputs + self.curvature * outputs ** 2 / 2) % 1.0
        self.frequency += self.curvature * outputs + generator.normal(0, math.sqrt(q_doppler)) / outputs
        self.curvature += generator.normal(0, math.sqrt(q_rate)) / outputs ** 2
        self.offsets = self.offsets + generator.normal(0, math.sqrt(q_phase), self.lanes)


class Loop:
    """The NCOs, the accumulators and the filter model over consecutive intervals."""

    def __init__(self, kalman, fp32, lanes, dump_log2, seed, carrier, noisy=True, aligned=False, spread=0.2):
        self.kalman = kalman
        self.fp32 = fp32
        self.lanes = lanes
        self.dump_log2 = dump_log2
        self.outputs = 1 << dump_log2
        self.generator = np.random.default_rng(seed)
        r_phase, r_doppler, self.sigma2 = noise_terms(lanes, dump_log2)

        # random walk of the carrier, small against the measurement noise
        self.truth_q = (0.02 ** 2 * r_doppler, 0.002 ** 2 * r_doppler, 0.05 ** 2 * r_phase)
        rate_lsb = 2.0 ** (dump_log2 - 32)
        q_doppler = self.truth_q[0] + rate_lsb ** 2 / 12
        bits = fp32.to_bits
        self.config = {"dump_log2": dump_log2, "sum_qualified": 1,
                       "q_doppler": bits(q_doppler), "q_rate": bits(self.truth_q[1]),
                       "q_phase": bits(self.truth_q[2]), "r_phase": bits(r_phase), "r_doppler": bits(r_doppler)}
        self.noise = {name: fp32.from_bits(self.config[name])
                      for name in ("q_doppler", "q_rate", "q_phase", "r_phase", "r_doppler")}

        # the filter keeps its noise terms when the carrier has none
        self.walk = self.truth_q
        if not noisy:
            self.sigma2 = 0.0
            self.walk = (0.0, 0.0, 0.0)

        doppler, rate = carrier
        offsets = np.zeros(lanes) if aligned else self.generator.uniform(-spread, spread, lanes)
        self.carrier = Carrier(self.generator, lanes, dump_log2, doppler, rate, offsets)
        self.nco_phase = 0                          # common NCO phase at the interval start
        self.nco_rate = 0
        self.lane_phase = [0] * lanes               # phase words loaded into each lane so far
        self.pending = None                         # (phase words, rate word) of the next load

        self.model = kalman.FilterModel(lanes)
        self.p0 = (0.05 ** 2, 0.01 ** 2, 0.25 ** 2)
        self.model.init(*(bits(value) for value in self.p0))
        schedules = {}
        original = self.model.schedule

        def cached(lane_mask=None, doppler=True):
            key = (lane_mask, doppler)
            if key not in schedules:
                schedules[key] = original(lane_mask, doppler)
            return schedules[key]

        self.model.schedule = cached
        self.recorder = Recorder(fp32)
        self.engine = None

    def use_engine(self):
        """Dumps and inits go through the model's port timing, with cycle numbers."""
        self.engine = self.kalman.FilterEngine(self.lanes)
        self.engine.model = self.model

    def step(self, cycle=None):
        """One interval and its update: (truth, estimate, innovations, measured states), or None
        for a dump that the engine refuses."""
        dumps, truth = self.interval()
        update = self.update(dumps, cycle)
        self.carrier.advance(self.generator, *self.walk)
        if update is None:
            return None
        innovations, estimate, meas_mask = update
        measured = [state for state, _, _ in innovations]
        expected = ([2 + k for k in range(self.lanes) if meas_mask >> k & 1]
                    + ([0] if meas_mask >> self.lanes & 1 else []))
        if measured != expected:
            sys.exit(f"FAIL  measurements {measured} against the mask {meas_mask:#x}")
        return truth, estimate, innovations, measured

    # ONE INTERVAL

    def interval(self):
        carrier = self.carrier
        outputs = self.outputs
        lanes = self.lanes
        generator = self.generator
        phase_words, rate_word = self.pending if self.pending else ([0] * lanes, 0)
        self.pending = None

        # load pieces
        before = LOAD_OUTPUTS
        after = outputs - before
        rate_after = (self.nco_rate + rate_word) & MASK32
        scale = 2.0 ** -32
        start_before = carrier.phase + self.nco_phase * scale
        frequency_before = carrier.frequency + signed32(self.nco_rate) * scale
        start_after = (carrier.phase + carrier.frequency * before + carrier.curvature * before ** 2 / 2
                       + ((self.nco_phase + self.nco_rate * before) & MASK32) * scale)
        frequency_after = carrier.frequency + carrier.curvature * before + signed32(rate_after) * scale
        coherent = [piece_sum(start_before, frequency_before, carrier.curvature, before),
                    piece_sum(start_after, frequency_after, carrier.curvature, after)]
        loaded = [(self.lane_phase[k] + phase_words[k]) & MASK32 for k in range(lanes)]
        offsets = [carrier.offsets + np.array(self.lane_phase) * scale,
                   carrier.offsets + np.array(loaded) * scale]
        counts = [before, after]

        # accumulators
        sigma2 = self.sigma2
        amplitude = AMPLITUDE
        correlators = np.zeros(lanes, complex)
        total = 0j
        signal = 0j
        for piece in range(2):
            count = counts[piece]
            lane_phasors = np.exp(2j * np.pi * offsets[piece])
            common = lane_phasors.sum()
            others = common - lane_phasors
            sums = complex_normal(generator, 2 * sigma2 * count, lanes)
            spare = complex_normal(generator, 2 * sigma2 * count, lanes)
            rho = np.conj(coherent[piece]) / count
            rotated = rho * sums + math.sqrt(max(0.0, 1 - abs(rho) ** 2)) * spare
            correlators += count * amplitude ** 2 * lane_phasors * np.conj(others)
            correlators += amplitude * (lane_phasors * np.conj(rotated.sum() - rotated) + np.conj(others) * rotated)
            total += amplitude * coherent[piece] * common + sums.sum()
            signal += amplitude * coherent[piece] * common
        products = np.zeros((lanes, lanes), complex)
        upper = np.triu_indices(lanes, 1)
        products[upper] = complex_normal(generator, outputs * (2 * sigma2) ** 2, len(upper[0]))
        products = products + np.conj(products.T)
        correlators = (correlators + products.sum(axis=1)) / 2 ** REF_SHIFT

        # truths after the load of this interval
        truth = {"d": (carrier.frequency + signed32(rate_after) * scale) * outputs,
                 "rate": carrier.curvature * outputs ** 2,
                 "sum phase": np.angle(signal) / (2 * np.pi),
                 "rate correction": -signed32(rate_word) * 2.0 ** (self.dump_log2 - 32)}
        phasors = np.exp(2j * np.pi * offsets[1])
        relative = phasors * np.conj(phasors.sum() - phasors)
        truth["x"] = np.angle(relative) / (2 * np.pi)

        # advance the NCOs and the carrier to the next interval
        self.nco_phase = (self.nco_phase + self.nco_rate * before + rate_after * after) & MASK32
        self.nco_rate = rate_after
        self.lane_phase = loaded
        dumps = {"lanes": [(int(round(value.real)), int(round(value.imag))) for value in correlators],
                 "sum": (int(round(total.real)), int(round(total.imag)))}
        return dumps, truth

    def update(self, dumps, cycle=None):
        model = self.model
        fp32 = self.fp32
        kalman = self.kalman
        recorder = self.recorder
        recorder.results = []
        kalman.fp32 = recorder
        try:
            if self.engine is None:
                result = model.update(dumps, (1 << self.lanes) - 1, self.config)
            else:
                result = self.engine.dump(cycle, 1, dumps, (1 << self.lanes) - 1, self.config)
        finally:
            kalman.fp32 = recorder.module
        if result is None:
            return None

        # innovations and their variances, in measurement order
        fma_ops = [op for op in result["schedule"].ops if op.kind == "fma"]
        if len(fma_ops) != len(recorder.results):
            sys.exit("FAIL  the FMA results do not match the schedule")
        measured = None
        innovations = []
        variance = None
        for op, value in zip(fma_ops, recorder.results):
            destination = op.detail["destination"]
            if destination == ("H",) and op.detail["b"][0] == "corr" and op.detail["b"][1] != 1:
                measured = op.detail["b"][1]
            elif destination == ("SEED",):
                variance = value
            elif destination == ("Y",):
                innovations.append((measured, fp32.from_bits(value), fp32.from_bits(variance)))
        # an update with an empty mask books no correction and keeps its estimates in the state
        load_mask = result["load_mask"]
        booked = [model.corrections[0] if load_mask else model.state[0]]
        for k in range(self.lanes):
            booked.append(model.corrections[2 + k] if load_mask >> k & 1 else model.state[2 + k])
        estimate = {"d": fp32.from_bits(booked[0]), "rate": fp32.from_bits(model.state[1]),
                    "x": np.array([fp32.from_bits(value) for value in booked[1:]])}
        lanes_staged = [lane for lane, _, _ in result["staged"]]
        if lanes_staged != [k for k in range(self.lanes) if load_mask >> k & 1]:
            sys.exit(f"FAIL  staged lanes {lanes_staged} against the load mask {load_mask:#x}")
        rate_word = result["staged"][0][2] if lanes_staged else 0
        phase_words = [0] * self.lanes
        for lane, phase, _ in result["staged"]:
            phase_words[lane] = phase
        self.pending = (phase_words, rate_word) if lanes_staged else None
        estimate["rounding"] = 0.0
        if lanes_staged:
            estimate["rounding"] = -signed32(rate_word) * 2.0 ** (self.dump_log2 - 32) - estimate["d"]
        return innovations, estimate, result["meas_mask"]


# BOUNDS

def linear_analysis(noise, lanes, measured_lists, p0, settle):
    """Variance of the mean estimation error over the window, and the error covariance at its end."""
    states = lanes + 2
    transition = np.eye(states)
    transition[0, 1] = 1
    process = np.zeros((states, states))
    process[0, 0] = noise["q_doppler"]
    process[1, 1] = noise["q_rate"]
    for k in range(lanes):
        process[2 + k, 2 + k] = noise["q_phase"]
    covariance = np.diag([p0[0], p0[1]] + [p0[2]] * lanes)
    transitions = []
    posteriors = []
    for measured in measured_lists:
        covariance = transition @ covariance @ transition.T + process
        step = transition.copy()
        for state in measured:
            r = noise["r_doppler"] if state == 0 else noise["r_phase"]
            gain = covariance[:, state] / (covariance[state, state] + r)
            update = np.eye(states) - np.outer(gain, np.eye(states)[state])
            covariance = update @ covariance
            covariance = (covariance + covariance.T) / 2
            step = update @ step
        transitions.append(step)
        posteriors.append(covariance)
    window = range(settle, len(measured_lists))
    count = len(window)
    accumulated = np.zeros((states, states))
    for j in window:
        value = posteriors[j]
        accumulated += value
        for i in range(j + 1, len(measured_lists)):
            value = transitions[i] @ value
            accumulated += value + value.T
    return np.diag(accumulated) / count ** 2, posteriors[-1]


def doppler_reference(noise, p0, dump_log2, history):
    """What a correct model gives in the Doppler loop: (innovation, d error, posterior P00) per update.

    The float64 filter of d and rate starts from the carrier's own Doppler and
    rate, sees the part of each Doppler measurement that its prediction leaves
    out (common step of the lane loads, interval mean against its triangle)
    and carries the rate word rounding from each update to the next. Lanes
    measure no part of d and rate, so they are left out.
    """
    _, w1, w0 = shares(dump_log2)
    transition = np.array([[1.0, 1.0], [0.0, 1.0]])
    process = np.diag([noise["q_doppler"], noise["q_rate"]])
    covariance = np.diag([p0[0], p0[1]])
    error = None
    rows = []
    for index, (truth, estimate, _, measured) in enumerate(history):
        covariance = transition @ covariance @ transition.T + process
        if 0 not in measured:
            rows.append(None)
            continue
        if index == 0:
            sys.exit("FAIL  a Doppler measurement at the first update")
        if error is None:
            error = np.array([truth["d"], truth["rate"]])
        before = history[index - 1][0]
        measurement = (truth["sum phase"] - before["sum phase"] + 0.5) % 1.0 - 0.5
        unmodeled = (measurement - truth["d"] - w1 * truth["rate correction"]
                     - w0 * before["rate correction"])
        innovation = error[0] + unmodeled
        gain = covariance[:, 0] / (covariance[0, 0] + noise["r_doppler"])
        error = error - gain * innovation
        covariance = covariance - np.outer(gain, covariance[0])
        rows.append((innovation, -error[0], covariance[0, 0]))
        error = transition @ error
        error[0] -= estimate["rounding"]
    return rows


def run_steady(kalman, fp32, lanes, dump_log2, updates, settle, seed):
    loop = Loop(kalman, fp32, lanes, dump_log2, seed, CARRIER[dump_log2])
    history = [loop.step() for _ in range(updates)]

    window = history[settle:]
    count = len(window)
    errors = {"d": np.array([e["d"] - t["d"] for t, e, _, _ in window]),
              "rate": np.array([e["rate"] - t["rate"] for t, e, _, _ in window]),
              "x": np.array([e["x"] - t["x"] for t, e, _, _ in window])}
    errors["x"] = (errors["x"] + 0.5) % 1.0 - 0.5
    mean_variance, final = linear_analysis(loop.noise, lanes, [h[3] for h in history], loop.p0, settle)
    figures = []

    def check(name, mean, deviation):
        bound = K_SIGMA * deviation
        figures.append((name, mean, bound, abs(mean) / bound))

    rounding = np.mean([e["rounding"] for _, e, _, _ in window])
    weight = 0.5 + LOAD_OUTPUTS / (1 << dump_log2)
    check("d bias less rounding", errors["d"].mean() - weight * rounding, math.sqrt(mean_variance[0]))
    check("rate bias less rounding", errors["rate"].mean() + rounding, math.sqrt(mean_variance[1]))
    lane_bias = errors["x"].mean(axis=0)
    worst = int(np.argmax(np.abs(lane_bias) / np.sqrt(mean_variance[2:])))
    check(f"lane bias (worst, lane {worst})", lane_bias[worst], math.sqrt(mean_variance[2 + worst]))

    by_state = {}
    for _, _, innovations, _ in window:
        for state, value, variance in innovations:
            by_state.setdefault(state, []).append((value, variance))
    doppler = np.array(by_state.get(0, [(math.nan, math.nan)]))
    check("Doppler innovation", doppler[:, 0].mean(), math.sqrt(doppler[:, 1].sum()) / len(doppler))
    ratios = []
    for k in range(lanes):
        values = np.array(by_state[2 + k])
        ratios.append((abs(values[:, 0].mean()) / (K_SIGMA * math.sqrt(values[:, 1].sum()) / len(values)), k,
                       values[:, 0].mean(), K_SIGMA * math.sqrt(values[:, 1].sum()) / len(values)))
    ratio, k, mean, bound = max(ratios)
    figures.append((f"lane innovation (worst, lane {k})", mean, bound, ratio))
    lane_innovations = np.array([value for k in range(lanes) for value in by_state[2 + k]])
    figures.append(("d bias (rate word rounding)", f"mean {errors['d'].mean(): .4e}  expect {weight * rounding: .4e}",
                    None, None))
    figures.append(("rate bias (rate word rounding)", f"mean {errors['rate'].mean(): .4e}  expect {-rounding: .4e}",
                    None, None))
    spread = {"d error": (errors["d"].std(), math.sqrt(final[0, 0])),
              "rate error": (errors["rate"].std(), math.sqrt(final[1, 1])),
              "lane error": (errors["x"].std(), math.sqrt(np.mean(np.diag(final)[2:]))),
              "Doppler innovation": (doppler[:, 0].std(), math.sqrt(doppler[:, 1].mean())),
              "lane innovation": (lane_innovations[:, 0].std(), math.sqrt(lane_innovations[:, 1].mean()))}
    return f"{count} updates after {settle}", figures, spread


def run_acquisition(kalman, fp32, lanes, dump_log2, seeds):
    """Seeds that start from the same Doppler and rate, against a correct model's transient."""
    updates = range(ACQUISITION_FIRST - 1, ACQUISITION_UPDATES)
    innovation_deviation = []
    error_deviation = []
    normalized = []
    expected_normalized = []
    errors = []
    expected_errors = []
    final = None
    for seed in seeds:
        loop = Loop(kalman, fp32, lanes, dump_log2, seed, ACQUISITION[dump_log2])
        history = [loop.step() for _ in range(ACQUISITION_UPDATES)]
        reference = doppler_reference(loop.noise, loop.p0, dump_log2, history)
        rows = {"y": [], "y_ref": [], "s": [], "error": [], "error_ref": [], "p": []}
        for index in updates:
            truth, estimate, innovations, _ = history[index]
            doppler = [(value, variance) for state, value, variance in innovations if state == 0]
            if not doppler or reference[index] is None:
                sys.exit(f"FAIL  no Doppler measurement at update {index + 1}")
            value, variance = doppler[0]
            expected, expected_error, posterior = reference[index]
            rows["y"].append(value)
            rows["y_ref"].append(expected)
            rows["s"].append(variance)
            rows["error"].append(estimate["d"] - truth["d"])
            rows["error_ref"].append(expected_error)
            rows["p"].append(posterior)
        rows = {name: np.array(values) for name, values in rows.items()}
        innovation_deviation.append((rows["y"] - rows["y_ref"]) / np.sqrt(rows["s"]))
        error_deviation.append((rows["error"] - rows["error_ref"]) / np.sqrt(rows["p"]))
        normalized.append(np.abs(rows["y"]) / np.sqrt(rows["s"]))
        expected_normalized.append(np.abs(rows["y_ref"]) / np.sqrt(rows["s"]))
        errors.append(rows["error"])
        expected_errors.append(rows["error_ref"])
        final = rows["p"][-1]

    count = len(seeds)
    bound = K_SIGMA / math.sqrt(count)
    figures = []
    for name, deviations in (("acquisition innovation", innovation_deviation),
                             ("acquisition d error", error_deviation)):
        mean = np.mean(deviations, axis=0)
        worst = int(np.argmax(np.abs(mean)))
        figures.append((f"{name} (update {worst + ACQUISITION_FIRST})", mean[worst], bound,
                        abs(mean[worst]) / bound))

    # figures without a bound: largest normalized innovation, and when the mean d error settles
    normalized = np.array(normalized)
    expected_normalized = np.array(expected_normalized)
    run, index = np.unravel_index(np.argmax(normalized), normalized.shape)
    figures.append(("largest |y| / sqrt(s)", f"{normalized[run, index]:.2f} at update {index + ACQUISITION_FIRST}, "
                    f"reference {expected_normalized.max():.2f}", None, None))
    threshold = K_SIGMA * math.sqrt(final / count)
    measured = settled(np.mean(errors, axis=0), threshold)
    expected = settled(np.mean(expected_errors, axis=0), threshold)
    figures.append((f"mean d error below {threshold:.1e}", f"from update {measured}, reference {expected}", None, None))
    return f"{count} seeds from {ACQUISITION[dump_log2][0]:g} turn per interval", figures, None


def init_offsets(dump_log2):
    """Init request cycles after the last dump: spread over the interval, around the load strobe,
    during the update, and one whose init runs over the next dump."""
    interval = 1 << dump_log2
    spread = {interval * (2 * j + 1) // 16 for j in range(8)}
    strobe = {INIT_LOAD + offset for offset in (-1, 0, 1, 11)}
    return sorted(spread | strobe | {1, interval - 40})


def run_init(kalman, fp32, lanes, dump_log2, seeds):
    """Inits in the interval of the first lane load and of the first load after a Doppler
    measurement, at every offset, with the errors of the next two accepted updates over the
    variances that the filter derives from P0."""
    interval = 1 << dump_log2
    spread = INIT_CARRIER[dump_log2][2]
    worst = {"lane": (0.0, None), "d": (0.0, None)}
    squares = {"lane": [], "d": []}
    for position, measured in (("lane", 2), ("Doppler", 0)):
        for number, offset in enumerate(init_offsets(dump_log2)):
            for seed in seeds:
                seed = seed * 64 + number
                loop = Loop(kalman, fp32, lanes, dump_log2, seed, INIT_CARRIER[dump_log2][:2], spread=spread)
                loop.use_engine()
                update = 0
                while True:
                    row = loop.step(update * interval)
                    update += 1
                    if row is None or update > 4:
                        sys.exit(f"FAIL  no {position} measurement in the first {update} dumps")
                    if measured in row[3]:
                        break
                loop.engine.init_request((update - 1) * interval + offset, *(fp32.to_bits(v) for v in loop.p0))
                rows = []
                for later in range(update, update + 3):
                    row = loop.step(later * interval)
                    if row is not None:
                        rows.append(row)
                    if len(rows) == 2:
                        break
                if len(rows) < 2:
                    sys.exit(f"FAIL  fewer than two updates after the init at offset {offset}")
                for index in (1, 2):
                    truth, estimate, _, _ = rows[index - 1]
                    _, covariance = linear_analysis(loop.noise, lanes, [row[3] for row in rows[:index]], loop.p0, 0)
                    errors = {"lane": (estimate["x"] - truth["x"] + 0.5) % 1.0 - 0.5,
                              "d": np.array([estimate["d"] - truth["d"]])}
                    deviations = {"lane": np.sqrt(np.diag(covariance)[2:]), "d": np.sqrt(covariance[:1, 0])}
                    for name in ("lane", "d"):
                        normalized = np.abs(errors[name]) / deviations[name]
                        squares[name] += list(normalized ** 2)
                        if normalized.max() > worst[name][0]:
                            worst[name] = (normalized.max(), f"update {index} after the {position} load, "
                                                             f"offset {offset}, seed {seed}")
    figures = []
    for name in ("lane", "d"):
        value, where = worst[name]
        figures.append((f"init {name} error ({where})", value, K_SIGMA, value / K_SIGMA, "largest"))
    for name in ("lane", "d"):
        figures.append((f"init {name} mean square", f"{np.mean(squares[name]):.3f} over {len(squares[name])} "
                        f"normalized errors", None, None))
    count = len(init_offsets(dump_log2))
    return f"{count} offsets, {len(seeds)} seeds, after the first lane and Doppler loads", figures, None


def settled(errors, threshold, first=ACQUISITION_FIRST):
    """First update from which every |error| stays below threshold."""
    above = np.nonzero(np.abs(errors) >= threshold)[0]
    if len(above) == 0:
        return str(first)
    if above[-1] == len(errors) - 1:
        return "none"
    return str(above[-1] + 1 + first)


def run_quiet(kalman, fp32, lanes, dump_log2, seed):
    """Noise-free acquisition with the lanes aligned: the Doppler loop alone."""
    loop = Loop(kalman, fp32, lanes, dump_log2, seed, (QUIET_DOPPLER, 0.0), noisy=False, aligned=True)
    history = [loop.step() for _ in range(QUIET_UPDATES)]
    innovations = []
    for _, _, values, _ in history:
        doppler = [value for state, value, _ in values if state == 0]
        innovations.append(doppler[0] if doppler else math.nan)
    innovations = np.array(innovations)
    rates = np.array([abs(e["rate"] - t["rate"]) for t, e, _, _ in history])
    errors = np.array([e["d"] - t["d"] for t, e, _, _ in history])
    later = int(np.nanargmax(np.abs(innovations[3:40]))) + 3
    return {"y(3)": innovations[2], "peak": innovations[later], "peak update": later + 1,
            "false rate": rates[4:40].max(), "residual": settled(errors, QUIET_RESIDUAL, first=1)}


# REPORT

def verdict(ratio):
    return "PASS" if ratio <= 1 else "FAIL"


def print_figures(figures, study=None):
    for index, figure in enumerate(figures):
        name, mean, bound, ratio = figure[:4]
        label = figure[4] if len(figure) > 4 else "mean"
        if ratio is None:
            line = f"  note  {name:38s} {mean}"
        else:
            line = f"  {verdict(ratio)}  {name:38s} {label} {mean: .4e}  bound {bound:.4e}  ratio {ratio:6.2f}"
        if study is not None:
            other_name, other, _, other_ratio = study[index][:4]
            if other_ratio is None:
                line += f"  | one weight {other}"
            else:
                where = other_name[len(other_name.split(" (")[0]):]
                line += f"  | one weight {other: .4e}  ratio {other_ratio:6.2f} {verdict(other_ratio)}{where}"
        print(line)


def main():
    parser = argparse.ArgumentParser(description="Closed-loop tracking test of the filter model.")
    parser.add_argument("--model", required=True, help="folder of the model package")
    parser.add_argument("--runs", nargs="+", choices=("steady", "acquisition", "init"),
                        default=["steady", "acquisition", "init"])
    parser.add_argument("--lanes", type=int, nargs="+", default=[10, 12])
    parser.add_argument("--log2", type=int, nargs="+", default=[14, 21])
    parser.add_argument("--updates", type=int, default=UPDATES)
    parser.add_argument("--settle", type=int, default=SETTLE)
    parser.add_argument("--acquisition-lanes", type=int, nargs="+", default=[10])
    parser.add_argument("--acquisition-log2", type=int, nargs="+", default=sorted(ACQUISITION))
    parser.add_argument("--seeds", type=int, default=ACQUISITION_SEEDS, help="acquisition runs per L and N")
    parser.add_argument("--init-lanes", type=int, nargs="+", default=[10])
    parser.add_argument("--init-log2", type=int, nargs="+", default=sorted(INIT_CARRIER))
    parser.add_argument("--init-seeds", type=int, default=INIT_SEEDS, help="init runs per offset and position")
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--one-weight", action="store_true",
                        help="test the model with the Doppler prediction d + (1/2 + a) cd")
    parser.add_argument("--study", action="store_true",
                        help="print the figures of the one-weight form beside the model's")
    parser.add_argument("--expect-failure", metavar="CHECK", action="append", default=[],
                        help="succeed only if CHECK fails by the clear factor in every run that has it")
    args = parser.parse_args()
    fp32, kalman = load_model(args.model)
    if args.one_weight and args.study:
        sys.exit("FAIL  --study already compares with the one-weight form")
    for dump_log2 in args.acquisition_log2 if "acquisition" in args.runs else []:
        if dump_log2 not in ACQUISITION:
            sys.exit(f"FAIL  no acquisition carrier at L = {dump_log2}")
    for dump_log2 in args.init_log2 if "init" in args.runs else []:
        if dump_log2 not in INIT_CARRIER:
            sys.exit(f"FAIL  no init carrier at L = {dump_log2}")

    def form():
        return one_weight(kalman, fp32) if args.one_weight else contextlib.nullcontext()

    jobs = []
    if "steady" in args.runs:
        for dump_log2 in args.log2:
            for lanes in args.lanes:
                seed = args.seed * 1000 + dump_log2 * 16 + lanes
                jobs.append((dump_log2, lanes, run_steady, (args.updates, args.settle, seed)))
    if "acquisition" in args.runs:
        for dump_log2 in args.acquisition_log2:
            for lanes in args.acquisition_lanes:
                seeds = [args.seed * 100000 + dump_log2 * 1000 + lanes * 50 + index for index in range(args.seeds)]
                jobs.append((dump_log2, lanes, run_acquisition, (seeds,)))
    if "init" in args.runs:
        for dump_log2 in args.init_log2:
            for lanes in args.init_lanes:
                seeds = [args.seed * 10000 + dump_log2 * 100 + lanes + 50 * index for index in range(args.init_seeds)]
                jobs.append((dump_log2, lanes, run_init, (seeds,)))

    failures = {}
    evaluated = {}
    for dump_log2, lanes, function, extra in jobs:
        started = time.time()
        with form():
            title, figures, spread = function(kalman, fp32, lanes, dump_log2, *extra)
        study = None
        if args.study:
            with one_weight(kalman, fp32):
                _, study, study_spread = function(kalman, fp32, lanes, dump_log2, *extra)
        print(f"L = {dump_log2}, N = {lanes}: {title}, {time.time() - started:.1f} s")
        print_figures(figures, study)
        for name, (measured, model) in (spread or {}).items():
            line = f"  spread {name:20s} {measured:.3e}, model {model:.3e}"
            if study is not None:
                line += f"  | one weight {study_spread[name][0]:.3e}"
            print(line)
        for figure in figures:
            name, ratio = figure[0], figure[3]
            if ratio is None:
                continue
            check = name.split(" (")[0]
            evaluated[check] = evaluated.get(check, 0) + 1
            if ratio > 1:
                failures.setdefault(check, []).append(ratio)

    if args.study:
        print(f"Noise-free acquisition from {QUIET_DOPPLER:g} turn per interval without rate, lanes aligned, "
              f"N = {args.acquisition_lanes[0]}")
        print("  L   form          y(3)         largest |y| from update 4   |rate error| from 5"
              f"   |d error| < {QUIET_RESIDUAL:g} from update")
        for dump_log2 in args.acquisition_log2:
            seed = args.seed * 1000 + dump_log2
            model = run_quiet(kalman, fp32, args.acquisition_lanes[0], dump_log2, seed)
            with one_weight(kalman, fp32):
                study = run_quiet(kalman, fp32, args.acquisition_lanes[0], dump_log2, seed)
            for label, figures in (("model", model), ("one weight", study)):
                print(f"  {dump_log2}  {label:10s}  {figures['y(3)']: .4e}   {figures['peak']: .4e} (update "
                      f"{figures['peak update']:2d})     {figures['false rate']:.3e}             "
                      f"{figures['residual']}")

    if args.expect_failure:
        status = 0
        for check in args.expect_failure:
            ratios = failures.get(check, [])
            clear = [ratio for ratio in ratios if ratio >= CLEAR_FACTOR]
            runs = evaluated.get(check, 0)
            print(f"{check}: above {CLEAR_FACTOR:g} times its bound in {len(clear)} of {runs} runs")
            if runs == 0 or len(clear) != runs:
                status = 1
        return status
    if failures:
        print("FAIL  " + ", ".join(f"{name} in {len(ratios)} runs" for name, ratios in failures.items()))
        return 1
    print(f"PASS  every check within its bound in {len(jobs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
