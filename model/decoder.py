"""Fixed-point Chase-Pyndiah decoder of the 64x64 product code.

Each half-iteration decodes every row (even k) or every column (odd k) with a
Chase search over the four least reliable positions, then turns the best and
competing metrics into an extrinsic value that is scaled by alpha and stored
in 6 bits for the next half-iteration. The arithmetic is the decoder's own,
integer for integer, so the RTL must match these results bit for bit.
"""

import numpy as np

from product_code import H_COLUMNS, N, SYNDROME_POSITION, syndrome

HALF_ITERATIONS = 16
EXTRINSIC_LIMIT = 31
CHANNEL_LIMIT = 7

# Scaling tables, index = half-iteration
# ALPHA[k] scales the extrinsic written for half-iteration k in units of
# 1/16 (ALPHA[0] is never used). BETA[k] is the fallback reliability of
# half-iteration k, in extrinsic steps before ALPHA (k = 15 writes decisions).
ALPHA = (0, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 16)
BETA = (6, 8, 10, 12, 14, 16, 18, 20, 22, 24, 26, 28, 30, 31, 31)

LEAST_RELIABLE = 4
PATTERNS = 1 << LEAST_RELIABLE
PATTERN_BITS = (np.arange(PATTERNS)[:, None] >> np.arange(LEAST_RELIABLE)) & 1
POSITIONS = np.arange(N)


def saturate(value, limit=EXTRINSIC_LIMIT):
    return np.clip(value, -limit, limit)


def scale_extrinsic(w, alpha):
    """sat6((w * alpha + 8) >>> 4)."""
    return saturate((w * alpha + 8) >> 4)


def siso(soft_in, beta):
    """Decode codewords along the last axis of soft_in (R', -31..+31).

    Returns the decision bits D and the extrinsic w before scaling.
    """
    soft_in = np.asarray(soft_in, dtype=np.int64)
    hard = (soft_in < 0).astype(np.int64)
    magnitude = np.abs(soft_in)

    # Least reliable positions, ties to the lower index
    key = magnitude * N + POSITIONS
    least = np.argsort(key, axis=-1)[..., :LEAST_RELIABLE]

    # Test patterns
    one_hot = (least[..., :, None] == POSITIONS).astype(np.int64)
    flips = np.einsum("ti,...ij->...tj", PATTERN_BITS, one_hot)
    candidates = hard[..., None, :] ^ flips

    # Hamming decoding on positions 0..62, then the overall parity
    check = syndrome(candidates)
    repair = (POSITIONS == SYNDROME_POSITION[check][..., None]) & (check[..., None] != 0)
    candidates = candidates ^ repair
    candidates[..., 63] = np.bitwise_xor.reduce(candidates[..., :63], axis=-1)

    # Metrics and decision, ties to the lowest pattern
    metric = np.sum(magnitude[..., None, :] * (candidates != hard[..., None, :]), axis=-1)
    best = np.argmin(metric, axis=-1)
    decision = np.take_along_axis(candidates, best[..., None, None], axis=-2)[..., 0, :]
    best_metric = np.take_along_axis(metric, best[..., None], axis=-1)

    # Competitor per position
    differs = candidates != decision[..., None, :]
    competitor = np.min(np.where(differs, metric[..., :, None], np.iinfo(np.int64).max), axis=-2)
    has_competitor = np.any(differs, axis=-2)

    sign = 1 - 2 * decision
    w = np.where(has_competitor, (competitor - best_metric) * sign - soft_in, beta * sign)
    return decision.astype(np.uint8), w


def decode(channel, alpha=ALPHA, beta=BETA, history=False):
    """Decode channel values (..., 64, 64), row r column c, -7..+7.

    Returns the 64x64 decision bits written in the last half-iteration. With
    history=True, also returns the decisions and stored extrinsic of every
    half-iteration (stored extrinsics are in row-column order).
    """
    channel = np.asarray(channel, dtype=np.int64)
    if channel.shape[-2:] != (N, N):
        raise ValueError("channel values must be 64x64")
    if np.any(np.abs(channel) > CHANNEL_LIMIT):
        raise ValueError("channel values outside -7..+7")

    extrinsic = np.zeros_like(channel)
    decisions = []
    extrinsics = []
    for k in range(HALF_ITERATIONS):
        columns = k % 2 == 1
        soft_in = saturate(channel + extrinsic)
        if columns:
            soft_in = np.swapaxes(soft_in, -1, -2)

        decision, w = siso(soft_in, beta[k] if k < len(beta) else 0)
        if columns:
            decision = np.swapaxes(decision, -1, -2)
            w = np.swapaxes(w, -1, -2)
        decisions.append(decision)

        if k < HALF_ITERATIONS - 1:
            extrinsic = scale_extrinsic(w, alpha[k + 1])
            extrinsics.append(extrinsic)

    if history:
        return decisions[-1], decisions, extrinsics
    return decisions[-1]


def settled_half_iteration(decisions):
    """First half-iteration from which the decisions no longer change."""
    final = decisions[-1]
    settled = len(decisions) - 1
    for k in range(len(decisions) - 2, -1, -1):
        if np.array_equal(decisions[k], final):
            settled = k
        else:
            break
    return settled
