"""Bit-exact reference model of the MLSE detector partition and the target unit."""

import argparse
import math
import random
from dataclasses import dataclass

import numpy as np

CURSOR = 32
SAMPLE_MIN = -128
SAMPLE_MAX = 127
STATES = 4

ACQUISITION_STEPS = 12
DECIDED_STEPS = 64
CONVERGENCE_STEPS = 4
WINDOW_STEPS = ACQUISITION_STEPS + DECIDED_STEPS + CONVERGENCE_STEPS
FIRST_BASE = ACQUISITION_STEPS
BEAT_SYMBOLS = 8

METRIC_MODULUS = 1024
BRANCH_MAX = 63

THRESHOLDS = 7
THRESHOLD_RESET = tuple(512 * (k + 1) for k in range(THRESHOLDS))


def level(code):
    return 2 * code - 3


# Targets

@dataclass(frozen=True)
class Target:
    tap1: int
    tap2: int
    mem2: int

    def __post_init__(self):
        for tap in (self.tap1, self.tap2):
            if not -32 <= tap <= 31:
                raise ValueError(f"tap {tap} outside the signed 6-bit range")
        if self.mem2 not in (0, 1):
            raise ValueError("mem2 must be 0 or 1")

    def pack(self):
        """Target word {mem2, tap2[5:0], tap1[5:0]}."""
        return (self.mem2 << 12) | ((self.tap2 & 0x3F) << 6) | (self.tap1 & 0x3F)

    def register(self):
        """BIN_TARGET_j / TARGET_P layout: [5:0] tap1, [13:8] tap2, [16] mem2."""
        return (self.mem2 << 16) | ((self.tap2 & 0x3F) << 8) | (self.tap1 & 0x3F)

    @staticmethod
    def signed6(field):
        field &= 0x3F
        return field - 64 if field & 0x20 else field

    @classmethod
    def unpack(cls, word):
        return cls(cls.signed6(word), cls.signed6(word >> 6), (word >> 12) & 1)

    @classmethod
    def from_register(cls, value):
        return cls(cls.signed6(value), cls.signed6(value >> 8), (value >> 16) & 1)


# Target unit binning

def power_bin(power, thresholds=THRESHOLD_RESET):
    """Number of thresholds that the power reaches or exceeds (0..7)."""
    return sum(1 for threshold in thresholds if power >= threshold)


def binned_target(power, thresholds, bin_targets):
    return bin_targets[power_bin(power, thresholds)]


# Trellis arithmetic

def expected_level(a, s, a2, target):
    second = target.tap2 * level(a2) if target.mem2 else 0
    return CURSOR * level(a) + target.tap1 * level(s) + second


def branch_metric(sample, a, s, a2, target):
    return min(BRANCH_MAX, abs(sample - expected_level(a, s, a2, target)) >> 2)


def modulo_less(x, y):
    """x < y on 10-bit modulo metrics. Works on ints and numpy arrays."""
    return ((x - y) % METRIC_MODULUS) >= METRIC_MODULUS // 2


def best_state(metrics):
    """Sequential argmin with ties to the lowest state, as the hardware compares."""
    best = 0
    for state in range(1, STATES):
        if modulo_less(metrics[state], metrics[best]):
            best = state
    return best


# Windowed detector

def detect_windows(windows, tap1, tap2, mem2, acquisition=ACQUISITION_STEPS):
    """Run W windows side by side.

    windows: (W, 80) samples. tap1, tap2, mem2: scalars or (W,) arrays, one target a window.
    Returns (symbols (W, 64), survivors (80, W, 4), final metrics (W, 4)).
    """
    windows = np.asarray(windows, dtype=np.int64)
    count, steps = windows.shape
    tap1 = np.broadcast_to(np.asarray(tap1, dtype=np.int64), (count,))
    tap2 = np.broadcast_to(np.asarray(tap2, dtype=np.int64), (count,))
    second = np.where(np.broadcast_to(np.asarray(mem2), (count,)) != 0, tap2, 0)

    metrics = np.zeros((count, STATES), dtype=np.int64)
    decisions = np.zeros((count, STATES), dtype=np.int64)
    survivors = np.zeros((steps, count, STATES), dtype=np.int64)

    for step in range(steps):
        sample = windows[:, step]
        new_metrics = np.empty_like(metrics)
        new_decisions = np.empty_like(decisions)
        for a in range(STATES):
            for s in range(STATES):
                expected = CURSOR * level(a) + tap1 * level(s) + second * (2 * decisions[:, s] - 3)
                branch = np.minimum(BRANCH_MAX, np.abs(sample - expected) >> 2)
                candidate = (metrics[:, s] + branch) % METRIC_MODULUS
                if s == 0:
                    best_metric = candidate
                    best = np.zeros(count, dtype=np.int64)
                else:
                    take = modulo_less(candidate, best_metric)
                    best_metric = np.where(take, candidate, best_metric)
                    best = np.where(take, s, best)
            new_metrics[:, a] = best_metric
            new_decisions[:, a] = best
        metrics = new_metrics
        decisions = new_decisions
        survivors[step] = decisions

    # traceback from the best final state
    state = np.zeros(count, dtype=np.int64)
    for s in range(1, STATES):
        take = modulo_less(metrics[:, s], metrics[np.arange(count), state])
        state = np.where(take, s, state)
    symbols = np.zeros((count, steps), dtype=np.int64)
    for step in range(steps - 1, acquisition - 1, -1):
        symbols[:, step] = state
        state = survivors[step, np.arange(count), state]

    return symbols[:, acquisition:acquisition + DECIDED_STEPS], survivors, metrics


