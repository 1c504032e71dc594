#!/usr/bin/env python3
"""Self-test of the model and of the committed vector files."""

import os
import sys
import time

import numpy as np

import channel
import decoder
import generate
import gfsk
import hexfiles
import product_code

TEST_SEED = 0x7E57
FER_POINTS = (0.010, 0.020, 0.025, 0.030, 0.035, 0.040, 0.045, 0.050)
FER_BLOCKS = 40


class Results:
    def __init__(self):
        self.failures = 0

    def report(self, passed, name, detail=""):
        print(f"{'PASS' if passed else 'FAIL'}  {name}" + (f"  ({detail})" if detail else ""))
        if not passed:
            self.failures += 1


# Straight reading of the decoder arithmetic
# Written with plain integers and loops, apart from the vectorized model, so
# that a slip in the array code shows up as a mismatch.
def reference_columns():
    columns = [v for v in range(64) if bin(v).count("1") >= 2][:57]
    return columns + [1 << (j - 57) for j in range(57, 63)]


REFERENCE_H = reference_columns()


def reference_siso(soft_in, beta):
    n = len(soft_in)
    hard = [1 if v < 0 else 0 for v in soft_in]
    magnitude = [abs(v) for v in soft_in]
    least = sorted(range(n), key=lambda j: (magnitude[j], j))[:4]

    candidates = []
    metrics = []
    for t in range(16):
        z = list(hard)
        for i in range(4):
            if (t >> i) & 1:
                z[least[i]] ^= 1
        s = 0
        for j in range(63):
            if z[j]:
                s ^= REFERENCE_H[j]
        if s != 0:
            z[REFERENCE_H.index(s)] ^= 1
        z[63] = 0
        for j in range(63):
            z[63] ^= z[j]
        candidates.append(z)
        metrics.append(sum(magnitude[j] for j in range(n) if z[j] != hard[j]))

    best = min(range(16), key=lambda t: (metrics[t], t))
    decision = candidates[best]
    w = []
    for j in range(n):
        sign = 1 if decision[j] == 0 else -1
        rivals = [metrics[t] for t in range(16) if candidates[t][j] != decision[j]]
        if rivals:
            w.append((min(rivals) - metrics[best]) * sign - soft_in[j])
        else:
            w.append(beta * sign)
    return decision, w


