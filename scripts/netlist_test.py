#!/usr/bin/env python3
"""TAP, MBIST and scan runs of the test vectors on the cluster netlist"""

import argparse
import json
import os
import pathlib
import re
import signal
import subprocess
import sys
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tests" / "gates"))
sys.path.insert(0, str(ROOT / "scripts"))

import cells  # noqa: E402
import test_vectors  # noqa: E402

BENCH = ROOT / "tests" / "netlist" / "vector_tb.sv"
SRAM_MODEL = ROOT / "tests" / "netlist" / "fakeram_256x64.sv"
CHAINS = test_vectors.CHAINS
LANES = 4
MARCH_ACCESSES = 256 * 10

# stuck cell of an injected fault
FAULT_ADDRESS = 90
FAULT_BIT = 37
FAULT_VALUE = 0


def sram_names(cluster, tile):
    """Flat SRAM instance names by fail flag, as the specification numbers them."""
    def instances(path, cell):
        found = []
        pattern = re.compile(rf"^\s*{cell}\s+(\\\S+|\w+)\s*\(")
        with open(path) as lines:
            for line in lines:
                match = pattern.match(line)
                if match:
                    found.append(match.group(1).lstrip("\\"))
        return found

    tile_rams = set(instances(tile, "fakeram_256x64"))
    top_rams = set(instances(cluster, "fakeram_256x64"))
    tiles = set(instances(cluster, "mxu_tile"))
    names = []
    missing = []
    for flag in range(24):
        if flag < 20:
            tile_name = f"u_tile{flag // 5}"
            lane = flag % 5
            inner = f"g_lane[{lane}].u_weight_bank.u_mem" if lane < LANES else "u_act_bank.u_mem"
            if tile_name not in tiles or inner not in tile_rams:
                missing.append(f"{tile_name}.{inner}")
            names.append(f"{tile_name}.{inner}")
        else:
            unit = "u_act_buf" if flag < 22 else "u_drain"
            name = f"{unit}.g_buffer[{flag % 2}].u_sram.u_mem"
            if name not in top_rams:
                missing.append(name)
            names.append(name)
    count = len(top_rams) + len(tiles) * len(tile_rams)
    return names, missing, count


def file_list(out, cluster, tile, plusargs):
    lines = [str(cells.build_models(out)), str(SRAM_MODEL), str(pathlib.Path(tile).absolute()),
             str(pathlib.Path(cluster).absolute()), str(BENCH)] + plusargs
    listing = out / "files.f"
    listing.write_text("\n".join(lines) + "\n")
    return listing


def simulate(command, log_path, wall_limit):
    """Run the simulator, echo the testbench's progress, and gather what it printed."""
    found = {"tdo": {}, "mark": {}, "scan": {}, "sram": {}, "mismatch": [], "verdict": None, "timed_out": False}
    started = time.time()
    process = subprocess.Popen(command, shell=True, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, start_new_session=True)

    # stop the whole simulator group at the wall-clock limit
    def stop():
        found["timed_out"] = True
        os.killpg(process.pid, signal.SIGKILL)
    timer = threading.Timer(wall_limit, stop)
    timer.start()

    with open(log_path, "w") as log:
        for line in process.stdout:
            log.write(line)
            words = line.split()
            if not words:
                continue
            if words[0] == "scan_out" and len(words) == 3:
                cycle = int(words[1])
                found["scan"][cycle] = words[2]
                if cycle and cycle % 2000 == 0:
                    print(f"netlist_test: scan cycle {cycle}, {time.time() - started:.0f} s", flush=True)
            elif words[0] == "tdo" and len(words) == 3:
                found["tdo"].setdefault(words[1], []).append(words[2])
            elif words[0] == "mark" and len(words) == 8:
                found["mark"].setdefault(words[1], []).append((int(words[3]), float(words[7])))
            elif words[0] == "sram_accesses" and len(words) == 7:
                found["sram"][words[1]] = (int(words[2]), float(words[4]), float(words[6]))
            elif words[0] == "vector_tb:" or words[0] in ("loop", "sram_fault"):
                if "MISMATCH" in line:
                    found["mismatch"].append(line.strip())
                if words[1:2] in (["PASS"], ["FAIL"]):
                    found["verdict"] = words[1]
                print(f"netlist_test: {line.strip()}", flush=True)
            elif line.startswith(("FATAL", "ERROR", "Error", "error")):
                print(f"netlist_test: {line.strip()}", flush=True)
    status = process.wait()
    timer.cancel()
    print(f"netlist_test: simulator exit {status} after {time.time() - started:.0f} s, log {log_path}", flush=True)
    return status, found


