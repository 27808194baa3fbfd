#!/usr/bin/env python3
import argparse
import pathlib
import sys
import textwrap

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import sjs_model as model

SIZE = model.SIZE
BINS = model.BINS
ENVELOPE_START = 16
ENVELOPE_LENGTH = 96


# signals

def fringe(rng, low, high, tones, amplitude):
    """A real fringe burst: a few tones (cycles per window) under a raised-cosine envelope."""
    frequencies = rng.uniform(low, high, tones)
    phases = rng.uniform(0, 2 * np.pi, tones)
    weights = rng.uniform(0.5, 1.0, tones)

    def signal(time):
        time = np.asarray(time, dtype=float)
        inside = (time >= ENVELOPE_START) & (time <= ENVELOPE_START + ENVELOPE_LENGTH)
        envelope = np.where(inside, 0.5 - 0.5 * np.cos(2 * np.pi * (time - ENVELOPE_START) / ENVELOPE_LENGTH), 0.0)
        total = sum(weight * np.cos(2 * np.pi * frequency * time / SIZE + phase)
                    for frequency, phase, weight in zip(frequencies, phases, weights))
        return envelope * total

    peak = np.max(np.abs(signal(np.linspace(0, SIZE, 8 * SIZE))))
    return lambda time: amplitude * signal(time) / peak


def quantize(values):
    return [int(value) for value in np.clip(np.round(values), model.SAMPLE_MIN, model.SAMPLE_MAX)]


def delayed_window(signal, delay, rng, noise):
    """The fringe delayed by `delay` samples, so that sample n is signal(n - delay)."""
    time = np.arange(SIZE) - delay
    return quantize(signal(time) + rng.normal(0.0, noise, SIZE))


def rolled_window(samples, lag):
    """A circular shift, so that the correlation's largest value is exactly at `lag`."""
    return [int(value) for value in np.roll(samples, lag)]


