#!/usr/bin/env python3
"""Bad layouts that the floorplan check must refuse, each made from the placed DEF by one edit."""

import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "flow" / "check_floorplan.py"

# name, pattern, replacement, a line that the check must print
CASES = [
    ("north pin moved to the east end",
     r"(- cal_valid \+ NET cal_valid [^;]*?\+ (?:PLACED|FIXED) \( )(\d+)( \d+ \))",
     lambda match: match.group(1) + str(int(match.group(2)) + 1600000) + match.group(3),
     "pins on the north edge are out of the pin order"),
    ("window store turned to face south",
     r"(- u_window\.u_ram RM_IHPSG13_1P_64x64_c2_bm_bist \+ FIXED \( \d+ \d+ \) )FS",
     lambda match: match.group(1) + "N",
     "macro u_window.u_ram is N, planned MX"),
]


def run(def_file, lefs):
    result = subprocess.run([sys.executable, str(CHECK), str(def_file), *lefs], capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    def_file, *lefs = sys.argv[1:]
    text = Path(def_file).read_text()
    code, report = run(def_file, lefs)
    if code != 0:
        print(report)
        print("selftest: the placed layout itself fails the check, so the cases prove nothing")
        return 1
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, pattern, replacement, expected in CASES:
            bad, count = re.subn(pattern, replacement, text, count=1, flags=re.S)
            if count != 1:
                print(f"{name}: the edit found nothing to change")
                failed += 1
                continue
            path = Path(folder) / "bad.def"
            path.write_text(bad)
            code, report = run(path, lefs)
            seen = f"FAIL {expected}" in report
            print(f"{name}: exit {code}, {'refused as expected' if code == 1 and seen else 'NOT refused'}")
            if code != 1 or not seen:
                print(report)
                failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
