"""Compares two GDS files of the block by layer, by the top cell's instances and by the child cells' contents."""

import argparse
import collections
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

# flow/gds.py keeps the DEF's vias as cells of this prefix, placed in the top cell without a name
VIA_PREFIX = "VIA_"
LISTED = 20


def layer_names(path):
    """Kit names by (layer, datatype), from a layer properties file or a technology file that names one."""
    path = Path(path)
    root = ElementTree.parse(path).getroot()
    if root.tag == "technology":
        properties = root.findtext("layer-properties_file")
        if not properties:
            raise ValueError(f"{path} names no layer properties file")
        path = path.parent / properties.strip()
        root = ElementTree.parse(path).getroot()
    names = {}
    for node in root.iter("properties"):
        name = node.findtext("name")
        source = re.match(r"\s*(\d+)/(\d+)", node.findtext("source") or "")
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.strip()
    if not names:
        raise ValueError(f"{path} names no layers")
    return names


def shape_key(shape):
    if shape.is_box():
        return shape.box
    if shape.is_path():
        return shape.path
    if shape.is_text():
        return shape.text
    if shape.is_edge():
        return shape.edge
    if shape.is_polygon() or shape.is_simple_polygon():
        return shape.polygon
    return str(shape)


def shapes_by_layer(layout, cell):
    """The cell's own shapes, geometry only, as a counter for each (layer, datatype)."""
    counts = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        info = layout.get_info(index)
        counter = counts.setdefault((info.layer, info.datatype), collections.Counter())
        for shape in shapes.each():
            counter[shape_key(shape)] += 1
    return counts


def placements(layout, cell):
    """Named instances by name, and the unnamed ones as a counter, each as (cell, transform, array)."""
    cell_names = {child.cell_index(): child.name for child in layout.each_cell()}
    instance_names = {}
    named = {}
    unnamed = collections.Counter()
    for instance in cell.each_inst():
        transform = instance.cplx_trans if instance.is_complex() else instance.trans
        array = (instance.a, instance.b, instance.na, instance.nb) if instance.is_regular_array() else None
        place = (cell_names[instance.cell_index], transform, array)
        name = None
        if instance.prop_id:
            if instance.prop_id not in instance_names:
                instance_names[instance.prop_id] = " ".join(str(value) for _, value in
                                                            layout.properties(instance.prop_id))
            name = instance_names[instance.prop_id]
        if name and name not in named:
            named[name] = place
        else:
            unnamed[place] += 1
    return named, unnamed


def difference(before, after):
    if before == after:
        return 0, 0
    return sum((after - before).values()), sum((before - after).values())


def describe(place):
    cell, transform, array = place
    text = f"{cell} {transform}"
    return text + (f" array {array[2]}x{array[3]}" if array else "")


def compare(base, patched, top_name):
    """Added and removed shapes by layer, differing instances of the top and differing child cells."""
    added = collections.Counter()
    removed = collections.Counter()
    top_base = base.cell(top_name)
    top_patched = patched.cell(top_name)

    # the top cell's own shapes
    layers = {(info.layer, info.datatype) for layout in (base, patched)
              for info in (layout.get_info(index) for index in layout.layer_indexes())}
    before = shapes_by_layer(base, top_base)
    after = shapes_by_layer(patched, top_patched)
    for layer in set(before) | set(after):
        plus, minus = difference(before.get(layer, collections.Counter()), after.get(layer, collections.Counter()))
        added[layer] += plus
        removed[layer] += minus

    # instances of the top: named ones by name, vias as shapes of their layers
    named_before, unnamed_before = placements(base, top_base)
    named_after, unnamed_after = placements(patched, top_patched)
    instances = []
    for name in sorted(set(named_before) | set(named_after)):
        old, new = named_before.get(name), named_after.get(name)
        if old is None:
            instances.append(("added", name, describe(new)))
        elif new is None:
            instances.append(("removed", name, describe(old)))
        elif old != new:
            instances.append(("moved", name, f"{describe(old)} to {describe(new)}"))
    vias = collections.Counter()
    via_shapes = {}
    changes = ((1, unnamed_after - unnamed_before, patched), (-1, unnamed_before - unnamed_after, base))
    for sign, places, layout in changes:
        for place, count in sorted(places.items(), key=lambda item: describe(item[0])):
            cell = place[0]
            if not cell.startswith(VIA_PREFIX):
                instances.append(("added" if sign > 0 else "removed", f"{count} unnamed", describe(place)))
                continue
            vias[(cell, sign)] += count
            if (cell, sign) not in via_shapes:
                via_shapes[(cell, sign)] = shapes_by_layer(layout, layout.cell(cell))
            for layer, shapes in via_shapes[(cell, sign)].items():
                layers.add(layer)
                (added if sign > 0 else removed)[layer] += count * sum(shapes.values())

    # child cells by name and content
    cells = []
    names_before = {cell.name for cell in base.each_cell()} - {top_name}
    names_after = {cell.name for cell in patched.each_cell()} - {top_name}
    for name in sorted(names_before | names_after):
        if name not in names_after:
            cells.append((name, "removed", []))
            continue
        if name not in names_before:
            cells.append((name, "added", []))
            continue
        before = shapes_by_layer(base, base.cell(name))
        after = shapes_by_layer(patched, patched.cell(name))
        changed = []
        for layer in set(before) | set(after):
            plus, minus = difference(before.get(layer, collections.Counter()), after.get(layer, collections.Counter()))
            if plus or minus:
                changed.append(layer)
                layers.add(layer)
                added[layer] += plus
                removed[layer] += minus
        if placements(base, base.cell(name)) != placements(patched, patched.cell(name)):
            changed.append("instances")
        if changed:
            cells.append((name, "differs", changed))
    return layers, added, removed, instances, vias, cells


