#!/usr/bin/env python3
# ==============================================================================
# unit_positions.py : cells by top-level unit, counted and drawn
# ==============================================================================
"""Usage: scripts/unit_positions.py NETLIST.v|LAYOUT.def ...
       $PYTHON_EXE scripts/unit_positions.py LAYOUT.def ... -o PICTURE.png [-t TITLE ...]
   (-o draws the layouts side by side and needs the klayout Python module)"""

import collections
import glob
import os
import re
import struct
import sys
import zlib

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
LEFS += [os.path.join(PLATFORM, "lef", name + ".lef") for name in ("fakeram_256x64", "fakeram_256x128")]

CLOCK_PINS = ("CLK", "clk")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")

# ==============================================================================
# Units
# ==============================================================================
# Group, colour. The lane's registered partial products are groups of their
# own so that the cells of one product can be counted.
GROUPS = [
    ("lane tap products",      0x1f4e9c),
    ("lane rotation products", 0x17becf),
    ("lane, other",            0x6fa8dc),
    ("tap window and taps",    0xb9e3e6),
    ("beat sequencer",         0x2e8b8b),
    ("output stage",           0x8e5bb5),
    ("register block",         0xf39c34),
    ("slot buffers",           0xe8c61c),
    ("Doppler solver",         0xd9412e),
    ("TRS correlator",         0x3aa655),
    ("solve stage and banks",  0x9c6b3f),
    ("pilot input",            0xe377c2),
    ("resets",                 0x555555),
    ("clock tree, unassigned", 0xbdbdbd),
]

TOP_UNITS = {
    "u_regs":            "register block",
    "u_axil_port":       "register block",
    "u_slot_buffers":    "slot buffers",
    "u_slot_control":    "slot buffers",
    "u_doppler_solver":  "Doppler solver",
    "u_trs_correlator":  "TRS correlator",
    "u_solve_stage":     "solve stage and banks",
    "u_estimate_banks":  "solve stage and banks",
    "u_pilot_input":     "pilot input",
    "u_core_reset_sync": "resets",
    "u_lite_reset_sync": "resets",
    "core_rst_delay":    "resets",
    "rst":               "resets",
    "lite_rst":          "resets",
}


def unit_of(name):
    # A module mapped apart and flattened afterwards (the lane) gives its logic
    # numbered names under the instance; they count as unnamed.
    if re.search(r"\._\d+_$", name):
        return None
    top = re.split(r"[.\[$]", name, 1)[0]
    if top == "u_output_lanes":
        rest = name[len("u_output_lanes."):]
        if rest.startswith("g_lane["):
            register = rest.split(".u_lane.", 1)[-1]
            if register.startswith(("tap_partial", "tap_product")):
                return "lane tap products"
            if register.startswith(("rotation_partial", "rotation_product")):
                return "lane rotation products"
            return "lane, other"
        if rest.startswith("u_output."):
            return "output stage"
        if rest.startswith(("u_window.", "u_position.")):
            return "tap window and taps"
        return "beat sequencer"
    return TOP_UNITS.get(top)


# ==============================================================================
# Readers
# ==============================================================================

