#!/usr/bin/env python3
# Lane test vectors from the reference model

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import mxu_model as mx  # noqa: E402

# special element codes per format (sign bit clear)
SPECIALS = {
    mx.E4M3: [0x7F],
    mx.E5M2: [0x7C, 0x7D, 0x7E, 0x7F],
}

# E4M3 codes of 1.0, 2^4 and 2^8
E4M3_ONE = 0x38
E4M3_SIXTEEN = 0x58
E4M3_256 = 0x78


class Row:
    """One row of one lane: words, scales and the expected raw result."""

    def __init__(self, fmt, weights, wscales, acts, ascales, label):
        self.fmt = fmt
        self.weights = weights
        self.wscales = wscales
        self.acts = acts
        self.ascales = ascales
        self.label = label
        if not all(0 <= scale <= 0xFF for scale in wscales + ascales):
            raise ValueError("%s: scale outside one byte" % label)
        self.expected = mx.lane_row(fmt, weights, wscales, acts, ascales)


def random_code(rng, fmt, special_rate, zero_rate):
    bits = mx.ELEMENT_BITS[fmt]
    if rng.random() < zero_rate:
        return rng.choice([0, 1 << (bits - 1)]) if fmt not in (mx.INT8, mx.INT4) else 0
    while True:
        code = rng.randrange(1 << bits)
        sign, _m, _e, nan, inf = mx.decode(fmt, code)
        if (nan or inf) and rng.random() >= special_rate:
            continue
        return code


def random_scale(rng, spread, nan_rate):
    if rng.random() < nan_rate:
        return 0xFF
    if spread == "wide":
        return rng.randrange(0, 255)
    return min(254, max(0, 127 + rng.randint(-spread, spread)))


def random_row(rng, fmt, k, label, special_rate=0.02, zero_rate=0.1, spread=8, nan_rate=0.0):
    count = mx.ELEMENTS_PER_WORD[fmt]
    entries = mx.entries_per_row(fmt, k)
    weights = []
    acts = []
    for _ in range(k):
        weights.append(mx.pack_word(fmt, [random_code(rng, fmt, special_rate, zero_rate) for _ in range(count)]))
        acts.append(mx.pack_word(fmt, [random_code(rng, fmt, special_rate, zero_rate) for _ in range(count)]))
    wscales = [random_scale(rng, spread, nan_rate) for _ in range(entries)]
    ascales = [random_scale(rng, spread, nan_rate) for _ in range(entries)]
    return Row(fmt, weights, wscales, acts, ascales, label)


def e4m3_row(codes, label):
    """E4M3 row with one product per word, each element times 1.0."""
    weights = [mx.pack_word(mx.E4M3, [code] + [0] * 7) for code in codes]
    acts = [mx.pack_word(mx.E4M3, [E4M3_ONE] + [0] * 7) for _ in codes]
    entries = mx.entries_per_row(mx.E4M3, len(codes))
    return Row(mx.E4M3, weights, [127] * entries, acts, [127] * entries, label)


