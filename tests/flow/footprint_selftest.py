#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from decimal import Decimal
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "flow" / "pin_table.py"
sys.path.insert(0, str(ROOT / "flow"))

import settings  # noqa: E402
from pin_table import read_table, shown  # noqa: E402

TRACK = Decimal(settings.read("floorplan")["track_pitch_x"])
ROW = Decimal(settings.read("floorplan")["row_height"])


def pin_section(name):
    return rf"(^ *PIN {re.escape(name)}\n.*?^ *END {re.escape(name)}\n)"


def substitute(pattern, replacement):
    def edit(text):
        bad, count = re.subn(pattern, replacement, text, count=1, flags=re.S | re.M)
        return bad if count == 1 else None
    return edit


def shifted(name, dx, dy=0):
    # the pin's first rectangle, dx east and dy north
    def move(match):
        left, bottom, right, top = (Decimal(value) for value in match.group(2, 3, 4, 5))
        return f"{match.group(1)}{left + dx} {bottom + dy} {right + dx} {top + dy}{match.group(6)}"
    return substitute(rf"(^ *PIN {re.escape(name)}\n.*?RECT +)(\S+) (\S+) (\S+) (\S+)( ;)", move)


def renamed(old, new):
    return substitute(rf"^( *PIN) {re.escape(old)}(\n.*?^ *END) {re.escape(old)}$", rf"\1 {new}\2 {new}")


def swapped(first, second):
    def edit(text):
        text = renamed(first, "swapped_pin")(text)
        text = text and renamed(second, first)(text)
        return text and renamed("swapped_pin", second)(text)
    return edit


def resized(text):
    def grow(match):
        return f"{match.group(1)}{Decimal(match.group(2)) + TRACK}{match.group(3)}"
    return substitute(r"(^ *SIZE )(\S+)( BY \S+ ;)", grow)(text)


def height_option(height):
    return [] if height is None else ["--die-height", str(height)]


def written(table, path, height=None):
    # a whole LEF from the table at another height, in place of an edit
    def write(text):
        subprocess.run([sys.executable, str(CHECK), "lef", str(table), str(path)] + height_option(height), check=True)
        return path.read_text()
    return write


# name, edit, lines that the check must print, its exit code
def cases(table, height, out):
    wanted = "the table" if height is None else rf"the table at a height of {re.escape(shown(height))} um"
    common = [
        ("signal pin moved by one track", shifted("spec_valid", TRACK),
         [rf"pin spec_valid has Metal4 \(\S+ \S+ \S+ \S+\), {wanted} has Metal4 \(\S+ \S+ \S+ \S+\)"], 1),
        ("pin renamed", renamed("corr_ready", "corr_taken"),
         [rf"pin corr_ready is missing, {wanted} has it at Metal4", r"pin corr_taken is not in the table"], 1),
        ("pin removed", substitute(pin_section("scan_in[3]"), ""),
         [rf"pin scan_in\[3\] is missing, {wanted} has it at Metal4"], 1),
        ("macro size changed", resized, [rf"size \S+ x \S+ um, {wanted} has \S+ x \S+ um"], 1),
        ("two pins swapped", swapped("cal_valid", "cal_data[15]"),
         [rf"north edge out of order: pin 1 of the pins on it in both is cal_data\[15\], {wanted} has cal_valid"], 1),
        ("signal pin on another layer",
         substitute(pin_section("cal_last"), lambda match: match.group(1).replace("LAYER Metal4 ;", "LAYER Metal3 ;")),
         [rf"pin cal_last has Metal3 \(.*\), {wanted} has Metal4 \("], 1),
        ("supply strap moved by one track", shifted("VDD", TRACK),
         [rf"pin VDD has TopMetal1 \(.*\), {wanted} has TopMetal1"], 1),
        ("unparsed line in a pin", substitute(r"(^ *PIN scan_en\n)", r"\1    SHAPE ABUTMENT ;\n"),
         [r"footprint: FAIL, cannot read: .* cannot read 'SHAPE ABUTMENT ;' in PIN scan_en"], 2),
    ]
    if height is None:
        return common

    # a derivative outline: the table's own height, one row more, and a north pin left where the table has it
    full = read_table(table).height
    return common + [
        ("outline at the table's height", written(table, out / "table_height.lef"),
         [rf"size \S+ x {re.escape(shown(full))} um, {wanted} has \S+ x {re.escape(shown(height))} um",
          rf"pin cal_valid has Metal4 \(\S+ \S+ \S+ {re.escape(shown(full))}\), {wanted} has"], 1),
        ("outline one row taller", written(table, out / "one_row_taller.lef", height + ROW),
         [rf"size \S+ x {re.escape(shown(height + ROW))} um, {wanted} has \S+ x {re.escape(shown(height))} um",
          rf"pin cal_valid has Metal4 \(\S+ \S+ \S+ {re.escape(shown(height + ROW))}\), {wanted} has"], 1),
        ("north pin left at the table's y", shifted("cal_valid", 0, full - height),
         [rf"pin cal_valid has Metal4 \(\S+ \S+ \S+ {re.escape(shown(full))}\), {wanted} has Metal4 "
          rf"\(\S+ \S+ \S+ {re.escape(shown(height))}\)",
          rf"pin cal_valid is on the no edge, {wanted} has it on the north edge"], 1),
    ]


