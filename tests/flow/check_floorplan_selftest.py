#!/usr/bin/env python3
"""Bad layouts that the floorplan check must refuse, each one edit of the placed DEF or of a patched final DEF."""

import argparse
import csv
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "flow" / "check_floorplan.py"
sys.path.insert(0, str(ROOT / "flow"))
sys.path.insert(0, str(ROOT / "eco"))
sys.path.insert(0, str(ROOT / "tests" / "eco"))

import check_patch  # noqa: E402
import settings  # noqa: E402
from check_floorplan import SPARE, Def, band_of, box, centre, core_box, find_bands, read_lef  # noqa: E402
from patch_list import patch_list  # noqa: E402

SPARE_PLACE = r"^\s*- (spare(\d\d)_\S+) (\S+) [^;]*?\+ FIXED \( (-?\d+) (-?\d+) \)"


class Plan:
    """The placed layout's outline, SRAMs and bands, by the configuration's settings."""

    def __init__(self, def_file, lefs):
        self.floorplan = settings.read("floorplan")
        self.outline = settings.read("outline")
        self.layout = Def(def_file)
        self.sizes = read_lef(lefs)[0]
        self.unit = self.layout.dbu
        self.row = float(self.floorplan["row_height"])
        self.site = float(self.floorplan["site_width"])
        self.core = core_box(self.layout, self.row)
        self.bands = find_bands(self.layout, self.sizes, self.core)
        self.macro_rows = dict(zip(self.floorplan["macro_rows"][0::2], self.floorplan["macro_rows"][1::2]))
        twins = set(settings.read("scan")["scan_twins"][1::2])
        self.flop = min(name for name, component in self.layout.components.items()
                        if component[0] in twins and component[1] is not None and not SPARE.match(name))

    def macro(self, name):
        return box(*self.layout.components[name], self.sizes)

    def steps(self, dx, dy):
        """A move in um as whole sites and rows, in database units."""
        return (round(dx / self.site) * round(self.site * self.unit),
                round(dy / self.row) * round(self.row * self.unit))


def substitute(pattern, replacement):
    def edit(text, plan=None):
        bad, count = re.subn(pattern, replacement, text, count=1, flags=re.S | re.M)
        return bad if count == 1 else None
    return edit


def dbu(text):
    return int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def spare_groups(text):
    groups = {}
    for name, group, master, x, y in re.findall(SPARE_PLACE, text, re.M):
        groups.setdefault(group, []).append((name, int(x), int(y)))
    return groups


def first_spare(text, kind):
    match = re.search(rf"^\s*- (spare\d\d_{kind}_0) ", text, re.M)
    return match.group(1) if match else None


def net_statement(text, name):
    match = re.search(rf"^NETS \d+ ;.*?^(\s*- {name} [^;]*;)", text, re.M | re.S)
    return match.group(1) if match else None


def remove_statements(text, section, pattern):
    """Drops the statements of one section that match, and lowers its count to suit."""
    match = re.search(rf"^{section} (\d+) ;\n(.*?)^END {section}$", text, re.M | re.S)
    body, removed = re.subn(pattern, "", match.group(2), flags=re.M)
    return text[:match.start()] + f"{section} {int(match.group(1)) - removed} ;\n" + body + text[match.end(2):]


def remove_groups(text, groups):
    for group in groups:
        text = remove_statements(text, "COMPONENTS", rf"^\s*- spare{group}_[^;]*;\n")
        text = remove_statements(text, "NETS", rf"^\s*- spare{group}_(?:high|low)_\d+ [^;]*;\n")
        text = re.sub(rf" \( spare{group}_\S+ \S+ \)", "", text)
    return text


def southern_group_removed(text, plan):
    # the southernmost group stands in the band with the fewest groups, so some flip-flop loses its reach
    groups = spare_groups(text)
    if not groups:
        return None
    heights = {group: sum(y for _, _, y in cells) / len(cells) for group, cells in groups.items()}
    return remove_groups(text, [min(heights, key=heights.get)])


def groups_below_plan(text, plan):
    groups = sorted(spare_groups(text))
    planned = int(settings.read("spares")["spare_groups"])
    if len(groups) < planned:
        return None
    return remove_groups(text, groups[planned - 1:])


