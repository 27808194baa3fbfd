#!/usr/bin/env python3
"""Checks every entry of a metal patch list against the base layout before the patch is applied.

Exits 1 with one line for each fault, naming the entry's line, and 2 if the list or the layout cannot be read.
"""

import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))

import settings  # noqa: E402
from check_floorplan import SPARE, Def, band_of, centre, find_bands, read_lef  # noqa: E402

COLUMNS = ["instance", "cell", "pin", "net", "serves"]
# the kit Liberty's default_max_fanout
FANOUT_MAX = 8
FUNCTION_RESET = "u_reset_sync.u_bypass"
TEST_RESET = "u_test_reset_sync.u_bypass"
RESET_BUFFERS = re.compile(r"sg13g2_buf_")
SCAN_PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate|inv)")
TIE_NET = re.compile(r"spare(\d\d)_(high|low)_\d+$")
TIE_KINDS = ("tiehi", "tielo")


class Entry:
    def __init__(self, line, instance, cell, pin, net, serves):
        self.line = line
        self.instance = instance.replace("\\", "")
        self.cell = cell
        self.pin = pin
        self.net_text = net.replace("\\", "")
        self.serves = serves
        self.spare = None
        self.direction = None
        # the net after the patch: ("new", name) or ("base", name)
        self.net = None


def read_patch(path):
    """Entries of the list, and a fault for each line that cannot be read."""
    entries = []
    faults = []
    header = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in next(csv.reader([line]))]
        if not header:
            if fields != COLUMNS:
                faults.append(f"line {number}: header {','.join(fields)}, expected {','.join(COLUMNS)}")
            header = True
            continue
        if len(fields) != len(COLUMNS) or not all(fields[:4]):
            faults.append(f"line {number}: cannot read '{line}'")
            continue
        entries.append(Entry(number, *fields))
    if not header:
        faults.append(f"{path}: no header line")
    return entries, faults


def macro_pins(paths, masters):
    """Centre of each signal pin's shapes, in the macro's own coordinates."""
    pins = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", Path(path).read_text(), re.M | re.S):
            if name not in masters:
                continue
            pins[name] = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
                rects = [[float(value) for value in rect]
                         for rect in re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin_body)]
                if rects:
                    pins[name][pin] = ((min(r[0] for r in rects) + max(r[2] for r in rects)) / 2,
                                       (min(r[1] for r in rects) + max(r[3] for r in rects)) / 2)
    return pins


