#!/usr/bin/env python3
"""Setup margin and clock insertion of the cluster"""

import argparse
import json
import os
import pathlib
import re
import statistics
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
MODES = ["func", "shift", "capture", "mbist"]
CORNERS = {"SS": "setup", "FF": "hold"}
END_CLASSES = ["flop", "sram", "tile", "output", "latch", "flop_async"]
MARGIN_CLASSES = ["flop", "sram", "tile", "output"]
PORT_GROUPS = ["pt_in_data", "ld_data", "pt_out_data", "res_data", "other_inputs", "other_outputs"]
FIELDS = {
    "session": 3, "end": 5, "latch": 11, "reference": 3, "register": 5, "behind": 2, "tile": 4,
    "root": 5, "stage": 11, "sink": 8, "port_hold": 9, "port_path": 5, "done": 0}
# A buffer of fanout 1 that stands nearer than this to its driver carries no distance, only delay
SHORT_HOP_UM = 40.0
STARTED = time.time()


class ReportError(Exception):
    pass


def progress(message):
    print(f"timing_margin: {message} ({time.time() - STARTED:.0f} s)", flush=True)


def number(text):
    return None if text == "-" else float(text)


# Session results, one tab-separated line each

def read_results(path):
    if not path.exists():
        raise ReportError(f"{path} is missing")
    lines = path.read_text().splitlines()
    records = {kind: [] for kind in FIELDS}
    for count, line in enumerate(lines, 1):
        kind, *fields = line.split("\t")
        if kind not in FIELDS or len(fields) != FIELDS[kind]:
            raise ReportError(f"{path}:{count}: unread line: {line[:120]}")
        records[kind].append(fields)
    if not records["session"] or not records["done"]:
        raise ReportError(f"{path} ends before the session finished")
    return records


def require(records, kind, path, least=1):
    if len(records[kind]) < least:
        raise ReportError(f"{path}: section '{kind}' has {len(records[kind])} lines, expected at least {least}")
    return records[kind]


# Clock tree path delay inside the tile, from its Liberty view

def block(text, start):
    depth = 0
    for at in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[at], 0)
        if depth == 0:
            return text[start:at + 1]
    raise ReportError("unbalanced braces")


def tile_tree_delays(path):
    if not path.exists():
        raise ReportError(f"{path} is missing")
    text = path.read_text()
    templates = {name: [float(value) for value in index.split(",")] for name, index in re.findall(
        r'lu_table_template\s*\(\s*(\w+)\s*\)\s*\{[^}]*?index_1\s*\(\s*"([^"]*)"', text)}
    found = re.search(r'\bpin\s*\(\s*"?clk"?\s*\)\s*\{', text)
    if not found:
        raise ReportError(f"{path} has no pin clk")
    pin = block(text, found.start())
    tables = {}
    for timing in re.finditer(r'\btiming\s*\(\s*\)\s*\{', pin):
        group = block(pin, timing.start())
        kind = re.search(r'timing_type\s*:\s*"?(\w+)', group)
        if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        for edge in ("cell_rise", "cell_fall"):
            table = re.search(edge + r'\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}', group)
            if not table:
                raise ReportError(f"{path}: {kind.group(1)} of clk has no {edge}")
            index = re.search(r'index_1\s*\(\s*"([^"]*)"', table.group(2))
            values = re.search(r'values\s*\(\s*"([^"]*)"', table.group(2))
            slews = [float(value) for value in index.group(1).split(",")] if index else templates.get(table.group(1))
            if not slews or not values:
                raise ReportError(f"{path}: {kind.group(1)} {edge} of clk is unread")
            tables[(kind.group(1)[:3], edge[5:])] = (slews, [float(value) for value in values.group(1).split(",")])
    if len(tables) != 4:
        raise ReportError(f"{path}: clk has {len(tables)} of 4 clock tree path tables")
    return tables


def interpolate(table, slew):
    slews, values = table
    if slew <= slews[0]:
        return values[0]
    for at in range(1, len(slews)):
        if slew <= slews[at] or at == len(slews) - 1:
            share = (slew - slews[at - 1]) / (slews[at] - slews[at - 1])
            return values[at - 1] + share * (values[at] - values[at - 1])


# Figures of one mode and corner

