#!/usr/bin/env python3
"""Identification cells: each black box of mxu_id_cell becomes a tie pair."""
import argparse
import re
import sys

BOX = re.compile(
    r"^(\s*)mxu_id_cell\s+#\(\s*\.VALUE\(1'b([01])\)\s*\)\s+(\\\S+|\S+)\s*\(\s*\.y\(([^()]*)\)\s*\);",
    re.M)


def escaped(name, suffix):
    if name.startswith("\\"):
        return f"{name}_{suffix} "
    return f"{name}_{suffix}"


def pair(match):
    indent, value, name, net = match.groups()
    # An escaped name ends at white space, so the net keeps a space before the parenthesis
    net = net.strip() + " "
    high_net = net if value == "1" else ""
    low_net = net if value == "0" else ""
    return (f"{indent}TIEHIx1_ASAP7_75t_R {escaped(name, 'high')} (\n{indent}  .H({high_net})\n{indent});\n"
            f"{indent}TIELOx1_ASAP7_75t_R {escaped(name, 'low')} (\n{indent}  .L({low_net})\n{indent});")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()
    text = open(args.netlist).read()
    text, count = BOX.subn(pair, text)
    # Drop the black box's own module, if the netlist declares one
    text = re.sub(r"^module mxu_id_cell\b.*?^endmodule\n", "", text, flags=re.M | re.S)
    if "mxu_id_cell" in text:
        sys.exit(f"id_cells: an instance of mxu_id_cell in {args.netlist} was not understood")
    open(args.netlist, "w").write(text)
    print(f"id_cells: {count} identification bits built as tie pairs in {args.netlist}")


if __name__ == "__main__":
    main()
