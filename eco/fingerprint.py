#!/usr/bin/env python3
"""Writes the fingerprint of a final layout from its DEF, or compares a DEF with a fingerprint.

The comparison exits 1 with one line for each difference, and 2 if a file cannot be read.
"""

import argparse
import hashlib
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))

import settings  # noqa: E402
from check_floorplan import Def  # noqa: E402

STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1",
         "TopVia2", "TopMetal2"]
LARGE_SECTIONS = ("COMPONENTS", "PINS", "FILLS", "SPECIALNETS", "NETS")
SECTION = re.compile(r"^(\w+) (\d+) ;\n(.*?)^END \1[ \t]*$", re.M | re.S)
COMPONENT = re.compile(r"- (\S+) (\S+) .*?(?:\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)|\+ (UNPLACED))")
WIRING = re.compile(r" \+ (?:ROUTED|FIXED|COVER|NOSHIELD) ")
NET_PROPERTY = re.compile(r" \+ (?!SHAPE |MASK |STYLE |ROUTED |FIXED |COVER |NOSHIELD )[A-Z]+ ")
VIA_AT_END = re.compile(r"\) ([A-Za-z_][^\s()]*)((?: DO \d+ BY \d+ STEP -?\d+ -?\d+)?)$")
POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
DESCRIPTIONS = {"wiring": "NETS wiring", "special": "SPECIALNETS wiring", "fill": "FILLS"}


def digest(items):
    hasher = hashlib.blake2b(digest_size=12)
    for item in sorted(items):
        hasher.update(item.encode())
        hasher.update(b"\n")
    return hasher.hexdigest()


def cut_layers(vias_section):
    """Cut layer of each via that the DEF defines itself."""
    layers = {}
    for statement in vias_section:
        name = statement.split()[1]
        match = re.search(r"\+ LAYERS \S+ (\S+) \S+", statement)
        if match:
            layers[name] = match.group(1)
        else:
            cuts = [layer for layer in re.findall(r"\+ RECT (\S+)", statement) if layer in STACK[1::2]]
            if cuts:
                layers[name] = cuts[0]
    return layers


def cut_of(via, layer, defined):
    if via in defined:
        return defined[via]
    match = re.match(r"(?i)(top)?via(\d)", via)
    if match:
        name = ("TopVia" if match.group(1) else "Via") + match.group(2)
        if name in STACK:
            return name
    if layer in STACK[:-1]:
        return STACK[STACK.index(layer) + 1]
    return f"{layer}+{via}"


def add_wiring(net, wiring, defined, shapes):
    """Files each element of one net's routing under the layer of its wire and the cut layer of its via."""
    for element in wiring.split(" NEW "):
        layer, _, body = element.partition(" ")
        via = VIA_AT_END.search(body)
        if via:
            points = POINT.findall(body[:via.start() + 1])
            x, y = None, None
            for point_x, point_y in points:
                x = x if point_x == "*" else point_x
                y = y if point_y == "*" else point_y
            body = body[:via.start() + 1]
            attributes = " ".join(POINT.sub("", body).split())
            shapes.setdefault(cut_of(via.group(1), layer, defined), []).append(
                f"{net} {via.group(1)} {x} {y}{via.group(2)} {attributes}")
            if len(points) < 2 and "RECT" not in body:
                continue
        shapes.setdefault(layer, []).append(f"{net} {body}")


def split_net(statement):
    """A net's name, its connections and properties, and its routing."""
    name = statement.split(" ", 2)[1]
    match = WIRING.search(statement)
    if not match:
        return name, statement, ""
    head, wiring = statement[:match.start()], statement[match.end():]
    tail = NET_PROPERTY.search(wiring)
    if tail:
        head, wiring = head + wiring[tail.start():], wiring[:tail.start()]
    return name, head, WIRING.sub(" NEW ", wiring)


