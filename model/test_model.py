#!/usr/bin/env python3
import random
import sys

import brc_model as model

ZERO_TAPS = {taps: model.zero_set(taps) for taps in model.TAPS_VALUES}


def coefficient_set(taps, branch_0=None, weights=(0, 0, 0, 0), delay=512):
    branches = list(ZERO_TAPS[taps].branches)
    if branch_0 is not None:
        branches[0] = tuple(branch_0)
    return model.CoefficientSet(tuple(weights), delay, tuple(branches))


# ROUNDING

def test_rounding_tie():
    assert model.round_half_up(3, 1) == 2
    assert model.round_half_up(-3, 1) == -1

    # S_0 = (1024 + 1024) * 2 = 2^12 is exactly half an LSB of v
    tie = coefficient_set(4, branch_0=(0, 2))
    assert model.branch_sums([0, 1024, 1024, 0], tie, 4) == (4096, 0, 0)
    assert model.lane_sample([0, 1024, 1024, 0], tie, 4).branches == (1, 0, 0)
    assert model.lane_sample([0, -1024, -1024, 0], tie, 4).branches == (0, 0, 0)

    assert model.top_sample([1 << 15, 0, 0, 0]) == 1
    assert model.top_sample([-(1 << 15), 0, 0, 0]) == 0


# SATURATION

def test_branch_saturation():
    # 2 * (-4096) * (-131072) = 2^30 rounds to 2^17, one above the top code
    low_taps = coefficient_set(4, branch_0=(-131072, -131072))
    assert model.lane_sample([-2048] * 4, low_taps, 4).branches[0] == 131071

    # 3 * (-4096) * 131071 rounds to -196606
    high_taps = coefficient_set(6, branch_0=(131071,) * 3)
    assert model.lane_sample([-2048] * 6, high_taps, 6).branches[0] == -131072


def test_horner_saturation():
    assert model.horner_step_1(-131072, 131071, -512) == 131071
    assert model.horner_step_1(131071, -131072, -512) == -131072
    assert model.horner_step_1(1000, 3, 0) == 3
    assert model.horner_step_1(1000, 0, 256) == 500

    assert model.horner_step_2(-131072, 131071, -512) == 32767
    assert model.horner_step_2(131071, -131072, -512) == -32768
    assert model.horner_step_2(0, 800, 0) == 200


def test_output_saturation():
    assert model.top_sample([1 << 30] * 4) == 2047
    assert model.top_sample([32767 * -32768] * 4) == -2048
    assert model.top_sample([2047 << 16, 0, 0, 0]) == 2047
    assert model.top_sample([-2048 << 16, 0, 0, 0]) == -2048


# FRACTIONAL DELAY

def test_mu():
    assert model.mu_from_delay(0) == -512
    assert model.mu_from_delay(1023) == 511
    assert model.mu_from_delay(512) == 0
    assert model.mu_from_delay(511) == -1
    assert coefficient_set(4, delay=0).mu == -512


# ODD TAPS

def test_middle_tap():
    # x[n-1] = 100 and a middle tap of 0.5 give 50, where a pre-add would give 100
    middle = coefficient_set(3, branch_0=(0, 65536), weights=(16384, 0, 0, 0))
    result = model.lane_sample([0, 100, 0], middle, 3)
    assert result.sums == (6553600, 0, 0)
    assert result.branches == (800, 0, 0)
    assert result.corrected == 200
    assert result.products == (3276800, 0, 0, 0)

    samples = [[(0, 0), (100, 0), (0, 0)]] + [[(0, 0)] * 3 for _ in range(3)]
    band_sets = (middle, ZERO_TAPS[3], ZERO_TAPS[3], ZERO_TAPS[3])
    assert model.stream(samples, model.constant_sets(band_sets), 3) == [0] * 8 + [50, 0, 0, 0]

    middle_5 = coefficient_set(5, branch_0=(0, 0, 65536))
    assert model.branch_sums([0, 0, 100, 0, 0], middle_5, 5) == (6553600, 0, 0)


def test_stream_history():
    # Samples before index 0 are zero, so the outer tap pair sees x[0] at n = 0 and n = 3
    outer = coefficient_set(4, branch_0=(65536, 0), weights=(16384, 0, 0, -16384))
    samples = [[(1000, 1), (0, 0), (0, 0), (0, 0)]] + [[(0, 0)] * 4 for _ in range(3)]
    band_sets = (outer,) + (ZERO_TAPS[4],) * 3
    lane = [500, 0, 0, -500]
    assert model.stream(samples, lambda n: band_sets, 4) == lane + [0] * 8 + lane


# SET LAYOUT

def test_layout():
    assert [model.used_bits(taps) for taps in (3, 4, 5, 6)] == [164, 182, 218, 236]
    assert model.pack_set(coefficient_set(4, delay=1023), 4) == 1023 << 64
    assert model.pack_set(coefficient_set(4, branch_0=(-1, 0), delay=0), 4) == ((1 << 18) - 1) << 74
    assert model.pack_set(coefficient_set(4, weights=(0, 0, 0, -32768), delay=0), 4) == 0x8000 << 48

    last = model.CoefficientSet((0,) * 4, 0, ((0, 0, 0), (0, 0, 0), (0, 0, -1)))
    assert model.pack_set(last, 6) == ((1 << 18) - 1) << 218


def test_round_trip():
    rng = random.Random(7)
    for taps in model.TAPS_VALUES:
        for _ in range(200):
            original = model.CoefficientSet(
                tuple(rng.randint(-32768, 32767) for _ in range(4)),
                rng.randint(0, 1023),
                tuple(tuple(rng.randint(-131072, 131071) for _ in range(length))
                      for length in model.branch_lengths(taps)))
            word = model.pack_set(original, taps)
            assert word < 1 << model.used_bits(taps)
            assert model.unpack_set(word, taps) == original
            assert model.unpack_set(word | 1 << 255, taps) == original


def test_words():
    outputs = [-1, 1, 2, 3, 4, 5, 6, -2048] * 2
    trigger = model.trigger_words(outputs)
    assert len(trigger) == 2
    assert trigger[0] & 0xFFF == 0xFFF
    assert (trigger[0] >> 12) & 0xFFF == 1
    assert trigger[0] >> 84 == 0x800
    assert model.acquisition_words(outputs) == [trigger[0] | trigger[1] << 96]
    assert model.lane_sample_words(outputs[:4]) == [0x003002001FFF]


def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_")]
    for name, test in tests:
        test()
    print(f"test_model: {len(tests)} tests passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
