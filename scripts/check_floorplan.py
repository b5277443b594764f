#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ==============================================================================
"""Usage: scripts/check_floorplan.py DATABASE.odb | DESIGN.def"""

import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

try:
    import odb
except ImportError:
    # Plain Python has no database reader, so the script runs again in OpenROAD.
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:])


# ==============================================================================
# Settings and database
# ==============================================================================

def read_settings():
    settings = {}
    with open(os.path.join(ROOT, "flow", "settings.tcl")) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(\S+)", line)
            if match:
                value = match.group(2)
                try:
                    value = float(value)
                except ValueError:
                    pass
                settings[match.group(1)] = value
    return settings


def load_block(path):
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        odb.read_lef(db, os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef"))
        for flavor in ("L", "SL", "R"):
            odb.read_lef(db, os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavor))
        for macro in ("fakeram_256x64", "fakeram_256x128"):
            odb.read_lef(db, os.path.join(PLATFORM, "lef", macro + ".lef"))
        odb.read_def(db.getTech(), path)
    chip = db.getChip()
    return chip.getBlock() if chip else None


# ==============================================================================
# Geometry
# ==============================================================================

def box_of(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def bloat(box, amount):
    return (box[0] - amount, box[1] - amount, box[2] + amount, box[3] + amount)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def notch_box(block, settings):
    core = box_of(block.getCoreArea())
    site = block.getRows()[0].getSite()
    width = core[2] - core[0]
    height = core[3] - core[1]
    notch_width = int(round(width * settings["notch_width_fraction"])) // site.getWidth() * site.getWidth()
    notch_height = int(round(height * settings["notch_height_fraction"])) // site.getHeight() * site.getHeight()
    return (core[2] - notch_width, core[3] - notch_height, core[2], core[3])


def layer_number(name):
    return int(name[1:]) if re.match(r"^M\d$", name) else 99


def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            yield shape.layer.getName(), box_of(shape.shape.getBox())


# ==============================================================================
# Netlist tracing
# ==============================================================================

def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def master_name(iterm):
    return iterm.getInst().getMaster().getName()


def is_buffer(name):
    return name.startswith(("BUF", "HB"))


def clock_port(net):
    while True:
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        name = inst.getMaster().getName()
        if name.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif is_buffer(name) or name.startswith(("INV", "CKINV")):
            net = inst.findITerm("A").getNet()
        else:
            return None
        if net is None:
            return None


def loads_through_buffers(net):
    """Input pins reached from a net, looking through buffers."""
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            name = master_name(iterm)
            if is_buffer(name):
                output = iterm.getInst().findITerm("Y")
                if output.getNet() is not None:
                    pending.append(output.getNet())
            else:
                found.append(iterm)
    return found


def ports_through_buffers(net):
    names = []
    pending = [net]
    while pending:
        current = pending.pop()
        names += [bterm.getName() for bterm in current.getBTerms()]
        for iterm in current.getITerms():
            if iterm.isInputSignal() and is_buffer(master_name(iterm)):
                output = iterm.getInst().findITerm("Y")
                if output.getNet() is not None:
                    pending.append(output.getNet())
    return names


# ==============================================================================
# Checks
# ==============================================================================

class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print("%-4s %-22s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failures += 1


def check_utilisation(block, settings, report):
    dbu = block.getDbUnitsPerMicron()
    core = box_of(block.getCoreArea())
    notch = notch_box(block, settings)
    l_area = (area(core) - area(notch)) / dbu ** 2
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        size = master.getWidth() * master.getHeight() / dbu ** 2
        if master.isBlock():
            macros += size
        else:
            cells += size
    utilisation = (cells + macros) / l_area
    target = settings["core_utilization"]
    report.item("utilisation setting", target == 0.53, "the core is sized for %.0f%%" % (100 * target))
    report.item("utilisation", abs(utilisation - target) <= 0.10,
                "%.1f%% of the L core (%.0f um2), within 10 points of %.0f%%"
                % (100 * utilisation, l_area, 100 * target))


def check_notch(block, settings, report):
    notch = notch_box(block, settings)
    rows = [row.getName() for row in block.getRows() if overlaps(box_of(row.getBBox()), notch)]
    report.item("notch rows", not rows, "%d rows reach into the notch" % len(rows))

    cells = [inst.getName() for inst in block.getInsts() if overlaps(box_of(inst.getBBox()), notch)]
    report.item("notch cells", not cells, "%d instances overlap the notch %s" % (len(cells), cells[:3]))

    # The rail on the south edge of the notch and its vias straddle that edge.
    clearance = int(round(settings["notch_edge_clearance"] * block.getDbUnitsPerMicron()))
    inner = (notch[0], notch[1] + clearance, notch[2], notch[3])
    pins = []
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            if any(overlaps(box_of(shape), inner) for shape in bpin.getBoxes()):
                pins.append(bterm.getName())
    report.item("notch pins", not pins, "%d pins inside the notch %s" % (len(pins), pins[:3]))

    wires = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if overlaps(box_of(sbox), inner):
                    wires.add(net.getName())
        for layer, shape in wire_shapes(net):
            if overlaps(shape, inner):
                wires.add(net.getName())
    report.item("notch wires", not wires, "%d nets wired inside the notch %s" % (len(wires), sorted(wires)[:3]))

    covered = any(box_of(blockage.getBBox()) == notch and not blockage.isSoft()
                  for blockage in block.getBlockages())
    report.item("notch placement", covered, "hard placement blockage over the notch")
    layers = set()
    for obstruction in block.getObstructions():
        box = box_of(obstruction.getBBox())
        if box[0] <= inner[0] and box[1] <= inner[1] and box[2] >= inner[2] and box[3] >= inner[3]:
            layers.add(obstruction.getBBox().getTechLayer().getName())
    missing = ["M%d" % number for number in range(1, 10) if "M%d" % number not in layers]
    report.item("notch routing", not missing, "routing blockage on M1 to M9, missing %s" % missing)


def check_macros(block, settings, report):
    dbu = block.getDbUnitsPerMicron()
    core = box_of(block.getCoreArea())
    notch = notch_box(block, settings)
    halo = int(round(settings["macro_halo"] * dbu))
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    banks = [inst for inst in macros if inst.getMaster().getName() == settings["bank_macro"]]
    trs = [inst for inst in macros if inst.getMaster().getName() == settings["trs_macro"]]
    report.item("macro count", len(banks) == 7 and len(trs) == 2,
                "%d %s, %d %s" % (len(banks), settings["bank_macro"], len(trs), settings["trs_macro"]))

    wrong = [inst.getName() for inst in macros if inst.getOrient() not in ("R0", "MY")]
    report.item("macro orientation", not wrong, "R0 or MY only, wrong: %s" % wrong)

    outside = [inst.getName() for inst in macros
               if not (core[0] <= inst.getBBox().xMin() and core[1] <= inst.getBBox().yMin()
                       and inst.getBBox().xMax() <= core[2] and inst.getBBox().yMax() <= core[3])]
    report.item("macro in core", not outside, "outside the core: %s" % outside)

    south = [inst.getName() for inst in banks if inst.getBBox().yMin() != core[1]]
    report.item("bank row", not south, "banks flush with the south core edge, off: %s" % south)

    against = [inst for inst in trs if inst.getBBox().xMax() == notch[0]]
    report.item("TRS pair", len(against) == 1 and against[0].getOrient() == "R0",
                "one R0 macro against the west-facing notch edge")

    crowded = set()
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = box_of(inst.getBBox())
        for macro in macros:
            if overlaps(box, bloat(box_of(macro.getBBox()), halo)):
                crowded.add(inst.getName())
    report.item("macro halo", not crowded, "%d cells within %.1f um of a macro" % (len(crowded), settings["macro_halo"]))


def pin_boxes(bterm):
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            yield shape.getTechLayer().getName(), box_of(shape)


def check_pins(block, settings, report):
    die = box_of(block.getDieArea())
    core = box_of(block.getCoreArea())
    notch = notch_box(block, settings)
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == settings["bank_macro"]]
    bank_west = min(inst.getBBox().xMin() for inst in banks) if banks else die[2]
    bank_top = max(inst.getBBox().yMax() for inst in banks) if banks else core[1]
    misplaced = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = list(pin_boxes(bterm))
        if not shapes:
            misplaced.append(name + " (no pin)")
            continue
        layer, box = shapes[0]
        if name.startswith("s_axis_pilot_"):
            good = box[3] == notch[1] and notch[0] <= box[0] and box[2] <= notch[2]
        elif name.startswith("m_axis_est_"):
            good = box[0] == die[0] and bank_top <= box[1] and box[3] <= core[3]
        else:
            good = box[1] == die[1] and box[2] <= bank_west
        if not good:
            misplaced.append(name)
    report.item("pin sides", not misplaced, "%d pins off their edge %s" % (len(misplaced), misplaced[:4]))


def supply_shapes(block):
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    continue
                yield shape.getTechLayer().getName(), box_of(shape)


def check_pin_clearance(block, settings, report):
    # A pin must keep the layer's spacing from every supply strap on its layer.
    spacing = round(0.040 * block.getDbUnitsPerMicron())
    straps = {}
    for layer, box in supply_shapes(block):
        straps.setdefault(layer, []).append(box)
    touching = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for layer, box in pin_boxes(bterm):
            if any(overlaps(bloat(box, spacing - 1), strap) for strap in straps.get(layer, [])):
                touching.append(bterm.getName())
                break
    report.item("pin clearance", not touching,
                "%d pins within 40 nm of a supply strap %s" % (len(touching), touching[:4]))


def check_layers(block, settings, report):
    top = layer_number(settings["max_routing_layer"])
    report.item("routing setting", top <= 7 and layer_number(settings["min_routing_layer"]) >= 1,
                "signals on %s to %s" % (settings["min_routing_layer"], settings["max_routing_layer"]))
    high = set()
    supply_pins = set()
    for bterm in block.getBTerms():
        for layer, box in pin_boxes(bterm):
            if bterm.getSigType() in ("POWER", "GROUND"):
                supply_pins.add(layer)
            elif layer_number(layer) > 7:
                high.add(bterm.getName())
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for layer, shape in wire_shapes(net):
            if layer_number(layer) > 7:
                high.add(net.getName())
    report.item("signal layers", not high, "%d signal pins or wires above M7" % len(high))
    report.item("supply pins", supply_pins == {settings["block_supply_layer"]},
                "block supply pins on %s" % sorted(supply_pins))


def reset_first_stages(block):
    stages = set()
    for port in ("core_rst_n", "lite_rst_n"):
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            continue
        for iterm in loads_through_buffers(bterm.getNet()):
            if iterm.getMTerm().getName() == "D":
                stages.add(iterm.getInst().getName())
    return stages


def check_scan(block, settings, report):
    chains = int(settings["scan_chains"])
    lite_chain = int(settings["lite_chain"])
    first_stages = reset_first_stages(block)
    plain = [name for name in first_stages if block.findInst(name).getMaster().getName().startswith("SDF")]
    report.item("synchronizers", len(first_stages) == 2 and not plain,
                "%d reset synchronizer first stages, scanned: %s" % (len(first_stages), plain))

    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    others = [inst.getName() for inst in block.getInsts()
              if inst.getMaster().getName().startswith("DFF") and inst.getName() not in first_stages]
    report.item("scan flops", not others, "%d scan flops, %d plain flops outside synchronizers"
                % (len(scan_flops), len(others)))

    enable = block.findBTerm("scan_en")
    enabled = {iterm.getInst().getName() for iterm in loads_through_buffers(enable.getNet())
               if iterm.getMTerm().getName() == "SE"} if enable and enable.getNet() else set()
    report.item("scan enable", scan_flops <= enabled, "%d of %d SE pins on scan_en"
                % (len(scan_flops & enabled), len(scan_flops)))

    seen = set()
    sizes = {}
    problems = []
    for chain in range(chains):
        start = block.findBTerm("scan_in[%d]" % chain)
        if start is None or start.getNet() is None:
            problems.append("scan_in[%d] missing" % chain)
            continue
        net = start.getNet()
        clocks = set()
        length = 0
        ended = False
        while not ended:
            inputs = [iterm for iterm in loads_through_buffers(net) if iterm.getMTerm().getName() == "SI"]
            if len(inputs) == 1:
                inst = inputs[0].getInst()
                if inst.getName() in seen:
                    problems.append("chain %d loops at %s" % (chain, inst.getName()))
                    break
                seen.add(inst.getName())
                clocks.add(clock_port(inst.findITerm("CLK").getNet()))
                length += 1
                net = inst.findITerm("QN").getNet()
                if net is None:
                    problems.append("chain %d broken at %s" % (chain, inst.getName()))
                    break
            elif not inputs and "scan_out[%d]" % chain in ports_through_buffers(net):
                ended = True
            else:
                problems.append("chain %d forks or stops after %d flops" % (chain, length))
                break
        sizes[chain] = length
        expected = {"lite_clk"} if chain == lite_chain else {"core_clk"}
        if ended and clocks != expected:
            problems.append("chain %d is clocked by %s" % (chain, sorted(c or "?" for c in clocks)))
    missing = scan_flops - seen
    if missing:
        problems.append("%d scan flops in no chain" % len(missing))
    core_sizes = [size for chain, size in sizes.items() if chain != lite_chain]
    if core_sizes and max(core_sizes) - min(core_sizes) > 1:
        problems.append("core chains unbalanced %s" % core_sizes)
    report.item("scan chains", not problems,
                "%s flops in chains 0 to %d %s" % (list(sizes.values()), chains - 1, problems[:3]))


def main():
    if len(sys.argv) != 2 or not os.path.exists(sys.argv[1]):
        print(__doc__)
        sys.exit(2)
    settings = read_settings()
    block = load_block(sys.argv[1])
    if block is None:
        print("FAIL no block read from %s" % sys.argv[1])
        sys.exit(2)
    report = Report()
    check_utilisation(block, settings, report)
    check_notch(block, settings, report)
    check_macros(block, settings, report)
    check_pins(block, settings, report)
    check_pin_clearance(block, settings, report)
    check_layers(block, settings, report)
    check_scan(block, settings, report)
    print("%d failed" % report.failures if report.failures else "all floorplan and scan checks passed")
    sys.exit(1 if report.failures else 0)


main()
