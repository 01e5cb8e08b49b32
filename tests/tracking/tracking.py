#!/usr/bin/env python3
"""Closed-loop tracking test of the filter model against a carrier of known Doppler.

The dumps come from the carrier, the NCO words that the model stages and the
noise, never from the filter's own prediction. All lanes carry one carrier
with equal amplitude and a phase offset each. Every NCO starts at rate 0, so
the lanes differ only by their offsets and their loaded phase words. Each
load reaches the accumulators after exactly 8,203 outputs of its interval.
Signal sums are closed forms over 64 chunks of each load piece, with the
quadratic phase term kept to second order inside a chunk. Noise is white and
complex per lane and output. It is drawn at the accumulator level as Gaussian
sums with the covariance that per-output noise gives, correlators and sum
accumulator alike, and the noise-by-noise products of the correlators are
taken as Gaussian (central limit theorem, at least 16,384 products). The
reference is the exact sum of the other lanes without its 8-bit rounding.
R_PHASE and R_DOPPLER are the phase variances that this noise gives, plus the
CORDIC's rounding. The carrier's Doppler, rate and lane offsets take random
walk steps at every interval start with the variances Q_DOPPLER, Q_RATE and
Q_PHASE, and Q_DOPPLER also holds the rounding of the rate word (LSB^2 / 12,
with an LSB of 2^(L-32) turn per interval).

Truths, after update m (estimates are read from the booked corrections):
  d     residual common frequency at the first output of interval m with the
        rate of the load in interval m, turns per interval
  rate  carrier frequency change per interval, turns per interval squared
  x[k]  arg of lane k against the sum of the other lanes after that load

Bounds. Innovations of a consistent filter are white with the variance s that
the model itself forms (P + R), so the mean of M innovations has variance
sum(s) / M^2. The estimation error is correlated in time, and the variance of
its mean over the window is (1/M^2) sum_ij Cov(e_i, e_j) with
Cov(e_i, e_j) = Phi_i ... Phi_(j+1) P_j, where Phi is the error transition of
one update, (I - K H) over the measurements in order, times F, all from a
float64 run of the same filter equations with the same Q, R and masks. Every
mean must lie within K_SIGMA standard deviations.

The filter books the unrounded d as the rate correction, while the NCO loads
the rounded rate word. With a mean rounding error u (loaded minus booked,
measured over the window), the loop settles with a rate bias of -u and a d
bias of (1/2 + 8,203 / 2^L) u. Both are taken out before the check and
printed as notes. At L = 21 the noise does not dither the word enough for u
to vanish.
"""
import argparse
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


