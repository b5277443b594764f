#!/usr/bin/env python3
# ==============================================================================
# unit_picture.py : final layout by unit, macros and pin groups
# ==============================================================================
"""Usage: scripts/unit_picture.py DEF NETLIST PNG [RUN]   (needs the klayout Python module)"""

import collections
import glob
import os
import re
import struct
import sys
import zlib

import klayout.db as kdb
import klayout.lay as klay

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
# Sizes in DEF units of 1 nm
TILE = 1080
PIN_LENGTH = 6000
IMAGE_WIDTH = 1200
BACKGROUND = 0xf2f2f2

UNITS = [
    ("u_pilot_input",    "pilot input",         0xb07aa1),
    ("u_trs_correlator", "TRS correlator",      0xe15759),
    ("u_doppler_solver", "Doppler solver",      0xf28e2b),
    ("u_solve_stage",    "solve stage",         0xedc948),
    ("u_estimate_banks", "estimate banks",      0xff9da7),
    ("u_slot_buffers",   "slot buffers",        0x76b7b2),
    ("u_slot_control",   "slot control",        0x9c755f),
    ("u_output_lanes",   "output lanes",        0x4e79a7),
    ("u_regs",           "register block",      0x59a14f),
    ("u_axil_port",      "AXI4-Lite port",      0x8cd17d),
    ("clock",            "clock tree",          0x79706e),
    ("other",            "not traced",          0xd0d0d0),
]
INTERFACES = [
    ("pilot",    "pilot stream",       ("s_axis_pilot_",),                       0x6a3d9a),
    ("estimate", "estimate stream",    ("m_axis_est_",),                         0x1f4e9c),
    ("lite",     "AXI4-Lite",          ("s_axil_",),                             0x2f7d32),
    ("clocks",   "clock and reset",    ("core_clk", "lite_clk", "core_rst_n", "lite_rst_n"), 0xc00000),
    ("scan",     "scan",               ("scan_",),                               0x333333),
]
CLOCK_CELLS = re.compile(r"^(clkbuf_|delaybuf_|lite_clk_delay_)")
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FANOUT_LIMIT = 40


# ==============================================================================
# Inputs
# ==============================================================================

def cell_sizes():
    sizes = {}
    lefs = glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += glob.glob(os.path.join(PLATFORM, "lef", "fakeram_*.lef"))
    for path in lefs:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": [], "pins": []}
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [int(words[index]) for index in (2, 3, 6, 7)]
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES"):
                section = words[0]
            elif words[0] in ("SPECIALNETS", "NETS"):
                break
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                if PHYSICAL_ONLY.match(words[2]):
                    continue
                at = words.index("(")
                design["components"].append((words[1].replace("\\", ""), words[2],
                                             int(words[at + 1]), int(words[at + 2]), words[at + 4]))
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1].replace("\\", ""), "box": None}
                    design["pins"].append(pin)
                if "LAYER" in words and pin["box"] is None:
                    at = words.index("LAYER")
                    pin["box"] = [int(words[index]) for index in (at + 3, at + 4, at + 7, at + 8)]
                if "PLACED" in words or "FIXED" in words:
                    at = words.index("(")
                    pin["at"] = (int(words[at + 1]), int(words[at + 2]))
            elif section == "BLOCKAGES" and words[:3] == ["-", "PLACEMENT", "RECT"]:
                design["notch"] = (int(words[4]), int(words[5]))
    return design


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    connections = {}
    pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        name = match.group(2).lstrip("\\")
        pins = re.findall(r"\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)", match.group(3))
        connections[name] = [(pin, net.lstrip("\\")) for pin, net in pins]
    return connections


# ==============================================================================
# Units
# ==============================================================================
# The netlist is flat, so only registers and a few named cells keep their
# unit in their name. Every other cell takes the unit of the nearest named
# cell in the netlist, searched breadth first over nets of small fanout.

def trace_units(connections):
    names = {unit for unit, _, _ in UNITS}
    unit_of = {}
    cells_on = collections.defaultdict(list)
    for cell, pins in connections.items():
        if CLOCK_CELLS.match(cell):
            unit_of[cell] = "clock"
            continue
        prefix = cell.split(".")[0]
        if prefix in names:
            unit_of[cell] = prefix
        for pin, net in pins:
            if pin.upper() != "CLK":
                cells_on[net].append(cell)
    frontier = [cell for cell, unit in unit_of.items() if unit != "clock"]
    while frontier:
        following = []
        for cell in frontier:
            for pin, net in connections.get(cell, ()):
                neighbours = cells_on.get(net, ())
                if len(neighbours) > FANOUT_LIMIT:
                    continue
                for neighbour in neighbours:
                    if neighbour not in unit_of:
                        unit_of[neighbour] = unit_of[cell]
                        following.append(neighbour)
        frontier = following
    return unit_of


# ==============================================================================
# Drawing
# ==============================================================================

def add_text(cell, layer, text, x, y, height):
    region = kdb.TextGenerator.default_generator().text(text, 0.001, height / 1000.0 / 1.4)
    cell.shapes(layer).insert(region.moved(x, y))


