#!/usr/bin/env python3
# Bump-site supply pins in the cluster's abstract

import argparse
import re

# Bump plan, in nm
PITCH = 50000
FIRST_COLUMN = {"VSS": 11700, "VDD": 36700}
FIRST_ROW = {"VSS": 12500, "VDD": 37500}
PAD = 16000
NOTE = "# VDD and VSS ports on M9 at the bump pads added by scripts/abstract_supply.py"


def microns(value):
    text = f"{value / 1000:.3f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def nanometres(text):
    return int(round(float(text) * 1000))


def m9_straps(path):
    """M9 straps of VDD and VSS in the routed DEF: (left, bottom, right, top) in nm."""
    straps = {"VDD": [], "VSS": []}
    net = None
    scale = 1.0
    stripe = re.compile(r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = 1000.0 / float(line.split()[3])
            words = line.split()
            if words[:1] == ["-"] and len(words) > 1:
                net = words[1]
            match = stripe.search(line)
            if match and net in straps and match.group(4) in ("*", match.group(2)):
                width, x, y1, _, y2 = (int(int(group) * scale) if group != "*" else None for group in match.groups())
                half = width // 2
                straps[net].append((x - half, min(y1, y2), x + half, max(y1, y2)))
    return straps


def bump_pins(straps):
    """Each bump's centre and the strap pieces under its pad, by net."""
    bumps = {}
    for net, rects in straps.items():
        bundles = []
        for rect in sorted(rects):
            if bundles and rect[2] - bundles[-1][0][0] <= PAD:
                bundles[-1].append(rect)
            else:
                bundles.append([rect])
        sites = []
        for bundle in bundles:
            middle = sum(rect[0] + rect[2] for rect in bundle) // (2 * len(bundle))
            x = FIRST_COLUMN[net] + PITCH * round((middle - FIRST_COLUMN[net]) / PITCH)
            y = FIRST_ROW[net]
            while y <= max(rect[3] for rect in bundle):
                pieces = []
                for left, bottom, right, top in bundle:
                    low = max(bottom, y - PAD // 2)
                    high = min(top, y + PAD // 2)
                    if left >= x - PAD // 2 and right <= x + PAD // 2 and low < high:
                        pieces.append((left, low, right, high))
                if pieces:
                    sites.append(((x, y), pieces))
                y += PITCH
        bumps[net] = sorted(sites)
    return bumps


def m9_spacing(tech_lef):
    """Widest spacing in the M9 spacing table, in nm."""
    text = open(tech_lef).read()
    block = re.search(r"^LAYER M9\b(.*?)^END M9", text, re.S | re.M)
    if not block:
        raise SystemExit(f"abstract_supply: no M9 layer in {tech_lef}")
    table = re.search(r"SPACINGTABLE(.*?);", block.group(1), re.S)
    if not table:
        raise SystemExit(f"abstract_supply: no M9 spacing table in {tech_lef}")
    rows = re.findall(r"WIDTH\s+([\d.\s]+)", table.group(1))
    values = [nanometres(value) for row in rows for value in row.split()[1:]]
    if not values:
        raise SystemExit(f"abstract_supply: empty M9 spacing table in {tech_lef}")
    return max(values)


def subtract(outer, holes):
    """Rectangles that cover outer less the holes, as vertical slabs merged where they match."""
    left, bottom, right, top = outer
    holes = [(max(h[0], left), max(h[1], bottom), min(h[2], right), min(h[3], top)) for h in holes]
    holes = [h for h in holes if h[0] < h[2] and h[1] < h[3]]
    cuts = sorted({left, right} | {h[0] for h in holes} | {h[2] for h in holes})
    slabs = []
    for x1, x2 in zip(cuts, cuts[1:]):
        spans = sorted((h[1], h[3]) for h in holes if h[0] <= x1 and h[2] >= x2)
        free = []
        y = bottom
        for low, high in spans:
            if low > y:
                free.append((y, low))
            y = max(y, high)
        if y < top:
            free.append((y, top))
        if slabs and slabs[-1][2] == free and slabs[-1][1] == x1:
            slabs[-1][1] = x2
        else:
            slabs.append([x1, x2, free])
    return sorted((x1, y1, x2, y2) for x1, x2, free in slabs for y1, y2 in free)


def pin_end(lines, net):
    for index, line in enumerate(lines):
        if line.strip() == f"END {net}":
            return index
    raise SystemExit(f"abstract_supply: no pin {net} in the abstract")


def drop_m9_ports(lines, net):
    """Remove M9 ports of a supply pin left by an earlier run, so that a rerun gives the same file."""
    start = next(i for i, line in enumerate(lines) if line.strip() == f"PIN {net}")
    end = pin_end(lines, net)
    kept = lines[:start]
    index = start
    while index < end:
        if lines[index].strip() == "PORT":
            close = next(i for i in range(index, end) if lines[i].strip() == "END")
            if "LAYER M9 ;" not in [line.strip() for line in lines[index:close]]:
                kept.extend(lines[index:close + 1])
            index = close + 1
        else:
            kept.append(lines[index])
            index += 1
    return kept + lines[end:]


def main():
    parser = argparse.ArgumentParser(description="Add the M9 straps under the bump pads to the abstract as "
                                                 "VDD and VSS ports, and open the M9 obstruction around them.")
    parser.add_argument("lef", help="the cluster's abstract, amended in place")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF that holds the M9 straps")
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF")
    args = parser.parse_args()

    # Find the bumps and their strap pieces
    bumps = bump_pins(m9_straps(args.def_file))
    for net in ("VDD", "VSS"):
        if not bumps[net]:
            raise SystemExit(f"abstract_supply: no M9 straps of {net} under a bump in {args.def_file}")
        pieces = sum(len(rects) for _, rects in bumps[net])
        print(f"abstract_supply: {net}: {len(bumps[net])} bumps, {pieces} strap pieces")
    spacing = m9_spacing(args.tech_lef)
    print(f"abstract_supply: M9 gap around each pad {microns(spacing)} um")

    # Replace the supply pins' M9 ports
    lines = open(args.lef).read().splitlines()
    for net in ("VDD", "VSS"):
        lines = drop_m9_ports(lines, net)
        ports = []
        for _, rects in bumps[net]:
            ports += ["    PORT", "      LAYER M9 ;"]
            ports += [f"        RECT  {' '.join(microns(value) for value in rect)} ;" for rect in rects]
            ports.append("    END")
        end = pin_end(lines, net)
        lines[end:end] = ports

    # Open the M9 obstruction over each pad and the gap around it
    start = next((i for i, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        raise SystemExit("abstract_supply: the abstract has no obstruction")
    layer = next((i for i in range(start, len(lines)) if lines[i].strip() == "LAYER M9 ;"), None)
    if layer is None:
        raise SystemExit("abstract_supply: the abstract has no M9 obstruction")
    end = layer + 1
    while lines[end].strip().startswith("RECT"):
        end += 1
    old = [[nanometres(value) for value in line.split()[1:5]] for line in lines[layer + 1:end]]
    outer = (min(r[0] for r in old), min(r[1] for r in old), max(r[2] for r in old), max(r[3] for r in old))
    windows = [(x - PAD // 2 - spacing, y - PAD // 2 - spacing, x + PAD // 2 + spacing, y + PAD // 2 + spacing)
               for net in ("VDD", "VSS") for (x, y), _ in bumps[net]]
    rects = subtract(outer, windows)
    lines[layer + 1:end] = [f"     RECT  {' '.join(microns(value) for value in rect)} ;" for rect in rects]
    print(f"abstract_supply: M9 obstruction in {len(rects)} rectangles around {len(windows)} pads")

    # Say which script changed the file
    if NOTE not in lines:
        first = next(i for i, line in enumerate(lines) if not line.startswith("#"))
        lines.insert(first, NOTE)
    text = "\n".join(lines) + "\n"
    if text != open(args.lef).read():
        open(args.lef, "w").write(text)
        print(f"abstract_supply: wrote {args.lef}")
    else:
        print(f"abstract_supply: {args.lef} unchanged")


main()
