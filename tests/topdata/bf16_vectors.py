#!/usr/bin/env python3
# BF16 converter vectors from the reference model

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import mxu_model as mx  # noqa: E402

ACC_MASK = (1 << mx.ACC_BITS) - 1
EXP_MASK = (1 << mx.EXP_BITS) - 1


def raw_word(value, exponent, flags=0):
    return (value & ACC_MASK) | (exponent & EXP_MASK) << mx.ACC_BITS | flags << mx.FLAG_SHIFT


def edge_words():
    """Words at the rounding, overflow and subnormal boundaries, and the specials."""
    words = []

    # zero, ones and the extremes of A
    for value in (0, 1, -1, 2, -2, (1 << 39) - 1, -(1 << 39), -(1 << 39) + 1):
        for exponent in (0, -2048, 2047, -133, -126, 100):
            words.append(raw_word(value, exponent))

    # specials, with and without a value beside them
    for flags in range(1, 8):
        for value in (0, 5, -5):
            words.append(raw_word(value, -20, flags))

    # every leading exponent from 2^-140 to 2^130 with ties and near ties
    for leading in range(-140, 131):
        for tail in (0b1_0000000_1000, 0b1_0000001_1000, 0b1_1111111_1000, 0b1_1111111_0111,
                     0b1_0000000_1001, 0b1_1111111_1111, 0b1_0101010_0000):
            for sign in (1, -1):
                exponent = leading - 11
                words.append(raw_word(sign * tail, exponent))

    # largest finite and the first value that rounds to infinity
    for value in (0xFF << 20, (0xFF << 20) + (1 << 19) - 1, (0xFF << 20) + (1 << 19), 0x1FF << 19):
        words.append(raw_word(value, 127 - 27))
        words.append(raw_word(-value, 127 - 27))
    return words


def random_words(rng, count):
    words = []
    for _ in range(count):
        bits = rng.randint(1, 40)
        value = rng.getrandbits(bits) - (1 << (bits - 1))
        choice = rng.random()
        if choice < 0.5:
            exponent = rng.randint(-180, 140) - bits
        elif choice < 0.95:
            exponent = rng.randint(-2048, 2047)
        else:
            exponent = rng.choice((-2048, 2047, -2049 + bits, -134 - bits))
        flags = rng.choice((1, 2, 4, 6)) if rng.random() < 0.03 else 0
        words.append(raw_word(value, max(-2048, min(2047, exponent)), flags))
    return words


def main():
    parser = argparse.ArgumentParser(description="Write raw words and their BF16 codes for the converter test.")
    parser.add_argument("--out", required=True, help="output file, one 'raw expected' pair of hex words a line")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=20000, help="random words besides the edge cases")
    parser.add_argument("--corrupt", type=int, default=None, help="flip one bit of the expected code of this vector")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    words = edge_words() + random_words(rng, args.count)
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with out.open("w") as handle:
        for index, word in enumerate(words):
            expected = mx.to_bf16(word)
            if index == args.corrupt:
                expected ^= 0x0001
            handle.write("%016x %04x\n" % (word, expected))
    print("bf16_vectors: %d words written to %s" % (len(words), out))


if __name__ == "__main__":
    main()
