#!/usr/bin/env python3
"""Holds a placed DEF to the floorplan and scan targets of the flow's settings.

Exits 1 with one line for each fault, 2 if the DEF or a setting cannot be read.
"""

import argparse
import re
import sys
import tomllib
from pathlib import Path

import settings

ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MX": "FS", "MY": "FN",
                "MXR90": "FW", "MYR90": "FE"}
LIMITS = Path(__file__).resolve().parent.parent / "signoff" / "sjs.limits.toml"
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate|inv)")


class Def:
    def __init__(self, path):
        text = Path(path).read_text().replace("\\", "")
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not units or not die:
            raise ValueError(f"{path}: no UNITS or DIEAREA")
        self.dbu = int(units.group(1))
        self.die = [int(value) / self.dbu for value in die.groups()]
        self.rows = [[int(value) for value in row]
                     for row in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                                           text, re.M)]
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if not match:
                unplaced = re.match(r"- (\S+) (\S+)", statement)
                self.components[unplaced.group(1)] = (unplaced.group(2), None, None, None)
                continue
            name, master, _, x, y, orientation = match.groups()
            self.components[name] = (master, int(x) / self.dbu, int(y) / self.dbu, orientation)
        self.pins = {}
        for statement in self.section(text, "PINS"):
            if "+ SPECIAL" in statement:
                continue
            name = re.match(r"- (\S+)", statement).group(1)
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            if not layer or not place:
                self.pins[name] = None
                continue
            x = int(place.group(2)) / self.dbu
            y = int(place.group(3)) / self.dbu
            self.pins[name] = (layer.group(1), x, y)
        self.nets = {}
        self.net_layers = set()
        for statement in self.section(text, "NETS"):
            name = re.match(r"- (\S+)", statement).group(1)
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
            self.net_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
        self.special_layers = set()
        for statement in self.section(text, "SPECIALNETS"):
            self.special_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            return []
        body = " ".join(match.group(1).split())
        return [part.strip() for part in body.split(";") if part.strip()]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", Path(path).read_text(),
                                              re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def box(master, x, y, orientation, sizes):
    width, height = sizes[master]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second, slack=1e-3):
    return (first[0] < second[2] - slack and second[0] < first[2] - slack and first[1] < second[3] - slack
            and second[1] < first[3] - slack)


