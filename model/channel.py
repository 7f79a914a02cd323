import numpy as np

SECTOR_POSITIONS = 35840
EDGE = 2                                         # true bits beyond each end of the sector

# CHANNEL SETTINGS
OWN_RESPONSE = np.array([6.2, 12.0, 5.7])        # on d(p-1), d(p), d(p+1)
OWN_LOSS = 0.15                                  # own gain 1 - OWN_LOSS |o| / 128
LEFT_SHAPE = np.array([0.15, 0.55, 1.0, 0.6, 0.2])    # on d(p-2) .. d(p+2)
RIGHT_SHAPE = np.array([0.2, 0.6, 1.0, 0.5, 0.15])
COUPLING = 2.0                                   # neighbour peak at zero offset, sample steps
NOISE_SIGMA = 1.2                                # sample steps


def response(bits, shape, centre):
    """Sum of shape[i] d(p + i - centre) over the sector, from signs with EDGE margin."""
    result = np.zeros(SECTOR_POSITIONS)
    for i, h in enumerate(shape):
        start = EDGE + i - centre
        result += h * bits[start:start + SECTOR_POSITIONS]
    return result


def generate(seed, offsets, own_error_rate):
    """Seeded sector: reads (4, 35840), decisions (3, 35840) bits and ideal samples."""
    rng = np.random.default_rng(seed)
    truth = rng.integers(0, 2, size=(3, SECTOR_POSITIONS + 2 * EDGE))
    signs = 2 * truth - 1

    flips = rng.random(SECTOR_POSITIONS) < own_error_rate
    decisions = truth[:, EDGE:EDGE + SECTOR_POSITIONS].copy()
    decisions[0] ^= flips.astype(decisions.dtype)

    own = response(signs[0], OWN_RESPONSE, 1)
    left = response(signs[1], LEFT_SHAPE, 2)
    right = response(signs[2], RIGHT_SHAPE, 2)
    reads = np.zeros((len(offsets), SECTOR_POSITIONS), dtype=np.int64)
    for r, offset in enumerate(offsets):
        gain = 1.0 - OWN_LOSS * abs(offset) / 128
        analog = (gain * own
                  + COUPLING * (1 - offset / 128) * left
                  + COUPLING * (1 + offset / 128) * right
                  + NOISE_SIGMA * rng.standard_normal(SECTOR_POSITIONS))
        reads[r] = np.clip(np.rint(analog), -32, 31).astype(np.int64)

    ideal = response(signs[0], np.array([6.0, 12.0, 6.0]), 1)
    return {"reads": reads, "decisions": decisions, "ideal": ideal,
            "errors": int(flips.sum())}


def alternate(seed):
    """A second decision set (3, 35840) of random bits."""
    return np.random.default_rng(seed).integers(0, 2, size=(3, SECTOR_POSITIONS))
