import numpy as np

# SIZES
SLICES = 8
READS = 4
TRACKS = 3                     # own, left, right
SLICE_POSITIONS = 4480
SECTOR_POSITIONS = SLICES * SLICE_POSITIONS
SLICE_WORDS = SLICE_POSITIONS // 10
SECTOR_WORDS = SECTOR_POSITIONS // 10
TRACK_WORDS = SECTOR_POSITIONS // 64
TRACK_WORDS_PER_SLICE = SLICE_POSITIONS // 64
REGION_WORDS = TRACK_WORDS_PER_SLICE + 1
REGION_BASE = (0, 72, 144)     # own, left, right
SAMPLE_BANKS = 7
DECISION_BANK = 7
BANK_DEPTH = 256
TAPS_PER_READ = 10
TAPS = READS * TAPS_PER_READ
DET_BEATS = SECTOR_POSITIONS // 4
CUT_EDGES = 4                  # ch_clk edges from the last sample kept to the reset edge

# FORMATS
SAMPLE_BITS = 6
TAP_BITS = 14
SUM_BITS = 19
ERROR_BITS = 10
GRADIENT_BITS = 13
SHORT_BITS = 8
OUT_BITS = 8
OUT_LOW = -127                 # the detector takes no -128
TAP_SUM_BITS = 17
TARGET = (6, 12, 6)
LMS_DELAY = 3                  # group m sees updates of groups 0..m-3


def signed_range(bits):
    return -(1 << (bits - 1)), (1 << (bits - 1)) - 1


def sat(value, bits):
    low, high = signed_range(bits)
    return np.clip(value, low, high)


def to_signed(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >= 1 << (bits - 1), value - (1 << bits), value)


