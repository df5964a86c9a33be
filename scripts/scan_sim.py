#!/usr/bin/env python3
"""Scan shift simulation through all 16 chains"""

import argparse
import json
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tests" / "gates"))

import cells  # noqa: E402
import netlist  # noqa: E402

CHAINS = 16
SPREAD_PCT = 2.0
BODY = [0, 0, 1, 1]


def marker(chain):
    """Eight ones, a zero, the chain's number in four bits and a zero: no run in 0011 looks like it."""
    return [1] * 8 + [0] + [(chain >> bit) & 1 for bit in (3, 2, 1, 0)] + [0]


def sequence(chain, cycles):
    bits = marker(chain)
    while len(bits) < cycles:
        bits.append(BODY[(len(bits) - len(marker(chain))) % 4])
    return bits[:cycles]


def write_order(path, chains):
    lines = ["# Scan chains of mxu_cluster, scan_in[c] to scan_out[c], in shift order",
             "# chain position kind cell instance"]
    for chain in chains:
        latches = sum(kind == "latch" for kind, _, _ in chain["cells"])
        lines.append(f"# chain {chain['chain']}: {chain['flops']} flops, {latches} lockup latches, "
                     f"{chain['inversions']} inverters")
        for position, (kind, cell, name) in enumerate(chain["cells"]):
            lines.append(f"{chain['chain']} {position} {kind} {cell} {name}")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def flop_coverage(modules, chains):
    """Flops off every chain, other than the TAP's, with the flat names that the chains use."""
    on_chain = {name for chain in chains for kind, _, name in chain["cells"] if kind == "flop"}
    flops = []
    tile_flops = [name for cell, name, _ in modules["mxu_tile"].instances if re.match(r"(SDF|DFF)", cell)]
    for cell, name, _ in modules["mxu_cluster"].instances:
        if re.match(r"(SDF|DFF)", cell):
            flops.append(name)
        elif cell == "mxu_tile":
            flops += [f"{name}/{flop}" for flop in tile_flops]
    tap = [name for name in flops if name.startswith("u_tap.")]
    missing = [name for name in flops if name not in on_chain and not name.startswith("u_tap.")]
    return len(flops), len(tap), missing


def run_simulation(command, log_path, cycles):
    print(f"scan_sim: simulating {cycles} shift cycles", flush=True)
    samples = {}
    started = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, shell=True, cwd=ROOT, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            words = line.split()
            if words[:1] == ["scan_out"] and len(words) == 3:
                cycle = int(words[1])
                samples[cycle] = words[2]
                if cycle and cycle % 500 == 0:
                    print(f"scan_sim: cycle {cycle} of {cycles}, {time.time() - started:.0f} s", flush=True)
        status = process.wait()
    print(f"scan_sim: simulator exit {status} after {time.time() - started:.0f} s, log {log_path}", flush=True)
    return status, [samples.get(cycle, "x" * CHAINS) for cycle in range(cycles)]


