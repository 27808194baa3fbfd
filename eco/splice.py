#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("base", help="final DEF of the base")
parser.add_argument("routed", help="DEF of the patch session, with the changed nets routed")
parser.add_argument("--changed", required=True, help="changed nets, one a line")
parser.add_argument("--shapes", required=True, help="metal shapes of the changed nets' new wiring")
parser.add_argument("--fill-space-um", type=float, required=True)
parser.add_argument("--fill-layers", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()


def plain(name):
    return name.replace("\\", "")


# first and last line of each section that the splice reads
def sections(lines):
    found = {}
    starts = {}
    for number, line in enumerate(lines):
        match = re.match(r"^(FILLS|NETS) \d+ ;", line) or re.match(r"^END (FILLS|NETS)$", line.rstrip())
        if match and line.startswith("END"):
            found[match.group(1)] = (starts[match.group(1)], number)
        elif match:
            starts[match.group(1)] = number
    return found


def net_entries(lines, start, end):
    entries = {}
    order = []
    name = None
    text = []
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            name = plain(line.split()[1])
            text = []
        text.append(line)
        if name is not None and line.rstrip().endswith(";"):
            entries[name] = text
            order.append(name)
            name = None
    return entries, order


base = open(args.base).read().splitlines(keepends=True)
routed = open(args.routed).read().splitlines(keepends=True)
base_sections = sections(base)
routed_sections = sections(routed)
for keyword in ("NETS", "FILLS"):
    if keyword not in base_sections:
        sys.exit("the base DEF has no %s section" % keyword)
if "NETS" not in routed_sections:
    sys.exit("the routed DEF has no NETS section")

changed = [plain(line.split()[0]) for line in open(args.changed) if line.strip()]
base_nets, base_order = net_entries(base, *base_sections["NETS"])
routed_nets, _ = net_entries(routed, *routed_sections["NETS"])
missing = [name for name in changed if name not in routed_nets]
if missing:
    sys.exit("the routed DEF lacks the changed nets %s" % " ".join(missing))
unrouted = [name for name in changed if "ROUTED" not in "".join(routed_nets[name])]
if unrouted:
    sys.exit("changed nets without wiring: %s" % " ".join(unrouted))

# new wiring by layer, in a grid of buckets for the fill search
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "".join(base[:20])).group(1))
space = round(args.fill_space_um * units)
bucket = 20 * units
shapes = defaultdict(list)
for line in open(args.shapes):
    fields = line.split()
    if len(fields) != 6:
        sys.exit("unread shape line: %s" % line.strip())
    layer = fields[1]
    x0, y0, x1, y1 = (int(value) for value in fields[2:])
    for bx in range((x0 - space) // bucket, (x1 + space) // bucket + 1):
        for by in range((y0 - space) // bucket, (y1 + space) // bucket + 1):
            shapes[layer, bx, by].append((x0, y0, x1, y1))


def near_new_wire(layer, x0, y0, x1, y1):
    for bx in range(x0 // bucket, x1 // bucket + 1):
        for by in range(y0 // bucket, y1 // bucket + 1):
            for a0, b0, a1, b1 in shapes.get((layer, bx, by), ()):
                if x0 < a1 + space and a0 - space < x1 and y0 < b1 + space and b0 - space < y1:
                    return True
    return False


# fill on the patch's layers that a new wire would come too close to
fill_start, fill_end = base_sections["FILLS"]
kept_fill = []
removed_fill = defaultdict(int)
for line in base[fill_start + 1:fill_end]:
    match = re.match(r"^\s+- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
    if not match:
        sys.exit("unread fill line: %s" % line.strip())
    layer = match.group(1)
    box = [int(value) for value in match.group(2, 3, 4, 5)]
    if layer in args.fill_layers and near_new_wire(layer, *box):
        removed_fill[layer] += 1
        continue
    kept_fill.append(line)

# the changed nets' entries from the patch session, new nets after the base's
net_start, net_end = base_sections["NETS"]
net_lines = []
for name in base_order:
    net_lines.extend(routed_nets[name] if name in changed else base_nets[name])
added = [name for name in changed if name not in base_nets]
for name in added:
    net_lines.extend(routed_nets[name])
net_count = len(base_order) + len(added)

out = []
for number, line in enumerate(base):
    if number == fill_start:
        out.append("FILLS %d ;\n" % len(kept_fill))
        out.extend(kept_fill)
    elif fill_start < number < fill_end:
        continue
    elif number == net_start:
        out.append("NETS %d ;\n" % net_count)
        out.extend(net_lines)
    elif net_start < number < net_end:
        continue
    else:
        out.append(line)
open(args.out, "w").write("".join(out))

with open(args.report, "w") as report:
    report.write("nets rerouted %d\n" % len(changed))
    report.write("nets added %d: %s\n" % (len(added), " ".join(added)))
    report.write("fill shapes removed %d\n" % sum(removed_fill.values()))
    for layer in sorted(removed_fill):
        report.write("fill removed %s %d\n" % (layer, removed_fill[layer]))
print(open(args.report).read(), end="")
