import math
import pathlib

import numpy as np
import pytest

import gen_cases
import sjs_model as model

ROOT = pathlib.Path(__file__).resolve().parent.parent
TWIDDLES = model.twiddle_table()
BITREV = [model.bitrev7(position) for position in range(model.SIZE)]


def as_complex(values):
    return np.array([complex(re, im) for re, im in values])


def random_window(rng, scale=32768):
    return [int(value) for value in rng.integers(-scale, scale, model.SIZE)]


def wrap(value):
    return ((value + 32768) & 0xFFFF) - 32768


# rounding, saturation and tables

def test_rnd_rounds_half_to_even():
    assert [model.rnd(value, 1) for value in (-5, -3, -1, 1, 3, 5)] == [-2, -2, 0, 0, 2, 2]
    assert [model.rnd(value, 2) for value in (-7, -6, -5, 5, 6, 7)] == [-2, -2, -1, 1, 2, 2]
    assert model.rnd(65535 * 32768, 16) == 32768


def test_twiddle_table():
    forward, inverse = TWIDDLES
    assert forward[0] == (32767, 0)
    assert forward[16] == (23170, -23170)
    assert forward[32] == (0, -32768)
    assert inverse[32] == (0, 32767)
    for e in range(model.HALF):
        exact = 32768 * np.exp(-2j * np.pi * e / model.SIZE)
        assert abs(forward[e][0] - exact.real) <= 1 and abs(forward[e][1] - exact.imag) <= 1
        assert inverse[e] == (forward[e][0], min(32767, -forward[e][1]))

        # far enough from a tie that any correct libm gives the same table
        for part in (exact.real, exact.imag):
            assert abs(abs(part) % 1 - 0.5) > 1e-3

    words = model.twiddle_packet(forward, inverse)
    assert len(words) == 128
    assert model.parse_twiddle_packet(words) == (forward, inverse)
    assert model.table_memory(words)[32] == model.pack_pair(model.to_word((0, -32768)), model.to_word((0, 32767)))


def test_memory_layouts():
    samples = list(range(-64, 64))
    memory = model.window_memory(samples)
    assert len(memory) == 32
    assert memory[1] == (0xFFC4 | (0xFFC5 << 16) | (0xFFC6 << 32) | (0xFFC7 << 48))
    bins = [(k, -k) for k in range(model.BINS)]
    sweep = model.sweep_memory(bins)
    assert len(sweep) == 512
    assert model.unpack_pair(sweep[5]) == (model.to_word((10, -10)), model.to_word((11, -11)))

    # the product pass reads both bins of a work word from one reference word
    for address in range(model.HALF):
        low, high = BITREV[address], BITREV[address + model.HALF]
        assert high == low + 1
        assert model.reference_address(address) == low // 2


def test_reference_packet_scaling():
    signal = [math.cos(2 * math.pi * 5 * n / model.SIZE) for n in range(model.SIZE)]
    reference = model.reference_spectrum(signal)
    assert reference[5] == (32767, 0)
    assert reference[123] == (32767, 0)
    assert all(reference[k] == (0, 0) for k in range(model.SIZE) if k not in (5, 123))
    assert model.parse_reference_packet(model.reference_packet(signal)) == reference


# DR-1

def test_forward_transform_matches_numpy():
    rng = np.random.default_rng(1)
    for _ in range(40):
        samples = random_window(rng)
        result = as_complex(model.forward_fft(samples, TWIDDLES[0]))
        exact = np.fft.fft(samples)[BITREV] / model.SIZE

        # 7 roundings of half an LSB per part, plus the Q1.15 twiddles
        error = result - exact
        assert np.max(np.abs(error.real)) <= 4.5 and np.max(np.abs(error.imag)) <= 4.5
        assert np.sqrt(np.mean(np.abs(error) ** 2)) <= 1.0


def direct_correlation(samples, reference):
    """Circular correlation of the window with the signal whose conjugate spectrum is the reference."""
    signal = np.fft.ifft(np.conj(as_complex(reference)))
    window = np.asarray(samples, dtype=float)
    return np.array([np.sum(np.roll(window, -lag) * np.conj(signal)) for lag in range(model.SIZE)]) / (
        model.SIZE * 32768)


