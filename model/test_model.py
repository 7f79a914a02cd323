#!/usr/bin/env python3
import os
import sys
import traceback

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mrc_model as model  # noqa: E402

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def random_sector(seed):
    rng = np.random.default_rng(seed)
    samples = rng.integers(-32, 32, size=(model.READS, model.SECTOR_POSITIONS))
    tracks = rng.integers(0, 2, size=(model.TRACKS, model.SECTOR_POSITIONS))
    return samples, tracks


def large_taps():
    return np.array([(4000 + 100 * t) * (1 if t % 2 == 0 else -1) for t in range(model.TAPS)])


# WEIGHTS

@check
def weights_spec_cases():
    cases = [
        (([0, 0, 0, 0], 1), [256, 0, 0, 0]),
        (([-128, 5, 90, 127], 8), [0, 0, 0, 256]),
        (([0, 0, 0, 0], 7), [86, 85, 85, 0]),
        (([3, -3, 3, -3], 14), [0, 86, 85, 85]),
        (([0, 0, 0, 0], 15), [64, 64, 64, 64]),
        (([1, 1, 0, 0], 7), [86, 85, 85, 0]),
        (([-20, 6, 31, -44], 15), [67, 77, 60, 52]),
    ]
    for (offsets, mask), expected in cases:
        got = model.weights(offsets, mask)
        if got != expected:
            return False, "offsets %s mask %d gave %s, expected %s" % (offsets, mask, got, expected)
    return True, "%d cases" % len(cases)