class Base:
    def __init__(self, def_file, lefs):
        self.layout = Def(def_file)
        self.sizes, self.directions = read_lef(lefs)
        floorplan = settings.read("floorplan")
        self.macro_masters = set(floorplan["macro_masters"])
        self.macro_pins = macro_pins(lefs, self.macro_masters)
        self.reach = settings.number(floorplan, "macro_halo") + settings.number(floorplan, "row_height")

        # terminals to nets
        self.terminal_nets = {}
        for net, terminals in self.layout.nets.items():
            for terminal in terminals:
                self.terminal_nets.setdefault(terminal, []).append(net)

        # core and bands, as the floorplan check finds them
        dbu = self.layout.dbu
        rows = self.layout.rows
        core = (min(row[0] for row in rows) / dbu, min(row[1] for row in rows) / dbu,
                max(row[0] + row[2] * row[4] for row in rows) / dbu,
                max(row[1] for row in rows) / dbu + settings.number(floorplan, "row_height"))
        self.bands = find_bands(self.layout, self.sizes, core)

        # spare cells by kind, from the flow's spare settings
        spares = settings.read("spares")
        scan = settings.read("scan")
        self.flop_masters = set(scan["scan_twins"][1::2])
        self.flop_free_pins = set(spares["spare_flop_free_pins"])
        self.flop_reset_pins = set(spares["spare_flop_high_pins"])
        self.scan_data_pin = scan["scan_data_pin"]
        self.scan_output_pin = scan["scan_output_pin"]
        self.scan_out_port = scan["scan_out_port"]

    def master(self, instance):
        return self.layout.components[instance][0]

    def output_pins(self, instance):
        return [pin for pin, direction in self.directions.get(self.master(instance), {}).items()
                if direction == "OUTPUT"]

    def is_output(self, terminal):
        instance, pin = terminal
        return instance != "PIN" and self.directions.get(self.master(instance), {}).get(pin) == "OUTPUT"

    def tree(self, root):
        """Nets reached from the root's output through buffers."""
        nets = [net for pin in self.output_pins(root) for net in self.terminal_nets.get((root, pin), [])]
        reached = set()
        while nets:
            net = nets.pop()
            if net in reached:
                continue
            reached.add(net)
            for instance, pin in self.layout.nets[net]:
                if instance != "PIN" and RESET_BUFFERS.match(self.master(instance)) and not self.is_output((instance,
                                                                                                            pin)):
                    nets.extend(net for out in self.output_pins(instance)
                                for net in self.terminal_nets.get((instance, out), []))
        return reached

    def scan_loads(self, net):
        """Loads of a scan flip-flop's output, past buffers and delay cells: scan data pins and ports only."""
        found = []
        nets = [net]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.layout.nets[net]:
                if self.is_output((instance, pin)):
                    continue
                if instance == "PIN":
                    found.append((instance, pin))
                elif SCAN_PASS_THROUGH.match(self.master(instance)):
                    nets.extend(net for out in self.output_pins(instance)
                                for net in self.terminal_nets.get((instance, out), []))
                else:
                    found.append((instance, pin))
        return found

    def point(self, terminal):
        instance, pin = terminal
        if instance == "PIN":
            place = self.layout.pins.get(pin)
            return place and place[1:]
        master, x, y, orientation = self.layout.components[instance]
        if x is None:
            return None
        if master not in self.macro_masters:
            return centre(self.layout.components[instance], self.sizes)
        local = self.macro_pins.get(master, {}).get(pin)
        width, height = self.sizes[master]
        flips = {"N": (False, False), "S": (True, True), "FN": (True, False), "FS": (False, True)}
        if local is None or orientation not in flips:
            return None
        flip_x, flip_y = flips[orientation]
        return (x + (width - local[0] if flip_x else local[0]), y + (height - local[1] if flip_y else local[1]))

    def band(self, terminal):
        """Band of a pin; a port or a macro pin counts in the band that it faces across the die edge or halo."""
        point = self.point(terminal)
        if point is None:
            return None
        index = band_of(point, self.bands)
        if index is not None:
            return index
        near = [(min(abs(point[1] - y0), abs(point[1] - y1)), index)
                for index, (y0, y1, x0, x1) in enumerate(self.bands) if x0 <= point[0] < x1]
        near = [item for item in near if item[0] <= self.reach]
        return min(near)[1] if near else None

    def band_name(self, index):
        if index is None:
            return "no band"
        y0, y1, x0, x1 = self.bands[index]
        return f"the band at y {y0:.2f} to {y1:.2f} um"


