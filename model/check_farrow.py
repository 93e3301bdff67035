#!/usr/bin/env python3
import argparse
import random
import sys
from fractions import Fraction

import brc_model as model

SAMPLE_SCALE = Fraction(1, 1 << 11)
TAP_SCALE = Fraction(1, 1 << 17)
SUM_SCALE = Fraction(1, 1 << 28)
MU_SCALE = Fraction(1, 1 << 9)
CORRECTED_SCALE = Fraction(1, 1 << 13)
WEIGHT_SCALE = Fraction(1, 1 << 14)
OUTPUT_SCALE = Fraction(1, 1 << 11)


def symmetric_taps(coefficients, taps):
    """Full tap set of every branch from c(TAPS-1-k, m) = (-1)^m c(k, m)."""
    full = []
    for m, stored in enumerate(coefficients.branches):
        branch = [0] * taps
        for k, value in enumerate(stored):
            branch[k] = value
            branch[taps - 1 - k] = (-1) ** m * value
        full.append(branch)
    return full


def direct(window, coefficients, taps):
    mu = coefficients.mu * MU_SCALE
    full = symmetric_taps(coefficients, taps)
    total = Fraction(0)
    for k in range(taps):
        tap = full[0][k] + full[1][k] * mu + full[2][k] * mu * mu
        total += window[k] * SAMPLE_SCALE * tap * TAP_SCALE
    return total


def farrow(window, coefficients, taps):
    mu = coefficients.mu * MU_SCALE
    s0, s1, s2 = (s * SUM_SCALE for s in model.branch_sums(window, coefficients, taps))
    return (s2 * mu + s1) * mu + s0


def corrected_bound(mu_code):
    # Half an LSB of each v and of a, carried through mu, plus half an LSB of y
    mu = abs(mu_code * MU_SCALE)
    return Fraction(1, 1 << 16) * (1 + mu) ** 2 + Fraction(1, 1 << 14)


# RANDOM CASES

def random_window(rng, taps):
    def sample():
        if rng.randrange(4) == 0:
            return rng.choice((-2048, 2047))
        return rng.randint(-2048, 2047)
    return [sample() for _ in range(taps)]


def random_set(rng, taps, tap_limit, weight_limit):
    return model.CoefficientSet(
        tuple(rng.randint(-weight_limit, weight_limit - 1) for _ in range(model.PHASES)),
        rng.choice((0, 511, 512, 1023, rng.randint(0, 1023))),
        tuple(tuple(rng.randint(-tap_limit, tap_limit - 1) for _ in range(length))
              for length in model.branch_lengths(taps)))


# PLANTED FAULT

def plant_middle_tap_bug():
    exact_sums = model.branch_sums

    # The middle tap goes through the pre-adder, so x[n-H] is counted twice
    def doubled_middle(window, coefficients, taps):
        s0, s1, s2 = exact_sums(window, coefficients, taps)
        if taps % 2:
            half = taps // 2
            s0 += window[half] * coefficients.branches[0][half]
            s2 += window[half] * coefficients.branches[2][half]
        return s0, s1, s2
    model.branch_sums = doubled_middle


# CHECKS

def check_taps(taps, cases, rng):
    exact_failures = 0
    for _ in range(cases):
        coefficients = random_set(rng, taps, 1 << 17, 1 << 15)
        window = random_window(rng, taps)
        if farrow(window, coefficients, taps) != direct(window, coefficients, taps):
            exact_failures += 1

    # Taps below 2^17 / TAPS keep |v| <= 1, |a| <= 2 and |y| <= 3, and weights below
    # 1/16 keep the output sum below 1, so no stage saturates and only rounding remains.
    rounded_failures = 0
    saturations = 0
    worst = Fraction(0)
    tap_limit = (1 << 17) // taps
    for _ in range(cases):
        events = {name: 0 for name in ("v+", "v-", "a+", "a-", "y+", "y-", "out+", "out-")}
        band_sets = [random_set(rng, taps, tap_limit, 1 << 10) for _ in range(model.BANDS)]
        windows = [random_window(rng, taps) for _ in range(model.BANDS)]
        results = [model.lane_sample(w, s, taps, events) for w, s in zip(windows, band_sets)]
        exact_y = [direct(w, s, taps) for w, s in zip(windows, band_sets)]
        bounds = [corrected_bound(s.mu) for s in band_sets]

        failed = False
        for result, exact, bound in zip(results, exact_y, bounds):
            error = abs(result.corrected * CORRECTED_SCALE - exact)
            worst = max(worst, error / bound)
            failed |= error > bound

        for j in range(model.PHASES):
            out = model.top_sample([result.products[j] for result in results], events)
            weights = [s.weights[j] * WEIGHT_SCALE for s in band_sets]
            exact_out = sum(y * w for y, w in zip(exact_y, weights))
            out_bound = Fraction(1, 1 << 12) + sum(abs(w) * b for w, b in zip(weights, bounds))
            failed |= abs(out * OUTPUT_SCALE - exact_out) > out_bound

        saturations += sum(events.values())
        rounded_failures += failed

    passed = exact_failures == 0 and rounded_failures == 0 and saturations == 0
    print(f"TAPS {taps}: {cases - exact_failures}/{cases} Farrow = direct convolution, "
          f"{cases - rounded_failures}/{cases} rounded within bound (worst {float(worst):.3f} of bound), "
          f"{saturations} saturations: {'PASS' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Check the Farrow pre-adds against direct convolution")
    parser.add_argument("--cases", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--taps", type=int, nargs="+", default=list(model.TAPS_VALUES))
    parser.add_argument("--plant-middle-tap-bug", action="store_true",
                        help="pre-add the middle tap at odd TAPS, which must make the check fail")
    args = parser.parse_args()
    if args.cases < 1:
        parser.error("--cases must be at least 1")
    for taps in args.taps:
        model.check_taps(taps)

    if args.plant_middle_tap_bug:
        plant_middle_tap_bug()

    rng = random.Random(args.seed)
    results = [check_taps(taps, args.cases, rng) for taps in args.taps]
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
