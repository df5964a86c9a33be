#!/usr/bin/env python3
"""Holds a placed level and the flow's settings to the floorplan and scan targets."""

import argparse
import collections
import os
import re
import sys
import tomllib

PLATFORM = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Report:
    def __init__(self, prefix=""):
        self.failures = 0
        self.prefix = prefix

    def check(self, passed, text):
        print(f"check_floorplan: {'pass' if passed else 'FAIL'}  {self.prefix}{text}", flush=True)
        self.failures += not passed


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


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special": collections.defaultdict(list), "rows": []}
    section = None
    body = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                parse_section(design, section, body)
                section, body = None, []
            elif section:
                body.append(line)
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers
            elif words[0] == "ROW":
                design["rows"].append(words)
    return design


def parse_section(design, section, body):
    for statement in statements(body):
        if not statement.startswith("- "):
            continue
        words = statement.split()
        name = words[1].replace("\\", "")
        if section == "COMPONENTS":
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            design["components"][name] = {
                "master": words[2],
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
                "orient": place.group(4) if place else None,
            }
        elif section == "PINS":
            layer = re.search(r"\+ LAYER (\w+)", statement)
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", statement)
            design["pins"][name] = {
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(1)) if place else None,
                "y": int(place.group(2)) if place else None,
                "special": "+ SPECIAL" in statement,
            }
        elif section == "NETS":
            design["nets"][name] = [(instance.replace("\\", ""), pin)
                                    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])]
        elif section == "SPECIALNETS":
            wire = r"(?:ROUTED|NEW) (M\d) (\d+) (?:\+ SHAPE \w+ )?\( (-?\d+) (-?\d+)(?: -?\d+)? \)(?: \( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \))?"
            for layer, width, x1, y1, x2, y2 in re.findall(wire, statement):
                x2 = x1 if x2 in ("", "*") else x2
                y2 = y1 if y2 in ("", "*") else y2
                design["special"][name].append((layer, int(width), int(x1), int(y1), int(x2), int(y2)))


def edge_of(pin, die, dbu):
    x, y = pin["x"] / dbu, pin["y"] / dbu
    left, bottom, right, top = (value / dbu for value in die)
    distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    return min(distances, key=distances.get), x, y


def layer_index(layer):
    return LAYERS.index(layer) if layer in LAYERS else -1


