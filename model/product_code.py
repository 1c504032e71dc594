"""Extended Hamming (64,57) product code and the payload layout."""

import numpy as np

N = 64
K = 57
PAYLOAD_BITS = K * K
PAYLOAD_WORDS = (PAYLOAD_BITS + 31) // 32

# Parity-check columns
# Positions 0..56 take the 6-bit values with two or more bits set, in
# increasing order, and 57..62 the single-bit values. Position 63 is the
# overall parity and has no column (0 here), so it never enters a syndrome.
H_COLUMNS = np.array(
    [v for v in range(64) if bin(v).count("1") >= 2]
    + [1 << i for i in range(6)]
    + [0],
    dtype=np.int64,
)
assert len(H_COLUMNS) == N

# Syndrome to position, for positions 0..62 (entry 0 unused)
SYNDROME_POSITION = np.zeros(64, dtype=np.int64)
SYNDROME_POSITION[H_COLUMNS[:63]] = np.arange(63)


def syndrome(bits):
    """Syndrome over positions 0..62 of the last axis (6-bit integer)."""
    bits = np.asarray(bits, dtype=np.int64)
    return np.bitwise_xor.reduce(bits * H_COLUMNS, axis=-1)


def encode_row(info):
    """Encode 57 information bits on the last axis into 64 code bits."""
    info = np.asarray(info, dtype=np.uint8)
    check = syndrome(np.concatenate(
        [info, np.zeros(info.shape[:-1] + (N - K,), dtype=np.uint8)], axis=-1))
    parity_bits = (check[..., None] >> np.arange(6)) & 1
    word = np.concatenate([info, parity_bits.astype(np.uint8)], axis=-1)
    overall = np.bitwise_xor.reduce(word, axis=-1)
    return np.concatenate([word, overall[..., None]], axis=-1).astype(np.uint8)


def encode_block(payload):
    """Encode a 57x57 bit matrix into the 64x64 product codeword.

    Rows 0..56 are encoded first, then all 64 columns, so rows 57..63 are
    the column checks (and, by linearity, row codewords as well).
    """
    payload = np.asarray(payload, dtype=np.uint8)
    assert payload.shape[-2:] == (K, K)
    rows = encode_row(payload)
    columns = encode_row(np.swapaxes(rows, -1, -2))
    return np.swapaxes(columns, -1, -2).copy()


def is_codeword(bits):
    """True where the last axis (64 bits) is a codeword of the row code."""
    bits = np.asarray(bits, dtype=np.int64)
    return (syndrome(bits) == 0) & (np.bitwise_xor.reduce(bits, axis=-1) == 0)


def block_check(block):
    """Counts of rows and columns of a 64x64 block that are not codewords."""
    block = np.asarray(block)
    bad_rows = int(np.count_nonzero(~is_codeword(block)))
    bad_columns = int(np.count_nonzero(~is_codeword(block.T)))
    return bad_rows, bad_columns


def payload_of(block):
    """The 57x57 information bits of a 64x64 block."""
    return np.asarray(block)[..., :K, :K]


def pack_payload(payload):
    """Frame-buffer words of a payload: bit n = 57*r + c in word n/32, bit n%32."""
    bits = np.zeros(PAYLOAD_WORDS * 32, dtype=np.uint64)
    bits[:PAYLOAD_BITS] = np.asarray(payload, dtype=np.uint64).reshape(-1)
    bits = bits.reshape(PAYLOAD_WORDS, 32)
    words = (bits << np.arange(32, dtype=np.uint64)).sum(axis=1)
    return [int(w) for w in words]


def unpack_payload(words):
    """Inverse of pack_payload (bits past 3248 must be zero)."""
    words = np.asarray(words, dtype=np.uint64)
    bits = (words[:, None] >> np.arange(32, dtype=np.uint64)) & 1
    bits = bits.reshape(-1)
    if np.any(bits[PAYLOAD_BITS:]):
        raise ValueError("nonzero padding bits after payload bit 3248")
    return bits[:PAYLOAD_BITS].reshape(K, K).astype(np.uint8)
