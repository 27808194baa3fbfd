--- a/model/sjs_model.py
+++ b/model/sjs_model.py
@@ -32,6 +32,8 @@
 SPECTRUM_LATE = 1
 SPECTRUM_MISSING = 2
 SPECTRUM_SHORT = 3
+CONTROL_RUN = 1 << 0
+CONTROL_BYPASS = 1 << 1
 
 
 # rounding and saturation
@@ -366,10 +368,15 @@
     return compensate(x), compensate(y)
 
 
-def correct_sweep(bins, delta, rotations=ROTATIONS_DEFAULT):
+def readout_phases(delta, count=BINS, bypass=False):
+    """The accumulator's phase for bins 0..count-1; with the bypass its gate stays closed at 0."""
+    return [0] * count if bypass else phases(delta, count)
+
+
+def correct_sweep(bins, delta, rotations=ROTATIONS_DEFAULT, bypass=False):
     """Every bin (I, Q) of a sweep rotated by its accumulator phase."""
     return [rotate_bin(i, q, phase, rotations)
-            for (i, q), phase in zip(bins, phases(delta, len(bins)))]
+            for (i, q), phase in zip(bins, readout_phases(delta, len(bins), bypass))]
 
 
 def trailer(delta, sweep, ready=0, overrun=False, spectrum_error=False,
@@ -379,6 +386,34 @@
             | (int(no_peak) << 1) | int(table_drop))
 
 
+# control word
+
+def control_word(run, bypass=False):
+    return (CONTROL_RUN if run else 0) | (CONTROL_BYPASS if bypass else 0)
+
+
+def decode_control(word):
+    """(run request, correction bypass) of a control word."""
+    return bool(word & CONTROL_RUN), bool(word & CONTROL_BYPASS)
+
+
+def context_bypass(take, control_words, resets=()):
+    """The bypass that a context taken in cycle `take` holds.
+
+    control_words holds (cycle, word) for every control word that moved, and resets the cycles in
+    which the function was in reset, a memory test included. A word that moves in cycle c sets the
+    bypass from cycle c+1 on, so a word in the take's own cycle reaches only the next take.
+    """
+    cleared = max((cycle for cycle in resets if cycle < take), default=None)
+    bypass = False
+    for cycle, word in sorted(control_words):
+        if cycle >= take:
+            break
+        if cleared is None or cycle > cleared:
+            bypass = decode_control(word)[1]
+    return bypass
+
+
 # sweeps
 
 def decode_fault(word):
@@ -397,17 +432,23 @@
     window_error: bool
     spectrum_error: bool
     correlation: object
+    bypass: bool = False
 
 
-def run_sweeps(table_words, windows, spectra, faults, rotations=ROTATIONS_DEFAULT, buffers=None):
+def run_sweeps(table_words, windows, spectra, faults, rotations=ROTATIONS_DEFAULT, buffers=None, bypass=None):
     """Expected output of consecutive sweeps counted from the start.
 
     table_words holds the reference packet then the twiddle packet. windows[s]
     holds 128 samples, spectra[s] 1,024 32-bit words and faults[s] the fault word.
     buffers gives the sweep buffers' contents before sweep 0 (bins as words,
-    None where unknown); both start unknown by default.
+    None where unknown); both start unknown by default. bypass[s] is the
+    correction bypass in sweep s's context, clear by default.
     """
     check_rotations(rotations)
+    if bypass is None:
+        bypass = [False] * len(windows)
+    if len(bypass) != len(windows):
+        raise ValueError(f"{len(bypass)} bypass bits for {len(windows)} sweeps")
     reference = parse_reference_packet(table_words[:SIZE])
     twiddles = parse_twiddle_packet(table_words[SIZE:2 * SIZE])
     if buffers is None:
@@ -416,7 +457,7 @@
         buffers = [list(buffer) for buffer in buffers]
 
     results = []
-    for sweep, (samples, spectrum, fault) in enumerate(zip(windows, spectra, faults)):
+    for sweep, (samples, spectrum, fault, bypassed) in enumerate(zip(windows, spectra, faults, bypass)):
         window_fault, spectrum_fault, count = decode_fault(fault)
         if window_fault > WINDOW_REPEATED or spectrum_fault > SPECTRUM_SHORT:
             raise ValueError(f"sweep {sweep}: unknown fault word {fault:#x}")
@@ -446,11 +487,11 @@
             raise ValueError(f"sweep {sweep}: bins {unknown[0]} to {unknown[-1]} of sweep buffer "
                              f"{sweep % 2} were never written")
 
