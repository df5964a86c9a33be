# GDS merge of a routed level

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Merge the cells' GDS into the routed DEF of a level.")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF files, the technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="GDS of the kit's cells")
    parser.add_argument("--block-gds", action="append", default=[], help="GDS of a hardened block")
    parser.add_argument("--black-box", default="fakeram_.*", help="cells that have no GDS")
    args = parser.parse_args()
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    # Read the DEF with the platform's layer map
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: {args.def_file} has no cell {args.top}")
    print(f"gds: read {args.def_file}, {top.child_instances()} instances in {args.top}")

    # Empty the abstracts that the LEF gave, but keep the vias of the DEF
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    # Fill the cells from the kit's GDS
    for path in args.gds:
        layout.read(path)
        print(f"gds: merged {path}")

    # Fill the hardened blocks from their own GDS
    # Cells that are already drawn (the kit's cells and the vias) keep the layout read first, so that a
    # block's copy of them is not added a second time.
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.block_gds:
        layout.read(path, block_options)
        print(f"gds: merged block {path}")

    # Check that every cell under the top has a layout
    black_box = re.compile(args.black_box)
    used = set(top.called_cells())
    empty = [layout.cell(index).name for index in used if layout.cell(index).is_empty()]
    allowed = sorted(name for name in empty if black_box.fullmatch(name))
    missing = sorted(name for name in empty if not black_box.fullmatch(name))
    for name in allowed:
        print(f"gds: {name} has no GDS and stays a black box")
    if missing:
        sys.exit(f"gds: {len(missing)} cells have no layout: {missing[:10]}")

    # Write the top and the cells under it
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"gds: wrote {args.out} with {len(used)} cells")


if __name__ == "__main__":
    main()
