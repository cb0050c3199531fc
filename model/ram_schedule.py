#!/usr/bin/env python3
"""Cycle-by-cycle run of the sample RAM schedule, to show that no engine starves and no word is lost."""

import argparse
import random
import sys
from collections import deque
from dataclasses import dataclass, field

WORD_SAMPLES = 8
RING_WORDS = 256
WINDOW_STEPS = 80
DECIDED_STEPS = 64
ACQUISITION_STEPS = 12
FIRST_BASE = 12
MAX_LANES = 6
MEAN_RATE = 4e9 / 850e6
NEVER = 1 << 60


@dataclass
class Settings:
    engines: int
    prefetch_words: int = 3
    queue_words: int = 2
    read_delay: int = 2
    window_offset: int = 0
    slot_at_issue: bool = False


@dataclass
class Word:
    window: int
    index: int
    first_step: int
    last_step: int
    arrival: int = NEVER


@dataclass
class Result:
    cycles: int = 0
    samples: int = 0
    passes: int = 0
    back_to_back: int = 0
    largest_gap: int = 0
    starved: list = field(default_factory=list)
    queue_lost: int = 0
    queue_peak: int = 0
    ring_overflow_cycle: int = None
    ring_peak: int = 0
    least_slack: int = NEVER


# Input patterns

def full_rate(sample_limit):
    sent = 0
    while sent < sample_limit:
        count = min(MAX_LANES, sample_limit - sent)
        sent += count
        yield count


def mean_rate(sample_limit):
    """4 or 5 samples a cycle, 4.706 on average."""
    credit = 0.0
    sent = 0
    while sent < sample_limit:
        credit += MEAN_RATE
        count = min(int(credit), MAX_LANES, sample_limit - sent)
        credit -= count
        sent += count
        yield count


def bursty_rate(sample_limit, seed=7, idle=0.15, depth=512):
    """Token bucket at the mean rate: 6 a cycle while credit lasts, random idle cycles."""
    generator = random.Random(seed)
    credit = 0.0
    sent = 0
    while sent < sample_limit:
        credit = min(credit + MEAN_RATE, depth)
        count = 0
        if generator.random() >= idle:
            count = min(MAX_LANES, int(credit), sample_limit - sent)
        credit -= count
        sent += count
        yield count


# Window geometry

def window_start(window, settings):
    return DECIDED_STEPS * window + FIRST_BASE + settings.window_offset - ACQUISITION_STEPS