def check_correlation(samples, reference, twiddles, inverse_fft=model.inverse_fft):
    """Engine result against the direct correlation: values within the rounding budget, same peak."""
    forward, inverse = twiddles
    spectrum = model.forward_fft(samples, forward)
    result = as_complex(inverse_fft(model.product(spectrum, reference), inverse))
    exact = direct_correlation(samples, reference)

    # 15 roundings of half an LSB per part, which the halving butterflies never amplify
    error = result - exact
    assert np.max(np.abs(error.real)) <= 8.5 and np.max(np.abs(error.imag)) <= 8.5
    assert np.sqrt(np.mean(np.abs(error) ** 2)) <= 1.0
    assert abs(np.mean(error)) <= 0.25

    magnitude = model.magnitudes([(int(re), int(im)) for re, im in zip(result.real, result.imag)])
    exact_magnitude = np.abs(exact) ** 2
    lags = list(model.SEARCH_LAGS)
    expected_peak = lags[int(np.argmax(exact_magnitude[lags]))]
    assert model.find_peak(magnitude) == expected_peak
    return expected_peak


def shifted_reference(samples, lag, rng, noise):
    signal = np.roll(np.asarray(samples, dtype=float), -lag) + rng.normal(0, noise, model.SIZE)
    return model.reference_spectrum(signal)


def test_correlation_matches_direct_correlation():
    rng = np.random.default_rng(2)
    for trial in range(60):
        samples = random_window(rng, 32768 if trial % 2 else 8000)
        lag = int(rng.integers(-8, 9))
        assert check_correlation(samples, shifted_reference(samples, lag, rng, 3000), TWIDDLES) == lag % 128

    # unrelated references test the values only, peaks there may be close
    for _ in range(20):
        samples = random_window(rng)
        reference = [(int(re), int(im)) for re, im in rng.integers(-32768, 32768, (model.SIZE, 2))]
        result = as_complex(model.inverse_fft(model.product(model.forward_fft(samples, TWIDDLES[0]), reference),
                                              TWIDDLES[1]))
        error = result - direct_correlation(samples, reference)
        assert np.max(np.abs(error.real)) <= 8.5 and np.max(np.abs(error.imag)) <= 8.5


def inverse_in_forward_order(vector, inverse):
    for stage in range(7):
        vector = model.forward_pass(vector, stage, inverse)
    return vector


def test_correlation_check_rejects_forward_order_inverse():
    rng = np.random.default_rng(3)
    samples = random_window(rng)
    reference = shifted_reference(samples, 5, rng, 3000)
    check_correlation(samples, reference, TWIDDLES)
    with pytest.raises(AssertionError):
        check_correlation(samples, reference, TWIDDLES, inverse_in_forward_order)


def test_correlation_lag_direction():
    rng = np.random.default_rng(4)
    signal = gen_cases.fringe(rng, 2.0, 9.0, 4, 24000.0)
    reference = model.reference_spectrum(signal(np.arange(model.SIZE)))
    for delay in (-6.5, -2.0, 0.75, 4.25):
        window = gen_cases.delayed_window(signal, delay, rng, 0.0)
        result = model.correlate(window, reference, TWIDDLES)
        assert abs(result.delta - 256 * delay) <= 32


# DR-5

def test_product_of_minus_one_saturates():
    spectrum = [(0, 0)] * model.SIZE
    spectrum[0] = (-32768, 0)
    reference = [(0, 0)] * model.SIZE
    reference[0] = (-32768, 0)
    assert model.product(spectrum, reference)[0] == (32767, 0)

    # the same through the engine: a window of -1.0 against a reference bin 0 of -1.0
    assert model.forward_fft([-32768] * model.SIZE, TWIDDLES[0])[0] == (-32768, 0)


def test_butterfly_tie_saturates():
    # (-1.0 - 32767/32768) * -j / 2 is 32767.5, which rounds to even as 32768
    total, difference = model.forward_butterfly((-32768, 0), (32767, 0), TWIDDLES[0][32])
    assert difference == (0, 32767)
    assert wrap(model.rnd(65535 * 32768, 16)) == -32768

    window = [0] * model.SIZE
    window[32] = -32768
    window[96] = 32767
    assert model.forward_pass([(sample, 0) for sample in window], 0, TWIDDLES[0])[65] == (0, 32767)

    upper, lower = model.inverse_butterfly((32767, 0), (32767, 0), (32767, 0))
    assert upper == (32767, 0)
    assert lower == (0, 0)