def input_moved(text, rail):
    spare = first_spare(text, "inv")
    if spare is None:
        return None
    text, count = re.subn(rf" \( {spare} A \)", "", text, count=1)
    if count != 1 or rail is None:
        return text if count == 1 else None
    return substitute(rf"^(SPECIALNETS \d+ ;\s*(?:- [^;]*;\s*)*?- {rail} )", rf"\g<1>( {spare} A ) ")(text)


def output_connected(text, plan):
    spare = first_spare(text, "inv")
    net = spare and f"{spare[:7]}_low_0"
    return net and substitute(rf"(^NETS \d+ ;.*?^\s*- {net} )", rf"\g<1>( {spare} Y ) ")(text)


def tie_overloaded(text, plan):
    # one load moved from a tie-low net to the fullest one of its group
    spare = first_spare(text, "tielo")
    if spare is None:
        return None
    nets = {}
    for index in range(8):
        statement = net_statement(text, f"{spare[:7]}_low_{index}")
        if statement:
            nets[statement] = re.findall(r"\( (spare\d\d_(?!tie)\S+ \S+) \)", statement.split("+")[0])
    if len(nets) < 2:
        return None
    fullest = max(nets, key=lambda statement: len(nets[statement]))
    other = next(statement for statement in nets if statement != fullest)
    load = nets[other][0]
    text = text.replace(other, other.replace(f" ( {load} )", ""), 1)
    return text.replace(fullest, fullest.replace(" (", f" ( {load} ) (", 1), 1)


def moved(name, dx, dy, status="FIXED"):
    return substitute(rf"(^\s*- {re.escape(escaped(name))} \S+ [^;]*?\+ {status} \( )(-?\d+) (-?\d+)",
                      lambda match: f"{match.group(1)}{int(match.group(2)) + dx} {int(match.group(3)) + dy}")


def tie_moved(text, plan):
    spare = first_spare(text, "tielo")
    return spare and moved(spare, 60 * dbu(text), 0)(text)


def clock_gated(text, plan):
    # a spare flip-flop's clock taken from a clock gate's output instead of the tree
    spare = first_spare(text, "flop")
    gated = re.search(r"^NETS \d+ ;.*?^\s*- (\S+) [^;]*?\( \S+\.u_gate GCLK \)", text, re.M | re.S)
    if spare is None or gated is None:
        return None
    text, count = re.subn(rf" \( {spare} CLK \)", "", text, count=1)
    return count == 1 and substitute(rf"(^NETS \d+ ;.*?^\s*- {re.escape(gated.group(1))} )",
                                     rf"\g<1>( {spare} CLK ) ")(text)


def group_off_band(text, plan):
    # a whole group moved into the channel between the sweep buffers, halfway up them, where no band is
    groups = spare_groups(text)
    if not groups:
        return None
    group = sorted(groups)[0]
    west = plan.macro("u_sweep0.u_ram")
    east = plan.macro("u_sweep1.u_ram")
    x = sum(x for _, x, _ in groups[group]) / len(groups[group]) / plan.unit
    y = sum(y for _, _, y in groups[group]) / len(groups[group]) / plan.unit
    dx, dy = plan.steps((west[2] + east[0]) / 2 - x, (east[1] + east[3]) / 2 - y)
    for name, _, _ in groups[group]:
        text = moved(name, dx, dy)(text)
    return text


def flop_beside_window(text, plan):
    # a flip-flop moved beside the window store, halfway along its open side, and the spare groups of the band
    # there removed
    window = plan.macro("u_window.u_ram")
    west, east = (plan.core[0], window[0]), (window[2], plan.core[2])
    side = max(west, east, key=lambda span: span[1] - span[0])
    point = ((side[0] + side[1]) / 2, (window[1] + window[3]) / 2)
    band = band_of(point, plan.bands)
    removed = [SPARE.match(name).group(1) for name, component in plan.layout.components.items() if SPARE.match(name)
               and component[1] is not None and band is not None
               and band_of(centre(component, plan.sizes), plan.bands) == band]
    flop = plan.layout.components[plan.flop]
    dx, dy = plan.steps(point[0] - flop[1], point[1] - flop[2])
    return moved(plan.flop, dx, dy, "PLACED")(remove_groups(text, sorted(set(removed))))


