#!/usr/bin/env python3
# ==============================================================================
# check_targets.py : final layout against the block's own targets
# ==============================================================================
"""Usage: scripts/check_targets.py RUN_DIR   (reads 6_final.odb and 6_final_targets.rpt)"""

import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

try:
    import odb
except ImportError:
    # Plain Python has no database reader, so the script runs again in OpenROAD.
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

CLOCKS = ("core_clk", "lite_clk")
CORNERS = ("ss", "ff")
SKEW_PS = 80.0
SLVT_SHARE = 0.32
PLANNED_SYNTHESISED = 121400
PLANNED_PLACED = 140200
PLACED_MARGIN = 0.05
SIGNAL_TOP = 7
SUPPLY_LAYERS = ("M8", "M9")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print("%-4s %-24s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failures += 1

    def info(self, name, detail):
        print("%-4s %-24s %s" % ("INFO", name, detail))


# ==============================================================================
# Inputs
# ==============================================================================

def read_settings():
    settings = {}
    with open(os.path.join(ROOT, "flow", "settings.tcl")) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    return chip.getBlock() if chip else None


# The notch as flow/common.tcl cuts it: the north-east corner of the core,
# snapped to the site grid in x and the row grid in y.
def notch_area(block, settings):
    core = block.getCoreArea()
    site = block.getRows()[0].getSite()
    width = int(round((core.xMax() - core.xMin()) * float(settings["notch_width_fraction"])))
    height = int(round((core.yMax() - core.yMin()) * float(settings["notch_height_fraction"])))
    width = width // site.getWidth() * site.getWidth()
    height = height // site.getHeight() * site.getHeight()
    return width * height


def read_clock_report(path):
    """{(kind, clock, corner): figures}, kind "clock" for registers and "macros" for macro clock pins."""
    found = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 12 or fields[0] not in ("clock", "macros"):
                raise ValueError("unparsed line in %s: %s" % (path, line.rstrip()))
            values = dict(zip(fields[2::2], fields[3::2]))
            found[(fields[0], fields[1], values["corner"])] = {key: float(values[key]) for key in ("pins", "min_ps", "mean_ps", "max_ps")}
    return found


# ==============================================================================
# Checks
# ==============================================================================

def check_clocks(run_dir, block, report):
    path = os.path.join(run_dir, "6_final_targets.rpt")
    database = os.path.join(run_dir, "6_final.odb")
    if not os.path.exists(path):
        report.item("clock report", False, "%s is missing" % path)
        return
    if os.path.getmtime(path) < os.path.getmtime(database):
        report.item("clock report", False, "%s is older than the database" % path)
        return
    try:
        clocks = read_clock_report(path)
    except ValueError as error:
        report.item("clock report", False, str(error))
        return
    macro_count = sum(1 for inst in block.getInsts() if inst.getMaster().isBlock())
    for corner in CORNERS:
        missing = [clock for clock in CLOCKS if ("clock", clock, corner) not in clocks]
        if missing:
            report.item("clock section %s" % corner, False, "no section for %s" % ", ".join(missing))
            continue
        # The macro clock pins count with the registers: a macro is a sink of the tree too.
        macro_pins = sum(int(clocks[key]["pins"]) for key in clocks if key[0] == "macros" and key[2] == corner)
        report.item("macro clock pins %s" % corner, macro_pins == macro_count,
                    "%d in the report, %d macros in the database" % (macro_pins, macro_count))
        spans = {}
        for clock in CLOCKS:
            registers = clocks[("clock", clock, corner)]
            macros = clocks.get(("macros", clock, corner))
            low = min(registers["min_ps"], macros["min_ps"]) if macros else registers["min_ps"]
            high = max(registers["max_ps"], macros["max_ps"]) if macros else registers["max_ps"]
            spans[clock] = (low, high)
            detail = "%.1f ps over %d registers (%.1f to %.1f ps, mean %.1f ps)" % (
                high - low, registers["pins"], registers["min_ps"], registers["max_ps"], registers["mean_ps"])
            if macros:
                detail += " and %d macro clock pins (%.1f to %.1f ps)" % (macros["pins"], macros["min_ps"], macros["max_ps"])
            report.item("skew %s %s" % (clock, corner), high - low <= SKEW_PS, detail)
        across = max(high for low, high in spans.values()) - min(low for low, high in spans.values())
        report.item("skew both %s" % corner, across <= SKEW_PS,
                    "%.1f ps across %s, registers and macros, limit %.0f ps" % (across, " and ".join(CLOCKS), SKEW_PS))


def logic_cells(block):
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.getType().startswith("CORE") or master.getName().startswith(PHYSICAL_ONLY):
            continue
        cells.append(inst)
    return cells


def check_cells(block, settings, report):
    cells = logic_cells(block)
    if not cells:
        report.item("cells", False, "the database holds no logic cell")
        return
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_ASAP7_75t_SL"))
    share = slvt / len(cells)
    report.item("SLVT share", share <= SLVT_SHARE, "%d of %d cells, %.1f%%, limit %.0f%%" % (slvt, len(cells), 100 * share, 100 * SLVT_SHARE))
    # The outline is fixed, so only a count above the plan fails.
    over = (len(cells) - PLANNED_PLACED) / PLANNED_PLACED
    report.item("placed cells", over <= PLACED_MARGIN,
                "%d against the planned %d (%d synthesised, %d added by the back end), %+.1f%%, limit %+.0f%%"
                % (len(cells), PLANNED_PLACED, PLANNED_SYNTHESISED, PLANNED_PLACED - PLANNED_SYNTHESISED, 100 * over, 100 * PLACED_MARGIN))

    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    l_core = ((core.xMax() - core.xMin()) * (core.yMax() - core.yMin()) - notch_area(block, settings)) / dbu ** 2
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType().startswith("CORE") and not master.getName().startswith(("FILLER", "DECAP")):
            used += master.getWidth() * master.getHeight() / dbu ** 2
    # Timing repair is capped at this utilisation, so a layout above it was
    # not built by this flow's settings.
    limit = float(re.search(r"set\s+max_utilization\s+(\S+)", open(os.path.join(ROOT, "flow", "backend_settings.tcl")).read()).group(1))
    utilisation = 100 * used / l_core
    report.item("L core utilisation", utilisation <= limit,
                "%.1f%% of %.0f um2 (cells, taps and macros), repair limit %.0f%%" % (utilisation, l_core, limit))


def layer_number(name):
    match = re.match(r"^M(\d)$", name)
    return int(match.group(1)) if match else 0


def check_layers(block, report):
    lengths = {}
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                layer = shape.layer
                if layer.getType() != "ROUTING":
                    continue
                box = shape.shape.getBox()
                lengths[layer.getName()] = lengths.get(layer.getName(), 0) + max(box.dx(), box.dy())
                if layer_number(layer.getName()) > SIGNAL_TOP:
                    high.add(net.getName())
    if not lengths:
        report.item("signal routing", False, "no signal net is routed")
        return
    dbu = block.getDbUnitsPerMicron()
    report.info("signal wire", ", ".join("%s %.0f um" % (name, lengths[name] / dbu) for name in sorted(lengths, key=layer_number)))
    report.item("signal layers", not high, "%d signal nets above M%d %s" % (len(high), SIGNAL_TOP, sorted(high)[:3]))

    supply = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() is not None:
                    supply.add(box.getTechLayer().getName())
    missing = [layer for layer in SUPPLY_LAYERS if layer not in supply]
    report.item("supply layers", not missing, "supply straps on %s, missing %s" % (", ".join(sorted(supply, key=layer_number)), missing))


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip())
        sys.exit(2)
    run_dir = os.path.abspath(sys.argv[1])
    database = os.path.join(run_dir, "6_final.odb")
    if not os.path.exists(database):
        print("FAIL database                 %s is missing" % database)
        sys.exit(1)
    block = load_block(database)
    if block is None:
        print("FAIL database                 %s holds no block" % database)
        sys.exit(1)

    report = Report()
    check_clocks(run_dir, block, report)
    check_cells(block, read_settings(), report)
    check_layers(block, report)
    print("TARGETS %s: %d failed" % ("FAIL" if report.failures else "PASS", report.failures))
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