def test_tie_corner_needs_saturation(monkeypatch):
    scenario = gen_cases.corners(gen_cases.SCENARIOS["corners"][1])
    reference = model.parse_reference_packet(scenario.tables[:model.SIZE])
    twiddles = model.parse_twiddle_packet(scenario.tables[model.SIZE:])
    window = scenario.windows[3]
    saturated = model.correlate(window, reference, twiddles).delta
    monkeypatch.setattr(model, "sat", wrap)
    assert model.correlate(window, reference, twiddles).delta != saturated


# DR-4

def test_flat_windows_give_no_peak(monkeypatch):
    divisors = []

    def recording_divide(dividend, divisor):
        divisors.append(divisor)
        return dividend // divisor

    monkeypatch.setattr(model, "divide", recording_divide)
    rng = np.random.default_rng(5)
    reference = model.reference_spectrum(rng.normal(0, 1, model.SIZE) + 5)
    for value in (0, 1, -1, 12345, -32768, 32767):
        result = model.correlate([value] * model.SIZE, reference, TWIDDLES)
        assert result.delta == 0 and result.no_peak
    assert divisors == []

    for _ in range(50):
        model.correlate(random_window(rng), reference, TWIDDLES)
    assert divisors and min(divisors) > 0


def test_fit_limits():
    magnitude = [0] * model.SIZE
    magnitude[7:10] = [10, 100, 90]
    assert model.fit(magnitude, 8) == (2048, False)
    magnitude = [0] * model.SIZE
    magnitude[119:122] = [90, 100, 10]
    assert model.fit(magnitude, 120) == (-2048, False)
    magnitude = [0] * model.SIZE
    magnitude[2:5] = [50, 100, 10]
    assert model.fit(magnitude, 3) == (768 - 36, False)
    magnitude[2:5] = [10, 20, 40]
    assert model.fit(magnitude, 3) == (768, True)
    with pytest.raises(ValueError):
        model.divide(1, 0)


def test_first_maximum_wins():
    magnitude = [5] * model.SIZE
    magnitude[123] = 100
    magnitude[3] = 100
    assert model.find_peak(magnitude) == 3
    magnitude[3] = 99
    assert model.find_peak(magnitude) == 123
    magnitude[64] = 1000
    assert model.find_peak(magnitude) == 123


# alias

def test_tone_alias_rejected():
    scenario = gen_cases.tone(gen_cases.SCENARIOS["tone"][1])
    reference = model.parse_reference_packet(scenario.tables[:model.SIZE])
    twiddles = model.parse_twiddle_packet(scenario.tables[model.SIZE:])
    for shift, window in zip(gen_cases.TONE_SHIFTS, scenario.windows):
        if shift in (-3, 3):
            result = model.correlate(window, reference, twiddles)
            assert result.delta == 256 * shift
            alias = (shift + 64) % model.SIZE
            assert result.m[alias] == result.m[shift % model.SIZE]


# corrector

def test_phase_accumulator_wraps():
    assert model.phase_step(2048) == 65536
    assert model.phase_step(-2048) == (1 << 24) - 65536
    assert model.phase_step(-1) == (1 << 24) - 32
    for delta in (-2048, -1, 1, 777, 2048):
        phases = model.phases(delta)
        assert phases == [model.bin_phase(delta, k) for k in range(model.BINS)]
        assert phases == [(k * delta * 32) % (1 << 24) for k in range(model.BINS)]
    assert model.phases(2048)[256] == 0
    assert model.phases(-2048)[300] == (300 * -65536) % (1 << 24)


def residual_bound(rotations):
    bound = 1 << 21
    for angle in model.ANGLES[:rotations]:
        bound = max(bound - angle, angle)
    return bound