def read_lef():
    directions = {}
    sizes = {}
    macro = pin = None
    for path in LEFS:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                    directions[macro] = {}
                elif fields[0] == "SIZE" and macro:
                    sizes[macro] = (float(fields[1]), float(fields[3]))
                elif fields[0] == "PIN" and macro:
                    pin = pin_base(fields[1])
                elif fields[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = fields[1]
    return directions, sizes


class Design:
    def __init__(self):
        self.master = {}
        self.pins = collections.defaultdict(list)
        self.place = {}
        self.die = None
        self.notch = None
        self.ports = []


def unescape(name):
    return name.replace("\\", "").strip()


def pin_base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def read_verilog(path):
    design = Design()
    with open(path) as handle:
        text = handle.read()
    cell = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in cell.finditer(text):
        master, name, body = match.group(1), unescape(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        design.master[name] = master
        for pin, expression in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body, re.S):
            expression = expression.strip()
            if expression.startswith("{"):
                for bit in expression.strip("{} \n").split(" , "):
                    design.pins[name].append((pin, unescape(bit)))
            elif expression and not re.match(r"^\d+'", expression):
                design.pins[name].append((pin, unescape(expression)))
    return design


def read_def(path, sizes):
    design = Design()
    section = None
    net = None
    connecting = False
    dbu = 1000.0
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "UNITS":
                dbu = float(fields[3])
            elif fields[0] == "DIEAREA":
                points = [float(value) / dbu for value in re.findall(r"-?\d+", line)]
                design.die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            elif fields[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES") and section is None:
                section = fields[0]
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == section:
                section = None
            elif section == "COMPONENTS" and fields[0] == "-":
                name, master = unescape(fields[1]), fields[2]
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if master.startswith(PHYSICAL_ONLY) or not placed:
                    continue
                design.master[name] = master
                width, height = sizes.get(master, (0.0, 0.0))
                if placed.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = float(placed.group(1)) / dbu, float(placed.group(2)) / dbu
                design.place[name] = (x, y, x + width, y + height)
            elif section == "PINS":
                if fields[0] == "-":
                    net = fields[1]
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if placed and "VDD" not in net and "VSS" not in net:
                    design.ports.append((float(placed.group(1)) / dbu, float(placed.group(2)) / dbu))
            elif section == "BLOCKAGES" and fields[0] == "-" and fields[1] == "PLACEMENT":
                values = [float(value) / dbu for value in re.findall(r"-?\d+", line)]
                design.notch = tuple(values)
            elif section == "NETS":
                if fields[0] == "-":
                    net = unescape(fields[1])
                    connecting = True
                if connecting and fields[0] != "+":
                    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                        if instance != "PIN":
                            design.pins[unescape(instance)].append((re.sub(r"\\", "", pin), net))
                    if "+" in fields or ";" in fields:
                        connecting = False
    return design


# ==============================================================================
# Unit of every cell
# ==============================================================================
# Registers, clock gates and macros keep their hierarchical names in the flat
# netlist, and the logic between them is named by number. Each unnamed cell takes
# the unit of the nearest named cell in its fan-out, searched backwards from
# every named cell at once, so logic shared by two units goes to the closer one.
# A cell that drives only ports takes the unit of its fan-in. The clock tree
# is left out.

def assign_units(design, directions):
    driver = {}
    loads = collections.defaultdict(list)
    for name, pins in design.pins.items():
        kinds = directions.get(design.master.get(name), {})
        for pin, net in pins:
            if kinds.get(pin_base(pin)) == "OUTPUT":
                driver[net] = name
            else:
                loads[net].append((name, pin))

    unit = {}
    queue = collections.deque()
    for name in design.master:
        found = unit_of(name)
        if found:
            unit[name] = found
            queue.append(name)
    named = len(unit)

    while queue:
        name = queue.popleft()
        kinds = directions.get(design.master.get(name), {})
        for pin, net in design.pins.get(name, ()):
            if kinds.get(pin_base(pin)) == "OUTPUT" or pin in CLOCK_PINS:
                continue
            source = driver.get(net)
            if source and source not in unit and source in design.master:
                unit[source] = unit[name]
                queue.append(source)

    changed = True
    while changed:
        changed = False
        for name in design.master:
            if name in unit:
                continue
            kinds = directions.get(design.master[name], {})
            outputs = [net for pin, net in design.pins.get(name, ()) if kinds.get(pin_base(pin)) == "OUTPUT"]
            clock_load = any(pin in CLOCK_PINS for net in outputs for _, pin in loads[net])
            if clock_load:
                continue
            for pin, net in design.pins.get(name, ()):
                source = driver.get(net)
                if kinds.get(pin_base(pin)) != "OUTPUT" and source in unit:
                    unit[name] = unit[source]
                    changed = True
                    break
    return unit, named


def is_flop(master):
    return master.startswith(("DFF", "SDF", "DHL", "DLL"))


def cell_area(sizes, master):
    width, height = sizes.get(master, (0.0, 0.0))
    return width * height


# ==============================================================================
# Report
# ==============================================================================

def report(design, unit, named, core_origin, sizes):
    cells = [name for name in design.master if not design.master[name].startswith("fakeram")]
    total = len(cells)
    print("cells %d (macros %d, named %d)" % (total, len(design.master) - total, named - (len(design.master) - total)))
    print("%-24s %8s %6s %8s %9s %16s %18s %18s" % ("unit", "cells", "share", "flops", "area um2", "centroid um", "x 10-90% um", "y 10-90% um"))
    for group, _ in GROUPS:
        members = [name for name in cells if unit.get(name, "clock tree, unassigned") == group]
        if not members:
            continue
        flops = sum(1 for name in members if is_flop(design.master[name]))
        area = sum(cell_area(sizes, design.master[name]) for name in members)
        line = "%-24s %8d %5.1f%% %8d %9.0f" % (group, len(members), 100.0 * len(members) / total, flops, area)
        placed = [design.place[name] for name in members if name in design.place]
        if placed:
            xs = sorted((box[0] + box[2]) / 2 - core_origin for box in placed)
            ys = sorted((box[1] + box[3]) / 2 - core_origin for box in placed)
            low, high = int(0.1 * len(xs)), int(0.9 * len(xs)) - 1
            line += " %7.0f, %6.0f %8.0f to %6.0f %8.0f to %6.0f" % (
                sum(xs) / len(xs), sum(ys) / len(ys), xs[low], xs[high], ys[low], ys[high])
        print(line)
    products = sum(1 for name in cells if unit.get(name) in ("lane tap products", "lane rotation products"))
    # Release 1.0 forms 40 real 12x16 products a lane cycle, the three-product
    # form of release 1.1 (registers tap_product and rotation_product) 30.
    three_product = any(".u_lane.tap_product" in name for name in cells)
    count = 30 if three_product else 40
    print("lane products: %d products, %.0f cells a product" % (count, products / float(count)))


# ==============================================================================
# Picture
# ==============================================================================

def draw(panels, png):
    import klayout.db as kdb
    import klayout.lay as klay

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    layers = {group: layout.layer(200 + index, 0, group) for index, (group, _) in enumerate(GROUPS)}
    macro_layer = layout.layer(101, 0, "macros")
    outline_layer = layout.layer(102, 0, "outline")
    notch_layer = layout.layer(103, 0, "notch")
    pin_layer = layout.layer(104, 0, "pins")
    text_layer = layout.layer(105, 0, "legend")

    # Panels side by side, one a layout
    offset = 0.0
    die = None
    for design, unit, title in panels:
        die = design.die
        shift = offset - die[0]
        for name, (x0, y0, x1, y1) in design.place.items():
            layer = macro_layer if design.master[name].startswith("fakeram") else layers[unit.get(name, "clock tree, unassigned")]
            top.shapes(layer).insert(kdb.DBox(x0 + shift, y0, x1 + shift, y1))
        top.shapes(outline_layer).insert(kdb.DBox(die[0] + shift, die[1], die[2] + shift, die[3]))
        if design.notch:
            top.shapes(notch_layer).insert(kdb.DBox(design.notch[0] + shift, design.notch[1], die[2] + shift, die[3]))
        for x, y in design.ports:
            top.shapes(pin_layer).insert(kdb.DBox(x + shift - 0.8, y - 0.8, x + shift + 0.8, y + 0.8))
        top.shapes(text_layer).insert(kdb.DText(title, die[0] + shift, die[3] + 5))
        offset += die[2] - die[0] + 20
    right = offset - 20

    # Legend
    entries = [group for group, _ in GROUPS] + ["macros", "pins", "notch"]
    step = (die[3] - die[1]) / len(entries)
    left = right + 10
    for index, group in enumerate(entries):
        y = die[3] - (index + 1) * step
        layer = layers.get(group, {"macros": macro_layer, "pins": pin_layer, "notch": notch_layer}.get(group))
        top.shapes(layer).insert(kdb.DBox(left, y, left + 8, y + 6))
        top.shapes(text_layer).insert(kdb.DText(group, left + 11, y + 1))

    view = klay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    view.clear_layers()
    styles = [(layers[group], colour, colour, 0) for group, colour in GROUPS]
    styles += [(macro_layer, 0x2b3440, 0x2b3440, 0), (notch_layer, 0x909090, 0x909090, 5),
               (outline_layer, 0xffffff, 0x202020, 1), (pin_layer, 0xd62728, 0xd62728, 0),
               (text_layer, 0x000000, 0x000000, 1)]
    for layer, fill, frame, dither in styles:
        info = layout.get_info(layer)
        node = klay.LayerPropertiesNode()
        node.source = "%d/%d@1" % (info.layer, info.datatype)
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    width_um = right + 160 + 8
    height_um = die[3] - die[1] + 20
    view.zoom_box(kdb.DBox(-4, die[1] - 4, right + 164, die[3] + 16))
    width = int(os.environ.get("PICTURE_WIDTH", "1600"))
    view.save_image(png, width, int(width * height_um / width_um))
    mark_generated(png, "Generated by scripts/unit_positions.py from %s" % ", ".join(title for _, _, title in panels))


# A tEXt chunk after the header names the generator inside the picture.
def mark_generated(png, text):
    with open(png, "rb") as handle:
        data = handle.read()
    body = b"Comment\0" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    header_end = 8 + 8 + 13 + 4
    with open(png, "wb") as handle:
        handle.write(data[:header_end] + chunk + data[header_end:])


def core_margin():
    with open(os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow", "settings.tcl")) as handle:
        return float(re.search(r"^set\s+core_margin\s+(\S+)", handle.read(), re.M).group(1))


def main():
    arguments = sys.argv[1:]
    png = None
    titles = []
    if "-o" in arguments:
        index = arguments.index("-o")
        png = arguments[index + 1]
        del arguments[index:index + 2]
    while "-t" in arguments:
        index = arguments.index("-t")
        titles.append(arguments[index + 1])
        del arguments[index:index + 2]
    if not arguments or (png and not all(path.endswith(".def") for path in arguments)):
        print(__doc__.strip())
        sys.exit(2)

    directions, sizes = read_lef()
    panels = []
    for index, path in enumerate(arguments):
        if not os.path.exists(path):
            print("FAIL input %s is missing" % path)
            sys.exit(1)
        design = read_def(path, sizes) if path.endswith(".def") else read_verilog(path)
        if not design.master:
            print("FAIL input %s holds no cell" % path)
            sys.exit(1)
        unit, named = assign_units(design, directions)
        print("== %s" % path)
        report(design, unit, named, core_margin() if design.die else 0.0, sizes)
        panels.append((design, unit, titles[index] if index < len(titles) else os.path.basename(path)))
    if png:
        draw(panels, png)


if __name__ == "__main__":
    main()
