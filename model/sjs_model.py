import math
from typing import NamedTuple

SIZE = 128
HALF = 64
BINS = 1024
SWEEP_WORDS = BINS + 1
SAMPLE_MIN = -32768
SAMPLE_MAX = 32767
SEARCH_LAGS = tuple(range(0, 9)) + tuple(range(120, 128))
FRACTION_LIMIT = 128
DELTA_LIMIT = 2048
PHASE_BITS = 24
PHASE_MASK = (1 << PHASE_BITS) - 1
STEP_SCALE = 32
GAIN = 39797
GUARD_SHIFT = 3
OUTPUT_SHIFT = 19
ROTATIONS_DEFAULT = 16
ROTATIONS_LEGAL = range(12, 17)
ANGLES = (2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860,
          10430, 5215, 2608, 1304, 652, 326, 163, 81)

WINDOW_GOOD = 0
WINDOW_MISSING = 1
WINDOW_LATE = 2
WINDOW_SHORT = 3
WINDOW_LONG = 4
WINDOW_OPEN = 5
WINDOW_REPEATED = 6
SPECTRUM_GOOD = 0
SPECTRUM_LATE = 1
SPECTRUM_MISSING = 2
SPECTRUM_SHORT = 3
CONTROL_RUN = 1 << 0
CONTROL_BYPASS = 1 << 1


# rounding and saturation

def rnd(value, shift):
    """value / 2**shift rounded to nearest, ties to even."""
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


def crnd_sat(value, shift):
    return (sat(rnd(value[0], shift)), sat(rnd(value[1], shift)))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def bitrev7(position):
    result = 0
    for bit in range(7):
        result |= ((position >> bit) & 1) << (6 - bit)
    return result


# words and memory packing

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_word(value):
    """(I, Q) to a 32-bit stream word, I in [31:16] and Q in [15:0]."""
    return ((value[0] & 0xFFFF) << 16) | (value[1] & 0xFFFF)


def from_word(word):
    return (to_signed(word >> 16, 16), to_signed(word, 16))


def pack_pair(low, high):
    """Two 32-bit words in one 64-bit memory word, the first word low."""
    return (low & 0xFFFFFFFF) | ((high & 0xFFFFFFFF) << 32)


def unpack_pair(word):
    return (word & 0xFFFFFFFF, (word >> 32) & 0xFFFFFFFF)


def table_memory(words):
    """A 128-word table packet as the 64 words of its table store."""
    return [pack_pair(words[2 * address], words[2 * address + 1]) for address in range(HALF)]