def worst_ends(records):
    worst = {}
    counts = {}
    for kind, pin, slack, start, clock in records["end"]:
        counts[kind] = counts.get(kind, 0) + 1
        if kind not in worst or float(slack) < worst[kind]["slack_ps"]:
            worst[kind] = {"slack_ps": float(slack), "endpoint": pin, "startpoint": start, "clock": clock}
    for kind in worst:
        worst[kind]["endpoints"] = counts[kind]
    unknown = set(worst) - set(END_CLASSES)
    if unknown:
        raise ReportError(f"endpoints of unknown class {sorted(unknown)}")
    return worst


def latch_table(records):
    latches = []
    for name, cell, start, slack, borrow, limit, data_end, data_slack, given, enable_end, enable_slack in records["latch"]:
        latches.append({
            "latch": name, "cell": cell, "startpoint": start, "input_slack_ps": number(slack),
            "borrowed_ps": float(borrow), "max_borrow_ps": number(limit),
            "from_data": {"endpoint": data_end, "slack_ps": number(data_slack), "given_ps": float(given)},
            "from_enable": {"endpoint": enable_end, "slack_ps": number(enable_slack)}})
    return latches


def margin(worst, latches):
    candidates = [(worst[kind]["slack_ps"], f"{kind} {worst[kind]['endpoint']}")
                  for kind in MARGIN_CLASSES if kind in worst]
    for latch in latches:
        if latch["borrowed_ps"] > 0 and latch["from_data"]["slack_ps"] is not None:
            candidates.append((latch["from_data"]["slack_ps"], f"out of {latch['latch']}"))
    if not candidates:
        raise ReportError("no endpoint for the margin")
    slack, limit = min(candidates)
    return {"slack_ps": slack, "limited_by": limit}


def spread(values, unit="_ps"):
    return {"count": len(values), "min" + unit: min(values), "mean" + unit: statistics.fmean(values),
            "max" + unit: max(values)}


def clock_figures(records, path, tile_tables):
    reference = require(records, "reference", path)[0]
    registers = {}
    for pin, kind, clocks, early, late in require(records, "register", path):
        registers[pin] = {"kind": kind, "clocks": clocks, "early": float(early), "late": float(late)}
    core = {pin: value for pin, value in registers.items() if value["kind"] == "flop" and value["clocks"] == "clk"}
    if not core:
        raise ReportError(f"{path}: no flip-flop clocked by clk")

    def group_figures(pins):
        middle = [(core[pin]["early"] + core[pin]["late"]) / 2 for pin in pins]
        figures = spread(middle)
        figures["early_min_ps"] = min(core[pin]["early"] for pin in pins)
        figures["late_max_ps"] = max(core[pin]["late"] for pin in pins)
        return figures

    groups = {"all": group_figures(list(core))}
    behind = {}
    for group, cell in require(records, "behind", path):
        behind.setdefault(group, set()).add(cell)
    for group in PORT_GROUPS:
        if group not in behind:
            raise ReportError(f"{path}: no registers listed behind {group}")
        pins = [f"{cell}/CLK" for cell in sorted(behind[group]) if f"{cell}/CLK" in core]
        if not pins:
            raise ReportError(f"{path}: none of the registers behind {group} is clocked by clk")
        groups[group] = group_figures(pins)
        groups[group]["other_clocks"] = len(behind[group]) - len(pins)

    name, early, late = reference
    reference = {"pin": name, "early_ps": float(early), "late_ps": float(late),
                 "middle_ps": (float(early) + float(late)) / 2}

    tiles = []
    for name, early, late, slew in require(records, "tile", path):
        inside_early = interpolate(tile_tables[("min", "rise")], float(slew))
        inside_late = interpolate(tile_tables[("max", "rise")], float(slew))
        tiles.append({
            "tile": name, "pin_early_ps": float(early), "pin_late_ps": float(late), "slew_ps": float(slew),
            "inside_min_ps": inside_early, "inside_max_ps": inside_late,
            "register_early_ps": float(early) + inside_early, "register_late_ps": float(late) + inside_late})
    for tile in tiles:
        tile["pin_middle_ps"] = (tile["pin_early_ps"] + tile["pin_late_ps"]) / 2
        tile["register_middle_ps"] = (tile["register_early_ps"] + tile["register_late_ps"]) / 2
    return {"reference": reference, "groups": groups, "tiles": tiles,
            "tree": tree_figures(records, path, core, tiles)}


