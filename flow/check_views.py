#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"


class Refused(Exception):
    pass


def read_order(path):
    order = []
    for line in pathlib.Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            edge, name = line.split()
            order.append((edge, name))
    return order


def bits(name, high=None, low=None):
    if high is None:
        return [name]
    step = 1 if high <= low else -1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def same_ports(found, order, what):
    expected = {name for _, name in order}
    missing = sorted(expected - set(found))
    extra = sorted(set(found) - expected)
    if missing or extra:
        raise Refused(f"{what}: missing {missing[:8]}{'...' if len(missing) > 8 else ''}, "
                      f"not in the pin order {extra[:8]}{'...' if len(extra) > 8 else ''}")
    if len(found) != len(set(found)):
        raise Refused(f"{what}: a port is named twice")


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def check_lef(path, order, args):
    text = path.read_text()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
    if not macro or macro[1] != args.top:
        raise Refused(f"no MACRO {args.top}")
    body = macro[2]
    width, height = map(float, re.search(r"SIZE (\S+) BY (\S+) ;", body).groups())
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
        use = re.search(r"USE (\w+)", pin)
        shapes = []
        for port in re.findall(r"PORT(.*?)END", pin, re.S):
            layer = None
            for word, rest in re.findall(r"(LAYER|RECT)\s+([^;]*);", port):
                if word == "LAYER":
                    layer = rest.split()[0]
                else:
                    shapes.append((layer, *map(float, rest.split())))
        if not shapes:
            raise Refused(f"pin {name} has no shape")
        pins[name] = (use[1] if use else "SIGNAL", shapes)

    # supply pins on TopMetal1 only
    for name, use in SUPPLIES.items():
        if name not in pins or pins[name][0] != use:
            raise Refused(f"no {use} pin {name}")
        layers = {shape[0] for shape in pins.pop(name)[1]}
        if layers != {SUPPLY_LAYER}:
            raise Refused(f"{name} has shapes on {sorted(layers)}, not on {SUPPLY_LAYER} alone")

    # signal pins on their edges, west to east in the pin order
    same_ports(list(pins), order, "LEF pins")
    for edge in ("north", "south"):
        placed = []
        for _, name in (entry for entry in order if entry[0] == edge):
            shapes = pins[name][1]
            top = max(shape[4] for shape in shapes)
            bottom = min(shape[2] for shape in shapes)
            if edge == "north" and abs(top - height) > 1e-3 or edge == "south" and abs(bottom) > 1e-3:
                raise Refused(f"pin {name} is not on the {edge} edge")
            placed.append((sum(shape[1] + shape[3] for shape in shapes) / (2 * len(shapes)), name))
        wanted = [name for edge_name, name in order if edge_name == edge]
        if [name for _, name in sorted(placed)] != wanted:
            first = next(index for index, (_, name) in enumerate(sorted(placed)) if name != wanted[index])
            raise Refused(f"{edge} pins are out of the pin order from {wanted[first]} on")

    # obstructions over the whole die on every signal layer, nothing on the chip's layer
    obstruction = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.M | re.S)
    boxes = {}
    layer = None
    for word, rest in re.findall(r"(LAYER|RECT)\s+([^;]*);", obstruction[1] if obstruction else ""):
        if word == "LAYER":
            layer = rest.split()[0]
        else:
            boxes.setdefault(layer, []).append(tuple(map(float, rest.split())))
    for layer in SIGNAL_LAYERS:
        if union_area(boxes.get(layer, [])) < 0.999 * width * height:
            raise Refused(f"the obstruction on {layer} does not cover the die")
    if CHIP_LAYER in boxes or re.search(rf"LAYER {CHIP_LAYER}\b", body):
        raise Refused(f"the abstract has shapes on {CHIP_LAYER}, which is the chip's")
    return f"{len(pins)} pins on their edges in order, VDD and VSS on {SUPPLY_LAYER}, {width} x {height} um"