def resolve(base, entry, faults):
    """Sets the entry's role and its net after the patch."""
    components = base.layout.components
    if entry.instance not in components:
        faults.append(f"line {entry.line}: instance {entry.instance} is not in the base layout")
        return False
    master = base.master(entry.instance)
    if entry.cell != master:
        faults.append(f"line {entry.line}: {entry.instance} is {master}, the entry says {entry.cell}")
    entry.direction = base.directions.get(master, {}).get(entry.pin)
    if entry.pin not in base.directions.get(master, {}):
        faults.append(f"line {entry.line}: {master} has no signal pin {entry.pin}")
        return False
    match = SPARE.match(entry.instance)
    if match and match.group(2) in TIE_KINDS:
        faults.append(f"line {entry.line}: {entry.instance} is a tie cell of a spare group, not a spare")
        return False
    entry.spare = match

    text = entry.net_text
    if text.startswith("new:"):
        if not text[4:]:
            faults.append(f"line {entry.line}: new net without a name")
            return False
        if text[4:] in base.layout.nets:
            faults.append(f"line {entry.line}: new net {text[4:]} has the name of a base net")
            return False
        entry.net = ("new", text[4:])
    elif text in base.layout.nets:
        entry.net = ("base", text)
    elif "/" in text:
        instance, _, pin = text.rpartition("/")
        nets = base.terminal_nets.get((instance, pin), [])
        if instance not in components:
            faults.append(f"line {entry.line}: {text} does not resolve, {instance} is not in the base layout")
            return False
        if len(nets) != 1:
            faults.append(f"line {entry.line}: {text} does not resolve, the pin is on {len(nets)} base nets")
            return False
        entry.net = ("base", nets[0])
    else:
        faults.append(f"line {entry.line}: net {text} is not in the base layout")
        return False

    # roles: a spare input joins a net, a spare output drives a new net, a base input moves to a new net
    if entry.direction not in ("INPUT", "OUTPUT"):
        faults.append(f"line {entry.line}: {entry.instance} {entry.pin} is {entry.direction}, neither input nor "
                      "output")
        return False
    if entry.spare and master in base.flop_masters and entry.pin in base.flop_free_pins | {base.scan_output_pin}:
        faults.append(f"line {entry.line}: {entry.pin} of spare flip-flop {entry.instance} stays on its clock or scan "
                      f"chain, whose output is read as {entry.instance}/{base.scan_output_pin}")
        return False
    if entry.spare:
        if entry.direction == "OUTPUT" and entry.net[0] != "new":
            faults.append(f"line {entry.line}: output {entry.pin} of spare {entry.instance} would drive the base net "
                          f"{entry.net[1]}, a spare output drives only a new net")
            return False
    elif entry.direction == "OUTPUT":
        faults.append(f"line {entry.line}: {entry.instance} {entry.pin} is the output of a base cell, whose net "
                      "would lose its driver")
        return False
    elif entry.net[0] != "new":
        faults.append(f"line {entry.line}: {entry.instance} is no spare cell, and a base cell's pin moves only to a "
                      "new net")
        return False
    return True


def check_unused(base, instance, line, faults):
    """A spare in the base: inputs on its group's tie nets, outputs open but a flip-flop's scan output."""
    group = SPARE.match(instance).group(1)
    master = base.master(instance)
    flop = master in base.flop_masters
    for pin, direction in sorted(base.directions.get(master, {}).items()):
        nets = base.terminal_nets.get((instance, pin), [])
        if direction == "INPUT" and not (flop and pin in base.flop_free_pins):
            tie = len(nets) == 1 and TIE_NET.match(nets[0])
            if not tie or tie.group(1) != group:
                faults.append(f"line {line}: spare {instance} is in use in the base layout, its {pin} is on "
                              f"{' '.join(nets) or 'no net'}, not on a tie net of group {group}")
        elif direction == "OUTPUT" and flop and pin == base.scan_output_pin:
            if len(nets) != 1:
                faults.append(f"line {line}: spare {instance} {pin} is on {len(nets)} nets, not on its scan chain")
                continue
            others = [(other, other_pin) for other, other_pin in base.scan_loads(nets[0])
                      if (other, other_pin) != (instance, pin)
                      and other_pin != base.scan_data_pin
                      and not (other == "PIN" and other_pin.startswith(base.scan_out_port + "["))]
            if others:
                faults.append(f"line {line}: spare {instance} is in use in the base layout, its {pin} reaches "
                              f"{others[0][0]} {others[0][1]} beside the scan chain")
        elif direction == "OUTPUT" and nets:
            faults.append(f"line {line}: spare {instance} is in use in the base layout, its {pin} drives {nets[0]}")


