"""Cases for the correlation engine's unit bench, and the check of its results.

`generate` writes the case file that tb_engine reads. `check` compares every work
store write of every pass, and delta and the no-peak flag, against the reference
model in model/sjs_model.py.
"""

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import sjs_model as model  # noqa: E402

SIZE = model.SIZE
PASSES = 15
DONE_LIMIT = 1450


class Case:
    def __init__(self, name, samples, reference, twiddles, half, capture=True, reset_after=None):
        self.name = name
        self.reset_after = reset_after
        self.samples = [int(value) for value in samples]
        self.reference = [(int(re), int(im)) for re, im in reference]
        self.twiddles = twiddles
        self.half = half
        self.capture = capture


# signals

def clip(value):
    return max(model.SAMPLE_MIN, min(model.SAMPLE_MAX, int(round(value))))


def hann(n):
    return 0.5 - 0.5 * math.cos(2 * math.pi * (n + 0.5) / SIZE)


def band_signal(rng, low=2, high=14):
    """Random band-limited components (bin, amplitude, phase)."""
    components = []
    for k in range(low, high + 1):
        components.append((k, rng.uniform(0.2, 1.0), rng.uniform(0, 2 * math.pi)))
    return components


def evaluate(components, n, shift=0.0, analytic=False):
    total = 0j
    for k, amplitude, phase in components:
        angle = 2 * math.pi * k * (n - shift) / SIZE + phase
        total += amplitude * (complex(math.cos(angle), math.sin(angle)) if analytic else math.cos(angle))
    return total


def scaled(values, peak):
    largest = max(abs(value) for value in values) or 1.0
    return [clip(value * peak / largest) for value in values]


def tone_case(rng, index):
    """Windowed band-limited fringe, shifted by a fractional lag in -8..8."""
    low = rng.randint(1, 6)
    components = band_signal(rng, low, low + rng.randint(2, 12))
    shift = rng.uniform(-8.0, 8.0)
    analytic = rng.random() < 0.5
    peak = rng.choice([32767, 20000, 8000, 2000])
    window = [hann(n) * evaluate(components, n, shift).real for n in range(SIZE)]
    samples = scaled(window, peak)
    reference_signal = [hann(n) * evaluate(components, n, 0.0, analytic) for n in range(SIZE)]
    reference = model.reference_spectrum(reference_signal)
    return Case(f"tone {index} shift {shift:+.3f}", samples, reference, model.twiddle_table(), rng.randint(0, 1))


def shifted_case(rng, lag, analytic=True, name=None):
    """Broadband signal circularly shifted by an integer lag."""
    base = [rng.gauss(0.0, 1.0) for _ in range(SIZE)]
    samples = scaled([base[(n - lag) % SIZE] for n in range(SIZE)], 30000)
    if analytic:
        spectrum = [sum(base[n] * complex(math.cos(2 * math.pi * k * n / SIZE), -math.sin(2 * math.pi * k * n / SIZE))
                        for n in range(SIZE)) for k in range(SIZE)]
        spectrum = [value if 0 < k < SIZE // 2 else 0j for k, value in enumerate(spectrum)]
        signal = [sum(spectrum[k] * complex(math.cos(2 * math.pi * k * n / SIZE), math.sin(2 * math.pi * k * n / SIZE))
                      for k in range(SIZE)) for n in range(SIZE)]
    else:
        signal = base
    reference = model.reference_spectrum(signal)
    return Case(name or f"lag {lag}", samples, reference, model.twiddle_table(), rng.randint(0, 1))


def random_table(rng):
    return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(SIZE)]


def random_case(rng, index, random_twiddles=False):
    samples = [rng.randint(-32768, 32767) for _ in range(SIZE)]
    if random_twiddles:
        forward = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(model.HALF)]
        inverse = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(model.HALF)]
        twiddles = (forward, inverse)
    else:
        twiddles = model.twiddle_table()
    name = f"random {index}" + (" random twiddles" if random_twiddles else "")
    return Case(name, samples, random_table(rng), twiddles, rng.randint(0, 1))


