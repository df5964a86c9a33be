#!/usr/bin/env python3
"""Static IR drop of the tile and the cluster"""

import argparse
import gzip
import json
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tests" / "gates"))

import cells  # noqa: E402
import netlist  # noqa: E402

POWER_SCALE = 1.25
SOURCE_SIDE = 1.8
SRAM_MW = 1.5
LIMITS_PCT = {"mxu_tile": 0.75, "mxu_cluster": 2.25}
BENCH_SCOPE = ["mxu_cluster_tb", "dut"]
TILES = ["u_tile0", "u_tile1", "u_tile2", "u_tile3"]


def kit_supply():
    library = cells.PLATFORM / "lib" / "NLDM" / "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz"
    with gzip.open(library, "rt") as text:
        for line in text:
            found = re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([\d.]+)", line)
            if found:
                return float(found.group(1))
    raise ValueError(f"no VDD voltage in {library}")


def shell(command, log_path, environment=None):
    started = time.time()
    with open(log_path, "w") as log:
        status = subprocess.run(command, shell=True, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                env={**os.environ, **(environment or {})}).returncode
    return status, time.time() - started


def output_pins(lefs):
    """Output pins of every LEF macro."""
    outputs = {}
    for path in lefs:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:2] == ["DIRECTION", "OUTPUT"] and macro:
                outputs[macro].add(pin)
    return outputs


def read_saif(path):
    """Activity of every net, by instance path, from a SAIF file of nets."""
    scopes = {}
    stack = []
    in_net = False
    duration = None
    for line in open(path):
        line = line.strip()
        if line.startswith("(DURATION"):
            duration = line.split()[1].rstrip(")")
        elif line.startswith("(INSTANCE"):
            stack.append(line.split(None, 1)[1].replace("\\", ""))
            scopes.setdefault(tuple(stack), {})
        elif line == "(NET":
            in_net = True
        elif line == ")":
            if in_net:
                in_net = False
            elif stack:
                stack.pop()
        elif in_net and line.startswith("("):
            name, rest = line[1:].split(None, 1)
            scopes[tuple(stack)][name.replace("\\", "")] = rest[:-1].rstrip()
    return duration, scopes


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def write_pin_saif(path, duration, module, outputs, nets):
    """Net activities moved onto the pins that drive them, which is what the power reader annotates."""
    drivers = {}
    for cell, name, pins in module.instances:
        child_outputs = outputs.get(cell, set())
        for pin, bits in pins.items():
            if pin not in child_outputs:
                continue
            for index, bit in enumerate(bits):
                width = len(bits)
                pin_name = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                drivers[bit] = (name, pin_name)
    ports = []
    by_instance = {}
    for net, activity in nets.items():
        if net.split("[")[0] in module.ports:
            ports.append(f"({escape(net)} {activity})")
        elif net in drivers:
            name, pin = drivers[net]
            by_instance.setdefault(name, []).append(f"({escape(pin)} {activity})")
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )", "(DIVIDER / )",
             "(TIMESCALE 1 ps)", f"(DURATION {duration})", "(INSTANCE top", "(NET"] + ports + [")"]
    for name, entries in by_instance.items():
        lines += [f"(INSTANCE {escape(name)}", "(PORT"] + entries + [")", ")"]
    lines += [")", ")"]
    path.write_text("\n".join(lines) + "\n")
    return len(ports) + sum(len(entries) for entries in by_instance.values()), len(nets)


def worst_drop(path, net, supply):
    """Largest drop in volts over the pins of a net, from the analysis's voltage file."""
    worst = None
    with open(path) as lines:
        for line in lines:
            fields = [field.strip() for field in line.split(",")]
            try:
                volts = float(fields[-1])
            except (ValueError, IndexError):
                continue
            drop = supply - volts if net == "VDD" else volts
            worst = drop if worst is None else max(worst, drop)
    return worst


