#!/usr/bin/env python3
"""Edited copies of a final DEF that the fingerprint comparison must tell apart from the original."""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FINGERPRINT = ROOT / "eco" / "fingerprint.py"


def row_name(text, y):
    names = re.findall(rf"^ROW (\S+) \S+ -?\d+ {y} ", text, re.M)
    return names[0] if names else None


def cell_moved(text):
    # one site east, which keeps the cell on its row
    match = re.search(r"^(\s*- (?!FILLER)(\S+) \S+ [^;]*?\+ PLACED \( )(-?\d+) (-?\d+)( \) \S+ ;)", text, re.M)
    if not match:
        return None, None
    site = int(re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) ", text, re.M).group(1))
    edited = f"{match.group(1)}{int(match.group(3)) + site} {match.group(4)}{match.group(5)}"
    row = row_name(text, match.group(4))
    return text[:match.start()] + edited + text[match.end():], row and [rf"row (\S+,)?{row}(,\S+)? "]


def nets_start(text):
    return re.search(r"^NETS \d+ ;", text, re.M).end()


def wire_point_changed(text):
    # the end of one Metal3 wire of a signal net, one track further
    start = nets_start(text)
    match = re.compile(r"(\n\s+NEW Metal3 \( -?\d+ -?\d+ \) \( )(-?\d+)( \* \))").search(text, start)
    if not match:
        return None, None
    edited = f"{match.group(1)}{int(match.group(2)) + 480}{match.group(3)}"
    return text[:match.start()] + edited + text[match.end():], [r"NETS wiring on Metal3:"]


def via_moved(text):
    start = nets_start(text)
    match = re.compile(r"(\n\s+NEW Metal2 \( )(-?\d+)( -?\d+ \) Via2_\w+)").search(text, start)
    if not match:
        return None, None
    edited = f"{match.group(1)}{int(match.group(2)) + 480}{match.group(3)}"
    return text[:match.start()] + edited + text[match.end():], [r"NETS wiring on Via2:"]


def stripe_moved(text):
    match = re.search(r"(^SPECIALNETS \d+ ;.*?\+ ROUTED Metal5 \d+ \+ SHAPE STRIPE \( -?\d+ )(-?\d+)", text, re.M | re.S)
    if not match:
        return None, None
    edited = f"{match.group(1)}{int(match.group(2)) + 420}"
    return text[:match.start()] + edited + text[match.end():], [r"SPECIALNETS wiring on Metal5:"]


def fill_removed(text):
    section = re.search(r"^FILLS (\d+) ;\n", text, re.M)
    shape = re.compile(r"^\s*- LAYER TopMetal1 RECT [^;]*;\n", re.M).search(text, section.end()) if section else None
    if not shape:
        return None, None
    edited = text[:shape.start()] + text[shape.end():]
    edited = edited[:section.start()] + f"FILLS {int(section.group(1)) - 1} ;\n" + edited[section.end():]
    return edited, [r"FILLS on TopMetal1: DEF [\d,]+ shapes, fingerprint [\d,]+ shapes"]


# name, edit returning the edited text and the difference lines that must be all that is reported
CASES = [
    ("cell moved by one site", cell_moved),
    ("wire end moved by one track", wire_point_changed),
    ("via moved by one track", via_moved),
    ("power stripe moved", stripe_moved),
    ("fill shape removed", fill_removed),
]


def run(action, def_file, fingerprint):
    result = subprocess.run([sys.executable, str(FINGERPRINT), action, str(def_file), str(fingerprint)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def selftest(args, folder):
    reference = folder / "layout.fingerprint"

    code, report = run("write", args.def_file, reference)
    if code != 0:
        print(report)
        print("selftest: cannot write the fingerprint")
        return 1
    code, report = run("compare", args.def_file, reference)
    if code != 0:
        print(report)
        print("selftest: the DEF differs from its own fingerprint, so the cases prove nothing")
        return 1
    print("same DEF: equal, as expected")

    text = Path(args.def_file).read_text()
    failed = 0
    for name, edit in CASES:
        bad, expected = edit(text)
        if not bad or bad == text or not expected:
            print(f"{name}: the edit found nothing to change")
            failed += 1
            continue
        path = folder / "edited.def"
        path.write_text(bad)
        code, report = run("compare", path, reference)
        differences = re.findall(r"^DIFF (.*)$", report, re.M)
        missing = [line for line in expected if not any(re.match(line, found) for found in differences)]
        extra = [found for found in differences if not any(re.match(line, found) for line in expected)]
        good = code == 1 and not missing and not extra
        print(f"{name}: exit {code}, " + ("told apart: " + "; ".join(differences) if good else "NOT told apart"))
        if not good:
            print(report)
            failed += 1
        path.unlink()
    print(f"selftest: {len(CASES) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", help="scratch folder, a temporary one if not given")
    args = parser.parse_args()
    if args.out is None:
        with tempfile.TemporaryDirectory() as folder:
            return selftest(args, Path(folder))
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    return selftest(args, folder)


if __name__ == "__main__":
    sys.exit(main())
