#!/usr/bin/env python3
"""Power of a sign-off run by part: SRAM accesses against the kit's tables, units, clock tree and clock gates."""

import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

SRAMS = ("u_sweep0", "u_sweep1", "u_reference", "u_twiddle", "u_window", "u_work0", "u_work1")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


class Unreadable(Exception):
    pass


def read_activity(path):
    activity = {}
    for line in path.read_text().splitlines():
        match = ACTIVITY.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        elif line.startswith("set "):
            raise Unreadable(f"{path}: unread activity line: {line}")
    if "clk_core" not in activity:
        raise Unreadable(f"{path}: no activity on clk_core")
    return activity


def read_instances(path):
    with path.open() as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        raise Unreadable(f"{path}: no instance power")
    return rows


def clock_energies(liberty):
    """Energy in pJ of each A_CLK edge by its when condition, and of an A_DIN edge."""
    text = liberty.read_text()
    start = re.search(r"pin\(A_CLK\)\s*\{", text)
    if not start:
        raise Unreadable(f"{liberty}: no A_CLK pin")
    body = text[start.end():text.index("pin(A_BIST_EN)", start.end())]
    clock = {}
    for when, value in re.findall(r'when : "([^"]+)";\s*rise_power\("scalar"\)\{\s*values \(([\d.]+)\)', body):
        key = frozenset(term.strip() for term in when.split("&"))
        clock[key] = float(value)
    data = re.search(r"pin\(A_DIN\[63:0\]\)(.*?)pin\(A_BIST_EN\)", text, re.S)
    if not data:
        raise Unreadable(f"{liberty}: no A_DIN pin")
    edges = [float(value) for value in re.findall(r'(?:rise|fall)_power\("scalar"\)\{\s*values \(([\d.]+)\)', data.group(1))]
    if len(clock) < 7 or len(edges) != 4:
        raise Unreadable(f"{liberty}: A_CLK or A_DIN power tables not as expected")
    return clock, sum(edges) / 4


def sram_table(activity, seconds, libraries):
    clock_rate = activity["clk_core"][0] / 2
    cycles = clock_rate * seconds
    lines = ["sram          cycles  reads  writes  idle REN  idle    A_DIN edges  read+write  idle  A_DIN   (mW, kit tables)"]
    for name in SRAMS:
        pins = {pin: activity.get(f"{name}.u_ram.{pin}") for pin in ("A_MEN", "A_WEN", "A_REN")}
        if None in pins.values():
            raise Unreadable(f"no activity on the enables of {name}")
        large = activity.get(f"{name}.u_ram.A_ADDR[8]") is not None
        clock, din = libraries["512x64" if large else "64x64"]
        enabled = pins["A_MEN"][1] * cycles
        writes = pins["A_WEN"][1] * cycles
        reads = enabled - writes
        read_high = pins["A_REN"][1] * cycles
        idle = cycles - enabled
        idle_read_high = max(0.0, read_high - reads)
        edges = sum(activity.get(f"{name}.u_ram.A_DIN[{bit}]", (0, 0))[0] for bit in range(64)) * seconds
        read_energy = clock[frozenset(("A_MEN", "A_REN", "!A_WEN"))]
        write_energy = clock[frozenset(("A_MEN", "A_WEN", "!A_REN"))]
        idle_energy = clock[frozenset(("!A_MEN", "!A_WEN", "A_REN"))]
        access_mw = (reads * read_energy + writes * write_energy) / seconds * 1e-9
        idle_mw = idle_read_high * idle_energy / seconds * 1e-9
        din_mw = edges * din / seconds * 1e-9
        lines.append(f"{name:12s} {cycles:7.0f} {reads:6.0f} {writes:7.0f} {idle_read_high:9.0f} {idle:6.0f} "
                     f"{edges:12.0f} {access_mw:11.3f} {idle_mw:5.3f} {din_mw:6.3f}")
    return lines


def kind_of(name, cell):
    if cell.startswith("RM_"):
        return "sram"
    if "sdfrbpq" in cell or "dfrbp" in cell:
        return "register"
    if "slgcp" in cell:
        return "clock gate"
    if "clkbuf" in name or "sram_clock" in name or "clkload" in name:
        return "clock buffer"
    if re.search(r"(^|\.)hold\d+$", name) or "dlygate" in cell:
        return "hold"
    if re.search(r"fill|decap|antenna|tap", cell):
        return "physical"
    return "logic"


