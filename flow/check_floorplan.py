#!/usr/bin/env python3
"""Holds a placed or final DEF to the floorplan, scan and spare cell targets of a configuration's settings.

Exits 1 with one line for each fault, 2 if the DEF, the patch list, the limits or a setting cannot be read.
"""

import argparse
import csv
import math
import re
import sys
import tomllib
from pathlib import Path

import settings

ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MX": "FS", "MY": "FN",
                "MXR90": "FW", "MYR90": "FE"}
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate|inv)")
CLOCK_BUFFERS = re.compile(r"sg13g2_(buf|inv)")
SPARE = re.compile(r"spare(\d\d)_([a-z0-9]+)_(\d+)$")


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
        self.status = {}
        for statement in self.section(text, "COMPONENTS"):
            match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if not match:
                unplaced = re.match(r"- (\S+) (\S+)", statement)
                self.components[unplaced.group(1)] = (unplaced.group(2), None, None, None)
                continue
            name, master, status, x, y, orientation = match.groups()
            self.components[name] = (master, int(x) / self.dbu, int(y) / self.dbu, orientation)
            self.status[name] = status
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
        self.special_nets = {}
        for statement in self.section(text, "SPECIALNETS"):
            name = re.match(r"- (\S+)", statement).group(1)
            self.special_nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
            self.special_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise ValueError(f"no {name} section")
        body = " ".join(match.group(2).split())
        statements = [part.strip() for part in body.split(";") if part.strip()]
        if len(statements) != int(match.group(1)):
            raise ValueError(f"{name} declares {match.group(1)} statements and holds {len(statements)}")
        return statements


def read_lef(paths):
    """Sizes of the masters, and the directions of their signal pins."""
    sizes = {}
    directions = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", Path(path).read_text(), re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            if not size:
                raise ValueError(f"{path}: no SIZE of {name}")
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            directions[name] = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
                use = re.search(r"USE (\w+)", pin_body)
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                directions[name][pin] = direction.group(1) if direction else None
    return sizes, directions


def box(master, x, y, orientation, sizes):
    width, height = sizes[master]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second, slack=1e-3):
    return (first[0] < second[2] - slack and second[0] < first[2] - slack and first[1] < second[3] - slack
            and second[1] < first[3] - slack)


def core_box(layout, row_height):
    """The core as the rows span it, (x0, y0, x1, y1) in um."""
    dbu = layout.dbu
    return (min(row[0] for row in layout.rows) / dbu, min(row[1] for row in layout.rows) / dbu,
            max(row[0] + row[2] * row[4] for row in layout.rows) / dbu,
            max(row[1] for row in layout.rows) / dbu + row_height)


def check(layout, sizes, directions, limits, faults, placed_layout=None, patch=None):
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
    core = core_box(layout, number(floorplan, "row_height"))
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    if abs(core_width - number(outline, "core_width")) > 0.01 or abs(core_height - number(outline, "core_height")) > 0.01:
        faults.append(f"core {core_width:.2f} x {core_height:.2f} um, the outline says "
                      f"{outline['core_width']} x {outline['core_height']}")
    aspect = core_width / core_height
    if abs(aspect / number(floorplan, "core_aspect") - 1) > 0.02:
        faults.append(f"core aspect {aspect:.3f}, planned {floorplan['core_aspect']} within 2%")

    print(f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f}")

    # utilization of cells and macros, less the memory test and the spares added since the freeze
    used = 0.0
    memory_test = 0.0
    spare_area = 0.0
    for name, (master, x, y, orientation) in layout.components.items():
        if x is None:
            faults.append(f"{name} is not placed")
            continue
        if master not in sizes:
            faults.append(f"{name}: no LEF size of {master}")
            continue
        area = sizes[master][0] * sizes[master][1]
        used += area
        if name.startswith("u_mbist.") or ".u_collar." in name:
            memory_test += area
        elif SPARE.match(name):
            spare_area += area
    core_area = core_width * core_height
    utilization = used / core_area
    frozen = (used - memory_test - spare_area) / core_area
    if placed_layout is None:
        target = number(floorplan, "core_utilization")
        if abs(frozen - target) > number(floorplan, "utilization_tolerance"):
            faults.append(f"utilization {frozen:.3f} without the memory test and the spares, the outline was sized "
                          f"for {target} within {floorplan['utilization_tolerance']}")
        print(f"utilization {utilization:.3f} ({used:,.0f} um2), memory test {memory_test:,.0f} um2, spares "
              f"{spare_area:,.0f} um2, {frozen:.3f} without them")
    else:
        print(f"utilization not checked on the final layout, which holds fill, clock tree and hold cells "
              f"({utilization:.3f} with them)")

    # macros and their halos
    halo = number(floorplan, "macro_halo")
    planned = dict(zip(floorplan["macro_orientations"][0::2], floorplan["macro_orientations"][1::2]))
    macros = {name: component for name, component in layout.components.items()
              if component[0] in floorplan["macro_masters"]}
    if set(macros) != set(planned):
        faults.append(f"macros {sorted(macros)} against the plan's {sorted(planned)}")

    # lower edges of the SRAMs in cell rows, which set the bands
    row_height = number(floorplan, "row_height")
    if not isinstance(floorplan["macro_rows"], list):
        raise ValueError("macro_rows is not a list")
    planned_rows = dict(zip(floorplan["macro_rows"][0::2], floorplan["macro_rows"][1::2]))
    if len(floorplan["macro_rows"]) % 2 or set(planned_rows) != set(planned):
        faults.append(f"macro rows given for {sorted(planned_rows)}, the plan's macros are {sorted(planned)}")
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
        rows = round((outline_box[1] - core[1]) / row_height, 2)
        if name in planned_rows and rows != int(planned_rows[name]):
            faults.append(f"macro {name} stands on row {rows:g} above the core's lower edge, planned row "
                          f"{planned_rows[name]}")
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
    top = limits["routing"]["top_layer"]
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

    check_spares(layout, sizes, directions, core, flops, faults, placed_layout, patch)
    if placed_layout is not None:
        compare_spares(layout, placed_layout, faults)