def value_of(bits):
    """Register value from TDO bits in shift order, LSB first."""
    if any(bit not in "01" for bit in bits):
        return None
    return int(bits[::-1], 2)


def check_tap(description, found, failures):
    idcode = description["idcode"]
    for name in ("idcode_after_power_up", "idcode_by_instruction", "idcode_after_tms_reset", "idcode_after_trst_n"):
        reads = found["tdo"].get(name)
        if not reads:
            failures.append(f"{name}: not read")
            continue
        value = value_of(reads[-1][:32])
        text = f"0x{value:08X}" if value is not None else reads[-1][:32][::-1]
        print(f"netlist_test: {name:24s} {text}  (expected 0x{idcode:08X})")
        if value != idcode:
            failures.append(f"{name} read {text}")
    reads = found["tdo"].get("ir_capture")
    capture = reads[-1] if reads else None
    print(f"netlist_test: {'ir_capture':24s} {capture[::-1] if capture else '-'}  "
          f"(expected {description['ir_capture']:04b})")
    if not capture or value_of(capture) != description["ir_capture"]:
        failures.append(f"instruction capture {capture}")
    for name in ("bypass", "bypass_unused"):
        reads = found["tdo"].get(name)
        print(f"netlist_test: {name:24s} {reads[-1] if reads else '-'}  (TDI delayed by one bit)")
        if not reads:
            failures.append(f"{name}: not read")


def check_mbist(description, found, names, fault, expected_flags, failures):
    reads = found["tdo"].get("mbist_read")
    if not reads:
        failures.append("MBIST register not read")
        return
    bits = reads[-1]
    done, running, flags = bits[0], bits[1], bits[2:26]
    starts = found["mark"].get("mbist_start", [])
    polls = found["mark"].get("mbist_poll", [])
    if starts and polls:
        cycles = polls[-1][0] - starts[0][0]
        limit = description["mbist_limit_cycles"]
        print(f"netlist_test: MBIST done after {cycles} clk cycles from the update of start to the capture of done, "
              f"{len(polls)} polls (limit {limit})")
        if cycles >= limit:
            failures.append(f"MBIST took {cycles} cycles, limit {limit}")
    else:
        failures.append("no start or poll mark")
    print(f"netlist_test: MBIST done {done} running {running}")
    if done != "1" or running != "0":
        failures.append(f"MBIST read done {done} running {running}")
    set_flags = [flag for flag in range(24) if flags[flag] == "1"]
    unknown = [flag for flag in range(24) if flags[flag] not in "01"]

    print(f"\n{'flag':>4s}  {'SRAM':44s} {'accesses':>8s}  result")
    period = test_vectors.CLK_PERIOD
    firsts = []
    lasts = []
    for flag, name in enumerate(names):
        accesses = None
        for path, figures in found["sram"].items():
            if path.endswith(name):
                accesses, first, last = figures
                firsts.append(first)
                lasts.append(last)
        state = {"0": "pass", "1": "FAIL flag set"}.get(flags[flag], f"unknown ({flags[flag]})")
        print(f"{flag:4d}  {name:44s} {accesses if accesses is not None else '-':>8}  {state}"
              f"{'  (stuck cell injected)' if flag == fault else ''}")
        if accesses != MARCH_ACCESSES:
            failures.append(f"SRAM {name}: {accesses} accesses, March C- makes {MARCH_ACCESSES}")
    if firsts and lasts and starts:
        begin = (min(firsts) - starts[0][1]) / period
        print(f"\nnetlist_test: SRAM accesses from {begin:.0f} to {(max(lasts) - starts[0][1]) / period:.0f} clk "
              f"cycles after the update of start, first accesses within {(max(firsts) - min(firsts)) / period:.0f} "
              f"cycles of each other, last within {(max(lasts) - min(lasts)) / period:.0f}")
        if max(firsts) >= min(lasts):
            failures.append("the SRAMs were not tested in parallel")
    print(f"netlist_test: fail flags set {set_flags or 'none'}, expected {sorted(expected_flags) or 'none'}")
    if unknown:
        failures.append(f"unknown fail flags {unknown}")
    if set(set_flags) != set(expected_flags):
        failures.append(f"fail flags {set_flags}, expected {sorted(expected_flags)}")