def check(base, entries):
    faults = []
    usable = [entry for entry in entries if resolve(base, entry, faults)]

    # every pin once
    first = {}
    for entry in entries:
        key = (entry.instance, entry.pin)
        if key in first:
            faults.append(f"line {entry.line}: {entry.instance} {entry.pin} appears again, first on line "
                          f"{first[key]}")
        else:
            first[key] = entry.line
    for entry in usable:
        instance, _, pin = entry.net_text.rpartition("/")
        if instance and entry.net_text not in base.layout.nets and (instance, pin) in first:
            faults.append(f"line {entry.line}: {entry.net_text} is a pin that the patch moves itself, on line "
                          f"{first[(instance, pin)]}")

    # spares, and flip-flops read through a reference
    used = {}
    for entry in usable:
        if entry.spare:
            used.setdefault(entry.instance, []).append(entry)
    references = {}
    for entry in usable:
        instance = entry.net_text.rpartition("/")[0]
        if "/" in entry.net_text and SPARE.match(instance) and entry.net_text not in base.layout.nets:
            references.setdefault(instance, []).append(entry)
    for instance in sorted(set(used) | set(references)):
        check_unused(base, instance, min(entry.line for entry in used.get(instance, []) + references.get(instance, [])),
                     faults)

    # flip-flops: data and the function's reset
    function_reset = base.tree(FUNCTION_RESET) if FUNCTION_RESET in base.layout.components else set()
    test_reset = base.tree(TEST_RESET) if TEST_RESET in base.layout.components else set()
    if not function_reset:
        faults.append(f"the base layout has no reset tree from {FUNCTION_RESET}, so no reset can be checked")
    for instance in sorted(set(used) | set(references)):
        if base.master(instance) not in base.flop_masters:
            continue
        line = min(entry.line for entry in used.get(instance, []) + references.get(instance, []))
        pins = {entry.pin: entry for entry in used.get(instance, [])}
        data_pins = [pin for pin, direction in base.directions[base.master(instance)].items()
                     if direction == "INPUT" and pin not in base.flop_free_pins | base.flop_reset_pins]
        for pin in data_pins:
            if pin not in pins:
                faults.append(f"line {line}: spare flip-flop {instance} is used without an entry for {pin}, which "
                              "stays on its tie cell")
        for pin in sorted(base.flop_reset_pins):
            entry = pins.get(pin)
            if entry is None:
                faults.append(f"line {line}: spare flip-flop {instance} is used without an entry for {pin}, so "
                              f"its {pin} stays on its tie cell")
                continue
            kind, net = entry.net
            if kind == "base" and net in function_reset:
                continue
            if kind == "base" and net in test_reset:
                reason = f"a net of the memory test's reset (from {TEST_RESET})"
            elif kind == "base" and TIE_NET.match(net):
                reason = "a tie net"
            else:
                reason = "no net of the function's reset tree"
            faults.append(f"line {entry.line}: {pin} of {instance} joins {net}, {reason}; it must join the "
                          f"function's reset from {FUNCTION_RESET} through buffers")

    # a used spare drives something
    for instance, spare_entries in sorted(used.items()):
        if base.master(instance) in base.flop_masters:
            if instance not in references:
                faults.append(f"line {spare_entries[0].line}: spare flip-flop {instance} is read by no entry")
        elif not [entry for entry in spare_entries if entry.direction == "OUTPUT"]:
            faults.append(f"line {spare_entries[0].line}: spare {instance} takes inputs but drives nothing")

    # nets after the patch
    gained = {}
    lost = {}
    for entry in usable:
        terminal = (entry.instance, entry.pin)
        for net in base.terminal_nets.get(terminal, []):
            if ("base", net) != entry.net:
                lost.setdefault(net, []).append((entry, terminal))
        if entry.net[0] == "new" or terminal not in base.layout.nets[entry.net[1]]:
            gained.setdefault(entry.net, []).append((entry, terminal))
    changed = {}
    for net in lost:
        changed.setdefault(("base", net), [])
    for key in gained:
        changed.setdefault(key, [])
    for key in changed:
        kind, net = key
        removed = {terminal for _, terminal in lost.get(net, [])} if kind == "base" else set()
        kept = [terminal for terminal in (base.layout.nets[net] if kind == "base" else []) if terminal not in removed]
        changed[key] = (kept, gained.get(key, []))

    for (kind, net), (kept, added) in sorted(changed.items()):
        terminals = kept + [terminal for _, terminal in added]
        lines = [entry.line for entry, _ in added] or [entry.line for entry, _ in lost.get(net, [])]
        drivers = [terminal for terminal in terminals if base.is_output(terminal)]
        ports = [terminal for terminal in terminals if terminal[0] == "PIN"]
        loads = len(terminals) - len(drivers) - (1 if ports and not drivers else 0)
        if kind == "new":
            if len(drivers) != 1:
                faults.append(f"line {min(lines)}: new net {net} has {len(drivers)} drivers")
            if loads < 1:
                faults.append(f"line {min(lines)}: new net {net} has no load")
        if loads > FANOUT_MAX:
            faults.append(f"line {max(lines)}: net {net} ends with {loads} loads, more than the fanout limit of "
                          f"{FANOUT_MAX}")

        # one band: the pins that stay, or the new net's driver, set the band
        anchors = kept if kept else [terminal for _, terminal in added if base.is_output(terminal)] or terminals[:1]
        anchor_bands = {base.band(terminal) for terminal in anchors}
        if len(anchor_bands) != 1 or None in anchor_bands:
            where = ", ".join(sorted(base.band_name(band) for band in anchor_bands if band is not None))
            faults.append(f"line {min(lines)}: net {net} has pins in {where or 'no band'}"
                          + (" and outside the bands" if None in anchor_bands and where else "")
                          + ", across an SRAM row")
            continue
        band = anchor_bands.pop()
        for entry, terminal in added:
            spare_band = base.band(terminal)
            if spare_band != band:
                faults.append(f"line {entry.line}: {entry.instance} stands in {base.band_name(spare_band)}, "
                              f"across an SRAM row from the other pins of net {net} in {base.band_name(band)}")
    faults.sort(key=lambda fault: int(re.match(r"line (\d+)", fault).group(1)) if fault.startswith("line ") else 0)
    return faults, used, changed, gained, lost


