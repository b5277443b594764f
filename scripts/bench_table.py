#!/usr/bin/env python3
# ==============================================================================
# bench_table.py : bench result tables from a sign-off report
# ==============================================================================
"""Usage: scripts/bench_table.py REPORT_DIR RUN [--write doc/bench_results.rst]"""

import argparse
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import textwrap

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BEGIN = ".. Bench tables, written by scripts/bench_table.py"
END = ".. End of bench tables"
INITIALISATIONS = ("seed1", "seed2", "seed3", "ones")
LEVELS = (
    ("bench", None, "RTL"),
    ("gatesim/synth", INITIALISATIONS, "synthesised netlist"),
    ("gatesim/final", INITIALISATIONS, "final netlist"),
)

CASE_LINE = re.compile(r"^case (\w+): seed (\d+), period ([\d.]+) ns, (\d+) expected beats, LANES (\d+)")
RESULT_LINE = re.compile(r"^case (\w+): (\d+) errors, (\d+) beats, (\d+) pilot beats, (\d+) register accesses, (\d+) slots")
FIGURE_LINE = re.compile(r"^FIGURE (\w+) ([\d.]+)")


def fail(message):
    sys.exit("bench_table: " + message)


# ==============================================================================
# Logs
# ==============================================================================

def read_log(path):
    result = {"verdict": None}
    with open(path) as handle:
        for line in handle:
            # A run that goes on to further cases (+then) prints a case line for
            # each; the run takes the first name and the sum of the model beats.
            match = CASE_LINE.match(line)
            if match and "case" in result:
                result["case"] += " + " + match.group(1)
                result["expected"] += int(match.group(4))
            elif match:
                result.update(case=match.group(1), seed=int(match.group(2)), period=float(match.group(3)),
                              expected=int(match.group(4)), lanes=int(match.group(5)))
            match = RESULT_LINE.match(line)
            if match:
                result.update(errors=int(match.group(2)), beats=int(match.group(3)))
            match = FIGURE_LINE.match(line)
            if match:
                result[match.group(1)] = float(match.group(2))
            if line.startswith("BENCH "):
                result["verdict"] = line.split()[1]
    for key in ("case", "errors", "beats", "cycles", "verdict"):
        if key not in result or result[key] is None:
            fail("%s has no '%s' line" % (path, key))
    return result


def case_order(report):
    names = [item["name"] for item in report["checks"]["bench"]["items"]]
    runs = [name[len("run/"):] for name in names if name.startswith("run/")]
    if not runs:
        fail("the report lists no bench run")
    return runs


def read_level(folder, initialisations, runs):
    rows = []
    for run in runs:
        if initialisations is None:
            paths = [os.path.join(folder, "run.%s.log" % run)]
        else:
            paths = [os.path.join(folder, "run.%s.%s.log" % (run, init)) for init in initialisations]
        missing = [path for path in paths if not os.path.exists(path)]
        if missing:
            fail("missing log %s" % missing[0])
        results = [read_log(path) for path in paths]
        first = results[0]
        cycles = sorted({int(result["cycles"]) for result in results})
        rows.append({
            "case": first["case"],
            "seed": first["seed"],
            "expected": first["expected"],
            "beats": sorted({result["beats"] for result in results}),
            "errors": sum(result["errors"] for result in results),
            "cycles": cycles,
            "throughput": first.get("throughput_pct"),
            "passed": sum(result["verdict"] == "PASS" for result in results),
            "runs": len(results),
        })
    return rows


# ==============================================================================
# Sources of the run
# ==============================================================================
# The report keeps the SHA-256 of every input. The commit named is the newest
# one that touched a tracked input and holds every input exactly as hashed.

def git(*arguments):
    return subprocess.run(["git", "-C", ROOT] + list(arguments), check=True,
                          capture_output=True, text=True).stdout


def source_commit(report):
    tracked = set(git("ls-files").split())
    inputs = {path: digest for path, digest in report["inputs"].items() if path in tracked}
    if not inputs:
        return None
    blobs = subprocess.Popen(["git", "-C", ROOT, "cat-file", "--batch"],
                             stdin=subprocess.PIPE, stdout=subprocess.PIPE)
    digests = {}

    def blob_digest(blob):
        if blob not in digests:
            blobs.stdin.write((blob + "\n").encode())
            blobs.stdin.flush()
            size = int(blobs.stdout.readline().split()[2])
            digests[blob] = hashlib.sha256(blobs.stdout.read(size)).hexdigest()
            blobs.stdout.read(1)
        return digests[blob]

    found = None
    for commit in git("rev-list", "HEAD", "--", *inputs).split():
        listing = git("ls-tree", "-r", commit, "--", *inputs)
        held = {line.split("\t")[1]: line.split()[2] for line in listing.splitlines()}
        if all(path in held and blob_digest(held[path]) == digest for path, digest in inputs.items()):
            found = git("rev-parse", "--short", commit).strip()
            break
    blobs.stdin.close()
    blobs.wait()
    return found


# ==============================================================================
# Tables
# ==============================================================================

def span(values):
    return "{:,}".format(values[0]) if len(values) == 1 else "{:,} to {:,}".format(values[0], values[-1])


def table(rows, gate_level):
    header = ["Case", "Seed", "Model beats", "Beats compared", "Mismatches", "Cycles", "Throughput (%)", "Result"]
    lines = []
    for row in rows:
        if gate_level:
            result = "%d of %d pass" % (row["passed"], row["runs"])
        else:
            result = "pass" if row["passed"] == row["runs"] else "fail"
        throughput = "" if row["throughput"] is None else "%.2f" % row["throughput"]
        lines.append([row["case"], str(row["seed"]), "{:,}".format(row["expected"]), span(row["beats"]),
                      str(row["errors"]), span(row["cycles"]), throughput, result])
    widths = [max(len(cell) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    text.append(rule)
    return text


def tables(report_dir, run):
    with open(os.path.join(report_dir, "report.json")) as handle:
        report = json.load(handle)
    runs = case_order(report)
    commit = source_commit(report)
    sources = "the sources of commit %s" % commit if commit else "sources that match no commit"
    text = [BEGIN, ""]
    for folder, initialisations, level in LEVELS:
        path = os.path.join(report_dir, folder)
        if not glob.glob(os.path.join(path, "run.*.log")):
            fail("no bench logs in %s" % path)
        rows = read_level(path, initialisations, runs)
        gate_level = initialisations is not None
        if gate_level:
            intro = ("The runs on the %s of run %s (%s) are given in the table below. Each case ran four "
                     "times, from an initial state of all ones and from three random seeds. "
                     "Mismatches are summed over the four." % (level, run, sources))
        else:
            intro = "The runs on the RTL in run %s (%s) are given in the table below." % (run, sources)
        text += textwrap.wrap(intro, 105) + [""] + table(rows, gate_level) + [""]
    text.append(END)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report_dir")
    parser.add_argument("run")
    parser.add_argument("--write")
    arguments = parser.parse_args()
    text = tables(arguments.report_dir, arguments.run)
    if not arguments.write:
        print("\n".join(text))
        return
    with open(arguments.write) as handle:
        document = handle.read().split("\n")
    if BEGIN not in document or END not in document:
        fail("%s has no bench table markers" % arguments.write)
    start = document.index(BEGIN)
    stop = document.index(END)
    with open(arguments.write, "w") as handle:
        handle.write("\n".join(document[:start] + text + document[stop + 1:]))


if __name__ == "__main__":
    main()
