#!/usr/bin/env python3
"""Top-level control unit testbenches"""

import argparse
import os
import pathlib
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
BUILD = ROOT / "build" / "topctl"

# testbench, file list and plusargs of each run
RUNS = [
    ("passthru", "passthru_tb", "passthru.f", []),
    ("regs", "regs_tb", "regs.f", []),
    ("tap", "tap_tb", "tap.f", []),
    ("mbist_clean", "mbist_tb", "mbist.f", []),
    ("mbist_fault7", "mbist_tb", "mbist.f", ["+fault=7", "+stuck=1"]),
    ("mbist_fault22", "mbist_tb", "mbist.f", ["+fault=22", "+stuck=0"]),
]


def verilator_run(name, top, file_list, args):
    folder = BUILD / top
    binary = folder / ("V" + top)
    build = ["verilator", "--binary", "--timing", "-j", "4", "--timescale", "1ns/1ps",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", top,
             "-f", str(HERE / file_list), "--Mdir", str(folder), "-o", binary.name]
    if not binary.exists() or built_before(binary, file_list):
        result = subprocess.run(build, cwd=ROOT, capture_output=True, text=True)
        if result.returncode != 0:
            return result.returncode, result.stdout + result.stderr
    result = subprocess.run([str(binary)] + args, cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def built_before(binary, file_list):
    sources = [HERE / file_list] + list(HERE.glob("*.svh"))
    for line in (HERE / file_list).read_text().split():
        if not line.startswith(("+", "-")):
            sources.append(ROOT / line)
    stamp = binary.stat().st_mtime
    return any(path.stat().st_mtime > stamp for path in sources)


def template_run(template, top, file_list, args):
    command = template.format(files=shlex.quote(str(HERE / file_list)), top=top,
                              args=" ".join(shlex.quote(arg) for arg in args))
    result = subprocess.run(command, shell=True, cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="runs to do (default: all)")
    options = parser.parse_args()
    # Runs go to Verilator unless TOPCTL_SIM holds another simulator's
    # command, with {files}, {top} and {args} in place of the file list, the
    # testbench and its plusargs.
    template = os.environ.get("TOPCTL_SIM")
    BUILD.mkdir(parents=True, exist_ok=True)

    failed = []
    for name, top, file_list, args in RUNS:
        if options.names and name not in options.names:
            continue
        print(f"run {name}: {top} {' '.join(args)}", flush=True)
        if template:
            code, text = template_run(template, top, file_list, args)
        else:
            code, text = verilator_run(name, top, file_list, args)
        (BUILD / f"{name}.log").write_text(text)
        lines = [line for line in text.splitlines() if line.strip()]
        verdicts = [line for line in lines if line.startswith(f"{top[:-3]}: ") and ("PASS" in line or "FAIL" in line)]
        passed = code == 0 and verdicts and "PASS" in verdicts[-1] and "ERROR" not in text
        for line in lines:
            if line.startswith(("ERROR", "FIGURE")) or "PASS" in line or "FAIL" in line:
                print("   ", line)
        print(f"run {name}: {'pass' if passed else 'FAIL'}", flush=True)
        if not passed:
            failed.append(name)

    if failed:
        print("failed:", " ".join(failed))
        return 1
    print("all runs passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