def directed_cases(rng):
    cases = []
    table = model.twiddle_table()
    cases.append(Case("zero window", [0] * SIZE, random_table(rng), table, 0))
    cases.append(Case("zero window, half 1", [0] * SIZE, random_table(rng), table, 1))
    cases.append(Case("constant window 1000", [1000] * SIZE, random_table(rng), table, 0))
    cases.append(Case("constant window 32767", [32767] * SIZE, random_table(rng), table, 1))
    cases.append(Case("constant window -32768", [-32768] * SIZE, random_table(rng), table, 0))

    # product of -1.0 and -1.0 saturates
    reference = [(0, 0)] * SIZE
    reference[0] = (-32768, 0)
    cases.append(Case("product -1.0 * -1.0", [-32768] * SIZE, reference, table, 1))
    reference = random_table(rng)
    reference[0] = (-32768, -32768)
    cases.append(Case("product -1.0 * (-1.0, -1.0)", [-32768] * SIZE, reference, table, 0))

    # (a - b) W(32) = 32767.5 ties and rounds to even 32768, which saturates
    samples = [rng.randint(-100, 100) for _ in range(SIZE)]
    samples[32] = -32768
    samples[96] = 32767
    cases.append(Case("butterfly tie 32767.5", samples, random_table(rng), table, 1))
    samples = [rng.choice([-32768, 32767]) for _ in range(SIZE)]
    cases.append(Case("full-scale square", samples, random_table(rng), table, 0))

    # peaks at the ends of the search and outside it
    for lag in (0, 8, -8, 63, 64, 1, -1, 7, -7, 9, -9, 20):
        cases.append(shifted_case(rng, lag, True, f"integer lag {lag}"))
        cases.append(shifted_case(rng, lag, False, f"integer lag {lag}, real reference"))

    # a reference that is the window's own spectrum
    samples = [clip(rng.gauss(0, 8000)) for _ in range(SIZE)]
    cases.append(Case("autocorrelation", samples, model.reference_spectrum(samples), table, 0))

    # a reset part way through, then a start in the first cycle after it
    for cycles in (0, 1, 40, 600, 1180, 1200, 1300):
        case = tone_case(rng, cycles)
        case.reset_after = cycles
        case.name = f"reset {cycles} cycles after start, then " + case.name
        cases.append(case)

    # capture stand-in idle
    case = random_case(rng, 0)
    case.capture = False
    case.name = "random, no capture traffic"
    cases.append(case)
    return cases


CORNER_VALUES = (-32768, 32767, 0, -32768, 32767, 23170, -23170)


