#!/usr/bin/env python3
"""Rehearsal ECO tests of the cluster and the tile, on RTL or netlists"""

import argparse
import json
import os
import pathlib
import shutil
import signal
import subprocess
import sys
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "gates"))

import cells  # noqa: E402

BENCHES = {"cluster": ROOT / "tests" / "eco" / "cluster_reset_tb.sv",
           "tile": ROOT / "tests" / "eco" / "tile_ctrl_tb.sv"}
DESIGNS = {"cluster": ROOT / "design.json", "tile": ROOT / "designs" / "mxu_tile.json"}
SRAM_MODEL = ROOT / "tb" / "models" / "fakeram_256x64.sv"


def patched_source(out, patch):
    """A copy of rtl/ in OUT/source with the patch applied."""
    source = out / "source"
    shutil.rmtree(source, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", source / "rtl")
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(source), "-i",
                             str(pathlib.Path(patch).absolute())], capture_output=True, text=True)
    for line in (result.stdout + result.stderr).splitlines():
        print(f"eco_test: {line}", flush=True)
    if result.returncode != 0:
        raise RuntimeError(f"{patch} does not apply to rtl/")
    return source


def rtl_files(level, source):
    design = json.loads(DESIGNS[level].read_text())
    lines = [str(source / name) for name in design["files"]]
    lines += [str(path) for path in sorted((ROOT / "tb" / "models").glob("*.sv"))]
    return lines


def netlist_files(out, level, netlist, tile):
    lines = [str(cells.build_models(out)), str(SRAM_MODEL), str(pathlib.Path(tile).absolute())]
    if level == "cluster":
        lines.append(str(pathlib.Path(netlist).absolute()))
    return lines


def simulate(command, log_path, bench, wall_limit):
    """Run the simulator, echo the testbench's lines, and return its exit status and verdict."""
    verdict = None
    timed_out = []
    started = time.time()
    process = subprocess.Popen(command, shell=True, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, start_new_session=True)

    # stop the simulator's whole group at the wall-clock limit
    def stop():
        timed_out.append(True)
        os.killpg(process.pid, signal.SIGKILL)
    timer = threading.Timer(wall_limit, stop)
    timer.start()

    tail = []
    with open(log_path, "w") as log:
        for line in process.stdout:
            log.write(line)
            tail = (tail + [line.rstrip()])[-15:]
            if line.startswith(f"{bench}:"):
                print(f"eco_test: {line[len(bench) + 1:].strip()}", flush=True)
                words = line.split()
                if words[1:2] in (["PASS"], ["PASS,"], ["FAIL"], ["FAIL,"]):
                    verdict = words[1].rstrip(",")
    status = process.wait()
    timer.cancel()
    print(f"eco_test: simulator exit {status} after {time.time() - started:.0f} s, log {log_path}", flush=True)
    if verdict is None and tail:
        print("\n".join(tail))
    return status, verdict, bool(timed_out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=("cluster", "tile"))
    parser.add_argument("--netlist", help="netlist of the level under test (the cluster's, or the tile's)")
    parser.add_argument("--tile-netlist", help="tile netlist beside the cluster netlist")
    parser.add_argument("--rtl", action="store_true", help="run the RTL of the level's design description")
    parser.add_argument("--patch", help="with --rtl: apply this patch to a copy of rtl/ first")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--simulate", help="command that runs the simulator on OUT/files.f")
    parser.add_argument("--wall-limit", type=float, default=3600.0, help="seconds before the run is stopped")
    args = parser.parse_args()

    out = pathlib.Path(args.out).absolute()
    out.mkdir(parents=True, exist_ok=True)
    bench = BENCHES[args.level]

    # gather the sources
    try:
        if args.rtl:
            source = patched_source(out, args.patch) if args.patch else ROOT
            lines = rtl_files(args.level, source)
            print(f"eco_test: {args.level} RTL from {source / 'rtl'}"
                  f"{', patched with ' + args.patch if args.patch else ''}", flush=True)
        else:
            if args.patch:
                raise RuntimeError("--patch is for --rtl runs")
            tile = args.netlist if args.level == "tile" else args.tile_netlist
            needed = [args.netlist] + ([args.tile_netlist] if args.level == "cluster" else [])
            if not all(needed):
                raise RuntimeError("give --netlist, and --tile-netlist with the cluster, or --rtl")
            missing = [path for path in needed if not pathlib.Path(path).is_file()]
            if missing:
                raise RuntimeError(f"no netlist {' '.join(missing)}")
            lines = netlist_files(out, args.level, args.netlist, tile)
            print(f"eco_test: {args.level} netlist {args.netlist}"
                  f"{', tile ' + tile if args.level == 'cluster' else ''}", flush=True)
    except (OSError, RuntimeError) as error:
        print(f"eco_test: FAIL {error}")
        return 1
    listing = out / "files.f"
    listing.write_text("\n".join(lines + [str(bench)]) + "\n")
    if not args.simulate:
        print("eco_test: FAIL no simulator command (--simulate), so nothing was run")
        return 1

    status, verdict, timed_out = simulate(args.simulate, out / "sim.log", bench.stem, args.wall_limit)
    passed = status == 0 and verdict == "PASS" and not timed_out
    if timed_out:
        print(f"eco_test: stopped after {args.wall_limit:.0f} s")
    elif verdict is None:
        print("eco_test: the testbench gave no verdict")
    print(f"eco_test: {args.level} {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
