#!/usr/bin/env python3
"""Copies a flat netlist for the equivalence check, with some output ports turned into inner wires and the
spare cells left out."""

import argparse
import re
import sys
from pathlib import Path

NAME = r"(?:\\\S+ |[A-Za-z_][\w$]*)"


def remove_spares(text, prefix, source):
    # A spare's outputs are open but for a flip-flop's Q, which carries the scan chain: the next flip-flop
    # then takes the spare's own scan input, so that the chain stays whole.
    instance = re.compile(rf"^\s*\w+\s+({re.escape(prefix)}\w*)\s*\((.*?)\);\n", re.M | re.S)
    removed = 0
    while True:
        match = instance.search(text)
        if not match:
            break
        pins = dict(re.findall(rf"\.(\w+)\(\s*({NAME})\s*\)", match.group(2)))
        text = text[:match.start()] + text[match.end():]
        if "Q" in pins and "SCD" in pins:
            output = pins["Q"].strip()
            text = re.sub(rf"^\s*wire\s+{re.escape(output)}\s*;\n", "", text, flags=re.M)
            text = re.sub(rf"(?<![\w\\$]){re.escape(output)}(?![\w$\[])", lambda _: pins["SCD"], text)
        removed += 1
    if removed == 0:
        sys.exit(f"remove_ports: no cell named {prefix}* in {source}")
    return text, removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("ports", nargs="+")
    parser.add_argument("--spares", help="name prefix of the spare cells to leave out")
    args = parser.parse_args()
    names = {re.sub(r"\[\d+\]$", "", port) for port in args.ports}
    text = Path(args.source).read_text()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    kept = [port.strip() for port in header.group(1).split(",") if port.strip() not in names]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for name in names:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?{re.escape(name)}\s*;)", r"\1wire\2", text,
                              count=1, flags=re.M)
        if count != 1:
            sys.exit(f"remove_ports: no output {name} in {args.source}")
    if args.spares:
        text, removed = remove_spares(text, args.spares, args.source)
        print(f"remove_ports: {removed} spare cells left out")
    Path(args.target).write_text(text)


if __name__ == "__main__":
    main()
