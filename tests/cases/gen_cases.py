#!/usr/bin/env python3
# Generates sets.hex, samples.hex, expected_set1.hex and expected_set62.hex for the Metope-BRC testbench.
import argparse
import collections
import math
import os
import random
import sys
from fractions import Fraction

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import brc_model as model  # noqa: E402

SEED = 0x4D425243
SAMPLE_COUNT = 4096
FULL_HIGH = 2047
FULL_LOW = -2048
TAP_LOW, TAP_HIGH = model.limits(model.TAP_BITS)
WEIGHT_LOW, WEIGHT_HIGH = model.limits(model.WEIGHT_BITS)


def code(value, fraction_bits):
    return math.floor(Fraction(value) * (1 << fraction_bits) + Fraction(1, 2))


def tap(value):
    return code(value, 17)


def weight(value):
    return code(value, 14)


# COEFFICIENT SETS

def aperture_branch(rng, taps, centre, first_side, jitter):
    """Even branch near a delta: centre tap(s) and decaying taps of alternating sign."""
    length = model.even_branch_taps(taps)
    inner = length - 1
    branch = []
    for k in range(length):
        distance = inner - k
        if distance == 0:
            value = Fraction(centre)
        else:
            value = Fraction(first_side) * (-1) ** (distance - 1) / 4 ** (distance - 1)
        branch.append(tap(value) + rng.randint(-jitter, jitter))
    return tuple(branch)


def small_branch(rng, length, magnitude):
    return tuple(rng.randint(-magnitude, magnitude) for _ in range(length))


def plausible_set(rng, taps):
    lengths = model.branch_lengths(taps)
    centre = "0.875" if taps % 2 else "0.53"
    return model.CoefficientSet(
        weights=tuple(rng.randint(weight("0.25"), weight("0.5")) for _ in range(model.PHASES)),
        delay=512,
        branches=(aperture_branch(rng, taps, centre, "-0.04", 400),
                  small_branch(rng, lengths[1], tap("0.02")),
                  small_branch(rng, lengths[2], tap("0.01"))))


def second_set(rng, taps, first):
    """A different plausible set with a nonzero mu and every field changed."""
    lengths = model.branch_lengths(taps)
    centre = "0.8" if taps % 2 else "0.5"
    while True:
        candidate = model.CoefficientSet(
            weights=tuple(rng.choice((-1, 1)) * rng.randint(weight("0.1"), weight("0.3"))
                          for _ in range(model.PHASES)),
            delay=rng.choice((rng.randint(200, 480), rng.randint(544, 900))),
            branches=(aperture_branch(rng, taps, centre, "-0.07", 400),
                      small_branch(rng, lengths[1], tap("0.1")),
                      small_branch(rng, lengths[2], tap("0.05"))))
        old = [*first.weights, first.delay, *(c for branch in first.branches for c in branch)]
        new = [*candidate.weights, candidate.delay, *(c for branch in candidate.branches for c in branch)]
        if all(a != b for a, b in zip(old, new)):
            return candidate


def random_set(rng, taps):
    return model.CoefficientSet(
        weights=tuple(rng.randint(WEIGHT_LOW, WEIGHT_HIGH) for _ in range(model.PHASES)),
        delay=rng.randint(0, 1023),
        branches=tuple(tuple(rng.randint(TAP_LOW, TAP_HIGH) for _ in range(length))
                       for length in model.branch_lengths(taps)))


def extreme_set(band, taps):
    """Taps and weights at the end codes, with a sign pattern per band."""
    lengths = model.branch_lengths(taps)
    ends = (TAP_LOW, TAP_HIGH)
    weight_ends = (WEIGHT_LOW, WEIGHT_HIGH)
    if band == 0:
        branches = [[TAP_HIGH] * n for n in lengths]
        weights = [WEIGHT_HIGH] * 4
        delay = 0
    elif band == 1:
        branches = [[TAP_LOW] * n for n in lengths]
        weights = [WEIGHT_LOW] * 4
        delay = 1023
    elif band == 2:
        branches = [[ends[(m + 1) % 2]] * n for m, n in enumerate(lengths)]
        weights = [weight_ends[j % 2] for j in range(4)]
        delay = 0
    else:
        branches = [[ends[(k + m) % 2] for k in range(n)] for m, n in enumerate(lengths)]
        weights = [weight_ends[(j + 1) % 2] for j in range(4)]
        delay = 1023
    return model.CoefficientSet(tuple(weights), delay, tuple(tuple(b) for b in branches))


def make_sets(rng, taps):
    sets = []
    for band in range(model.BANDS):
        first = plausible_set(rng, taps)
        band_sets = [first, second_set(rng, taps, first)]
        band_sets += [random_set(rng, taps) for _ in range(2, 62)]
        band_sets += [extreme_set(band, taps), model.zero_set(taps)]
        sets.append(band_sets)
    return sets


# SAMPLES

def impulse_region(length):
    rows = [[0] * model.BANDS for _ in range(length)]
    events = [(8, 0, FULL_HIGH), (40, 1, FULL_LOW), (72, 2, FULL_HIGH), (104, 3, FULL_LOW),
              (200, 0, 1), (216, 1, -1), (232, 2, 1), (248, 3, -1)]
    for position, band, value in events:
        rows[position][band] = value
    for band in range(model.BANDS):
        rows[136][band] = 1024
        rows[168][band] = -1
    return rows