def window_words(window, settings):
    start = window_start(window, settings)
    words = []
    for word in range(start // WORD_SAMPLES, (start + WINDOW_STEPS - 1) // WORD_SAMPLES + 1):
        first = max(0, WORD_SAMPLES * word - start)
        last = min(WINDOW_STEPS - 1, WORD_SAMPLES * word + WORD_SAMPLES - 1 - start)
        words.append((word, first, last))
    return words


# Simulation

def run(settings, pattern, stop_at_ring_overflow=False, cycle_limit=200000):
    engines = settings.engines
    result = Result()
    counts = iter(pattern)
    input_done = False

    sample_count = 0
    packed = 0
    queue = deque()
    written = {}
    reads_needed = {}
    reads_done = {}
    ring_held = set()

    pass_start = {}
    next_pass = 0
    fetch_plan = [deque() for _ in range(engines)]
    held = [deque() for _ in range(engines)]
    planned_windows = 0

    def plan_windows(upto_samples):
        # plan 16 words ahead of the newest sample, so that a word's read count is known when it is written
        nonlocal planned_windows
        while window_start(planned_windows, settings) < upto_samples + WORD_SAMPLES * 16:
            window = planned_windows
            for word, first, last in window_words(window, settings):
                fetch_plan[window % engines].append((window, word, first, last))
                reads_needed[word] = reads_needed.get(word, 0) + 1
            planned_windows += 1

    def pass_last_word(number):
        window = number * engines + engines - 1
        return window_words(window, settings)[-1][0]

    def release_cycle(entry):
        number = entry.window // engines
        if number not in pass_start:
            return NEVER
        return pass_start[number] + entry.last_step + 1

    for cycle in range(cycle_limit):
        # writer: one word a cycle, only into the RAM that is the writer's this cycle
        if queue and queue[0] % 2 == cycle % 2:
            word = queue.popleft()
            older = word - RING_WORDS
            if older >= 0 and older in ring_held:
                if result.ring_overflow_cycle is None:
                    result.ring_overflow_cycle = cycle
            else:
                written[word] = cycle
                if reads_needed.get(word, 0) > reads_done.get(word, 0):
                    ring_held.add(word)
                ring_held.discard(older)

        # input and word packing
        if not input_done:
            count = next(counts, None)
            if count is None:
                input_done = True
            else:
                sample_count += count
                packed += count
                if packed >= WORD_SAMPLES:
                    packed -= WORD_SAMPLES
                    word = sample_count // WORD_SAMPLES - 1
                    if len(queue) >= settings.queue_words:
                        result.queue_lost += 1
                    else:
                        queue.append(word)
                        result.queue_peak = max(result.queue_peak, len(queue))
        plan_windows(sample_count)
        result.ring_peak = max(result.ring_peak, len(ring_held))

        if stop_at_ring_overflow and result.ring_overflow_cycle is not None:
            break

        # pass scheduler: back to back, once the pass's last word is in the RAM
        previous_end = pass_start[next_pass - 1] + WINDOW_STEPS if next_pass else 0
        last_word = pass_last_word(next_pass)
        if cycle >= previous_end and written.get(last_word, NEVER) < cycle:
            pass_start[next_pass] = cycle
            if next_pass:
                gap = cycle - previous_end
                result.largest_gap = max(result.largest_gap, gap)
                result.back_to_back += gap == 0
            next_pass += 1

        # release words whose last step has gone by
        for engine in range(engines):
            while held[engine] and release_cycle(held[engine][0]) <= cycle:
                held[engine].popleft()

        # reader: one word a cycle from the other RAM, earliest pass and word first
        read_ram = (cycle + 1) % 2
        arrival = cycle + settings.read_delay
        best = None
        for engine in range(engines):
            if not fetch_plan[engine]:
                continue
            window, word, first, last = fetch_plan[engine][0]
            if word % 2 != read_ram or written.get(word, NEVER) >= cycle:
                continue
            # a slot is needed from the word's arrival, or from the read itself if so asked
            needed_from = cycle if settings.slot_at_issue else arrival
            occupied = sum(1 for entry in held[engine] if release_cycle(entry) > needed_from)
            if occupied >= settings.prefetch_words:
                continue
            key = (window // engines, word - window_start(window, settings) // WORD_SAMPLES, engine)
            if best is None or key < best[0]:
                best = (key, engine)
        if best is not None:
            engine = best[1]
            window, word, first, last = fetch_plan[engine].popleft()
            held[engine].append(Word(window, word, first, last, arrival))
            reads_done[word] = reads_done.get(word, 0) + 1
            if reads_done[word] >= reads_needed[word]:
                ring_held.discard(word)

        # engines: every word must be in its buffer at its first step
        for number in range(max(0, next_pass - 2), next_pass):
            step = cycle - pass_start[number]
            if not 0 <= step < WINDOW_STEPS:
                continue
            for engine in range(engines):
                window = number * engines + engine
                for word, first, last in window_words(window, settings):
                    if first != step:
                        continue
                    entry = next((item for item in held[engine]
                                  if item.window == window and item.index == word), None)
                    if entry is not None:
                        result.least_slack = min(result.least_slack, cycle - entry.arrival)
                    if entry is None or entry.arrival > cycle:
                        result.starved.append((cycle, number, engine, word))

        # stop once the input is over and no further pass can start
        if input_done and not queue and all(
                pass_start[number] + WINDOW_STEPS <= cycle for number in pass_start):
            if written.get(pass_last_word(next_pass), NEVER) == NEVER:
                break

    result.cycles = cycle + 1
    result.samples = sample_count
    result.passes = next_pass
    return result


# Report

def describe(result):
    overflow = "none" if result.ring_overflow_cycle is None else f"cycle {result.ring_overflow_cycle}"
    slack = "-" if result.least_slack == NEVER else str(result.least_slack)
    return (f"{result.samples:7d} {result.cycles:7d} {result.passes:6d} {result.back_to_back:6d} "
            f"{result.largest_gap:5d} {slack:>6} {len(result.starved):7d} {result.queue_peak:6d} "
            f"{result.queue_lost:5d} {result.ring_peak:5d} {overflow:>12}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engines", type=int, nargs="+", default=[6, 7, 8])
    parser.add_argument("--prefetch-words", type=int, default=3,
                        help="words of prefetch buffer per engine (3 in the design)")
    parser.add_argument("--queue-words", type=int, default=2,
                        help="words in the writer queue (2 in the design)")
    parser.add_argument("--read-delay", type=int, default=2,
                        help="cycles from a read's address to its word in the engine buffer")
    parser.add_argument("--window-offset", type=int, default=0,
                        help="samples added to the first pass base; anything but 0 mod 8 leaves "
                             "windows off the word boundaries (a deliberately bad schedule)")
    parser.add_argument("--slot-at-issue", action="store_true",
                        help="claim the buffer slot when the read is issued rather than when the "
                             "word arrives")
    parser.add_argument("--burst-samples", type=int, default=7184,
                        help="samples sent at 6 a cycle in the full-rate run (the capacity case)")
    parser.add_argument("--mean-cycles", type=int, default=20000,
                        help="cycles of input in the mean-rate and bursty runs")
    arguments = parser.parse_args()

    mean_samples = int(arguments.mean_cycles * MEAN_RATE)
    runs = [
        ("6 a cycle", lambda: full_rate(arguments.burst_samples), False),
        ("4.706 a cycle", lambda: mean_rate(mean_samples), False),
        ("bursty 4.706", lambda: bursty_rate(mean_samples), False),
        ("6 until full", lambda: full_rate(10 ** 7), True),
    ]
    print(f"prefetch {arguments.prefetch_words} words, writer queue {arguments.queue_words} words, "
          f"read delay {arguments.read_delay}, first base {FIRST_BASE + arguments.window_offset}, "
          f"slot claimed at {'issue' if arguments.slot_at_issue else 'arrival'}")
    print(f"{'N':>2} {'input':14} {'samples':>7} {'cycles':>7} {'passes':>6} {'no gap':>6} {'gap':>5} "
          f"{'slack':>6} {'starved':>7} {'queue':>6} {'lost':>5} {'ring':>5} {'ring full':>12}")

    failed = False
    for engines in arguments.engines:
        settings = Settings(engines, arguments.prefetch_words, arguments.queue_words,
                            arguments.read_delay, arguments.window_offset, arguments.slot_at_issue)
        faults = []
        for name, pattern, until_full in runs:
            result = run(settings, pattern(), stop_at_ring_overflow=until_full,
                         cycle_limit=30000 if until_full else 200000)
            print(f"{engines:2d} {name:14} {describe(result)}")
            if result.starved:
                cycle, number, engine, word = result.starved[0]
                faults.append(f"{name}: {len(result.starved)} starved words, first at cycle {cycle} "
                              f"(pass {number}, engine {engine}, word {word})")
            if result.queue_lost:
                faults.append(f"{name}: {result.queue_lost} words lost at the writer queue")
            if result.ring_overflow_cycle is not None and not until_full:
                faults.append(f"{name}: ring full at cycle {result.ring_overflow_cycle}")
            if not result.passes:
                faults.append(f"{name}: no pass ran")
        for fault in faults:
            print(f"   {fault}")
        print(f"N = {engines}: {'FAIL' if faults else 'PASS'}")
        failed |= bool(faults)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
