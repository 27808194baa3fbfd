#!/usr/bin/env python3
"""Bad layouts that the floorplan check must refuse, each made from the placed DEF by one edit."""

import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "flow" / "check_floorplan.py"
sys.path.insert(0, str(ROOT / "flow"))

import settings  # noqa: E402

SPARE_PLACE = r"^\s*- (spare(\d\d)_\S+) (\S+) [^;]*?\+ FIXED \( (-?\d+) (-?\d+) \)"


def substitute(pattern, replacement):
    def edit(text):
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


def southern_group_removed(text):
    # the southernmost group stands in the band with the fewest groups, so some flip-flop loses its reach
    groups = spare_groups(text)
    if not groups:
        return None
    heights = {group: sum(y for _, _, y in cells) / len(cells) for group, cells in groups.items()}
    return remove_groups(text, [min(heights, key=heights.get)])


def groups_below_plan(text):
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


def output_connected(text):
    spare = first_spare(text, "inv")
    net = spare and f"{spare[:7]}_low_0"
    return net and substitute(rf"(^NETS \d+ ;.*?^\s*- {net} )", rf"\g<1>( {spare} Y ) ")(text)


def tie_overloaded(text):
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


def moved(name, dx, dy):
    return substitute(rf"(^\s*- {name} \S+ [^;]*?\+ FIXED \( )(-?\d+) (-?\d+)",
                      lambda match: f"{match.group(1)}{int(match.group(2)) + dx} {int(match.group(3)) + dy}")


def tie_moved(text):
    spare = first_spare(text, "tielo")
    return spare and moved(spare, 60 * dbu(text), 0)(text)


def clock_gated(text):
    # a spare flip-flop's clock taken from a clock gate's output instead of the tree
    spare = first_spare(text, "flop")
    gated = re.search(r"^NETS \d+ ;.*?^\s*- (\S+) [^;]*?\( \S+\.u_gate GCLK \)", text, re.M | re.S)
    if spare is None or gated is None:
        return None
    text, count = re.subn(rf" \( {spare} CLK \)", "", text, count=1)
    return count == 1 and substitute(rf"(^NETS \d+ ;.*?^\s*- {re.escape(gated.group(1))} )",
                                     rf"\g<1>( {spare} CLK ) ")(text)


def group_off_band(text):
    # a whole group moved south of the east work store, where no band is
    groups = spare_groups(text)
    if not groups:
        return None
    group = sorted(groups)[0]
    unit = dbu(text)
    dx = 1200 * unit - sum(x for _, x, _ in groups[group]) // len(groups[group])
    dy = 100 * unit - sum(y for _, _, y in groups[group]) // len(groups[group])
    dx -= dx % round(float(settings.read("floorplan")["site_width"]) * unit)
    dy -= dy % round(float(settings.read("floorplan")["row_height"]) * unit)
    for name, _, _ in groups[group]:
        text = moved(name, dx, dy)(text)
    return text


def spare_shifted(text):
    spare = first_spare(text, "inv")
    return spare and moved(spare, round(float(settings.read("floorplan")["site_width"]) * dbu(text)), 0)(text)


def spare_unfixed(text):
    spare = first_spare(text, "inv")
    return spare and substitute(rf"(^\s*- {spare} \S+ [^;]*?\+ )FIXED", r"\g<1>PLACED")(text)


# name, edit, lines that the check must print, whether the edited DEF is checked as the final layout
CASES = [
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
    ("spare input tied to VSS", lambda text: input_moved(text, "VSS"),
     [r"spare\d\d_inv_0 A is tied to the rail VSS"], False),
    ("spare input left open", lambda text: input_moved(text, None),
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


def run(def_file, lefs, placed=None):
    command = [sys.executable, str(CHECK)] + (["--final", str(placed)] if placed else []) + [str(def_file), *lefs]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    def_file, *lefs = sys.argv[1:]
    text = Path(def_file).read_text()

    # the final mode's cases compare an edited copy with the placed DEF, which must pass as a final layout too
    for placed in (None, def_file):
        code, report = run(def_file, lefs, placed)
        if code != 0:
            print(report)
            print("selftest: the placed layout itself fails the check" + (" in the final mode" if placed else "")
                  + ", so the cases prove nothing")
            return 1
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, edit, expected, final in CASES:
            bad = edit(text)
            if not bad or bad == text:
                print(f"{name}: the edit found nothing to change")
                failed += 1
                continue
            path = Path(folder) / "bad.def"
            path.write_text(bad)
            code, report = run(path, lefs, def_file if final else None)
            missing = [line for line in expected if not re.search(rf"^FAIL {line}", report, re.M)]
            print(f"{name}: exit {code}, {'refused as expected' if code == 1 and not missing else 'NOT refused'}")
            if code != 1 or missing:
                print(report)
                failed += 1
    print(f"selftest: {len(CASES) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
