#!/usr/bin/env python3
import argparse
import pathlib
import sys

KINDS = ("buffer", "gate", "register", "sram")


def read_session(folder):
    summary = {}
    for line in (folder / "summary.txt").read_text().splitlines():
        key, _, value = line.partition(" ")
        summary[key] = value
    for key in ("corner", "mode", "parasitics", "unclocked", "bist_clock_paired", "bist_clock_split", "register", "sram"):
        if key not in summary:
            raise ValueError(f"{folder}/summary.txt has no {key} line")
    latencies = {}
    for kind in ("register", "sram"):
        count, low, mean, high = summary[kind].split()
        latencies[kind] = (int(count), float(low), float(mean), float(high))
    pins = []
    for number, line in enumerate((folder / "pins.txt").read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3:
            raise ValueError(f"{folder}/pins.txt:{number}: unreadable line")
        pins.append((fields[0], fields[1], float(fields[2])))
    if not pins:
        raise ValueError(f"{folder}/pins.txt lists no clock pin")
    return summary, latencies, pins


def worst(pins, kind=None):
    slews = [slew for pin_kind, _, slew in pins if kind in (None, pin_kind)]
    return f"{max(slews):.0f}" if slews else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sessions", nargs="+", type=pathlib.Path)
    parser.add_argument("--limit-ps", type=float, required=True)
    parser.add_argument("--limit-corner", default="typ")
    parser.add_argument("--srams", type=int, default=7)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    rows = []
    over = []
    judged = 0
    split = []
    sources = {}
    for folder in args.sessions:
        try:
            summary, latencies, pins = read_session(folder)
        except (OSError, ValueError) as error:
            print(f"clock report: {error}", file=sys.stderr)
            return 1
        sources[summary["corner"]] = f'{summary["database"]}, parasitics {summary["parasitics"]}'
        registers, sram = latencies["register"], latencies["sram"]
        rows.append([
            summary["corner"], summary["mode"], str(registers[0]), summary["unclocked"],
            f"{registers[3] - registers[1]:.3f}",
            f"{registers[1]:.3f} {registers[2]:.3f} {registers[3]:.3f}",
            f"{sram[1]:.3f} {sram[2]:.3f} {sram[3]:.3f}",
            *(worst(pins, kind) for kind in KINDS), worst(pins),
        ])
        paired = int(summary["bist_clock_paired"])
        split_count, *split_names = summary["bist_clock_split"].split()
        if paired != args.srams or int(split_count) != 0:
            split.append(f'{summary["corner"]} {summary["mode"]}: {paired} of {args.srams} SRAMs have A_BIST_CLK '
                         f'on the net of A_CLK; split: {" ".join(split_names) or "none"}')
        if summary["corner"] == args.limit_corner:
            judged += len(pins)
            over += [(slew, pin, summary["mode"]) for _, pin, slew in pins if slew > args.limit_ps]

    header = ["corner", "mode", "registers", "unclocked", "skew ns", "register latency ns (min mean max)",
              "SRAM A_CLK latency ns (min mean max)", "slew ps buffers", "gates", "registers", "SRAMs", "all pins"]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    lines.append("")
    lines += [f"{corner}: {source}" for corner, source in sources.items()]
    lines.append("")
    if not judged:
        lines.append(f"no session at the {args.limit_corner} corner, so the clock-pin slew limit is not judged")
        status = 1
    elif over:
        lines.append(f"FAIL: {len(over)} of {judged} clock pins at the {args.limit_corner} corner are over "
                     f"{args.limit_ps:g} ps")
        modes = {}
        for slew, pin, mode in sorted(over, key=lambda item: -item[0]):
            modes.setdefault((pin, slew), []).append(mode)
        lines += [f"  {slew:.1f} ps {pin} ({', '.join(names)})" for (pin, slew), names in list(modes.items())[:20]]
        status = 1
    else:
        lines.append(f"pass: all {judged} clock pins at the {args.limit_corner} corner are within {args.limit_ps:g} ps")
        status = 0
    if split:
        lines += [f"FAIL: {line}" for line in split]
        status = 1
    else:
        lines.append(f"pass: in every session all {args.srams} SRAMs have A_BIST_CLK on the net of A_CLK")
    text = "\n".join(lines) + "\n"
    args.out.write_text(text)
    print(text, end="")
    return status


if __name__ == "__main__":
    sys.exit(main())
