#!/usr/bin/env python3
"""Faulty copies of the metal patch list, and one of the base DEF, that the patch check must refuse."""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "eco" / "check_patch.py"
sys.path.insert(0, str(ROOT / "eco"))
sys.path.insert(0, str(ROOT / "tests" / "eco"))

import check_patch  # noqa: E402
from check_patch import SPARE  # noqa: E402
from patch_list import patch_list  # noqa: E402


def rows(text):
    """The list's lines, each entry split into its columns."""
    result = []
    for line in text.splitlines():
        if line.strip() and not line.startswith("#") and not line.startswith("instance,"):
            result.append(line.split(",", 4))
        else:
            result.append(line)
    return result


def join(lines):
    return "\n".join(line if isinstance(line, str) else ",".join(line) for line in lines) + "\n"


def entries(text):
    return [line for line in rows(text) if not isinstance(line, str)]


def spare_entries(text, kind=None):
    found = []
    for entry in entries(text):
        match = SPARE.match(entry[0])
        if match and (kind is None or match.group(2) == kind):
            found.append(entry)
    return found


def replace_column(text, entry, column, value):
    lines = rows(text)
    line = next(line for line in lines if line == entry)
    line[column] = value
    return join(lines)


def rename(text, old, new, references=False):
    lines = rows(text)
    for line in lines:
        if isinstance(line, str):
            continue
        if line[0] == old:
            line[0] = new
        if references and line[3].startswith(old + "/"):
            line[3] = new + line[3][len(old):]
    return join(lines)


def wrong_kind(base, text):
    # a spare named by another cell of its group, the cell column left as it was
    entry = next((entry for entry in spare_entries(text) if SPARE.match(entry[0]).group(2) not in ("flop", "nand2")),
                 None)
    if entry is None:
        return None, None
    group = SPARE.match(entry[0]).group(1)
    other = f"spare{group}_nand2_0"
    return rename(text, entry[0], other), [rf"{other} is {base.master(other)}, the entry says {entry[1]}"]


def used_twice(base, text):
    by_kind = {}
    for entry in spare_entries(text):
        kind = SPARE.match(entry[0]).group(2)
        if kind != "flop" and entry[0] not in by_kind.setdefault(kind, []):
            by_kind[kind].append(entry[0])
    pair = next((names for names in by_kind.values() if len(names) > 1), None)
    if pair is None:
        return None, None
    pin = next(entry[2] for entry in entries(text) if entry[0] == pair[1])
    return rename(text, pair[1], pair[0]), [rf"{pair[0]} {pin} appears again, first on line \d+"]


def base_cell_as_spare(base, text):
    # the nearest base cell of the same master, in the same band
    entry = next((entry for entry in spare_entries(text) if SPARE.match(entry[0]).group(2) != "flop"), None)
    if entry is None:
        return None, None
    spare = entry[0]
    master = base.master(spare)
    band = base.band((spare, entry[2]))
    here = check_patch.centre(base.layout.components[spare], base.sizes)
    candidates = []
    for name, component in base.layout.components.items():
        if component[0] == master and not SPARE.match(name) and base.band((name, entry[2])) == band:
            there = check_patch.centre(component, base.sizes)
            candidates.append((abs(there[0] - here[0]) + abs(there[1] - here[1]), name))
    if not candidates:
        return None, None
    name = min(candidates)[1]
    return rename(text, spare, name), [rf"{re.escape(name)} is no spare cell"]


def other_band(base, text):
    # every cell of one group used by the list taken from the nearest group in another band
    flops = sorted({SPARE.match(entry[0]).group(1) for entry in spare_entries(text, "flop")})
    if not flops:
        return None, None
    group = flops[1] if len(flops) > 1 else flops[0]
    names = sorted({entry[0] for entry in spare_entries(text) if SPARE.match(entry[0]).group(1) == group})
    here = check_patch.centre(base.layout.components[names[0]], base.sizes)
    band = base.band((names[0], entry_pin(text, names[0])))
    candidates = []
    for name, component in base.layout.components.items():
        match = SPARE.match(name)
        if match and match.group(2) == "flop" and match.group(3) == "0":
            other = base.band((name, "D"))
            if other is not None and other != band:
                there = check_patch.centre(component, base.sizes)
                candidates.append((abs(there[0] - here[0]) + abs(there[1] - here[1]), match.group(1)))
    if not candidates:
        return None, None
    replacement = min(candidates)[1]
    for name in names:
        text = rename(text, name, name.replace(f"spare{group}_", f"spare{replacement}_", 1), references=True)
    return text, [rf"spare{replacement}_\S+ stands in the band at y [\d.]+ to [\d.]+ um, across an SRAM row from the "
                  r"other pins of net \S+ in the band at y"]