def tree_figures(records, path, core, tiles):
    root = require(records, "root", path)[0]
    root_late = float(root[2])
    stages = {}
    for name, cell, driver, depth, fanout, x, y, in_early, in_late, out_early, out_late in require(records, "stage", path):
        stages[name] = {"cell": cell, "driver": driver, "depth": int(depth), "fanout": int(fanout),
                        "place": None if x == "-" else (float(x), float(y)),
                        "in_late": float(in_late), "out_late": float(out_late)}
    sinks = {}
    for pin, cell, driver, depth, x, y, early, late in require(records, "sink", path):
        sinks[pin] = {"cell": cell, "driver": driver, "depth": int(depth), "late": float(late),
                      "place": None if x == "-" else (float(x), float(y))}
    root_place = None if root[3] == "-" else (float(root[3]), float(root[4]))
    for stage in stages.values():
        driver_late = root_late if stage["driver"] == "clk" else stages[stage["driver"]]["out_late"]
        driver_place = root_place if stage["driver"] == "clk" else stages[stage["driver"]]["place"]
        stage["wire_ps"] = stage["in_late"] - driver_late
        stage["cell_ps"] = stage["out_late"] - stage["in_late"]
        stage["hop_um"] = (abs(stage["place"][0] - driver_place[0]) + abs(stage["place"][1] - driver_place[1])
                           if stage["place"] and driver_place else None)

    levels = []
    for depth in sorted({stage["depth"] for stage in stages.values()}):
        members = [stage for stage in stages.values() if stage["depth"] == depth]
        hops = [stage["hop_um"] for stage in members if stage["hop_um"] is not None]
        levels.append({
            "level": depth, "stages": len(members),
            "cells": sorted({stage["cell"] for stage in members}),
            "cell_ps": statistics.fmean(stage["cell_ps"] for stage in members),
            "wire_ps": statistics.fmean(stage["wire_ps"] for stage in members),
            "fanout": statistics.fmean(stage["fanout"] for stage in members),
            "single_fanout": sum(stage["fanout"] == 1 for stage in members),
            "hop_um": statistics.fmean(hops) if hops else None})

    def chain(pin):
        names = []
        driver = sinks[pin]["driver"]
        while driver != "clk":
            names.append(driver)
            driver = stages[driver]["driver"]
        return names[::-1]

    def distance(first, second):
        return abs(first[0] - second[0]) + abs(first[1] - second[1]) if first and second else None

    def route(pin):
        places = [root_place] + [stages[name]["place"] for name in chain(pin)] + [sinks[pin]["place"]]
        hops = [distance(first, second) for first, second in zip(places, places[1:])]
        return None if None in hops else sum(hops)

    def path_figures(pin):
        names = chain(pin)
        rows = [{"stage": name, **{key: stages[name][key] for key in
                                   ("cell", "fanout", "hop_um", "wire_ps", "cell_ps", "out_late")}} for name in names]
        buffers = [row for row in rows if not row["cell"].startswith("ICG")]
        single = [row for row in buffers if row["fanout"] == 1]
        return {
            "sink": pin, "arrival_ps": sinks[pin]["late"], "stages": len(rows), "buffers": len(buffers),
            "gates": len(rows) - len(buffers),
            "cell_ps": sum(row["cell_ps"] for row in rows), "wire_ps": sum(row["wire_ps"] for row in rows)
            + sinks[pin]["late"] - (stages[names[-1]]["out_late"] if names else root_late),
            "single_fanout_buffers": len(single), "single_fanout_ps": sum(row["cell_ps"] + row["wire_ps"] for row in single),
            "route_um": route(pin), "direct_um": distance(root_place, sinks[pin]["place"]), "rows": rows}

    register_sinks = [pin for pin in sinks if pin in core]
    if not register_sinks:
        raise ReportError(f"{path}: the walk from clk reached no register")
    longest = max(register_sinks, key=lambda pin: sinks[pin]["late"])
    depths = [len(chain(pin)) for pin in register_sinks]
    buffer_depths = [sum(not stages[name]["cell"].startswith("ICG") for name in chain(pin)) for pin in register_sinks]
    tile_paths = []
    for tile in tiles:
        pin = f"{tile['tile']}/clk"
        if pin not in sinks:
            raise ReportError(f"{path}: the walk from clk did not reach {pin}")
        tile_paths.append(path_figures(pin))

    # Split each path where the registers' and the tiles' branches part
    tile_stages = {name for tile in tiles for name in chain(f"{tile['tile']}/clk")}
    register_path_stages = {name for pin in register_sinks for name in chain(pin)}
    parted = []
    padding = []
    routes = []
    for pin in register_sinks:
        names = chain(pin)
        shared = [name for name in names if name in tile_stages]
        parted.append(stages[shared[-1]]["out_late"] if shared else root_late)
        short = [stages[name] for name in names if stages[name]["fanout"] == 1 and not stages[name]["cell"].startswith("ICG")
                 and stages[name]["hop_um"] is not None and stages[name]["hop_um"] < SHORT_HOP_UM]
        padding.append((len(short), sum(stage["cell_ps"] + stage["wire_ps"] for stage in short)))
        routes.append((route(pin), distance(root_place, sinks[pin]["place"])))
    for tile_path in tile_paths:
        shared = [row["stage"] for row in tile_path["rows"] if row["stage"] in register_path_stages]
        tile_path["parted_ps"] = stages[shared[-1]]["out_late"] if shared else root_late
    placed = [pair for pair in routes if None not in pair]
    branch = {
        "register_parted_ps": statistics.fmean(parted),
        "register_after_ps": statistics.fmean(sinks[pin]["late"] - at for pin, at in zip(register_sinks, parted)),
        "tile_parted_ps": statistics.fmean(path["parted_ps"] for path in tile_paths),
        "tile_after_ps": statistics.fmean(path["arrival_ps"] - path["parted_ps"] for path in tile_paths),
        "short_hop_buffers": statistics.fmean(count for count, delay in padding),
        "short_hop_ps": statistics.fmean(delay for count, delay in padding),
        "short_hop_max_ps": max(delay for count, delay in padding),
        "route_um": statistics.fmean(pair[0] for pair in placed) if placed else None,
        "direct_um": statistics.fmean(pair[1] for pair in placed) if placed else None}
    return {
        "branch": branch, "root_late_ps": root_late, "buffers": sum(not stage["cell"].startswith("ICG") for stage in stages.values()),
        "gates": sum(stage["cell"].startswith("ICG") for stage in stages.values()), "levels": levels,
        "register_stages": spread(depths, ""), "register_buffers": spread(buffer_depths, ""),
        "longest": path_figures(longest), "tile_paths": tile_paths}


