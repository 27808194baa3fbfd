"""Reads the flow's settings files, which hold one Tcl 'set NAME VALUE' a line."""

import os
import re
from pathlib import Path

SHARED = Path(__file__).resolve().parent / "settings"
LINE = re.compile(r"^set\s+(\w+)\s+(.*)$")

# the configuration's own folder, as the make include passes it to the flow
folder = Path(os.environ.get("SETTINGS_DIR", SHARED))


def use(directory):
    """Takes a configuration's folder, whose stage files replace the shared settings they name."""
    global folder
    if not Path(directory).is_dir():
        raise ValueError(f"{directory}: no settings folder")
    folder = Path(directory)


def read_file(source):
    values = {}
    lines = source.read_text().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if not line or line.startswith("#"):
            continue
        match = LINE.match(line)
        if not match:
            raise ValueError(f"{source}: cannot read '{line}'")
        name, value = match.groups()
        if value.startswith("{"):
            text = value[1:]
            while "}" not in text:
                if index == len(lines):
                    raise ValueError(f"{source}: the list of {name} is not closed")
                text += " " + lines[index].strip()
                index += 1
            values[name] = text[: text.index("}")].split()
        else:
            values[name] = value.strip()
    return values


def read(stage):
    """The shared settings of one stage with the configuration's own over them, as a dict of strings, with
    braced lists as Python lists."""
    values = read_file(SHARED / f"{stage}.tcl")
    own = folder / f"{stage}.tcl"
    if own.exists() and own.resolve() != (SHARED / f"{stage}.tcl").resolve():
        values.update(read_file(own))
    return values


def number(values, name):
    return float(values[name])
