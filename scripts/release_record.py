#!/usr/bin/env python3
"""Release record: checksums of what a release hands off, and a check against them.

  release_record.py write OUT.csv LEVEL=RUN_DIR [LEVEL=RUN_DIR ...]
  release_record.py check OUT.csv LEVEL=RUN_DIR [LEVEL=RUN_DIR ...]

'write' reads each level's sign-off report (RUN_DIR/report.json) for its verdict,
version and release flag and the SHA-256 of the inputs that the run read (GDS, DEF,
netlist, views, constraints), adds the SHA-256 of the run's parasitics
(RUN_DIR/parasitics/*.spef), and for each GDS and SPEF a second checksum without
their dates (the BGNLIB and BGNSTR time stamps set to zero, the *DATE line left
out), so that a rebuild of the same layout, which differs only in those dates, can
be compared.

'check', run in the project folder after a rebuild and a sign-off run of each
level, recomputes the checksum of every file of the record under build/ and
views/ and of each level's parasitics in the RUN_DIR given for it, and fails on a
missing file, a level without a RUN_DIR, a verdict other than a passed release
run, or any difference. GDS and SPEF are compared by their undated checksums;
the sources are fixed by the commit and not compared.
"""
import csv
import hashlib
import json
import os
import struct
import sys

HEADER = ("# Release record, written by scripts/release_record.py from the sign-off "
          "reports of the release runs; do not edit by hand.")


def sha256_file(path):
    h = hashlib.sha256()
    with open(path, "rb") as f:
        for chunk in iter(lambda: f.read(1 << 20), b""):
            h.update(chunk)
    return h.hexdigest()


def sha256_gds_undated(path):
    """SHA-256 of a GDSII stream with the dates of BGNLIB and BGNSTR set to zero."""
    h = hashlib.sha256()
    with open(path, "rb") as f:
        data = f.read()
    pos = 0
    n = len(data)
    records = 0
    while pos < n:
        if pos + 4 > n:
            raise ValueError(f"{path}: truncated record header at byte {pos}")
        length, rtype = struct.unpack(">HB", data[pos:pos + 3])
        if length < 4 or pos + length > n:
            raise ValueError(f"{path}: bad record length {length} at byte {pos}")
        rec = data[pos:pos + length]
        if rtype in (0x01, 0x05):  # BGNLIB, BGNSTR: 12 two-byte date fields
            if length != 28:
                raise ValueError(f"{path}: date record of length {length} at byte {pos}")
            rec = rec[:4] + bytes(24)
        h.update(rec)
        records += 1
        pos += length
        if rtype == 0x04:  # ENDLIB; the rest is padding
            tail = data[pos:]
            if tail.strip(b"\0"):
                raise ValueError(f"{path}: data after ENDLIB")
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return h.hexdigest()


def sha256_spef_undated(path):
    """SHA-256 of a SPEF file without its *DATE line."""
    h = hashlib.sha256()
    seen = False
    with open(path, "rb") as f:
        for line in f:
            if not seen and line.startswith(b"*DATE"):
                seen = True
                continue
            h.update(line)
    if not seen:
        raise ValueError(f"{path}: no *DATE line")
    return h.hexdigest()


def run_dirs(pairs):
    runs = {}
    for pair in pairs:
        if "=" not in pair:
            sys.exit(f"release_record: expected LEVEL=RUN_DIR, got {pair!r}")
        level, run = pair.split("=", 1)
        runs[level] = run
    return runs


def write(out, pairs):
    rows = []
    for level, run in run_dirs(pairs).items():
        report = os.path.join(run, "report.json")
        if not os.path.isfile(report):
            sys.exit(f"release_record: {report} is missing")
        with open(report) as f:
            rep = json.load(f)
        for key in ("version", "name", "verdict", "release", "not_run", "inputs"):
            if key not in rep:
                sys.exit(f"release_record: {report} has no '{key}'")
        if rep["name"] != level:
            sys.exit(f"release_record: {report} is the run of {rep['name']}, not {level}")
        rows.append((level, "run", "verdict", rep["verdict"]))
        rows.append((level, "run", "release", str(rep["release"])))
        rows.append((level, "run", "version", rep["version"]))
        rows.append((level, "run", "not_run", " ".join(rep["not_run"]) or "-"))
        for path, digest in sorted(rep["inputs"].items()):
            rows.append((level, "input", path, digest))
            if path.endswith(".gds"):
                if not os.path.isfile(path):
                    sys.exit(f"release_record: {path} is missing")
                if sha256_file(path) != digest:
                    sys.exit(f"release_record: {path} differs from the file that the run read")
                rows.append((level, "gds_undated", path, sha256_gds_undated(path)))
        spefs = sorted(x for x in os.listdir(os.path.join(run, "parasitics"))
                       if x.endswith(".spef")) if os.path.isdir(os.path.join(run, "parasitics")) else []
        if not spefs:
            sys.exit(f"release_record: no parasitics under {run}")
        for name in spefs:
            p = os.path.join(run, "parasitics", name)
            rows.append((level, "parasitics", "parasitics/" + name, sha256_file(p)))
            rows.append((level, "spef_undated", "parasitics/" + name, sha256_spef_undated(p)))
    with open(out, "w", newline="") as f:
        f.write(HEADER + "\n")
        w = csv.writer(f, lineterminator="\n")
        w.writerow(("level", "kind", "item", "value"))
        w.writerows(rows)
    print(f"release_record: wrote {len(rows)} rows to {out}")


def check(record, pairs):
    runs = run_dirs(pairs)
    bad = 0
    checked = 0
    with open(record) as f:
        lines = [l for l in f if not l.startswith("#")]
    rows = list(csv.DictReader(lines))
    if not rows:
        sys.exit(f"release_record: {record} has no rows")
    for r in rows:
        kind, item, value = r["kind"], r["item"], r["value"]
        if kind == "run":
            if item == "verdict" and value != "PASS":
                print(f"FAIL {r['level']}: verdict {value}")
                bad += 1
            if item == "release" and value != "True":
                print(f"FAIL {r['level']}: not a release run")
                bad += 1
            continue
        if kind == "input" and (item.endswith(".gds") or not item.startswith(("build/", "views/"))):
            # GDS by its undated checksum below; sources are fixed by the commit
            continue
        if kind == "parasitics":
            continue  # by the undated checksum below
        if kind == "spef_undated":
            if r["level"] not in runs:
                print(f"FAIL {r['level']}: no run folder given for its parasitics")
                bad += 1
                continue
            path = os.path.join(runs[r["level"]], item)
        else:
            path = item
        if not os.path.isfile(path):
            print(f"FAIL {r['level']}: {path} is missing")
            bad += 1
            continue
        if kind == "gds_undated":
            digest = sha256_gds_undated(path)
        elif kind == "spef_undated":
            digest = sha256_spef_undated(path)
        else:
            digest = sha256_file(path)
        checked += 1
        if digest != value:
            print(f"FAIL {r['level']}: {item} differs ({kind})")
            bad += 1
    print(f"release_record: {checked} files compared, {bad} failures")
    return 1 if bad or not checked else 0


def main(argv):
    if len(argv) >= 3 and argv[0] == "write":
        write(argv[1], argv[2:])
        return 0
    if len(argv) >= 3 and argv[0] == "check":
        return check(argv[1], argv[2:])
    sys.exit(__doc__)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