def entry_pin(text, instance):
    return next(entry[2] for entry in entries(text) if entry[0] == instance)


def reset_entry(text):
    return next((entry for entry in spare_entries(text, "flop") if entry[2] == "RESET_B"), None)


def reset_removed(base, text):
    entry = reset_entry(text)
    if entry is None:
        return None, None
    lines = rows(text)
    lines.remove(entry)
    return join(lines), [rf"spare flip-flop {entry[0]} is used without an entry for RESET_B, so its RESET_B stays "
                         r"on its tie cell"]


def reset_of_memory_test(base, text):
    # a leaf of the memory test's reset tree in the flip-flop's band, with room for one more load
    entry = reset_entry(text)
    if entry is None:
        return None, None
    flop = entry[0]
    band = base.band((flop, "RESET_B"))
    here = check_patch.centre(base.layout.components[flop], base.sizes)
    candidates = []
    for net in base.tree(check_patch.TEST_RESET):
        terminals = base.layout.nets[net]
        drivers = [terminal for terminal in terminals if base.is_output(terminal)]
        if len(drivers) != 1 or len(terminals) > check_patch.FANOUT_MAX:
            continue
        if any(base.band(terminal) != band for terminal in terminals):
            continue
        there = check_patch.centre(base.layout.components[drivers[0][0]], base.sizes)
        candidates.append((abs(there[0] - here[0]) + abs(there[1] - here[1]), net))
    if not candidates:
        return None, None
    net = min(candidates)[1]
    return replace_column(text, entry, 3, net), [rf"RESET_B of {flop} joins {re.escape(net)}, a net of the memory test's reset"]


def reset_on_tie(base, text):
    entry = reset_entry(text)
    if entry is None:
        return None, None
    tie = base.terminal_nets.get((entry[0], "RESET_B"), [None])[0]
    if tie is None:
        return None, None
    return replace_column(text, entry, 3, tie), [rf"RESET_B of {entry[0]} joins {tie}, a tie net"]


def two_drivers(base, text):
    outputs = [entry for entry in spare_entries(text) if entry[3].startswith("new:")
               and base.directions[base.master(entry[0])].get(entry[2]) == "OUTPUT"]
    if len(outputs) < 2:
        return None, None
    return replace_column(text, outputs[1], 3, outputs[0][3]), [rf"new net {re.escape(outputs[0][3][4:])} has 2 drivers"]


def fanout_exceeded(base, text):
    # unused inputs of the driver's own group join a new net until it has one load too many
    drivers = [entry for entry in spare_entries(text) if entry[3].startswith("new:")
               and base.directions[base.master(entry[0])].get(entry[2]) == "OUTPUT"]
    if not drivers:
        return None, None
    driver = drivers[0]
    net = driver[3]
    loads = sum(1 for entry in entries(text) if entry[3] == net) - 1
    group = SPARE.match(driver[0]).group(1)
    taken = {entry[0] for entry in entries(text)}
    free = []
    for name in sorted(base.layout.components):
        match = SPARE.match(name)
        if match and match.group(1) == group and name not in taken and match.group(2) not in ("flop", "tiehi",
                                                                                                "tielo"):
            master = base.master(name)
            free += [(name, master, pin) for pin, direction in sorted(base.directions[master].items())
                     if direction == "INPUT"]
    needed = check_patch.FANOUT_MAX + 1 - loads
    if len(free) < needed:
        return None, None
    added = "".join(f"{name},{master},{pin},{net},fanout\n" for name, master, pin in free[:needed])
    return text + added, [rf"net {re.escape(net[4:])} ends with {check_patch.FANOUT_MAX + 1} loads, more than the "
                          r"fanout limit"]


def unresolved(base, text):
    entry = next((entry for entry in entries(text) if "/" in entry[3]), None)
    if entry is None:
        return None, None
    instance, _, pin = entry[3].rpartition("/")
    missing = re.sub(r"_(\d+)$", "_9", instance) if SPARE.match(instance) else instance + "_missing"
    return replace_column(text, entry, 3, f"{missing}/{pin}"), [rf"{re.escape(missing)}/{pin} does not resolve"]


def output_on_base_net(base, text):
    entry = next((entry for entry in spare_entries(text) if entry[3].startswith("new:")
                  and base.directions[base.master(entry[0])].get(entry[2]) == "OUTPUT"), None)
    joined = next((entry for entry in entries(text) if not entry[3].startswith("new:") and "/" not in entry[3]), None)
    if entry is None or joined is None:
        return None, None
    return replace_column(text, entry, 3, joined[3]), [rf"output {entry[2]} of spare {entry[0]} would drive the base net"]


