#!/usr/bin/env python3
"""Four-state power-up reset run of the cluster"""

import argparse
import json
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tests" / "gates"))

import cells  # noqa: E402

BENCH = ROOT / "tests" / "gates" / "reset_tb.sv"


def rtl_files(folder):
    design = json.loads((ROOT / "design.json").read_text())
    lines = [str(ROOT / name) for name in design["files"]]
    lines += [str(path) for path in sorted((ROOT / "tb" / "models").glob("*.sv"))]
    lines.append(str(BENCH))
    listing = folder / "files.f"
    listing.write_text("\n".join(lines) + "\n")
    return listing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cluster", nargs="?", help="cluster netlist")
    parser.add_argument("tile", nargs="?", help="tile netlist")
    parser.add_argument("--rtl", action="store_true", help="run the RTL of design.json instead of netlists")
    parser.add_argument("--out", default="build/scripts/four_state", help="work folder")
    parser.add_argument("--simulate", help="command that runs the simulator on OUT/files.f")
    args = parser.parse_args()

    out = pathlib.Path(args.out).absolute()
    out.mkdir(parents=True, exist_ok=True)
    if args.rtl:
        listing = rtl_files(out)
        print("four_state: RTL of design.json", flush=True)
    elif args.cluster and args.tile:
        listing = cells.netlist_files(out, args.cluster, args.tile, [BENCH])
        print(f"four_state: netlists {args.cluster} and {args.tile}, cells from X", flush=True)
    else:
        print("four_state: FAIL give both netlists, or --rtl")
        return 1
    if not args.simulate:
        print("four_state: FAIL no simulator command (--simulate), so nothing was run")
        return 1

    # Run and echo the testbench's own lines
    started = time.time()
    log_path = out / "reset.log"
    text = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(args.simulate, shell=True, cwd=ROOT, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            text.append(line)
            if line.startswith("reset_tb:"):
                print("four_state:", line[len("reset_tb:"):].strip(), flush=True)
        status = process.wait()
    print(f"four_state: simulator exit {status} after {time.time() - started:.0f} s, log {log_path}")

    passed = status == 0 and any(line.startswith("reset_tb: PASS") for line in text)
    if not passed and not any(line.startswith("reset_tb:") for line in text):
        print("".join(text[-15:]), end="")
    print(f"four_state: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
