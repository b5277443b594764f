#!/usr/bin/env python3
# ==============================================================================
# scan_shift_sim.py : scan shift through every chain of a netlist
# ==============================================================================
"""Usage: scripts/scan_shift_sim.py NETLIST.v [WORK_DIR]"""

import glob
import gzip
import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
FLAVORS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
TOP = "westerly_chest"
CHAINS = 8
CHECKED_BITS = 64
SEED = 7
THREADS = 4


def fail(message):
    print("SCAN SHIFT FAIL: " + message)
    sys.exit(1)


# ==============================================================================
# Netlist and cell models
# ==============================================================================

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^module\s+%s\b" % TOP, text, re.M):
        fail("%s holds no module %s" % (path, TOP))
    masters = set(re.findall(r"^\s*(\w+)\s+(?:\\\S+|\S+)\s*\(", text, re.M))
    scan_flops = len(re.findall(r"^\s*SDFH\w+\s+\S+\s*\(", text, re.M))
    if not scan_flops:
        fail("%s holds no scan flop" % path)
    ports = re.search(r"^module\s+%s\s*\((.*?)\);" % TOP, text, re.M | re.S).group(1)
    ports = [name.strip() for name in ports.split(",")]
    widths = {}
    for direction, msb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", text, re.M):
        widths[name] = (direction, int(msb) + 1 if msb else 1)
    return masters, scan_flops, {name: widths[name] for name in ports}


# Yosys builds a model of every cell from the function and flop groups of the
# kit's Liberty. It leaves out the clock gates, whose latch is a state table,
# so those get a model here. The macros hold no scan flop and are left out of
# every chain, so empty models with their ports stand in for them.
def write_models(work, masters):
    flavors = sorted({match.group(1) for match in (re.search(r"_ASAP7_75t_(\w+)$", name) for name in masters) if match})
    commands = []
    for flavor in flavors:
        for group in GROUPS:
            for path in sorted(glob.glob(os.path.join(LIBERTY, "asap7sc7p5t_%s_%s_TT_nldm_2*.lib*" % (group, FLAVORS[flavor])))):
                plain = os.path.join(work, os.path.basename(path).replace(".gz", ""))
                opener = gzip.open if path.endswith(".gz") else open
                with opener(path, "rt") as source, open(plain, "w") as copy:
                    copy.write(source.read())
                commands.append("read_liberty -ignore_miss_func %s" % plain)
    cells = os.path.join(work, "cells.v")
    commands.append("write_verilog -noattr %s" % cells)
    synthesis = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True)
    if synthesis.returncode:
        print(synthesis.stdout + synthesis.stderr)
        fail("yosys could not build the cell models")

    path = os.path.join(work, "extra.v")
    with open(path, "w") as handle:
        for master in sorted(name for name in masters if name.startswith("ICG")):
            handle.write("module %s (input CLK, input ENA, input SE, output GCLK);\n"
                         "  reg enable;\n"
                         "  always_latch if (!CLK) enable = ENA | SE;\n"
                         "  assign GCLK = CLK & enable;\n"
                         "endmodule\n\n" % master)
        for master in sorted(name for name in masters if name.startswith("fakeram_")):
            bits = int(re.match(r"fakeram_\d+x(\d+)", master).group(1))
            handle.write("module %s (output [%d:0] rd_out, input [7:0] addr_in, input we_in,\n"
                         "  input [%d:0] wd_in, input clk, input ce_in);\n"
                         "  assign rd_out = 0;\n"
                         "endmodule\n\n" % (master, bits - 1, bits - 1))
    return [cells, path]


# The shift is as long as the longest chain that a trace of the netlist finds,
# and the simulation then judges every chain on its own. Buffers and
# inverters between flops are followed.
def traced_lengths(path):
    with open(path) as handle:
        text = handle.read()
    loads = {}
    cells = []
    for master, body in re.findall(r"^\s*(\w+)\s+(?:\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^\s()]+)\s*\)", body))
        cells.append((master, pins))
        for pin, net in pins.items():
            loads.setdefault(net, []).append((master, pin, len(cells) - 1))
    lengths = []
    for chain in range(CHAINS):
        net, length, seen = "scan_in[%d]" % chain, 0, set()
        while net not in seen:
            seen.add(net)
            frontier, flops = [net], []
            while frontier:
                for master, pin, index in loads.get(frontier.pop(), []):
                    if master.startswith("SDFH") and pin == "SI":
                        flops.append(index)
                    elif re.match(r"(BUF|INV|HB)", master) and pin == "A":
                        frontier.append(cells[index][1].get("Y"))
            if len(flops) != 1:
                break
            length += 1
            net = cells[flops[0]][1].get("QN")
        lengths.append(length)
    return lengths


# ==============================================================================
# Testbench
# ==============================================================================
# Both clocks run in phase, scan_en is 1 and every other input is 0. Each
# cycle scan_in takes the next stimulus word and scan_out is printed after
# the rising edge.

