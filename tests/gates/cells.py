"""Cell models and file lists for netlist simulation"""

import os
import pathlib
import re

PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
ROOT = pathlib.Path(__file__).resolve().parents[2]
FLAVOURS = ("R", "L", "SL")

# Kit files with the cell functions, and the one with the physical-only cells
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]

# Flops and latches drive their outputs 10 ps after the clock. The models have no delay of their own,
# and without one a register whose clock passes through more gates than its neighbour's would take the
# neighbour's new value in the same time step.
STORAGE_OUTPUT = re.compile(r"^(\s*)buf \((Q|QN), (int_fwire_IQN?)\);", re.MULTILINE)


def split_models(text):
    primitives = dict(
        (match.group(1), match.group(0))
        for match in re.finditer(r"^primitive (\w+).*?^endprimitive\s*$", text, re.MULTILINE | re.DOTALL))
    body = re.sub(r"^primitive .*?^endprimitive\s*$", "", text, flags=re.MULTILINE | re.DOTALL)
    return primitives, body


def build_models(folder):
    """One file with every kit cell in each threshold flavour, written once per folder."""
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    target = folder / "asap7_cells.v"
    sources = [PLATFORM / "verilog" / "stdcell" / name for name in KIT_MODELS]
    if target.exists() and target.stat().st_mtime > max(path.stat().st_mtime for path in sources):
        return target

    primitives = {}
    bodies = []
    for path in sources:
        found, body = split_models(path.read_text())
        for name, text in found.items():
            primitives.setdefault(name, text)
        bodies.append(STORAGE_OUTPUT.sub(r"\1buf #0.01 (\2, \3);", body))

    parts = ["`timescale 1ns/10ps"] + list(primitives.values())
    for flavour in FLAVOURS:
        for body in bodies:
            parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", body))
    target.write_text("\n".join(parts) + "\n")
    return target


def netlist_files(folder, cluster, tile, extra):
    """File list of the flat cluster: cell models, SRAM model, both netlists and the testbench."""
    folder = pathlib.Path(folder)
    lines = [str(build_models(folder)),
             str(ROOT / "tb" / "models" / "fakeram_256x64.sv"),
             str(pathlib.Path(tile).absolute()), str(pathlib.Path(cluster).absolute())]
    lines += [str(item) for item in extra]
    listing = folder / "files.f"
    listing.write_text("\n".join(lines) + "\n")
    return listing