-        # readout
-        corrected = correct_sweep([from_word(word) for word in buffer], delta, rotations)
+        # readout, whose trailer keeps the measured delta under the bypass
+        corrected = correct_sweep([from_word(word) for word in buffer], delta, rotations, bool(bypassed))
         words = [to_word(value) for value in corrected]
         words.append(trailer(delta, sweep, spectrum_error=spectrum_fault != SPECTRUM_GOOD,
                              window_error=window_error, no_peak=no_peak))
         results.append(SweepResult(words, delta, no_peak, window_error,
-                                   spectrum_fault != SPECTRUM_GOOD, correlation))
+                                   spectrum_fault != SPECTRUM_GOOD, correlation, bool(bypassed)))
     return results
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -205,6 +205,8 @@
 
 def write_scenario(scenario, folder, rotations):
     results = model.run_sweeps(scenario.tables, scenario.windows, scenario.spectra, scenario.faults, rotations)
+    bypassed = model.run_sweeps(scenario.tables, scenario.windows, scenario.spectra, scenario.faults, rotations,
+                                bypass=[True] * len(scenario.windows))
     folder.mkdir(parents=True, exist_ok=True)
     write_hex(folder / "config.hex", [len(scenario.windows), rotations, scenario.seed, 0], 8)
     write_hex(folder / "tables.hex", scenario.tables, 8)
@@ -213,6 +215,7 @@
     write_hex(folder / "sweep.hex", scenario.faults, 8)
     write_hex(folder / "expected.hex", [word for result in results for word in result.words], 8)
     write_hex(folder / "delta.hex", [result.delta for result in results], 4)
+    write_hex(folder / "bypass.hex", [word for result in bypassed for word in result.words[:BINS]], 8)
     return results
 
 
@@ -265,6 +268,14 @@
    * - ``delta.hex``
      - S
      - the 13-bit delta of each sweep, as in the trailer
+   * - ``bypass.hex``
+     - S x 1,024
+     - the 1,024 bins of each sweep read out with the correction bypass, every bin at phase 0
+
+A sweep read out with the bypass ends with its trailer in ``expected.hex``, which the bypass leaves as it is.
+``bypass.hex`` is new in release 1.3 and is not committed, because of its size. The ECO's source step writes it
+with this generator into its patched copy of this folder, and fails if the generator changes any file already
+there.
 
 Sweep s's window is sent in slot s, its spectrum in slot s+1, and its output is expected in slot s+2, with
 sweep number s mod 8 in the trailer. The trailer's ready cycle or bin count (bits [18:8]), overrun (bit 4)
--- a/model/test_sjs_model.py
+++ b/model/test_sjs_model.py
@@ -395,6 +395,98 @@
         model.run_sweeps(tables, windows[:1], spectra[:1], [model.fault_word(spectrum_fault=model.SPECTRUM_MISSING)])
 
 
