#!/usr/bin/env python3
"""Worst setup slack by unit, from a summary of endpoint paths (one line each: start, end, slack)."""

import re
import sys
from pathlib import Path

LINE = re.compile(r"^(\S+)(?: \([^)]*\))?\s+(\S+)(?: \([^)]*\))?\s+(-?[\d.]+)")


def unit(point):
    name = point.split("/")[0]
    return name.split(".")[0] if "." in name else "ports"


def main():
    worst = {}
    for line in Path(sys.argv[1]).read_text().splitlines():
        match = LINE.match(line.strip())
        if not match or match.group(1) == "Startpoint":
            continue
        start, end, slack = match.group(1), match.group(2), float(match.group(3))
        key = unit(end)
        count, negative, best = worst.get(key, (0, 0, None))
        if best is None or slack < best[0]:
            best = (slack, start, end)
        worst[key] = (count + 1, negative + (slack < 0), best)
    if not worst:
        sys.exit(f"{sys.argv[1]}: no path read")
    print(f"{'unit':16s} {'ends':>6s} {'failing':>8s} {'worst':>8s}  worst path")
    for key, (count, negative, (slack, start, end)) in sorted(worst.items(), key=lambda item: item[1][2][0]):
        print(f"{key:16s} {count:6d} {negative:8d} {slack:8.3f}  {start} -> {end}")


if __name__ == "__main__":
    main()