# name, edit returning the edited list and the faults that must be among those reported
CASES = [
    ("spare of the wrong kind", wrong_kind),
    ("same spare used twice", used_twice),
    ("base cell named as a spare", base_cell_as_spare),
    ("spare in another band", other_band),
    ("flip-flop's RESET_B left on its tie cell", reset_removed),
    ("RESET_B on the memory test's reset", reset_of_memory_test),
    ("RESET_B on its tie net by name", reset_on_tie),
    ("new net with two drivers", two_drivers),
    ("new net over the fanout limit", fanout_exceeded),
    ("reference that does not resolve", unresolved),
    ("spare output on a base net", output_on_base_net),
]


def in_use_in_base(text, patch_text):
    # the base DEF with one tied input of a spare that the list uses moved onto a signal net
    entry = next((entry for entry in spare_entries(patch_text) if SPARE.match(entry[0]).group(2) != "flop"
                  and not entry[3].startswith("new:")), None)
    if entry is None:
        return None, None
    terminal = f"( {entry[0]} {entry[2]} )"
    nets = re.search(r"^NETS \d+ ;", text, re.M).end()
    tie = re.compile(rf"^(\s*- spare\d\d_(?:high|low)_\d+ [^;]*?) {re.escape(terminal)}", re.M).search(text, nets)
    signal = re.compile(r"^(\s*- (?!spare)(\S+) \( \S+ \S+ \))", re.M).search(text, nets)
    if tie is None or signal is None:
        return None, None
    edited = text[:tie.end(1)] + text[tie.end():]
    start = signal.end(1) - (tie.end() - tie.end(1)) if signal.start() > tie.start() else signal.end(1)
    edited = edited[:start] + f" {terminal}" + edited[start:]
    return edited, [rf"spare {entry[0]} is in use in the base layout, its {entry[2]} is on {re.escape(signal.group(2))}"]


def run(patch, def_file, lefs):
    result = subprocess.run([sys.executable, str(CHECK), str(patch), str(def_file), *lefs],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def refused(name, faults, expected):
    missing = [line for line in expected if not any(re.search(line, fault) for fault in faults)]
    print(f"{name}: " + ("refused as expected" if faults and not missing else "NOT refused as expected"))
    for fault in faults:
        print(f"  {fault}")
    return bool(faults) and not missing


def selftest(args, folder):
    base = check_patch.Base(args.def_file, args.lef)

    # a list given, or one made from the base's spares and nets
    patch = args.patch
    if patch is None:
        text = patch_list(base, origin=args.def_file)
        if text is None:
            print("selftest: no list could be made on the base DEF, so the cases prove nothing")
            return 1
        patch = folder / "patch.csv"
        patch.write_text(text)
        print(f"list made from the base DEF, {patch}:")
        print(text, end="")

    code, report = run(patch, args.def_file, args.lef)
    if code != 0:
        print(report)
        print("selftest: the list fails the check, so the cases prove nothing")
        return 1
    print("the list: pass, as expected")

    text = Path(patch).read_text()
    failed = 0
    for index, (name, edit) in enumerate(CASES):
        bad, expected = edit(base, text)
        if not bad or bad == text or not expected:
            print(f"{name}: the edit found nothing to change")
            failed += 1
            continue
        path = folder / f"case{index:02d}.csv"
        path.write_text(bad)
        patch_entries, faults = check_patch.read_patch(path)
        faults += check_patch.check(base, patch_entries)[0]
        failed += not refused(name, faults, expected)

    # the one case on the layout, through the command line
    name = "spare already in use in the base layout"
    bad, expected = in_use_in_base(Path(args.def_file).read_text(), text)
    if not bad:
        print(f"{name}: the edit found nothing to change")
        failed += 1
    else:
        path = folder / "in_use.def"
        path.write_text(bad)
        code, report = run(patch, path, args.lef)
        faults = re.findall(r"^FAIL \S+ (.*)$", report, re.M)
        if not refused(name, faults, expected) or code != 1:
            print(report)
            failed += 1
        path.unlink()
    total = len(CASES) + 1
    print(f"selftest: {total - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lef", nargs="+", help="the cell LEF and the macro LEFs")
    parser.add_argument("--patch", metavar="PATCH_CSV", help="a valid list on the base DEF; without it, one is "
                        "made from the base's spares and nets")
    parser.add_argument("--out", help="scratch folder, a temporary one if not given")
    args = parser.parse_args()
    if args.out is None:
        with tempfile.TemporaryDirectory() as folder:
            return selftest(args, Path(folder))
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    return selftest(args, folder)


if __name__ == "__main__":
    sys.exit(main())