@pytest.mark.parametrize("rotations", [12, 13, 16])
def test_cordic_against_floating_point(rotations):
    rng = np.random.default_rng(rotations)
    limit = residual_bound(rotations)
    worst = 0.0
    for trial in range(3000):
        i, q = (int(value) for value in rng.integers(-32768, 32768, 2))
        phase = int(rng.integers(0, 1 << 24))
        result = complex(*model.rotate_bin(i, q, phase, rotations))
        residual = model.cordic_stages(i, q, phase, rotations)[-1][2]
        assert abs(residual) <= limit

        # the turn actually made is phase - residual, so only rounding is left
        made = complex(i, q) * np.exp(2j * np.pi * (phase - residual) / (1 << 24))
        made = complex(np.clip(made.real, -32768, 32767), np.clip(made.imag, -32768, 32767))
        assert abs(result.real - made.real) <= 2.0 and abs(result.imag - made.imag) <= 2.0

        # against the exact turn the residual angle adds up to |v| * 2*pi * limit / 2**24
        exact = complex(i, q) * np.exp(2j * np.pi * phase / (1 << 24))
        exact = complex(np.clip(exact.real, -32768, 32767), np.clip(exact.imag, -32768, 32767))
        bound = 2.0 + abs(complex(i, q)) * 2 * np.pi * limit / (1 << 24)
        assert abs(result - exact) <= bound
        worst = max(worst, abs(result - exact))
    assert worst <= (3.5 if rotations == 16 else 25.0)


def test_gain_compensation_rounds_half_to_even():
    # 2**18 * 39797 / 2**19 is 19898.5, the one tie below full scale
    assert model.compensate(1 << 18) == 19898
    assert model.compensate(-(1 << 18)) == -19898
    assert model.compensate(3 << 18) == 32767
    assert model.compensate(-(3 << 18)) == -32768
    assert model.compensate(8 * 1000) == 607


def test_cordic_quadrants_and_saturation():
    quarter = 1 << 22
    assert model.rotate_bin(10000, 0, 0) == (10000, 0)
    assert model.rotate_bin(10000, 0, quarter) == (0, 10000)
    assert model.rotate_bin(10000, 0, 2 * quarter) == (-10000, 0)
    assert model.rotate_bin(10000, 0, 3 * quarter) == (0, -10000)
    i, q = model.rotate_bin(-32768, -32768, 1 << 21)
    assert abs(i) <= 1 and q == -32768
    i, q = model.rotate_bin(32767, 32767, 1 << 21)
    assert abs(i) <= 1 and q == 32767
    with pytest.raises(ValueError):
        model.rotate_bin(0, 0, 0, 11)


def test_correct_sweep_is_a_delay():
    rng = np.random.default_rng(6)
    bins = [tuple(int(v) for v in pair) for pair in rng.integers(-20000, 20000, (model.BINS, 2))]
    for delta in (-2048, -300, 517, 2048):
        result = as_complex(model.correct_sweep(bins, delta))
        exact = as_complex(bins) * np.exp(2j * np.pi * np.arange(model.BINS) * delta / 256 / 2048)
        assert np.max(np.abs(result - exact)) <= 3.5


# sweeps

def test_trailer_fields():
    word = model.trailer(-2048, 9, ready=1234, spectrum_error=True, no_peak=True)
    assert word >> 19 == 0x1800
    assert (word >> 8) & 0x7FF == 1234 & 0x7FF
    assert (word >> 5) & 7 == 1
    assert word & 0x1F == 0b01010
    assert model.trailer(2048, 0) == 2048 << 19