def load_model(folder):
    folder = os.path.abspath(folder)
    if os.path.basename(folder) != "model" or not os.path.isfile(os.path.join(folder, "filter.py")):
        sys.exit(f"FAIL  no model package in {folder}")
    sys.path.insert(0, os.path.dirname(folder))
    from model import fp32
    from model import filter as kalman
    return fp32, kalman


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

    def __init__(self, kalman, fp32, lanes, dump_log2, seed, variant=False):
        self.kalman = kalman
        self.fp32 = fp32
        self.lanes = lanes
        self.dump_log2 = dump_log2
        self.outputs = 1 << dump_log2
        self.generator = np.random.default_rng(seed)
        self.variant = variant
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

        doppler, rate = CARRIER[dump_log2]
        offsets = self.generator.uniform(-0.2, 0.2, lanes)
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
        self.previous_correction = 0
        if variant:
            self.variant_weights()

    def variant_weights(self):
        """Weights of the two rate corrections in the Doppler measurement, FP32."""
        share = LOAD_OUTPUTS / self.outputs
        self.w1 = self.fp32.to_bits(1 - (1 - share) ** 2 / 2)
        self.w0 = self.fp32.to_bits(share ** 2 / 2)
        if not hasattr(self.kalman, "beta_bits"):
            sys.exit("FAIL  the study variant needs a model with the Doppler weight beta")

    # ONE INTERVAL

    def interval(self):
        carrier = self.carrier
        outputs = self.outputs
        lanes = self.lanes
        generator = self.generator
        phase_words, rate_word = self.pending if self.pending else ([0] * lanes, 0)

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
        products = np.zeros((lanes, lanes), complex)
        upper = np.triu_indices(lanes, 1)
        products[upper] = complex_normal(generator, outputs * (2 * sigma2) ** 2, len(upper[0]))
        products = products + np.conj(products.T)
        correlators = (correlators + products.sum(axis=1)) / 2 ** REF_SHIFT

        # truths after the load of this interval
        truth = {"d": (carrier.frequency + signed32(rate_after) * scale) * outputs,
                 "rate": carrier.curvature * outputs ** 2}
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

    def update(self, dumps):
        model = self.model
        fp32 = self.fp32
        kalman = self.kalman
        recorder = self.recorder
        recorder.results = []
        kalman.fp32 = recorder
        saved_beta = getattr(kalman, "beta_bits", None)
        if self.variant:
            model.corrections[1] = fp32.fma(self.w0, self.previous_correction, 0x80000000)
            kalman.beta_bits = lambda dump_log2: self.w1
            model.schedule = self.variant_schedule(model.schedule)
        self.previous_correction = model.corrections[0]
        try:
            result = model.update(dumps, (1 << self.lanes) - 1, self.config)
        finally:
            kalman.fp32 = recorder.module
            if saved_beta is not None:
                kalman.beta_bits = saved_beta
            if self.variant:
                model.schedule = model.schedule.inner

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
        estimate = {"d": fp32.from_bits(model.corrections[0]), "rate": fp32.from_bits(model.state[1]),
                    "x": np.array([fp32.from_bits(model.corrections[2 + k]) for k in range(self.lanes)])}
        lanes_staged = [lane for lane, _, _ in result["staged"]]
        if lanes_staged != list(range(self.lanes)):
            sys.exit(f"FAIL  staged lanes {lanes_staged}")
        rate_word = result["staged"][0][2]
        phase_words = [phase for _, phase, _ in result["staged"]]
        self.pending = (phase_words, rate_word)
        estimate["rounding"] = -signed32(rate_word) * 2.0 ** (self.dump_log2 - 32) - estimate["d"]
        return innovations, estimate, result["meas_mask"]

    def variant_schedule(self, schedule_function):
        """The Doppler prediction as w0 cd_prev + d, then w1 cd + that."""
        def variant(lane_mask=None, doppler=True):
            schedule = schedule_function(lane_mask, doppler)
            if not doppler:
                return schedule
            copy = type(schedule)(schedule.states)
            copy.end = schedule.end
            for op in schedule.ops:
                detail = op.detail
                if op.kind == "fma" and detail["destination"] == ("H",) and detail["b"] == ("corr", 0):
                    copy.fma(op.cycle, ("one",), ("corr", 1), ("x", 0), ("H",))
                    copy.fma(op.cycle, ("beta",), ("corr", 0), ("H",), ("H",))
                else:
                    copy.ops.append(op)
            return copy
        variant.inner = schedule_function
        return variant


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


