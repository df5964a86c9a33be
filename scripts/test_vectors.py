#!/usr/bin/env python3
"""Production test vectors of the cluster"""

import argparse
import json
import math
import pathlib
import re
import sys

CHAINS = 16
IDCODE = 0x14D58001
IR_LENGTH = 4
IR_CAPTURE = 0b0101
IR_IDCODE = 0b0001
IR_TESTSETUP = 0b0010
IR_MBIST = 0b0011
IR_BYPASS = 0b1111
IR_UNUSED = 0b1000
TESTSETUP_LENGTH = 8
# done, running and one fail flag per SRAM of the delivered four lanes
LANES = 4
MBIST_LENGTH = 4 * (LANES + 1) + 4 + 2
PACKAGE = pathlib.Path(__file__).resolve().parents[1] / "rtl" / "mxu_pkg.sv"
MBIST_LIMIT_CYCLES = 30000

CLK_PERIOD = 1.111
PCLK_PERIOD = 10.0
TCK_PERIOD = 40.0
SHIFT_PERIOD = 10.0

# Flush and load runs are this much longer than the longest chain, so that a chain
# somewhat longer than traced still shows its length instead of a mismatch alone.
SCAN_MARGIN = 64
BYPASS_PATTERN = 0x9E3779


def bits_lsb_first(value, length):
    return "".join(str((value >> bit) & 1) for bit in range(length))


def marker(chain):
    """Eight ones, a zero, the chain's number in four bits and a zero: no run of 0011 looks like it."""
    return [1] * 8 + [0] + [(chain >> bit) & 1 for bit in (3, 2, 1, 0)] + [0]


def read_order(path):
    """Flops and inversion of each chain from a chain order file."""
    flops = [0] * CHAINS
    inverters = [None] * CHAINS
    stated = [None] * CHAINS
    for line in pathlib.Path(path).read_text().splitlines():
        summary = re.match(r"# chain (\d+): (\d+) flops, \d+ lockup latches, (\d+) inverters", line)
        if summary:
            chain = int(summary.group(1))
            stated[chain] = int(summary.group(2))
            inverters[chain] = int(summary.group(3))
            continue
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 5 or not words[0].isdigit() or int(words[0]) >= CHAINS:
            raise ValueError(f"{path}: cannot read line {line!r}")
        if words[2] == "flop":
            flops[int(words[0])] += 1
    for chain in range(CHAINS):
        if stated[chain] is None or inverters[chain] is None:
            raise ValueError(f"{path}: no summary line for chain {chain}")
        if stated[chain] != flops[chain]:
            raise ValueError(f"{path}: chain {chain} lists {flops[chain]} flops, its summary {stated[chain]}")
    # Every flop's scan path leaves by QN, so each flop inverts as well as each inverter.
    inverted = [(flops[chain] + inverters[chain]) % 2 for chain in range(CHAINS)]
    return flops, inverted


class Vectors:
    def __init__(self):
        self.lines = []
        self.clk_period = CLK_PERIOD
        self.durations = {}
        self.block_name = None
        self.named = {}

    def add(self, text):
        self.lines.append(text)
        return len(self.lines)

    def comment(self, text):
        self.add(f"# {text}")

    def block(self, name, title):
        self.block_name = name
        self.durations[name] = 0.0
        self.add("")
        self.comment(title)
        self.add(f"block {name}")

    def end(self):
        self.add("end")
        self.block_name = None

    def spend(self, nanoseconds):
        self.durations[self.block_name] += nanoseconds

    def clock(self, name, value):
        self.add(f"clock {name} {value}")
        if name == "clk":
            self.clk_period = value

    def set(self, pin, value):
        self.add(f"set {pin} {value}")
        self.spend(self.clk_period)

    def wait_clk(self, cycles):
        self.add(f"wait clk {cycles}")
        self.spend(cycles * self.clk_period)

    def mark(self, name):
        self.add(f"mark {name}")

    def jtag(self, tms, tdi, tdo, name=""):
        line = self.add(f"jtag {tms} {tdi} {tdo} {name}".rstrip())
        self.spend(len(tms) * TCK_PERIOD)
        if name:
            self.named[name] = line
        return line

    # TAP walks from Run-Test/Idle, TDO low outside the shift states
    def idle_from_reset(self):
        self.jtag("0", "0", "0")

    def reset_by_tms(self):
        self.jtag("11111", "00000", "00000")
        self.jtag("0", "0", "0")

    def shift(self, length, tdi, tdo, name):
        tms = "0" * (length - 1) + "1"
        self.jtag(tms, tdi, tdo, name)
        self.jtag("10", "00", "00")

    def ir(self, code, name=""):
        self.jtag("1100", "0000", "0000")
        self.shift(IR_LENGTH, bits_lsb_first(code, IR_LENGTH), bits_lsb_first(IR_CAPTURE, IR_LENGTH), name)

    def dr(self, length, tdi, tdo, name="", capture_mark=None, update_mark=None):
        self.jtag("10", "00", "00")
        self.jtag("0", "0", "0")
        if capture_mark:
            self.mark(capture_mark)
        self.shift(length, tdi, tdo, name)
        if update_mark:
            self.mark(update_mark)

    def scan(self, pins, expected):
        """One line a shift cycle, runs of equal cycles as one line with a count."""
        runs = []
        for cycle in zip(pins, expected):
            if runs and runs[-1][0] == cycle:
                runs[-1][1] += 1
            else:
                runs.append([cycle, 1])
        for (word, compare), count in runs:
            self.add(f"scan {word} {compare}" + (f" {count}" if count > 1 else ""))
        self.spend(len(pins) * SHIFT_PERIOD)