def port_paths(records, path):
    rows = {}
    for group, way, slack, start, end in require(records, "port_path", path, 4):
        rows[f"{group} {way}"] = {"slack_ps": float(slack), "startpoint": start, "endpoint": end}
    for group in ("pt_in_data", "ld_data"):
        for way in ("into", "from"):
            if f"{group} {way}" not in rows:
                raise ReportError(f"{path}: no path {way} {group}")
    return rows


def port_holds(records, path, bits):
    rows = []
    for port, end, slack, external, arrival, holds, hold_delay, clock_early, clock_late in require(
            records, "port_hold", path, 2 * len(bits)):
        rows.append({
            "port": port, "register": end, "slack_ps": float(slack), "reference_ps": float(external),
            "data_path_ps": float(arrival) - float(external), "hold_buffers": int(holds),
            "hold_buffer_ps": float(hold_delay), "clock_early_ps": float(clock_early),
            "clock_late_ps": float(clock_late)})
    return rows


# Text report

def text_report(summary):
    lines = [f"Timing margin of mxu_cluster, run {summary['run']}",
             f"Generated by scripts/timing_margin.py from {summary['database']}",
             f"with parasitics {summary['parasitics']} and tile views {summary['tile_views']}", ""]

    def cell(value, width=9):
        return f"{value:{width}.1f}" if value is not None else f"{'-':>{width}s}"

    for corner, check in CORNERS.items():
        lines += [f"Worst {check} slack at {corner} by endpoint class (ps)", ""]
        lines.append(f"{'mode':8s}" + "".join(f"{kind:>11s}" for kind in END_CLASSES)
                     + ("   margin  limited by" if check == "setup" else ""))
        for mode, figures in summary["modes"].items():
            worst = figures[check]["worst"]
            row = f"{mode:8s}" + "".join(cell(worst[kind]["slack_ps"] if kind in worst else None, 11)
                                         for kind in END_CLASSES)
            if check == "setup":
                row += f" {cell(figures['margin']['slack_ps'])}  {figures['margin']['limited_by']}"
            lines.append(row)
        lines.append("")
        for mode, figures in summary["modes"].items():
            for kind in END_CLASSES:
                worst = figures[check]["worst"].get(kind)
                if worst:
                    lines.append(f"{mode:8s} {kind:10s} {worst['slack_ps']:9.1f}  {worst['endpoint']}  from "
                                 f"{worst['startpoint']} ({worst['endpoints']} ends)")
        lines.append("")

    lines += ["Lockup latches at SS: borrow, and the paths that leave them (ps)", "",
              f"{'mode':8s} {'latch':26s} {'input':>8s} {'borrow':>7s} {'limit':>7s} {'from D':>8s} "
              f"{'given':>7s} {'from CLK':>9s}  worst path from D ends at"]
    for mode, figures in summary["modes"].items():
        for latch in figures["latches"]:
            lines.append(
                f"{mode:8s} {latch['latch']:26s} {cell(latch['input_slack_ps'], 8)} {latch['borrowed_ps']:7.1f} "
                f"{cell(latch['max_borrow_ps'], 7)} {cell(latch['from_data']['slack_ps'], 8)} "
                f"{latch['from_data']['given_ps']:7.1f} {cell(latch['from_enable']['slack_ps'], 9)}  "
                f"{latch['from_data']['endpoint']}")
    lines.append("")

    for corner, clock in summary["clock"].items():
        lines += [f"Clock insertion from clk at {corner}, mode func (ps)", "",
                  "Arrival at the top's flip-flops clocked by clk, midway between early and late:", "",
                  f"{'registers':14s} {'count':>6s} {'min':>8s} {'mean':>8s} {'max':>8s} {'early min':>10s} "
                  f"{'late max':>9s} {'on other clocks':>15s}"]
        for group, figures in clock["groups"].items():
            lines.append(f"{group:14s} {figures['count']:6d} {figures['min_ps']:8.1f} {figures['mean_ps']:8.1f} "
                         f"{figures['max_ps']:8.1f} {figures['early_min_ps']:10.1f} {figures['late_max_ps']:9.1f} "
                         f"{figures.get('other_clocks', 0):15d}")
        reference = clock["reference"]
        lines += ["", f"Reference pin of the port budgets: {reference['pin']}, early {reference['early_ps']:.1f}, "
                  f"late {reference['late_ps']:.1f}, midway {reference['middle_ps']:.1f} "
                  f"(mean of the flip-flops {clock['groups']['all']['mean_ps']:.1f})", "",
                  f"{'tile':8s} {'pin early':>9s} {'pin late':>9s} {'slew':>6s} {'inside min':>10s} "
                  f"{'inside max':>10s} {'reg early':>9s} {'reg late':>9s} {'reg mid':>8s}"]
        for tile in clock["tiles"]:
            lines.append(f"{tile['tile']:8s} {tile['pin_early_ps']:9.1f} {tile['pin_late_ps']:9.1f} "
                         f"{tile['slew_ps']:6.1f} {tile['inside_min_ps']:10.1f} {tile['inside_max_ps']:10.1f} "
                         f"{tile['register_early_ps']:9.1f} {tile['register_late_ps']:9.1f} "
                         f"{tile['register_middle_ps']:8.1f}")
        tree = clock["tree"]
        lines += ["", f"Tree: {tree['buffers']} buffers and {tree['gates']} clock gates. Stages from clk to a "
                  f"flip-flop {tree['register_stages']['min']} to {tree['register_stages']['max']} "
                  f"(mean {tree['register_stages']['mean']:.1f}), of them buffers "
                  f"{tree['register_buffers']['min']} to {tree['register_buffers']['max']}.", "",
                  "Per level, late arrivals (wire: driver output to this input; hop: distance from the driver):", "",
                  f"{'level':>5s} {'stages':>6s} {'fanout':>7s} {'fanout 1':>8s} {'cell':>7s} {'wire':>7s} "
                  f"{'hop um':>7s}  cells"]
        for level in tree["levels"]:
            lines.append(f"{level['level']:5d} {level['stages']:6d} {level['fanout']:7.1f} "
                         f"{level['single_fanout']:8d} {level['cell_ps']:7.1f} {level['wire_ps']:7.1f} "
                         f"{cell(level['hop_um'], 7)}  {' '.join(level['cells'])}")
        for title, figures in [("Longest path", tree["longest"])] + [
                (f"Path to {path['sink']}", path) for path in tree["tile_paths"]]:
            lines += ["", f"{title}: {figures['sink']} at {figures['arrival_ps']:.1f} late, {figures['stages']} "
                      f"stages ({figures['buffers']} buffers, {figures['gates']} clock gates), cells "
                      f"{figures['cell_ps']:.1f}, wires {figures['wire_ps']:.1f}; buffers of fanout 1: "
                      f"{figures['single_fanout_buffers']}, {figures['single_fanout_ps']:.1f} with their wires"
                      + (f"; route {figures['route_um']:.0f} um, straight {figures['direct_um']:.0f} um"
                         if figures["route_um"] is not None else "")]
            if title == "Longest path":
                lines += ["", f"{'stage':28s} {'cell':24s} {'fanout':>6s} {'hop um':>7s} {'wire':>7s} "
                          f"{'cell':>7s} {'arrival':>8s}"]
                for row in figures["rows"]:
                    lines.append(f"{row['stage']:28s} {row['cell']:24s} {row['fanout']:6d} {cell(row['hop_um'], 7)} "
                                 f"{row['wire_ps']:7.1f} {row['cell_ps']:7.1f} {row['out_late']:8.1f}")
        branch = tree["branch"]
        lines += ["", f"The flip-flops' paths part from the tiles' at {branch['register_parted_ps']:.1f} (mean, late) and "
                  f"go on for {branch['register_after_ps']:.1f}; the tiles' part at {branch['tile_parted_ps']:.1f} and "
                  f"go on for {branch['tile_after_ps']:.1f}.",
                  f"Buffers of fanout 1 less than {SHORT_HOP_UM:.0f} um from their driver: {branch['short_hop_buffers']:.1f} "
                  f"a flip-flop path, {branch['short_hop_ps']:.1f} ps (mean), {branch['short_hop_max_ps']:.1f} ps (most)."]
        if branch["route_um"] is not None:
            lines.append(f"Tree route from the clk pin to a flip-flop {branch['route_um']:.0f} um (mean, sum of hops), "
                         f"against {branch['direct_um']:.0f} um straight.")
        balance = clock["balance"]
        lines += ["", f"Flip-flop mean {balance['register_mean_ps']:.1f} less tile pin mean "
                  f"{balance['tile_pin_mean_ps']:.1f}: {balance['top_after_tile_pins_ps']:.1f}, against the "
                  f"tile's own insertion of {balance['tile_inside_mean_ps']:.1f} (mean of min and max at the pin's "
                  f"slew).", ""]

    lines += ["Worst paths into the registers behind the input buses and from them on, mode func (ps)", "",
              f"{'paths':22s} {'check':6s} {'slack':>8s}  path"]
    for corner, check in CORNERS.items():
        for key, row in summary["port_paths"][corner].items():
            lines.append(f"{key:22s} {check:6s} {row['slack_ps']:8.1f}  {row['startpoint']} to {row['endpoint']}")
    lines.append("")

    lines += ["Hold at the input ports, FF, mode func (ps)", "",
              f"{'port':16s} {'register':38s} {'clk early':>9s} {'clk late':>9s} {'ref':>7s} {'data':>7s} "
              f"{'holds':>5s} {'hold ps':>8s} {'slack':>7s}"]
    for row in summary["port_hold"]:
        lines.append(f"{row['port']:16s} {row['register']:38s} {row['clock_early_ps']:9.1f} {row['clock_late_ps']:9.1f} "
                     f"{row['reference_ps']:7.1f} {row['data_path_ps']:7.1f} {row['hold_buffers']:5d} "
                     f"{row['hold_buffer_ps']:8.1f} {row['slack_ps']:7.1f}")
    lines += ["", "(ref: early arrival at the reference pin, where the input delay starts; data: port to D, "
              "hold buffers included; hold ps: the hold buffers' cell and input wire delay)", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="routed cluster: .odb, .def or netlist")
    parser.add_argument("--tile-views", required=True, help="folder with the tile's Liberty views and LEF")
    parser.add_argument("--parasitics", required=True, help="folder with the cluster's SS.spef and FF.spef")
    parser.add_argument("--modes", nargs="*", default=MODES)
    parser.add_argument("--bits", default="0,127,128,255", help="bits of pt_in_data and ld_data for the hold table")
    parser.add_argument("--name", default="current build", help="name of the run in the report")
    parser.add_argument("--out", default="build/scripts/margin")
    parser.add_argument("--run", help="command that runs a Tcl script, with {script} and {log} in it")
    args = parser.parse_args()

    out = pathlib.Path(args.out).absolute()
    out.mkdir(parents=True, exist_ok=True)
    for name in ("timing_margin.txt", "timing_margin.json"):
        (out / name).unlink(missing_ok=True)
    try:
        summary = report(args, out)
    except ReportError as error:
        print(f"timing_margin: FAIL {error}")
        return 1
    (out / "timing_margin.json").write_text(json.dumps(summary, indent=1) + "\n")
    text = text_report(summary)
    (out / "timing_margin.txt").write_text(text)
    print(text)
    progress(f"wrote {out / 'timing_margin.txt'} and timing_margin.json")
    return 0