def sweep_memory(bins):
    """1,024 bins as the 512 words of a sweep buffer."""
    return [pack_pair(to_word(bins[2 * address]), to_word(bins[2 * address + 1]))
            for address in range(BINS // 2)]


def window_memory(samples):
    """128 samples as the 32 words of one window half, sample 4w+i in bits 16i+15..16i of word w."""
    memory = []
    for address in range(SIZE // 4):
        word = 0
        for lane in range(4):
            word |= (samples[4 * address + lane] & 0xFFFF) << (16 * lane)
        memory.append(word)
    return memory


def work_memory(vector):
    """A 128-point vector as the 64 words of a work store, position m low and m+64 high."""
    return [pack_pair(to_word(vector[address]), to_word(vector[address + HALF]))
            for address in range(HALF)]


def reference_address(position):
    """Reference store word read with work word `position`: bins bitrev7(m) and bitrev7(m+64)."""
    return bitrev7(position) >> 1


# tables

def twiddle_table():
    """Forward W(e) and inverse Winv(e), e = 0..63, as (re, im) integer pairs.

    W(e) is exp(-2*pi*j*e/128) in Q1.15, each part rounded to nearest and limited
    to 32767. Winv(e) is the conjugate of W(e) with each part limited to 32767.
    """
    forward = []
    for e in range(HALF):
        angle = 2 * math.pi * e / SIZE
        forward.append((min(SAMPLE_MAX, round(32768 * math.cos(angle))),
                        min(SAMPLE_MAX, round(-32768 * math.sin(angle)))))
    inverse = [(re, min(SAMPLE_MAX, -im)) for re, im in forward]
    return forward, inverse


def twiddle_packet(forward, inverse):
    words = []
    for e in range(HALF):
        words.append(to_word(forward[e]))
        words.append(to_word(inverse[e]))
    return words


def parse_twiddle_packet(words):
    forward = [from_word(words[2 * e]) for e in range(HALF)]
    inverse = [from_word(words[2 * e + 1]) for e in range(HALF)]
    return forward, inverse


def reference_spectrum(signal, peak=SAMPLE_MAX):
    """The conjugate of the 128-point DFT of a real or complex signal, scaled so that
    its largest real or imaginary part is `peak` and rounded to nearest."""
    values = [complex(value) for value in signal]
    spectrum = []
    for k in range(SIZE):
        total = 0j
        for n, value in enumerate(values):
            angle = -2 * math.pi * ((k * n) % SIZE) / SIZE
            total += value * complex(math.cos(angle), math.sin(angle))
        spectrum.append(total.conjugate())
    largest = max(max(abs(value.real), abs(value.imag)) for value in spectrum)
    if largest == 0:
        return [(0, 0)] * SIZE
    scale = peak / largest
    return [(sat(round(value.real * scale)), sat(round(value.imag * scale))) for value in spectrum]


def reference_packet(signal, peak=SAMPLE_MAX):
    return [to_word(value) for value in reference_spectrum(signal, peak)]


def parse_reference_packet(words):
    return [from_word(word) for word in words]


# correlation engine

def forward_butterfly(a, b, twiddle):
    total = (a[0] + b[0], a[1] + b[1])
    difference = (a[0] - b[0], a[1] - b[1])
    return crnd_sat(total, 1), crnd_sat(cmul(difference, twiddle), 16)


def inverse_butterfly(a, b, twiddle):
    product_term = cmul(b, twiddle)
    scaled = (a[0] * 32768, a[1] * 32768)
    upper = crnd_sat((scaled[0] + product_term[0], scaled[1] + product_term[1]), 16)
    lower = crnd_sat((scaled[0] - product_term[0], scaled[1] - product_term[1]), 16)
    return upper, lower


def forward_pass(vector, stage, forward):
    result = [None] * SIZE
    for j in range(HALF):
        e = (j >> stage) << stage
        result[2 * j], result[2 * j + 1] = forward_butterfly(vector[j], vector[j + HALF], forward[e])
    return result


def inverse_pass(vector, stage, inverse):
    result = [None] * SIZE
    shift = 6 - stage
    for j in range(HALF):
        e = (j >> shift) << shift
        result[j], result[j + HALF] = inverse_butterfly(vector[2 * j], vector[2 * j + 1], inverse[e])
    return result


def forward_passes(samples, forward):
    """Every pass's output, starting from the real window."""
    vector = [(int(sample), 0) for sample in samples]
    outputs = []
    for stage in range(7):
        vector = forward_pass(vector, stage, forward)
        outputs.append(vector)
    return outputs


def forward_fft(samples, forward):
    """Forward transform of 128 samples, position p holding bin bitrev7(p)."""
    return forward_passes(samples, forward)[-1]


def product(spectrum, reference):
    """P[p] = X[p] * R[bitrev7(p)], X in bit-reversed order, R in bin order."""
    return [crnd_sat(cmul(spectrum[position], reference[bitrev7(position)]), 15)
            for position in range(SIZE)]


def inverse_passes(vector, inverse):
    outputs = []
    for stage in range(7):
        vector = inverse_pass(vector, stage, inverse)
        outputs.append(vector)
    return outputs


def inverse_fft(vector, inverse):
    """Inverse transform of a bit-reversed vector, natural order out."""
    return inverse_passes(vector, inverse)[-1]


def magnitudes(correlation):
    return [re * re + im * im for re, im in correlation]


def find_peak(magnitude):
    """First lag of 0..8, 120..127 (in that order) with the largest magnitude."""
    peak = SEARCH_LAGS[0]
    for lag in SEARCH_LAGS[1:]:
        if magnitude[lag] > magnitude[peak]:
            peak = lag
    return peak


def signed_lag(position):
    return position - SIZE if position >= SIZE // 2 else position


def divide(dividend, divisor):
    """Truncated quotient of the fit's serial divider, operands non-negative."""
    if divisor <= 0 or dividend < 0:
        raise ValueError("divider operands out of range")
    return dividend // divisor


def fit(magnitude, peak):
    """Three-point fit around `peak`: (delta, no_peak)."""
    left = magnitude[(peak - 1) % SIZE]
    centre = magnitude[peak]
    right = magnitude[(peak + 1) % SIZE]
    numerator = left - right
    denominator = left - 2 * centre + right
    no_peak = denominator >= 0
    if no_peak:
        fraction = 0
    else:
        quotient = divide(abs(numerator) * 256, 2 * abs(denominator))
        fraction = quotient if numerator < 0 else -quotient
        fraction = max(-FRACTION_LIMIT, min(FRACTION_LIMIT, fraction))
    delta = signed_lag(peak) * 256 + fraction
    return max(-DELTA_LIMIT, min(DELTA_LIMIT, delta)), no_peak


class Correlation(NamedTuple):
    c: list
    m: list
    peak: int
    delta: int
    no_peak: bool


def correlate(samples, reference, twiddles):
    """Window against reference: twiddles is (forward, inverse), reference in bin order."""
    forward, inverse = twiddles
    reference = [(int(re), int(im)) for re, im in reference]
    spectrum = forward_fft(samples, forward)
    correlation = inverse_fft(product(spectrum, reference), inverse)
    magnitude = magnitudes(correlation)
    peak = find_peak(magnitude)
    delta, no_peak = fit(magnitude, peak)
    return Correlation(correlation, magnitude, peak, delta, no_peak)


# corrector

def phase_step(delta):
    return (delta * STEP_SCALE) & PHASE_MASK


def bin_phase(delta, k):
    return (k * phase_step(delta)) & PHASE_MASK


def phases(delta, count=BINS):
    """The 24-bit accumulator's phase for bins 0..count-1."""
    step = phase_step(delta)
    phase = 0
    result = []
    for _ in range(count):
        result.append(phase)
        phase = (phase + step) & PHASE_MASK
    return result


def check_rotations(rotations):
    if rotations not in ROTATIONS_LEGAL:
        raise ValueError(f"CORDIC_ROTATIONS must be 12 to 16, not {rotations}")


def cordic_stages(i, q, phase, rotations=ROTATIONS_DEFAULT):
    """(x, y, z) after the quadrant step and after each micro-rotation."""
    check_rotations(rotations)
    i, q, phase = int(i), int(q), int(phase)
    offset = (phase + (1 << 21)) & PHASE_MASK
    quadrant = offset >> 22
    z = (offset & ((1 << 22) - 1)) - (1 << 21)
    x, y = ((i, q), (-q, i), (-i, -q), (q, -i))[quadrant]
    x <<= GUARD_SHIFT
    y <<= GUARD_SHIFT
    stages = [(x, y, z)]
    for step in range(rotations):
        if z >= 0:
            x, y, z = x - (y >> step), y + (x >> step), z - ANGLES[step]
        else:
            x, y, z = x + (y >> step), y - (x >> step), z + ANGLES[step]
        stages.append((x, y, z))
    return stages


def compensate(value):
    """Gain compensation, rounding and saturation of one CORDIC output part."""
    return sat(rnd(value * GAIN, OUTPUT_SHIFT))


def rotate_bin(i, q, phase, rotations=ROTATIONS_DEFAULT):
    """(I, Q) turned by phase * 2*pi / 2**24, gain-compensated, rounded and saturated."""
    x, y, _ = cordic_stages(i, q, phase, rotations)[-1]
    return compensate(x), compensate(y)


def readout_phases(delta, count=BINS, bypass=False):
    """The accumulator's phase for bins 0..count-1; with the bypass its gate stays closed at 0."""
    return [0] * count if bypass else phases(delta, count)


def correct_sweep(bins, delta, rotations=ROTATIONS_DEFAULT, bypass=False):
    """Every bin (I, Q) of a sweep rotated by its accumulator phase."""
    return [rotate_bin(i, q, phase, rotations)
            for (i, q), phase in zip(bins, readout_phases(delta, len(bins), bypass))]


def trailer(delta, sweep, ready=0, overrun=False, spectrum_error=False,
            window_error=False, no_peak=False, table_drop=False):
    return (((delta & 0x1FFF) << 19) | ((ready & 0x7FF) << 8) | ((sweep & 7) << 5)
            | (int(overrun) << 4) | (int(spectrum_error) << 3) | (int(window_error) << 2)
            | (int(no_peak) << 1) | int(table_drop))


# control word

def control_word(run, bypass=False):
    return (CONTROL_RUN if run else 0) | (CONTROL_BYPASS if bypass else 0)


def decode_control(word):
    """(run request, correction bypass) of a control word."""
    return bool(word & CONTROL_RUN), bool(word & CONTROL_BYPASS)


def context_bypass(take, control_words, resets=()):
    """The bypass that a context taken in cycle `take` holds.

    control_words holds (cycle, word) for every control word that moved, and resets the cycles in
    which the function was in reset, a memory test included. A word that moves in cycle c sets the
    bypass from cycle c+1 on, so a word in the take's own cycle reaches only the next take.
    """
    cleared = max((cycle for cycle in resets if cycle < take), default=None)
    bypass = False
    for cycle, word in sorted(control_words):
        if cycle >= take:
            break
        if cleared is None or cycle > cleared:
            bypass = decode_control(word)[1]
    return bypass


# sweeps

def decode_fault(word):
    """(window fault, spectrum fault, N) of a fault word."""
    return word & 0xF, (word >> 4) & 0xF, (word >> 8) & 0x7FF


def fault_word(window_fault=WINDOW_GOOD, spectrum_fault=SPECTRUM_GOOD, count=0):
    return (window_fault & 0xF) | ((spectrum_fault & 0xF) << 4) | ((count & 0x7FF) << 8)


class SweepResult(NamedTuple):
    words: list
    delta: int
    no_peak: bool
    window_error: bool
    spectrum_error: bool
    correlation: object
    bypass: bool = False


def run_sweeps(table_words, windows, spectra, faults, rotations=ROTATIONS_DEFAULT, buffers=None, bypass=None):
    """Expected output of consecutive sweeps counted from the start.

    table_words holds the reference packet then the twiddle packet. windows[s]
    holds 128 samples, spectra[s] 1,024 32-bit words and faults[s] the fault word.
    buffers gives the sweep buffers' contents before sweep 0 (bins as words,
    None where unknown); both start unknown by default. bypass[s] is the
    correction bypass in sweep s's context, clear by default.
    """
    check_rotations(rotations)
    if bypass is None:
        bypass = [False] * len(windows)
    if len(bypass) != len(windows):
        raise ValueError(f"{len(bypass)} bypass bits for {len(windows)} sweeps")
    reference = parse_reference_packet(table_words[:SIZE])
    twiddles = parse_twiddle_packet(table_words[SIZE:2 * SIZE])
    if buffers is None:
        buffers = [[None] * BINS, [None] * BINS]
    else:
        buffers = [list(buffer) for buffer in buffers]

    results = []
    for sweep, (samples, spectrum, fault, bypassed) in enumerate(zip(windows, spectra, faults, bypass)):
        window_fault, spectrum_fault, count = decode_fault(fault)
        if window_fault > WINDOW_REPEATED or spectrum_fault > SPECTRUM_SHORT:
            raise ValueError(f"sweep {sweep}: unknown fault word {fault:#x}")

        # correlation
        window_error = window_fault != WINDOW_GOOD
        if window_error:
            correlation = None
            delta, no_peak = 0, False
        else:
            correlation = correlate(samples, reference, twiddles)
            delta, no_peak = correlation.delta, correlation.no_peak

        # sweep buffer
        buffer = buffers[sweep % 2]
        if spectrum_fault == SPECTRUM_GOOD:
            written = BINS
        elif spectrum_fault == SPECTRUM_MISSING:
            written = 0
        else:
            if not 0 < count < BINS:
                raise ValueError(f"sweep {sweep}: bin count {count} out of range")
            written = count
        buffer[:written] = spectrum[:written]
        unknown = [k for k, word in enumerate(buffer) if word is None]
        if unknown:
            raise ValueError(f"sweep {sweep}: bins {unknown[0]} to {unknown[-1]} of sweep buffer "
                             f"{sweep % 2} were never written")

        # readout, whose trailer keeps the measured delta under the bypass
        corrected = correct_sweep([from_word(word) for word in buffer], delta, rotations, bool(bypassed))
        words = [to_word(value) for value in corrected]
        words.append(trailer(delta, sweep, spectrum_error=spectrum_fault != SPECTRUM_GOOD,
                             window_error=window_error, no_peak=no_peak))
        results.append(SweepResult(words, delta, no_peak, window_error,
                                   spectrum_fault != SPECTRUM_GOOD, correlation, bool(bypassed)))
    return results
