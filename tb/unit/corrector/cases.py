#!/usr/bin/env python3
"""Writes the corrector unit-test cases: stimulus, expected bins and expected outcome per sweep."""

import argparse
import pathlib
import random
import sys

import numpy

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

try:
    import sjs_model as project_model
except ImportError:
    project_model = None

ANGLES = [2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860,
          10430, 5215, 2608, 1304, 652, 326, 163, 81]

FULL, CUT, ABANDONED, ANY, LOST = 0, 1, 2, 3, 4
SINK_READY, SINK_RANDOM, SINK_WAITS = 0, 1, 2


def rnd(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(value):
    return max(-32768, min(32767, value))


def rotate(i, q, phase, rotations):
    """Interface document, section Arithmetic, Rotation."""
    quadrant = ((phase + (1 << 21)) % (1 << 24)) >> 22
    residual = ((phase + (1 << 21)) % (1 << 22)) - (1 << 21)
    x, y = [(i, q), (-q, i), (-i, -q), (q, -i)][quadrant]
    x *= 8
    y *= 8
    for step in range(rotations):
        d = 1 if residual >= 0 else -1
        x, y, residual = x - d * (y >> step), y + d * (x >> step), residual - d * ANGLES[step]
    return sat(rnd(x * 39797, 19)), sat(rnd(y * 39797, 19))


def signed16(word):
    return word - 0x10000 if word & 0x8000 else word


def correct_sweep(bins, delta, rotations):
    """The project model's bins, cross-checked against the rotation above."""
    step = (delta * 32) % (1 << 24)
    local = []
    for k, word in enumerate(bins):
        i_out, q_out = rotate(signed16(word >> 16), signed16(word & 0xFFFF), (k * step) % (1 << 24), rotations)
        local.append(pack(i_out, q_out))
    if project_model is None:
        return local
    result = [project_model.to_word(value)
              for value in project_model.correct_sweep([project_model.from_word(word) for word in bins],
                                                       delta, rotations)]
    if result != local:
        raise SystemExit(f"model and local rotation differ for delta {delta}")
    return result


def tie_bin(phase, rotations, rng):
    """A bin whose I or Q product x * 39797 lies exactly half-way between two outputs."""
    q = numpy.arange(-32768, 32768, dtype=numpy.int64)
    quadrant = ((phase + (1 << 21)) % (1 << 24)) >> 22
    while True:
        i = numpy.full_like(q, rng.randrange(-32768, 32768))
        x, y = [(i, q), (-q, i), (-i, -q), (q, -i)][quadrant]
        x = x * 8
        y = y * 8
        residual = ((phase + (1 << 21)) % (1 << 22)) - (1 << 21)
        for step in range(rotations):
            d = 1 if residual >= 0 else -1
            x, y, residual = x - d * (y >> step), y + d * (x >> step), residual - d * ANGLES[step]
        mask = (1 << 19) - 1
        hits = numpy.nonzero(((x * 39797) & mask == 1 << 18) | ((y * 39797) & mask == 1 << 18))[0]
        if len(hits):
            return pack(int(i[0]), int(q[rng.choice(list(hits))]))


def pack(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def random_bins(rng):
    return [rng.getrandbits(32) for _ in range(1024)]


def corner_bins(rng):
    values = [32767, -32768, -32767, 0, 1, -1, 16384, -16384]
    bins = []
    for k in range(1024):
        if k % 4 == 3:
            bins.append(rng.getrandbits(32))
        else:
            bins.append(pack(rng.choice(values), rng.choice(values)))
    return bins


class Case:
    def __init__(self, name, rotations, seed):
        self.name = name
        self.rotations = rotations
        self.rng = random.Random(seed)
        self.seed = seed
        self.sweeps = []
        self.sink = SINK_READY
        self.ready_percent = 100
        self.exact = 0
        self.windows = []
        self.reset_cycle = 0

    def add(self, delta, bins=None, outcome=FULL, ready_cycle=None, flags=None):
        if bins is None:
            bins = random_bins(self.rng)
        if ready_cycle is None:
            ready_cycle = self.rng.randrange(1536)
        if flags is None:
            flags = self.rng.randrange(16)
        self.sweeps.append((delta, bins, outcome, ready_cycle, flags))

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        config = [len(self.sweeps), self.rotations, self.sink, self.ready_percent, self.seed & 0xFFFFFFFF,
                  self.exact, len(self.windows), self.reset_cycle]
        (folder / "config.hex").write_text("".join(f"{v:08x}\n" for v in config))
        windows = [v for pair in self.windows for v in pair] or [0, 0]
        (folder / "windows.hex").write_text("".join(f"{v:08x}\n" for v in windows))
        contexts, bins, expected, outcomes = [], [], [], []
        for delta, sweep_bins, outcome, ready_cycle, flags in self.sweeps:
            contexts.append(((delta & 0x1FFF) << 19) | (ready_cycle << 8) | flags)
            bins.extend(sweep_bins)
            expected.extend(correct_sweep(sweep_bins, delta, self.rotations))
            outcomes.append(outcome)
        (folder / "context.hex").write_text("".join(f"{v:08x}\n" for v in contexts))
        (folder / "bins.hex").write_text("".join(f"{v:08x}\n" for v in bins))
        (folder / "expected.hex").write_text("".join(f"{v:08x}\n" for v in expected))
        (folder / "outcome.hex").write_text("".join(f"{v:x}\n" for v in outcomes))


def build_cases(rotations):
    cases = []

    # unstalled, exact port cycles, deltas over the whole range
    case = Case("unstalled", rotations, 1)
    case.exact = 1
    for delta in [0, 2048, -2048, 1, -1, 1365, -977, case.rng.randrange(-2048, 2049)]:
        case.add(delta)
    cases.append(case)

    # full-scale bins, deltas that land on the quadrant edges
    case = Case("corners", rotations, 2)
    case.exact = 1
    for delta in [2048, -2048, 128, 256, 1024, -1536, 683, 2047]:
        case.add(delta, bins=corner_bins(case.rng))
    cases.append(case)

    # bins that end exactly half-way, to check rounding to even
    case = Case("ties", rotations, 10)
    case.exact = 1
    for delta in [0, 1, 777, -2048, 1365]:
        bins = random_bins(case.rng)
        for k in range(5, 1024, 16):
            bins[k] = tie_bin((k * delta * 32) % (1 << 24), rotations, case.rng)
        case.add(delta, bins=bins)
    cases.append(case)

    # random deltas, random sink stalls that leave time for every bin
    case = Case("random_stall", rotations, 3)
    case.sink = SINK_RANDOM
    case.ready_percent = 80
    for _ in range(6):
        case.add(case.rng.randrange(-2048, 2049))
    cases.append(case)

    # heavy random stalls: readouts cut, the bench checks consistency only
    case = Case("heavy_stall", rotations, 4)
    case.sink = SINK_RANDOM
    case.ready_percent = 45
    for _ in range(6):
        case.add(case.rng.randrange(-2048, 2049), outcome=ANY)
    cases.append(case)

    # a sink that raises corr_ready only after it has seen corr_valid
    case = Case("sink_waits", rotations, 5)
    case.sink = SINK_WAITS
    case.ready_percent = 100
    for _ in range(4):
        case.add(case.rng.randrange(-2048, 2049))
    cases.append(case)

    # one long stall in the first readout: cut, then the next readout starts behind the trailer
    case = Case("cut", rotations, 6)
    case.windows = [(1536 + 500, 600)]
    case.add(333, outcome=CUT)
    case.add(-1200)
    case.add(7)
    cases.append(case)

    # a stall over a whole slot: cut, abandoned, cut, then normal
    case = Case("abandon", rotations, 7)
    case.windows = [(1536 + 1000, 3100)]
    case.add(500, outcome=CUT)
    case.add(-500, outcome=ABANDONED)
    case.add(1999, outcome=CUT)
    case.add(-2048)
    case.add(64)
    cases.append(case)

    # a reset in the middle of the second readout; the next context arrives in the first cycle after it
    case = Case("reset", rotations, 13)
    case.reset_cycle = 2 * 1536 + 700
    case.add(-300)
    case.add(300, outcome=LOST)
    case.add(2048)
    case.add(-17)
    cases.append(case)

    # the last context still waiting when its slot ends, with no context after it
    case = Case("stop", rotations, 11)
    case.windows = [(1536 + 1000, 2200)]
    case.add(-64, outcome=CUT)
    case.add(64, outcome=ABANDONED)
    cases.append(case)

    # the pipeline frozen into the next slot, then four ready cycles just before that slot ends:
    # the late trailer is followed by a readout cut after at most one word and its own trailer
    case = Case("short_readout", rotations, 8)
    case.windows = [(1536 + 20, 3046), (2 * 1536 + 1534, 200)]
    case.add(1000, outcome=CUT)
    case.add(-1000, outcome=CUT)
    case.add(5)
    case.add(-5)
    cases.append(case)

    # the late trailer enters in the last cycle of the slot, too late for the waiting context
    case = Case("slot_edge", rotations, 12)
    case.windows = [(1536 + 20, 3047)]
    case.add(1000, outcome=CUT)
    case.add(-1000, outcome=ABANDONED)
    case.add(5)
    cases.append(case)

    # the same with five ready cycles: the short readout sends one word
    case = Case("one_word", rotations, 9)
    case.windows = [(1536 + 20, 3046), (2 * 1536 + 1535, 200)]
    case.add(1000, outcome=CUT)
    case.add(-1000, outcome=CUT)
    case.add(5)
    cases.append(case)

    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rotations", type=int, default=16)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    names = []
    for case in build_cases(args.rotations):
        case.write(args.out / case.name)
        names.append(case.name)
    print("reference:", "model/sjs_model.py" if project_model is not None else "local rotation")
    print(" ".join(names))


if __name__ == "__main__":
    main()