def macro_moved(name, rows):
    return lambda text, plan: moved(name, 0, rows * round(plan.row * plan.unit))(text)


def macro_off_rows(name, rows):
    def expected(plan):
        planned = int(plan.macro_rows[name])
        return [rf"macro {re.escape(name)} stands on row {planned + rows} above the core's lower edge, "
                rf"planned row {planned}$"]
    return expected


def die_taller(text, plan):
    return substitute(r"^(DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ )(-?\d+)",
                      lambda match: f"{match.group(1)}{int(match.group(2)) + round(plan.row * plan.unit)}")(text)


def core_shorter(text, plan):
    # the top row of cells removed
    top = max(int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M))
    text, count = re.subn(rf"^ROW \S+ \S+ -?\d+ {top} [^;]*;\n", "", text, flags=re.M)
    return text if count else None


def outline_off(part, rows):
    def expected(plan):
        width = float(plan.outline[f"{part}_width"])
        height = float(plan.outline[f"{part}_height"])
        return [re.escape(f"{part} {width:.2f} x {height + rows * plan.row:.2f} um, the outline says "
                          f"{plan.outline[f'{part}_width']} x {plan.outline[f'{part}_height']}")]
    return expected


def spare_shifted(text, plan):
    spare = first_spare(text, "inv")
    return spare and moved(spare, round(plan.site * plan.unit), 0)(text)


def spare_unfixed(text, plan):
    spare = first_spare(text, "inv")
    return spare and substitute(rf"(^\s*- {spare} \S+ [^;]*?\+ )FIXED", r"\g<1>PLACED")(text)


# name, edit, lines that the check must print (or a function of the plan that gives them), whether the edited DEF
# is checked as the final layout
CASES = [
    ("die a row taller than the outline", die_taller, outline_off("die", 1), False),
    ("core a row shorter than the outline", core_shorter, outline_off("core", -1), False),
    ("window store a row above its planned row", macro_moved("u_window.u_ram", 1),
     macro_off_rows("u_window.u_ram", 1), False),
    ("work store 1 three rows below its planned row", macro_moved("u_work1.u_ram", -3),
     macro_off_rows("u_work1.u_ram", -3), False),
    ("flip-flop beside the window store without a spare group in its band", flop_beside_window,
     lambda plan: [rf"flip-flop {re.escape(plan.flop)} has no spare group within"], False),
    ("north pin moved to the east end",
     substitute(r"(- cal_valid \+ NET cal_valid [^;]*?\+ (?:PLACED|FIXED) \( )(\d+)( \d+ \))",
                lambda match: match.group(1) + str(int(match.group(2)) + 1600000) + match.group(3)),
     [r"pins on the north edge are out of the pin order"], False),
    ("window store turned to face south",
     substitute(r"(- u_window\.u_ram RM_IHPSG13_1P_64x64_c2_bm_bist \+ FIXED \( \d+ \d+ \) )FS",
                lambda match: match.group(1) + "N"),
     [r"macro u_window\.u_ram is N, planned MX"], False),
    ("southernmost spare group removed", southern_group_removed,
     [r"flip-flop \S+ has no spare group within"], False),
    ("one spare group fewer than planned", groups_below_plan,
     [r"\d+ complete spare groups, \d+ planned"], False),
    ("spare input tied to VSS", lambda text, plan: input_moved(text, "VSS"),
     [r"spare\d\d_inv_0 A is tied to the rail VSS"], False),
    ("spare input left open", lambda text, plan: input_moved(text, None),
     [r"spare\d\d_inv_0 A is on no net"], False),
    ("spare output connected", output_connected,
     [r"spare\d\d_inv_0 Y is connected"], False),
    ("tie cell overloaded", tie_overloaded,
     [r"tie net spare\d\d_low_\d+ drives \d+ inputs, more than"], False),
    ("tie cell moved away from its loads", tie_moved,
     [r"tie net spare\d\d_low_\d+ spans"], False),
    ("spare flip-flop on a gated clock", clock_gated,
     [r"spare\d\d_flop_0 CLK is not driven from \S+ by buffers alone"], False),
    ("spare group moved out of the bands", group_off_band,
     [r"spare group \d\d stands at .* in no band"], False),
    ("spare moved by one site after placement", spare_shifted,
     [r"spare\d\d_inv_0 is sg13g2_inv_1 at \(.*\) \S+, placed as"], True),
    ("spare no longer fixed after placement", spare_unfixed,
     [r"spare\d\d_inv_0 is PLACED, not FIXED"], True),
]


