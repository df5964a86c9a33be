# Floorplan generator

import math
import os
import re
import sys

from openroad import Design, Tech

LEVEL = os.environ["LEVEL"]
BUILD = os.environ.get("BUILD", f"build/flow/{LEVEL}")
PLATFORM = os.environ["FLOW_HOME"] + "/platforms/asap7"

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
PIN_LAYERS = {"north": "M5", "south": "M5", "west": "M4", "east": "M4"}
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048)}

# Tile
TILE_UTILIZATION = 0.54
TILE_EDGE = 1.08
SRAM_CHANNEL = 6.48
SRAM_GAP = 18.0

# Cluster
CHANNEL = 8.64
CHANNEL_H = 9.72
STRIP = 10.8
NORTH_BAND = 51.3
SOUTH_BAND = 30.24
PASS_MARGIN = 0.54
SCAN_FLOP_WIDTH = 1.35
# The cluster's M5 straps (VDD and VSS, 0.12 um wide, 0.072 um apart, from 0.3 um every 5.4 um) reach the
# die's edge, where the pins stand: pin tracks keep 0.048 um of extra room from them
STRAPS_M5 = (0.3 - 0.06, 0.312 + 0.12, 5.4)


def log(text):
    print(f"floorplan: {text}", flush=True)


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def load():
    tech = Tech()
    tech.readLef(f"{PLATFORM}/lef/asap7_tech_1x_201209.lef")
    for flavour in ("R", "L", "SL"):
        tech.readLef(f"{PLATFORM}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef")
    tech.readLef(f"{PLATFORM}/lef/fakeram_256x64.lef")
    if LEVEL == "mxu_cluster":
        tech.readLef("build/flow/mxu_tile/views/mxu_tile.lef")
    design = Design(tech)
    design.readVerilog(f"{BUILD}/1_synth.v")
    design.link(LEVEL)
    return tech, design


def microns(block, value):
    return value / block.getTech().getDbUnitsPerMicron()