def test_sweeps_track_buffers():
    rng = np.random.default_rng(7)
    signal = gen_cases.fringe(rng, 2.0, 9.0, 4, 24000.0)
    forward, inverse = TWIDDLES
    tables = model.reference_packet(signal(np.arange(model.SIZE))) + model.twiddle_packet(forward, inverse)
    windows = [gen_cases.delayed_window(signal, delay, rng, 100.0) for delay in (1.5, -2.25, 3.0, 0.5, -4.0)]
    spectra = [gen_cases.random_spectrum(rng) for _ in windows]
    faults = [0, 0, model.fault_word(model.WINDOW_LONG, model.SPECTRUM_SHORT, 100),
              model.fault_word(spectrum_fault=model.SPECTRUM_MISSING),
              model.fault_word(spectrum_fault=model.SPECTRUM_LATE, count=1023)]
    results = model.run_sweeps(tables, windows, spectra, faults)

    delta = results[2].delta
    assert delta == 0 and results[2].window_error and not results[2].no_peak
    expected = model.correct_sweep([model.from_word(word) for word in spectra[2][:100] + spectra[0][100:]], 0)
    assert results[2].words[:model.BINS] == [model.to_word(value) for value in expected]
    assert results[2].words[model.BINS] == model.trailer(0, 2, spectrum_error=True, window_error=True)

    delta = results[3].delta
    expected = model.correct_sweep([model.from_word(word) for word in spectra[1]], delta)
    assert results[3].words[:model.BINS] == [model.to_word(value) for value in expected]
    assert (results[3].words[model.BINS] >> 3) & 1

    stale = spectra[2][:100] + spectra[0][100:]
    expected = model.correct_sweep([model.from_word(word) for word in spectra[4][:1023] + stale[1023:]],
                                   results[4].delta)
    assert results[4].words[:model.BINS] == [model.to_word(value) for value in expected]
    assert all(len(result.words) == model.SWEEP_WORDS for result in results)

    with pytest.raises(ValueError):
        model.run_sweeps(tables, windows[:1], spectra[:1], [model.fault_word(spectrum_fault=model.SPECTRUM_MISSING)])


# correction bypass

def test_control_word_bits():
    assert model.control_word(True) == 1
    assert model.control_word(False, True) == 2
    assert model.control_word(True, True) == 3
    assert model.decode_control(3) == (True, True)
    assert model.decode_control(0xFFFFFFFC) == (False, False)


def test_bypass_reaches_the_context_taken_after_the_word():
    slot = 1536
    take = 5 * slot
    words = [(take - 1, model.control_word(True, True))]
    assert model.context_bypass(take, words)
    assert not model.context_bypass(take - 1, words)

    # a word in the take's own cycle reaches the next take only
    words.append((take, model.control_word(True, False)))
    assert model.context_bypass(take, words)
    assert not model.context_bypass(take + slot, words)

    # a stop and a new start keep the bit that their words carry
    words = [(100, model.control_word(True, True)), (2000, model.control_word(False, True)),
             (4000, model.control_word(True, True))]
    assert model.context_bypass(take, words)


def test_reset_clears_the_bypass():
    words = [(100, model.control_word(True, True))]
    assert model.context_bypass(9000, words)
    assert not model.context_bypass(9000, words, resets=[100])
    assert not model.context_bypass(9000, words, resets=[3000, 3001])
    assert model.context_bypass(9000, words + [(3002, model.control_word(True, True))], resets=[3000, 3001])


def test_phase_zero_still_passes_the_arithmetic():
    assert model.correct_sweep([(-32768, 0), (12345, -321)], 777, bypass=True) == [(-32768, 1), (12345, -321)]
    assert model.readout_phases(-2048, 4, bypass=True) == [0, 0, 0, 0]
    assert model.readout_phases(-2048, 4) == model.phases(-2048, 4)


