#!/usr/bin/env python3
# ==============================================================================
# size_outline.py : L outline from a synthesis at the starting utilisation
# ==============================================================================
"""Usage: scripts/size_outline.py FLOORPLAN.log

Reads the area line that flow/floorplan.tcl reports for a netlist and prints the
core box and die that hold it at the utilisation of flow/settings.tcl."""

import math
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
ASPECT = 1.5


def setting(text, name):
    match = re.search(r"^set\s+%s\s+(\S+)" % name, text, re.M)
    if not match:
        sys.exit("size_outline: %s is not set in flow/settings.tcl" % name)
    return float(match.group(1))


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    settings = open(os.path.join(ROOT, "flow", "settings.tcl")).read()
    utilisation = setting(settings, "core_utilization")
    notch = setting(settings, "notch_width_fraction") * setting(settings, "notch_height_fraction")
    margin = setting(settings, "core_margin")

    pattern = r"cells (\d+) um2, scan (\d+), hold (\d+) \((\d+) macro inputs\), macros (\d+)"
    match = re.search(pattern, open(sys.argv[1]).read())
    if not match:
        sys.exit("size_outline: no area line in %s" % sys.argv[1])
    cells, scan, hold, _, macros = (float(value) for value in match.groups())

    placed = cells + scan + hold + macros
    l_core = placed / utilisation
    box = l_core / (1.0 - notch)
    width = math.ceil(math.sqrt(box * ASPECT) / SITE_WIDTH - 1e-9) * SITE_WIDTH
    height = math.ceil(width / ASPECT / ROW_HEIGHT - 1e-9) * ROW_HEIGHT
    die_width = width + 2 * margin
    die_height = height + 2 * margin

    rows = [
        ("Standard cells", "%.0f um2" % cells),
        ("Growth to scan flip-flops", "%.0f um2" % scan),
        ("Macro-input hold buffers", "%.0f um2" % hold),
        ("Macros", "%.0f um2" % macros),
        ("Area to place", "%.0f um2" % placed),
        ("L core at %.0f%%" % (100 * utilisation), "%.0f um2" % l_core),
        ("Core box", "%.3f um x %.3f um (%.0f um2)" % (width, height, width * height)),
        ("Die", "%.3f um x %.3f um (%.0f um2)" % (die_width, die_height, die_width * die_height)),
    ]
    for name, value in rows:
        print("%-28s %s" % (name, value))


if __name__ == "__main__":
    main()