def master_area(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def macros(block, master_pattern):
    found = [inst for inst in block.getInsts() if re.fullmatch(master_pattern, inst.getMaster().getName())]
    return sorted(found, key=lambda inst: inst.getName())


def first_index(name):
    match = re.search(r"\[(\d+)\]|(\d+)", name)
    return int(match.group(1) or match.group(2)) if match else 0


def ports(block, pattern):
    found = [term.getName() for term in block.getBTerms() if re.fullmatch(pattern, term.getName())]
    return sorted(found, key=bit_order)


def bit_order(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


class Floorplan:
    def __init__(self):
        self.commands = []
        self.cells = []
        self.placed_pins = {}

    def macro(self, inst, x, y, orientation):
        x, y = snap(x, SITE_WIDTH), snap(y, ROW_HEIGHT)
        self.commands.append(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x} {y}}} -orientation {orientation}")
        log(f"{inst.getName()} ({inst.getMaster().getName()}) at {x} {y} {orientation}")

    def region(self, block, name, box, pattern):
        """Keeps the cells whose names match the pattern inside the box (um); other cells may enter it."""
        members = [inst for inst in block.getInsts()
                   if not inst.getMaster().isBlock() and re.match(pattern, inst.getName())]
        if not members:
            sys.exit(f"floorplan: region {name} matches no cell with {pattern}")
        area = sum(master_area(block, inst.getMaster()) for inst in members)
        x1, y1, x2, y2 = box
        self.commands += [
            f"set region [odb::dbRegion_create [ord::get_db_block] {name}]",
            "$region setRegionType INCLUSIVE",
            f"odb::dbBox_create $region {round(x1 * 1000)} {round(y1 * 1000)} {round(x2 * 1000)} {round(y2 * 1000)}",
            f"set group [odb::dbGroup_create $region {name}]",
            "foreach inst [[ord::get_db_block] getInsts] {",
            f"    if {{[regexp {{{pattern}}} [$inst getName]]}} {{",
            "        $group addInst $inst",
            "    }",
            "}",
        ]
        log(f"region {name}: {len(members)} cells of {area:.0f} um2 in {(x2 - x1) * (y2 - y1):.0f} um2")

    def fence(self, block, name, boxes, members):
        """Keeps the listed cells inside the boxes (um); other cells may enter them."""
        if not members:
            sys.exit(f"floorplan: region {name} has no cells")
        area = sum(master_area(block, inst.getMaster()) for inst in members)
        box_area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in boxes)
        self.commands += [
            f"set region [odb::dbRegion_create [ord::get_db_block] {name}]",
            "$region setRegionType INCLUSIVE",
        ]
        for x1, y1, x2, y2 in boxes:
            self.commands.append(
                f"odb::dbBox_create $region {round(x1 * 1000)} {round(y1 * 1000)} {round(x2 * 1000)} {round(y2 * 1000)}")
        self.commands.append(f"set group [odb::dbGroup_create $region {name}]")
        self.commands.append("foreach name {")
        self.commands += [f"    {{{inst.getName()}}}" for inst in sorted(members, key=lambda inst: inst.getName())]
        self.commands += ["} {", "    $group addInst [[ord::get_db_block] findInst $name]", "}"]
        log(f"region {name}: {len(members)} cells of {area:.0f} um2 in {box_area:.0f} um2")

    def blockage(self, box):
        """Keeps every cell out of the box (um): its rows and their taps go, and placement may not enter it."""
        x1, y1, x2, y2 = (round(value * 1000) for value in box)
        self.cells.append(f"clear_rows {x1} {y1} {x2} {y2}")
        self.cells.append(f"odb::dbBlockage_create [ord::get_db_block] {x1} {y1} {x2} {y2}")
        log(f"no cells in {box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f}")

    def obstruction(self, box, layers):
        """Keeps signal wires off the layers in the box (um)."""
        x1, y1, x2, y2 = (round(value * 1000) for value in box)
        for layer in layers:
            self.cells.append(f"odb::dbObstruction_create [ord::get_db_block] "
                              f"[[ord::get_db_tech] findLayer {layer}] {x1} {y1} {x2} {y2}")
        log(f"no signal wires on {', '.join(layers)} in {box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f}")

    def fixed_cell(self, inst, x, y):
        """Fixes a cell in the row at y, turned as that row is."""
        row = math.floor(y / ROW_HEIGHT + 1e-6)
        orientation = "R0" if row % 2 == 0 else "MX"
        x, y = snap(x, SITE_WIDTH), round(row * ROW_HEIGHT, 4)
        self.cells.append(f"place_inst -name {{{inst.getName()}}} -location {{{x} {y}}} -orientation {orientation} -status FIRM")

    def pins(self, names, edge, start, end, die, keep_out=None):
        """Spread the pins in order along one edge, between start and end (um along the edge). keep_out
        (offset, width, pitch) gives strips along the edge, repeating, that no pin track may fall into."""
        names = [name for name in names if name not in self.placed_pins]
        if not names:
            return
        layer = PIN_LAYERS[edge]
        offset, pitch = TRACKS[layer]
        step = (end - start) / len(names)
        if step < 2 * pitch:
            sys.exit(f"floorplan: {len(names)} pins do not fit {end - start:.1f} um of the {edge} edge")
        width, height = die
        last = None
        for number, name in enumerate(names):
            track = round((start + step * (number + 0.5) - offset) / pitch)
            if last is not None:
                track = max(track, last + 1)
            while keep_out and (offset + pitch * track - keep_out[0]) % keep_out[2] < keep_out[1]:
                track += 1
            last = track
            along = round(offset + pitch * track, 4)
            if along > end + pitch:
                sys.exit(f"floorplan: the pins on the {edge} edge run past {end:.1f} um")
            if edge == "north":
                location, size = (along, height), (0.024, 0.192)
            elif edge == "south":
                location, size = (along, 0.0), (0.024, 0.192)
            elif edge == "west":
                location, size = (0.0, along), (0.192, 0.024)
            else:
                location, size = (width, along), (0.192, 0.024)
            self.commands.append(
                f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{location[0]} {location[1]}}} "
                f"-pin_size {{{size[0]} {size[1]}}} -force_to_die_boundary")
            self.placed_pins[name] = location
        log(f"{len(names)} pins on the {edge} edge from {start:.1f} to {end:.1f} um, {step:.3f} um apart")


def write(path, lines):
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    log(f"wrote {path}")


def is_flop(inst):
    return inst.getMaster().getName().startswith("DFF")


def is_buffer(inst):
    return re.match(r"(INV|BUF)", inst.getMaster().getName()) is not None