def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return "spare" if name.startswith("spare") else "(flat)"
    if parts[0] in ("u_engine", "u_corrector") and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def unit_table(rows):
    power = collections.defaultdict(lambda: collections.defaultdict(float))
    count = collections.defaultdict(lambda: collections.defaultdict(int))
    for row in rows:
        unit = unit_of(row["instance"])
        kind = kind_of(row["instance"], row["cell"])
        power[unit][kind] += float(row["total_w"]) * 1e3
        count[unit][kind] += 1
    kinds = ("sram", "register", "clock gate", "clock buffer", "hold", "logic")
    lines = [f"{'unit':26s} {'total':>7s} " + " ".join(f"{kind:>16s}" for kind in kinds) + "   (mW, count)"]
    for unit in sorted(power, key=lambda name: -sum(power[name].values())):
        total = sum(power[unit].values())
        if total < 0.01:
            continue
        cells = " ".join(f"{power[unit][kind]:8.3f} ({count[unit][kind]:5d})" if count[unit][kind] else f"{'':16s}" for kind in kinds)
        lines.append(f"{unit:26s} {total:7.3f} {cells}")
    return lines


def gate_table(netlist, activity):
    text = netlist.read_text()
    cells = {}
    pins = {}
    driver = {}
    for cell, name, body in INSTANCE.findall(text):
        name = name.lstrip("\\")
        connections = {pin: net.strip().lstrip("\\").strip() for pin, net in PIN.findall(body)}
        cells[name] = cell
        pins[name] = connections
        for pin in ("X", "Y", "Q", "GCLK"):
            if pin in connections:
                driver[connections[pin]] = name
    if not cells:
        raise Unreadable(f"{netlist}: no instance read")

    def source(net):
        while net in driver:
            name = driver[net]
            cell = cells[name]
            if "slgcp" in cell:
                return name
            if not (cell.startswith("sg13g2_buf") or cell.startswith("sg13g2_inv")):
                return None
            net = pins[name]["A"]
        return "clk_core" if net == "clk_core" else None

    clock_toggles = activity["clk_core"][0]
    registers = collections.defaultdict(list)
    for name, cell in cells.items():
        if "sdfrbpq" in cell:
            registers[source(pins[name]["CLK"])].append(name)
    lines = ["clock gate                                              registers  open  changes  (fraction of cycles; changes: the busiest register's Q)"]
    ungated = registers.pop("clk_core", [])
    unknown = registers.pop(None, [])
    if unknown:
        raise Unreadable(f"{netlist}: {len(unknown)} registers whose clock reaches neither a gate nor clk_core")
    for gate, loads in sorted(registers.items(), key=lambda item: -len(item[1]) * activity.get(item[0] + ".GCLK", (0, 0))[0]):
        opened = activity.get(gate + ".GCLK", (0, 0))[0] / clock_toggles
        taken = max(activity.get(load + ".Q", (0, 0))[0] for load in loads) / clock_toggles * 2
        lines.append(f"{gate:55s} {len(loads):9d} {opened:5.3f} {min(taken, 1.0):8.3f}")
    by_unit = collections.Counter(unit_of(name) for name in ungated)
    lines.append("")
    lines.append(f"registers on the ungated clock: {len(ungated)}, " + ", ".join(f"{unit} {number}" for unit, number in by_unit.most_common()))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", type=Path, help="a sign-off run's folder")
    parser.add_argument("netlist", type=Path, help="the final netlist that it judged")
    parser.add_argument("--lib64", type=Path, required=True, help="typical Liberty of the 64x64 SRAM")
    parser.add_argument("--lib512", type=Path, required=True, help="typical Liberty of the 512x64 SRAM")
    arguments = parser.parse_args()
    try:
        report = json.loads((arguments.signoff / "report.json").read_text())
        figures = report["figures"]
        if "power_mw" not in figures or "workload_ns" not in figures:
            raise Unreadable(f"{arguments.signoff}: no power figures")
        activity = read_activity(arguments.signoff / "activity" / "activity.tcl")
        rows = read_instances(arguments.signoff / "power" / "instances.tsv")
        libraries = {"64x64": clock_energies(arguments.lib64), "512x64": clock_energies(arguments.lib512)}
        seconds = figures["workload_ns"] * 1e-9
        lines = [f"power {figures['power_mw']:.3f} mW over {figures['workload_ns']:.0f} ns: " + ", ".join(
            f"{kind} {figures[kind + '_power_mw']:.3f}" for kind in ("macro", "clock", "sequential", "combinational", "internal", "switching", "leakage"))]
        lines += [""] + sram_table(activity, seconds, libraries)
        lines += [""] + unit_table(rows)
        lines += [""] + gate_table(arguments.netlist, activity)
    except (OSError, KeyError, ValueError, Unreadable) as error:
        sys.exit(f"power breakdown: {error}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
