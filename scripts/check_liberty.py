#!/usr/bin/env python3
# ==============================================================================
# check_liberty.py : block Liberty against flat timing at the ports
# ==============================================================================
"""Usage:
  scripts/check_liberty.py flat RUN_DIR CORNER OUT_TABLE [--threads N]
  scripts/check_liberty.py model LIBERTY CORNER FLAT_TABLE NETLIST OUT_REPORT"""

import fnmatch
import glob
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIMITS = ("signoff/westerly_chest.limits.toml", "signoff/westerly_chest.toml")
MODE = "func"

# A port's slack through the model may differ from the flat slack by this
# much. The model's pin capacitance lumps the wire from each clock pin to the
# block's first clock buffer, whose delay (about 5 ps on core_clk at SS in run
# r10) the top level then cannot see. A corner mixed into a view or a
# driving cell counted into its arcs moves every port of a clock by 20 ps or
# more.
TOLERANCE_PS = 8.0


def fail(message):
    print("LIBERTY CHECK FAIL: " + message)
    sys.exit(1)


def run_tool(command, script, log):
    with open(log, "w") as handle:
        result = subprocess.run(command + [script], cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail("%s ended with status %d, see %s" % (command[0], result.returncode, log))


def tcl_value(text):
    return None if text in ("INF", "-INF", "") else float(text)


# ==============================================================================
# Port budgets of the specification, functional mode
# ==============================================================================

def budgets():
    entries = []
    for path in LIMITS:
        with open(os.path.join(ROOT, path), "rb") as handle:
            entries += tomllib.load(handle).get("timing", {}).get("port", [])
    return [entry for entry in entries if MODE in entry.get("modes", [MODE])]


def budget_of(entries, port, direction):
    key = "input_ns" if direction == "input" else "output_ns"
    for entry in entries:
        if fnmatch.fnmatchcase(port, entry["name"]) and key in entry:
            return entry
    return None


# ==============================================================================
# Flat timing of the routed block
# ==============================================================================

FLAT_TCL = r"""
source flow/common.tcl
source flow/backend_settings.tcl
load_corners {%(corner)s %(process)s}
read_spef %(spef)s
set ::clock_tree_built 1
read_sdc flow/westerly_chest.sdc

# A port without a path reads a slack all the same, so paths are counted.
foreach port [get_ports *] {
  set direction [get_property $port direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set timed [llength [find_timing_paths $side $port -path_delay min_max]]
  puts [format "PORT %%s %%s %%s %%s %%d" [get_full_name $port] $direction \
    [get_property $port slack_max] [get_property $port slack_min] $timed]
}

# Reference arrival of each clock, from the first point of one budgeted
# input's paths
set found {}
foreach port [get_ports -quiet {%(budgeted)s}] {
  if {[get_property $port direction] ne "input"} {
    continue
  }
  # Each search frees the paths of the one before, so each is read at once.
  set ends [find_timing_paths -from $port -path_delay max]
  if {[llength $ends] == 0} {
    continue
  }
  set clock [get_name [get_property [lindex $ends 0] startpoint_clock]]
  set late  [get_property [lindex [get_property [lindex $ends 0] points] 0] arrival]
  set ends [find_timing_paths -from $port -path_delay min]
  if {[llength $ends] == 0 || [dict exists $found $clock]} {
    continue
  }
  set early [get_property [lindex [get_property [lindex $ends 0] points] 0] arrival]
  dict set found $clock 1
  puts "REFERENCE $clock [get_full_name $port] $late $early"
  if {[dict size $found] == 2} {
    break
  }
}
foreach clock {core_clk lite_clk} {
  puts "MEAN $clock [mean_clock_arrival $clock]"
}
puts "FLAT DONE"
"""


def flat(run_dir, corner, table, threads):
    script = table + ".tcl"
    with open(script, "w") as handle:
        handle.write(FLAT_TCL % {"corner": corner.lower(), "process": corner.upper(),
                                 "spef": os.path.join(run_dir, "6_final.spef"),
                                 "budgeted": " ".join(entry["name"] for entry in budgets() if "input_ns" in entry)})
    os.environ["INPUT_DB"] = os.path.join(run_dir, "6_final.odb")
    os.environ["SIGNOFF_MODE"] = MODE
    log = table + ".log"
    run_tool(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit"], os.path.abspath(script), log)
    with open(log) as handle:
        lines = [line for line in handle if line.startswith(("PORT ", "REFERENCE ", "MEAN ", "FLAT DONE"))]
    if not lines or lines[-1].strip() != "FLAT DONE":
        fail("the flat session wrote no port table, see %s" % log)
    with open(table, "w") as handle:
        handle.write("# generated by scripts/check_liberty.py flat from %s at %s\n" % (run_dir, corner))
        handle.writelines(lines)


def read_table(path):
    ports = {}
    references = {}
    means = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["PORT"]:
                timed = words[5] != "0"
                ports[words[1]] = {"direction": words[2], "setup": tcl_value(words[3]) if timed else None,
                                   "hold": tcl_value(words[4]) if timed else None}
            elif words[:1] == ["REFERENCE"]:
                references[words[1]] = (words[2], float(words[3]), float(words[4]))
            elif words[:1] == ["MEAN"]:
                means[words[1]] = float(words[2])
    if not ports or len(references) != 2:
        fail("%s holds no port table or not both clocks' reference arrivals" % path)
    return ports, references, means


def related_clocks(liberty):
    clocks = {}
    pin = None
    with open(liberty) as handle:
        for line in handle:
            match = re.match(r'\s*pin\("([^"]+)"\)', line)
            if match:
                pin = match.group(1)
            match = re.search(r'related_pin : "([^"]+)"', line)
            if match and pin:
                clocks.setdefault(pin, match.group(1))
    if not clocks:
        fail("%s has no timing arc" % liberty)
    return clocks


# ==============================================================================
# Top that holds the block as its Liberty
# ==============================================================================
# The flat SDC counts each budget from a reference register's clock arrival.
# The model has no tree, so the top's delays carry that arrival, late for
# setup and early for hold, read back from the flat paths of the inputs.
# The views carry the block's derates already, and the early view serves
# min analysis.

MODEL_TCL = r"""
read_liberty %(buffers)s
read_liberty %(liberty)s
read_liberty -min %(early)s
read_verilog %(top)s
link_design westerly_chest_top

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name lite_clk -period 2000 -waveform {0 1000} [get_ports lite_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
set_case_analysis 0 [get_ports scan_en]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */westerly_chest]
set_timing_derate -late  1.0 -cell_delay [get_lib_cells */westerly_chest]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
%(ports)s
foreach port [get_ports *] {
  puts [format "PORT %%s %%s %%s" [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
}
puts "MODEL DONE"
"""


def top_netlist(netlist, path):
    declarations = []
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);", line)
            if match:
                declarations.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif re.match(r"^\s*(wire|\w+_ASAP7_75t_\w+|fakeram)", line):
                break
    if not declarations:
        fail("no port declarations in %s" % netlist)
    names = [name for _, _, name in declarations]
    with open(path, "w") as handle:
        handle.write("// generated by scripts/check_liberty.py from the block's port list\n")
        handle.write("module westerly_chest_top (%s);\n" % ", ".join(names))
        for direction, width, name in declarations:
            handle.write("  %s %s%s;\n" % (direction, width + " " if width else "", name))
        handle.write("  westerly_chest block (%s);\n" % ", ".join(".%s(%s)" % (name, name) for name in names))
        handle.write("endmodule\n")


def reference_arrivals(references, entries):
    arrivals = {}
    for clock, (port, late, early) in references.items():
        entry = budget_of(entries, port, "input")
        if entry is None:
            fail("the reference input %s has no budget" % port)
        arrivals[clock, "max"] = late - 1000.0 * entry["input_ns"][1]
        arrivals[clock, "min"] = early - 1000.0 * entry["input_ns"][0]
    return arrivals


def model(liberty, corner, table, netlist, report):
    ports, references, means = read_table(table)
    entries = budgets()
    arrivals = reference_arrivals(references, entries)
    clocks = related_clocks(liberty)
    out = os.path.splitext(report)[0]

    # Port constraints of the top
    lines = ["set_load 10 [all_outputs]", "set_load 4 [get_ports s_axis_pilot_tready]"]
    compared = {}
    missing = []
    for name, port in sorted(ports.items()):
        entry = budget_of(entries, name, port["direction"])
        if entry is None:
            continue
        clock = clocks.get(name)
        if clock is None:
            if port["setup"] is not None or port["hold"] is not None:
                missing.append(name)
            continue
        if (clock, "max") not in arrivals:
            fail("%s is related to %s, which has no reference arrival" % (name, clock))
        late = arrivals[clock, "max"]
        early = arrivals[clock, "min"]
        if port["direction"] == "input":
            low, high = entry["input_ns"]
            command = "set_input_delay"
            values = (1000.0 * high + late, 1000.0 * low + early)
        else:
            low, high = entry["output_ns"]
            command = "set_output_delay"
            values = (1000.0 * high - late, 1000.0 * low - early)
        for side, value in zip(("max", "min"), values):
            lines.append("%s -clock %s -%s %.3f [get_ports {%s}]" % (command, clock, side, value, name))
        compared[name] = entry["name"]
    if not compared:
        fail("no port has a budget in %s" % ", ".join(LIMITS))

    early = re.sub(r"\.lib$", "_min.lib", liberty)
    if early == liberty or not os.path.exists(early):
        fail("no early view %s beside %s" % (early, liberty))
    top = out + "_top.v"
    top_netlist(netlist, top)
    buffers = glob.glob(os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_INVBUF_LVT_%s_nldm_*.lib*" % corner.upper()))
    if len(buffers) != 1:
        fail("no single INVBUF LVT library for %s" % corner)
    script = out + "_top.tcl"
    with open(script, "w") as handle:
        handle.write(MODEL_TCL % {"buffers": buffers[0], "liberty": os.path.abspath(liberty), "early": os.path.abspath(early),
                                  "top": os.path.abspath(top), "ports": "\n".join(lines)})
    log = out + "_top.log"
    run_tool(["sta", "-no_init", "-no_splash", "-exit"], os.path.abspath(script), log)
    with open(log) as handle:
        text = handle.read()
    if "MODEL DONE" not in text:
        fail("the model session did not finish, see %s" % log)
    timed = {}
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["PORT"] and len(words) == 4:
            timed[words[1]] = (tcl_value(words[2]), tcl_value(words[3]))

    # Comparison
    rows = []
    for name, group in compared.items():
        if name not in timed:
            fail("%s is not a port of the model top" % name)
        for check, flat_slack, model_slack in (("setup", ports[name]["setup"], timed[name][0]),
                                                ("hold", ports[name]["hold"], timed[name][1])):
            if flat_slack is None and model_slack is None:
                continue
            difference = None if flat_slack is None or model_slack is None else model_slack - flat_slack
            rows.append((group, name, check, flat_slack, model_slack, difference))

    rows += [(budget_of(entries, name, ports[name]["direction"])["name"], name, check, ports[name][check], None, None)
             for name in missing for check in ("setup", "hold") if ports[name][check] is not None]
    failures = [row for row in rows if row[5] is None or abs(row[5]) > TOLERANCE_PS]
    with open(report, "w") as handle:
        def emit(text=""):
            print(text)
            handle.write(text + "\n")

        emit("Liberty %s against the flat block at %s, func mode, tolerance %.1f ps" % (liberty, corner.upper(), TOLERANCE_PS))
        for clock in ("core_clk", "lite_clk"):
            emit("reference arrival %-8s  late %7.1f ps  early %7.1f ps  mean %7.1f ps"
                 % (clock, arrivals.get((clock, "max"), float("nan")), arrivals.get((clock, "min"), float("nan")),
                    means.get(clock, float("nan"))))
        emit()
        emit("%-22s %-6s %6s %12s %12s %14s" % ("Budget", "Check", "Ports", "Flat (ps)", "Model (ps)", "Worst diff (ps)"))
        for group in sorted({row[0] for row in rows}):
            for check in ("setup", "hold"):
                picked = [row for row in rows if row[0] == group and row[2] == check]
                if not picked:
                    continue
                flat_worst = min((row[3] for row in picked if row[3] is not None), default=None)
                model_worst = min((row[4] for row in picked if row[4] is not None), default=None)
                known = [row[5] for row in picked if row[5] is not None]
                worst = max(known, key=abs) if known else None
                emit("%-22s %-6s %6d %12s %12s %14s" % (group, check, len(picked),
                     "untimed" if flat_worst is None else "%.1f" % flat_worst,
                     "untimed" if model_worst is None else "%.1f" % model_worst,
                     "untimed" if worst is None else "%+.1f" % worst))
        emit()
        for row in sorted(failures, key=lambda row: -abs(row[5]) if row[5] is not None else -1e9)[:20]:
            emit("off  %-28s %-5s flat %s model %s" % (row[1], row[2],
                 "untimed" if row[3] is None else "%.1f" % row[3], "untimed" if row[4] is None else "%.1f" % row[4]))
        if failures:
            emit("LIBERTY CHECK FAIL: %d of %d port checks differ by more than %.1f ps or are untimed on one side"
                 % (len(failures), len(rows), TOLERANCE_PS))
        else:
            emit("LIBERTY CHECK PASS: %d port checks of %d ports within %.1f ps" % (len(rows), len(compared), TOLERANCE_PS))
    sys.exit(1 if failures else 0)


def main():
    if len(sys.argv) >= 5 and sys.argv[1] == "flat":
        threads = int(sys.argv[sys.argv.index("--threads") + 1]) if "--threads" in sys.argv else 2
        flat(sys.argv[2], sys.argv[3], sys.argv[4], threads)
    elif len(sys.argv) == 7 and sys.argv[1] == "model":
        model(*sys.argv[2:7])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
