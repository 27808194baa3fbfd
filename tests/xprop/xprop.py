import argparse
import json
import os
import shlex
import subprocess
import sys
import time

here = os.path.dirname(os.path.abspath(__file__))
parser = argparse.ArgumentParser()
parser.add_argument("--rtl", help="folder that replaces rtl/ (a patched copy)")
parser.add_argument("--out", required=True)
args = parser.parse_args()

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
models = [
    f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v",
    f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v",
    f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
sources = json.load(open("design.json"))["files"]
if args.rtl:
    sources = [os.path.join(args.rtl, os.path.relpath(path, "rtl")) for path in sources]
for path in models + sources:
    if not os.path.isfile(path):
        sys.exit(f"four-state simulation: {path} is missing")

os.makedirs(args.out, exist_ok=True)
files = os.path.join(args.out, "files.f")
with open(files, "w") as f:
    f.write("\n".join(models + [os.path.abspath(path) for path in sources] + [os.path.join(here, "xprop_tb.sv")]) + "\n")
command = [os.path.join(here, "..", "..", "tools", "simulate.sh"), "rtl", "xprop_tb", os.path.abspath(files)]
with open(os.path.join(args.out, "simulation.cmd"), "w") as f:
    f.write(shlex.join(command) + "\n")
log_path = os.path.join(args.out, "simulation.log")
start = time.time()
with open(log_path, "w") as log:
    result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
seconds = time.time() - start
lines = open(log_path, errors="replace").read().splitlines()
for line in lines:
    if line.startswith(("cycle ", "XPROP")) or " cycles checked" in line:
        print(line)
print(f"simulation {seconds:.1f} s")

faults = []
if result.returncode != 0:
    faults.append(f"simulation exit {result.returncode}, see {log_path}")
if not lines or "XPROP PASS" not in lines:
    faults.append(f"simulation did not end with XPROP PASS, see {log_path}")
for fault in faults:
    print(f"FAIL {fault}")
print("four-state reset: " + ("FAIL" if faults else "PASS"))
sys.exit(1 if faults else 0)
