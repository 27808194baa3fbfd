import argparse
import os
import re
import subprocess
import sys

here = os.path.dirname(os.path.abspath(__file__))
parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--out", required=True)
parser.add_argument("--chain", type=int, default=3)
args = parser.parse_args()

copy = os.path.join(args.out, "sjs.v")
subprocess.run([sys.executable, os.path.join(here, "cut_chain.py"), args.netlist, copy, "--chain", str(args.chain)],
               check=True)
result = subprocess.run([sys.executable, os.path.join(here, "shift.py"), copy, "--out", args.out],
                        capture_output=True, text=True)
print(result.stdout, end="")

faults = []
if result.returncode == 0:
    faults.append("the scan shift check passed a netlist with a cut chain")
passed = set()
failed = set()
for line in result.stdout.splitlines():
    found = re.match(r"shift chain (\d+): .*, (pass|FAIL)$", line)
    if found:
        (passed if found.group(2) == "pass" else failed).add(int(found.group(1)))
if failed != {args.chain}:
    faults.append(f"the simulation failed chains {sorted(failed)}, expected only chain {args.chain}")
if len(passed) != 7:
    faults.append(f"the simulation passed {len(passed)} chains, expected 7")
for fault in faults:
    print(f"FAIL {fault}")
print("scan self-test: " + ("FAIL" if faults else "PASS, the cut chain was refused"))
sys.exit(1 if faults else 0)