def centre(component, sizes):
    master, x, y, orientation = component
    cell = box(master, x, y, orientation, sizes)
    return ((cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2)


def find_bands(layout, sizes, core):
    """Strips of rows between the rows of SRAMs, then the rows beside each SRAM row that leaves part of the
    core's width open, each as (y0, y1, x0, x1)."""
    floorplan = settings.read("floorplan")
    halo = settings.number(floorplan, "macro_halo")
    spans = []
    for master, x, y, orientation in layout.components.values():
        if master in floorplan["macro_masters"] and x is not None:
            outline_box = box(master, x, y, orientation, sizes)
            span = [outline_box[1] - halo, outline_box[3] + halo, outline_box[0] - halo, outline_box[2] + halo]
            for other in [other for other in spans if other[0] < span[1] and span[0] < other[1]]:
                spans.remove(other)
                span = [min(span[0], other[0]), max(span[1], other[1]), min(span[2], other[2]),
                        max(span[3], other[3])]
            spans.append(span)
    spans.sort()

    # a strip counts only where it is a row high and holds rows, which leaves out the gap under the window store
    row_height = settings.number(floorplan, "row_height")
    dbu = layout.dbu

    def holds_rows(y0, y1, x0, x1):
        rows = [row for row in layout.rows if y0 - 1e-6 <= row[1] / dbu < y1
                and row[0] / dbu < x1 and x0 < (row[0] + row[2] * row[4]) / dbu]
        return y1 - y0 >= row_height - 1e-6 and x1 > x0 and rows

    bands = []
    below = [core[1], core[1], core[0], core[2]]
    for above in spans + [[core[3], core[3], core[0], core[2]]]:
        y0, y1 = below[1], above[0]
        x0, x1 = max(below[2], above[2], core[0]), min(below[3], above[3], core[2])
        if holds_rows(y0, y1, x0, x1):
            bands.append((y0, y1, x0, x1))
        below = above

    # An SRAM row short of the core's width has the rows on its open side as a band of its own, from the
    # full-width SRAM row or core edge below it to the one above. These bands follow the strips, which keep
    # their numbers.
    walls = [[core[1], core[1]], [core[3], core[3]]]
    walls += [span[:2] for span in spans if span[2] <= core[0] + 1e-6 and span[3] >= core[2] - 1e-6]
    for span in spans:
        if span[:2] in walls:
            continue
        middle = (span[0] + span[1]) / 2
        y0 = max(wall[1] for wall in walls if wall[1] <= middle)
        y1 = min(wall[0] for wall in walls if wall[0] >= middle)
        for x0, x1 in ((core[0], span[2]), (span[3], core[2])):
            if holds_rows(y0, y1, x0, x1) and (y0, y1, x0, x1) not in bands:
                bands.append((y0, y1, x0, x1))
    return bands


def band_of(point, bands):
    for index, (y0, y1, x0, x1) in enumerate(bands):
        if y0 <= point[1] < y1 and x0 <= point[0] < x1:
            return index
    return None


def trace(layout, directions, terminal_nets, net, port, allowed):
    """None if the net comes from the port through allowed cells with an even count of inverters, else why not."""
    inversions = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        terminals = layout.nets.get(net, [])
        if ("PIN", port) in terminals:
            return None if inversions % 2 == 0 else f"inverted {inversions} times"
        drivers = [(instance, pin) for instance, pin in terminals if instance in layout.components
                   and directions.get(layout.components[instance][0], {}).get(pin) == "OUTPUT"]
        if len(drivers) != 1:
            return f"net {net} has {len(drivers)} drivers"
        instance, pin = drivers[0]
        master = layout.components[instance][0]
        if not allowed.match(master):
            return f"through {instance} ({master})"
        inversions += master.startswith("sg13g2_inv")
        nets = terminal_nets.get((instance, "A"), [])
        if len(nets) != 1:
            return f"{instance} has {len(nets)} input nets"
        net = nets[0]
    return f"net {net} is in a loop"


def read_patch(path):
    """The patch list as {(instance, pin): (cell, net, serves)}."""
    lines = [line for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    rows = list(csv.reader(lines))
    if not rows or [field.strip() for field in rows[0]] != ["instance", "cell", "pin", "net", "serves"]:
        raise ValueError(f"{path}: no header 'instance,cell,pin,net,serves'")
    entries = {}
    for row in rows[1:]:
        fields = [field.strip() for field in row]
        if len(fields) != 5 or not all(fields[:4]):
            raise ValueError(f"{path}: cannot read the entry {','.join(row)}")
        instance, cell, pin, net, serves = fields
        if (instance, pin) in entries:
            raise ValueError(f"{path}: {instance} {pin} is listed twice")
        entries[(instance, pin)] = (cell, net, serves)
    if not entries:
        raise ValueError(f"{path}: no entries")
    return entries


def check_patch(layout, placed_layout, directions, terminal_nets, patch, faults):
    """Every pin of the patch list on exactly the net that the list gives it."""
    for (instance, pin), (cell, net, serves) in sorted(patch.items()):
        if instance not in layout.components:
            faults.append(f"patch: {instance} is not in the layout")
            continue
        master = layout.components[instance][0]
        if master != cell:
            faults.append(f"patch: {instance} is {master}, the list says {cell}")
            continue
        if pin not in directions.get(master, {}):
            faults.append(f"patch: {master} has no signal pin {pin} ({instance})")
            continue

        # a new net by its own name, a pin's net as the layout has it, or a base net by name
        if net.startswith("new:"):
            wanted = net[len("new:"):]
            if wanted in placed_layout.nets:
                faults.append(f"patch: the new net {wanted} of {instance} {pin} is a net of the placed layout")
                continue
        elif "/" in net:
            other, other_pin = net.rsplit("/", 1)
            if (other, other_pin) in patch:
                faults.append(f"patch: {instance} {pin} refers to {net}, which the patch moves itself")
                continue
            found = terminal_nets.get((other, other_pin), [])
            if len(found) != 1:
                faults.append(f"patch: {instance} {pin} refers to {net}, which is on {len(found)} nets")
                continue
            wanted = found[0]
        else:
            wanted = net
        nets = terminal_nets.get((instance, pin), [])
        if nets != [wanted]:
            given = wanted if wanted == net else f"{wanted} ({net})"
            faults.append(f"patch: {instance} {pin} is on {' '.join(nets) or 'no net'}, the list gives {given}")


def check_spares(layout, sizes, directions, core, flops, faults, placed_layout=None, patch=None):
    spares = settings.read("spares")
    scan = settings.read("scan")
    number = settings.number
    loads_max = int(spares["spare_tie_loads_max"])
    wire_max = number(spares, "spare_tie_wire_max")
    twins = set(scan["scan_twins"][1::2])
    free_pins = set(spares["spare_flop_free_pins"])
    high_pins = set(spares["spare_flop_high_pins"])
    tie_masters = {"high": spares["spare_tie_high"], "low": spares["spare_tie_low"]}
    tie_kinds = {"high": "tiehi", "low": "tielo"}

    # the list of one group, with the level of every tied input
    listed = {}
    tied = {}
    inputs = {"high": 0, "low": 0}
    cells = spares["spare_cells"]
    for name, master, count, level in zip(cells[0::4], cells[1::4], cells[2::4], cells[3::4]):
        if master not in directions:
            faults.append(f"spare cell {master} is in no LEF")
            continue
        for index in range(int(count)):
            listed[f"{name}_{index}"] = master
        tied[master] = {}
        for pin, direction in directions[master].items():
            if direction != "INPUT" or (master in twins and pin in free_pins):
                continue
            tied[master][pin] = "high" if level == "high" or (master in twins and pin in high_pins) else "low"
            inputs[tied[master][pin]] += int(count)
    for level, kind in tie_kinds.items():
        for index in range(-(-inputs[level] // loads_max)):
            listed[f"{kind}_{index}"] = tie_masters[level]

    # groups as found, by name
    groups = {}
    for name in layout.components:
        match = SPARE.match(name)
        if match:
            groups.setdefault(match.group(1), {})[f"{match.group(2)}_{match.group(3)}"] = name
        elif name.startswith("spare"):
            faults.append(f"{name} has no spare cell's name")
    terminal_nets = {}
    for net, terminals in layout.nets.items():
        for terminal in terminals:
            terminal_nets.setdefault(terminal, []).append(net)
    rails = {}
    for net, terminals in layout.special_nets.items():
        for terminal in terminals:
            rails[terminal] = net

    # used spares of a metal-only change, whose listed pins leave the tie and open checks
    moved_pins = set(patch or {})
    used = {instance for instance, _ in moved_pins if SPARE.match(instance)}
    if patch is not None:
        check_patch(layout, placed_layout, directions, terminal_nets, patch, faults)
        print(f"used spares: {len(used)} in {len({SPARE.match(name).group(1) for name in used})} groups")
        for name in sorted(used):
            match = SPARE.match(name)
            serves = list(dict.fromkeys(entry[2] for (instance, _), entry in patch.items() if instance == name))
            print(f"  group {match.group(1)}  {name}  {match.group(2)}  {'; '.join(serves)}")
        for instance, pin in sorted(moved_pins):
            if instance not in used:
                print(f"  not a spare: {instance} {pin} to {patch[(instance, pin)][1]}")

    complete = {}
    tie_nets = []
    for group, members in sorted(groups.items()):
        whole = True
        for key in sorted(set(listed) - set(members)):
            faults.append(f"spare group {group} lacks {key}")
            whole = False
        for key in sorted(set(members) - set(listed)):
            faults.append(f"spare group {group} holds {members[key]}, which the list does not name")
            whole = False
        for key, name in sorted(members.items()):
            master = layout.components[name][0]
            if key in listed and master != listed[key]:
                faults.append(f"{name} is {master}, the list says {listed[key]}")
                whole = False
            if layout.status.get(name) != "FIXED":
                faults.append(f"{name} is {layout.status.get(name, 'unplaced')}, not FIXED")
            if layout.components[name][1] is None or master not in sizes:
                whole = False

        # tied inputs, each on a tie cell of its own group at its level
        ties = {name: level for level, kind in tie_kinds.items() for key, name in members.items()
                if key.startswith(kind + "_") and layout.components[name][0] == tie_masters[level]}
        for key, name in sorted(members.items()):
            master = layout.components[name][0]
            for pin, level in tied.get(master, {}).items():
                if (name, pin) in moved_pins:
                    continue
                nets = terminal_nets.get((name, pin), [])
                if (name, pin) in rails:
                    faults.append(f"{name} {pin} is tied to the rail {rails[(name, pin)]}")
                elif not nets:
                    faults.append(f"{name} {pin} is on no net")
                elif len(nets) > 1 or not [instance for instance, _ in layout.nets[nets[0]]
                                           if ties.get(instance) == level]:
                    unlisted = ", and the patch does not name it" if patch is not None else ""
                    faults.append(f"{name} {pin} is on {' '.join(nets)}, not on a tie-{level} cell of its group"
                                  f"{unlisted}")

        # tie nets: loads of the own group and level only, within the load and wire limits
        for tie, level in sorted(ties.items()):
            outputs = [pin for pin, direction in directions[tie_masters[level]].items() if direction == "OUTPUT"]
            nets = [net for pin in outputs for net in terminal_nets.get((tie, pin), [])]
            if len(nets) != 1:
                faults.append(f"{tie} drives {len(nets)} nets")
                continue
            net = nets[0]
            if not re.fullmatch(rf"spare{group}_{level}_\d+", net):
                faults.append(f"{tie} drives {net}, which is not a tie net of its group")
            terminals = [terminal for terminal in layout.nets[net] if terminal[0] != tie]
            for instance, pin in terminals:
                master = layout.components.get(instance, (None,))[0]
                if instance not in members.values() or tied.get(master, {}).get(pin) != level:
                    faults.append(f"tie net {net} reaches {instance} {pin}")
            if len(terminals) > loads_max:
                faults.append(f"tie net {net} drives {len(terminals)} inputs, more than {loads_max}")
            points = [centre(layout.components[instance], sizes) for instance in [tie] + [t[0] for t in terminals]
                      if instance in layout.components and layout.components[instance][1] is not None]
            wire = (max(p[0] for p in points) - min(p[0] for p in points)
                    + max(p[1] for p in points) - min(p[1] for p in points))
            if wire > wire_max:
                faults.append(f"tie net {net} spans {wire:.1f} um, more than {wire_max}")
            tie_nets.append((len(terminals), wire))

        # outputs open, but the flip-flops' scan output; flip-flops on the ungated clock and on scan_en
        for key, name in sorted(members.items()):
            master = layout.components[name][0]
            if name in ties:
                continue
            for pin, direction in directions.get(master, {}).items():
                if direction != "OUTPUT" or (master in twins and pin == scan["scan_output_pin"]):
                    continue
                if (name, pin) in moved_pins:
                    continue
                if terminal_nets.get((name, pin)) or (name, pin) in rails:
                    faults.append(f"{name} {pin} is connected")
            if master in twins:
                for pin, port, allowed in ((scan["scan_enable_pin"], scan["scan_enable_port"], PASS_THROUGH),
                                           ("CLK", spares["spare_clock_port"], CLOCK_BUFFERS)):
                    nets = terminal_nets.get((name, pin), [])
                    if len(nets) != 1:
                        faults.append(f"{name} {pin} is on {len(nets)} nets")
                        continue
                    reason = trace(layout, directions, terminal_nets, nets[0], port, allowed)
                    if reason:
                        faults.append(f"{name} {pin} is not driven from {port} by buffers alone: {reason}")
        if whole:
            points = [centre(layout.components[name], sizes) for name in members.values()]
            complete[group] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    wanted = int(spares["spare_groups"])
    if len(complete) < wanted:
        faults.append(f"{len(complete)} complete spare groups, {wanted} planned")

    # every group in a band, and every other scan flip-flop in reach of one in its own band
    bands = find_bands(layout, sizes, core)
    homes = {}
    for group, point in sorted(complete.items()):
        band = band_of(point, bands)
        if band is None:
            faults.append(f"spare group {group} stands at ({point[0]:.2f}, {point[1]:.2f}) um, in no band")
        else:
            homes.setdefault(band, []).append(point)
    reach = number(spares, "spare_reach")
    worst = {}
    for flop in sorted(flops):
        if SPARE.match(flop) or layout.components[flop][1] is None:
            continue
        point = centre(layout.components[flop], sizes)
        band = band_of(point, bands)
        if band is None:
            faults.append(f"flip-flop {flop} at ({point[0]:.2f}, {point[1]:.2f}) um lies in no band")
            continue
        distance = min((abs(point[0] - x) + abs(point[1] - y) for x, y in homes.get(band, [])), default=math.inf)
        if distance > reach:
            faults.append(f"flip-flop {flop} has no spare group within {reach} um in its band "
                          f"(nearest {distance:.1f} um)")
        count, far = worst.get(band, (0, (-1.0, "")))
        worst[band] = (count + 1, max(far, (distance, flop)))
    for index, (y0, y1, x0, x1) in enumerate(bands):
        count, (distance, flop) = worst.get(index, (0, (0.0, "none")))
        print(f"band {y0:.2f} to {y1:.2f} um, x {x0:.2f} to {x1:.2f}: {count} flip-flops, "
              f"{len(homes.get(index, []))} spare groups, farthest {distance:.1f} um ({flop})")
    if patch is not None:
        kinds = cells[0::4]
        report_spares_left(layout, sizes, bands, flops, used, kinds, reach)
    most = max((loads for loads, _ in tie_nets), default=0)
    longest = max((wire for _, wire in tie_nets), default=0.0)
    print(f"spare groups: {len(groups)} found, {len(complete)} complete; {len(tie_nets)} tie nets, at most {most} "
          f"loads and {longest:.1f} um")


def report_spares_left(layout, sizes, bands, flops, used, kinds, reach):
    """Reach of the unused spares of each kind, and the places that lost a kind within the reach."""
    left = {}
    for name, component in layout.components.items():
        match = SPARE.match(name)
        if match and match.group(2) in kinds and name not in used and component[1] is not None:
            point = centre(component, sizes)
            left.setdefault((match.group(2), band_of(point, bands)), []).append(point)
    farthest = {kind: (0.0, "none") for kind in kinds}
    lacking = {}
    for flop in sorted(flops):
        if SPARE.match(flop) or layout.components[flop][1] is None:
            continue
        point = centre(layout.components[flop], sizes)
        band = band_of(point, bands)
        if band is None:
            continue
        for kind in kinds:
            distance = min((abs(point[0] - x) + abs(point[1] - y) for x, y in left.get((kind, band), [])),
                           default=math.inf)
            farthest[kind] = max(farthest[kind], (distance, flop))
            if distance > reach:
                lacking.setdefault((band, kind), []).append((point[0], distance))

    print("reach of the unused spares, farthest flip-flop from the nearest of each kind in its band:")
    for kind in kinds:
        distance, flop = farthest[kind]
        print(f"  {kind}: {distance:.1f} um ({flop})")

    # regions as x ranges of the flip-flops that lack a kind, split where their gap in x exceeds the reach
    regions = []
    for (band, kind), points in lacking.items():
        points.sort()
        start = 0
        for index in range(1, len(points) + 1):
            if index == len(points) or points[index][0] - points[index - 1][0] > reach:
                part = points[start:index]
                regions.append((band, part[0][0], part[-1][0], kind, len(part), max(p[1] for p in part)))
                start = index
    print(f"regions whose flip-flops lack a kind of spare within {reach:.0f} um: {len(regions) or 'none'}")
    for band, x0, x1, kind, count, distance in sorted(regions):
        y0, y1 = bands[band][0], bands[band][1]
        print(f"  band {y0:.2f} to {y1:.2f} um, x {x0:.2f} to {x1:.2f} um: {count} flip-flops without {kind} "
              f"(farthest {distance:.1f} um)")


def compare_spares(layout, placed_layout, faults):
    before = {name: component for name, component in placed_layout.components.items() if SPARE.match(name)}
    after = {name: component for name, component in layout.components.items() if SPARE.match(name)}
    for name in sorted(set(before) - set(after)):
        faults.append(f"{name} of the placed layout is missing")
    for name in sorted(set(after) - set(before)):
        faults.append(f"{name} is not in the placed layout")
    moved = 0
    for name in sorted(set(before) & set(after)):
        if after[name] != before[name]:
            faults.append(f"{name} is {after[name][0]} at ({after[name][1]}, {after[name][2]}) {after[name][3]}, "
                          f"placed as {before[name][0]} at ({before[name][1]}, {before[name][2]}) {before[name][3]}")
            moved += 1
    print(f"spares against the placed layout: {len(before)} placed, {len(after)} final, {moved} changed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", metavar="DIR", required=True, help="the configuration's settings folder")
    parser.add_argument("--limits", metavar="FILE", required=True, help="the configuration's limits")
    parser.add_argument("--final", metavar="PLACED_DEF", help="check a final DEF, with its spares against this one")
    parser.add_argument("--patch", metavar="PATCH_CSV", help="with --final, the list of spare pins that a "
                        "metal-only change moves")
    parser.add_argument("def_file")
    parser.add_argument("lef", nargs="+")
    args = parser.parse_args()
    if args.patch and not args.final:
        parser.error("--patch needs --final")
    try:
        settings.use(args.settings)
        limits = tomllib.loads(Path(args.limits).read_text())
        layout = Def(args.def_file)
        placed_layout = Def(args.final) if args.final else None
        sizes, directions = read_lef(args.lef)
        patch = read_patch(args.patch) if args.patch else None
    except (OSError, ValueError, AttributeError) as error:
        print(f"check_floorplan: cannot read the settings, the limits, the layout or the patch list: {error}")
        return 2
    faults = []
    try:
        check(layout, sizes, directions, limits, faults, placed_layout, patch)
    except (OSError, ValueError, KeyError) as error:
        print(f"check_floorplan: cannot read a setting or the layout: {error!r}")
        return 2
    for fault in faults[:50]:
        print(f"FAIL {fault}")
    if len(faults) > 50:
        print(f"FAIL and {len(faults) - 50} more")
    print("floorplan check: " + ("fail" if faults else "pass"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