def check(layout, sizes, faults):
    floorplan = settings.read("floorplan")
    outline = settings.read("outline")
    scan = settings.read("scan")
    place = settings.read("place")
    number = settings.number

    # outline
    die_width = layout.die[2] - layout.die[0]
    die_height = layout.die[3] - layout.die[1]
    if abs(die_width - number(outline, "die_width")) > 0.01 or abs(die_height - number(outline, "die_height")) > 0.01:
        faults.append(f"die {die_width:.2f} x {die_height:.2f} um, the outline says "
                      f"{outline['die_width']} x {outline['die_height']}")
    dbu = layout.dbu
    core = (min(row[0] for row in layout.rows) / dbu, min(row[1] for row in layout.rows) / dbu,
            max(row[0] + row[2] * row[4] for row in layout.rows) / dbu,
            max(row[1] for row in layout.rows) / dbu + number(floorplan, "row_height"))
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    if abs(core_width - number(outline, "core_width")) > 0.01 or abs(core_height - number(outline, "core_height")) > 0.01:
        faults.append(f"core {core_width:.2f} x {core_height:.2f} um, the outline says "
                      f"{outline['core_width']} x {outline['core_height']}")
    aspect = core_width / core_height
    if abs(aspect / number(floorplan, "core_aspect") - 1) > 0.02:
        faults.append(f"core aspect {aspect:.3f}, planned {floorplan['core_aspect']} within 2%")

    # utilization of cells and macros
    used = 0.0
    for name, (master, x, y, orientation) in layout.components.items():
        if x is None:
            faults.append(f"{name} is not placed")
            continue
        if master not in sizes:
            faults.append(f"{name}: no LEF size of {master}")
            continue
        used += sizes[master][0] * sizes[master][1]
    utilization = used / (core_width * core_height)
    target = number(floorplan, "core_utilization")
    if abs(utilization - target) > number(floorplan, "utilization_tolerance"):
        faults.append(f"utilization {utilization:.3f}, the outline was sized for {target} within "
                      f"{floorplan['utilization_tolerance']}")
    print(f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f}, utilization {utilization:.3f}")

    # macros and their halos
    halo = number(floorplan, "macro_halo")
    planned = dict(zip(floorplan["macro_orientations"][0::2], floorplan["macro_orientations"][1::2]))
    macros = {name: component for name, component in layout.components.items()
              if component[0] in floorplan["macro_masters"]}
    if set(macros) != set(planned):
        faults.append(f"macros {sorted(macros)} against the plan's {sorted(planned)}")
    keepouts = []
    for name, (master, x, y, orientation) in sorted(macros.items()):
        if x is None:
            continue
        outline_box = box(master, x, y, orientation, sizes)
        if (outline_box[0] < core[0] - 1e-6 or outline_box[1] < core[1] - 1e-6 or outline_box[2] > core[2] + 1e-6
                or outline_box[3] > core[3] + 1e-6):
            faults.append(f"macro {name} lies outside the core")
        if name in planned and ORIENTATIONS[planned[name]] != orientation:
            faults.append(f"macro {name} is {orientation}, planned {planned[name]}")
        keepouts.append((name, (outline_box[0] - halo, outline_box[1] - halo, outline_box[2] + halo,
                                outline_box[3] + halo)))
    for name, (master, x, y, orientation) in layout.components.items():
        if name in macros or x is None or master not in sizes:
            continue
        cell = box(master, x, y, orientation, sizes)
        for macro, keepout in keepouts:
            if overlaps(cell, keepout):
                faults.append(f"cell {name} lies in the halo of {macro}")

    # pins on their edges, in the order of the pin-order file
    order = {"north": [], "south": []}
    for line in (Path(__file__).resolve().parent / "pins.order").read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            edge, name = line.split()
            order[edge].append(name)
    listed = set(order["north"]) | set(order["south"])
    for name, pin in layout.pins.items():
        if name not in listed:
            faults.append(f"pin {name} is not in the pin order")
        elif pin is None:
            faults.append(f"pin {name} is not placed")
    for edge, names in order.items():
        edge_y = layout.die[3] if edge == "north" else layout.die[1]
        placed = []
        for name in names:
            pin = layout.pins.get(name)
            if pin is None:
                faults.append(f"pin {name} is missing")
                continue
            layer, x, y = pin
            if abs(y - edge_y) > 2.0:
                faults.append(f"pin {name} is not on the {edge} edge")
            placed.append((x, name))
        if [name for _, name in sorted(placed)] != [name for name in names if layout.pins.get(name)]:
            faults.append(f"pins on the {edge} edge are out of the pin order")

    # scan chains from scan_in[i] to scan_out[i]
    twins = set(scan["scan_twins"][1::2])
    flops = {name for name, component in layout.components.items() if component[0] in twins}
    loads = {}
    drivers = {}
    for net, terminals in layout.nets.items():
        for instance, pin in terminals:
            loads.setdefault((instance, pin), net)
    def reach(net, seen):
        found = []
        for instance, pin in layout.nets.get(net, []):
            if instance == "PIN":
                found.append((instance, pin))
            elif instance in layout.components and PASS_THROUGH.match(layout.components[instance][0]) and pin == "A":
                out = loads.get((instance, "X")) or loads.get((instance, "Y"))
                if out and out not in seen:
                    seen.add(out)
                    found.extend(reach(out, seen))
            elif pin == scan["scan_data_pin"]:
                found.append((instance, pin))
        return found
    port_nets = {pin: net for net, terminals in layout.nets.items() for instance, pin in terminals if instance == "PIN"}
    chains = int(scan["scan_chains"])
    lengths = []
    chained = set()
    for index in range(chains):
        start = f"{scan['scan_in_port']}[{index}]"
        end = f"{scan['scan_out_port']}[{index}]"
        net = port_nets.get(start)
        length = 0
        last = None
        while net is not None:
            targets = [target for target in reach(net, {net}) if target != ("PIN", start)]
            flops_next = [instance for instance, pin in targets if instance != "PIN"]
            if ("PIN", end) in targets and not flops_next:
                break
            if len(flops_next) != 1:
                faults.append(f"chain {index}: after {last or start} the chain splits or stops ({targets[:4]})")
                length = None
                break
            last = flops_next[0]
            if last in chained or last not in flops:
                faults.append(f"chain {index}: {last} is no scan flip-flop or is chained twice")
                length = None
                break
            chained.add(last)
            length += 1
            net = loads.get((last, scan["scan_output_pin"]))
        else:
            faults.append(f"chain {index}: does not reach {end}")
            length = None
        if length is not None and last and re.search(" ".join(scan["synchronizer_first_stage"]), last):
            faults.append(f"chain {index} ends on the synchronizer's first stage {last}")
        lengths.append(length)
    print(f"scan chains: {lengths}")
    known = [length for length in lengths if length is not None]
    if len(known) == chains and max(known) - min(known) > 1:
        faults.append(f"scan chains differ by more than one flip-flop: {lengths}")
    if flops - chained and len(known) == chains:
        faults.append(f"{len(flops - chained)} scan flip-flops are on no chain")

    # routing layers, up to the specification's top layer
    top = tomllib.loads(LIMITS.read_text())["routing"]["top_layer"]
    planned = f"Metal2-{top}"
    if place["signal_layers"] != planned:
        faults.append(f"signal layers {place['signal_layers']}, planned {planned}")
    low, high = planned.split("-")
    stack = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    allowed = set(stack[stack.index(low):stack.index(high) + 1])
    for name, pin in layout.pins.items():
        if pin and pin[0] not in allowed:
            faults.append(f"pin {name} on {pin[0]}")
    above = {layer for layer in layout.net_layers if layer in stack and layer not in allowed and layer != "Metal1"}
    if above:
        faults.append(f"signal wires on {sorted(above)}")
    if "TopMetal2" in layout.special_layers:
        faults.append("the grid uses TopMetal2")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lef", nargs="+")
    args = parser.parse_args()
    try:
        layout = Def(args.def_file)
        sizes = lef_sizes(args.lef)
    except (OSError, ValueError, AttributeError) as error:
        print(f"check_floorplan: cannot read the layout: {error}")
        return 2
    faults = []
    check(layout, sizes, faults)
    for fault in faults[:50]:
        print(f"FAIL {fault}")
    if len(faults) > 50:
        print(f"FAIL and {len(faults) - 50} more")
    print("floorplan check: " + ("fail" if faults else "pass"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