def allowed_layers(text, names):
    """The (layer, datatype) pairs that an allowed list names, by a kit layer (Metal2) or layer and purpose."""
    wanted = set()
    bases = {name.split(".")[0] for name in names.values()}
    for item in [item.strip() for item in text.split(",") if item.strip()]:
        item = item.replace(" ", ".")
        if item in bases:
            wanted |= {layer for layer, name in names.items() if name.split(".")[0] == item}
        elif item in names.values():
            wanted |= {layer for layer, name in names.items() if name == item}
        else:
            raise ValueError(f"--allowed: {item} is no layer of the kit")
    return wanted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("patched")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp) or technology (.lyt) file")
    parser.add_argument("--allowed", help="comma-separated kit layers, or layer.purpose, that may change")
    parser.add_argument("--out")
    args = parser.parse_args()

    start = time.time()
    try:
        names = layer_names(args.layers)
        allowed = allowed_layers(args.allowed, names) if args.allowed is not None else None
        base = db.Layout()
        base.read(args.base)
        patched = db.Layout()
        patched.read(args.patched)
    except (OSError, ValueError, RuntimeError, ElementTree.ParseError) as error:
        print(f"compare_gds: cannot run: {error}")
        return 2
    for path, layout in ((args.base, base), (args.patched, patched)):
        if not layout.has_cell(args.top):
            print(f"compare_gds: cannot run: {path} has no cell {args.top}")
            return 2
    if base.dbu != patched.dbu:
        print(f"compare_gds: cannot run: database units {base.dbu} and {patched.dbu} differ")
        return 2
    read = time.time() - start
    layers, added, removed, instances, vias, cells = compare(base, patched, args.top)

    # table by layer, then the instances and cells that differ
    lines = [f"base     {args.base}", f"patched  {args.patched}", f"top      {args.top}", "",
             f"{'layer':<9}{'name':<24}{'added':>9}{'removed':>9}  status"]
    changed_layers = []
    for layer in sorted(layers):
        name = names.get(layer, "unnamed").replace(".", " ")
        changed = added[layer] or removed[layer]
        if changed:
            changed_layers.append(layer)
        lines.append(f"{f'{layer[0]}/{layer[1]}':<9}{name:<24}{added[layer]:>9}{removed[layer]:>9}  "
                     f"{'changed' if changed else 'same'}")
    lines.append("")
    lines.append(f"instances of {args.top} that differ: {len(instances) or 'none'}")
    lines += [f"  {status:<8} {name}: {detail}" for status, name, detail in instances[:LISTED]]
    if len(instances) > LISTED:
        lines.append(f"  and {len(instances) - LISTED} more")
    via_cells = sorted({cell for cell, _ in vias})
    lines.append(f"via placements that differ: {sum(vias.values())} in {len(via_cells)} via cells")
    for cell in via_cells:
        lines.append(f"  {cell}: {vias[(cell, 1)]} added, {vias[(cell, -1)]} removed")
    lines.append(f"child cells that differ: {len(cells) or 'none'}")
    for name, status, changed in cells:
        detail = ", ".join(item if isinstance(item, str) else names.get(item, f"{item[0]}/{item[1]}").replace(".", " ")
                           for item in sorted(changed, key=str))
        lines.append(f"  {name}: {status}" + (f" ({detail})" if detail else ""))

    faults = []
    if allowed is not None:
        for layer in changed_layers:
            if layer not in allowed:
                faults.append(f"layer {layer[0]}/{layer[1]} ({names.get(layer, 'unnamed').replace('.', ' ')}) "
                              f"changed and is not allowed")
        faults += [f"instance {name} {status}: {detail}" for status, name, detail in instances]
        faults += [f"cell {name} {status}" for name, status, _ in cells
                   if not (name.startswith(VIA_PREFIX) and status != "differs")]
        lines.append("")
        lines += [f"FAIL {fault}" for fault in faults]
        lines.append(f"allowed layers {args.allowed}: {'fail' if faults else 'pass'}")
    lines.append(f"compared in {time.time() - start:.1f} s ({read:.1f} s reading)")

    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(report)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