def scaled_row(fmt, exponents, label):
    """Row in any format with one product per scale block, scaled by 2^exponent.

    The product sits at the block's first slot, and the block's weight scale
    sets its term's exponent."""
    count = mx.ELEMENTS_PER_WORD[fmt]
    one = next(code for code in range(1 << mx.ELEMENT_BITS[fmt]) if mx.element_value(fmt, code) == 1)
    k = -(-mx.BLOCK_ELEMENTS * len(exponents) // count)
    weights = [[0] * count for _ in range(k)]
    acts = [[0] * count for _ in range(k)]
    for block in range(len(exponents)):
        slot = block * mx.BLOCK_ELEMENTS
        weights[slot // count][slot % count] = one
        acts[slot // count][slot % count] = one
    entries = mx.entries_per_row(fmt, k)
    wscales = [127] * entries
    for block, exponent in enumerate(exponents):
        wscales[block] = 127 + exponent
    return Row(fmt, [mx.pack_word(fmt, codes) for codes in weights], wscales,
               [mx.pack_word(fmt, codes) for codes in acts], [127] * entries, label)


def special_rows(rng):
    rows = []

    # every special encoding against zero, one and another special
    for fmt, codes in SPECIALS.items():
        count = mx.ELEMENTS_PER_WORD[fmt]
        one = next(code for code in range(256) if mx.element_value(fmt, code) == 1)
        partners = [0x00, 0x80, one, one | 0x80] + codes + [code | 0x80 for code in codes]
        for code in codes + [code | 0x80 for code in codes]:
            for partner in partners:
                weights = [mx.pack_word(fmt, [code, one] + [0] * (count - 2))]
                acts = [mx.pack_word(fmt, [partner, one] + [0] * (count - 2))]
                rows.append(Row(fmt, weights, [127], acts, [127], "special %s %02x x %02x" % (mx.FORMAT_NAMES[fmt], code, partner)))

    # a NaN scale on either operand, low or high block
    for fmt in mx.FORMATS:
        k = max(1, 64 // mx.ELEMENTS_PER_WORD[fmt])
        for side in range(2):
            for entry in range(2):
                row = random_row(rng, fmt, k, "nan scale", special_rate=0.0)
                scales = row.wscales if side == 0 else row.ascales
                scales[entry] = 0xFF
                rows.append(Row(fmt, row.weights, row.wscales, row.acts, row.ascales,
                                "nan scale %s side %d entry %d" % (mx.FORMAT_NAMES[fmt], side, entry)))

    # +Inf and -Inf in one row
    rows.append(Row(mx.E5M2, [mx.pack_word(mx.E5M2, [0x7C, 0xFC] + [0] * 6)], [127],
                    [mx.pack_word(mx.E5M2, [0x3C, 0x3C] + [0] * 6)], [127], "both infinities"))
    return rows


def directed_rows(rng):
    rows = []

    # exponents rising then falling within a row
    rows.append(e4m3_row([E4M3_ONE, E4M3_256, E4M3_SIXTEEN], "exponents 0 8 4"))
    rows.append(e4m3_row([E4M3_256, E4M3_ONE, E4M3_SIXTEEN], "exponents 8 0 4"))
    rows.append(e4m3_row([E4M3_SIXTEEN, E4M3_ONE, E4M3_256, E4M3_ONE], "exponents 4 0 8 0"))
    for fmt in mx.FORMATS:
        rows.append(scaled_row(fmt, [0, 8, 4], "exponents 0 8 4 %s" % mx.FORMAT_NAMES[fmt]))
        rows.append(scaled_row(fmt, [40, 0, 20, -30], "scaled exponents %s" % mx.FORMAT_NAMES[fmt]))

    # FP6 words across two scale blocks, the blocks far apart
    for fmt in (mx.E2M3, mx.E3M2):
        for lift in (9, -9, 60, -60, 100, -100, 127, -127):
            row = random_row(rng, fmt, 7, "straddle", special_rate=0.0, zero_rate=0.0)
            scales = [127 + lift if entry % 2 else 127 for entry in range(len(row.wscales))]
            rows.append(Row(fmt, row.weights, scales, row.acts, list(scales),
                            "straddle %s lift %d" % (mx.FORMAT_NAMES[fmt], lift)))

    # a row that starts far below the previous row's exponent
    rows.append(scaled_row(mx.E4M3, [100], "high row"))
    rows.append(scaled_row(mx.E4M3, [-100, -90], "low row after high"))

    # zero rows, and a sum that cancels exactly
    for fmt in mx.FORMATS:
        count = mx.ELEMENTS_PER_WORD[fmt]
        k = 2
        entries = mx.entries_per_row(fmt, k)
        zeros = [0] * k
        rows.append(Row(fmt, zeros, [127] * entries, zeros, [127] * entries, "zero row %s" % mx.FORMAT_NAMES[fmt]))
        row = random_row(rng, fmt, k, "cancel", special_rate=0.0, zero_rate=0.0)
        codes = mx.word_elements(fmt, row.weights[0])
        bits = mx.ELEMENT_BITS[fmt]
        if fmt in (mx.INT8, mx.INT4):
            negated = [(-(code - (1 << bits) if code >> (bits - 1) else code)) & ((1 << bits) - 1) for code in codes]
        else:
            negated = [code ^ (1 << (bits - 1)) for code in codes]
        weights = [row.weights[0], mx.pack_word(fmt, negated)]
        acts = [row.acts[0], row.acts[0]]
        rows.append(Row(fmt, weights, [127] * entries, acts, [127] * entries, "cancel %s" % mx.FORMAT_NAMES[fmt]))

    # extreme scales
    for fmt in mx.FORMATS:
        for wscale, ascale in ((0, 0), (254, 254), (0, 254)):
            row = random_row(rng, fmt, 3, "extreme", special_rate=0.0)
            entries = len(row.wscales)
            rows.append(Row(fmt, row.weights, [wscale] * entries, row.acts, [ascale] * entries,
                            "scales %d %d %s" % (wscale, ascale, mx.FORMAT_NAMES[fmt])))

    # largest magnitudes, longest rows
    for fmt in mx.FORMATS:
        bits = mx.ELEMENT_BITS[fmt]
        count = mx.ELEMENTS_PER_WORD[fmt]
        finite = [code for code in range(1 << bits) if mx.element_value(fmt, code) is not None]
        largest = max(finite, key=lambda code: abs(mx.element_value(fmt, code)))
        k = min(mx.BANK_WORDS, mx.SCALE_ENTRIES * mx.BLOCK_ELEMENTS // count)
        entries = mx.entries_per_row(fmt, k)
        word = mx.pack_word(fmt, [largest] * count)
        rows.append(Row(fmt, [word] * k, [127] * entries, [word] * k, [127] * entries, "largest %s" % mx.FORMAT_NAMES[fmt]))
        rows.append(random_row(rng, fmt, k, "long %s" % mx.FORMAT_NAMES[fmt], special_rate=0.0, zero_rate=0.05, spread=3))
    return rows


def random_rows(rng, count):
    rows = []
    for index in range(count):
        fmt = mx.FORMATS[index % len(mx.FORMATS)]
        k = rng.choice([1, 1, 2, 3, 4, 5, 7, 8, 13, 16, 33])
        spread = rng.choice([2, 8, 30, "wide"])
        rows.append(random_row(rng, fmt, k, "random %s" % mx.FORMAT_NAMES[fmt],
                               special_rate=rng.choice([0.0, 0.0, 0.01, 0.05]),
                               zero_rate=rng.choice([0.0, 0.1, 0.5]),
                               spread=spread,
                               nan_rate=rng.choice([0.0, 0.0, 0.0, 0.05])))
    return rows


def cycles_of(row):
    """Input cycles of a row: (half, first, last, split, scales, weight, act)."""
    halves = mx.TERMS_PER_WORD[row.fmt]
    k = len(row.weights)
    cycles = []
    for word in range(k):
        low, high, split = mx.word_split(row.fmt, word)
        scales = (row.wscales[low], row.wscales[high], row.ascales[low], row.ascales[high])
        for half in range(halves):
            first = word == 0 and half == 0
            last = word == k - 1 and half == halves - 1
            cycles.append((half, first, last, split, scales, row.weights[word], row.acts[word]))
    return cycles


def stimulus_line(fmt, cycle):
    if cycle is None:
        return "0" * 44
    half, first, last, split, scales, weight, act = cycle
    wlo, whi, alo, ahi = scales
    value = 1
    value = value << 3 | fmt
    value = value << 1 | half
    value = value << 1 | int(first)
    value = value << 1 | int(last)
    value = value << 5 | split
    value = value << 8 | wlo
    value = value << 8 | whi
    value = value << 8 | alo
    value = value << 8 | ahi
    value = value << 64 | weight
    value = value << 64 | act
    return "%044x" % value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the vector files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rows", type=int, default=1400, help="random rows")
    parser.add_argument("--corrupt", type=int, default=None, help="flip one bit of this row's expected result")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # build the rows
    print("building rows, seed %d" % args.seed)
    rows = special_rows(rng) + directed_rows(rng) + random_rows(rng, args.rows)
    rng.shuffle(rows)
    print("%d rows" % len(rows))

    # Lay the rows out cycle by cycle. Most rows follow the previous one with
    # no gap, so a row's first term meets the last row's exponent in S6.
    lines = []
    for row in rows:
        gap = rng.choice([0, 0, 0, 0, 1, 3])
        lines.extend([stimulus_line(row.fmt, None)] * gap)
        for cycle in cycles_of(row):
            lines.append(stimulus_line(row.fmt, cycle))
            if rng.random() < 0.02:
                lines.append(stimulus_line(row.fmt, None))

    # write the files
    expected = [row.expected for row in rows]
    if args.corrupt is not None:
        expected[args.corrupt] ^= 1
        print("corrupted the expected result of row %d" % args.corrupt)
    (out / "stimulus.hex").write_text("\n".join(lines) + "\n")
    (out / "expected.hex").write_text("\n".join("%016x" % word for word in expected) + "\n")
    (out / "labels.txt").write_text("\n".join(row.label for row in rows) + "\n")
    (out / "counts.hex").write_text("%08x\n%08x\n" % (len(lines), len(rows)))
    print("%d cycles written to %s" % (len(lines), out))


if __name__ == "__main__":
    main()