def summary(used, changed, gained, lost):
    lines = []
    groups = {}
    kinds = {}
    for instance in used:
        match = SPARE.match(instance)
        groups.setdefault(match.group(1), []).append(f"{match.group(2)}_{match.group(3)}")
        kinds[match.group(2)] = kinds.get(match.group(2), 0) + 1
    lines.append(f"spares used: {len(used)} in {len(groups)} groups")
    for group, names in sorted(groups.items()):
        lines.append(f"  group {group}: {' '.join(sorted(names))}")
    lines.append("  by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))

    def change(net):
        plus = len(gained.get(("base", net), []))
        minus = len(lost.get(net, []))
        counts = " ".join(([f"+{plus}"] if plus else []) + ([f"-{minus}"] if minus else []))
        return f"{net} ({counts})"

    base_nets = sorted(net for kind, net in changed if kind == "base" and not TIE_NET.match(net))
    tie_nets = sorted(net for kind, net in changed if kind == "base" and TIE_NET.match(net))
    new_nets = sorted(net for kind, net in changed if kind == "new")
    lines.append(f"nets changed: {len(changed)}")
    lines.append(f"  base nets that gain or lose a pin ({len(base_nets)}): {' '.join(map(change, base_nets))}")
    lines.append(f"  tie nets that lose a pin ({len(tie_nets)}): {' '.join(map(change, tie_nets))}")
    lines.append(f"  new nets ({len(new_nets)}): {' '.join(new_nets)}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch")
    parser.add_argument("def_file")
    parser.add_argument("lef", nargs="+", help="the cell LEF and the macro LEFs")
    args = parser.parse_args()
    try:
        entries, faults = read_patch(args.patch)
        base = Base(args.def_file, args.lef)
    except (OSError, ValueError, AttributeError, csv.Error) as error:
        print(f"check_patch: cannot read the list or the layout: {error}")
        return 2
    if not entries:
        faults.append(f"{args.patch}: no entries")
    try:
        checked, used, changed, gained, lost = check(base, entries)
    except (KeyError, ValueError, IndexError) as error:
        print(f"check_patch: cannot check the list against the layout: {error!r}")
        return 2
    faults += checked
    for line in summary(used, changed, gained, lost):
        print(line)
    for fault in faults:
        print(f"FAIL {args.patch} {fault}")
    print(f"patch check: {len(entries)} entries, " + (f"{len(faults)} faults, refused" if faults else "pass"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
