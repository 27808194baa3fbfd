import argparse
import json
import os
import re
import shutil
import subprocess
import sys

here = os.path.dirname(os.path.abspath(__file__))
parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
args = parser.parse_args()

copy = os.path.join(args.out, "rtl")
shutil.rmtree(copy, ignore_errors=True)
os.makedirs(copy)
for path in json.load(open("design.json"))["files"]:
    shutil.copy(path, os.path.join(copy, os.path.relpath(path, "rtl")))

target = os.path.join(copy, "sjs_sequencer.sv")
text = open(target).read()
text, count = re.subn(r"(if \(!rst_n\) begin)\s*slot_cycle <= 11'd0;(\s*end)", r"\1\2", text)
if count != 1:
    sys.exit("self-test: the slot counter's reset was not found in sjs_sequencer.sv")
open(target, "w").write(text)
print("slot counter's reset removed in the copy of sjs_sequencer.sv")

result = subprocess.run([sys.executable, os.path.join(here, "xprop.py"), "--rtl", copy, "--out", args.out],
                        capture_output=True, text=True)
print(result.stdout, end="")
found = [line for line in result.stdout.splitlines()
         if re.match(r"cycle \d+: unknown control output .*slot_sync x", line) and "before release" not in line]
faults = []
if result.returncode == 0:
    faults.append("the four-state simulation passed the copy without the reset")
if not found:
    faults.append("no unknown slot_sync after the release was reported")
for fault in faults:
    print(f"FAIL {fault}")
print("four-state self-test: " + ("FAIL" if faults else "PASS, the lost reset was refused"))
sys.exit(1 if faults else 0)
