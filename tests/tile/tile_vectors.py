#!/usr/bin/env python3
"""Tile test vectors"""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

try:
    import mxu_model
except ImportError:
    mxu_model = None

ELEMENTS = {0: 8, 1: 8, 2: 10, 3: 10, 4: 16, 5: 8, 6: 16}

# name, format, words per row, rows, vectors, extra cycles between passes
JOBS = [
    ("fp8_e4m3", 0, 8, 4, 2, 0),
    ("fp8_e5m2_short", 1, 3, 5, 1, 0),
    ("fp6_e2m3_straddle", 2, 7, 3, 2, 0),
    ("fp6_e3m2_long", 3, 16, 4, 1, 3),
    ("fp4", 4, 4, 8, 2, 0),
    ("int8", 5, 6, 3, 2, 0),
    ("int8_single", 5, 1, 5, 1, 1),
    ("int4_short", 6, 2, 6, 2, 0),
    ("fp4_full_scales", 4, 64, 2, 1, 0),
    ("fp8_full_bank", 0, 256, 1, 1, 0),
]


def entries_per_row(fmt, words):
    return (words * ELEMENTS[fmt] + 31) // 32


def scale_byte(rng):
    # keep most scales near 1.0 so that rows do not all saturate or vanish
    if rng.random() < 0.05:
        return rng.choice([0x00, 0xFF, 0xFE])
    return rng.randint(112, 142)


def weight_loads(rng, lanes, rows, words, entries, weights, weight_scales):
    """Return load beats and apply them to the shadow copies."""
    beats = []
    count = rows * words

    # scatter some beats at offsets that also hit lanes past the last one
    for _ in range(8):
        first = rng.randint(0, 7)
        addr = rng.randint(0, count - 1)
        data = [rng.getrandbits(64) for _ in range(4)]
        beats.append((0, first, addr, data))
        for w in range(4):
            if first + w < lanes:
                weights[first + w][addr] = data[w]

    # then write every word that the job reads
    for addr in range(count):
        for first in range(0, lanes, 4):
            data = [rng.getrandbits(64) for _ in range(4)]
            beats.append((0, first, addr, data))
            for w in range(4):
                if first + w < lanes:
                    weights[first + w][addr] = data[w]

    # a scale beat for a lane that does not exist changes nothing
    if lanes < 8:
        beats.append((1, rng.randint(lanes, 7), 0, [rng.getrandbits(64) for _ in range(4)]))

    used = rows * entries
    for lane in range(lanes):
        for base in (0, 32):
            if base >= used:
                continue
            values = [scale_byte(rng) for _ in range(32)]
            weight_scales[lane][base:base + 32] = values
            data = [0, 0, 0, 0]
            for b, value in enumerate(values):
                data[b // 8] |= value << (8 * (b % 8))
            beats.append((1, lane, base, data))
    return beats


def row_result(model, fmt, weight_row, weight_row_scales, act_row, act_row_scales):
    if model is None:
        return None
    return model.lane_row(fmt, weight_row, weight_row_scales, act_row, act_row_scales)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--no-model", action="store_true", help="list results for order checks only")
    args = parser.parse_args()
    model = None if args.no_model else mxu_model

    rng = random.Random(args.seed)
    lanes = args.lanes
    weights = [[0] * 256 for _ in range(lanes)]
    weight_scales = [[0] * 64 for _ in range(lanes)]
    lines = [f"lanes {lanes}", "mbist"]
    known = 0

    for name, fmt, words, rows, vectors, gap in JOBS:
        entries = entries_per_row(fmt, words)
        assert rows * words <= 256 and rows * entries <= 64, name
        print(f"job {name}: format {fmt}, K {words}, R {rows}, E {entries}, V {vectors}")

        # load the bank before the job
        for target, lane, addr, data in weight_loads(rng, lanes, rows, words, entries, weights, weight_scales):
            beat = "".join(f"{word:016x}" for word in reversed(data))
            lines.append(f"load {target} {lane} {addr} {beat}")

        lines.append(f"job {fmt} {words} {rows} {entries} {vectors} {gap}")
        for _ in range(vectors):
            act = [rng.getrandbits(64) for _ in range(words)]
            act_scales = [scale_byte(rng) for _ in range(entries)]
            lines.append("scales " + " ".join(f"{value:02x}" for value in act_scales))
            lines.extend(f"act {word:016x}" for word in act)

            # expected raw results in the order of the output port
            for row in range(rows):
                for lane in range(lanes):
                    weight_row = weights[lane][row * words:(row + 1) * words]
                    scale_row = weight_scales[lane][row * entries:(row + 1) * entries]
                    result = row_result(model, fmt, weight_row, scale_row, act, act_scales)
                    if result is None:
                        lines.append("result 0 0")
                    else:
                        known += 1
                        lines.append(f"result 1 {result:016x}")

    lines.append("end")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    if model is None:
        print("no model: results are checked for order only")
    print(f"wrote {args.out}: {len(JOBS)} jobs, {known} model results")


if __name__ == "__main__":
    main()