def simulate_workload(args, out, saif):
    """Activity of the flat netlist over the steady full-rate FP4 window of the workload run."""
    # Find the window in the RTL
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    rtl = [f"-I{ROOT}"] + [str(ROOT / name) for name in design["files"]]
    rtl += [str(path) for path in sorted((ROOT / "tb" / "models").glob("*.sv"))]
    rtl += [str(ROOT / name) for name in bench["files"]] + ["+test=workload", "+period_ns=1.111"]
    (out / "rtl.f").write_text("\n".join(rtl) + "\n")
    status, seconds = shell(args.simulate_rtl, out / "workload_rtl.log")
    text = (out / "workload_rtl.log").read_text()
    window = {key: float(value) for key, value in re.findall(r"^FIGURE (steady_\w+_ns) ([\d.]+)", text, re.MULTILINE)}
    if status != 0 or "BENCH PASS" not in text or len(window) != 2:
        print(f"ir_drop: FAIL the RTL workload run gave no steady window (exit {status}), {out / 'workload_rtl.log'}")
        return False
    start_ps = int(window["steady_from_ns"] * 1000)
    end_ps = int(window["steady_to_ns"] * 1000)
    print(f"ir_drop: steady FP4 window {window['steady_from_ns']} to {window['steady_to_ns']} ns, "
          f"RTL run {seconds:.0f} s", flush=True)

    # Run the netlist to the end of the window, the simulator stopping there
    saif.unlink(missing_ok=True)
    cells.netlist_files(out, args.cluster, args.tile, [ROOT / "rtl" / "mxu_pkg.sv"] + [
        ROOT / name for name in bench["files"]] + [f"-I{ROOT}", "+test=workload", "+period_ns=1.111"])
    command = args.simulate_netlist.replace("{saif}", str(saif)).replace("{from}", str(start_ps)).replace(
        "{to}", str(end_ps))
    print("ir_drop: simulating the netlist through the window", flush=True)
    status, seconds = shell(command, out / "workload_netlist.log")
    text = (out / "workload_netlist.log").read_text()
    errors = [line for line in text.splitlines() if "ERROR" in line or "BENCH FAIL" in line]
    checked = re.findall(r"(\d+) result beats checked", text)
    if errors or not saif.exists() or not checked:
        print(f"ir_drop: FAIL the netlist workload run (exit {status}): {errors[:3] or 'no activity or no results'}")
        return False
    print(f"ir_drop: netlist run to {end_ps / 1000:.1f} ns in {seconds:.0f} s, {checked[-1]} result beats "
          f"checked, no errors", flush=True)
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cluster", help="cluster netlist")
    parser.add_argument("tile", help="tile netlist")
    parser.add_argument("--cluster-db", required=True, help="cluster database")
    parser.add_argument("--tile-db", required=True, help="tile database")
    parser.add_argument("--cluster-def", required=True, help="cluster DEF, for the bumps")
    parser.add_argument("--tile-lib", required=True, help="tile's slow view")
    parser.add_argument("--tile-lef", required=True, help="tile's abstract")
    parser.add_argument("--out", default="build/scripts/ir", help="work folder")
    parser.add_argument("--simulate-rtl", help="simulator command on OUT/rtl.f")
    parser.add_argument("--simulate-netlist",
                        help="simulator command on OUT/files.f that writes activity to {saif} from {from} to {to} ps")
    parser.add_argument("--run", help="command that runs a Tcl script, with {script} and {log} in it")
    parser.add_argument("--reuse-activity", action="store_true",
                        help="take OUT/workload.saif of an earlier run of the same netlists")
    args = parser.parse_args()

    out = pathlib.Path(args.out).absolute()
    out.mkdir(parents=True, exist_ok=True)
    if not (args.simulate_rtl and args.simulate_netlist and args.run):
        print("ir_drop: FAIL the simulator and timer commands are needed (--simulate-rtl, --simulate-netlist, --run)")
        return 1
    supply = kit_supply()
    print(f"ir_drop: kit SS supply {supply} V, power x{POWER_SCALE}, each SRAM {SRAM_MW} mW before the scale",
          flush=True)

    saif = out / "workload.saif"
    if args.reuse_activity and saif.exists():
        print(f"ir_drop: activity of an earlier run, {saif}", flush=True)
    elif not simulate_workload(args, out, saif):
        return 1

    # Activity on the driving pins of each level
    modules = netlist.read([args.tile, args.cluster])
    lefs = [cells.PLATFORM / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in cells.FLAVOURS]
    lefs += [cells.PLATFORM / "lef" / "fakeram_256x64.lef", pathlib.Path(args.tile_lef)]
    outputs = output_pins(lefs)
    duration, scopes = read_saif(saif)
    tile_saifs = []
    for tile in TILES:
        path = out / f"{tile}.saif"
        pins, nets = write_pin_saif(path, duration, modules["mxu_tile"], outputs, scopes[tuple(BENCH_SCOPE + [tile])])
        print(f"ir_drop: {tile} activity on {pins} pins from {nets} nets", flush=True)
        tile_saifs.append(path)
    cluster_saif = out / "mxu_cluster.saif"
    pins, nets = write_pin_saif(cluster_saif, duration, modules["mxu_cluster"], outputs, scopes[tuple(BENCH_SCOPE)])
    print(f"ir_drop: cluster top activity on {pins} pins from {nets} nets", flush=True)

    # Bumps of the cluster, from its grid
    listing = subprocess.run([sys.executable, str(ROOT / "scripts" / "bumps.py"), args.cluster_def],
                             capture_output=True, text=True, cwd=ROOT).stdout
    sources = {}
    for net in ("VDD", "VSS"):
        block = re.search(rf"sources\.{net} = \[(.*?)\n\]", listing, re.DOTALL)
        points = re.findall(r'\["M9", ([\d.]+), ([\d.]+)\]', block.group(1)) if block else []
        if not points:
            print(f"ir_drop: FAIL no {net} bumps from scripts/bumps.py")
            return 1
        sources[net] = out / f"bumps_{net}.vsrc"
        volts = supply if net == "VDD" else 0.0
        # Each feed point is a square of the M9 strap's width, as in sign-off's configuration
        sources[net].write_text("".join(f"{x}, {y}, {SOURCE_SIDE}, {volts}\n" for x, y in points))
        print(f"ir_drop: {len(points)} {net} feed points of the bumps", flush=True)

    # Drop of each level, the tile first for its power
    common = {"POWER_SCALE": str(POWER_SCALE), "SRAM_MW": str(SRAM_MW), "SUPPLY_VOLTS": str(supply),
              "OUT": str(out)}
    runs = [
        ("mxu_tile", {"IR_LEVEL": "mxu_tile", "DATABASE": str(pathlib.Path(args.tile_db).absolute()),
                      "SAIF_FILES": " ".join(str(path) for path in tile_saifs)}),
        ("mxu_cluster", {"IR_LEVEL": "mxu_cluster", "DATABASE": str(pathlib.Path(args.cluster_db).absolute()),
                         "TILE_LIB": str(pathlib.Path(args.tile_lib).absolute()),
                         "SAIF_FILES": str(cluster_saif), "SOURCES_VDD": str(sources["VDD"]),
                         "SOURCES_VSS": str(sources["VSS"])}),
    ]
    rows = []
    failures = []
    level_power = {}
    for level, environment in runs:
        if level == "mxu_cluster":
            environment["TILE_MW"] = str(level_power["mxu_tile"])
        log = out / f"{level}.log"
        for net in ("VDD", "VSS"):
            (out / f"{level}_{net}.voltage.csv").unlink(missing_ok=True)
        command = args.run.replace("{script}", str(ROOT / "scripts" / "ir_drop.tcl")).replace("{log}", str(log))
        status, seconds = shell(command, out / f"{level}.stdout", {**common, **environment})
        text = log.read_text() if log.exists() else ""
        power = re.search(r"^ir_drop: level power ([\d.]+) mW", text, re.MULTILINE)
        drops = {}
        for net in ("VDD", "VSS"):
            voltages = out / f"{level}_{net}.voltage.csv"
            if status == 0 and voltages.exists():
                drops[net] = worst_drop(voltages, net, supply)
        if status != 0 or not power or None in drops.values() or len(drops) != 2:
            failures.append(f"{level}: the analysis failed (exit {status}), see {log}")
            print(f"ir_drop: {level} FAIL, no result, {log}", flush=True)
            continue
        level_power[level] = float(power.group(1))
        print(f"ir_drop: {level} at {level_power[level]:.2f} mW scaled, in {seconds:.0f} s", flush=True)
        for net in ("VDD", "VSS"):
            percent = 100.0 * drops[net] / supply
            passed = percent <= LIMITS_PCT[level]
            rows.append((level, net, level_power[level], drops[net] * 1e3, percent, LIMITS_PCT[level], passed))
            if not passed:
                failures.append(f"{level} {net}: {percent:.2f}% over {LIMITS_PCT[level]}%")

    print(f"\n{'level':12s} {'rail':5s} {'power mW':>9s} {'drop mV':>8s} {'drop %':>7s} {'limit %':>8s}  result")
    for level, net, power, millivolts, percent, limit, passed in rows:
        print(f"{level:12s} {net:5s} {power:9.2f} {millivolts:8.2f} {percent:7.3f} {limit:8.2f}  "
              f"{'pass' if passed else 'FAIL'}")
    for net in ("VDD", "VSS"):
        total = sum(row[4] for row in rows if row[1] == net)
        if len([row for row in rows if row[1] == net]) == 2:
            print(f"{'together':12s} {net:5s} {'':9s} {'':8s} {total:7.3f} {3.0:8.2f}  {'pass' if total <= 3.0 else 'FAIL'}")
    for failure in failures:
        print(f"ir_drop: FAIL {failure}")
    print(f"ir_drop: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
