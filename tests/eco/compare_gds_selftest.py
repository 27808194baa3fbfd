#!/usr/bin/env python3
import argparse
import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--layers", required=True, help="the kit's layer properties file")
parser.add_argument("--allowed", required=True)
parser.add_argument("--out", help="scratch folder, a temporary one if not given")
args = parser.parse_args()

out = Path(args.out or tempfile.mkdtemp())
out.mkdir(parents=True, exist_ok=True)
script = Path(__file__).resolve().parent.parent.parent / "eco" / "compare_gds.py"


def edited(name, edit):
    layout = db.Layout()
    layout.read(args.gds)
    edit(layout, layout.cell(args.top))
    path = out / f"{name}.gds"
    layout.write(str(path))
    return path


def metal3_box(layout, top):
    top.shapes(layout.layer(30, 0)).insert(db.Box(100000, 100000, 101000, 100200))


def topmetal1_box(layout, top):
    top.shapes(layout.layer(126, 0)).insert(db.Box(100000, 100000, 110000, 110000))


def moved_cell(layout, top):
    for instance in top.each_inst():
        if not instance.cell.name.startswith("VIA_") and instance.cell.name.startswith("sg13g2_inv"):
            instance.transform(db.Trans(db.Vector(480, 0)))
            return
    sys.exit("no inverter in the top cell")


def compare(patched):
    command = [sys.executable, str(script), args.gds, str(patched), "--top", args.top, "--layers", args.layers,
               "--allowed", args.allowed]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# each case: the edit, the exit code the comparison must give, and a line that its output must hold
cases = [
    ("same GDS", None, 0, "allowed layers"),
    ("a box on Metal3", metal3_box, 0, "Metal3 drawing"),
    ("a box on TopMetal1", topmetal1_box, 1, "TopMetal1"),
    ("a cell moved by one site", moved_cell, 1, "moved"),
]
failed = 0
for name, edit, code, text in cases:
    patched = args.gds if edit is None else edited(name.replace(" ", "_"), edit)
    result, output = compare(patched)
    if result == code and text in output:
        print(f"{name}: exit {result}, as expected")
    else:
        failed += 1
        print(f"{name}: exit {result}, expected {code} with '{text}'\n{output}")
print(f"selftest: {len(cases) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