def fingerprint(path):
    """The lines of the fingerprint, each as (kind, key, value)."""
    text = Path(path).read_text()
    sections = {match.group(1): match for match in SECTION.finditer(text)}
    for name in LARGE_SECTIONS:
        if name not in sections:
            raise ValueError(f"{path}: no {name} section")
    statements = {name: Def.section(text, name) for name in sections}
    lines = []

    # header statements, rows and tracks
    rest = text
    for match in sorted(sections.values(), key=lambda match: match.start(), reverse=True):
        rest = rest[:match.start()] + rest[match.end():]
    header = {}
    for statement in " ".join(rest.split()).split(";"):
        statement = statement.strip()
        if statement and statement != "END DESIGN":
            header.setdefault(statement.split()[0], []).append(statement)
    for keyword in ("DESIGN", "UNITS", "DIEAREA"):
        if keyword not in header:
            raise ValueError(f"{path}: no {keyword}")
    for keyword, items in sorted(header.items()):
        if len(items) == 1:
            lines.append(("def", keyword, items[0]))
        else:
            lines.append(("def", keyword, f"{len(items)} {digest(items)}"))
    for name in sorted(set(sections) - set(LARGE_SECTIONS)):
        lines.append(("section", name, f"{len(statements[name])} {digest(statements[name])}"))

    # instances by the row of their origin, macros and anything off the rows alone
    rows = {}
    for statement in header.get("ROW", []):
        fields = statement.split()
        rows.setdefault(int(fields[4]), []).append((int(fields[3]), fields[1]))
    macros = set(settings.read("floorplan")["macro_masters"])
    on_row = {}
    for statement in statements["COMPONENTS"]:
        match = COMPONENT.match(statement)
        if not match:
            raise ValueError(f"{path}: cannot read the component '{statement[:80]}'")
        name, master, status, x, y, orientation, unplaced = match.groups()
        status = status or unplaced
        line = f"{master} {status} {x} {y} {orientation}" if x else f"{master} {status}"
        if master in macros or y is None or int(y) not in rows:
            lines.append(("instance", name, line))
        else:
            on_row.setdefault(int(y), []).append(f"{name} {line}")
    for y in sorted(rows):
        names = ",".join(name for _, name in sorted(rows[y]))
        items = on_row.get(y, [])
        lines.append(("row", str(y), f"{names} {len(items)} {digest(items)}"))

    # pins
    for statement in statements["PINS"]:
        lines.append(("pin", statement.split()[1], digest([statement])))

    # connections and wiring, by layer
    defined = cut_layers(statements.get("VIAS", []))
    for section, kind in (("NETS", "wiring"), ("SPECIALNETS", "special")):
        heads = []
        shapes = {}
        for statement in statements[section]:
            name, head, wiring = split_net(statement)
            heads.append(head)
            if wiring:
                add_wiring(name, wiring, defined, shapes)
        lines.append(("connections" if kind == "wiring" else "special_connections", "all",
                      f"{len(heads)} {digest(heads)}"))
        for layer, items in sorted(shapes.items()):
            lines.append((kind, layer, f"{len(items)} {digest(items)}"))

    # fill, by layer
    fills = {}
    for statement in statements["FILLS"]:
        match = re.match(r"- (LAYER|VIA) (\S+)", statement)
        if not match:
            raise ValueError(f"{path}: cannot read the fill '{statement[:80]}'")
        fills.setdefault(match.group(2) if match.group(1) == "LAYER" else f"VIA {match.group(2)}", []).append(statement)
    for layer, items in sorted(fills.items()):
        lines.append(("fill", layer, f"{len(items)} {digest(items)}"))
    return lines


def read_fingerprint(path):
    lines = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(" ", 2)
        if len(fields) != 3:
            raise ValueError(f"{path} line {number}: cannot read '{line}'")
        lines[(fields[0], fields[1])] = fields[2]
    if not lines:
        raise ValueError(f"{path}: empty fingerprint")
    return lines


def describe(kind, key, value, units):
    if kind == "row":
        names, count, _ = value.split()
        return f"row {names} at y {int(key) / units:.2f} um", f"{int(count):,} instances"
    if kind in DESCRIPTIONS:
        count, _ = value.split()
        return f"{DESCRIPTIONS[kind]} on {key}", f"{int(count):,} shapes"
    if kind == "instance":
        return f"instance {key}", value
    if kind in ("connections", "special_connections", "section") or (kind == "def" and key in ("ROW", "TRACKS",
                                                                                                 "GCELLGRID")):
        count, _ = value.split()
        label = {"connections": "NETS connections", "special_connections": "SPECIALNETS connections"}
        return label.get(kind, f"{key} statements"), f"{int(count):,} statements"
    return f"{kind} {key}", value


def compare(layout, reference):
    units = int(layout.get(("def", "UNITS"), "UNITS DISTANCE MICRONS 1000").split()[-1])
    differences = []
    for key in sorted(set(reference) | set(layout)):
        kind, name = key
        if key not in layout:
            place, summary = describe(kind, name, reference[key], units)
            differences.append(f"{place}: missing from the DEF (fingerprint: {summary})")
        elif key not in reference:
            place, summary = describe(kind, name, layout[key], units)
            differences.append(f"{place}: not in the fingerprint (DEF: {summary})")
        elif layout[key] != reference[key]:
            place, now = describe(kind, name, layout[key], units)
            _, before = describe(kind, name, reference[key], units)
            change = f"DEF {now}, fingerprint {before}" if now != before else f"{now}, contents differ"
            differences.append(f"{place}: {change}")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["write", "compare"])
    parser.add_argument("def_file")
    parser.add_argument("fingerprint")
    parser.add_argument("--origin", help="what the header names as the DEF's origin")
    args = parser.parse_args()
    try:
        lines = fingerprint(args.def_file)
        if args.action == "compare":
            reference = read_fingerprint(args.fingerprint)
    except (OSError, ValueError, IndexError) as error:
        print(f"fingerprint: cannot read a layout or fingerprint: {error}")
        return 2

    if args.action == "write":
        origin = args.origin or f"the final DEF {args.def_file}"
        text = f"# generated by `python3 eco/fingerprint.py write` from {origin}\n"
        text += "".join(f"{kind} {key} {value}\n" for kind, key, value in lines)
        Path(args.fingerprint).write_text(text)
        print(f"fingerprint of {args.def_file}: {len(lines)} lines in {args.fingerprint}")
        return 0

    differences = compare({(kind, key): value for kind, key, value in lines}, reference)
    for line in differences:
        print(f"DIFF {line}")
    print(f"fingerprint of {args.def_file} against {args.fingerprint}: "
          + (f"{len(differences)} differences" if differences else "equal"))
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