def check_liberty(path, order, args):
    text = path.read_text()
    cell = re.search(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    if not cell or cell[1] != args.top or len(re.findall(r"^\s*cell\s*\(", text, re.M)) != 1:
        raise Refused(f"not one cell named {args.top}")
    names = []
    for name in re.findall(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M):
        ranged = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
        names += bits(ranged[1], int(ranged[2]), int(ranged[3])) if ranged else [name]
    same_ports(names, order, "Liberty pins")
    if args.library:
        wanted = re.search(r"nom_voltage\s*:\s*([\d.]+)", pathlib.Path(args.library).read_text())[1]
        found = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
        if not found or float(found[1]) != float(wanted):
            raise Refused(f"nominal voltage {found[1] if found else 'missing'}, the corner's library has {wanted}")
    arcs = len(re.findall(r"timing_type\s*:", text))
    if not arcs:
        raise Refused("no timing arc")
    return f"{len(names)} pins, {arcs} timing groups"


def check_verilog(path, order, args):
    text = path.read_text()
    modules = re.findall(r"^module (\S+)", text, re.M)
    if modules != [args.top]:
        raise Refused(f"modules {modules}, not {args.top} alone")
    names = []
    for high, low, rest in re.findall(r"^\s*(?:input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M):
        for name in (word.strip() for word in rest.split(",")):
            names += bits(name, int(high), int(low)) if high else [name]
    supplies = [name for name in names if name in SUPPLIES]
    if args.supplies != bool(supplies):
        raise Refused("supply ports " + ("missing" if args.supplies else f"present: {supplies}"))
    same_ports([name for name in names if name not in SUPPLIES], order, "netlist ports")
    fill = len(re.findall(r"^\s*sg13g2_(?:fill|decap)_\d+\s", text, re.M))
    if args.supplies != bool(fill):
        raise Refused(f"{fill} fill and decap cells, where the netlist is to have " + ("them" if args.supplies else "none"))
    return f"{len(names)} ports, {fill} fill and decap cells"


def check_spef(path, order, args):
    names = {}
    ports = []
    section = None
    design = scale = None
    nets = 0
    with path.open() as stream:
        for line in stream:
            keyword = re.match(r"\*([A-Z_]+)\b", line)
            if keyword:
                section = keyword[1]
                nets += section == "D_NET"
                if section == "DESIGN":
                    design = line.split()[1].strip('"')
                elif section == "C_UNIT":
                    scale = float(line.split()[1])
            elif line.strip() and section == "NAME_MAP":
                index, name = line.split()[:2]
                names[index] = name
            elif line.strip() and section == "PORTS":
                ports.append(line.split()[0])
    if design != args.top:
        raise Refused(f"design {design}, not {args.top}")
    if scale is None or abs(scale - args.scale) > 1e-9:
        raise Refused(f"capacitance unit {scale} pF, not {args.scale}")
    if not nets:
        raise Refused("no net")
    same_ports([names.get(port, port).replace("\\", "") for port in ports], order, "SPEF ports")
    return f"{nets} nets, {len(ports)} ports, capacitance unit {scale} pF"


def check_sdc(path, order, args):
    text = path.read_text()
    names = set()
    for group in re.findall(r"get_ports\s+(\{[^}]*\}|[^\s\]]+)", text):
        names.update(group.strip("{}").split())
    same_ports(sorted(names), order, "ports in the constraints")
    if not re.search(r"^create_clock .*\[get_ports \{?clk_core\}?\]", text, re.M):
        raise Refused("no clock on clk_core")
    return f"{len(names)} ports, clk_core"


def check_gds(path, order, args):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        raise Refused(f"top cells {tops}, not {args.top} alone")
    top = layout.cell(args.top)
    box = top.dbbox()
    labels = {}
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            position = shape.dtext.position()
            labels.setdefault(shape.text.string, []).append((position.x, position.y))
    names = {name for _, name in order}
    missing = sorted((names | set(SUPPLIES)) - set(labels))
    extra = sorted(set(labels) - names - set(SUPPLIES))
    if missing or extra:
        raise Refused(f"no label for {missing[:8]}, labels that name no port {extra[:8]}")

    # signal labels on their edges, west to east in the pin order
    middle = box.center().y
    for edge in ("north", "south"):
        wanted = [name for edge_name, name in order if edge_name == edge]
        placed = []
        for name in wanted:
            ys = {y for _, y in labels[name]}
            if edge == "north" and min(ys) < middle or edge == "south" and max(ys) > middle:
                raise Refused(f"label {name} is not on the {edge} edge")
            placed.append((min(x for x, _ in labels[name]), name))
        if [name for _, name in sorted(placed)] != wanted:
            raise Refused(f"{edge} labels are out of the pin order")
    return f"top cell {args.top}, {len(labels)} labelled ports in order, {box.width():.2f} x {box.height():.2f} um"


def check_order(path, order, args):
    if read_order(path) != order:
        raise Refused("differs from the pin-order file")
    return f"{len(order)} ports"


CHECKS = {"lef": check_lef, "liberty": check_liberty, "netlist": check_verilog, "spef": check_spef,
          "sdc": check_sdc, "gds": check_gds, "order": check_order}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=CHECKS)
    parser.add_argument("view", type=pathlib.Path)
    parser.add_argument("order", type=pathlib.Path)
    parser.add_argument("--top", default="sjs")
    parser.add_argument("--library", help="a Liberty file of the model's corner")
    parser.add_argument("--supplies", action="store_true", help="the netlist has supply ports and fill cells")
    parser.add_argument("--scale", type=float, default=1.0, help="capacitance unit of the SPEF, in pF")
    args = parser.parse_args()
    try:
        if not args.view.is_file() or args.view.stat().st_size == 0:
            raise Refused("missing or empty")
        found = CHECKS[args.kind](args.view, read_order(args.order), args)
    except Refused as refusal:
        print(f"{args.view}: {refusal}", file=sys.stderr)
        return 1
    print(f"{args.view}: {found}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