def reference_decode(channel_values):
    c = [[int(v) for v in row] for row in channel_values]
    e = [[0] * 64 for _ in range(64)]
    decision = None
    for k in range(16):
        soft_in = [[max(-31, min(31, c[r][col] + e[r][col])) for col in range(64)] for r in range(64)]
        new_e = [[0] * 64 for _ in range(64)]
        decision = [[0] * 64 for _ in range(64)]
        beta = decoder.BETA[k] if k < 15 else 0
        for index in range(64):
            if k % 2 == 0:
                line = soft_in[index]
            else:
                line = [soft_in[r][index] for r in range(64)]
            d, w = reference_siso(line, beta)
            for j in range(64):
                r, col = (index, j) if k % 2 == 0 else (j, index)
                decision[r][col] = d[j]
                if k < 15:
                    new_e[r][col] = max(-31, min(31, (w[j] * decoder.ALPHA[k + 1] + 8) // 16))
        e = new_e
    return np.array(decision, dtype=np.uint8)


def check_columns(results):
    h = product_code.H_COLUMNS
    first = [3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, 17]
    passed = (list(h[:12]) == first and len(set(h[:63].tolist())) == 63
              and list(h[:63]) == REFERENCE_H and h[63] == 0)
    results.report(passed, "parity-check columns", "57 values of weight 2 or more, then 1, 2, 4, 8, 16, 32")


def check_encoder(results, rng):
    payloads = rng.integers(0, 2, (64, 57, 57), dtype=np.uint8)
    blocks = product_code.encode_block(payloads)
    bad = sum(sum(product_code.block_check(b)) for b in blocks)
    kept = all(np.array_equal(product_code.payload_of(b), p) for b, p in zip(blocks, payloads))
    results.report(bad == 0 and kept, "encoder", f"64 random blocks, {bad} rows or columns not codewords")

    flipped = blocks[0].copy()
    flipped[rng.integers(64), rng.integers(64)] ^= 1
    results.report(product_code.block_check(flipped) == (1, 1), "encoder check sees one flipped bit",
                   f"bad rows and columns {product_code.block_check(flipped)}")

    round_trip = all(np.array_equal(product_code.unpack_payload(product_code.pack_payload(p)), p)
                     for p in payloads[:8])
    results.report(round_trip, "payload packing round trip", "102 words, padding zero")


def check_files(results, folder, corrupt):
    try:
        blocks = []
        for number in range(generate.BLOCKS):
            rows = hexfiles.read_words(os.path.join(folder, f"codeword_{number:02d}.hex"), 16)
            block = hexfiles.rows_to_block(rows)
            if corrupt and number == 0:
                block[5, 9] ^= 1
            blocks.append(block)
            payload = product_code.unpack_payload(
                hexfiles.read_words(os.path.join(folder, f"payload_{number:02d}.hex"), 8))
            bad = product_code.block_check(block)
            if bad != (0, 0):
                results.report(False, f"codeword_{number:02d}.hex", f"rows, columns not codewords: {bad}")
            if not np.array_equal(payload, product_code.payload_of(block)):
                results.report(False, f"payload_{number:02d}.hex", "does not match the codeword")
        expected = product_code.encode_block(generate.random_payloads())
        same = np.array_equal(np.array(blocks), expected)
        results.report(same, f"codeword and payload files in {folder}",
                       f"{generate.BLOCKS} blocks, rows and columns codewords, rebuilt from the seed")

        mismatches = []
        inputs = []
        for number in range(len(generate.DECODER_CASES)):
            soft = hexfiles.buffer_to_soft(
                hexfiles.read_words(os.path.join(folder, f"decin_{number:02d}.hex"), 16))
            wanted = product_code.unpack_payload(
                hexfiles.read_words(os.path.join(folder, f"decout_{number:02d}.hex"), 8))
            inputs.append(soft)
            if not np.array_equal(product_code.payload_of(decoder.decode(soft)), wanted):
                mismatches.append(number)
        results.report(not mismatches, "decout files equal the model's decoding of decin",
                       f"{len(generate.DECODER_CASES)} cases, mismatches {mismatches}")
        return inputs
    except (OSError, ValueError) as error:
        results.report(False, f"vector files in {folder}", str(error))
        return []


def check_reference(results, rng, inputs):
    samples = [rng.integers(-31, 32, (300, 64)), rng.integers(-2, 3, (300, 64)),
               np.zeros((4, 64), dtype=np.int64), rng.choice([-31, 31], (100, 64))]
    beta = 17
    mismatches = 0
    count = 0
    for batch in samples:
        decision, w = decoder.siso(batch, beta)
        for row, d, extrinsic in zip(batch, decision, w):
            ref_d, ref_w = reference_siso([int(v) for v in row], beta)
            count += 1
            if list(d) != ref_d or list(extrinsic) != ref_w:
                mismatches += 1
    results.report(mismatches == 0, "array SISO against plain reference",
                   f"{count} codewords, {mismatches} mismatches")

    # Whole decodes are slow in plain Python, so take two cases
    for number in (6, 10):
        if number < len(inputs):
            same = np.array_equal(reference_decode(inputs[number]), decoder.decode(inputs[number]))
            results.report(same, f"plain reference decode of decin_{number:02d}", "16 half-iterations")


def check_decoding(results, rng):
    payloads = rng.integers(0, 2, (20, 57, 57), dtype=np.uint8)
    blocks = product_code.encode_block(payloads)
    soft = np.array([channel.flip_random_bits(b, 20, rng) for b in blocks])
    decided = decoder.decode(soft)
    recovered = sum(np.array_equal(product_code.payload_of(d), p) for d, p in zip(decided, payloads))
    results.report(recovered == 20, "20 random errors corrected", f"{recovered} of 20 blocks")

    soft = channel.soft_bits(blocks, channel.noise_for_raw_ber(0.030), rng)
    raw = np.mean(channel.hard_decisions(soft) != blocks)
    decided = decoder.decode(soft)
    recovered = sum(np.array_equal(product_code.payload_of(d), p) for d, p in zip(decided, payloads))
    results.report(recovered >= 18, "blocks at raw BER 3%",
                   f"measured raw BER {100 * raw:.2f}%, {recovered} of 20 payloads recovered")


def frame_error_table(rng):
    print()
    print("  raw BER   measured   frame errors   bit errors after decoding")
    for point in FER_POINTS:
        payloads = rng.integers(0, 2, (FER_BLOCKS, 57, 57), dtype=np.uint8)
        blocks = product_code.encode_block(payloads)
        soft = channel.soft_bits(blocks, channel.noise_for_raw_ber(point), rng)
        raw = np.mean(channel.hard_decisions(soft) != blocks)
        decided = product_code.payload_of(decoder.decode(soft))
        errors = np.sum(decided != payloads, axis=(1, 2))
        print(f"  {100 * point:6.1f}%  {100 * raw:8.2f}%  {np.count_nonzero(errors):5d} of {FER_BLOCKS}"
              f"   {np.sum(errors) / errors.size / product_code.PAYLOAD_BITS:.2e}")
    print()


def check_gfsk(results, rng):
    block = product_code.encode_block(rng.integers(0, 2, (57, 57), dtype=np.uint8))
    symbols = gfsk.frame_symbols(block)
    worst = 0
    for offset in (-30e3, 0.0, 30e3):
        in_phase, quadrature = gfsk.modulate(symbols, offset, 20.0, rng=rng)
        received = gfsk.discriminate(in_phase, quadrature)[:symbols.size]
        worst = max(worst, int(np.count_nonzero(received != symbols)))
    span = int(max(np.max(np.abs(in_phase)), np.max(np.abs(quadrature))))
    results.report(worst == 0 and span <= 512, "GFSK frame through a plain discriminator",
                   f"20 dB, offsets -30/0/+30 kHz, worst {worst} symbol errors of {symbols.size}")


def run(folder, corrupt=False):
    start = time.time()
    rng = np.random.default_rng(TEST_SEED)
    results = Results()

    check_columns(results)
    check_encoder(results, rng)
    inputs = check_files(results, folder, corrupt)
    check_reference(results, rng, inputs)
    check_decoding(results, rng)
    check_gfsk(results, rng)
    frame_error_table(rng)

    print(f"{results.failures} failures, {time.time() - start:.1f} s")
    print("SELFTEST PASS" if results.failures == 0 else "SELFTEST FAIL")
    return 0 if results.failures == 0 else 1


if __name__ == "__main__":
    import argparse
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--corrupt", action="store_true")
    arguments = parser.parse_args()
    sys.exit(run(arguments.cases, arguments.corrupt))
