#!/usr/bin/env python3
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("mode", choices=["write", "check"])
parser.add_argument("design")
parser.add_argument("runs")
parser.add_argument("--origin", default="")
args = parser.parse_args()

design = json.load(open(args.design))
plusargs = design["bench"]["plusargs"]

if args.mode == "write":
    with open(args.runs, "w") as stream:
        stream.write(f"# the block bench's runs, one plusargs entry a line, written by tests/bench/runs.py from {args.origin}\n")
        for entry in plusargs:
            stream.write(entry + "\n")
    sys.exit(0)

# the runs keep their tests, seeds and order, so that every run keeps its name
expected = [line.rstrip("\n") for line in open(args.runs) if line.strip() and not line.startswith("#")]
faults = []
for index in range(max(len(expected), len(plusargs))):
    want = expected[index] if index < len(expected) else None
    have = plusargs[index] if index < len(plusargs) else None
    if want != have:
        faults.append(f"run {index + 1}: expected {want!r}, design.json has {have!r}")
for fault in faults:
    print(f"FAIL {fault}")
print(f"bench runs: {len(plusargs)} in design.json, {len(expected)} listed: " + ("FAIL" if faults else "PASS"))
sys.exit(1 if faults else 0)