def test_bypassed_sweeps_keep_their_trailers():
    rng = np.random.default_rng(8)
    signal = gen_cases.fringe(rng, 2.0, 9.0, 4, 24000.0)
    forward, inverse = TWIDDLES
    tables = model.reference_packet(signal(np.arange(model.SIZE))) + model.twiddle_packet(forward, inverse)
    windows = [gen_cases.delayed_window(signal, delay, rng, 100.0) for delay in (2.5, -1.25, 3.0, 0.5)]
    spectra = [gen_cases.random_spectrum(rng) for _ in windows]
    faults = [0, 0, model.fault_word(model.WINDOW_SHORT),
              model.fault_word(spectrum_fault=model.SPECTRUM_SHORT, count=200)]
    bypass = [True, False, True, True]
    plain = model.run_sweeps(tables, windows, spectra, faults)
    mixed = model.run_sweeps(tables, windows, spectra, faults, bypass=bypass)
    buffers = [spectra[0], spectra[1], spectra[2], spectra[3][:200] + spectra[1][200:]]

    for sweep, (before, after) in enumerate(zip(plain, mixed)):
        assert after.bypass == bypass[sweep]
        assert after.words[model.BINS] == before.words[model.BINS]
        assert (after.delta, after.no_peak, after.window_error, after.spectrum_error) == \
            (before.delta, before.no_peak, before.window_error, before.spectrum_error)
        delta = 0 if bypass[sweep] else before.delta
        expected = model.correct_sweep([model.from_word(word) for word in buffers[sweep]], delta)
        assert after.words[:model.BINS] == [model.to_word(value) for value in expected]

    # sweep 2 has a window error and delta 0, so the bypass changes none of its words
    assert mixed[2].window_error and mixed[2].words == plain[2].words
    assert mixed[0].delta != 0 and mixed[0].words[:model.BINS] != plain[0].words[:model.BINS]
    assert mixed[3].spectrum_error and mixed[3].words[model.BINS] >> 19 == plain[3].delta & 0x1FFF

    with pytest.raises(ValueError):
        model.run_sweeps(tables, windows, spectra, faults, bypass=bypass[:3])


def read_hex(path):
    return [int(value, 16) for value in path.read_text().split()]


def test_bypass_vectors_are_the_delta_zero_readout():
    for name in gen_cases.SCENARIOS:
        folder = ROOT / "tests" / "cases" / name
        expected = read_hex(folder / "expected.hex")
        bypass = read_hex(folder / "bypass.hex")
        for sweep, delta in enumerate(read_hex(folder / "delta.hex")):
            corrected = expected[sweep * model.SWEEP_WORDS:sweep * model.SWEEP_WORDS + model.BINS]
            bypassed = bypass[sweep * model.BINS:(sweep + 1) * model.BINS]
            if delta == 0:
                assert bypassed == corrected, f"{name} sweep {sweep}"
            else:
                assert bypassed != corrected, f"{name} sweep {sweep}"


# generated cases

def test_corner_windows_do_what_they_say():
    scenario = gen_cases.corners(gen_cases.SCENARIOS["corners"][1])
    reference = model.parse_reference_packet(scenario.tables[:model.SIZE])
    twiddles = model.parse_twiddle_packet(scenario.tables[model.SIZE:])
    results = [model.correlate(window, reference, twiddles) for window in scenario.windows]
    raw_maximum = [result.m.index(max(result.m)) for result in results]

    assert [result.no_peak for result in results[:3]] == [True, True, True]
    assert [result.delta for result in results[:3]] == [0, 0, 0]
    assert results[4].m[3] == results[4].m[123] == max(results[4].m) and results[4].peak == 3
    assert results[6].m[8] == results[6].m[120] == max(results[6].m) and results[6].peak == 8
    assert [result.peak for result in results[7:11]] == [0, 8, 120, 127]
    assert raw_maximum[11:15] == [63, 64, 9, 119]
    assert [result.delta for result in results[15:17]] == [2048, -2048]
    assert results[8].delta == 2048 and results[9].delta == -2048


def test_committed_cases_are_current(tmp_path):
    gen_cases.generate(tmp_path, model.ROTATIONS_DEFAULT)
    generated = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*") if path.is_file())
    committed = sorted(path.relative_to(ROOT / "tests" / "cases")
                       for path in (ROOT / "tests" / "cases").rglob("*") if path.is_file())
    assert generated == committed
    for path in generated:
        assert (ROOT / "tests" / "cases" / path).read_text() == (tmp_path / path).read_text(), \
            f"tests/cases/{path} differs from the generator"


def test_case_files_have_the_agreed_lengths():
    for name in gen_cases.SCENARIOS:
        folder = ROOT / "tests" / "cases" / name
        sweeps = int((folder / "config.hex").read_text().split()[0], 16)
        lengths = {"config.hex": 4, "tables.hex": 256, "window.hex": 128 * sweeps,
                   "spectrum.hex": 1024 * sweeps, "sweep.hex": sweeps, "expected.hex": 1025 * sweeps,
                   "delta.hex": sweeps, "bypass.hex": 1024 * sweeps}
        for file, lines in lengths.items():
            assert len((folder / file).read_text().split()) == lines, f"{name}/{file}"