def corner_candidate(rng, index):
    """Full-scale window and tables of extreme values, which reach every saturation."""
    if index % 2:
        period = rng.choice([2, 4, 8, 16, 32])
        phase = rng.randrange(period)
        samples = [32767 if (n + phase) % period < period // 2 else -32768 for n in range(SIZE)]
    else:
        samples = [rng.choice([-32768, 32767, 0]) for _ in range(SIZE)]
    forward = [(rng.choice(CORNER_VALUES), rng.choice(CORNER_VALUES)) for _ in range(model.HALF)]
    inverse = [(rng.choice(CORNER_VALUES), rng.choice(CORNER_VALUES)) for _ in range(model.HALF)]
    reference = [(rng.choice(CORNER_VALUES), rng.choice(CORNER_VALUES)) for _ in range(SIZE)]
    return Case(f"corner tables {index}", samples, reference, (forward, inverse), rng.randint(0, 1))


def corner_cases(rng, tries=2000):
    """Candidates kept only where they reach a saturation the earlier ones did not."""
    corners = Corners()
    corners.install()
    cases = []
    for index in range(tries):
        case = corner_candidate(rng, index)
        before = len(corners.lanes)
        model.correlate(case.samples, case.reference, case.twiddles)
        if len(corners.lanes) > before:
            cases.append(case)
        if not corners.missing():
            break
    corners.remove()
    return cases


def all_cases(seed, count):
    rng = random.Random(seed)
    cases = directed_cases(rng)
    cases += corner_cases(rng)
    for index in range(count):
        choice = index % 4
        if choice in (0, 1):
            cases.append(tone_case(rng, index))
        elif choice == 2:
            cases.append(random_case(rng, index))
        else:
            cases.append(random_case(rng, index, random_twiddles=(index % 8 == 3)))
    return cases


# expected results

class Expected:
    def __init__(self, case):
        forward, inverse = case.twiddles
        spectra = model.forward_passes(case.samples, forward)
        products = model.product(spectra[-1], case.reference)
        correlations = model.inverse_passes(products, inverse)
        self.passes = spectra + [products] + correlations
        self.stores = [model.work_memory(vector) for vector in self.passes]
        result = model.correlate(case.samples, case.reference, case.twiddles)
        self.delta = result.delta
        self.no_peak = result.no_peak
        self.peak = result.peak
        magnitude = result.m
        left = magnitude[(result.peak - 1) % SIZE]
        centre = magnitude[result.peak]
        right = magnitude[(result.peak + 1) % SIZE]
        self.denominator = left - 2 * centre + right
        self.numerator = left - right


def control_word(case, expected):
    reset = 0 if case.reset_after is None else (case.reset_after << 4) | 4
    return (((expected.delta & 0x1FFF) << 51) | (int(expected.no_peak) << 50) | reset
            | (int(case.capture) << 1) | case.half)


def window_store(case, rng):
    other = [rng.randint(-32768, 32767) for _ in range(SIZE)]
    halves = [model.window_memory(case.samples), model.window_memory(other)]
    if case.half:
        halves.reverse()
    return halves[0] + halves[1]


def twiddle_store(twiddles):
    return model.table_memory(model.twiddle_packet(*twiddles))


def reference_store(reference):
    return model.table_memory([model.to_word(value) for value in reference])


# arithmetic corners reached, counted by wrapping the model's own functions

class Corners:
    LANES = [(output, part, sign) for output in ("forward odd", "product", "inverse even", "inverse odd")
             for part in "IQ" for sign in "+-"]

    def __init__(self):
        self.lanes = set()
        self.top_ties = 0
        self.saved = {}
        self.output = None
        self.calls = 0

    def install(self):
        self.saved = {name: getattr(model, name)
                      for name in ("crnd_sat", "forward_butterfly", "inverse_butterfly", "product")}
        saved = self.saved

        def crnd_sat(value, shift):
            output = self.output
            if output == "inverse":
                output = "inverse even" if self.calls % 2 == 0 else "inverse odd"
                self.calls += 1
            if output == "forward" and shift != 1:
                output = "forward odd"
            for part, component in zip("IQ", value):
                quotient = model.rnd(component, shift)
                remainder = component - ((component >> shift) << shift)
                if remainder == 1 << (shift - 1) and component >> shift == model.SAMPLE_MAX:
                    self.top_ties += 1
                if quotient > model.SAMPLE_MAX:
                    self.lanes.add((output, part, "+"))
                if quotient < model.SAMPLE_MIN:
                    self.lanes.add((output, part, "-"))
            return saved["crnd_sat"](value, shift)

        def tagged(name, output):
            def call(*arguments):
                self.output = output
                self.calls = 0
                return saved[name](*arguments)
            return call

        model.crnd_sat = crnd_sat
        model.forward_butterfly = tagged("forward_butterfly", "forward")
        model.inverse_butterfly = tagged("inverse_butterfly", "inverse")
        model.product = tagged("product", "product")

    def remove(self):
        for name, function in self.saved.items():
            setattr(model, name, function)

    def missing(self):
        return [lane for lane in self.LANES if lane not in self.lanes]


def generate(arguments):
    cases = all_cases(arguments.seed, arguments.count)
    rng = random.Random(arguments.seed + 1)
    with open(arguments.cases, "w") as handle:
        handle.write(f"{len(cases)}\n")
        for case in cases:
            expected = Expected(case)
            handle.write(f"{control_word(case, expected):016x}\n")
            for word in window_store(case, rng) + twiddle_store(case.twiddles) + reference_store(case.reference):
                handle.write(f"{word:016x}\n")
    print(f"{len(cases)} cases in {arguments.cases}")


def parse_results(path):
    runs = []
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "C":
            runs.append({"writes": [], "done": None})
        elif fields[0] == "W":
            runs[-1]["writes"].append((int(fields[1]), int(fields[2]), int(fields[3], 16)))
        elif fields[0] == "D":
            runs[-1]["done"] = (int(fields[1]), int(fields[2]), int(fields[3]))
        else:
            raise ValueError(f"unparsed result line: {line.strip()}")
    return runs


def check(arguments):
    cases = all_cases(arguments.seed, arguments.count)
    corners = Corners()
    corners.install()
    runs = parse_results(arguments.results)
    failures = 0
    tally = {"no peak": 0, "fraction limited": 0, "delta limited": 0, "peak at 0": 0, "peak at 8": 0,
             "peak at 120": 0, "divided": 0}
    cycles = []
    if len(runs) != len(cases):
        print(f"FAIL: {len(runs)} results for {len(cases)} cases")
        return 1
    for index, (case, run) in enumerate(zip(cases, runs)):
        expected = Expected(case)
        problems = []
        writes = run["writes"]
        if len(writes) != PASSES * model.HALF:
            problems.append(f"{len(writes)} work writes, expected {PASSES * model.HALF}")
        for number in range(PASSES):
            chunk = writes[number * model.HALF:(number + 1) * model.HALF]
            store = 1 - number % 2
            seen = {}
            for written_store, address, data in chunk:
                if written_store != store:
                    problems.append(f"pass {number} wrote store {written_store}")
                    break
                if address in seen:
                    problems.append(f"pass {number} wrote word {address} twice")
                    break
                seen[address] = data
            for address in range(model.HALF):
                if address in seen and seen[address] != expected.stores[number][address]:
                    problems.append(f"pass {number} word {address}: {seen[address]:016x}, "
                                    f"expected {expected.stores[number][address]:016x}")
                    break
        if run["done"] is None:
            problems.append("no done")
        else:
            delta, no_peak, wait = run["done"]
            cycles.append(wait)
            if delta != expected.delta or bool(no_peak) != expected.no_peak:
                problems.append(f"delta {delta} no_peak {no_peak}, expected {expected.delta} {int(expected.no_peak)}")
            if wait > DONE_LIMIT:
                problems.append(f"done {wait} cycles after start")
        if problems:
            failures += 1
            print(f"FAIL case {index} ({case.name}): " + "; ".join(problems[:4]))
        tally["no peak"] += expected.no_peak
        if not expected.no_peak:
            tally["divided"] += abs(expected.numerator) < abs(expected.denominator)
            tally["fraction limited"] += abs(expected.numerator) >= abs(expected.denominator)
        tally["delta limited"] += abs(expected.delta) == model.DELTA_LIMIT
        tally["peak at 0"] += expected.peak == 0
        tally["peak at 8"] += expected.peak == 8
        tally["peak at 120"] += expected.peak == 120
    print(f"{len(cases)} cases, {failures} failed; done after {min(cycles)} to {max(cycles)} cycles")
    print("cases with: " + ", ".join(f"{name} {count}" for name, count in tally.items())
          + f"; ties at 32767.5: {corners.top_ties}; saturated outputs reached: "
          f"{len(Corners.LANES) - len(corners.missing())} of {len(Corners.LANES)}")
    unreached = [name for name, count in tally.items() if count == 0]
    unreached += [" ".join(lane) for lane in corners.missing()]
    if corners.top_ties == 0:
        unreached.append("tie at 32767.5")
    if unreached:
        print("FAIL: corners not reached: " + ", ".join(unreached))
        failures += 1
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["generate", "check"])
    parser.add_argument("--cases", default="cases.hex")
    parser.add_argument("--results", default="results.txt")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=200)
    arguments = parser.parse_args()
    if arguments.action == "generate":
        generate(arguments)
        return 0
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
