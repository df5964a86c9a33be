#!/usr/bin/env python3
"""Cells, area and threshold mix of a netlist, by instance."""

import argparse
import collections
import os
import re
import sys

PLATFORM = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"TAPCELL|FILLER|DECAP")


def cell_sizes():
    sizes = {}
    lefs = [f"{PLATFORM}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in FLAVOURS]
    lefs.append(f"{PLATFORM}/lef/fakeram_256x64.lef")
    for lef in lefs:
        name = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = float(words[1]) * float(words[3])
    return sizes


def instances(netlist):
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    for line in open(netlist):
        match = pattern.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            yield match.group(1), match.group(2).lstrip("\\")


def group_of(name, depth):
    parts = re.split(r"[./]", name)
    if len(parts) == 1:
        return "(top)"
    keep = []
    for part in parts[:-1]:
        keep.append(part)
        if not part.startswith("g_") and len(keep) >= depth:
            break
    return ".".join(keep)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--depth", type=int, default=1, help="levels of hierarchy to group by")
    parser.add_argument("--max-slvt", type=float, help="fail above this share of SLVT cells, in percent")
    args = parser.parse_args()

    sizes = cell_sizes()
    groups = collections.defaultdict(lambda: [0, 0.0, 0])
    flavours = collections.Counter()
    unknown = set()
    for master, name in instances(args.netlist):
        if PHYSICAL.search(master):
            continue
        if master not in sizes:
            unknown.add(master)
        group = groups[group_of(name, args.depth)]
        group[0] += 1
        group[1] += sizes.get(master, 0.0)
        group[2] += bool(re.match(r"(SDF|DFF|DLL|DHL)", master))
        flavour = re.search(r"_ASAP7_75t_(\w+)$", master)
        if flavour:
            flavours[FLAVOURS[flavour.group(1)]] += 1

    total = sum(group[0] for group in groups.values())
    print(f"{'instance':40s} {'cells':>8s} {'flops':>7s} {'area um2':>10s}")
    for name, (cells, area, flops) in sorted(groups.items(), key=lambda item: -item[1][1]):
        print(f"{name:40s} {cells:8d} {flops:7d} {area:10.1f}")
    print(f"{'total':40s} {total:8d} {sum(g[2] for g in groups.values()):7d} {sum(g[1] for g in groups.values()):10.1f}")
    if unknown:
        print(f"cells with no size: {', '.join(sorted(unknown))}")

    standard = sum(flavours.values())
    print()
    for flavour in ("RVT", "LVT", "SLVT"):
        print(f"{flavour:5s} {flavours[flavour]:8d} {100.0 * flavours[flavour] / max(standard, 1):6.1f}%")
    slvt = 100.0 * flavours["SLVT"] / max(standard, 1)
    if args.max_slvt is not None and slvt > args.max_slvt:
        print(f"cell_report: SLVT share {slvt:.1f}% is over {args.max_slvt}%")
        sys.exit(1)


main()
