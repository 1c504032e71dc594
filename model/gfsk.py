"""GFSK modulator for ADC stimulus (BT 0.5, h 0.5, 8 samples per symbol)."""

import numpy as np

SAMPLE_RATE = 3.6e6
SAMPLES_PER_SYMBOL = 8
MODULATION_INDEX = 0.5
BANDWIDTH_TIME = 0.5
PREAMBLE_SYMBOLS = 32
SYNC_WORD = 0x1ACFFC1D
ADC_MIN = -512
ADC_MAX = 511


def frame_symbols(code_bits, sync_word=SYNC_WORD):
    """Preamble 1,0,1,0..., the sync word MSB first, then the code bits."""
    preamble = [(i + 1) % 2 for i in range(PREAMBLE_SYMBOLS)]
    sync = [(sync_word >> (31 - i)) & 1 for i in range(32)]
    body = np.asarray(code_bits, dtype=np.uint8).reshape(-1)
    return np.concatenate([np.array(preamble + sync, dtype=np.uint8), body])


def gaussian_taps():
    # Gaussian of the frequency pulse, truncated to three symbols
    sigma = np.sqrt(np.log(2)) / (2 * np.pi * BANDWIDTH_TIME) * SAMPLES_PER_SYMBOL
    half = 3 * SAMPLES_PER_SYMBOL // 2
    time = np.arange(-half, half + 1)
    taps = np.exp(-0.5 * (time / sigma) ** 2)
    return taps / taps.sum()


def modulate(symbols, offset_hz=0.0, snr_db=None, amplitude=400.0, rng=None,
             lead_in=0, tail_symbols=8):
    """10-bit I and Q samples of a symbol sequence.

    Bit 0 moves the phase forward (+112.5 kHz), bit 1 backward. lead_in
    samples of noise alone come first, and alternating tail symbols follow
    so that the filter does not cut the last symbol short. snr_db is the
    signal-to-noise ratio per complex sample.
    """
    symbols = np.asarray(symbols, dtype=np.int64)
    tail = np.arange(tail_symbols) % 2
    levels = 1.0 - 2.0 * np.concatenate([symbols, tail])
    frequency = np.convolve(np.repeat(levels, SAMPLES_PER_SYMBOL), gaussian_taps(), mode="same")

    step = np.pi * MODULATION_INDEX * frequency / SAMPLES_PER_SYMBOL
    step += 2 * np.pi * offset_hz / SAMPLE_RATE
    phase = np.cumsum(step)
    signal = amplitude * np.exp(1j * phase)
    signal = np.concatenate([np.zeros(lead_in, dtype=complex), signal])

    if snr_db is not None:
        if rng is None:
            raise ValueError("noise needs a seeded generator")
        sigma = amplitude / np.sqrt(2 * 10 ** (snr_db / 10))
        signal = signal + sigma * (rng.standard_normal(signal.size)
                                   + 1j * rng.standard_normal(signal.size))

    in_phase = np.clip(np.rint(signal.real), ADC_MIN, ADC_MAX).astype(np.int64)
    quadrature = np.clip(np.rint(signal.imag), ADC_MIN, ADC_MAX).astype(np.int64)
    return in_phase, quadrature


def discriminate(in_phase, quadrature, start=0):
    """Hard symbols by phase difference summed over each symbol (test aid)."""
    samples = np.asarray(in_phase, dtype=float) + 1j * np.asarray(quadrature, dtype=float)
    turn = np.angle(samples[1:] * np.conj(samples[:-1]))
    turn = np.concatenate([[0.0], turn])[start:]
    count = turn.size // SAMPLES_PER_SYMBOL
    per_symbol = turn[:count * SAMPLES_PER_SYMBOL].reshape(count, SAMPLES_PER_SYMBOL).sum(axis=1)
    return (per_symbol < 0).astype(np.uint8)