def run(lef, table, height):
    result = subprocess.run([sys.executable, str(CHECK), "check", str(lef), str(table)] + height_option(height),
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", type=Path)
    parser.add_argument("--lef", type=Path, help="a LEF with the table's footprint, by default one written from it")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--die-height", type=Decimal, help="a derivative's die height in um, at the table's width")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    height = args.die_height

    lef = args.lef
    if lef is None:
        lef = args.out / "table.lef"
        subprocess.run([sys.executable, str(CHECK), "lef", str(args.table), str(lef)] + height_option(height),
                       check=True)
    code, report = run(lef, args.table, height)
    print(f"{lef}: exit {code}")
    if code != 0:
        print(report)
        print("footprint self-test: FAIL, the unedited LEF fails the check, so the cases prove nothing")
        return 1

    text = lef.read_text()
    failed = 0
    checked = cases(args.table, height, args.out)
    for name, edit, expected, wanted_code in checked:
        bad = edit(text)
        if not bad or bad == text:
            print(f"{name}: the edit found nothing to change")
            failed += 1
            continue
        path = args.out / (re.sub(r"\W+", "_", name) + ".lef")
        path.write_text(bad)
        code, report = run(path, args.table, height)
        missing = [line for line in expected if not re.search(rf"^(FAIL )?{line}", report, re.M)]
        good = code == wanted_code and not missing
        print(f"{name}: exit {code}, {'refused as expected' if good else 'NOT refused'}")
        if not good:
            print(report)
            failed += 1
    # the writer reads as strictly as the check
    unparsed = args.out / "unparsed_line_in_a_pin.lef"
    written = subprocess.run([sys.executable, str(CHECK), "write", str(unparsed), str(args.out / "unparsed.csv")],
                             capture_output=True, text=True)
    good = written.returncode == 2 and "cannot read 'SHAPE ABUTMENT ;'" in written.stdout
    print(f"table written from the unparsed line: exit {written.returncode}, "
          f"{'refused as expected' if good else 'NOT refused'}")
    if not good:
        print(written.stdout + written.stderr)
        failed += 1

    if failed:
        print(f"footprint self-test: FAIL, {failed} of {len(checked) + 1} cases")
        return 1
    at = "" if height is None else f" at a height of {shown(height)} um"
    print(f"footprint self-test: PASS, {lef} passes{at}, all {len(checked)} faulty copies are refused and the writer "
          "refuses the unparsed line")
    return 0


if __name__ == "__main__":
    sys.exit(main())