# Stream geometry

def window_start(index, acquisition=ACQUISITION_STEPS):
    """First sample of window `index` of the stream (window e of pass p is index p*N + e)."""
    return DECIDED_STEPS * index + FIRST_BASE - acquisition


def complete_windows(sample_count, acquisition=ACQUISITION_STEPS):
    last_needed = WINDOW_STEPS - 1 + FIRST_BASE - acquisition
    if sample_count <= last_needed:
        return 0
    return (sample_count - 1 - last_needed) // DECIDED_STEPS + 1


def stream_windows(samples, acquisition=ACQUISITION_STEPS, count=None):
    samples = np.asarray(samples, dtype=np.int64)
    if count is None:
        count = complete_windows(len(samples), acquisition)
    if count == 0:
        return np.zeros((0, WINDOW_STEPS), dtype=np.int64)
    starts = [window_start(index, acquisition) for index in range(count)]
    return np.stack([samples[start:start + WINDOW_STEPS] for start in starts])


def detect_stream(samples, targets, acquisition=ACQUISITION_STEPS):
    """Decisions for samples 12, 13, ... over every complete window.

    targets: one Target for the whole stream, or a list with one Target a window.
    """
    windows = stream_windows(samples, acquisition)
    if len(windows) == 0:
        return np.zeros(0, dtype=np.int64)
    if isinstance(targets, Target):
        targets = [targets] * len(windows)
    targets = list(targets)[:len(windows)]
    tap1 = np.array([target.tap1 for target in targets])
    tap2 = np.array([target.tap2 for target in targets])
    mem2 = np.array([target.mem2 for target in targets])
    symbols, _, _ = detect_windows(windows, tap1, tap2, mem2, acquisition)
    return symbols.reshape(-1)