def check_common(design, sizes, report):
    dbu = design["dbu"]
    die = design["die"]
    die_width, die_height = (die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu
    components = design["components"]

    # Everything placed, nothing outside the die
    unplaced = [name for name, part in components.items() if part["status"] == "UNPLACED"]
    report.check(not unplaced, f"{len(components)} instances placed ({len(unplaced)} unplaced: {unplaced[:3]})")

    # Macros inside the die, on the manufacturing grid, not overlapping
    macros = {name: part for name, part in components.items() if part["master"] in ("fakeram_256x64", "mxu_tile")}
    boxes = {}
    for name, part in macros.items():
        width, height = sizes[part["master"]]
        if ORIENTATIONS[part["orient"]] in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        x, y = part["x"] / dbu, part["y"] / dbu
        boxes[name] = (x, y, x + width, y + height)
        inside = x >= 0 and y >= 0 and x + width <= die_width + 1e-6 and y + height <= die_height + 1e-6
        report.check(inside and part["status"] in ("FIXED", "FIRM", "PLACED") and part["x"] % 1 == 0,
                     f"macro {name} inside the die at ({x:.3f}, {y:.3f}) {ORIENTATIONS[part['orient']]}")
    names = sorted(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                if min(boxes[a][2], boxes[b][2]) > max(boxes[a][0], boxes[b][0])
                and min(boxes[a][3], boxes[b][3]) > max(boxes[a][1], boxes[b][1])]
    report.check(not overlaps, f"no macros overlap {overlaps[:2]}")

    # Rows stop at the macros, so that every row ends in a tap
    crossing = []
    for row in design["rows"]:
        x, y, count, step = int(row[3]) / dbu, int(row[4]) / dbu, int(row[7]), int(row[11]) / dbu
        for name, (x1, y1, x2, y2) in boxes.items():
            if y1 <= y < y2 and x < x2 and x + count * step > x1:
                crossing.append(row[1])
                break
    report.check(not crossing, f"{len(design['rows'])} rows, none under a macro ({len(crossing)} are: {crossing[:3]})")

    # Cells and macros, as signoff counts them for utilization
    cell_area = sum(sizes[part["master"]][0] * sizes[part["master"]][1]
                    for part in components.values() if part["master"] in sizes)
    return boxes, cell_area, macros


def trace_chains(design, chains):
    """Follows each chain from scan_in[c] through buffers, SI to QN and lockup latches; returns for each
    chain its cells and the terminals that its last net reaches."""
    components = design["components"]
    loads = collections.defaultdict(list)
    pin_net = {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            loads[net].append((instance, pin))
            pin_net[(instance, pin)] = net

    def next_cells(net):
        found, reached, frontier = [], [], [net]
        while frontier:
            current = frontier.pop()
            for instance, pin in loads[current]:
                reached.append((instance, pin))
                if instance == "PIN":
                    continue
                master = components[instance]["master"]
                if pin == "SI" or (pin == "D" and master.startswith("DLL")):
                    found.append(instance)
                elif pin == "A" and re.match(r"(CK)?(BUF|INV|HB)", master) and (instance, "Y") in pin_net:
                    frontier.append(pin_net[(instance, "Y")])
        return found, reached

    traced = []
    for chain in range(chains):
        walk, reached = [], []
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        while net:
            found, reached = next_cells(net)
            if len(found) != 1:
                break
            walk.append(found[0])
            output = "Q" if components[found[0]]["master"].startswith("DLL") else "QN"
            net = pin_net.get((found[0], output))
        traced.append((chain, walk, reached))
    return traced


def check_tile(design, sizes, limits, report, settings):
    dbu = design["dbu"]
    die = design["die"]
    width, height = (die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu
    boxes, cell_area, macros = check_common(design, sizes, report)

    # Near-square outline at the planned utilization
    report.check(abs(width / height - 1) <= 0.05, f"tile outline {width:.2f} x {height:.2f} um is near square")
    rows = design["rows"]
    core_bottom = min(int(row[4]) for row in rows) / dbu
    edge = core_bottom - die[1] / dbu
    core_area = (width - 2 * edge) * (height - 2 * edge)
    utilization = 100 * cell_area / core_area
    report.check(50 <= utilization <= 62, f"utilization {utilization:.1f}% of the core (54% planned, 50 to 62 after repair)")

    # Five SRAMs in one row on the south edge, facing pairs, activation bank in the middle
    srams = sorted(boxes.items(), key=lambda item: item[1][0])
    orientations = [ORIENTATIONS[macros[name]["orient"]] for name, _ in srams]
    order = ["act" in name for name, _ in srams]
    report.check(len(srams) == 5 and len({round(box[1], 3) for _, box in srams}) == 1
                 and abs(srams[0][1][1] - core_bottom) < 0.5,
                 f"{len(srams)} SRAMs in one row on the south edge of the core")
    report.check(orientations == ["MY", "R0", "R0", "MY", "R0"] and order == [False, False, True, False, False],
                 f"SRAM row west to east: {', '.join(f'{name} {orient}' for (name, _), orient in zip(srams, orientations))}")

    # Pin channels between facing banks hold no cells
    channels = [(srams[0][1][2], srams[1][1][0]), (srams[3][1][2], srams[4][1][0])]
    top = srams[0][1][3]
    intruders = []
    for name, part in design["components"].items():
        if name in boxes or part["x"] is None:
            continue
        x, y = part["x"] / dbu, part["y"] / dbu
        if y < top and any(left - 0.01 <= x < right for left, right in channels):
            intruders.append(name)
    report.check(not intruders, f"SRAM pin channels {', '.join(f'{a:.2f}-{b:.2f}' for a, b in channels)} um hold no cells "
                 f"({len(intruders)} found: {intruders[:3]})")

    # Every signal pin on the north edge, the clock near its middle
    sides = collections.Counter()
    wrong = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        side, x, _ = edge_of(pin, die, dbu)
        sides[side] += 1
        if side != "north":
            wrong.append(name)
        if name == "clk":
            report.check(abs(x - width / 2) <= 0.15 * width, f"clk pin at x = {x:.1f} um, near the middle of {width:.1f}")
    report.check(not wrong, f"{sum(sides.values())} signal pins on the north edge ({len(wrong)} elsewhere: {wrong[:3]})")
    return check_layers_and_chains(design, limits, report, settings, "mxu_tile")


def check_cluster(design, sizes, limits, report, settings, tile_chain):
    dbu = design["dbu"]
    die = design["die"]
    width, height = (die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu
    boxes, cell_area, macros = check_common(design, sizes, report)

    # Tiles in a 2 x 2 array, north row R0 and south row MX, channels of 10 um at most
    tiles = {name: box for name, box in boxes.items() if macros[name]["master"] == "mxu_tile"}
    report.check(len(tiles) == 4, f"{len(tiles)} tiles")
    by_row = sorted(tiles.items(), key=lambda item: (-item[1][1], item[1][0]))
    north, south = by_row[:2], by_row[2:]
    for name, _ in north:
        report.check(ORIENTATIONS[macros[name]["orient"]] == "R0", f"north tile {name} is R0")
    for name, _ in south:
        report.check(ORIENTATIONS[macros[name]["orient"]] == "MX", f"south tile {name} is MX, its I/O edge facing the south band")
    horizontal = min(box[1] for _, box in north) - max(box[3] for _, box in south)
    vertical = [row[1][1][0] - row[0][1][2] for row in (sorted(north, key=lambda item: item[1][0]),
                                                         sorted(south, key=lambda item: item[1][0]))]
    report.check(0 < horizontal <= 10.0, f"horizontal channel {horizontal:.2f} um (10 at most)")
    report.check(all(0 < gap <= 10.0 for gap in vertical), f"vertical channel {min(vertical):.2f} um (10 at most)")

    # Top SRAMs in the north band
    srams = {name: box for name, box in boxes.items() if macros[name]["master"] == "fakeram_256x64"}
    tile_top = max(box[3] for _, box in north)
    report.check(len(srams) == 4 and all(box[1] >= tile_top for box in srams.values()),
                 f"{len(srams)} top SRAMs in the north band, above {tile_top:.1f} um")

    # Pass-through stages in the strips beside their pins, the south units in the south band
    south_band = min(box[1] for _, box in south)
    stray = []
    for name, part in design["components"].items():
        stage = re.match(r"u_passthru\.(stage_a|pt_out)_(valid|data\[(\d+)\])", name)
        if stage:
            port = "pt_in" if stage.group(1) == "stage_a" else "pt_out"
            pin = design["pins"][f"{port}_valid" if stage.group(2) == "valid" else f"{port}_data[{stage.group(3)}]"]
            x, y = part["x"] / dbu, part["y"] / dbu
            near_edge = x < 10.8 if port == "pt_in" else x > width - 10.8
            if not near_edge or abs(y - pin["y"] / dbu) > 2.0:
                stray.append(name)
    report.check(not stray, f"pass-through stage A at the west edge and stage B at the east edge, beside their pins "
                 f"({len(stray)} elsewhere: {stray[:2]})")
    units = [(name, part) for name, part in design["components"].items()
             if re.match(r"(u_regs|u_tap|u_mbist|u_rst)\.", name) and part["y"] is not None]
    outside = [name for name, part in units if part["y"] / dbu > south_band]
    report.check(units and not outside, f"{len(units)} cells of the registers, TAP, MBIST controller and reset logic "
                 f"in the south band below {south_band:.1f} um ({len(outside)} outside: {outside[:2]})")

    # Pin sides
    wanted = [(r"(clk|rst_n|ld_.*|res_.*)", "north"), (r"pt_in_.*", "west"), (r"pt_out_.*", "east"),
              (r"(pclk|presetn|apb_.*|tck|trst_n|jtag_.*|scan_.*)", "south")]
    wrong = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        side, x, _ = edge_of(pin, die, dbu)
        base = name.split("[")[0]
        expected = next((edge for pattern, edge in wanted if re.fullmatch(pattern, base)), None)
        if side != expected:
            wrong.append(f"{name} on {side}")
        if name == "clk":
            report.check(abs(x - width / 2) <= 0.05 * width, f"clk pin at x = {x:.1f} um, at the north centre")
    report.check(not wrong, f"pins on their edges ({len(wrong)} misplaced: {wrong[:3]})")
    return check_layers_and_chains(design, limits, report, settings, "mxu_cluster", tile_chain)


def check_layers_and_chains(design, limits, report, settings, level, tile_chain=None):
    routing = limits.get("routing", {})
    top_layer = routing.get("top_layer")
    supply_layer = routing.get("top_supply_layer")

    # Signal pins and supply wires within the level's layers
    pin_layers = {pin["layer"] for pin in design["pins"].values() if not pin["special"]}
    report.check(all(layer_index(layer) <= layer_index(top_layer) for layer in pin_layers),
                 f"signal pins on {', '.join(sorted(pin_layers))}, none above {top_layer}")
    supply_layers = {shape[0] for shapes in design["special"].values() for shape in shapes if shape[1] > 0}
    report.check(max(map(layer_index, supply_layers)) == layer_index(supply_layer),
                 f"supply grid on {', '.join(sorted(supply_layers))}, up to {supply_layer}")

    # The flow routes signals no higher than the limits allow
    layers = re.findall(r"set_routing_layers -signal M\d-(M\d)", settings)
    wanted = "M6" if level == "mxu_tile" else "M7"
    report.check(wanted in layers and layer_index(wanted) <= layer_index(top_layer),
                 f"placement routes {level} signals up to {wanted} (limit {top_layer})")

    # Every flop but the TAP's is a scan flop
    components = design["components"]
    plain = [name for name, part in components.items()
             if re.match(r"DFFHQN", part["master"]) and not name.startswith("u_tap.")]
    scan = [name for name, part in components.items() if part["master"].startswith("SDFH")]
    report.check(not plain, f"{len(scan)} scan flops, {len(plain)} plain flops off the TAP: {plain[:3]}")

    # Chains, where stitched
    chains = 4 if level == "mxu_tile" else 16
    traced = trace_chains(design, chains)
    if not any(walk for _, walk, _ in traced):
        print("check_floorplan: note  the chains are not stitched yet")
        return None
    seen = {name for _, walk, _ in traced for name in walk}
    missing = set(scan) - seen
    report.check(not missing, f"every scan flop on one chain ({len(missing)} left off: {sorted(missing)[:3]})")
    lengths = {}
    for chain, walk, reached in traced:
        flops = [name for name in walk if not components[name]["master"].startswith("DLL")]
        latches = len(walk) - len(flops)
        if level == "mxu_tile":
            report.check(("PIN", f"scan_out[{chain}]") in reached,
                         f"chain {chain}: {len(flops)} flops, ends at scan_out[{chain}]")
            lengths[chain] = len(flops)
        else:
            tile, segment = chain // 4, chain % 4
            into_tile = (f"u_tile{tile}", f"scan_in[{segment}]") in reached
            report.check(into_tile and latches >= 1,
                         f"chain {chain}: {len(flops)} top flops and {latches} lockup latches into u_tile{tile} segment {segment}")
            lengths[chain] = len(flops) + (tile_chain or {}).get(segment, 0)
    longest = max(lengths.values())
    shortest = min(lengths.values())
    report.check(shortest >= 0.98 * longest, f"chain lengths {shortest} to {longest}, within 2% of the longest")
    return lengths


def check_bumps(config, design, report):
    """Power sources lie on M9 straps of their own net, 50 um apart, VDD and VSS 25 um apart."""
    dbu = design["dbu"]
    sources = config.get("power", {}).get("sources", {})
    for net, points in sources.items():
        straps = []
        for layer, width, x1, y1, x2, y2 in design["special"].get(net, []):
            if layer != "M9" or width == 0:
                continue
            half = width / 2
            straps.append(((min(x1, x2) - half) / dbu, (min(y1, y2) - half) / dbu,
                           (max(x1, x2) + half) / dbu, (max(y1, y2) + half) / dbu))
        off = [point for point in points
               if point[0] != "M9" or not any(a <= point[1] <= c and b <= point[2] <= d for a, b, c, d in straps)]
        report.check(points and not off, f"{len(points)} {net} feed points on its M9 straps ({len(off)} off: {off[:2]})")
        bare = [strap for strap in straps
                if not any(strap[0] <= point[1] <= strap[2] and strap[1] <= point[2] <= strap[3] for point in points)]
        report.check(not bare, f"every {net} M9 strap fed by a bump ({len(bare)} not; scripts/bumps.py rewrites the list)")
    pads = {net: bump_pads(points) for net, points in sources.items()}
    inside = all(max(x2 - x1, y2 - y1) <= 16.0 for boxes in pads.values() for x1, y1, x2, y2 in boxes)
    report.check(pads.get("VDD") and pads.get("VSS") and inside,
                 f"{len(pads.get('VDD', []))} VDD and {len(pads.get('VSS', []))} VSS bumps, each feeding points "
                 f"within a 16 um pad")
    rows = {net: {round(((y1 + y2) / 2) % 50.0, 2) for x1, y1, x2, y2 in boxes} for net, boxes in pads.items()}
    # A pad at the die's edge may lack its outer strap, so columns are held to the pitch within a strap pitch
    columns = {net: [((x1 + x2) / 2) % 50.0 for x1, y1, x2, y2 in boxes] for net, boxes in pads.items()}
    aligned = all(len(rows.get(net, ())) == 1 and max(columns[net]) - min(columns[net]) <= 4.0
                  for net in ("VDD", "VSS") if net in columns)
    offset = len(rows.get("VDD", ())) == 1 and len(rows.get("VSS", ())) == 1 and \
        abs((next(iter(rows["VDD"])) - next(iter(rows["VSS"]))) % 50.0 - 25.0) < 0.01
    report.check(aligned and offset, "bumps of each net 50 um apart, VSS rows 25 um from VDD rows")


def bump_pads(points):
    """Bounding box of each pad's feed points: points closer than 25 um to a pad's first point belong to it."""
    pads = []
    for _, x, y in points:
        for pad in pads:
            if abs(x - pad[0]) < 25.0 and abs(y - pad[1]) < 25.0:
                pad[2].append((x, y))
                break
        else:
            pads.append((x, y, [(x, y)]))
    return [(min(x for x, _ in found), min(y for _, y in found), max(x for x, _ in found), max(y for _, y in found))
            for _, _, found in pads]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["mxu_tile", "mxu_cluster"])
    parser.add_argument("def_file", help="the placed DEF")
    parser.add_argument("--tile-def", help="the tile's placed DEF, for chain lengths through the tiles")
    args = parser.parse_args()

    limits = tomllib.load(open(f"signoff/{args.level}.limits.toml", "rb"))
    config = tomllib.load(open(f"signoff/{args.level}.toml", "rb"))
    settings = open("flow/place.tcl").read()
    lefs = [f"{PLATFORM}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
    lefs.append(f"{PLATFORM}/lef/fakeram_256x64.lef")
    if args.level == "mxu_cluster":
        lefs.append("build/flow/mxu_tile/views/mxu_tile.lef")
    sizes = lef_sizes(lefs)
    report = Report()

    print(f"check_floorplan: reading {args.def_file}", flush=True)
    design = read_def(args.def_file)
    if args.level == "mxu_tile":
        check_tile(design, sizes, limits, report, settings)
    else:
        tile_chain = None
        if args.tile_def:
            tile_report = Report("tile ")
            tile_design = read_def(args.tile_def)
            print("check_floorplan: tracing the tile's chains for their lengths", flush=True)
            tile_chain = check_layers_and_chains(tile_design, tomllib.load(open("signoff/mxu_tile.limits.toml", "rb")),
                                                 tile_report, settings, "mxu_tile")
        check_cluster(design, sizes, limits, report, settings, tile_chain)
        check_bumps(config, design, report)

    print(f"check_floorplan: {args.level}: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


main()