def report(args, out):
    # Check the inputs
    if not args.run:
        raise ReportError("no command to run the timer (--run)")
    database = pathlib.Path(args.database).absolute()
    views = pathlib.Path(args.tile_views).absolute()
    needed = [database] + [views / f"mxu_tile_{corner}.lib" for corner in CORNERS]
    if database.suffix == ".def":
        needed.append(views / "mxu_tile.lef")
    spefs = {corner: pathlib.Path(args.parasitics).absolute() / f"{corner}.spef" for corner in CORNERS}
    for path in needed + list(spefs.values()):
        if not path.is_file():
            raise ReportError(f"{path} is missing")
    bits = [int(bit) for bit in args.bits.split(",")]
    tile_tables = {corner: tile_tree_delays(views / f"mxu_tile_{corner}.lib") for corner in CORNERS}

    # Time each mode at both corners
    summary = {"run": args.name, "database": str(database), "parasitics": str(pathlib.Path(args.parasitics)),
               "tile_views": str(views), "modes": {}, "clock": {}}
    for mode in args.modes:
        figures = {}
        for corner, check in CORNERS.items():
            results = out / f"{mode}_{corner}.tsv"
            log = out / f"{mode}_{corner}.log"
            results.unlink(missing_ok=True)
            environment = {"MODE": mode, "CORNER": corner, "DATABASE": str(database), "TILE_VIEWS": str(views),
                           "SPEF": str(spefs[corner]), "RESULTS": str(results), "BITS": ",".join(map(str, bits))}
            progress(f"{mode} {corner} {check}")
            command = args.run.replace("{script}", str(ROOT / "scripts" / "timing_margin.tcl")).replace("{log}", str(log))
            status = subprocess.run(command, shell=True, cwd=ROOT, env={**os.environ, **environment}).returncode
            if status != 0:
                raise ReportError(f"{mode} {corner}: the session failed (exit {status}), see {log}")
            records = read_results(results)
            require(records, "end", results)
            figures[check] = {"worst": worst_ends(records)}
            if corner == "SS":
                require(records, "latch", results)
                figures["latches"] = latch_table(records)
            if mode == "func":
                summary["clock"][corner] = clock_figures(records, results, tile_tables[corner])
                summary.setdefault("port_paths", {})[corner] = port_paths(records, results)
                latches = sum(1 for line in records["register"] if line[1] == "latch")
                if corner == "SS" and latches != len(figures["latches"]):
                    raise ReportError(f"{results}: {latches} latch clock pins but {len(figures['latches'])} latches")
                if corner == "FF":
                    summary["port_hold"] = port_holds(records, results, bits)
            worst = figures[check]["worst"]
            progress(f"{mode} {corner} {check}: " + ", ".join(
                f"{kind} {worst[kind]['slack_ps']:.1f}" for kind in END_CLASSES if kind in worst))
        figures["margin"] = margin(figures["setup"]["worst"], figures["latches"])
        summary["modes"][mode] = figures
    if "func" not in args.modes:
        raise ReportError("the clock figures are taken in mode func, which is not among the modes")

    # Set the top's tree against the tile's own insertion
    for clock in summary["clock"].values():
        tile_pin = statistics.fmean(tile["pin_middle_ps"] for tile in clock["tiles"])
        inside = statistics.fmean((tile["inside_min_ps"] + tile["inside_max_ps"]) / 2 for tile in clock["tiles"])
        clock["balance"] = {
            "register_mean_ps": clock["groups"]["all"]["mean_ps"], "tile_pin_mean_ps": tile_pin,
            "top_after_tile_pins_ps": clock["groups"]["all"]["mean_ps"] - tile_pin, "tile_inside_mean_ps": inside}
    return summary


if __name__ == "__main__":
    sys.exit(main())
