#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass

BANDS = 4
PHASES = 4
SETS_PER_LANE = 64
SET_BITS = 256
TAPS_VALUES = (3, 4, 5, 6)

SAMPLE_BITS = 12
TAP_BITS = 18
DELAY_BITS = 10
BRANCH_BITS = 18
HORNER_BITS = 18
CORRECTED_BITS = 16
WEIGHT_BITS = 16
OUTPUT_BITS = 12

WEIGHT_FIELD = 0           # w_j at 16j
DELAY_FIELD = 64
TAP_FIELD = 74             # tap i at 74 + 18i


# NUMERIC FORMATS

def round_half_up(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def limits(bits):
    return -(1 << (bits - 1)), (1 << (bits - 1)) - 1


def saturate(value, bits, name=None, events=None):
    low, high = limits(bits)
    if value > high:
        if events is not None:
            events[name + "+"] += 1
        return high
    if value < low:
        if events is not None:
            events[name + "-"] += 1
        return low
    return value


def to_signed(code, bits):
    code &= (1 << bits) - 1
    return code - (1 << bits) if code >> (bits - 1) else code


def to_unsigned(value, bits):
    low, high = limits(bits)
    if not low <= value <= high:
        raise ValueError(f"{value} does not fit {bits} signed bits")
    return value & ((1 << bits) - 1)


def mu_from_delay(delay):
    if not 0 <= delay < (1 << DELAY_BITS):
        raise ValueError(f"delay {delay} out of range")
    return to_signed(delay ^ (1 << (DELAY_BITS - 1)), DELAY_BITS)


# COEFFICIENT SETS

def even_branch_taps(taps):
    return (taps + 1) // 2


def odd_branch_taps(taps):
    return taps // 2


def branch_lengths(taps):
    check_taps(taps)
    return even_branch_taps(taps), odd_branch_taps(taps), even_branch_taps(taps)


def stored_taps(taps):
    return sum(branch_lengths(taps))


def used_bits(taps):
    return TAP_FIELD + TAP_BITS * stored_taps(taps)


def check_taps(taps):
    if taps not in TAPS_VALUES:
        raise ValueError(f"TAPS must be 3 to 6, not {taps}")


@dataclass(frozen=True)
class CoefficientSet:
    weights: tuple         # w_0 to w_3, signed 16 bits
    delay: int             # d, unsigned 10 bits
    branches: tuple        # stored taps c(k, m), k = 0 upwards, per branch m

    def check(self, taps):
        if len(self.weights) != PHASES:
            raise ValueError("a set has four weights")
        for weight in self.weights:
            to_unsigned(weight, WEIGHT_BITS)
        mu_from_delay(self.delay)
        if tuple(len(branch) for branch in self.branches) != branch_lengths(taps):
            raise ValueError(f"branch lengths {[len(b) for b in self.branches]} do not match TAPS {taps}")
        for branch in self.branches:
            for tap in branch:
                to_unsigned(tap, TAP_BITS)

    @property
    def mu(self):
        return mu_from_delay(self.delay)


def zero_set(taps):
    return CoefficientSet((0,) * PHASES, 0, tuple((0,) * length for length in branch_lengths(taps)))


def pack_set(coefficients, taps):
    coefficients.check(taps)
    word = 0
    for j, weight in enumerate(coefficients.weights):
        word |= to_unsigned(weight, WEIGHT_BITS) << (WEIGHT_FIELD + WEIGHT_BITS * j)
    word |= coefficients.delay << DELAY_FIELD
    position = TAP_FIELD
    for branch in coefficients.branches:
        for tap in branch:
            word |= to_unsigned(tap, TAP_BITS) << position
            position += TAP_BITS
    return word


def unpack_set(word, taps):
    if not 0 <= word < (1 << SET_BITS):
        raise ValueError("a set word is 256 bits")
    weights = tuple(to_signed(word >> (WEIGHT_FIELD + WEIGHT_BITS * j), WEIGHT_BITS) for j in range(PHASES))
    delay = (word >> DELAY_FIELD) & ((1 << DELAY_BITS) - 1)
    branches = []
    position = TAP_FIELD
    for length in branch_lengths(taps):
        branch = []
        for _ in range(length):
            branch.append(to_signed(word >> position, TAP_BITS))
            position += TAP_BITS
        branches.append(tuple(branch))
    return CoefficientSet(weights, delay, tuple(branches))


# LANE FILTER

def branch_sums(window, coefficients, taps):
    """Exact S_0, S_1, S_2 at 2^-28 from window[k] = x[n-k], k = 0 to TAPS-1."""
    half = taps // 2
    sums = [window[k] + window[taps - 1 - k] for k in range(half)]
    differences = [window[k] - window[taps - 1 - k] for k in range(half)]
    even_0, odd_1, even_2 = coefficients.branches

    s0 = sum(s * c for s, c in zip(sums, even_0))
    s1 = sum(t * c for t, c in zip(differences, odd_1))
    s2 = sum(s * c for s, c in zip(sums, even_2))

    # The middle tap of an odd TAPS takes x[n-H] alone. A pre-add here would count it twice.
    if taps % 2:
        s0 += window[half] * even_0[half]
        s2 += window[half] * even_2[half]
    return s0, s1, s2


def horner_step_1(v2, v1, mu, events=None):
    return saturate(round_half_up(v2 * mu + (v1 << 9), 9), HORNER_BITS, "a", events)


def horner_step_2(a, v0, mu, events=None):
    return saturate(round_half_up(a * mu + (v0 << 9), 11), CORRECTED_BITS, "y", events)


@dataclass(frozen=True)
class LaneResult:
    sums: tuple            # S_m, 2^-28
    branches: tuple        # v_m, 2^-15
    horner: int            # a, 2^-15
    corrected: int         # y, 2^-13
    products: tuple        # P_j, 2^-27


def lane_sample(window, coefficients, taps, events=None):
    sums = branch_sums(window, coefficients, taps)
    v = tuple(saturate(round_half_up(s, 13), BRANCH_BITS, "v", events) for s in sums)
    mu = coefficients.mu
    a = horner_step_1(v[2], v[1], mu, events)
    y = horner_step_2(a, v[0], mu, events)
    products = tuple(y * weight for weight in coefficients.weights)
    return LaneResult(sums, v, a, y, products)


# TOP SUMMATION

def top_sample(products, events=None):
    return saturate(round_half_up(sum(products), 16), OUTPUT_BITS, "out", events)


def sample_data(sample):
    return sample[0] if isinstance(sample, tuple) else sample


def stream(samples, sets_in_force, taps, events=None, lanes=None):
    """Return out(4n + j) in time order.

    samples[b] lists band b's samples as (data, ovr). sets_in_force[n][b], or
    sets_in_force(n)[b] when it is callable, is band b's set at lane sample n.
    Samples before index 0 are zero. When lanes is a list, the LaneResult of
    every band is appended to it for each lane sample.
    """
    check_taps(taps)
    if len(samples) != BANDS:
        raise ValueError("stream needs four bands")
    length = len(samples[0])
    if any(len(band) != length for band in samples):
        raise ValueError("bands have different lengths")
    data = [[0] * (taps - 1) + [sample_data(s) for s in band] for band in samples]
    for band in data:
        for value in band:
            to_unsigned(value, SAMPLE_BITS)
    lookup = sets_in_force if callable(sets_in_force) else sets_in_force.__getitem__

    outputs = []
    for n in range(length):
        band_sets = lookup(n)
        results = []
        for b in range(BANDS):
            window = [data[b][n + taps - 1 - k] for k in range(taps)]
            results.append(lane_sample(window, band_sets[b], taps, events))
        if lanes is not None:
            lanes.append(results)
        for j in range(PHASES):
            outputs.append(top_sample([result.products[j] for result in results], events))
    return outputs


def constant_sets(band_sets):
    band_sets = tuple(band_sets)
    return lambda n: band_sets


def scheduled_sets(band_sets, switches):
    """Sets from a start selection and {lane sample: new selection} switches."""
    changes = sorted(switches.items())

    def lookup(n):
        current = band_sets
        for start, selection in changes:
            if n >= start:
                current = selection
        return current
    return lookup


# OUTPUT WORDS

def pack_samples(outputs, per_word, first=0):
    words = []
    for start in range(first, len(outputs) - per_word + 1, per_word):
        word = 0
        for i in range(per_word):
            word |= to_unsigned(outputs[start + i], OUTPUT_BITS) << (OUTPUT_BITS * i)
        words.append(word)
    return words


def lane_sample_words(outputs):
    return pack_samples(outputs, PHASES)


def trigger_words(outputs, first_lane_sample=0):
    return pack_samples(outputs, 2 * PHASES, PHASES * first_lane_sample)


def acquisition_words(outputs, first_lane_sample=0):
    return pack_samples(outputs, 4 * PHASES, PHASES * first_lane_sample)


# HEX FILES

def read_hex(path, digits):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if len(text) != digits or any(c not in "0123456789abcdefABCDEF" for c in text):
                raise ValueError(f"{path}:{number}: expected {digits} hex digits, found {text!r}")
            words.append(int(text, 16))
    return words


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            if not 0 <= word < (1 << (4 * digits)):
                raise ValueError(f"{word:x} does not fit {digits} hex digits")
            handle.write(f"{word:0{digits}x}\n")


def read_sets_hex(path, taps):
    words = read_hex(path, SET_BITS // 4)
    if len(words) != BANDS * SETS_PER_LANE:
        raise ValueError(f"{path}: expected {BANDS * SETS_PER_LANE} sets, found {len(words)}")
    return [[unpack_set(words[b * SETS_PER_LANE + s], taps) for s in range(SETS_PER_LANE)] for b in range(BANDS)]


def sample_word(band_samples):
    word = 0
    for b, (data, ovr) in enumerate(band_samples):
        word |= (to_unsigned(data, SAMPLE_BITS) | (ovr & 1) << SAMPLE_BITS) << (13 * b)
    return word


def read_samples_hex(path):
    samples = [[] for _ in range(BANDS)]
    for word in read_hex(path, 13):
        for b in range(BANDS):
            field = word >> (13 * b)
            samples[b].append((to_signed(field, SAMPLE_BITS), (field >> SAMPLE_BITS) & 1))
    return samples


# COMMAND LINE

def parse_selection(text):
    parts = [int(part) for part in text.split(",")]
    if len(parts) == 1:
        parts *= BANDS
    if len(parts) != BANDS or not all(0 <= part < SETS_PER_LANE for part in parts):
        raise argparse.ArgumentTypeError(f"bad set selection {text!r}")
    return tuple(parts)


def parse_switch(text):
    start, _, selection = text.partition(":")
    return int(start), parse_selection(selection)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Metope-BRC reference model: expected output words")
    parser.add_argument("--taps", type=int, default=4)
    parser.add_argument("--sets", required=True, help="sets.hex")
    parser.add_argument("--samples", required=True, help="samples.hex")
    parser.add_argument("--select", type=parse_selection, default=(0,) * BANDS,
                        help="set per band from sample 0, S or S0,S1,S2,S3")
    parser.add_argument("--switch", type=parse_switch, action="append", default=[],
                        help="N:S or N:S0,S1,S2,S3, the selection from lane sample N on")
    parser.add_argument("--format", choices=("lane", "trig", "acq"), default="lane")
    parser.add_argument("--first", type=int, default=0, help="lane sample of the first word")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    sets = read_sets_hex(args.sets, args.taps)
    samples = read_samples_hex(args.samples)

    def pick(selection):
        return tuple(sets[b][selection[b]] for b in range(BANDS))
    lookup = scheduled_sets(pick(args.select), {start: pick(selection) for start, selection in args.switch})
    outputs = stream(samples, lookup, args.taps)

    if args.format == "lane":
        write_hex(args.out, lane_sample_words(outputs[PHASES * args.first:]), 12)
    elif args.format == "trig":
        write_hex(args.out, trigger_words(outputs, args.first), 24)
    else:
        write_hex(args.out, acquisition_words(outputs, args.first), 48)
    return 0


if __name__ == "__main__":
    sys.exit(main())