def run_region(length):
    rows = []
    patterns = [(FULL_HIGH,) * 4, (FULL_LOW,) * 4,
                (FULL_HIGH, FULL_LOW, FULL_HIGH, FULL_LOW), (FULL_LOW, FULL_HIGH, FULL_LOW, FULL_HIGH),
                (FULL_HIGH, FULL_HIGH, FULL_LOW, FULL_LOW), (FULL_LOW, FULL_LOW, FULL_HIGH, FULL_HIGH)]
    run_lengths = (32, 16, 8, 5, 3, 2, 1)
    index = 0
    while len(rows) < length:
        run = run_lengths[(index // len(patterns)) % len(run_lengths)]
        rows += [list(patterns[index % len(patterns)])] * run
        index += 1
    return [list(row) for row in rows[:length]]


def alternating_region(length):
    rows = []
    for n in range(length):
        period = (2, 3, 4, 6)[(n // 128) % 4]
        row = []
        for band in range(model.BANDS):
            phase = (n + band) % period
            row.append(FULL_HIGH if phase < period // 2 else FULL_LOW)
        rows.append(row)
    return rows


def random_region(rng, length, low, high):
    return [[rng.randint(low, high) for _ in range(model.BANDS)] for _ in range(length)]


def spike_region(rng, length):
    rows = random_region(rng, length, -64, 64)
    for row in rows:
        for band in range(model.BANDS):
            if rng.randrange(32) == 0:
                row[band] = rng.choice((FULL_LOW, FULL_HIGH))
    return rows


def burst_region(rng, length):
    rows = []
    while len(rows) < length:
        run = rng.randint(1, 16)
        row = [rng.choice((FULL_LOW, FULL_HIGH, rng.randint(FULL_LOW, FULL_HIGH))) for _ in range(model.BANDS)]
        rows += [list(row) for _ in range(run)]
    return rows[:length]


def make_samples(rng):
    rows = impulse_region(256)
    rows += run_region(512)
    rows += alternating_region(512)
    rows += random_region(rng, 1792, FULL_LOW, FULL_HIGH)
    rows += spike_region(rng, 512)
    rows += burst_region(rng, 512)
    assert len(rows) == SAMPLE_COUNT

    # Over-range on every full-scale sample and on a few others at random
    samples = [[] for _ in range(model.BANDS)]
    for row in rows:
        for band, data in enumerate(row):
            ovr = int(data in (FULL_LOW, FULL_HIGH) or rng.randrange(64) == 0)
            samples[band].append((data, ovr))
    return samples


# EXPECTED OUTPUT

def expected(samples, sets, index, taps, events):
    band_sets = tuple(sets[band][index] for band in range(model.BANDS))
    return model.lane_sample_words(model.stream(samples, model.constant_sets(band_sets), taps, events))


def reachable_saturations(taps):
    """Lane saturations that some window and set at the ends of their ranges can reach."""
    events = collections.Counter()
    count = model.stored_taps(taps)
    lengths = model.branch_lengths(taps)
    for corner in range(1 << (taps + count + 1)):
        window = [(FULL_LOW, FULL_HIGH)[(corner >> k) & 1] for k in range(taps)]
        codes = [(TAP_LOW, TAP_HIGH)[(corner >> (taps + i)) & 1] for i in range(count)]
        branches = (tuple(codes[:lengths[0]]), tuple(codes[lengths[0]:lengths[0] + lengths[1]]),
                    tuple(codes[lengths[0] + lengths[1]:]))
        delay = (0, 1023)[corner >> (taps + count)]
        model.lane_sample(window, model.CoefficientSet((0,) * 4, delay, branches), taps, events)
    return {name for name in events if not name.startswith("out")}


def check_saturation(events, taps):
    needed = sorted(reachable_saturations(taps) | {"out+", "out-"})
    missing = [name for name in needed if events[name] == 0]
    if missing:
        raise SystemExit(f"set 62 does not drive saturation {', '.join(missing)}")
    return needed


def main():
    parser = argparse.ArgumentParser(description="Write the Metope-BRC test case files")
    parser.add_argument("--taps", type=int, default=4)
    parser.add_argument("--out", default=HERE, help="output folder")
    args = parser.parse_args()
    model.check_taps(args.taps)

    rng = random.Random(SEED + args.taps)
    sets = make_sets(rng, args.taps)
    samples = make_samples(rng)

    set_words = [model.pack_set(sets[band][index], args.taps)
                 for band in range(model.BANDS) for index in range(model.SETS_PER_LANE)]
    for word, back in zip(set_words, (s for band in sets for s in band)):
        assert model.unpack_set(word, args.taps) == back

    sample_words = [model.sample_word([samples[band][n] for band in range(model.BANDS)])
                    for n in range(SAMPLE_COUNT)]

    events_1 = collections.Counter()
    events_62 = collections.Counter()
    expected_1 = expected(samples, sets, 1, args.taps, events_1)
    expected_62 = expected(samples, sets, 62, args.taps, events_62)
    needed = check_saturation(events_62, args.taps)

    os.makedirs(args.out, exist_ok=True)
    model.write_hex(os.path.join(args.out, "sets.hex"), set_words, 64)
    model.write_hex(os.path.join(args.out, "samples.hex"), sample_words, 13)
    model.write_hex(os.path.join(args.out, "expected_set1.hex"), expected_1, 12)
    model.write_hex(os.path.join(args.out, "expected_set62.hex"), expected_62, 12)

    print(f"TAPS {args.taps} reachable saturations: {' '.join(needed)}")
    names = ("v+", "v-", "a+", "a-", "y+", "y-", "out+", "out-")
    for label, events in (("set 1", events_1), ("set 62", events_62)):
        print(f"TAPS {args.taps} {label} saturations: " + " ".join(f"{name} {events[name]}" for name in names))
    return 0


if __name__ == "__main__":
    sys.exit(main())