def group_count(positions):
    """Groups per pass, ceil(4480 / P)."""
    return -(-SLICE_POSITIONS // positions)


def mask_bits(mask):
    return np.array([(mask >> r) & 1 for r in range(READS)], dtype=bool)


# OFFSET WEIGHTS

def weights(offsets, mask):
    """Four 9-bit weights summing to 256 from signed offsets and a read mask."""
    quality = [128 - min(abs(int(o)), 127) if (mask >> r) & 1 else 0
               for r, o in enumerate(offsets)]
    total = sum(quality)
    if total == 0:
        raise ValueError("empty read mask")
    result = [256 * q // total for q in quality]
    largest = max(range(READS), key=lambda r: (result[r], -r))
    result[largest] += 256 - sum(result)
    return result


# CAPTURE WORDS AND BANKS

def pack_samples(samples):
    """Samples (reads, 35840) to sample words (reads, 3584), ten per word."""
    samples = np.asarray(samples, dtype=np.int64)
    fields = (samples.reshape(samples.shape[:-1] + (-1, 10)) & 63).astype(np.uint64)
    shifts = (6 * np.arange(10)).astype(np.uint64)
    return np.bitwise_or.reduce(fields << shifts, axis=-1)


def unpack_samples(words):
    words = np.asarray(words, dtype=np.uint64)
    shifts = (6 * np.arange(10)).astype(np.uint64)
    fields = (words[..., None] >> shifts) & np.uint64(63)
    return to_signed(fields.astype(np.int64), SAMPLE_BITS).reshape(words.shape[:-1] + (-1,))


def sample_location(word, read):
    """Sector word W of read r to (slice, bank, address)."""
    slice_index, local = divmod(int(word), SLICE_WORDS)
    return slice_index, (local + read) % SAMPLE_BANKS, 64 * read + local // SAMPLE_BANKS


def cut_words(accepted, reset_edge):
    """Words a capture keeps when ch_rst_n is first seen low at ch_clk edge reset_edge.

    accepted[k] is the number of sector samples the capture accepted at edge k. Samples accepted at
    reset_edge - 4 and earlier count, in whole words, and 3584 means the capture ended with OK.
    """
    kept = int(np.sum(np.asarray(accepted, dtype=np.int64)[:max(reset_edge - CUT_EDGES + 1, 0)]))
    return min(kept, SECTOR_POSITIONS) // 10


def track_words(bits):
    """Decision bits (35840,) to the 560 controller words."""
    bits = np.asarray(bits, dtype=np.uint64).reshape(TRACK_WORDS, 64)
    return np.bitwise_or.reduce(bits << np.arange(64, dtype=np.uint64), axis=-1)


def track_bits(words):
    words = np.asarray(words, dtype=np.uint64)
    bits = (words[..., None] >> np.arange(64, dtype=np.uint64)) & np.uint64(1)
    return bits.reshape(words.shape[:-1] + (-1,)).astype(np.int64)


def region_words(words):
    """Controller words (560,) to region words (8, 71) as the loader writes them."""
    words = [int(w) for w in words]
    regions = np.zeros((SLICES, REGION_WORDS), dtype=np.uint64)
    carry = 0
    for i, word in enumerate(words):
        region = ((word << 2) | carry) & ((1 << 64) - 1)
        carry = word >> 62
        slice_index, j = divmod(i, TRACK_WORDS_PER_SLICE)
        regions[slice_index, j] = region
        if j == 0 and slice_index > 0:
            regions[slice_index - 1, TRACK_WORDS_PER_SLICE] = region
    regions[SLICES - 1, TRACK_WORDS_PER_SLICE] = carry
    return regions


def bank_image(sample_words, tracks):
    """Bank contents (8 slices, 8 banks, 256) and a written flag, from sample words (4, 3584) and tracks (3, 35840)."""
    image = np.zeros((SLICES, SAMPLE_BANKS + 1, BANK_DEPTH), dtype=np.uint64)
    written = np.zeros(image.shape, dtype=bool)
    for read in range(READS):
        for word in range(SECTOR_WORDS):
            s, bank, address = sample_location(word, read)
            image[s, bank, address] = sample_words[read][word]
            written[s, bank, address] = True
    for track in range(TRACKS):
        regions = region_words(track_words(tracks[track]))
        base = REGION_BASE[track]
        image[:, DECISION_BANK, base:base + REGION_WORDS] = regions
        written[:, DECISION_BANK, base:base + REGION_WORDS] = True
    return image, written


# STREAM FORMATS

def channel_beats(samples):
    """One read's samples to 8960 beats of four 6-bit lanes."""
    lanes = (np.asarray(samples, dtype=np.int64).reshape(-1, 4) & 63)
    return (lanes << (6 * np.arange(4))).sum(axis=1)


def det_beats(outputs):
    """Outputs (35840,) to 8960 det_data beats."""
    lanes = (np.asarray(outputs, dtype=np.int64).reshape(-1, 4) & 255)
    return (lanes << (8 * np.arange(4))).sum(axis=1)


def checksum(beats):
    total = 0
    for beat in beats:
        total = ((total << 1) | (total >> 31)) & 0xFFFFFFFF
        total ^= int(beat)
    return total


# SLICE WINDOWS

class Sector:
    """Per-slice group windows of one sector's samples and decisions at P positions."""

    def __init__(self, samples, tracks, positions=5):
        self.positions = positions
        self.groups = group_count(positions)
        local = np.arange(self.groups * positions).reshape(self.groups, positions)
        self.valid = local < SLICE_POSITIONS

        # samples through the sample words
        words = pack_samples(samples)
        word = np.where(self.valid, local // 10, 0)
        self.max_word = int(word.max())
        if self.max_word >= SLICE_WORDS:
            raise AssertionError("lane reads word %d" % self.max_word)
        field = (6 * (local % 10)).astype(np.uint64)
        self.samples = np.zeros((SLICES, READS, self.groups, positions), dtype=np.int64)
        for s in range(SLICES):
            raw = (words[:, SLICE_WORDS * s + word] >> field) & np.uint64(63)
            self.samples[s] = np.where(self.valid, to_signed(raw.astype(np.int64), SAMPLE_BITS), 0)

        # decisions through the region words
        region_bits = np.stack([track_bits(region_words(track_words(tracks[t]))) for t in range(TRACKS)])

        def window(track, k):
            result = np.zeros((SLICES, self.groups, positions), dtype=np.int64)
            for s in range(SLICES):
                bit = region_bits[track, s, local + k + 2]
                position = SLICE_POSITIONS * s + local + k
                inside = (position >= 0) & (position < SECTOR_POSITIONS) & self.valid
                result[s] = np.where(inside, 2 * bit - 1, 0)
            return result

        self.neighbours = np.stack([window(n, k) for n in (1, 2) for k in range(-2, 3)], axis=-1)
        own = [window(0, k) for k in (-1, 0, 1)]
        self.reference = 256 * (TARGET[0] * own[0] + TARGET[1] * own[1] + TARGET[2] * own[2])

    def flatten(self, values):
        """Group-ordered values (..., 8, G, P) to sector order (..., 35840)."""
        shape = values.shape[:-3]
        values = values.reshape(shape + (SLICES, -1))[..., :SLICE_POSITIONS]
        return values.reshape(shape + (SECTOR_POSITIONS,))


def taps_by_slice(taps):
    taps = np.asarray(taps, dtype=np.int64)
    if taps.shape == (TAPS,):
        taps = np.broadcast_to(taps, (SLICES, TAPS))
    return taps.reshape(SLICES, READS, TAPS_PER_READ).copy()


def check_range(values, bits, name):
    low, high = signed_range(bits)
    if values.min() < low or values.max() > high:
        raise AssertionError("%s outside %d bits" % (name, bits))


# ADAPTATION

def adapt_pass(sector, taps, mask, step, groups=None, stats=None):
    """One adaptation pass; returns every slice's taps (8, 40) before averaging.

    A dict given as stats gets counts of saturated errors and tap updates added to it.
    """
    current = taps_by_slice(taps)
    error_low, error_high = signed_range(ERROR_BITS)
    tap_low, tap_high = signed_range(TAP_BITS)
    error_clips = tap_clips = 0
    active = mask_bits(mask)[None, :, None]
    samples = sector.samples * mask_bits(mask)[None, :, None, None]
    count = sector.groups if groups is None else groups

    # group m is cancelled with the taps after group m - 3's update
    history = [current] * LMS_DELAY
    for m in range(count):
        used = history[0]
        window = sector.neighbours[:, m]
        cancel = used @ window.transpose(0, 2, 1)
        check_range(cancel, SUM_BITS, "cancel")
        cleaned = 256 * samples[:, :, m] - cancel
        error = (cleaned - sector.reference[:, None, m]) >> 4
        if stats is not None:
            error_clips += int((((error < error_low) | (error > error_high)) & active & sector.valid[m]).sum())
        error = sat(error, ERROR_BITS) * sector.valid[m]
        gradient = error @ window
        check_range(gradient, GRADIENT_BITS, "gradient")
        updated = current + ((gradient + ((1 << step) >> 1)) >> step)
        if stats is not None:
            tap_clips += int((((updated < tap_low) | (updated > tap_high)) & active).sum())
        current = np.where(active, sat(updated, TAP_BITS), current)
        history = history[1:] + [current]

    if stats is not None:
        stats["error_saturations"] = stats.get("error_saturations", 0) + error_clips
        stats["tap_saturations"] = stats.get("tap_saturations", 0) + tap_clips

    return current.reshape(SLICES, TAPS)


def average(per_slice):
    """Averaged taps (40,) from every slice's taps (8, 40)."""
    total = np.asarray(per_slice, dtype=np.int64).sum(axis=0)
    check_range(total, TAP_SUM_BITS, "tap sum")
    return (total + 4) >> 3


# FINAL PASS

def cleaned(sector, taps, mask):
    """Cleaned samples y (4, 35840) with frozen taps, zero for reads outside the mask."""
    taps = np.asarray(taps, dtype=np.int64).reshape(READS, TAPS_PER_READ)
    cancel = np.einsum("rt,sglt->rsgl", taps, sector.neighbours)
    check_range(cancel, SUM_BITS, "cancel")
    samples = sector.samples.transpose(1, 0, 2, 3) * mask_bits(mask)[:, None, None, None]
    result = 256 * samples - cancel
    return sector.flatten(result * sector.valid) * mask_bits(mask)[:, None]


def short_samples(sector, taps, mask):
    """Short samples z (4, 35840)."""
    return sat(cleaned(sector, taps, mask) >> 6, SHORT_BITS) * mask_bits(mask)[:, None]


def combine(sector, taps, read_weights, mask, stats=None):
    """Final pass outputs (35840,) from frozen taps and the four weights.

    A dict given as stats gets the count of outputs raised from -128 to -127.
    """
    short = short_samples(sector, taps, mask)
    total = np.asarray(read_weights, dtype=np.int64) @ short
    output = (total + 128) >> 8
    check_range(output, OUT_BITS, "output")
    if stats is not None:
        stats["output_limits"] = stats.get("output_limits", 0) + int((output < OUT_LOW).sum())
    return np.maximum(output, OUT_LOW)


def run(samples, tracks, taps, mask, step, passes, offsets, positions=5):
    """Adaptation passes then the final pass; returns a dict of every intermediate result."""
    sector = Sector(samples, tracks, positions)
    taps = np.asarray(taps, dtype=np.int64)
    result = {"slice_taps": [], "taps": [taps], "stats": {}}
    for _ in range(passes):
        per_slice = adapt_pass(sector, taps, mask, step, stats=result["stats"])
        taps = average(per_slice)
        result["slice_taps"].append(per_slice)
        result["taps"].append(taps)
    result["weights"] = weights(offsets, mask)
    low, high = signed_range(SHORT_BITS)
    shifted = cleaned(sector, taps, mask) >> 6
    result["stats"]["short_saturations"] = int(((shifted < low) | (shifted > high)).sum())
    result["output"] = combine(sector, taps, result["weights"], mask, result["stats"])
    return result


# GROUP TRACE

def trace(samples, tracks, slice_index, taps, mask, step=0, positions=5, groups=None,
          final=False, read_weights=None):
    """Slow group-by-group run of one slice; returns one record per group."""
    samples = [[int(v) for v in row] for row in np.asarray(samples)]
    tracks = [[int(v) for v in row] for row in np.asarray(tracks)]
    taps = [int(v) for v in np.asarray(taps).reshape(TAPS)]
    count = group_count(positions) if groups is None else groups
    active = [(mask >> r) & 1 for r in range(READS)]
    base = SLICE_POSITIONS * slice_index

    def decision(track, position):
        if position < 0 or position >= SECTOR_POSITIONS:
            return 0
        return 1 if tracks[track][position] else -1

    def clamp(value, bits):
        low, high = signed_range(bits)
        return max(low, min(high, value))

    states = [list(taps)]
    records = []
    for m in range(count):
        used = taps if final else states[max(0, m - 2)]
        record = {"group": m, "taps": list(used), "position": [], "x": [], "cancel": [],
                  "cleaned": [], "error": [], "short": [], "output": []}
        gradient = [0] * TAPS
        for lane in range(positions):
            local = m * positions + lane
            if local >= SLICE_POSITIONS:
                continue
            p = base + local
            record["position"].append(p)
            ref = sum(TARGET[i] * decision(0, p - 1 + i) for i in range(3))
            xs, cs, ys, es, zs = [], [], [], [], []
            for r in range(READS):
                x = samples[r][p] if active[r] else 0
                c = sum(used[10 * r + 5 * n + k + 2] * decision(1 + n, p + k)
                        for n in range(2) for k in range(-2, 3))
                y = 256 * x - c
                e = clamp((y - 256 * ref) >> 4, ERROR_BITS)
                z = clamp(y >> 6, SHORT_BITS) if active[r] else 0
                for n in range(2):
                    for k in range(-2, 3):
                        gradient[10 * r + 5 * n + k + 2] += e * decision(1 + n, p + k)
                xs.append(x)
                cs.append(c)
                ys.append(y)
                es.append(e)
                zs.append(z)
            record["x"].append(xs)
            record["cancel"].append(cs)
            record["cleaned"].append(ys)
            record["error"].append(es)
            record["short"].append(zs)
            if final:
                total = sum(read_weights[r] * zs[r] for r in range(READS))
                record["output"].append(max((total + 128) >> 8, OUT_LOW))
        if not final:
            record["gradient"] = gradient
            updated = [clamp(states[-1][t] + ((gradient[t] + ((1 << step) >> 1)) >> step), TAP_BITS) if active[t // 10]
                       else states[-1][t] for t in range(TAPS)]
            states.append(updated)
            record["updated"] = updated
        records.append(record)
    return records


def format_trace(records):
    """Text lines of a trace, one block per group."""
    lines = []
    for record in records:
        lines.append("group %d" % record["group"])
        lines.append("  taps used  " + " ".join(str(v) for v in record["taps"]))
        for i, p in enumerate(record["position"]):
            line = "  p %5d  x %s  c %s  y %s  e %s" % (
                p, record["x"][i], record["cancel"][i], record["cleaned"][i], record["error"][i])
            if record["output"]:
                line += "  z %s  o %d" % (record["short"][i], record["output"][i])
            lines.append(line)
        if "gradient" in record:
            lines.append("  gradient   " + " ".join(str(v) for v in record["gradient"]))
            lines.append("  updated    " + " ".join(str(v) for v in record["updated"]))
    return lines