def periodic_window(samples, period, lag, amplitude):
    """The window summed over shifts by `period`, so that every correlation value repeats with it."""
    values = sum(np.roll(np.asarray(samples, dtype=float), period * copy) for copy in range(SIZE // period))
    values = np.roll(values - values.mean(), lag)
    return quantize(values * amplitude / np.max(np.abs(values)))


def random_spectrum(rng):
    parts = rng.integers(model.SAMPLE_MIN, model.SAMPLE_MAX + 1, (BINS, 2))
    return [model.to_word((int(i), int(q))) for i, q in parts]


def full_scale_spectrum(rng):
    corners = [(i, q) for i in (model.SAMPLE_MIN, -1, 0, model.SAMPLE_MAX)
               for q in (model.SAMPLE_MIN, -1, 0, model.SAMPLE_MAX)]
    words = random_spectrum(rng)
    for k in range(BINS):
        if k % 4 == 0 or k < 64:
            words[k] = model.to_word(corners[(k // 4 + k) % len(corners)])
    return words


# scenarios

class Scenario:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = np.random.default_rng(seed)
        self.tables = []
        self.windows = []
        self.spectra = []
        self.faults = []
        self.notes = []

    def set_tables(self, reference):
        forward, inverse = model.twiddle_table()
        self.tables = [model.to_word(value) for value in reference] + model.twiddle_packet(forward, inverse)

    def add(self, window, spectrum, fault=0, note=""):
        self.windows.append(window)
        self.spectra.append(spectrum)
        self.faults.append(fault)
        self.notes.append(note)


def workload(seed):
    scenario = Scenario("workload", seed)
    signal = fringe(scenario.rng, 2.0, 9.0, 4, 24000.0)
    scenario.set_tables(model.reference_spectrum(signal(np.arange(SIZE))))
    for _ in range(10):
        delay = scenario.rng.uniform(-8.0, 8.0)
        scenario.add(delayed_window(signal, delay, scenario.rng, 200.0), random_spectrum(scenario.rng),
                     note=f"fringe delayed by {delay:.3f}")
    return scenario


def corners(seed):
    scenario = Scenario("corners", seed)
    signal = fringe(scenario.rng, 3.0, 24.0, 6, 24000.0)
    base = quantize(signal(np.arange(SIZE)))

    # reference bin 0 at -1.0 so that the constant windows meet it
    reference = model.reference_spectrum(signal(np.arange(SIZE)))
    reference[0] = (model.SAMPLE_MIN, 0)
    scenario.set_tables(reference)

    tie = rolled_window(base, 2)
    tie[32] = model.SAMPLE_MIN
    tie[96] = model.SAMPLE_MAX
    windows = [
        ([0] * SIZE, "zero window"),
        ([12345] * SIZE, "constant window of 12345"),
        ([model.SAMPLE_MIN] * SIZE, "every sample -32768, so the product of bin 0 saturates"),
        (tie, "fringe rolled by 2 with samples 32 and 96 at -32768 and 32767, a butterfly tie at 32767.5"),
        (periodic_window(base, 8, 3, 20000.0),
         "fringe repeated every 8 samples and rolled by 3, equal peaks at 3 and -5"),
        (periodic_window(base, 8, -3, 20000.0), "fringe repeated every 8 samples and rolled by -3"),
        (periodic_window(base, 16, 8, 20000.0),
         "fringe repeated every 16 samples and rolled by 8, equal peaks at 8 and -8"),
        (rolled_window(base, 0), "fringe rolled by 0"),
        (rolled_window(base, 8), "fringe rolled by 8"),
        (rolled_window(base, -8), "fringe rolled by -8"),
        (rolled_window(base, 127), "fringe rolled by 127 (lag -1)"),
        (rolled_window(base, 63), "fringe rolled by 63, largest magnitude outside the search"),
        (rolled_window(base, 64), "fringe rolled by 64, largest magnitude outside the search"),
        (rolled_window(base, 9), "fringe rolled by 9, largest magnitude outside the search"),
        (rolled_window(base, -9), "fringe rolled by -9, largest magnitude outside the search"),
        (delayed_window(signal, 8.4, scenario.rng, 0.0), "fringe delayed by 8.4, delta saturated"),
        (delayed_window(signal, -8.4, scenario.rng, 0.0), "fringe delayed by -8.4, delta saturated"),
    ]
    for window, note in windows:
        scenario.add(window, full_scale_spectrum(scenario.rng), note=note)
    return scenario


TONE_SHIFTS = (-3, 3, -8, -5, -1, 0, 1, 2, 6, 8)


def tone(seed):
    scenario = Scenario("tone", seed)
    amplitude = 30000.0
    phase = scenario.rng.uniform(0, 2 * np.pi)

    def signal(time):
        return amplitude * np.cos(2 * np.pi * 3 * np.asarray(time, dtype=float) / SIZE + phase)

    scenario.set_tables(model.reference_spectrum(signal(np.arange(SIZE))))
    for shift in TONE_SHIFTS:
        scenario.add(delayed_window(signal, shift, scenario.rng, 0.0), random_spectrum(scenario.rng),
                     note=f"tone delayed by {shift}")
    return scenario


ERROR_FAULTS = (
    model.fault_word(),
    model.fault_word(),
    model.fault_word(model.WINDOW_MISSING, model.SPECTRUM_LATE, 700),
    model.fault_word(model.WINDOW_LATE),
    model.fault_word(),
    model.fault_word(model.WINDOW_SHORT, model.SPECTRUM_MISSING),
    model.fault_word(model.WINDOW_LONG),
    model.fault_word(),
    model.fault_word(model.WINDOW_OPEN, model.SPECTRUM_SHORT, 300),
    model.fault_word(model.WINDOW_REPEATED),
)


def errors(seed):
    scenario = Scenario("errors", seed)
    signal = fringe(scenario.rng, 2.0, 9.0, 4, 24000.0)
    scenario.set_tables(model.reference_spectrum(signal(np.arange(SIZE))))
    for fault in ERROR_FAULTS:
        delay = scenario.rng.uniform(-8.0, 8.0)
        scenario.add(delayed_window(signal, delay, scenario.rng, 200.0), random_spectrum(scenario.rng), fault,
                     note=f"fringe delayed by {delay:.3f}")
    return scenario


SCENARIOS = {
    "workload": (workload, 1001),
    "corners": (corners, 1002),
    "tone": (tone, 1003),
    "errors": (errors, 1004),
}


# output

def write_hex(path, values, digits):
    path.write_text("".join(f"{value & ((1 << (4 * digits)) - 1):0{digits}x}\n" for value in values))


def write_scenario(scenario, folder, rotations):
    results = model.run_sweeps(scenario.tables, scenario.windows, scenario.spectra, scenario.faults, rotations)
    bypassed = model.run_sweeps(scenario.tables, scenario.windows, scenario.spectra, scenario.faults, rotations,
                                bypass=[True] * len(scenario.windows))
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "config.hex", [len(scenario.windows), rotations, scenario.seed, 0], 8)
    write_hex(folder / "tables.hex", scenario.tables, 8)
    write_hex(folder / "window.hex", [sample for window in scenario.windows for sample in window], 4)
    write_hex(folder / "spectrum.hex", [word for spectrum in scenario.spectra for word in spectrum], 8)
    write_hex(folder / "sweep.hex", scenario.faults, 8)
    write_hex(folder / "expected.hex", [word for result in results for word in result.words], 8)
    write_hex(folder / "delta.hex", [result.delta for result in results], 4)
    write_hex(folder / "bypass.hex", [word for result in bypassed for word in result.words[:BINS]], 8)
    return results


WINDOW_FAULTS = ("", "missing", "late", "short", "long", "open at slot end", "repeated")
SPECTRUM_FAULTS = ("", "late", "missing", "short")

README_HEAD = """Test vectors
============

The files below this folder are generated from fixed seeds and are not edited by hand. The reference
model's generator writes them with::

    python3 model/gen_cases.py --out tests/cases

These were written with ``CORDIC_ROTATIONS`` = {rotations}. The option ``--rotations`` (12 to 16) writes the
same inputs with the expected output of another ``CORDIC_ROTATIONS``, and ``--out`` sends them to another
folder, such as one under ``build/``. The model's tests fail when the committed files differ from what the
generator writes.

Files
-----

Each scenario has a folder of its own. Every file is plain hexadecimal for ``$readmemh``, one value a line,
and S is the number of sweeps.

.. list-table::
   :header-rows: 1

   * - file
     - lines
     - content
   * - ``config.hex``
     - 4
     - S, ``CORDIC_ROTATIONS``, the scenario's seed, 0
   * - ``tables.hex``
     - 256
     - stream words of the reference packet (``spec_type`` 1), then of the twiddle packet (``spec_type`` 2)
   * - ``window.hex``
     - S x 128
     - 16-bit samples, sweep s on lines 128s to 128s+127
   * - ``spectrum.hex``
     - S x 1,024
     - 32-bit bins, sweep s from line 1,024s
   * - ``sweep.hex``
     - S
     - the fault word of each sweep
   * - ``expected.hex``
     - S x 1,025
     - the 1,024 corrected bins of each sweep, then its trailer
   * - ``delta.hex``
     - S
     - the 13-bit delta of each sweep, as in the trailer
   * - ``bypass.hex``
     - S x 1,024
     - the 1,024 bins of each sweep read out with the correction bypass, every bin at phase 0

A sweep read out with the bypass ends with its trailer in ``expected.hex``, which the bypass leaves as it is.
``bypass.hex`` is new in release 1.3 and is not committed, because of its size. The ECO's source step writes it
with this generator into its patched copy of this folder, and fails if the generator changes any file already
there.

Sweep s's window is sent in slot s, its spectrum in slot s+1, and its output is expected in slot s+2, with
sweep number s mod 8 in the trailer. The trailer's ready cycle or bin count (bits [18:8]), overrun (bit 4)
and table drop (bit 0) depend on timing that the model does not see. They are 0 in ``expected.hex``, and the
testbench checks them itself.

The twiddle packet holds W(e), the Q1.15 value of exp(-2*pi*j*e/128) with each part rounded to nearest and
limited to 32,767, and the inverse twiddle Winv(e), the conjugate of W(e) limited to 32,767. The reference
packet is the conjugate of the 128-point spectrum of the scenario's undelayed signal, scaled so that its
largest real or imaginary part is 32,767 and rounded to nearest.

Fault words
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - value
   * - [3:0]
     - window fault: 0 good, 1 missing, 2 late (last sample in cycle 1,530), 3 short (127 samples), 4 long
       (129 samples), 5 open at the slot's end (starts late and runs into the next slot), 6 repeated (a second
       packet in the slot)
   * - [7:4]
     - spectrum fault: 0 good, 1 late (only the first N bins arrive by cycle 1,529, and the rest of the packet
       runs into the next slot), 2 missing, 3 short (N bins, then ``spec_last``)
   * - [18:8]
     - N, for spectrum faults 1 and 3
   * - [31:19]
     - 0

A window fault gives delta 0 and the window error flag. A spectrum fault leaves bins N to 1,023 (every bin
when the spectrum is missing) as sweep s-2 wrote them, so spectrum faults are placed only on sweeps from 2 on
whose sweep s-2 was written whole.

Scenarios
---------
"""

README_SCENARIOS = {
    "workload": "A band-limited fringe of four tones under a raised-cosine envelope, delayed by a random amount "
                "from -8 to +8 samples, with noise of 200 LSB. The spectra are random over the full 16-bit range, "
                "and every sweep is good.",
    "corners": "One sweep for each corner of the correlation, against the reference of a wider fringe (six "
               "tones) whose bin 0 is set to -1.0. The first 64 bins and every fourth bin of each spectrum hold "
               "full-scale values. The product saturation of sweep 2 cannot change any port value, because the "
               "correlation it gives is flat either way.",
    "tone": "A tone of 3 cycles a window, amplitude 30,000, against the reference of the same tone. The "
            "magnitude repeats every 21.3 lags, so the shifts of -3 and +3 have equally large aliases at lags 61 "
            "and 67, outside the search. The correlation peaks at about 253 LSB here, and its neighbours differ "
            "from it by only 2 LSB, so one LSB of rounding in the correlation moves the fit by 18 to 25 "
            "(of 256) for this broad peak. The deltas of the shifts -1 and +1 are off by that much.",
    "errors": "The workload's kind of fringe with every window fault and every spectrum fault.",
}


def table_rows(rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return "\n".join(lines) + "\n"


def write_readme(path, rotations, scenarios):
    text = README_HEAD.format(rotations=rotations)
    for scenario, results in scenarios:
        paragraph = textwrap.fill(README_SCENARIOS[scenario.name], 110)
        text += f"\n{scenario.name}\n{'~' * len(scenario.name)}\n\n{paragraph}\n\n"
        rows = [("sweep", "input", "faults", "delta", "peak lag", "no peak")]
        for sweep, (note, fault, result) in enumerate(zip(scenario.notes, scenario.faults, results)):
            window_fault, spectrum_fault, count = model.decode_fault(fault)
            faults = [f"window {WINDOW_FAULTS[window_fault]}" if window_fault else "",
                      f"spectrum {SPECTRUM_FAULTS[spectrum_fault]}" if spectrum_fault else ""]
            if spectrum_fault in (model.SPECTRUM_LATE, model.SPECTRUM_SHORT):
                faults[1] += f", N = {count}"
            peak = model.signed_lag(result.correlation.peak) if result.correlation else ""
            rows.append((sweep, note, ", ".join(part for part in faults if part), result.delta, peak,
                         "yes" if result.no_peak else ""))
        text += table_rows(rows)
    path.write_text(text)


def generate(out, rotations, names=None):
    model.check_rotations(rotations)
    written = []
    for name in names or SCENARIOS:
        build, seed = SCENARIOS[name]
        scenario = build(seed)
        written.append((scenario, write_scenario(scenario, out / name, rotations)))
    if names is None or set(names) == set(SCENARIOS):
        write_readme(out / "README.rst", rotations, written)
    return written


def main():
    parser = argparse.ArgumentParser(description="Write the block's test vectors.")
    parser.add_argument("--out", default="tests/cases", help="folder that receives one folder per scenario")
    parser.add_argument("--rotations", type=int, default=model.ROTATIONS_DEFAULT, help="CORDIC_ROTATIONS, 12 to 16")
    parser.add_argument("--scenario", action="append", choices=sorted(SCENARIOS), help="only these scenarios")
    arguments = parser.parse_args()
    if arguments.rotations not in model.ROTATIONS_LEGAL:
        parser.error("--rotations must be 12 to 16")

    for scenario, results in generate(pathlib.Path(arguments.out), arguments.rotations, arguments.scenario):
        deltas = " ".join(str(result.delta) for result in results)
        print(f"{scenario.name}: {len(results)} sweeps, delta {deltas}")


if __name__ == "__main__":
    main()
