#!/usr/bin/env python3
"""A small metal patch list that holds on a base DEF, made from spare groups and nets found in it."""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "eco"))

import check_patch  # noqa: E402
from check_patch import FANOUT_MAX, SPARE  # noqa: E402

# Base nets that the list joins run between logic gates only, so no clock, reset or scan tree is touched.
LOGIC = re.compile(r"sg13g2_(nand|nor|and|or|xor|xnor|a2|o2|mux)")
CONTROL_PINS = {"CLK", "GATE", "SCE", "SCD", "RESET_B", "SET_B"}
KINDS = ("buf4_0", "mux2_0", "flop_0", "inv_0")
NEW_NETS = ("patch_buffered", "patch_hold_d", "patch_select_n", "patch_delay_d")


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def in_band(base, terminals, band):
    return all(base.band(terminal) == band for terminal in terminals)


def logic_nets(base, names):
    """Nets from one logic gate to logic gate data inputs, with the band that holds all their pins."""
    found = {}
    for net, terminals in base.layout.nets.items():
        if names is not None and net not in names:
            continue
        if any(instance == "PIN" or SPARE.match(instance) or not LOGIC.match(base.master(instance))
               for instance, _ in terminals):
            continue
        drivers = [terminal for terminal in terminals if base.is_output(terminal)]
        loads = [terminal for terminal in terminals if terminal not in drivers]
        if len(drivers) != 1 or not loads or any(pin in CONTROL_PINS for _, pin in loads):
            continue
        band = base.band(drivers[0])
        if band is not None and in_band(base, terminals, band):
            found.setdefault(band, []).append((net, loads))
    return found


def reset_leaves(base, root):
    """Nets of a reset tree with one driver, and the band that holds all their pins."""
    found = {}
    for net in base.tree(root):
        terminals = base.layout.nets[net]
        drivers = [terminal for terminal in terminals if base.is_output(terminal)]
        band = drivers and base.band(drivers[0])
        if len(drivers) == 1 and band is not None and in_band(base, terminals, band):
            found.setdefault(band, []).append(net)
    return found


def output_net(base, instance, pin):
    nets = base.terminal_nets.get((instance, pin), [])
    return nets[0] if len(nets) == 1 else None


def choose(base, names=None):
    """Two spare groups side by side in one band, their data and select nets and a reset leaf for each flip-flop."""
    groups = {}
    for name in base.layout.components:
        match = SPARE.match(name)
        if match:
            groups.setdefault(match.group(1), {})[f"{match.group(2)}_{match.group(3)}"] = name
    places = {}
    for group, members in groups.items():
        if all(kind in members for kind in KINDS):
            flop = members["flop_0"]
            places[group] = (base.band((flop, "D")), base.point((flop, "D")))
    nets = logic_nets(base, names)
    function_leaves = reset_leaves(base, check_patch.FUNCTION_RESET)
    test_leaves = reset_leaves(base, check_patch.TEST_RESET)

    pairs = sorted((distance(places[first][1], places[second][1]), first, second)
                   for first in places for second in places
                   if first != second and places[first][0] is not None and places[first][0] == places[second][0])
    for _, first, second in pairs:
        band, centre = places[first]
        hold, delay = groups[first], groups[second]

        # each flip-flop's output and scan chain stay in the band, with room for the mux inputs it gains
        hold_q = output_net(base, hold["flop_0"], "Q")
        delay_q = output_net(base, delay["flop_0"], "Q")
        if not hold_q or not delay_q:
            continue
        if any(not in_band(base, base.layout.nets[net], band) or len(base.layout.nets[net]) - 1 + gained > FANOUT_MAX
               for net, gained in ((hold_q, 2), (delay_q, 1))):
            continue

        # the memory test's reset reaches the band too, as the wrong reset that a list can give
        if not test_leaves.get(band):
            continue

        # a reset leaf for each flip-flop, the nearest with room
        room = {net: FANOUT_MAX - (len(base.layout.nets[net]) - 1) for net in function_leaves.get(band, [])}
        resets = []
        for flop in (hold["flop_0"], delay["flop_0"]):
            here = base.point((flop, "RESET_B"))
            near = sorted((distance(here, base.point(next(terminal for terminal in base.layout.nets[net]
                                                           if base.is_output(terminal)))), net)
                          for net in room if room[net] > 0)
            if not near:
                break
            resets.append(near[0][1])
            room[near[0][1]] -= 1
        if len(resets) < 2:
            continue

        # the data net keeps its fanout, the select net gains two loads
        candidates = sorted((max(distance(centre, base.point(terminal)) for terminal in base.layout.nets[net]), net,
                             loads) for net, loads in nets.get(band, []))
        data = next((item for item in candidates if len(item[2]) <= FANOUT_MAX), None)
        select = next((item for item in candidates if data and item[1] != data[1] and len(item[2]) + 2 <= FANOUT_MAX),
                      None)
        if not data or not select:
            continue
        return hold, delay, data[1], min(data[2]), select[1], resets
    return None


def patch_list(base, names=None, origin="the base DEF"):
    """The list's text: the data net buffered, held by one spare flip-flop and delayed by another."""
    chosen = choose(base, names)
    if chosen is None:
        return None
    hold, delay, data, moved, select, resets = chosen
    new = {}
    for name in NEW_NETS:
        unique = name
        while unique in base.layout.nets:
            unique += "_0"
        new[name] = "new:" + unique
    master = base.master
    entries = [
        (hold["buf4_0"], "A", data, f"buffer on {data}"),
        (hold["buf4_0"], "X", new["patch_buffered"], f"buffer on {data}"),
        (moved[0], moved[1], new["patch_buffered"], f"buffer on {data}"),
        (hold["mux2_0"], "A0", hold["flop_0"] + "/Q", "hold register"),
        (hold["mux2_0"], "A1", new["patch_buffered"], "hold register"),
        (hold["mux2_0"], "S", select, "hold register"),
        (hold["mux2_0"], "X", new["patch_hold_d"], "hold register"),
        (hold["flop_0"], "D", new["patch_hold_d"], "hold register"),
        (hold["flop_0"], "RESET_B", resets[0], "hold register"),
        (delay["inv_0"], "A", select, "delay register"),
        (delay["inv_0"], "Y", new["patch_select_n"], "delay register"),
        (delay["mux2_0"], "A0", hold["flop_0"] + "/Q", "delay register"),
        (delay["mux2_0"], "A1", delay["flop_0"] + "/Q", "delay register"),
        (delay["mux2_0"], "S", new["patch_select_n"], "delay register"),
        (delay["mux2_0"], "X", new["patch_delay_d"], "delay register"),
        (delay["flop_0"], "D", new["patch_delay_d"], "delay register"),
        (delay["flop_0"], "RESET_B", resets[1], "delay register"),
    ]
    lines = [f"# generated by tests/eco/patch_list.py from {origin}", "instance,cell,pin,net,serves"]
    lines += [f"{instance},{master(instance)},{pin},{net},{serves}" for instance, pin, net, serves in entries]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="the base's final DEF")
    parser.add_argument("lef", nargs="+", help="the cell LEF and the macro LEFs")
    parser.add_argument("--placed", metavar="PLACED_DEF", help="join only base nets that this DEF also holds")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    base = check_patch.Base(args.def_file, args.lef)
    names = set(check_patch.Def(args.placed).nets) if args.placed else None
    text = patch_list(base, names, args.def_file)
    if text is None:
        sys.exit(f"patch_list: no two spare groups in one band of {args.def_file} with the nets and resets a list needs")
    Path(args.out).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
