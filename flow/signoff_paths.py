#!/usr/bin/env python3
import argparse
import fnmatch
import pathlib
import sys
from collections import namedtuple

SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"
LISTED = 5
GROUPS = (("cal_*", "func"), ("spec_*", "func"), ("corr_*", "func"), ("slot_sync", "func"), ("mbist_*", "func"),
          ("scan_*", "shift"))
REPORTS = {"max": "setup.rpt", "min": "hold.rpt"}

Path = namedtuple("Path", "check slack text end start")


class Unreadable(Exception):
    pass


def unit(pin, ports):
    if pin in ports:
        return "port"
    instance = pin.rpartition("/")[0]
    if not instance:
        raise Unreadable(f"{pin} is neither a block port nor an instance pin")
    return instance.split(".")[0]


def named(report_name, pin):
    return report_name in (pin, pin.rpartition("/")[0])


def folder_of(root, mode, corner):
    if not (root / "timing" / mode).is_dir():
        raise Unreadable(f"{root}: no timing folder for mode {mode}")
    folder = root / "timing" / mode / corner
    if not folder.is_dir():
        raise Unreadable(f"{root}: no timing folder for corner {corner} in mode {mode}")
    return folder


def read_table(path, side):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    paths = []
    ports = set()
    worst = None
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        where = f"{path}:{number}"
        if ended:
            raise Unreadable(f"{where}: line after the end row")
        try:
            if fields[0] == "slack":
                _, row_side, check, flag, text, end, start = fields
                slack = float(text)
                if row_side not in ("max", "min") or flag not in ("0", "1") or not end or not start:
                    raise ValueError
                if row_side == side:
                    paths.append((Path(check, slack, text, end, start), flag == "1"))
            elif fields[0] == "worst":
                value = float(fields[2])
                if fields[1] == side:
                    worst = value
            elif fields[0] == "port":
                if fields[2] not in ("input", "output", "inout", "tristate", "bidirect"):
                    raise ValueError
                ports.add(fields[1])
            elif fields[0] == "end":
                ended = True
        except (ValueError, IndexError):
            raise Unreadable(f"{where}: unreadable {fields[0]} row") from None
    if not ended:
        raise Unreadable(f"{path}: no end row, the file is cut short")
    if worst is None:
        raise Unreadable(f"{path}: no worst {side} row")
    if not paths:
        raise Unreadable(f"{path}: no {side} slack rows")
    if not ports:
        raise Unreadable(f"{path}: no port rows")

    # the flag marks an endpoint at a block port
    for found, at_port in paths:
        if at_port != (found.end in ports):
            raise Unreadable(f"{path}: port flag of {found.end} does not match the port rows")

    # The report's worst row and its slack rows can part in the last digit: run r37 read 12.157011 against
    # 12.157002 ns for a recovery check of the shift mode.
    paths = sorted((found for found, _ in paths), key=lambda found: found.slack)
    if abs(paths[0].slack - worst) > 1e-4:
        raise Unreadable(f"{path}: worst {side} row {worst} differs from the worst slack row {paths[0].slack}")
    return paths, ports


def read_report(path, side):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    reported = []
    fields = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        key, colon, value = line.partition(": ")
        if colon and key in ("Startpoint", "Endpoint", "Path Type"):
            if not value.split():
                raise Unreadable(f"{path}:{number}: empty {key}")
            fields[key] = value.split()[0]
        elif line.strip().endswith(("slack (MET)", "slack (VIOLATED)")):
            if set(fields) != {"Startpoint", "Endpoint", "Path Type"} or fields["Path Type"] != side:
                raise Unreadable(f"{path}:{number}: slack line without its path header")
            try:
                slack = float(line.split()[0])
            except ValueError:
                raise Unreadable(f"{path}:{number}: unreadable slack line") from None
            reported.append((slack, fields["Startpoint"], fields["Endpoint"]))
            fields = {}
    if not reported:
        raise Unreadable(f"{path}: no path")
    return reported


def read_corner(root, mode, corner, side, files):
    folder = folder_of(root, mode, corner)
    table = folder / "sta.tsv"
    report = folder / REPORTS[side]
    paths, ports = read_table(table, side)
    reported = read_report(report, side)
    files += [table.relative_to(root), report.relative_to(root)]

    # the report prints four decimals and names flip-flops and macros without the pin
    worst = paths[0]
    least = min(slack for slack, _, _ in reported)
    if abs(least - worst.slack) > 6e-5:
        raise Unreadable(f"{report}: worst slack {least} differs from {worst.slack} in {table}")
    if not any(abs(slack - worst.slack) <= 6e-5 and named(start, worst.start) and named(end, worst.end)
               for slack, start, end in reported):
        raise Unreadable(f"{report}: the worst path {worst.start} to {worst.end} of {table} is not listed")
    return paths, ports


def literal(name):
    return f"``{name}``"


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def path_row(found, ports):
    return [literal(found.start), literal(found.end), unit(found.start, ports), found.check, found.text]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    root = parser.parse_args().folder

    header = ["start", "end", "unit", "check", "slack (ns)"]
    files = []
    try:
        if not root.is_dir():
            raise Unreadable(f"{root}: no such folder")
        sides = {}
        for mode in ("func", "shift"):
            sides[mode, "max"] = read_corner(root, mode, SLOW, "max", files)
            sides[mode, "min"] = read_corner(root, mode, FAST, "min", files)

        # worst setup and hold
        setup, ports = sides["func", "max"]
        hold, _ = sides["func", "min"]
        shift_hold, shift_ports = sides["shift", "min"]
        rank = 1 + sum(found.slack < shift_hold[0].slack for found in hold)
        among = "among" if rank <= LISTED else "not among"
        blocks = [
            table(f"Setup, func, {SLOW}, {LISTED} worst endpoints", header,
                  [path_row(found, ports) for found in setup[:LISTED]]),
            table(f"Hold, func, {FAST}, {LISTED} worst endpoints", header,
                  [path_row(found, ports) for found in hold[:LISTED]]),
            table(f"Hold, shift, {FAST}, worst endpoint ({among} the {LISTED} worst of both modes)", header,
                  [path_row(shift_hold[0], shift_ports)]),
        ]

        # port groups
        for side, check, corner in (("max", "setup", SLOW), ("min", "hold", FAST)):
            rows = []
            for pattern, mode in GROUPS:
                paths, ports = sides[mode, side]
                members = {port for port in ports if fnmatch.fnmatchcase(port, pattern)}
                if not members:
                    raise Unreadable(f"{root}/timing/{mode}/{corner}/sta.tsv: no port matches {pattern}")
                timed = [found for found in paths if found.start in members or found.end in members]
                if not timed:
                    raise Unreadable(f"{root}/timing/{mode}/{corner}/sta.tsv: no {check} path of {pattern}")
                rows.append([literal(pattern), mode] + path_row(timed[0], ports))
            blocks.append(table(f"Port groups, {check} at {corner}, worst path", ["group", "mode"] + header, rows))
    except (Unreadable, OSError) as error:
        print(f"signoff_paths: {error}", file=sys.stderr)
        return 1

    print(f"Read from ``{root}``:\n")
    print("\n".join(f"- ``{name}``" for name in files) + "\n")
    print("\n".join(blocks), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