@check
def weights_sum_256():
    rng = np.random.default_rng(1)
    trials = 5000
    for _ in range(trials):
        offsets = [int(v) for v in rng.integers(-128, 128, size=4)]
        mask = int(rng.integers(1, 16))
        got = model.weights(offsets, mask)
        quality = [128 - min(abs(o), 127) if (mask >> r) & 1 else 0 for r, o in enumerate(offsets)]
        floors = [256 * q // sum(quality) for q in quality]
        changed = [r for r in range(4) if got[r] != floors[r]]
        bad = (sum(got) != 256 or max(got) > 511 or min(got) < 0
               or any(got[r] for r in range(4) if not (mask >> r) & 1)
               or len(changed) > 1
               or (changed and changed[0] != floors.index(max(floors))))
        if bad:
            return False, "offsets %s mask %d gave %s" % (offsets, mask, got)
    return True, "%d random offset sets" % trials


# SIZES

@check
def output_count_and_words():
    samples, tracks = random_sector(2)
    details = []
    for positions, groups, last in ((4, 1120, 4), (5, 896, 5), (6, 747, 4)):
        sector = model.Sector(samples, tracks, positions)
        lanes = int(sector.valid.sum())
        last_lanes = int(sector.valid[-1].sum())
        output = model.combine(sector, large_taps(), [64, 64, 64, 64], 15)
        if (sector.groups, lanes, last_lanes, output.size) != (groups, 4480, last, 35840):
            return False, "P = %d: %d groups, %d lanes, %d in the last, %d outputs" % (
                positions, sector.groups, lanes, last_lanes, output.size)
        if sector.max_word > 447:
            return False, "P = %d reads word %d" % (positions, sector.max_word)
        details.append("P = %d: %d outputs, last word %d" % (positions, output.size, sector.max_word))
    return True, ", ".join(details)


@check
def final_pass_independent_of_positions():
    samples, tracks = random_sector(3)
    outputs = [model.combine(model.Sector(samples, tracks, p), large_taps(), [100, 0, 90, 66], 13)
               for p in (4, 5, 6)]
    differ = int((outputs[0] != outputs[1]).sum() + (outputs[0] != outputs[2]).sum())
    return differ == 0, "%d outputs differ between P = 4, 5 and 6" % differ


# DETECTOR RANGE

@check
def output_limit_at_low_rail():
    # Every read at -32 and one tap of 96 per read, so each short sample is -127 where that tap's
    # decision is -1 and -128 elsewhere. The rounded sum is then -128 or -127, and -128 must not leave.
    rng = np.random.default_rng(10)
    samples = np.full((model.READS, model.SECTOR_POSITIONS), -32)
    tracks = rng.integers(0, 2, size=(model.TRACKS, model.SECTOR_POSITIONS))
    taps = np.zeros(model.TAPS, dtype=np.int64)
    taps[[2, 17, 23, 38]] = 96
    weights = [59, 60, 69, 68]
    stats = {}
    output = model.combine(model.Sector(samples, tracks, 4), taps, weights, 15, stats)

    # position 35,840 reads as 0, which leaves z at -128 as a +1 does
    left, right = tracks[1], tracks[2]
    at_127 = [left == 0, right == 0, np.append(left[1:], 1) == 0, np.append(right[1:], 1) == 0]
    weight_at_127 = sum(w * low for w, low in zip(weights, at_127))
    limited = int((weight_at_127 < 128).sum())

    lows = int((output < -127).sum())
    if lows:
        return False, "%d outputs below -127, the lowest %d" % (lows, output.min())
    if not np.all(output == -127):
        return False, "outputs %d to %d, expected -127 everywhere" % (output.min(), output.max())
    if stats.get("output_limits") != limited:
        return False, "%s outputs counted as limited, expected %d" % (stats.get("output_limits"), limited)
    records = model.trace(samples, tracks, 7, taps, 15, 0, 4, 100, True, weights)
    slow = [o for record in records for o in record["output"]]
    if min(slow) < -127:
        return False, "the group trace of slice 7 gives %d" % min(slow)
    return True, "%d of 35,840 raised from -128, %d already at -127" % (limited, 35840 - limited)


# CANCEL BOUND

@check
def cancel_bound_full_scale():
    taps = np.array([8191] * 20 + [-8192] * 20)
    samples = np.array([[-32] * 35840, [31] * 35840, [-32] * 35840, [31] * 35840])
    tracks = np.ones((3, 35840), dtype=np.int64)
    sector = model.Sector(samples, tracks, 5)
    cleaned = model.cleaned(sector, taps, 15)
    low, high = model.signed_range(model.SUM_BITS)
    cancel = 256 * samples - cleaned
    peak = int(np.abs(cancel).max())
    middle = cleaned[:, 1000]
    expected = [256 * -32 - 81910, 256 * 31 - 81910, 256 * -32 + 81920, 256 * 31 + 81920]
    if list(middle) != expected:
        return False, "cleaned %s, expected %s" % (list(middle), expected)
    if cleaned.min() < low or cleaned.max() > high or peak > high:
        return False, "cleaned %d to %d, cancel peak %d outside 19 bits" % (cleaned.min(), cleaned.max(), peak)
    slice_taps = model.adapt_pass(sector, taps, 15, 0)
    return True, "cleaned %d to %d, cancel peak %d, pass ran to taps %d..%d" % (
        cleaned.min(), cleaned.max(), peak, slice_taps.min(), slice_taps.max())


# DECISION REGIONS

@check
def region_words_mapping():
    rng = np.random.default_rng(4)
    bits = rng.integers(0, 2, size=35840)
    regions = model.region_words(model.track_words(bits))
    controller = [int(w) for w in model.track_words(bits)]
    for s in range(8):
        for j in range(71):
            direct = 0
            for b in range(64):
                position = 4480 * s - 2 + 64 * j + b
                if 0 <= position < 35840 and bits[position]:
                    direct |= 1 << b
            if int(regions[s, j]) != direct:
                return False, "slice %d word %d is %016x, expected %016x" % (s, j, int(regions[s, j]), direct)
    for s in range(7):
        if regions[s, 70] != regions[s + 1, 0]:
            return False, "halo of slice %d differs from slice %d word 0" % (s, s + 1)
    if int(regions[7, 70]) != controller[559] >> 62:
        return False, "slice 7 word 70 is %016x" % int(regions[7, 70])
    return True, "568 words, halos and slice 7 word 70"


@check
def capture_words_and_banks():
    samples, tracks = random_sector(5)
    words = model.pack_samples(samples)
    if not np.array_equal(model.unpack_samples(words), samples):
        return False, "pack and unpack differ"
    if int((words >> np.uint64(60)).max()) != 0 or int(words[0, 0]) & 63 != samples[0, 0] & 63:
        return False, "word layout wrong"
    image, written = model.bank_image(words, tracks)
    used = set()
    for word in range(3584):
        banks = set()
        for read in range(4):
            location = model.sample_location(word, read)
            if location in used or location[2] >= 64 * read + 64:
                return False, "word %d read %d at %s" % (word, read, location)
            used.add(location)
            banks.add(location[1])
        if len(banks) != 4:
            return False, "word %d reads share a bank" % word
    expected = 8 * 7 * 256 + 8 * 3 * 71
    return int(written.sum()) == expected, "%d words written, expected %d" % (int(written.sum()), expected)


@check
def channel_reset_cut():
    # sector beat k at edge k, mark in lane 0, reset seen at the edge that samples beat k
    steady = [4] * model.DET_BEATS
    late = {8952: 3579, 8953: 3580, 8954: 3580, 8955: 3580, 8956: 3581, 8957: 3581, 8958: 3582, 8959: 3582}
    for beat, expected in late.items():
        got = model.cut_words(steady, beat)
        if got != expected:
            return False, "reset at beat %d kept %d words, expected %d" % (beat, got, expected)
    if model.cut_words(steady, 3) != 0 or model.cut_words(steady, model.DET_BEATS + 3) != model.SECTOR_WORDS:
        return False, "wrong count at the ends of the sector"

    # word by word: a word completed at edge k is in the FIFO at edge k + 3, before the reset edge or lost
    rng = np.random.default_rng(9)
    trials = 300
    for _ in range(trials):
        lane = int(rng.integers(0, 4))
        valid = rng.random(model.DET_BEATS + 400) >= rng.choice([0.0, 0.02, 0.3])
        offered = np.where(valid, 4, 0)
        offered[np.argmax(valid)] -= lane
        accepted = np.diff(np.minimum(np.cumsum(offered), model.SECTOR_POSITIONS), prepend=0)
        reset_edge = int(rng.integers(0, valid.size))
        complete = np.searchsorted(np.cumsum(accepted), 10 * np.arange(1, model.SECTOR_WORDS + 1))
        expected = int(np.sum(complete + 3 < reset_edge))
        got = model.cut_words(accepted, reset_edge)
        if got != expected:
            return False, "lane %d, reset edge %d: %d words, word by word %d" % (lane, reset_edge, got, expected)
    return True, "%d late-reset points and %d random cuts" % (len(late), trials)


# LMS LOOP

@check
def lms_delay_against_group_loop():
    samples, tracks = random_sector(6)
    cases = [(4, 0, 40), (5, 3, 40), (6, 7, 747)]
    mask, step = 11, 5
    for positions, slice_index, groups in cases:
        sector = model.Sector(samples, tracks, positions)
        fast = model.adapt_pass(sector, large_taps(), mask, step, groups)[slice_index]
        records = model.trace(samples, tracks, slice_index, large_taps(), mask, step, positions, groups)
        slow = np.array(records[-1]["updated"])
        if not np.array_equal(fast, slow):
            return False, "P = %d slice %d after %d groups: %d taps differ" % (
                positions, slice_index, groups, int((fast != slow).sum()))
    return True, ", ".join("P = %d slice %d %d groups" % c for c in cases)


@check
def final_pass_against_group_loop():
    samples, tracks = random_sector(7)
    weights = model.weights([-20, 6, 31, -44], 15)
    sector = model.Sector(samples, tracks, 6)
    fast = model.combine(sector, large_taps(), weights, 15)[7 * 4480:]
    records = model.trace(samples, tracks, 7, large_taps(), 15, 0, 6, None, True, weights)
    slow = np.array([o for record in records for o in record["output"]])
    return np.array_equal(fast, slow), "slice 7 at P = 6, %d outputs" % slow.size


@check
def averaging_rounding():
    cases = {3: 0, 4: 1, 11: 1, 12: 2, -4: 0, -5: -1, -12: -1, -13: -2,
             8 * 8191: 8191, -8 * 8192: -8192}
    for total, expected in cases.items():
        taps = np.zeros((8, 40), dtype=np.int64)
        taps[0, :] = total - 7 * (total // 8)
        taps[1:, :] = total // 8
        got = int(model.average(taps)[0])
        if got != expected:
            return False, "sum %d averaged to %d, expected %d" % (total, got, expected)
    rng = np.random.default_rng(8)
    taps = rng.integers(-8192, 8192, size=(8, 40))
    direct = [(int(taps[:, t].sum()) + 4) // 8 for t in range(40)]
    return list(model.average(taps)) == direct, "%d fixed sums and 40 random" % len(cases)


def main():
    passed = failed = 0
    for function in CHECKS:
        try:
            ok, detail = function()
        except Exception as error:
            ok, detail = False, "%s: %s" % (type(error).__name__, error)
            traceback.print_exc()
        print("%s %s: %s" % ("PASS" if ok else "FAIL", function.__name__, detail))
        passed += ok
        failed += not ok
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