+# correction bypass
+
+def test_control_word_bits():
+    assert model.control_word(True) == 1
+    assert model.control_word(False, True) == 2
+    assert model.control_word(True, True) == 3
+    assert model.decode_control(3) == (True, True)
+    assert model.decode_control(0xFFFFFFFC) == (False, False)
+
+
+def test_bypass_reaches_the_context_taken_after_the_word():
+    slot = 1536
+    take = 5 * slot
+    words = [(take - 1, model.control_word(True, True))]
+    assert model.context_bypass(take, words)
+    assert not model.context_bypass(take - 1, words)
+
+    # a word in the take's own cycle reaches the next take only
+    words.append((take, model.control_word(True, False)))
+    assert model.context_bypass(take, words)
+    assert not model.context_bypass(take + slot, words)
+
+    # a stop and a new start keep the bit that their words carry
+    words = [(100, model.control_word(True, True)), (2000, model.control_word(False, True)),
+             (4000, model.control_word(True, True))]
+    assert model.context_bypass(take, words)
+
+
+def test_reset_clears_the_bypass():
+    words = [(100, model.control_word(True, True))]
+    assert model.context_bypass(9000, words)
+    assert not model.context_bypass(9000, words, resets=[100])
+    assert not model.context_bypass(9000, words, resets=[3000, 3001])
+    assert model.context_bypass(9000, words + [(3002, model.control_word(True, True))], resets=[3000, 3001])
+
+
+def test_phase_zero_still_passes_the_arithmetic():
+    assert model.correct_sweep([(-32768, 0), (12345, -321)], 777, bypass=True) == [(-32768, 1), (12345, -321)]
+    assert model.readout_phases(-2048, 4, bypass=True) == [0, 0, 0, 0]
+    assert model.readout_phases(-2048, 4) == model.phases(-2048, 4)
+
+
+def test_bypassed_sweeps_keep_their_trailers():
+    rng = np.random.default_rng(8)
+    signal = gen_cases.fringe(rng, 2.0, 9.0, 4, 24000.0)
+    forward, inverse = TWIDDLES
+    tables = model.reference_packet(signal(np.arange(model.SIZE))) + model.twiddle_packet(forward, inverse)
+    windows = [gen_cases.delayed_window(signal, delay, rng, 100.0) for delay in (2.5, -1.25, 3.0, 0.5)]
+    spectra = [gen_cases.random_spectrum(rng) for _ in windows]
+    faults = [0, 0, model.fault_word(model.WINDOW_SHORT),
+              model.fault_word(spectrum_fault=model.SPECTRUM_SHORT, count=200)]
+    bypass = [True, False, True, True]
+    plain = model.run_sweeps(tables, windows, spectra, faults)
+    mixed = model.run_sweeps(tables, windows, spectra, faults, bypass=bypass)
+    buffers = [spectra[0], spectra[1], spectra[2], spectra[3][:200] + spectra[1][200:]]
+
+    for sweep, (before, after) in enumerate(zip(plain, mixed)):
+        assert after.bypass == bypass[sweep]
+        assert after.words[model.BINS] == before.words[model.BINS]
+        assert (after.delta, after.no_peak, after.window_error, after.spectrum_error) == \
+            (before.delta, before.no_peak, before.window_error, before.spectrum_error)
+        delta = 0 if bypass[sweep] else before.delta
+        expected = model.correct_sweep([model.from_word(word) for word in buffers[sweep]], delta)
+        assert after.words[:model.BINS] == [model.to_word(value) for value in expected]
+
+    # sweep 2 has a window error and delta 0, so the bypass changes none of its words
+    assert mixed[2].window_error and mixed[2].words == plain[2].words
+    assert mixed[0].delta != 0 and mixed[0].words[:model.BINS] != plain[0].words[:model.BINS]
+    assert mixed[3].spectrum_error and mixed[3].words[model.BINS] >> 19 == plain[3].delta & 0x1FFF
+
+    with pytest.raises(ValueError):
+        model.run_sweeps(tables, windows, spectra, faults, bypass=bypass[:3])
+
+
+def read_hex(path):
+    return [int(value, 16) for value in path.read_text().split()]
+
+
+def test_bypass_vectors_are_the_delta_zero_readout():
+    for name in gen_cases.SCENARIOS:
+        folder = ROOT / "tests" / "cases" / name
+        expected = read_hex(folder / "expected.hex")
+        bypass = read_hex(folder / "bypass.hex")
+        for sweep, delta in enumerate(read_hex(folder / "delta.hex")):
+            corrected = expected[sweep * model.SWEEP_WORDS:sweep * model.SWEEP_WORDS + model.BINS]
+            bypassed = bypass[sweep * model.BINS:(sweep + 1) * model.BINS]
+            if delta == 0:
+                assert bypassed == corrected, f"{name} sweep {sweep}"
+            else:
+                assert bypassed != corrected, f"{name} sweep {sweep}"
+
+
 # generated cases
 
 def test_corner_windows_do_what_they_say():
@@ -431,6 +523,6 @@
         sweeps = int((folder / "config.hex").read_text().split()[0], 16)
         lengths = {"config.hex": 4, "tables.hex": 256, "window.hex": 128 * sweeps,
                    "spectrum.hex": 1024 * sweeps, "sweep.hex": sweeps, "expected.hex": 1025 * sweeps,
-                   "delta.hex": sweeps}
+                   "delta.hex": sweeps, "bypass.hex": 1024 * sweeps}
         for file, lines in lengths.items():
             assert len((folder / file).read_text().split()) == lines, f"{name}/{file}"
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -44,6 +44,14 @@
    * - ``delta.hex``
      - S
      - the 13-bit delta of each sweep, as in the trailer
+   * - ``bypass.hex``
+     - S x 1,024
+     - the 1,024 bins of each sweep read out with the correction bypass, every bin at phase 0
+
+A sweep read out with the bypass ends with its trailer in ``expected.hex``, which the bypass leaves as it is.
+``bypass.hex`` is new in release 1.3 and is not committed, because of its size. The ECO's source step writes it
+with this generator into its patched copy of this folder, and fails if the generator changes any file already
+there.
 
 Sweep s's window is sent in slot s, its spectrum in slot s+1, and its output is expected in slot s+2, with
 sweep number s mod 8 in the trailer. The trailer's ready cycle or bin count (bits [18:8]), overrun (bit 4)