def run(kalman, fp32, lanes, dump_log2, updates, settle, seed, variant=False):
    loop = Loop(kalman, fp32, lanes, dump_log2, seed, variant)
    history = []
    for _ in range(updates):
        dumps, truth = loop.interval()
        innovations, estimate, meas_mask = loop.update(dumps)
        measured = [state for state, _, _ in innovations]
        expected = [2 + k for k in range(lanes)] + ([0] if meas_mask >> lanes & 1 else [])
        if measured != expected:
            sys.exit(f"FAIL  measurements {measured} against the mask {meas_mask:#x}")
        history.append((truth, estimate, innovations))
        loop.carrier.advance(loop.generator, *loop.truth_q)

    window = history[settle:]
    count = len(window)
    errors = {"d": np.array([e["d"] - t["d"] for t, e, _ in window]),
              "rate": np.array([e["rate"] - t["rate"] for t, e, _ in window]),
              "x": np.array([e["x"] - t["x"] for t, e, _ in window])}
    errors["x"] = (errors["x"] + 0.5) % 1.0 - 0.5
    mean_variance, final = linear_analysis(loop.noise, lanes, [[s for s, _, _ in h[2]] for h in history],
                                       loop.p0, settle)
    figures = []

    def check(name, mean, deviation):
        bound = K_SIGMA * deviation
        figures.append((name, mean, bound, abs(mean) / bound))

    rounding = np.mean([e["rounding"] for _, e, _ in window])
    weight = 0.5 + LOAD_OUTPUTS / (1 << dump_log2)
    check("d bias less rounding", errors["d"].mean() - weight * rounding, math.sqrt(mean_variance[0]))
    check("rate bias less rounding", errors["rate"].mean() + rounding, math.sqrt(mean_variance[1]))
    lane_bias = errors["x"].mean(axis=0)
    worst = int(np.argmax(np.abs(lane_bias) / np.sqrt(mean_variance[2:])))
    check(f"lane bias (worst, lane {worst})", lane_bias[worst], math.sqrt(mean_variance[2 + worst]))

    by_state = {}
    for _, _, innovations in window:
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
    figures.append(("d bias (rate word rounding)", errors["d"].mean(), weight * rounding, None))
    figures.append(("rate bias (rate word rounding)", errors["rate"].mean(), -rounding, None))
    spread = {"d error": (errors["d"].std(), math.sqrt(final[0, 0])),
              "rate error": (errors["rate"].std(), math.sqrt(final[1, 1])),
              "lane error": (errors["x"].std(), math.sqrt(np.mean(np.diag(final)[2:]))),
              "Doppler innovation": (doppler[:, 0].std(), math.sqrt(doppler[:, 1].mean())),
              "lane innovation": (lane_innovations[:, 0].std(), math.sqrt(lane_innovations[:, 1].mean()))}
    return figures, count, spread


def main():
    parser = argparse.ArgumentParser(description="Closed-loop tracking test of the filter model.")
    parser.add_argument("--model", required=True, help="folder of the model package")
    parser.add_argument("--lanes", type=int, nargs="+", default=[10, 12])
    parser.add_argument("--log2", type=int, nargs="+", default=[14, 21])
    parser.add_argument("--updates", type=int, default=UPDATES)
    parser.add_argument("--settle", type=int, default=SETTLE)
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--study", action="store_true",
                        help="Doppler prediction with both rate corrections at their own weights (a study)")
    parser.add_argument("--expect-failure", metavar="CHECK",
                        help="succeed only if CHECK fails by the clear factor in every run")
    args = parser.parse_args()
    fp32, kalman = load_model(args.model)

    failures = {}
    runs = 0
    for dump_log2 in args.log2:
        for lanes in args.lanes:
            started = time.time()
            figures, count, spread = run(kalman, fp32, lanes, dump_log2, args.updates, args.settle,
                                         args.seed * 1000 + dump_log2 * 16 + lanes, args.study)
            runs += 1
            print(f"L = {dump_log2}, N = {lanes}: {count} updates after {args.settle}, "
                  f"{time.time() - started:.1f} s")
            for name, mean, bound, ratio in figures:
                if ratio is None:
                    print(f"  note  {name:34s} mean {mean: .4e}  expect {bound: .4e}")
                    continue
                verdict = "PASS" if ratio <= 1 else "FAIL"
                print(f"  {verdict}  {name:34s} mean {mean: .4e}  bound {bound:.4e}  ratio {ratio:6.2f}")
                if ratio > 1:
                    failures.setdefault(name.split(" (")[0], []).append(ratio)
            for name, (measured, model) in spread.items():
                print(f"  spread {name:20s} {measured:.3e}, model {model:.3e}")

    if args.expect_failure:
        ratios = failures.get(args.expect_failure, [])
        clear = [ratio for ratio in ratios if ratio >= CLEAR_FACTOR]
        print(f"{args.expect_failure}: above {CLEAR_FACTOR:g} times its bound in {len(clear)} of {runs} runs")
        return 0 if len(clear) == runs else 1
    if failures:
        print("FAIL  " + ", ".join(f"{name} in {len(ratios)} runs" for name, ratios in failures.items()))
        return 1
    print(f"PASS  every mean within {K_SIGMA:g} sigma in {runs} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