def check_scan(description, found, failures):
    reads = found["tdo"].get("testsetup_check")
    print(f"netlist_test: TESTSETUP read back {reads[-1][::-1] if reads else '-'} after the update")
    if not reads or value_of(reads[-1]) != 1:
        failures.append("scan_mode not set through TESTSETUP")

    # scan_mode holds every chip enable low, whatever the chains carry
    accessed = [path for path, figures in found["sram"].items() if figures[0] != 0]
    print(f"netlist_test: {len(found['sram'])} SRAM macros, {len(accessed)} accessed during the run")
    if len(found["sram"]) != 24 or accessed:
        failures.append(f"SRAM accesses in scan mode, or not 24 SRAMs: {accessed[:3]}")

    flops = description["flops"]
    inverted = description["inverted"]
    phases = description["scan_phases"]
    markers = description["markers"]
    _, _, expected = test_vectors.scan_stream(flops, inverted)
    cycles = phases["end"]
    samples = [found["scan"].get(cycle, "x" * CHAINS) for cycle in range(cycles)]
    lengths = {}

    print(f"\n{'chain':>5s} {'order':>6s} {'flush':>6s} {'load':>6s} {'inverts':>8s} {'wrong':>6s}  result")
    for chain in range(CHAINS):
        seen = "".join(word[CHAINS - 1 - chain] for word in samples)
        fault = None
        flush = load = inverts = None

        # flush: the first one leaves the chain its length after it went in
        start = phases["flush_one"]
        if seen[start] in "01":
            inverts = int(seen[start])
            edge = next((cycle for cycle in range(start + 1, cycles) if seen[cycle] != seen[start]), None)
            if edge is not None and seen[edge] in "01":
                flush = edge - start
        # load: where the chain's marker comes out
        if inverts is not None:
            own = "".join(str(bit ^ inverts) for bit in markers[chain])
            position = seen.find(own, phases["load"])
            if position >= 0:
                load = position - phases["load"]
            else:
                others = [other for other in range(CHAINS) if other != chain and seen.find(
                    "".join(str(bit ^ inverts) for bit in markers[other]), phases["load"]) >= 0]
                if others:
                    fault = f"carries the marker of scan_in[{others[0]}]"
        wrong = sum(1 for cycle in range(cycles)
                    if expected[chain][cycle] != "X" and seen[cycle] != expected[chain][cycle])

        if inverts is None:
            fault = fault or "scan_out unknown after the zero flush"
        elif flush is None:
            fault = fault or "no edge came out of the flush"
        elif load is None:
            fault = fault or "no marker came out of the load"
        elif flush != flops[chain] or load != flops[chain]:
            fault = f"measured {flush} and {load}, chain order file {flops[chain]}"
        elif inverts != inverted[chain]:
            fault = "inversion differs from the chain order file"
        elif wrong:
            fault = f"{wrong} cycles differ from the vectors"
        if not fault:
            lengths[chain] = flush
        else:
            failures.append(f"chain {chain}: {fault}")
        print(f"{chain:5d} {flops[chain]:6d} {flush if flush is not None else '-':>6} "
              f"{load if load is not None else '-':>6} "
              f"{('yes' if inverts else 'no') if inverts is not None else '-':>8} {wrong:6d}  {fault or 'pass'}")
    if lengths:
        print(f"\nnetlist_test: {len(lengths)} of {CHAINS} chains pass, lengths {min(lengths.values())} to "
              f"{max(lengths.values())} flops")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cluster", help="cluster netlist")
    parser.add_argument("tile", help="tile netlist")
    parser.add_argument("--vectors", required=True, help="test_vectors.json from scripts/test_vectors.py")
    parser.add_argument("--run", required=True, choices=("tap", "mbist", "scan"), help="which run of the vectors")
    parser.add_argument("--out", default="build/scripts/test/run", help="work folder")
    parser.add_argument("--simulate", help="command that runs the simulator on OUT/files.f")
    parser.add_argument("--fault", type=int, help="MBIST: stick one cell of the SRAM under this fail flag")
    parser.add_argument("--expect-flags", help="MBIST: fail flags that must be set, comma separated "
                        "(default: the faulted one)")
    parser.add_argument("--wall-limit", type=float, default=1800.0, help="seconds before the run is stopped")
    args = parser.parse_args()

    out = pathlib.Path(args.out).absolute()
    out.mkdir(parents=True, exist_ok=True)
    (out / "result.json").unlink(missing_ok=True)
    failures = []
    vectors = pathlib.Path(args.vectors)
    if not vectors.exists():
        print(f"netlist_test: FAIL no vectors {vectors}, write them with scripts/test_vectors.py")
        return 1
    description = json.loads(vectors.read_text())
    blocks = description["runs"][args.run]
    duration_us = sum(description["durations_ns"][block] for block in blocks) / 1000.0
    plusargs = [f"+vectors={description['vectors']}", f"+blocks={','.join(blocks)}",
                f"+timeout_us={2.0 * duration_us + 20.0:.0f}"]
    print(f"netlist_test: run {args.run} of {description['vectors']}: {', '.join(blocks)}, "
          f"{duration_us:.1f} us nominal", flush=True)
    print(f"netlist_test: netlists {args.cluster} and {args.tile}, chain order {description['order']}", flush=True)

    # SRAMs by fail flag, and the fault
    names = []
    expected_flags = []
    if args.run == "mbist":
        names, missing, count = sram_names(args.cluster, args.tile)
        print(f"netlist_test: {count} SRAM macros in the netlists", flush=True)
        if missing or count != 24:
            print(f"netlist_test: FAIL SRAMs not found as numbered: {missing}")
            return 1
        if args.fault is not None:
            if not 0 <= args.fault < 24:
                print("netlist_test: FAIL --fault takes a flag from 0 to 23")
                return 1
            plusargs += [f"+stuck_sram=dut.{names[args.fault]}", f"+stuck_address={FAULT_ADDRESS}",
                         f"+stuck_bit={FAULT_BIT}", f"+stuck_value={FAULT_VALUE}"]
            expected_flags = [args.fault]
            print(f"netlist_test: flag {args.fault}, {names[args.fault]}: address {FAULT_ADDRESS} bit {FAULT_BIT} "
                  f"stuck at {FAULT_VALUE}", flush=True)
        if args.expect_flags is not None:
            expected_flags = [int(flag) for flag in args.expect_flags.split(",") if flag.strip()]
    elif args.fault is not None:
        print("netlist_test: FAIL --fault is for the mbist run")
        return 1

    listing = file_list(out, args.cluster, args.tile, plusargs)
    print(f"netlist_test: file list {listing}", flush=True)
    if not args.simulate:
        print("netlist_test: FAIL no simulator command (--simulate), so nothing was run")
        return 1
    command = args.simulate.replace("{files}", str(listing))
    status, found = simulate(command, out / f"{args.run}.log", args.wall_limit)

    # A flag set by the injected fault reads as one mismatch of the final read, at that flag's bit.
    allowed = []
    if expected_flags:
        line = description["named_lines"]["mbist_read"]
        allowed = [f"line {line} jtag_tdo bit {flag + 2} expected 0 got 1" for flag in expected_flags]
    unexpected = [text for text in found["mismatch"] if not any(part in text for part in allowed)]
    if allowed and not unexpected and len(found["mismatch"]) == len(allowed):
        print(f"netlist_test: the vectors' final read differs at fail flags {expected_flags} alone, "
              f"as the stuck cell should make it", flush=True)
    if found["timed_out"]:
        failures.append(f"stopped after {args.wall_limit:.0f} s")
    if found["verdict"] is None:
        failures.append("the testbench gave no verdict")
    elif allowed:
        if unexpected or len(found["mismatch"]) != len(allowed) or status == 0:
            failures.append(f"testbench mismatches other than the expected flags: {unexpected[:3]}")
    elif found["verdict"] != "PASS" or status != 0:
        failures.append(f"testbench {found['verdict']}, exit {status}")

    lengths = {}
    if args.run == "tap":
        check_tap(description, found, failures)
    elif args.run == "mbist":
        check_mbist(description, found, names, args.fault, expected_flags, failures)
    else:
        lengths = check_scan(description, found, failures)

    (out / "result.json").write_text(json.dumps(
        {"run": args.run, "passed": not failures, "failures": failures, "lengths": lengths,
         "tdo": {name: reads[-1] for name, reads in found["tdo"].items()},
         "marks": found["mark"]}, indent=1) + "\n")
    for failure in failures:
        print(f"netlist_test: FAIL {failure}")
    print(f"netlist_test: {args.run} {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