def link_flops(tile):
    """The flops that drive a tile's inputs or take its outputs, and the inverters or buffers (two at most)
    between them and the tile."""
    found = set()

    def walk(inst, upstream, depth):
        if is_flop(inst):
            found.add(inst)
        elif is_buffer(inst) and depth < 2:
            found.add(inst)
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or iterm.isInputSignal() != upstream:
                    continue
                for other in net.getITerms():
                    if (other.isOutputSignal() if upstream else other.isInputSignal()):
                        walk(other.getInst(), upstream, depth + 1)

    for iterm in tile.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND") or iterm.getMTerm().getName() == "clk":
            continue
        for other in net.getITerms():
            if other.getInst() == tile or other.getInst().getMaster().isBlock():
                continue
            if iterm.isInputSignal() and other.isOutputSignal():
                walk(other.getInst(), True, 0)
            elif iterm.isOutputSignal() and other.isInputSignal():
                walk(other.getInst(), False, 0)
    return found


def tile(block):
    # Size the core from the scan netlist and the SRAMs
    srams = macros(block, "fakeram_256x64")
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    cell_area = sum(master_area(block, inst.getMaster()) for inst in cells)
    flops = [inst for inst in cells if inst.getMaster().getName().startswith("DFFHQN")]
    scan_area = 0.0729 * len(flops)
    sram_area = sum(master_area(block, inst.getMaster()) for inst in srams)
    core_area = (cell_area + scan_area + sram_area) / TILE_UTILIZATION
    side = math.sqrt(core_area)
    core_width = snap(side, SITE_WIDTH)
    core_height = snap(core_area / core_width, ROW_HEIGHT)
    width = round(core_width + 2 * TILE_EDGE, 4)
    height = round(core_height + 2 * TILE_EDGE, 4)
    log(f"{len(cells)} cells of {cell_area:.0f} um2, {len(flops)} flops adding {scan_area:.0f} um2 as scan flops, "
        f"{len(srams)} SRAMs of {sram_area:.0f} um2")
    log(f"core {core_width} x {core_height} um at {100 * TILE_UTILIZATION:.0f}% utilization, die {width} x {height} um")

    outline = [
        f"initialize_floorplan -site asap7sc7p5t -die_area {{0 0 {width} {height}}} "
        f"-core_area {{{TILE_EDGE} {TILE_EDGE} {round(TILE_EDGE + core_width, 4)} {round(TILE_EDGE + core_height, 4)}}}"
    ]
    plan = Floorplan()

    # SRAM row along the south edge: weight banks in pairs that face each other across a pin channel,
    # the activation bank in the middle with its pins to the west, the outer banks flush with the core
    activation = [inst for inst in srams if re.search(r"act", inst.getName())]
    weights = sorted((inst for inst in srams if inst not in activation), key=lambda inst: first_index(inst.getName()))
    if len(activation) != 1 or len(weights) != 4:
        sys.exit(f"floorplan: expected 4 weight banks and 1 activation bank, found {len(weights)} and {len(activation)}")
    sram_width = microns(block, srams[0].getMaster().getWidth())
    sram_height = microns(block, srams[0].getMaster().getHeight())
    pair = 2 * sram_width + SRAM_CHANNEL
    middle = SRAM_CHANNEL + sram_width
    gap = (core_width - 2 * pair - middle) / 2
    if gap < SRAM_GAP:
        sys.exit(f"floorplan: the SRAM row needs {2 * pair + middle + 2 * SRAM_GAP:.1f} um, the core is {core_width}")
    left = TILE_EDGE
    right = TILE_EDGE + core_width
    bottom = TILE_EDGE
    plan.macro(weights[0], left, bottom, "MY")
    plan.macro(weights[1], left + sram_width + SRAM_CHANNEL, bottom, "R0")
    plan.macro(activation[0], left + pair + gap + SRAM_CHANNEL, bottom, "R0")
    plan.macro(weights[2], right - pair, bottom, "MY")
    plan.macro(weights[3], right - sram_width, bottom, "R0")

    # Pins on the north edge: each load word above the lane column that it mostly feeds,
    # broadcast, job, result, MBIST, scan, clock and reset in the middle above the activation bank
    words = [[f"wr_data[{bit}]" for bit in range(64 * word, 64 * word + 64)] for word in range(4)]
    middle_pins = (ports(block, r"wr_(valid|target|lane.*|addr.*)") + ports(block, r"job_.*")
                   + ports(block, r"act_.*") + ports(block, r"rst_n") + ports(block, r"clk")
                   + ports(block, r"out_.*") + ports(block, r"mbist_.*") + ports(block, r"scan_.*"))
    order = words[0] + words[1] + middle_pins + words[2] + words[3]
    missing = [term.getName() for term in block.getBTerms() if term.getName() not in order]
    if missing:
        sys.exit(f"floorplan: ports without a place: {missing[:8]}")
    plan.pins(order, "north", TILE_EDGE, width - TILE_EDGE, (width, height))
    return outline, plan