def measure(chain, driven, samples):
    """Length, inversion and a fault text, if any, of one chain from what scan_out showed."""
    seen = [word[CHAINS - 1 - chain] for word in samples]
    if all(bit not in "01" for bit in seen):
        return None, None, "scan_out stays unknown"
    for start in range(len(seen) - len(marker(chain))):
        window = seen[start:start + 8]
        if window[0] in "01" and all(bit == window[0] for bit in window):
            break
    else:
        return None, None, "no marker came out"
    inverted = int(seen[start]) ^ 1
    code = "".join(seen[start + 9:start + 13])
    if any(bit not in "01" for bit in code) or seen[start + 8] not in "01":
        return start, inverted, "unknown bits in the marker"
    source = int(code, 2) ^ (0b1111 if inverted else 0)
    if source != chain:
        return start, inverted, f"carries the marker of scan_in[{source}]"
    wrong = sum(seen[cycle] != str(driven[cycle - start] ^ inverted) for cycle in range(start, len(seen)))
    if wrong:
        return start, inverted, f"{wrong} of {len(seen) - start} bits differ from the pattern"
    return start, inverted, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cluster", help="cluster netlist")
    parser.add_argument("tile", help="tile netlist")
    parser.add_argument("--out", default="build/scripts/scan", help="work folder")
    parser.add_argument("--order", help="chain order file to write (default: OUT/scan_chains.txt)")
    parser.add_argument("--simulate", help="command that runs the simulator on OUT/files.f")
    args = parser.parse_args()

    out = pathlib.Path(args.out).absolute()
    out.mkdir(parents=True, exist_ok=True)
    (out / "scan_lengths.json").unlink(missing_ok=True)
    failures = []

    # Trace the chains through both netlists
    print(f"scan_sim: reading {args.cluster} and {args.tile}", flush=True)
    modules = netlist.read([args.tile, args.cluster])
    try:
        chains = netlist.trace_chains(modules, "mxu_cluster", CHAINS)
    except ValueError as error:
        failures.append(f"trace: {error}")
        chains = []
    if chains:
        order = pathlib.Path(args.order) if args.order else out / "scan_chains.txt"
        write_order(order, chains)
        print(f"scan_sim: chain order written to {order}", flush=True)
        total, tap, missing = flop_coverage(modules, chains)
        print(f"scan_sim: {total} flops, {tap} in the TAP, {len(missing)} others off the chains", flush=True)
        if missing:
            failures.append(f"{len(missing)} flops on no chain, first {missing[:3]}")

    # Write the pattern, long enough for chains 10% over the mean
    flops = sum(1 for cell, _, _ in modules["mxu_cluster"].instances if cell.startswith("SDF"))
    flops += 4 * sum(1 for cell, _, _ in modules["mxu_tile"].instances if cell.startswith("SDF"))
    cycles = int(1.1 * flops / CHAINS) + 300
    driven = [sequence(chain, cycles) for chain in range(CHAINS)]
    pattern = out / "pattern.txt"
    pattern.write_text("".join(
        "".join(str(driven[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n" for cycle in range(cycles)))
    files = cells.netlist_files(out, args.cluster, args.tile, [
        ROOT / "tests" / "gates" / "scan_shift_tb.sv", f"+pattern={pattern}", f"+cycles={cycles}"])
    print(f"scan_sim: file list {files}", flush=True)

    # Shift
    if not args.simulate:
        print("scan_sim: FAIL no simulator command (--simulate), so the chains were not shifted")
        return 1
    status, samples = run_simulation(args.simulate, out / "scan_shift.log", cycles)
    if status != 0:
        failures.append(f"simulator exit {status}")

    # Lengths and patterns
    lengths = {}
    print(f"\n{'chain':>5s} {'traced':>7s} {'shifted':>8s} {'inverts':>8s}  result")
    for chain in range(CHAINS):
        length, inverted, fault = measure(chain, driven[chain], samples)
        traced = chains[chain] if chains else None
        if traced and length is not None and not fault:
            if length != traced["flops"]:
                fault = f"shifted length {length} differs from the {traced['flops']} traced flops"
            elif inverted != (traced["flops"] + traced["inversions"]) % 2:
                fault = "inversion differs from the traced cells"
        if length is not None and not fault:
            lengths[chain] = length
        print(f"{chain:5d} {traced['flops'] if traced else '-':>7} {length if length is not None else '-':>8} "
              f"{('yes' if inverted else 'no') if inverted is not None else '-':>8}  {fault or 'pass'}")
        if fault:
            failures.append(f"chain {chain}: {fault}")

    if lengths:
        longest = max(lengths.values())
        shortest = min(lengths.values())
        spread = 100.0 * (longest - shortest) / longest
        print(f"\nscan_sim: lengths {shortest} to {longest} flops, shortest {spread:.2f}% under the longest "
              f"(limit {SPREAD_PCT}%)")
        if spread > SPREAD_PCT:
            failures.append(f"lengths spread {spread:.2f}% over {SPREAD_PCT}%")

    (out / "scan_lengths.json").write_text(json.dumps(
        {"lengths": lengths, "chains": CHAINS, "passed": not failures, "failures": failures}, indent=1) + "\n")
    for failure in failures:
        print(f"scan_sim: FAIL {failure}")
    print(f"scan_sim: {'FAIL' if failures else 'PASS'}, {CHAINS - len(lengths)} of {CHAINS} chains failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