def draw(design, unit_of, sizes, png, run):
    layout = kdb.Layout()
    layout.dbu = 1.0 / design["dbu"]
    top = layout.create_cell("westerly_chest")
    colours = []

    def layer(name, colour, frame=None):
        index = layout.layer(len(colours) + 1, 0, name)
        colours.append((index, colour, colour if frame is None else frame))
        return index

    # Outline
    x0, y0, x1, y1 = design["die"]
    notch_x, notch_y = design["notch"]
    outline = kdb.Polygon([kdb.Point(x0, y0), kdb.Point(x1, y0), kdb.Point(x1, notch_y),
                           kdb.Point(notch_x, notch_y), kdb.Point(notch_x, y1), kdb.Point(x0, y1)])
    core_layer = layer("core", BACKGROUND)
    top.shapes(core_layer).insert(outline)

    # Cells by unit, one tile a colour
    area = collections.defaultdict(collections.Counter)
    macros = []
    for name, master, x, y, orient in design["components"]:
        width, height = sizes.get(master, (0.0, 0.0))
        width = int(round(width * design["dbu"]))
        height = int(round(height * design["dbu"]))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master.startswith("fakeram"):
            macros.append((name, kdb.Box(x, y, x + width, y + height)))
            continue
        area[(x + width // 2) // TILE, (y + height // 2) // TILE][unit_of.get(name, "other")] += width * height
    unit_layers = {unit: layer(unit, colour) for unit, _, colour in UNITS}
    tiles = collections.defaultdict(kdb.Region)
    for (column, row), counts in area.items():
        unit = counts.most_common(1)[0][0]
        tiles[unit].insert(kdb.Box(column * TILE, row * TILE, (column + 1) * TILE, (row + 1) * TILE))
    for unit, region in tiles.items():
        top.shapes(unit_layers[unit]).insert(region.merged() & kdb.Region(outline))

    # Macros
    macro_layer = layer("macros", 0x2e3a46)
    label_layer = layer("labels", 0xffffff)
    for name, box in macros:
        top.shapes(macro_layer).insert(box)
        match = re.search(r"g_bank\[(\d+)\]", name) or re.search(r"store_(\w)", name)
        if match:
            add_text(top, label_layer, "BANK" if "bank" in name else "TRS", box.left + 1200, box.center().y + 1500, 4800)
            add_text(top, label_layer, match.group(1).upper(), box.left + 1200, box.center().y - 5500, 4800)

    # Pins by interface, drawn outward from their edge
    pin_layers = {key: layer(key, colour) for key, _, _, colour in INTERFACES}
    for pin in design["pins"]:
        key = next((key for key, _, prefixes, _ in INTERFACES if pin["name"].startswith(prefixes)), None)
        if key is None or pin["box"] is None:
            continue
        px, py = pin["at"]
        box = kdb.Box(px + pin["box"][0], py + pin["box"][1], px + pin["box"][2], py + pin["box"][3])
        half = 120
        if box.bottom <= y0:
            marker = kdb.Box(box.center().x - half, y0 - PIN_LENGTH, box.center().x + half, y0)
        elif box.left <= x0:
            marker = kdb.Box(x0 - PIN_LENGTH, box.center().y - half, x0, box.center().y + half)
        else:
            marker = kdb.Box(box.center().x - half, notch_y, box.center().x + half, notch_y + PIN_LENGTH)
        top.shapes(pin_layers[key]).insert(marker)

    # Legend
    text_layer = layer("text", 0x202020)
    frame_layer = layer("frame", 0x202020)
    hull = list(outline.each_point_hull())
    top.shapes(frame_layer).insert(kdb.Path(hull + hull[:2], 500))
    left = x1 + 10000
    row = y1 - 7000
    add_text(top, text_layer, "WESTERLY_CHEST, RUN " + run.upper(), left, row, 6000)
    row -= 12000
    entries = [(unit_layers[unit], label) for unit, label, _ in UNITS]
    entries += [(macro_layer, "SRAM macros")]
    entries += [(pin_layers[key], label + " pins") for key, label, _, _ in INTERFACES]
    for index, label in entries:
        top.shapes(index).insert(kdb.Box(left, row, left + 7000, row + 5000))
        add_text(top, text_layer, label.upper(), left + 10000, row, 5000)
        row -= 9000

    # Render
    view = klay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    for index, fill, frame in colours:
        info = layout.get_info(index)
        node = klay.LayerPropertiesNode()
        node.source = "%d/%d@1" % (info.layer, info.datatype)
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0
        node.width = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    box = top.bbox()
    view.save_image(png, IMAGE_WIDTH, int(IMAGE_WIDTH * box.height() / box.width()))
    mark_generated(png, "Generated by scripts/unit_picture.py from the final DEF and netlist of run %s" % run)


def mark_generated(png, comment):
    with open(png, "rb") as handle:
        data = handle.read()
    body = b"Comment\0" + comment.encode()
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    with open(png, "wb") as handle:
        handle.write(data[:33] + chunk + data[33:])


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    def_file, netlist, png = sys.argv[1:4]
    run = sys.argv[4] if len(sys.argv) == 5 else os.path.basename(os.path.dirname(os.path.abspath(def_file)))
    design = read_def(def_file)
    for key in ("dbu", "die", "notch"):
        if key not in design:
            sys.exit("unit_picture: %s has no %s" % (def_file, key))
    if design["dbu"] != 1000:
        sys.exit("unit_picture: %s has %d units a micron, not 1000" % (def_file, design["dbu"]))
    unit_of = trace_units(read_netlist(netlist))
    placed = [name for name, master, _, _, _ in design["components"] if not master.startswith("fakeram")]
    traced = sum(1 for name in placed if unit_of.get(name, "other") != "other")
    print("unit_picture: %d of %d cells traced to a unit" % (traced, len(placed)))
    draw(design, unit_of, cell_sizes(), png, run)


if __name__ == "__main__":
    main()