def cluster(block):
    tiles = sorted(macros(block, "mxu_tile"), key=lambda inst: first_index(inst.getName()))
    srams = macros(block, "fakeram_256x64")
    if len(tiles) != 4 or len(srams) != 4:
        sys.exit(f"floorplan: expected 4 tiles and 4 SRAMs, found {len(tiles)} and {len(srams)}")
    tile_width = microns(block, tiles[0].getMaster().getWidth())
    tile_height = microns(block, tiles[0].getMaster().getHeight())

    # Outline: bands north and south, strips west and east, a 2 x 2 tile array between
    width = snap(2 * STRIP + 2 * tile_width + CHANNEL, SITE_WIDTH)
    height = snap(SOUTH_BAND + 2 * tile_height + CHANNEL_H + NORTH_BAND, ROW_HEIGHT)
    log(f"tiles {tile_width} x {tile_height} um, die {width} x {height} um")
    outline = [f"initialize_floorplan -site asap7sc7p5t -die_area {{0 0 {width} {height}}} -core_area {{0 0 {width} {height}}}"]
    plan = Floorplan()

    # Tiles: north row R0, south row MX, so that every I/O edge faces its own band
    west = STRIP
    east = STRIP + tile_width + CHANNEL
    south = SOUTH_BAND
    north = SOUTH_BAND + tile_height + CHANNEL_H
    places = [(west, north, "R0"), (east, north, "R0"), (west, south, "MX"), (east, south, "MX")]
    for inst, (x, y, orientation) in zip(tiles, places):
        plan.macro(inst, x, y, orientation)

    # Top SRAMs at the ends of the north band: activation buffers at the west end, below the load pins,
    # result buffers at the east end, below the result pins, each pair facing across a pin channel. The
    # SRAMs block M1 to M4 and take most of the band's height, so the middle of the band is kept free of
    # them for the wires that run along it between the west and the east tiles.
    activation = [inst for inst in srams if re.search(r"act", inst.getName())]
    results = [inst for inst in srams if inst not in activation]
    sram_width = microns(block, srams[0].getMaster().getWidth())
    sram_height = microns(block, srams[0].getMaster().getHeight())
    y = north + tile_height + (NORTH_BAND - sram_height) / 2
    centre = width / 2
    pair = 2 * sram_width + SRAM_CHANNEL
    plan.macro(activation[0], 0, y, "MY")
    plan.macro(activation[1], sram_width + SRAM_CHANNEL, y, "R0")
    x = width - pair
    plan.macro(results[0], x, y, "MY")
    plan.macro(results[1], x + sram_width + SRAM_CHANNEL, y, "R0")

    # Registers, TAP, MBIST controller and reset logic in the middle of the south band, beside the APB
    # and JTAG pins; the south tiles' link flops in the rest of the south band, beside their pins; the
    # units of the north band and the north tiles' link flops in the north band. A flop that serves tiles
    # of both rows joins no region. The links between the bands then run on M7 over the tiles, and no
    # logic is pulled into the channels between them.
    south_units = r"(u_regs|u_tap|u_mbist|u_rst)\."
    south_links = link_flops(tiles[2]) | link_flops(tiles[3])
    north_links = link_flops(tiles[0]) | link_flops(tiles[1])
    both = south_links & north_links
    south_links = {inst for inst in south_links - both if not re.match(south_units, inst.getName())}
    north_units = {inst for inst in block.getInsts() if not inst.getMaster().isBlock()
                   and re.match(r"(u_load|u_seq|u_drain|u_act_buf)\.", inst.getName())}
    north_members = (north_units | north_links) - both - south_links
    north_members = {inst for inst in north_members if not re.match(south_units, inst.getName())}
    log(f"{len(both)} link flops serve tiles of both rows and join no region")

    # Cells of no unit (mostly inverters between units) join the band of the cells that drive them
    band = {inst: "north" for inst in north_members}
    band.update({inst: "south" for inst in south_links})
    unit_members = {inst for inst in block.getInsts() if not inst.getMaster().isBlock()
                    and re.match(south_units, inst.getName())}
    band.update({inst: "units" for inst in unit_members})
    free = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst not in band
            and inst not in both and not inst.getName().startswith("u_passthru.")]
    for _ in range(4):
        for inst in free:
            if inst in band:
                continue
            votes = []
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or not iterm.isInputSignal() or net.getSigType() in ("POWER", "GROUND"):
                    continue
                votes += [band[other.getInst()] for other in net.getITerms()
                          if other.isOutputSignal() and other.getInst() in band]
            if votes:
                band[inst] = max(("north", "south", "units"), key=votes.count)
    joined = [inst for inst in free if inst in band]
    north_members |= {inst for inst in joined if band[inst] == "north"}
    south_links |= {inst for inst in joined if band[inst] == "south"}
    unit_members |= {inst for inst in joined if band[inst] == "units"}
    log(f"{len(joined)} cells of no unit join the band of their drivers, {len(free) - len(joined)} stay free")
    plan.fence(block, "south_units", [(width / 2 - 30, 0, width / 2 + 30, SOUTH_BAND)], unit_members)
    plan.fence(block, "south_links", [(0, 0, width / 2 - 30, SOUTH_BAND), (width / 2 + 30, 0, width, SOUTH_BAND)],
               south_links)
    plan.fence(block, "north_band", [(0, north + tile_height, width, height)], north_members)

    # No cells in the vertical channel between the tiles, and no signal wires below M7 beside the tiles:
    # the links between the bands cross it on M7, as they cross the tiles, and not on the thin M3 and M5
    # that the router would otherwise take there, which left their far ends past the slew limit. Where it
    # crosses the horizontal channel, the wires along that channel keep every layer.
    plan.blockage((west + tile_width, south, east, north + tile_height))
    for bottom, top in ((south, south + tile_height), (north, north + tile_height)):
        plan.obstruction((west + tile_width, bottom, east, top), ("M2", "M3", "M4", "M5", "M6"))

    die = (width, height)

    # North edge: clock and reset at the centre, load stream to the west, result stream to the east
    plan.pins(ports(block, r"clk|rst_n"), "north", centre - 2.0, centre + 2.0, die, STRAPS_M5)
    plan.pins(ports(block, r"ld_.*"), "north", STRIP, centre - 4.0, die, STRAPS_M5)
    plan.pins(ports(block, r"res_.*"), "north", centre + 4.0, width - STRIP, die, STRAPS_M5)

    # West and east edges: the pass-through bus, centred on the horizontal channel
    channel_middle = south + tile_height + CHANNEL_H / 2
    span = 120.0
    plan.pins(ports(block, r"pt_in_.*"), "west", channel_middle - span / 2, channel_middle + span / 2, die)
    plan.pins(ports(block, r"pt_out_.*"), "east", channel_middle - span / 2, channel_middle + span / 2, die)

    # Pass-through stages: each flop fixed in the row of its pin, stage A at the west edge and stage B
    # at the east edge, so that the bus crosses the die in one hop between them
    stages = {"stage_a": ("pt_in", PASS_MARGIN), "pt_out": ("pt_out", width - PASS_MARGIN - SCAN_FLOP_WIDTH)}
    fixed = 0
    for inst in block.getInsts():
        match = re.match(r"u_passthru\.(stage_a|pt_out)_(valid|data\[(\d+)\])", inst.getName().replace("\\", ""))
        if match:
            port, x = stages[match.group(1)]
            pin = f"{port}_valid" if match.group(2) == "valid" else f"{port}_data[{match.group(3)}]"
            plan.fixed_cell(inst, x, plan.placed_pins[pin][1])
            fixed += 1
    log(f"{fixed} pass-through flops fixed beside their pins")

    # South edge: APB to the west, JTAG in the middle, scan to the east
    plan.pins(ports(block, r"pclk|presetn|apb_.*"), "south", STRIP, centre - 10.0, die, STRAPS_M5)
    plan.pins(ports(block, r"tck|trst_n|jtag_.*"), "south", centre - 8.0, centre + 8.0, die, STRAPS_M5)
    plan.pins(ports(block, r"scan_.*"), "south", centre + 10.0, width - STRIP, die, STRAPS_M5)
    missing = [term.getName() for term in block.getBTerms() if term.getName() not in plan.placed_pins]
    if missing:
        sys.exit(f"floorplan: ports without a place: {missing[:8]}")
    return outline, plan


def main():
    tech, design = load()
    block = design.getBlock()
    log(f"{LEVEL}: {len(block.getInsts())} instances, {len(block.getBTerms())} ports")
    outline, plan = tile(block) if LEVEL == "mxu_tile" else cluster(block)
    write(f"{BUILD}/outline.tcl", outline)
    write(f"{BUILD}/placement.tcl", plan.commands)
    write(f"{BUILD}/cells.tcl", plan.cells or ["# No cells are fixed at this level"])


main()
