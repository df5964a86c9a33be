#!/usr/bin/env python3
"""Flat setup and hold of the cluster and its tiles"""

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
MODES = ["func", "shift", "capture", "mbist"]
CORNER_FILES = {"SS": ["SS.spef", "slow.spef"], "FF": ["FF.spef", "fast.spef"]}


def run(command, script, log, environment):
    text = command.replace("{script}", str(script)).replace("{log}", str(log))
    status = subprocess.run(text, shell=True, cwd=ROOT, env={**os.environ, **environment}).returncode
    return status


def corner_spef(folder, corner):
    for name in CORNER_FILES[corner]:
        path = pathlib.Path(folder) / name
        if path.exists():
            return path
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cluster", help="cluster netlist")
    parser.add_argument("tile", help="tile netlist")
    parser.add_argument("--cluster-parasitics", help="folder with the cluster's SS.spef and FF.spef")
    parser.add_argument("--tile-parasitics", help="folder with the tile's SS.spef and FF.spef")
    parser.add_argument("--estimate", nargs=2, metavar=("CLUSTER_DB", "TILE_DB"),
                        help="placed databases to estimate parasitics from, where no extracted ones exist")
    parser.add_argument("--tile-lib", help="tile's slow view, for the cluster's estimate")
    parser.add_argument("--clocks", choices=["ideal", "propagated"], default="ideal")
    parser.add_argument("--modes", nargs="*", default=MODES)
    parser.add_argument("--out", default="build/scripts/timing", help="work folder")
    parser.add_argument("--run", help="command that runs a Tcl script, with {script} and {log} in it")
    args = parser.parse_args()

    out = pathlib.Path(args.out).absolute()
    out.mkdir(parents=True, exist_ok=True)
    (out / "flat_timing.json").unlink(missing_ok=True)
    if not args.run:
        print("flat_timing: FAIL no command to run the timer (--run)")
        return 1

    # Parasitics: extracted ones for each corner, else estimates from placement for both
    spefs = {}
    source = "extracted"
    for corner in CORNER_FILES:
        cluster = corner_spef(args.cluster_parasitics, corner) if args.cluster_parasitics else None
        tile = corner_spef(args.tile_parasitics, corner) if args.tile_parasitics else None
        if cluster and tile:
            spefs[corner] = (cluster, tile)
    for folder in (args.cluster_parasitics, args.tile_parasitics):
        found = sorted(path.name for path in pathlib.Path(folder).glob("*.spef")) if folder else []
        if found and len(spefs) < len(CORNER_FILES):
            print(f"flat_timing: FAIL {folder} holds {found}, not a slow and a fast corner's SPEF")
            return 1
    if len(spefs) < len(CORNER_FILES) and args.estimate:
        source = "estimated from placement"
        estimates = []
        for level, database in zip(("mxu_cluster", "mxu_tile"), args.estimate):
            spef = out / f"{level}_placed.spef"
            environment = {"DATABASE": str(pathlib.Path(database).absolute()), "SPEF": str(spef)}
            if level == "mxu_cluster" and args.tile_lib:
                environment["TILE_LIB"] = str(pathlib.Path(args.tile_lib).absolute())
            print(f"flat_timing: estimating parasitics of {database}", flush=True)
            status = run(args.run, ROOT / "scripts" / "estimate_parasitics.tcl", out / f"{level}_spef.log",
                         environment)
            if status != 0 or not spef.exists():
                print(f"flat_timing: FAIL no parasitics: the estimate of {database} failed (exit {status})")
                return 1
            estimates.append(spef)
        spefs = {corner: tuple(estimates) for corner in CORNER_FILES}
    if len(spefs) < len(CORNER_FILES):
        print("flat_timing: FAIL no parasitics: neither extracted SPEF of both levels nor placed databases given")
        return 1
    print(f"flat_timing: parasitics {source}, clocks {args.clocks}", flush=True)

    # One session a mode and corner
    results = []
    failures = []
    ports = {}
    for mode in args.modes:
        for corner, check in (("SS", "setup"), ("FF", "hold")):
            log = out / f"{mode}_{corner}.log"
            environment = {
                "MODE": mode, "CORNER": corner, "CLOCKS": args.clocks,
                "CLUSTER_NETLIST": str(pathlib.Path(args.cluster).absolute()),
                "TILE_NETLIST": str(pathlib.Path(args.tile).absolute()),
                "CLUSTER_SPEF": str(spefs[corner][0]), "TILE_SPEF": str(spefs[corner][1])}
            started = time.time()
            status = run(args.run, ROOT / "scripts" / "flat_timing.tcl", log, environment)
            text = log.read_text() if log.exists() else ""
            worst = re.search(r"^worst slack (?:max|min) (\S+)", text, re.MULTILINE)
            total = re.search(r"^tns (?:max|min) (\S+)", text, re.MULTILINE)
            unannotated = re.search(r"(\d+) nets have no parasitics", text)
            if status != 0 or not worst or not total:
                failures.append(f"{mode} {corner}: the session failed (exit {status}), see {log}")
                results.append((mode, corner, check, None, None, None))
                print(f"flat_timing: {mode} {corner} {check}: FAIL, no result, {log}", flush=True)
                continue
            for clock, count, low, high, skew in re.findall(
                    r"^flat_timing: port registers of (\w+): (\d+), clock arrival (\S+) to (\S+) ps, skew (\S+) ps",
                    text, re.MULTILINE):
                ports.setdefault(f"{mode} {corner}", {})[clock] = {
                    "registers": int(count), "earliest_ps": float(low), "latest_ps": float(high), "skew_ps": float(skew)}
            slack = float(worst.group(1))
            results.append((mode, corner, check, slack, float(total.group(1)),
                            int(unannotated.group(1)) if unannotated else 0))
            print(f"flat_timing: {mode} {corner} {check} worst {slack:.1f} ps in {time.time() - started:.0f} s",
                  flush=True)
            if slack < 0:
                failures.append(f"{mode} {corner}: {check} slack {slack:.1f} ps")

    print(f"\n{'mode':8s} {'corner':6s} {'check':6s} {'worst ps':>9s} {'total ps':>10s} {'no RC':>6s}  result")
    for mode, corner, check, slack, total, unannotated in results:
        if slack is None:
            print(f"{mode:8s} {corner:6s} {check:6s} {'-':>9s} {'-':>10s} {'-':>6s}  FAIL")
        else:
            print(f"{mode:8s} {corner:6s} {check:6s} {slack:9.1f} {total:10.1f} {unannotated:6d}  "
                  f"{'pass' if slack >= 0 else 'FAIL'}")
    print("\n(no RC: nets without parasitics, which are the tie cells' and open outputs' where all is well)")
    summary = {"parasitics": source, "clocks": args.clocks, "passed": not failures, "port_registers": ports,
               "results": [dict(zip(("mode", "corner", "check", "worst_ps", "total_ps", "unannotated"), row))
                           for row in results]}
    (out / "flat_timing.json").write_text(json.dumps(summary, indent=1) + "\n")
    for failure in failures:
        print(f"flat_timing: FAIL {failure}")
    print(f"flat_timing: {'FAIL' if failures else 'PASS'}, parasitics {source}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
