"""Reading and writing the $readmemh vector files."""

import numpy as np

from product_code import N

BUFFER_WORDS = N * N // 16


def write_words(path, words, digits, comments=()):
    with open(path, "w") as handle:
        for line in comments:
            handle.write(f"// {line}\n")
        for word in words:
            handle.write(f"{int(word):0{digits}x}\n")


def read_words(path, digits=None):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if not text:
                continue
            if digits is not None and len(text) != digits:
                raise ValueError(f"{path}: '{text}' is not {digits} hex digits")
            words.append(int(text, 16))
    return words


def block_to_rows(block):
    """64 row words, bit c of word r = code bit (r, c)."""
    block = np.asarray(block, dtype=np.uint64)
    return [int(w) for w in (block << np.arange(N, dtype=np.uint64)).sum(axis=1)]


def rows_to_block(words):
    words = np.asarray(words, dtype=np.uint64)
    if words.shape != (N,):
        raise ValueError("a block has 64 row words")
    return ((words[:, None] >> np.arange(N, dtype=np.uint64)) & 1).astype(np.uint8)


def soft_to_buffer(soft):
    """Channel-buffer words: soft bit n = 64*row + col in word n/16, nibble n%16."""
    if np.any(np.abs(np.asarray(soft)) > 7):
        raise ValueError("soft bits must lie in -7..+7")
    nibbles = (np.asarray(soft, dtype=np.int64).reshape(BUFFER_WORDS, 16) & 0xF).astype(np.uint64)
    return [int(w) for w in (nibbles << (4 * np.arange(16, dtype=np.uint64))).sum(axis=1)]


def buffer_to_soft(words):
    words = np.asarray(words, dtype=np.uint64)
    if words.shape != (BUFFER_WORDS,):
        raise ValueError("a channel-buffer half has 256 words")
    nibbles = ((words[:, None] >> (4 * np.arange(16, dtype=np.uint64))) & 0xF).astype(np.int64)
    soft = np.where(nibbles >= 8, nibbles - 16, nibbles)
    return soft.reshape(N, N)
