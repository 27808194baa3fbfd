"""Reads the flow's settings files, which hold one Tcl 'set NAME VALUE' a line."""

import re
from pathlib import Path

SETTINGS = Path(__file__).resolve().parent / "settings"
LINE = re.compile(r"^set\s+(\w+)\s+(.*)$")


def read(stage):
    """The settings of one stage as a dict of strings, with braced lists as Python lists."""
    values = {}
    lines = (SETTINGS / f"{stage}.tcl").read_text().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if not line or line.startswith("#"):
            continue
        match = LINE.match(line)
        if not match:
            raise ValueError(f"{stage}.tcl: cannot read '{line}'")
        name, value = match.groups()
        if value.startswith("{"):
            text = value[1:]
            while "}" not in text:
                text += " " + lines[index].strip()
                index += 1
            values[name] = text[: text.index("}")].split()
        else:
            values[name] = value.strip()
    return values


def number(values, name):
    return float(values[name])