def power_up(vectors):
    vectors.block("power_up", "Power-up: all three resets asserted, rst_n for at least 8 pclk and 24 clk cycles")
    vectors.clock("clk", CLK_PERIOD)
    vectors.clock("pclk", PCLK_PERIOD)
    vectors.clock("tck", TCK_PERIOD)
    for pin in ("trst_n", "rst_n", "presetn", "scan_en"):
        vectors.set(pin, 0)
    vectors.wait_clk(100)
    vectors.set("presetn", 1)
    vectors.set("rst_n", 1)
    vectors.set("trst_n", 1)
    vectors.wait_clk(32)
    vectors.idle_from_reset()
    vectors.end()


def tap(vectors, idcode_value):
    vectors.block("tap", "TAP: IDCODE, instruction capture and BYPASS")
    idcode = bits_lsb_first(idcode_value, 32)
    vectors.comment("IDCODE is the instruction after trst_n")
    vectors.dr(32, "0" * 32, idcode, "idcode_after_power_up")

    vectors.comment("the instruction register captures 0101")
    vectors.ir(IR_BYPASS, "ir_capture")
    pattern = bits_lsb_first(BYPASS_PATTERN, 24)
    vectors.comment("BYPASS delays TDI by one bit after a captured 0")
    vectors.dr(24, pattern, "0" + pattern[:-1], "bypass")
    vectors.comment(f"an unused code {IR_UNUSED:04b} acts as BYPASS")
    vectors.ir(IR_UNUSED)
    vectors.dr(8, pattern[:8], "0" + pattern[:7], "bypass_unused")

    vectors.comment("IDCODE by instruction, shifted through")
    vectors.ir(IR_IDCODE)
    vectors.dr(64, pattern + "0" * 8 + idcode, idcode + pattern + "0" * 8, "idcode_by_instruction")

    vectors.comment("Test-Logic-Reset by TMS high for five TCK cycles selects IDCODE")
    vectors.ir(IR_BYPASS)
    vectors.reset_by_tms()
    vectors.dr(32, "0" * 32, idcode, "idcode_after_tms_reset")

    vectors.comment("trst_n selects IDCODE")
    vectors.ir(IR_BYPASS)
    vectors.set("trst_n", 0)
    vectors.wait_clk(40)
    vectors.set("trst_n", 1)
    vectors.idle_from_reset()
    vectors.dr(32, "0" * 32, idcode, "idcode_after_trst_n")
    vectors.end()


def mbist(vectors):
    vectors.block("mbist", "MBIST: start, poll until done, read the fail flags and drop the start")
    vectors.ir(IR_MBIST)
    vectors.comment("update bit 0 from 0 to 1, nothing done or running yet")
    vectors.dr(MBIST_LENGTH, bits_lsb_first(1, MBIST_LENGTH), "0" * MBIST_LENGTH, "mbist_start",
               update_mark="mbist_start")

    # Poll often enough that the count stops just past the limit.
    poll_ns = (3 + MBIST_LENGTH + 2) * TCK_PERIOD
    polls = math.ceil(MBIST_LIMIT_CYCLES * CLK_PERIOD / poll_ns) + 1
    vectors.comment(f"poll until done reads 1, at most {polls} times; bit 0 stays 1, so no new run starts")
    vectors.add(f"loop {polls}")
    vectors.dr(MBIST_LENGTH, bits_lsb_first(1, MBIST_LENGTH), "1" + "X" * (MBIST_LENGTH - 1), "mbist_poll",
               capture_mark="mbist_poll")
    vectors.add("endloop")
    vectors.spend((polls - 1) * poll_ns)

    vectors.comment("read done 1, running 0 and the 24 fail flags, and return bit 0 to 0")
    vectors.dr(MBIST_LENGTH, "0" * MBIST_LENGTH, "10" + "0" * (MBIST_LENGTH - 2), "mbist_read")
    vectors.end()
    return polls


def scan_entry(vectors):
    vectors.block("scan_entry", "Test-mode entry: shift clocks, TESTSETUP bit 0, then scan_en")
    vectors.clock("clk", SHIFT_PERIOD)
    vectors.clock("pclk", "clk")
    vectors.ir(IR_TESTSETUP)
    vectors.dr(TESTSETUP_LENGTH, bits_lsb_first(1, TESTSETUP_LENGTH), "0" * TESTSETUP_LENGTH, "testsetup_set")
    vectors.comment("read back scan_mode")
    vectors.dr(TESTSETUP_LENGTH, bits_lsb_first(1, TESTSETUP_LENGTH), bits_lsb_first(1, TESTSETUP_LENGTH),
               "testsetup_check")
    vectors.set("scan_en", 1)
    vectors.end()


