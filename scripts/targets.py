#!/usr/bin/env python3
"""Targets that sign-off does not measure"""

import argparse
import collections
import json
import os
import pathlib
import re
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[1]
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
NOT_COUNTED = re.compile(r"^(FILLER|DECAP)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
SPARE = re.compile(r"^spare_\d+_")
IDENTIFICATION = re.compile(r"^u_tap\.g_idcode\[\d+\]\.g_cell\.u_cell_(high|low)$")
SCAN_FLOP_EXTRA = 0.0729


class Table:
    def __init__(self):
        self.rows = []

    def add(self, target, measured, passed):
        self.rows.append((target, measured, passed))
        print(f"targets: {'pass' if passed else 'FAIL'}  {target}: {measured}", flush=True)

    def print(self):
        width = max(len(target) for target, _, _ in self.rows)
        print(f"\n{'target':{width}s}  {'result':6s}  measured")
        for target, measured, passed in self.rows:
            print(f"{target:{width}s}  {'pass' if passed else 'FAIL':6s}  {measured}")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Die, rows, components (unplaced ones without a place) and the layers of signal and supply wires."""
    design = {"rows": [], "components": {}, "signal_layers": set(), "supply_layers": set()}
    section = None
    statement = ""
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [int(value) for value in re.findall(r"-?\d+", line)]
            elif words[0] == "ROW":
                design["rows"].append(words)
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement += " " + line.strip()
                if not line.rstrip().endswith(";"):
                    continue
                if section == "COMPONENTS":
                    found = re.match(r"\s*- (\S+) (\S+)", statement)
                    placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                    if found and placed:
                        x, y, orient = placed.groups()
                        design["components"][found[1].replace("\\", "")] = (found[2], int(x), int(y), orient)
                    elif found:
                        design["components"][found[1].replace("\\", "")] = (found[2], None, None, None)
                else:
                    layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (M\d)", statement))
                    design["signal_layers" if section == "NETS" else "supply_layers"] |= layers
                statement = ""
    return design


def core_area(design):
    dbu = design["dbu"]
    boxes = []
    for row in design["rows"]:
        x, y = int(row[3]), int(row[4])
        count, step = int(row[7]), int(row[11])
        boxes.append((x, y, x + count * step, y + 270))
    left = min(box[0] for box in boxes) / dbu
    bottom = min(box[1] for box in boxes) / dbu
    right = max(box[2] for box in boxes) / dbu
    top = max(box[3] for box in boxes) / dbu
    return (right - left) * (top - bottom)


def slvt_share(netlist):
    report = subprocess.run([sys.executable, str(ROOT / "scripts" / "cell_report.py"), netlist],
                            capture_output=True, text=True, cwd=ROOT).stdout
    counts = {flavour: int(count) for flavour, count in re.findall(r"^(RVT|LVT|SLVT)\s+(\d+)", report, re.MULTILINE)}
    return counts


def layer_range(layers):
    ordered = sorted(layers, key=LAYERS.index)
    return f"{ordered[0]} to {ordered[-1]}" if ordered else "none"


def cell_area(design, sizes):
    return sum(sizes[master][0] * sizes[master][1] for master, _, _, _ in design["components"].values()
               if master in sizes and not NOT_COUNTED.match(master))


def die_outline(limits):
    if not pathlib.Path(limits).exists():
        return None
    goals = tomllib.loads(pathlib.Path(limits).read_text()).get("goal", [])
    bounds = [goal["max"] for goal in goals if goal.get("figure") == "die_area_um2" and "max" in goal]
    return bounds[0] if bounds else None


def netlist_instances(path):
    instances = {}
    for line in open(path):
        found = INSTANCE.match(line)
        if found and found[1] not in ("module", "input", "output", "inout", "wire", "assign"):
            instances[found[2].lstrip("\\")] = found[1]
    return instances


def census(instances, standard, macros):
    """Standard cells by what they are for, macros by master, and masters of no library; taps and fill aside."""
    kinds = collections.Counter()
    blocks = collections.Counter()
    unknown = collections.Counter()
    for name, master in instances.items():
        if PHYSICAL.match(master):
            continue
        if master in macros:
            blocks[master] += 1
        elif master not in standard:
            unknown[master] += 1
        elif SPARE.match(name):
            kinds["spare"] += 1
        elif IDENTIFICATION.match(name):
            kinds["identification"] += 1
        else:
            kinds["logic"] += 1
    return kinds, blocks, unknown


def check_cells(table, level, netlist, design, standard, macros, by_threshold):
    # Count standard cells alone, as sign-off does: the tiles and SRAMs are macros and stand apart
    kinds, blocks, unknown = census(netlist_instances(netlist), standard, macros)
    placed = {name: master for name, (master, _, _, _) in design["components"].items()}
    placed_kinds, placed_blocks, placed_unknown = census(placed, standard, macros)
    cells = sum(kinds.values())
    measured = (f"{cells} standard cells ({kinds['logic']} logic, {kinds['spare']} spare, "
                f"{kinds['identification']} identification), macros apart: "
                + (", ".join(f"{master} {count}" for master, count in sorted(blocks.items())) or "none"))
    problems = []
    if unknown or placed_unknown:
        problems.append("masters in no library: " + ", ".join(sorted(set(unknown) | set(placed_unknown))))
    if sorted((+kinds).items()) != sorted((+placed_kinds).items()) or blocks != placed_blocks:
        problems.append(f"the DEF holds {sum(placed_kinds.values())} standard cells and "
                        f"{sum(placed_blocks.values())} macros")
    if cells != by_threshold:
        problems.append(f"{by_threshold} standard cells by threshold")
    table.add(f"{level} cells after layout (figure)", "; ".join([measured] + problems), cells > 0 and not problems)


def check_tile(table, design, floorplan, sizes, outline):
    dbu = design["dbu"]
    die = design["die"]
    width, height = (die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu
    # The outline itself is held by sign-off's goals check: reported here beside the utilization
    if outline:
        table.add("tile die and the locked outline (figure)", f"{width * height:.1f} um2 of {outline:.0f} um2", True)
    else:
        table.add("tile die within the locked outline", "no die_area_um2 goal in the tile's limits file", False)
    table.add("tile near-square (sides within 5%)", f"{width:.2f} x {height:.2f} um",
              abs(width / height - 1.0) <= 0.05)

    # Utilization at the floorplan, where the scan flops are still plain flops
    if floorplan:
        core = core_area(floorplan)
        area = cell_area(floorplan, sizes)
        flops = sum(master.startswith("DFFHQN") for master, _, _, _ in floorplan["components"].values())
        planned = 100.0 * (area + SCAN_FLOP_EXTRA * flops) / core
        table.add("tile utilization at the floorplan, 54% planned (figure)",
                  f"{100.0 * area / core:.1f}% of {core:.1f} um2, {planned:.1f}% with {flops} flops as scan flops",
                  True)
    else:
        table.add("tile utilization at the floorplan, 54% planned (figure)", "no floorplan DEF", False)

    # Utilization after routing, repair cells included
    utilization = f"{100.0 * cell_area(design, sizes) / core_area(design):.1f}% of {core_area(design):.1f} um2"
    if design["signal_layers"]:
        table.add("tile utilization after routing (figure)", utilization, True)
    else:
        table.add("tile utilization after routing (figure)", f"{utilization}, not routed yet", False)


def check_cluster(table, design, sizes):
    dbu = design["dbu"]
    tiles = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master == "mxu_tile" and x is not None:
            width, height = sizes["mxu_tile"]
            tiles[name] = (x / dbu, y / dbu, x / dbu + width, y / dbu + height)
    table.add("cluster tiles in a 2 x 2 array", f"{len(tiles)} tiles", len(tiles) == 4)
    if len(tiles) != 4:
        return
    ordered = sorted(tiles.values(), key=lambda box: (box[1], box[0]))
    south, north = sorted(ordered[:2]), sorted(ordered[2:])
    horizontal = min(box[1] for box in north) - max(box[3] for box in south)
    vertical = max(row[1][0] - row[0][2] for row in (south, north))
    table.add("cluster horizontal channel at most 10 um", f"{horizontal:.2f} um", 0 < horizontal <= 10.0)
    table.add("cluster vertical channel at most 10 um", f"{vertical:.2f} um", 0 < vertical <= 10.0)


def check_layers(table, level, design, signal_top, supply):
    signal = design["signal_layers"]
    if signal:
        passed = max(map(LAYERS.index, signal)) <= LAYERS.index(signal_top)
        table.add(f"{level} signals on M1 to {signal_top}", layer_range(signal), passed)
    else:
        table.add(f"{level} signals on M1 to {signal_top}", "no signal wires: not routed yet", False)
    supply_layers = design["supply_layers"]
    table.add(f"{level} supply grid on {', '.join(supply)}", layer_range(supply_layers),
              all(layer in supply_layers for layer in supply)
              and max(map(LAYERS.index, supply_layers)) == LAYERS.index(supply[-1]))


def floorplan_of(args):
    """The tile's floorplan DEF, written from its database where a database is given."""
    if not args.tile_floorplan.endswith(".odb"):
        return args.tile_floorplan if pathlib.Path(args.tile_floorplan).exists() else None
    if not args.run:
        print("targets: no command to run the router (--run), so the floorplan database is not read", flush=True)
        return None

    # Write the DEF with a two-line script in the work folder
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    script = out / "floorplan_def.tcl"
    script.write_text("read_db $::env(DATABASE)\nwrite_def $::env(DEF)\n")
    path = out / "mxu_tile_floorplan.def"
    path.unlink(missing_ok=True)
    print(f"targets: writing {path} from {args.tile_floorplan}", flush=True)
    log = out / "floorplan_def.log"
    command = args.run.replace("{script}", str(script.resolve())).replace("{log}", str(log.resolve()))
    environment = {"DATABASE": str(pathlib.Path(args.tile_floorplan).resolve()), "DEF": str(path.resolve())}
    status = subprocess.run(command, shell=True, cwd=ROOT, env={**os.environ, **environment}).returncode
    if status != 0 or not path.exists():
        print(f"targets: the floorplan DEF was not written (exit {status}), see {log}", flush=True)
        return None
    return str(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--cluster-netlist", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--cluster-def", required=True)
    parser.add_argument("--tile-lef", required=True, help="tile abstract, for its size in the cluster")
    parser.add_argument("--tile-floorplan", default="build/flow/mxu_tile/2_floorplan.odb",
                        help="tile floorplan, a DEF or the database to write one from")
    parser.add_argument("--tile-limits", default="signoff/mxu_tile.limits.toml", help="limits with the tile's outline")
    parser.add_argument("--scan", required=True, help="scan_lengths.json of the scan shift simulation")
    parser.add_argument("--timing", required=True, help="flat_timing.json of the flat timing run")
    parser.add_argument("--out", default="build/scripts/targets", help="work folder")
    parser.add_argument("--run", help="command that runs a Tcl script, with {script} and {log} in it")
    args = parser.parse_args()
    table = Table()

    # Threshold mix
    counts = {}
    for level, path in (("mxu_tile", args.tile_netlist), ("mxu_cluster", args.cluster_netlist)):
        counts[level] = slvt_share(path)
        cells = sum(counts[level].values())
        share = 100.0 * counts[level].get("SLVT", 0) / cells if cells else 100.0
        table.add(f"{level} SLVT at most 32% of cells", f"{share:.1f}% of {cells}", cells > 0 and share <= 32.0)
    total = sum(counts["mxu_cluster"].values()) + 4 * sum(counts["mxu_tile"].values())
    slvt = counts["mxu_cluster"].get("SLVT", 0) + 4 * counts["mxu_tile"].get("SLVT", 0)
    table.add("cluster with its tiles SLVT at most 32% of cells", f"{100.0 * slvt / max(total, 1):.1f}% of {total}",
              total > 0 and 100.0 * slvt / total <= 32.0)

    # Outlines and layers
    kit_lefs = [PLATFORM / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
    macro_lefs = [PLATFORM / "lef" / "fakeram_256x64.lef", pathlib.Path(args.tile_lef)]
    sizes = lef_sizes(kit_lefs + macro_lefs)
    print(f"targets: reading {args.tile_def} and {args.cluster_def}", flush=True)
    tile = read_def(args.tile_def)
    cluster = read_def(args.cluster_def)

    # Cells of each level, from the netlist and the DEF
    standard = set(lef_sizes(kit_lefs))
    macros = set(lef_sizes(macro_lefs))
    levels = (("mxu_tile", args.tile_netlist, tile), ("mxu_cluster", args.cluster_netlist, cluster))
    for level, netlist, design in levels:
        check_cells(table, level, netlist, design, standard, macros, sum(counts[level].values()))

    floorplan_def = floorplan_of(args)
    floorplan = read_def(floorplan_def) if floorplan_def else None
    check_tile(table, tile, floorplan, sizes, die_outline(args.tile_limits))
    check_cluster(table, cluster, sizes)
    check_layers(table, "tile", tile, "M6", ["M6"])
    check_layers(table, "cluster", cluster, "M7", ["M8", "M9"])

    # Clock at the registers behind the cluster's ports, from the flat timing run
    timing = json.loads(pathlib.Path(args.timing).read_text()) if pathlib.Path(args.timing).exists() else None
    ports = (timing or {}).get("port_registers", {}).get("func SS", {}).get("clk")
    if timing and timing.get("clocks") == "propagated" and ports:
        table.add("clk insertion delay at port registers (figure)",
                  f"{ports['earliest_ps']:.1f} to {ports['latest_ps']:.1f} ps over {ports['registers']}", True)
        table.add("clk skew at port registers (figure)", f"{ports['skew_ps']:.1f} ps", True)
    else:
        why = "no flat timing run" if not timing else "clocks ideal: no tree in these databases"
        table.add("clk insertion delay and skew at port registers", why, False)

    # Chains, from the scan shift simulation
    scan = json.loads(pathlib.Path(args.scan).read_text()) if pathlib.Path(args.scan).exists() else None
    if scan and len(scan["lengths"]) == scan["chains"] == 16:
        lengths = list(scan["lengths"].values())
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        table.add("16 chains within 2% of the longest, shifted", f"{min(lengths)} to {max(lengths)} flops, "
                  f"{spread:.2f}%", scan["passed"] and spread <= 2.0)
    else:
        table.add("16 chains within 2% of the longest, shifted",
                  "no scan shift result" if not scan else f"{len(scan['lengths'])} chains passed", False)

    table.print()
    failed = sum(not passed for _, _, passed in table.rows)
    print(f"targets: {'FAIL' if failed else 'PASS'}, {failed} of {len(table.rows)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
