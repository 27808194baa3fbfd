#!/usr/bin/env python3
"""Reports a placed or final DEF by band: rows, cell area, density, flip-flops and cell area by unit, the nets
across each SRAM row, and the rows that the west column needs under work store 0.

Exits 2 if the DEF, a LEF or a setting cannot be read.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

import settings
from check_floorplan import PASS_THROUGH, SPARE, Def, box, centre, core_box, read_lef

FILLERS = re.compile(r"sg13g2_(fill|decap)_")
HOLD = re.compile(r"sg13g2_dlygate")
NAMED_UNIT = re.compile(r"(u_[a-z0-9_]+)[.$]")


def macro_rows(layout, sizes, core, masters, halo):
    """Rows of SRAMs with their halos as [y0, y1, x0, x1, names]; macros whose spans overlap in y form one row."""
    rows = []
    for name, (master, x, y, orientation) in sorted(layout.components.items()):
        if master not in masters or x is None:
            continue
        outline = box(master, x, y, orientation, sizes)
        span = [outline[1] - halo, outline[3] + halo, max(outline[0] - halo, core[0]), min(outline[2] + halo, core[2]),
                [name]]
        for other in [other for other in rows if other[0] < span[1] and span[0] < other[1]]:
            rows.remove(other)
            span = [min(span[0], other[0]), max(span[1], other[1]), min(span[2], other[2]), max(span[3], other[3]),
                    span[4] + other[4]]
        rows.append(span)
    return sorted(rows)


def find_bands(rows, core):
    """Strips between SRAM rows as wide as both rows that bound them, and the rectangle beside each SRAM row that
    does not span the core, from the full-width row or core edge below to the one above."""
    full = [row for row in rows if row[2] <= core[0] and row[3] >= core[2]]
    bands = []
    below = [core[1], core[1], core[0], core[2]]
    for above in rows + [[core[3], core[3], core[0], core[2]]]:
        bands.append(("strip", below[1], above[0], max(below[2], above[2]), min(below[3], above[3])))
        below = above
    for row in rows:
        if row in full:
            continue
        floor = max([wall[1] for wall in full if wall[1] <= row[0]], default=core[1])
        ceiling = min([wall[0] for wall in full if wall[0] >= row[1]], default=core[3])
        if row[3] < core[2]:
            bands.append(("beside", floor, ceiling, row[3], core[2]))
        if row[2] > core[0]:
            bands.append(("beside", floor, ceiling, core[0], row[2]))
    return bands


def unit_of_name(name):
    if SPARE.match(name):
        return "spares"
    match = NAMED_UNIT.match(name)
    return match.group(1) if match else None


def assign_units(layout, cells):
    """Unit of every standard cell: from its name, else 'top' on a port's net, else the unit of most of the named
    nets at its pins, else of most of its neighbours, else 'top'."""
    units = {}
    how = Counter()
    nets_of = defaultdict(list)
    for net, terminals in layout.nets.items():
        for instance, pin in terminals:
            nets_of[instance].append(net)
    ports = {net for net, terminals in layout.nets.items() if any(instance == "PIN" for instance, _ in terminals)}
    for name in cells:
        unit = unit_of_name(name)
        if unit:
            units[name] = unit
            how["from their names"] += 1
        elif ports.intersection(nets_of[name]):
            units[name] = "top"
            how["on a port's net, in top"] += 1
    for name in cells:
        if name in units:
            continue
        votes = Counter(unit_of_name(net + ".") for net in nets_of[name])
        votes.pop(None, None)
        if votes:
            units[name] = votes.most_common(1)[0][0]
            how["from the names of their nets"] += 1

    # neighbours over nets of up to 20 pins, a few passes
    for _ in range(4):
        found = {}
        for name in cells:
            if name in units:
                continue
            votes = Counter(units[instance] for net in nets_of[name] if len(layout.nets[net]) <= 20
                            for instance, _ in layout.nets[net] if instance in units and units[instance] != "top")
            if votes:
                found[name] = votes.most_common(1)[0][0]
        units.update(found)
        how["from their neighbours"] += len(found)
        if not found:
            break
    for name in cells:
        if name not in units:
            units[name] = "top"
            how["left in top"] += 1
    return units, how


def loads_through_buffers(layout, directions, net, seen=None):
    """Cells that a net reaches through buffers and delay cells, with the buffers passed."""
    seen = seen if seen is not None else {net}
    reached = []
    passed = []
    for instance, pin in layout.nets.get(net, []):
        if instance == "PIN" or instance not in layout.components:
            continue
        master = layout.components[instance][0]
        if directions.get(master, {}).get(pin) != "INPUT":
            continue
        if PASS_THROUGH.match(master) and not master.startswith("sg13g2_inv"):
            passed.append(instance)
            out = layout.output_net.get((instance, "X"))
            if out and out not in seen:
                seen.add(out)
                more, more_passed = loads_through_buffers(layout, directions, out, seen)
                reached += more
                passed += more_passed
        else:
            reached.append(instance)
    return reached, passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", metavar="DIR", help="the configuration's settings folder")
    parser.add_argument("def_file")
    parser.add_argument("lef", nargs="+")
    args = parser.parse_args()
    try:
        if args.settings:
            settings.use(args.settings)
        layout = Def(args.def_file)
        sizes, directions = read_lef(args.lef)
        floorplan = settings.read("floorplan")
        scan = settings.read("scan")
        halo = settings.number(floorplan, "macro_halo")
        row_height = settings.number(floorplan, "row_height")
        masters = floorplan["macro_masters"]
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"band_report: cannot read the layout or a setting: {error!r}")
        return 2

    dbu = layout.dbu
    core = core_box(layout, row_height)
    print(f"core {core[0]:.2f} to {core[2]:.2f} um by {core[1]:.2f} to {core[3]:.2f} um, "
          f"{round((core[3] - core[1]) / row_height)} rows")
    layout.output_net = {}
    layout.input_net = {}
    drivers = {}
    for net, terminals in layout.nets.items():
        for instance, pin in terminals:
            direction = directions.get(layout.components.get(instance, ("",))[0], {}).get(pin)
            if direction == "OUTPUT":
                layout.output_net[(instance, pin)] = net
                drivers[net] = instance
            elif direction == "INPUT":
                layout.input_net[(instance, pin)] = net

    missing = sorted({component[0] for component in layout.components.values()
                      if component[1] is not None and component[0] not in sizes})
    if missing:
        print(f"band_report: no LEF size of {' '.join(missing)}")
        return 2

    # SRAM rows and bands
    rows = macro_rows(layout, sizes, core, masters, halo)
    bands = [band for band in find_bands(rows, core) if band[2] - band[1] >= row_height - 1e-6 and band[4] > band[3]]
    for y0, y1, x0, x1, names in rows:
        print(f"SRAM row y {y0:.2f} to {y1:.2f}, x {x0:.2f} to {x1:.2f} with halo: {' '.join(names)}")

    # cells, less fillers, each in the band of its centre
    twins = set(scan["scan_twins"])
    cells = {name: component for name, component in layout.components.items()
             if component[0] not in masters and component[1] is not None and not FILLERS.match(component[0])}
    units, how = assign_units(layout, cells)
    print("units of the cells: " + ", ".join(f"{count} {way}" for way, count in how.items()))

    def band_of(point):
        for index, (kind, y0, y1, x0, x1) in enumerate(bands):
            if y0 <= point[1] < y1 and x0 <= point[0] < x1:
                return index
        return None

    band_cells = defaultdict(list)
    place = {}
    for name, component in cells.items():
        place[name] = centre(component, sizes)
        band_cells[band_of(place[name])].append(name)

    # rows, area and flip-flops by band
    print()
    print("band  kind    y0       y1       x0       x1       rows  row area  cell area  density  flip-flops  cells")
    for index, (kind, y0, y1, x0, x1) in enumerate(bands):
        row_area = 0.0
        row_lines = set()
        for row in layout.rows:
            row_y = row[1] / dbu
            left, right = row[0] / dbu, (row[0] + row[2] * row[4]) / dbu
            if y0 - 1e-6 <= row_y and row_y + row_height <= y1 + 1e-6 and left < x1 and x0 < right:
                row_area += (min(right, x1) - max(left, x0)) * row_height
                row_lines.add(row[1])
        members = band_cells[index]
        area = sum(sizes[cells[name][0]][0] * sizes[cells[name][0]][1] for name in members)
        flops = [name for name in members if cells[name][0] in twins]
        density = f"{area / row_area:.3f}" if row_area else "none"
        print(f"{index:<5} {kind:7} {y0:8.2f} {y1:8.2f} {x0:8.2f} {x1:8.2f} {len(row_lines):5d} {row_area:9.0f} "
              f"{area:10.0f}  {density:>7}  {len(flops):10d}  {len(members)}")
        by_unit = defaultdict(lambda: [0, 0.0])
        for name in members:
            by_unit[units[name]][0] += cells[name][0] in twins
            by_unit[units[name]][1] += sizes[cells[name][0]][0] * sizes[cells[name][0]][1]
        for unit, (count, unit_area) in sorted(by_unit.items(), key=lambda item: -item[1][1]):
            print(f"      {unit:22s} flip-flops {count:5d}  cell area {unit_area:9.0f}")
    outside = band_cells[None]
    area = sum(sizes[cells[name][0]][0] * sizes[cells[name][0]][1] for name in outside)
    print(f"in no band: {len(outside)} cells, {area:.0f} um2 ({' '.join(sorted(outside)[:8])})")

    # nets with pins on both sides of each SRAM row, by the unit of most of their cells
    # An SRAM counts at its centre, which lies on the side of its row that its pins face, a work store's
    # and the window store's on the row's middle, which counts as the side above.
    print()
    points = dict(place)
    for name, component in layout.components.items():
        if component[0] in masters and component[1] is not None:
            points[name] = centre(component, sizes)
    pins = {name: (pin[1], pin[2]) for name, pin in layout.pins.items() if pin}
    for y0, y1, x0, x1, names in rows:
        middle = (y0 + y1) / 2
        crossing = Counter()
        for net, terminals in layout.nets.items():
            sides = set()
            net_units = Counter()
            for instance, pin in terminals:
                point = pins.get(pin) if instance == "PIN" else points.get(instance)
                if instance in units:
                    net_units[units[instance]] += 1
                if point and x0 - 1e-6 <= point[0] <= x1 + 1e-6:
                    sides.add(point[1] >= middle)
            if len(sides) == 2:
                crossing[net_units.most_common(1)[0][0] if net_units else "top"] += 1
        print(f"nets across the SRAM row at y {y0:.2f} to {y1:.2f}: {sum(crossing.values())} "
              f"({', '.join(f'{unit} {count}' for unit, count in crossing.most_common())})")

    # south pins, and the units of the cells that their nets reach past buffers
    south = sorted(name for name, point in pins.items() if point[1] <= layout.die[1] + 2.0)
    reach = defaultdict(Counter)
    for net, terminals in layout.nets.items():
        for instance, pin in terminals:
            if instance != "PIN" or pin not in south:
                continue
            loads, _ = loads_through_buffers(layout, directions, net)
            source = drivers.get(net)
            while source in cells and PASS_THROUGH.match(cells[source][0]):
                source = drivers.get(layout.input_net.get((source, "A")))
            for other in loads + ([source] if source else []):
                reach[re.sub(r"\[\d+\]$", "", pin)][units.get(other, "top")] += 1
    print()
    print("south pins, by the units of the cells that their nets reach past buffers:")
    for pin, counter in sorted(reach.items()):
        print(f"  {pin:12s} {', '.join(f'{unit} {count}' for unit, count in counter.most_common())}")

    # the west column's stack under work store 0
    window = next((name for name in layout.components if name.startswith("u_window.") and
                   layout.components[name][0] in masters), None)
    work = next((name for name in layout.components if name.startswith("u_work0.") and
                 layout.components[name][0] in masters), None)
    if window is None or work is None:
        print("band_report: no window store or work store 0")
        return 2
    window_box = box(*layout.components[window], sizes)
    work_box = box(*layout.components[work], sizes)
    row_width = window_box[2] - window_box[0]
    capture = set()
    buffers = set()
    hold = set()
    for net, terminals in layout.nets.items():
        window_pins = [pin for instance, pin in terminals if instance == window]
        if not window_pins:
            continue
        if any(pin.startswith("A_DOUT") for pin in window_pins):
            loads, passed = loads_through_buffers(layout, directions, net)
            capture.update(name for name in loads if cells.get(name, ("",))[0] in twins
                           and not name.startswith(window.split(".")[0] + ".u_collar."))
            buffers.update(passed)
        # hold cells in chains ahead of the window store's inputs
        if any(directions.get(layout.components[window][0], {}).get(pin) == "INPUT" for pin in window_pins):
            driver = drivers.get(net)
            while driver in cells and HOLD.match(cells[driver][0]) and driver not in hold:
                hold.add(driver)
                driver = drivers.get(layout.input_net.get((driver, "A")))
    collar = {name for name in cells if name.startswith(window.split(".")[0] + ".u_collar.") and cells[name][0] in twins}
    groups = [("capture registers at A_DOUT", capture), ("buffers between A_DOUT and them", buffers),
              ("collar registers", collar), ("hold cells on the window store's nets", hold)]
    print()
    print(f"west column under work store 0 (rows {row_width:.2f} um wide, {row_height} um high):")
    total = 0.0
    for label, members in groups:
        area = sum(sizes[cells[name][0]][0] * sizes[cells[name][0]][1] for name in members)
        total += area
        spread = Counter(band_of(place[name]) for name in members)
        print(f"  {label:40s} {len(members):4d} cells {area:8.0f} um2  {area / row_height:7.1f} um of row  "
              f"{area / row_height / row_width:5.2f} rows; by band "
              f"{', '.join(f'{band} {count}' for band, count in sorted(spread.items(), key=str))}")
    print(f"  {'cells of the stack':40s} {'':10s} {total:8.0f} um2  {total / row_height:7.1f} um of row  "
          f"{total / row_height / row_width:5.2f} rows")
    window_rows = (window_box[3] - window_box[1]) / row_height
    halo_rows = halo / row_height
    print(f"  window store {window_box[3] - window_box[1]:.2f} um ({window_rows:.2f} rows), halo {halo:.2f} um "
          f"({halo_rows:.2f} rows) above it and under work store 0")
    print(f"  gap from the core's edge to the window store {window_box[1] - core[1]:.2f} um "
          f"({(window_box[1] - core[1]) / row_height:.2f} rows), rows under work store 0 "
          f"{(work_box[1] - core[1]) / row_height:.2f}")
    between = [band for band in bands if band[0] == "strip" and abs(band[1] - window_box[3] - halo) < 1e-3]
    if between:
        kind, y0, y1, x0, x1 = between[0]
        print(f"  rows between the halos of the window store and work store 0: {(y1 - y0) / row_height:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
