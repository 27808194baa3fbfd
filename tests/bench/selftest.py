#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys

here = os.path.dirname(os.path.abspath(__file__))
parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("runs")
parser.add_argument("--out", required=True)
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)
design = json.load(open(args.design))


def check(name, plusargs):
    copy = dict(design, bench=dict(design["bench"], plusargs=plusargs))
    path = os.path.join(args.out, f"{name}.json")
    json.dump(copy, open(path, "w"), indent=2)
    result = subprocess.run([sys.executable, os.path.join(here, "runs.py"), "check", path, args.runs],
                            capture_output=True, text=True)
    return result.returncode


runs = design["bench"]["plusargs"]
cases = {
    "dropped": runs[:1] + runs[2:],
    "seed_changed": [runs[0].replace("+seed=1", "+seed=21")] + runs[1:],
    "added": runs + ["+test=workload +seed=14"],
    "reordered": [runs[1], runs[0]] + runs[2:],
    "period_added": [runs[0] + " +period_ns=7.69"] + runs[1:],
}
faults = []
if check("unchanged", runs) != 0:
    faults.append("the unchanged runs were refused")
for name, plusargs in cases.items():
    if plusargs == runs:
        faults.append(f"{name}: the case leaves the runs unchanged")
    elif check(name, plusargs) == 0:
        faults.append(f"{name}: passed")
    else:
        print(f"refused as it must be: {name}")
for fault in faults:
    print(f"FAIL {fault}")
print("bench runs self-test: " + ("FAIL" if faults else "PASS"))
sys.exit(1 if faults else 0)
