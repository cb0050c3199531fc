"""Hand-worked checks of the reference model; run with `python3 -m model.test_model` from the top."""

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.mlse_model import (  # noqa: E402
    THRESHOLD_RESET, Channel, Target, beats, best_state, branch_metric, complete_windows,
    detect_stream, detect_windows, expected_level, generate_channel, modulo_less,
    pass_survivor_words, power_bin, window_start)


def scalar_window(samples, target, acquisition=12):
    """Sequential definitions of the ACS and traceback, one state and one candidate at a time."""
    metrics = [0, 0, 0, 0]
    decisions = [0, 0, 0, 0]
    survivors = []
    for sample in samples:
        new_metrics = [0] * 4
        new_decisions = [0] * 4
        for a in range(4):
            candidates = [(metrics[s] + branch_metric(sample, a, s, decisions[s], target)) % 1024
                          for s in range(4)]
            best = 0
            for s in range(1, 4):
                if modulo_less(candidates[s], candidates[best]):
                    best = s
            new_metrics[a] = candidates[best]
            new_decisions[a] = best
        metrics = new_metrics
        decisions = new_decisions
        survivors.append(decisions)
    state = best_state(metrics)
    symbols = {}
    for step in range(len(samples) - 1, acquisition - 1, -1):
        symbols[step] = state
        state = survivors[step][state]
    return [symbols[step] for step in range(acquisition, acquisition + 64)], survivors


# Arithmetic

def test_branch_metric():
    target = Target(4, -5, 0)
    assert expected_level(3, 0, 1, target) == 96 - 12
    assert branch_metric(100, 3, 0, 1, target) == 16 >> 2
    target = Target(4, -5, 1)
    assert expected_level(3, 0, 1, target) == 96 - 12 + 5
    assert branch_metric(100, 3, 0, 1, target) == 11 >> 2
    # saturates at 63
    assert branch_metric(-128, 3, 3, 3, Target(31, 31, 1)) == 63


def test_modulo_compare():
    assert modulo_less(1023, 0)
    assert not modulo_less(0, 1023)
    assert modulo_less(0, 511)
    assert not modulo_less(511, 0)
    assert not modulo_less(5, 5)
    # exactly half the range apart reads as less both ways
    assert modulo_less(0, 512) and modulo_less(512, 0)


def test_best_state_ties():
    assert best_state([5, 5, 5, 5]) == 0
    assert best_state([7, 3, 3, 9]) == 1
    assert best_state([9, 4, 8, 4]) == 1
    assert best_state([1020, 2, 1021, 1019]) == 3


def test_window_start_feedback():
    # one step from equal metrics: memory 2 takes a(k-2) as code 0 (level -3)
    _, _, metrics = detect_windows([[72]], 0, 8, 1, acquisition=0)
    assert metrics[0].tolist() == [48, 32, 16, 0]
    _, _, metrics = detect_windows([[72]], 0, 8, 0, acquisition=0)
    assert metrics[0].tolist() == [42, 26, 10, 6]


def test_ties_go_to_lowest_state():
    # with h1 = 0 every predecessor ties at step 0, so every survivor points at state 0
    _, survivors, _ = detect_windows([[32] * 80], 0, 0, 0)
    assert survivors[0, 0].tolist() == [0, 0, 0, 0]


# Detector

def test_noiseless_decides_exactly():
    for channel, target in ((Channel(6, 0, 0.0), Target(6, 0, 0)),
                            (Channel(-5, 4, 0.0), Target(-5, 4, 1)),
                            (Channel(0, -7, 0.0), Target(0, -7, 1))):
        symbols, samples = generate_channel(window_start(9) + 80, channel, seed=3)
        decided = detect_stream(samples, target)
        assert len(decided) == 10 * 64
        assert np.array_equal(decided, symbols[12:12 + len(decided)])


def test_traceback_order():
    # h0 only: sample k is 32 A(symbol k), so the stream must come back in sample order
    codes = [(k * 7 + k // 5) % 4 for k in range(12 + 2 * 64 + 4)]
    samples = [32 * (2 * code - 3) for code in codes]
    decided = detect_stream(samples, Target(0, 0, 0))
    assert complete_windows(len(samples)) == 2
    assert decided.tolist() == codes[12:12 + 128]


def test_vector_matches_scalar():
    for seed, channel, target in ((1, Channel(9, 5, 12.0), Target(9, 5, 1)),
                                  (2, Channel(-10, 0, 14.0), Target(-10, 0, 0)),
                                  (3, Channel(20, -12, 20.0), Target(20, -12, 1))):
        _, samples = generate_channel(window_start(5) + 80, channel, seed)
        decided = detect_stream(samples, target).reshape(-1, 64)
        for window in range(6):
            start = window_start(window)
            expected, _ = scalar_window([int(x) for x in samples[start:start + 80]], target)
            assert decided[window].tolist() == expected


def test_survivor_words():
    _, samples = generate_channel(window_start(11) + 80, Channel(7, 3, 10.0), 4)
    target = Target(7, 3, 1)
    words = pass_survivor_words(samples, 1, 6, target)
    start = window_start(6 + 2)
    _, survivors = scalar_window([int(x) for x in samples[start:start + 80]], target)
    for step in (0, 40, 79):
        field = (words[step] >> 16) & 0xFF
        assert [(field >> (2 * state)) & 3 for state in range(4)] == survivors[step]


def test_beats():
    assert beats([0, 1, 2, 3, 0, 1, 2, 3]) == [0xE4E4]
    assert beats([3] + [0] * 7) == [0x0003]


# Target unit

def test_binning_edges():
    assert power_bin(0) == 0
    assert power_bin(511) == 0
    assert power_bin(512) == 1
    assert power_bin(513) == 1
    assert power_bin(3583) == 6
    assert power_bin(3584) == 7
    assert power_bin(4095) == 7
    assert THRESHOLD_RESET == (512, 1024, 1536, 2048, 2560, 3072, 3584)
    assert power_bin(75, (100, 50, 4095, 4095, 4095, 4095, 4095)) == 1


def test_target_words():
    target = Target(-1, -32, 1)
    assert target.pack() == 0x183F
    assert target.register() == 0x1203F
    assert Target.unpack(0x183F) == target
    assert Target.from_register(0x1203F) == target


def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_")]
    failures = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception as error:
            failures += 1
            print(f"FAIL {name} {error}")
    print(f"{len(tests) - failures} of {len(tests)} passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
