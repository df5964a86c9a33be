#!/usr/bin/env python3
"""Spare and identification cells of a placed or routed level, and what they cost."""
import argparse
import gzip
import json
import re
import sys
from pathlib import Path

SPARE = re.compile(r"^spare_\d+_")
IDENTIFICATION = re.compile(r"^u_tap\.g_idcode.*\.u_cell_(high|low)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)")


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"spare_cost: no COMPONENTS section in {path}")
    cells = re.findall(r"^\s*- (\S+) (\S+)", section.group(1), re.M)
    return units, die, rows, [(name.replace("\\", ""), master) for name, master in cells]


def read_lef_sizes(paths, kind):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(rf"^{kind} (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def evaluate(expression, values):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: str(values[match.group(1)]), text)
    return eval(text, {"__builtins__": {}}) & 1


def read_leakage(paths, masters):
    """Leakage in pW of each master with every input low, from the Liberty files."""
    leakage = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for master in masters:
            start = text.find(f"cell ({master})")
            if start < 0 or master in leakage:
                continue
            end = text.find("\n  cell (", start + 1)
            body = text[start:end if end > 0 else len(text)]
            pins = re.split(r"\n\s*pin \(", body)[1:]
            values = {}
            outputs = []
            for chunk in pins:
                pin = chunk.split(")", 1)[0]
                direction = re.search(r"direction : (\w+);", chunk).group(1)
                if direction == "input":
                    values[pin] = 0
                else:
                    outputs.append((pin, re.search(r"function : \"([^\"]+)\"", chunk).group(1)))
            for pin, function in outputs:
                values[pin] = evaluate(function, values)
            total = 0.0
            found = False
            for value, when, supply in re.findall(
                    r"leakage_power \(\) \{\s*value : ([\d.eE+-]+);\s*when : \"([^\"]+)\";\s*related_pg_pin : (\w+);", body):
                if supply == "VDD" and evaluate(when, values):
                    total += float(value)
                    found = True
            if not found:
                sys.exit(f"spare_cost: no leakage state of {master} with its inputs low in {path}")
            leakage[master] = total
    missing = set(masters) - set(leakage)
    if missing:
        sys.exit(f"spare_cost: no Liberty cell for {sorted(missing)}")
    return leakage


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True, help="typical-corner Liberty files")
    parser.add_argument("--json")
    options = parser.parse_args()

    units, die, rows, cells = read_def(options.def_file)
    sizes = read_lef_sizes(options.lef, "MACRO")
    sites = read_lef_sizes(options.lef, "SITE")
    rows_area = 0.0
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            sys.exit(f"spare_cost: no LEF site {site}")
        rows_area += int(count_x) * int(count_y) * sites[site][0] * sites[site][1]
    logic = [(name, master) for name, master in cells
             if not PHYSICAL.match(master) and not master.startswith(("fakeram", "mxu_tile"))]
    spares = [(name, master) for name, master in logic if SPARE.match(name)]
    identification = [(name, master) for name, master in logic if IDENTIFICATION.match(name)]
    print(f"spare_cost: {options.level}: {len(logic)} standard cells without taps and fill, "
          f"{len(spares)} spare cells, {len(identification)} identification cells", flush=True)

    def area(group):
        missing = {master for _, master in group if master not in sizes}
        if missing:
            sys.exit(f"spare_cost: no LEF size for {sorted(missing)}")
        return sum(sizes[master][0] * sizes[master][1] for _, master in group)

    leakage = read_leakage(options.lib, sorted({master for _, master in spares + identification}))
    standard_area = area(logic)
    figures = {
        "level": options.level,
        "cells": len(logic),
        "spare_cells": len(spares),
        "spare_gates": sum(1 for name, _ in spares if not name.endswith("_tie")),
        "spare_ties": sum(1 for name, _ in spares if name.endswith("_tie")),
        "identification_cells": len(identification),
        "spare_share_pct": round(100.0 * len(spares) / len(logic), 2),
        "spare_area_um2": round(area(spares), 2),
        "identification_area_um2": round(area(identification), 2),
        "spare_leakage_uW_TT": round(sum(leakage[master] for _, master in spares) / 1e6, 4),
        "identification_leakage_uW_TT": round(sum(leakage[master] for _, master in identification) / 1e6, 4),
        "row_area_um2": round(rows_area, 1),
        "row_utilization_pct": round(100.0 * standard_area / rows_area, 2),
        "row_utilization_without_spares_pct": round(100.0 * (standard_area - area(spares)) / rows_area, 2),
    }
    for key, value in figures.items():
        print(f"spare_cost: {key} {value}")
    if options.json:
        Path(options.json).write_text(json.dumps(figures, indent=1) + "\n")


if __name__ == "__main__":
    main()