def scan_exit(vectors):
    vectors.block("scan_exit", "Test-mode exit: scan_en low, then TESTSETUP bit 0 cleared")
    vectors.set("scan_en", 0)
    vectors.dr(TESTSETUP_LENGTH, "0" * TESTSETUP_LENGTH, bits_lsb_first(1, TESTSETUP_LENGTH), "testsetup_clear")
    vectors.end()


def scan_stream(flops, inverted):
    """Driven bits and expected bits of each chain, cycle by cycle, over flush, load and unload."""
    period = max(flops) + SCAN_MARGIN
    phases = {"flush_zero": 0, "flush_one": period, "load": 2 * period, "unload": 3 * period,
              "end": 4 * period}
    driven = []
    for chain in range(CHAINS):
        bits = [0] * period + [1] * period
        load = marker(chain)
        while len(load) < period:
            load.append([0, 0, 1, 1][(len(load) - len(marker(chain))) % 4])
        bits += load + [0] * period
        driven.append(bits)

    # A chain of n flops shows on scan_out the bit taken n cycles before, unknown until then.
    expected = []
    for chain in range(CHAINS):
        length = flops[chain]
        expected.append(["X" if cycle < length else str(driven[chain][cycle - length] ^ inverted[chain])
                         for cycle in range(phases["end"])])
    return phases, driven, expected


def words(rows, start, stop):
    """Per cycle, the 16 chains as characters, chain 15 first."""
    return ["".join(str(rows[chain][cycle]) for chain in reversed(range(CHAINS))) for cycle in range(start, stop)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--order", required=True, help="chain order file from scripts/scan_sim.py")
    parser.add_argument("--out", default="build/scripts/test", help="folder of the vector file")
    parser.add_argument("--idcode", type=lambda text: int(text, 0), default=IDCODE,
                        help=f"IDCODE to expect (default 0x{IDCODE:08X})")
    args = parser.parse_args()

    # Refuse a package with another lane count, whose MBIST register and flags differ
    lanes = re.search(r"localparam int LANES = (\d+);", PACKAGE.read_text())
    if not lanes or int(lanes.group(1)) != LANES:
        print(f"test_vectors: FAIL the vectors are written for LANES = {LANES}, and {PACKAGE.name} gives "
              f"{lanes.group(1) if lanes else 'no LANES'}")
        return 1

    out = pathlib.Path(args.out).absolute()
    out.mkdir(parents=True, exist_ok=True)
    print(f"test_vectors: reading chain order {args.order}", flush=True)
    try:
        flops, inverted = read_order(args.order)
    except (OSError, ValueError) as error:
        print(f"test_vectors: FAIL {error}")
        return 1
    print(f"test_vectors: chains of {min(flops)} to {max(flops)} flops", flush=True)

    vectors = Vectors()
    vectors.comment("MXU cluster test vectors")
    vectors.comment(f"Written by scripts/test_vectors.py from {args.order}")
    vectors.comment("Statements, blocks and timing are described in the test hand-off document")

    power_up(vectors)
    tap(vectors, args.idcode)
    polls = mbist(vectors)
    scan_entry(vectors)

    # Flush, load and unload as one stream of shift cycles
    phases, driven, expected = scan_stream(flops, inverted)
    for name, first, last, title in (
            ("scan_flush", "flush_zero", "load", "Flush: zeros, then ones, through every chain"),
            ("scan_load", "load", "unload", "Load: a marker with the chain number, then 0011 repeated"),
            ("scan_unload", "unload", "end", "Unload: the loaded pattern out, zeros in")):
        vectors.block(name, title)
        vectors.scan(words(driven, phases[first], phases[last]), words(expected, phases[first], phases[last]))
        vectors.end()
    scan_exit(vectors)

    runs = {
        "tap": ["power_up", "tap"],
        "mbist": ["power_up", "mbist"],
        "scan": ["power_up", "scan_entry", "scan_flush", "scan_load", "scan_unload", "scan_exit"],
    }
    path = out / "test_vectors.txt"
    path.write_text("\n".join(vectors.lines) + "\n")
    description = {
        "vectors": str(path),
        "order": str(pathlib.Path(args.order).absolute()),
        "runs": runs,
        "durations_ns": {name: round(value, 1) for name, value in vectors.durations.items()},
        "named_lines": vectors.named,
        "idcode": args.idcode,
        "ir_capture": IR_CAPTURE,
        "mbist_limit_cycles": MBIST_LIMIT_CYCLES,
        "mbist_polls": polls,
        "flops": flops,
        "inverted": inverted,
        "scan_phases": phases,
        "markers": [marker(chain) for chain in range(CHAINS)],
    }
    (out / "test_vectors.json").write_text(json.dumps(description, indent=1) + "\n")
    print(f"test_vectors: {len(vectors.lines)} lines written to {path}", flush=True)
    for name, blocks in runs.items():
        duration = sum(vectors.durations[block] for block in blocks) / 1000.0
        print(f"test_vectors: run {name}: {', '.join(blocks)}, {duration:.1f} us", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