def pass_window_targets(window_count, engines, pass_targets):
    """One target a window from one target a pass (the last one repeats)."""
    return [pass_targets[min(index // engines, len(pass_targets) - 1)] for index in range(window_count)]


def pass_survivor_words(samples, pass_index, engines, target):
    """The 80 survivor RAM words of one pass: engine e in bits 8e+7:8e, d[a] at 8e+2a+1:8e+2a."""
    samples = np.asarray(samples, dtype=np.int64)
    starts = [window_start(pass_index * engines + engine) for engine in range(engines)]
    windows = np.stack([samples[start:start + WINDOW_STEPS] for start in starts])
    _, survivors, _ = detect_windows(windows, target.tap1, target.tap2, target.mem2)
    words = []
    for step in range(WINDOW_STEPS):
        word = 0
        for engine in range(engines):
            for state in range(STATES):
                word |= int(survivors[step, engine, state]) << (8 * engine + 2 * state)
        words.append(word)
    return words


def beats(symbols):
    """dec_symbols values: 8 symbols a beat, bits 1:0 the oldest."""
    symbols = list(symbols)
    if len(symbols) % BEAT_SYMBOLS:
        raise ValueError("symbol count is not a whole number of beats")
    values = []
    for first in range(0, len(symbols), BEAT_SYMBOLS):
        value = 0
        for position, symbol in enumerate(symbols[first:first + BEAT_SYMBOLS]):
            value |= int(symbol) << (2 * position)
        values.append(value)
    return values


# Long-window reference

def viterbi_long(samples, target):
    """One Viterbi run over the whole stream with unbounded metrics and full traceback."""
    metrics = [0] * STATES
    decisions = [0] * STATES
    survivors = []
    for sample in samples:
        new_metrics = [0] * STATES
        new_decisions = [0] * STATES
        for a in range(STATES):
            best_metric = None
            best = 0
            for s in range(STATES):
                candidate = metrics[s] + branch_metric(int(sample), a, s, decisions[s], target)
                if best_metric is None or candidate < best_metric:
                    best_metric = candidate
                    best = s
            new_metrics[a] = best_metric
            new_decisions[a] = best
        metrics = new_metrics
        decisions = new_decisions
        survivors.append(decisions)
    state = min(range(STATES), key=lambda s: (metrics[s], s))
    symbols = [0] * len(samples)
    for step in range(len(samples) - 1, -1, -1):
        symbols[step] = state
        state = survivors[step][state]
    return np.array(symbols, dtype=np.int64)


# Channel

@dataclass(frozen=True)
class Channel:
    tap1: int
    tap2: int
    sigma: float


def gaussian(generator):
    """Box-Muller from random(), so that streams do not depend on the library's normal sampler."""
    radius = math.sqrt(-2.0 * math.log(1.0 - generator.random()))
    return radius * math.cos(2.0 * math.pi * generator.random())


def generate_channel(count, channel, seed):
    """PAM4 symbols through h0 = 32, h1, h2 plus Gaussian noise, rounded and clipped to 8 bits.

    Returns (symbols, samples) for samples 0..count-1. The two symbols before sample 0 are random too.
    """
    generator = random.Random(seed)
    history = [generator.getrandbits(2) for _ in range(count + 2)]
    symbols = history[2:]
    samples = []
    for index in range(count):
        ideal = (CURSOR * level(history[index + 2])
                 + channel.tap1 * level(history[index + 1])
                 + channel.tap2 * level(history[index]))
        noisy = math.floor(ideal + channel.sigma * gaussian(generator) + 0.5)
        samples.append(max(SAMPLE_MIN, min(SAMPLE_MAX, noisy)))
    return np.array(symbols, dtype=np.int64), np.array(samples, dtype=np.int64)


# Acquisition/convergence comparison

def split_errors(samples, symbols, target, acquisition, window_count):
    decided = detect_stream(samples, target, acquisition)[:window_count * DECIDED_STEPS]
    decided = decided.reshape(-1, DECIDED_STEPS)
    truth = symbols[FIRST_BASE:FIRST_BASE + decided.size].reshape(-1, DECIDED_STEPS)
    wrong = decided != truth
    return decided, wrong


def compare_splits(window_count=600, seed=5):
    channels = [
        ("memory 1, h1 = 16", Target(16, 0, 0), Channel(16, 0, 11.0)),
        ("memory 2, h1 = -8, h2 = 16", Target(-8, 16, 1), Channel(-8, 16, 8.0)),
        ("memory 2, h1 = 0, h2 = 16", Target(0, 16, 1), Channel(0, 16, 8.0)),
    ]
    sample_count = window_start(window_count - 1, acquisition=4) + WINDOW_STEPS
    decided_range = slice(FIRST_BASE, FIRST_BASE + window_count * DECIDED_STEPS)
    print(f"{window_count} windows a channel; symbol errors against the sent symbols, "
          f"and decisions that differ from one long Viterbi run")
    print(f"{'':40} {'errors':^20} {'differ from long':^20}".rstrip())
    print(f"{'channel':28} {'sigma':>5} {'split':>5} {'first':>6} {'last':>6} {'all':>6} "
          f"{'first':>6} {'last':>6} {'all':>6}")
    totals = {}
    for index, (name, target, channel) in enumerate(channels):
        symbols, samples = generate_channel(sample_count, channel, seed + index)
        long_decided = viterbi_long(samples, target)[decided_range].reshape(-1, DECIDED_STEPS)
        long_errors = int(np.count_nonzero(long_decided.reshape(-1) != symbols[decided_range]))
        for acquisition in (ACQUISITION_STEPS, 4):
            convergence = WINDOW_STEPS - DECIDED_STEPS - acquisition
            decided, wrong = split_errors(samples, symbols, target, acquisition, window_count)
            differ = decided != long_decided
            split = f"{acquisition}/{convergence}"
            counts = [int(np.count_nonzero(table)) for table in
                      (wrong[:, 0], wrong[:, -1], wrong, differ[:, 0], differ[:, -1], differ)]
            entry = totals.setdefault(split, [0, 0])
            entry[0] += counts[0]
            entry[1] += counts[1]
            print(f"{name:28} {channel.sigma:5.1f} {split:>5} " + " ".join(f"{count:6d}" for count in counts))
        print(f"{name:28} {channel.sigma:5.1f} {'long':>5} {'':13} {long_errors:6d}")
    for split, (first, last) in totals.items():
        print(f"split {split}: {first} errors on the first decided symbol and {last} on the last, "
              f"in {len(channels) * window_count} windows")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--windows", type=int, default=600)
    parser.add_argument("--seed", type=int, default=5)
    arguments = parser.parse_args()
    compare_splits(arguments.windows, arguments.seed)


if __name__ == "__main__":
    main()