def write_bench(work, ports, cycles):
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;", "  reg clock = 0;",
             "  reg [%d:0] stimulus [0:%d];" % (CHAINS - 1, cycles - 1), "  integer cycle;"]
    connections = []
    for name, (direction, width) in ports.items():
        vector = "[%d:0] " % (width - 1) if width > 1 else ""
        if direction == "output":
            lines.append("  wire %s%s;" % (vector, name))
        elif name not in ("core_clk", "lite_clk"):
            lines.append("  reg %s%s = 0;" % (vector, name))
        connections.append("    .%s(%s)" % (name, "clock" if name in ("core_clk", "lite_clk") else name))
    lines += ["  %s dut (" % TOP, ",\n".join(connections), "  );",
              "  initial begin",
              '    $readmemh("stimulus.hex", stimulus);',
              "    scan_en = 1;",
              "    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles,
              "      scan_in = stimulus[cycle];",
              "      #5 clock = 1;",
              "      #4 $display(\"OUT %0d %b\", cycle, scan_out);",
              "      #1 clock = 0;",
              "    end",
              "    $finish;",
              "  end",
              "endmodule"]
    path = os.path.join(work, "scan_shift_tb.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


# ==============================================================================
# Chains
# ==============================================================================
# A chain of N SDFH flops passes scan_in to scan_out N-1 cycles after the
# edge that loads it, inverted N times, since each QN drives the next SI.

def chain_length(sent, seen):
    cycles = len(sent)
    for delay in range(cycles - CHECKED_BITS + 1):
        flops = delay + 1
        if all(seen[cycle] == (sent[cycle - delay] ^ (flops & 1)) for cycle in range(delay, cycles)):
            return flops, None
        if all(seen[cycle] == (sent[cycle - delay] ^ (~flops & 1)) for cycle in range(delay, cycles)):
            return None, "the pattern leaves inverted against %d scan flops" % flops
    return None, "the pattern never reaches scan_out"


def main():
    if len(sys.argv) not in (2, 3):
        fail(__doc__.strip())
    netlist = os.path.abspath(sys.argv[1])
    work = os.path.abspath(sys.argv[2] if len(sys.argv) == 3 else os.path.join(ROOT, "build", "scan_shift"))
    os.makedirs(work, exist_ok=True)
    if not os.path.exists(netlist):
        fail("no netlist %s" % netlist)

    masters, scan_flops, ports = read_netlist(netlist)
    for name in ("scan_en", "scan_in", "scan_out", "core_clk", "lite_clk"):
        if name not in ports:
            fail("%s has no port %s" % (TOP, name))

    lengths = traced_lengths(netlist)
    cycles = (max(lengths) if min(lengths) else scan_flops) + CHECKED_BITS
    generator = random.Random(SEED)
    sent = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(CHAINS)]
    with open(os.path.join(work, "stimulus.hex"), "w") as handle:
        for cycle in range(cycles):
            handle.write("%02x\n" % sum(sent[chain][cycle] << chain for chain in range(CHAINS)))

    bench = write_bench(work, ports, cycles)
    models = write_models(work, masters)
    build = subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                            "-j", str(THREADS), "--top-module", "scan_shift_tb", "--Mdir", "obj_dir",
                            bench, netlist] + models, cwd=work, capture_output=True, text=True)
    with open(os.path.join(work, "build.log"), "w") as handle:
        handle.write(build.stdout + build.stderr)
    if build.returncode:
        fail("verilator could not build the bench, see %s/build.log" % work)
    simulation = subprocess.run([os.path.join(work, "obj_dir", "Vscan_shift_tb")], cwd=work, capture_output=True, text=True)
    with open(os.path.join(work, "scan_shift.log"), "w") as handle:
        handle.write(simulation.stdout + simulation.stderr)
    if simulation.returncode:
        fail("the simulation stopped, see %s/scan_shift.log" % work)

    seen = [[None] * cycles for _ in range(CHAINS)]
    for cycle, bits in re.findall(r"^OUT (\d+) ([01xz]+)$", simulation.stdout, re.M):
        for chain in range(CHAINS):
            bit = bits[CHAINS - 1 - chain]
            seen[chain][int(cycle)] = int(bit) if bit in "01" else None
    if any(None in column[-CHECKED_BITS:] for column in seen):
        fail("scan_out is unknown at the end of the shift")

    # ==========================================================================
    # Verdict
    # ==========================================================================

    total = 0
    broken = []
    print("%-6s %8s" % ("chain", "flops"))
    for chain in range(CHAINS):
        flops, problem = chain_length(sent[chain], seen[chain])
        if problem:
            broken.append("chain %d: %s" % (chain, problem))
            print("%-6d %8s" % (chain, "broken"))
            continue
        total += flops
        print("%-6d %8d" % (chain, flops))
    if broken:
        fail("; ".join(broken))
    if total != scan_flops:
        fail("the chains shift through %d scan flops, the netlist holds %d" % (total, scan_flops))
    print("SCAN SHIFT PASS: %d chains, %d scan flops, %d cycles" % (CHAINS, total, cycles))


if __name__ == "__main__":
    main()
