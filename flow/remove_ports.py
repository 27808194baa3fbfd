#!/usr/bin/env python3
"""Copies a flat netlist with some output ports turned into inner wires, for the equivalence check."""

import re
import sys
from pathlib import Path


def main():
    source, target, *ports = sys.argv[1:]
    names = {re.sub(r"\[\d+\]$", "", port) for port in ports}
    text = Path(source).read_text()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    kept = [port.strip() for port in header.group(1).split(",") if port.strip() not in names]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for name in names:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?{re.escape(name)}\s*;)", r"\1wire\2", text,
                              count=1, flags=re.M)
        if count != 1:
            sys.exit(f"remove_ports: no output {name} in {source}")
    Path(target).write_text(text)


if __name__ == "__main__":
    main()