def read_patch(path):
    lines = [line for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    rows = list(csv.reader(lines))
    if not rows or rows[0] != ["instance", "cell", "pin", "net", "serves"] or any(len(row) != 5 for row in rows):
        raise ValueError(f"{path}: not a patch list")
    return rows[0], rows[1:]


def write_patch(path, header, rows):
    with open(path, "w", newline="") as stream:
        csv.writer(stream, lineterminator="\n").writerows([header] + rows)


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def nets_section(text):
    head = re.compile(r"^NETS (\d+) ;\n", re.M).search(text, text.find("\nNETS "))
    return head.end(), text.find("\nEND NETS", head.end()) + 1, int(head.group(1))


def net_of(text, instance, pin):
    start, end, _ = nets_section(text)
    at = text.find(f" ( {escaped(instance)} {pin} )", start, end)
    if at < 0:
        return None
    statement = max(text.rfind(";", start, at), start - 1) + 1
    return re.compile(r"\s*- (\S+)").match(text, statement).group(1).replace("\\", "")


def move_pin(text, instance, pin, net):
    """The pin taken off its net, if it has one, and put on another, which is made if the NETS section lacks it."""
    start, end, count = nets_section(text)
    terminal = f" ( {escaped(instance)} {pin} )"
    if text.count(terminal, start, end) > 1:
        raise ValueError(f"{instance} {pin} is on more than one net")
    at = text.find(terminal, start, end)
    if at >= 0:
        text = text[:at] + text[at + len(terminal):]
        end -= len(terminal)
    statement = re.compile(rf"^\s*- {re.escape(escaped(net))} ", re.M).search(text, start, end)
    if statement:
        return text[:statement.end()] + terminal[1:] + " " + text[statement.end():]
    head = f"NETS {count} ;\n"
    text = text[:start - len(head)] + f"NETS {count + 1} ;\n" + text[start:end] \
        + f"    - {escaped(net)}{terminal} + USE SIGNAL ;\n" + text[end:]
    return text


def applied(text, rows):
    """The base's final DEF with the patch's connections made, the routes left as they were."""
    wanted = []
    for instance, cell, pin, net, serves in rows:
        if net.startswith("new:"):
            wanted.append((instance, pin, net[4:]))
        elif "/" in net:
            wanted.append((instance, pin, net_of(text, *net.rsplit("/", 1))))
        else:
            wanted.append((instance, pin, net))
    for instance, pin, net in wanted:
        if net is None:
            return None
        text = move_pin(text, instance, pin, net)
    return text


def used_rows(rows):
    return [row for row in rows if re.match(r"spare\d\d_", row[0])]


def used_on_other_net(text, rows):
    # a used spare's input on another base net of the list
    base = [row for row in used_rows(rows) if not row[3].startswith("new:") and "/" not in row[3]]
    if len(base) < 2 or base[0][3] == base[1][3]:
        return None, None
    instance, _, pin, net, _ = base[0]
    return move_pin(text, instance, pin, base[1][3]), rf"patch: {re.escape(instance)} {pin} is on " \
        rf"{re.escape(base[1][3])}, the list gives {re.escape(net)}"


def unused_left_tie(text, rows):
    # an inverter that the list does not name, in a group that the patch uses, put on a base net of the list
    used = {row[0] for row in rows}
    base = [row[3] for row in used_rows(rows) if not row[3].startswith("new:") and "/" not in row[3]]
    for instance in sorted(used):
        group = instance[:7]
        spare = next((f"{group}_inv_{index}" for index in range(2) if f"{group}_inv_{index}" not in used), None)
        if spare and base and net_of(text, spare, "A"):
            return move_pin(text, spare, "A", base[0]), rf"{spare} A is on {re.escape(base[0])}, not on a tie-low " \
                "cell of its group, and the patch does not name it"
    return None, None


def list_edit(column, value, row_filter=lambda row: True):
    def edit(rows):
        row = next((row for row in used_rows(rows) if row_filter(row)), None)
        if row is None:
            return None
        rows = [list(other) for other in rows]
        index = rows.index(row)
        rows[index][column] = value(row, rows) if callable(value) else value
        return rows
    return edit


# name, edit of the list, lines that the check must print (the applied DEF is checked)
LIST_CASES = [
    ("listed cell not the layout's master", list_edit(1, "sg13g2_nand2_1", lambda row: "mux2" in row[0]),
     [r"patch: spare\d\d_mux2_\d is sg13g2_mux2_1, the list says sg13g2_nand2_1"]),
    ("listed instance not in the layout", list_edit(0, "spare99_inv_0"),
     [r"patch: spare99_inv_0 is not in the layout"]),
    ("listed pin not on the cell", list_edit(2, "Z", lambda row: "mux2" in row[0]),
     [r"patch: sg13g2_mux2_1 has no signal pin Z \(spare\d\d_mux2_\d\)"]),
    ("new net named as a net of the base", list_edit(3, lambda row, rows: "new:" + next(
        other[3] for other in rows if not other[3].startswith("new:") and "/" not in other[3]),
        lambda row: row[3].startswith("new:")),
     [r"patch: the new net \S+ of spare\d\d_\S+ \S+ is a net of the placed layout"]),
    ("reference to a pin that the patch moves", list_edit(3, lambda row, rows: next(
        f"{other[0]}/{other[2]}" for other in used_rows(rows) if other[0] != row[0]),
        lambda row: "/" in row[3]),
     [r"patch: spare\d\d_\S+ \S+ refers to \S+, which the patch moves itself"]),
    ("reference to a pin on no net", list_edit(3, lambda row, rows: row[3].rsplit("/", 1)[0] + "/QN",
                                               lambda row: "/" in row[3]),
     [r"patch: spare\d\d_\S+ \S+ refers to \S+/QN, which is on 0 nets"]),
]


def patch_cases(options, placed, base, patch, lefs, folder):
    # a list given, or one made from the base's spares and the nets that the placed layout holds too
    if patch is None:
        text = patch_list(check_patch.Base(base, lefs), set(check_patch.Def(placed).nets), base)
        if text is None:
            print("selftest: no list could be made on the base's final DEF, so the cases prove nothing")
            return 1, 0
        patch = Path(folder) / "patch.csv"
        patch.write_text(text)
        print("list made from the base's final DEF:")
        print(text, end="")
    header, rows = read_patch(patch)
    base_text = Path(base).read_text()
    good = applied(base_text, rows)
    if good is None:
        print("selftest: the patch list does not apply to the base's final DEF")
        return 1, 0
    good_path = Path(folder) / "patched.def"
    good_path.write_text(good)

    # The base's own faults in the final mode are left aside, since they do not depend on the list: the applied
    # patch must show exactly those with its list, and each bad case must add its own line.
    code, report = run(options, base, lefs, placed)
    known = faults_of(report)
    if code not in (0, 1) or bool(known) != (code == 1) or re.search(r"^FAIL and \d+ more", report, re.M):
        print(report)
        print("selftest: the base's final check does not end with a list of its faults, so the cases prove nothing")
        return 1, 0
    print(f"base without the list: exit {code}" + (f", {len(known)} faults of its own left aside:" if known else ""))
    for fault in sorted(known):
        print(f"  {fault}")
    code, report = run(options, good_path, lefs, placed, patch)
    if code not in (0, 1) or faults_of(report) != known:
        print(report)
        print("selftest: the patched copy with its list fails the final check beyond the base's own faults, so the "
              "cases prove nothing")
        return 1, 0
    print(f"patched copy with the list: exit {code}, no fault beyond the base's, as expected")

    # bad layouts, each checked with the list
    unpatched = r"patch: spare\d\d_\S+ \S+ is on spare\d\d_(?:low|high)_\d+, the list gives"
    layouts = [
        ("base layout without the patch", lambda: (base_text, unpatched)),
        ("used spare on a net that the list does not give", lambda: used_on_other_net(good, rows)),
        ("unused spare off its tie", lambda: unused_left_tie(good, rows)),
    ]
    failed = 0
    total = 0
    for name, make in layouts:
        total += 1
        bad, expected = make()
        if not bad:
            print(f"{name}: the edit found nothing to change")
            failed += 1
            continue
        path = Path(folder) / "bad.def"
        if bad is base_text:
            path = Path(base)
        else:
            path.write_text(bad)
        failed += not refused(name, run(options, path, lefs, placed, patch), [expected], known)

    # bad lists, each checked against the applied patch
    for name, edit, expected in LIST_CASES:
        total += 1
        bad_rows = edit(rows)
        if not bad_rows or bad_rows == rows:
            print(f"{name}: the edit found nothing to change")
            failed += 1
            continue
        listed = Path(folder) / "bad.csv"
        write_patch(listed, header, bad_rows)
        failed += not refused(name, run(options, good_path, lefs, placed, listed), expected, known)

    # an unreadable list stops the check
    total += 1
    listed = Path(folder) / "bad.csv"
    write_patch(listed, header, rows + rows[:1])
    code, report = run(options, good_path, lefs, placed, listed)
    read_fault = re.search(r"^check_floorplan: cannot read .* is listed twice", report, re.M)
    print(f"pin listed twice: exit {code}, {'refused as expected' if code == 2 and read_fault else 'NOT refused'}")
    if code != 2 or not read_fault:
        print(report)
        failed += 1
    return failed, total


def faults_of(report):
    return set(re.findall(r"^FAIL (.*)$", report, re.M))


def refused(name, result, expected, known=frozenset(), most=None):
    code, report = result
    new = faults_of(report) - known
    missing = [line for line in expected if not any(re.match(line, fault) for fault in new)]
    print(f"{name}: exit {code}, {'refused as expected' if code == 1 and not missing else 'NOT refused'}")
    if code != 1 or missing:
        print(report)
        return False
    shown = sorted(fault for fault in new if any(re.match(line, fault) for line in expected))
    for fault in shown[:most]:
        print(f"  {fault}")
    if most is not None and len(shown) > most:
        print(f"  and {len(shown) - most} more")
    return True


def run(options, def_file, lefs, placed=None, patch=None):
    command = [sys.executable, str(CHECK), *options] + (["--final", str(placed)] if placed else []) \
        + (["--patch", str(patch)] if patch else []) + [str(def_file), *lefs]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", metavar="DIR", required=True, help="the configuration's settings folder")
    parser.add_argument("--limits", metavar="FILE", required=True, help="the configuration's limits")
    parser.add_argument("--base", metavar="FINAL_DEF", help="run the patch cases on this final DEF instead")
    parser.add_argument("--patch", metavar="PATCH_CSV", help="with --base, a valid list on it; without it, one is "
                        "made from the base's spares and nets")
    parser.add_argument("def_file", help="the placed DEF")
    parser.add_argument("lefs", nargs="+")
    args = parser.parse_args()
    def_file, lefs = args.def_file, args.lefs
    if args.patch and not args.base:
        parser.error("--patch needs --base")
    try:
        settings.use(args.settings)
    except ValueError as error:
        parser.error(str(error))
    options = ["--settings", args.settings, "--limits", args.limits]
    if args.base:
        with tempfile.TemporaryDirectory() as folder:
            failed, total = patch_cases(options, def_file, args.base, args.patch, lefs, folder)
        print(f"selftest: {total - failed} passed, {failed} failed")
        return 1 if failed or not total else 0
    text = Path(def_file).read_text()

    # the final mode's cases compare an edited copy with the placed DEF, which must pass as a final layout too
    for placed in (None, def_file):
        code, report = run(options, def_file, lefs, placed)
        if code != 0:
            print(report)
            print("selftest: the placed layout itself fails the check" + (" in the final mode" if placed else "")
                  + ", so the cases prove nothing")
            return 1
    plan = Plan(def_file, lefs)
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, edit, expected, final in CASES:
            expected = expected(plan) if callable(expected) else expected
            bad = edit(text, plan)
            if not bad or bad == text:
                print(f"{name}: the edit found nothing to change")
                failed += 1
                continue
            path = Path(folder) / "bad.def"
            path.write_text(bad)
            failed += not refused(name, run(options, path, lefs, def_file if final else None), expected, most=3)
    print(f"selftest: {len(CASES) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
