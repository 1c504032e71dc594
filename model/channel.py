"""Soft-bit channel for decoder stimulus."""

from statistics import NormalDist

import numpy as np

SOFT_LIMIT = 7

# Quantizer gain
# A noiseless bit 0 lands on +4, which leaves headroom up to +7 for the
# upper tail. Larger gains saturate most values and lose the reliability
# ordering that the Chase search depends on.
SOFT_GAIN = 4.0


def noise_for_raw_ber(raw_ber, gain=SOFT_GAIN):
    """Noise deviation (signal amplitude 1) for a hard-decision error rate.

    A soft value of 0 decides bit 0, so a bit 0 is wrong below -0.5/gain and
    a bit 1 below +0.5/gain. The target is the average of the two.
    """
    if raw_ber <= 0:
        return 0.0
    normal = NormalDist()

    def error_rate(sigma):
        wrong_zero = normal.cdf((-1 - 0.5 / gain) / sigma)
        wrong_one = normal.cdf((-1 + 0.5 / gain) / sigma)
        return 0.5 * (wrong_zero + wrong_one)

    low, high = 1e-3, 100.0
    for _ in range(100):
        middle = (low + high) / 2
        if error_rate(middle) < raw_ber:
            low = middle
        else:
            high = middle
    return (low + high) / 2


def soft_bits(bits, sigma, rng, gain=SOFT_GAIN):
    """4-bit soft values (-7..+7, positive = bit 0) for code bits."""
    bits = np.asarray(bits)
    level = 1.0 - 2.0 * bits
    received = level + sigma * rng.standard_normal(bits.shape)
    return np.clip(np.rint(received * gain), -SOFT_LIMIT, SOFT_LIMIT).astype(np.int64)


def hard_decisions(soft):
    return (np.asarray(soft) < 0).astype(np.uint8)


def flip_random_bits(bits, count, rng, strength=3):
    """Clean soft values with count random positions sent the wrong way."""
    bits = np.asarray(bits)
    soft = np.where(bits == 0, SOFT_LIMIT, -SOFT_LIMIT).astype(np.int64)
    flat = soft.reshape(-1)
    positions = rng.choice(flat.size, size=count, replace=False)
    flat[positions] = np.where(flat[positions] > 0, -strength, strength)
    return soft
