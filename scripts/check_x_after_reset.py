#!/usr/bin/env python3
# =============================================================================
# check_x_after_reset.py : Icarus check for unknown control outputs
# =============================================================================

import argparse
import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
HARNESS = "tb/westerly_chest_xcheck_tb.sv"
MODELS = ["tb/models/ICGx1_ASAP7_75t_L.v",
          "tb/models/fakeram_256x64.v",
          "tb/models/fakeram_256x128.v"]


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the RTL after reset.")
    parser.add_argument("--rtl-dir", help="take the RTL files from this folder instead of rtl/")
    parser.add_argument("--build", default="build/bench/xcheck", help="build folder")
    parser.add_argument("--timeout", type=int, default=600, help="simulation limit in seconds")
    args = parser.parse_args()

    # Sources
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"]]
    include = [ROOT / name for name in design.get("inc") or []]
    if args.rtl_dir:
        rtl_dir = pathlib.Path(args.rtl_dir).resolve()
        files = [rtl_dir / path.name for path in files]
        include = [rtl_dir] + include
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        print("FAIL: missing sources: " + " ".join(missing))
        return 1

    # Verilog view of the elaborated RTL
    # Icarus 13 cannot elaborate variable selects into multidimensional packed
    # arrays, which the RTL uses, so yosys writes the design out as plain
    # Verilog first. Processes become flops and multiplexers, which carry an
    # unknown select through instead of taking the else branch.
    build = ROOT / args.build
    build.mkdir(parents=True, exist_ok=True)
    netlist = build / "westerly_chest_rtl.v"
    script = "read_verilog -lib %s; " % " ".join(str(ROOT / name) for name in MODELS)
    script += "read_slang %s %s --top %s; " % (" ".join("-I " + str(path) for path in include),
                                                " ".join(str(path) for path in files), design["top"])
    script += "hierarchy -top %s; proc; opt_clean; write_verilog -noattr %s" % (design["top"], netlist)
    translated = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    (build / "yosys.log").write_text(script + "\n" + translated.stdout + translated.stderr)
    if translated.returncode != 0 or not netlist.is_file():
        print(translated.stdout + translated.stderr)
        print("FAIL: yosys could not read the design (see %s)" % (build / "yosys.log"))
        return 1

    # Compile
    image = build / "xcheck.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "westerly_chest_xcheck_tb"]
    command += [str(ROOT / name) for name in MODELS] + [str(netlist), str(ROOT / HARNESS)]
    compiled = subprocess.run(command, capture_output=True, text=True)
    (build / "compile.log").write_text(" ".join(command) + "\n" + compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print(compiled.stdout + compiled.stderr)
        print("FAIL: iverilog could not compile the design (see %s)" % (build / "compile.log"))
        return 1

    # Simulate
    try:
        run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, cwd=ROOT,
                             timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print("FAIL: simulation did not finish in %d s" % args.timeout)
        return 1
    (build / "run.log").write_text(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if line.startswith("XCHECK")]
    for line in lines:
        print(line)
    if run.returncode != 0 or not lines or lines[-1] != "XCHECK PASS":
        print("FAIL: control outputs unknown after reset, or the simulation did not complete")
        return 1
    print("PASS: no control output is X or Z after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
