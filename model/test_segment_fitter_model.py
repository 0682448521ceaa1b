# ============================================================================
# test_segment_fitter_model.py
# Unit tests of the segment fitter reference model
# ============================================================================

import collections
import copy
import itertools
import random
import sys
import unittest
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import generate_cases  # noqa: E402
import segment_fitter_model as model  # noqa: E402
import stimulus  # noqa: E402

NEW_TIME = 1008
DEFAULT_LIMIT = model.deferral_limit(model.cell_time(model.DEFAULT_DRIFT_VELOCITY))


def entry(layer, cell_in_window, tile_time):
    return model.Entry(layer, cell_in_window, tile_time, tile_time >= NEW_TIME)


def track_entries(position, slope, crossing, layers=range(4), velocity=model.DEFAULT_DRIFT_VELOCITY):
    """Entries of an ideal track in L units: y = position + slope z, crossing in ns of tile time."""
    entries = []
    code = 0
    for j, layer in enumerate(layers):
        z = model.height(layer)
        y = position + slope * z
        best = None
        for cell in range(3):
            wire = model.wire_position(layer, cell)
            if best is None or abs(y - wire) < abs(y - best[1]):
                best = (cell, wire)
        cell, wire = best
        distance = abs(y - wire)
        drift = round(distance * 2048 / velocity)
        if y > wire:
            code |= 1 << j
        entries.append(entry(layer, cell, crossing + drift))
    return entries, code


def run_hits(hits, start=20000, configurations=None, tail=400, silences=(), newest_record=True,
             head_removal=True):
    configurations = configurations or [model.Configuration()]
    words, sent = stimulus.build_stimulus(hits, start, configurations, silences, tail)
    idle = [tuple((1, model.marker_word(stimulus.tdc(k, start))) for _ in range(4))
            for k in range(len(words), len(words) + 600)]
    return model.run(list(words) + idle, configurations, newest_record=newest_record,
                     head_removal=head_removal), words


# ---- Arithmetic ---------------------------------------------------------------

class RoundingTest(unittest.TestCase):

    def test_ties_away_from_zero(self):
        self.assertEqual(model.rha(5, 2), 3)
        self.assertEqual(model.rha(-5, 2), -3)
        self.assertEqual(model.rha(3, 2), 2)
        self.assertEqual(model.rha(-3, 2), -2)
        self.assertEqual(model.rha(1, 4), 0)
        self.assertEqual(model.rha(-1, 4), 0)
        self.assertEqual(model.rha(2, 4), 1)
        self.assertEqual(model.rha(-2, 4), -1)

    def test_matches_exact_rounding(self):
        rng = random.Random(1)
        for _ in range(5000):
            numerator = rng.randint(-10 ** 6, 10 ** 6)
            denominator = rng.randint(1, 5000)
            exact = Fraction(numerator, denominator)
            magnitude = abs(exact)
            rounded = int(magnitude) + (1 if magnitude - int(magnitude) >= Fraction(1, 2) else 0)
            self.assertEqual(model.rha(numerator, denominator), rounded if exact >= 0 else -rounded)

    def test_saturation(self):
        self.assertEqual(model.saturate(40000, 16), 32767)
        self.assertEqual(model.saturate(-40000, 16), -32768)
        self.assertEqual(model.saturate(9000, 14), 8191)
        self.assertEqual(model.saturate(-9000, 14), -8192)
        self.assertEqual(model.saturate(-8192, 14), -8192)

    def test_cell_time(self):
        self.assertEqual(model.cell_time(0), 65535)
        self.assertEqual(model.cell_time(1), 65535)
        self.assertEqual(model.cell_time(0x6F9E), model.rha(176160768, 0x6F9E))
        self.assertEqual(model.cell_time(0x6F9E), 6165)


# ---- Coefficients over every pattern and laterality ---------------------------

class CoefficientTest(unittest.TestCase):

    def test_every_pattern_and_laterality(self):
        fitted = 0
        for pattern in model.PATTERNS:
            for code in range(1 << len(pattern)):
                uniform = code in (0, (1 << len(pattern)) - 1)
                table = model.coefficients(pattern, code)
                if uniform:
                    self.assertIsNone(table, (pattern, code))
                    continue
                self.assertIsNotNone(table, (pattern, code))
                fitted += 1
                exact = model.exact_solution(pattern, code)
                scales = (Fraction(1 << 12), Fraction(1 << 22, model.HEIGHT_UNIT), Fraction(1 << 12))
                for row, scale, coefficients in zip(exact, scales, table):
                    for value, coefficient in zip(row, coefficients):
                        self.assertLessEqual(abs(value * scale - coefficient), Fraction(1, 2))
        self.assertEqual(fitted, 14 + 4 * 6)

    def test_ideal_track_in_every_pattern(self):
        velocity = model.DEFAULT_DRIFT_VELOCITY
        cell_time = model.cell_time(velocity)
        for pattern in model.PATTERNS:
            for position, slope in ((1000, 300), (-2500, -700), (4000, 0), (200, 1500)):
                entries, code = track_entries(position, slope, 1010, pattern)
                fit = model.fit_candidate(entries, code, velocity, cell_time)
                self.assertTrue(fit.fitted)
                self.assertTrue(fit.accepted_range, (pattern, position, slope))
                self.assertLessEqual(abs(fit.position - position / 16), 2)
                self.assertLessEqual(abs(fit.slope - slope * 1024 / model.HEIGHT_UNIT), 3)
                self.assertLessEqual(abs(fit.crossing - 1010 * 8), 24)
                if len(pattern) == 4:
                    self.assertLessEqual(fit.chi2, 4)

    def test_three_hit_chi_square_is_zero(self):
        velocity = model.DEFAULT_DRIFT_VELOCITY
        for pattern in model.PATTERNS[1:]:
            entries = [entry(layer, 1, 1009 + 3 * layer) for layer in pattern]
            for code in range(1, 7):
                fit = model.fit_candidate(entries, code, velocity, model.cell_time(velocity))
                self.assertEqual(fit.chi2, 0)

    def test_uniform_laterality_is_no_fit(self):
        entries, _ = track_entries(1000, 300, 1010)
        for code in (0, 15):
            fit = model.fit_candidate(entries, code, 0x6F9E, model.cell_time(0x6F9E))
            self.assertFalse(fit.fitted)


# ---- Rejection, saturation and chi-square ---------------------------------------

class FitLimitTest(unittest.TestCase):

    def test_rejection_outside_cell_time(self):
        velocity = model.DEFAULT_DRIFT_VELOCITY
        cell_time = model.cell_time(velocity)
        entries, code = track_entries(1000, 300, 1010)
        self.assertTrue(model.fit_candidate(entries, code, velocity, cell_time).accepted_range)
        self.assertFalse(model.fit_candidate(entries, code, velocity, 100).accepted_range)

        # Random three-hit candidates: rejected exactly when a drift time leaves 0 to ct
        rng = random.Random(2)
        seen = set()
        for _ in range(3000):
            pattern = rng.choice(model.PATTERNS[1:])
            layers = [entry(layer, rng.randint(0, 2), rng.randint(900, 1023)) for layer in pattern]
            code = rng.randint(1, 6)
            fit = model.fit_candidate(layers, code, velocity, cell_time)
            drifts = [16 * e.tile_time - 2 * fit.crossing for e in layers]
            inside = all(0 <= drift <= cell_time for drift in drifts)
            self.assertEqual(fit.accepted_range, inside)
            if not inside:
                seen.add("negative" if min(drifts) < 0 else "long")
            else:
                seen.add("accepted")
        self.assertEqual(seen, {"negative", "long", "accepted"})

    def test_chi_square_saturates(self):
        velocity = model.DEFAULT_DRIFT_VELOCITY
        entries = [entry(0, 1, 861), entry(1, 0, 530), entry(2, 2, 995), entry(3, 1, 621)]
        fit = model.fit_candidate(entries, 8, velocity, 65535)
        self.assertEqual(fit.chi2, 65535)
        normal, scale = model.chi2_vector(8)
        signs = model.laterality_signs(8, 4)
        q = sum(n * model.observation(e, s, velocity) for n, e, s in zip(normal, entries, signs))
        self.assertGreaterEqual(abs(model.rha(q * scale, 1 << 16)), 4096)
        self.assertEqual(model.chi_square([0, 0, 0, 0], 8), 0)

    def test_chi_square_formula(self):
        observations = [100, -200, 300, 50]
        code = 0b0110
        normal, scale = model.chi2_vector(code)
        q = sum(n * y for n, y in zip(normal, observations))
        qs = model.rha(q * scale, 1 << 16)
        self.assertEqual(model.chi_square(observations, code), (qs * qs + 128) // 256)
        # q_s is the residual norm in 1/16 mm, so chi-square is near q^2/(nn 256)
        nn = sum(n * n for n in normal)
        self.assertAlmostEqual(model.chi_square(observations, code), q * q / nn / 256, delta=2)

    def test_position_and_slope_saturate(self):
        velocity = model.DEFAULT_DRIFT_VELOCITY
        entries = [entry(0, 0, 0), entry(1, 2, 1023), entry(2, 0, 0), entry(3, 2, 1023)]
        fits = [model.fit_candidate(entries, code, velocity, 65535) for code in range(1, 15)]
        self.assertIn(8191, [fit.slope for fit in fits] + [-fit.slope - 1 for fit in fits])
        # Observations of 17 bits keep the position far below 16 bits, so only
        # the saturation itself is checked here
        self.assertEqual(model.saturate(model.rha(40000 << 16, 1 << 16), 16), 32767)


# ---- Window: candidates, limits and ranking -----------------------------------

class WindowTest(unittest.TestCase):

    def test_clean_window_has_48_candidates(self):
        entries, _ = track_entries(1000, 300, 1010)
        layers = [[e] for e in entries]
        issued, words, flags = model.fit_window(5, 100, layers, model.Configuration())
        self.assertEqual(issued, 48)
        self.assertEqual(len(words), 2)
        self.assertEqual(flags, 0)

    def test_candidate_order(self):
        layers = [[entry(0, 1, 1010), entry(0, 1, 1012)], [entry(1, 1, 1011)],
                  [entry(2, 1, 500)], [entry(3, 1, 1013)]]
        order = [(tuple((e.layer, e.tile_time) for e in entries), code)
                 for entries, code in model.candidates(layers)]
        self.assertEqual(order[0][0], ((0, 1010), (1, 1011), (2, 500), (3, 1013)))
        self.assertEqual([code for _, code in order[:16]], list(range(16)))
        self.assertEqual(order[16][0][0], (0, 1012))
        patterns = []
        for entries, _ in order:
            pattern = tuple(layer for layer, _ in entries)
            if not patterns or patterns[-1] != pattern:
                patterns.append(pattern)
        self.assertEqual(patterns, [(0, 1, 2, 3), (0, 1, 2), (0, 1, 3), (0, 2, 3), (1, 2, 3)])
        # The tuple of old hits {0 slot 0, 2} has no new hit in pattern {0, 2} alone,
        # so every issued tuple holds a new hit
        for entries, _ in order:
            self.assertTrue(any(time >= NEW_TIME for _, time in entries))
        self.assertEqual(len(order), 2 * 16 + 2 * 8 + 2 * 8 + 2 * 8 + 8)

    def test_fewer_than_three_layers(self):
        layers = [[entry(0, 1, 1010)], [entry(1, 1, 1011)], [], []]
        self.assertEqual(list(model.candidates(layers)), [])
        self.assertEqual(model.fit_window(3, 10, layers, model.Configuration()), (0, [], 0))

    def test_candidate_limit(self):
        layers = [[entry(layer, 1, 1010 + slot) for slot in range(2)] for layer in range(4)]
        issued, _, flags = model.fit_window(3, 10, layers, model.Configuration())
        self.assertEqual(issued, 256)
        self.assertEqual(flags & 2, 2)
        layers[2] = layers[2][:1]
        layers[3] = layers[3][:1]
        issued, _, flags = model.fit_window(3, 10, layers, model.Configuration())
        self.assertEqual(issued, 4 * 16 + 4 * 8 + 4 * 8 + 2 * 8 + 2 * 8)
        self.assertLess(issued, 256)
        self.assertEqual(flags & 2, 0)

    def test_hit_limit_keeps_last_in_load_order(self):
        records = [(1, 5 + index % 2, 1000 + index) for index in range(11)]
        records.append((2, 5, 1010))
        layers, overflow = model.register_file(records, 4)
        self.assertTrue(overflow)
        self.assertEqual([e.tile_time for e in layers[1]],
                         [1008, 1009, 1010, 1003, 1004, 1005, 1006, 1007])
        self.assertEqual(len(layers[2]), 1)
        _, overflow = model.register_file(records[:8], 4)
        self.assertFalse(overflow)

    def test_ranking(self):
        velocity = model.DEFAULT_DRIFT_VELOCITY
        entries, _ = track_entries(1000, 300, 1010)
        layers = [[e] for e in entries]
        fits = []
        for index, (candidate, code) in enumerate(model.candidates(layers)):
            fit = model.fit_candidate(candidate, code, velocity, model.cell_time(velocity))
            if fit.fitted and fit.accepted_range and (len(candidate) == 3 or fit.chi2 <= 0x400):
                fits.append(((0 if len(candidate) == 4 else 1, fit.chi2, index), candidate, code))
        fits.sort(key=lambda item: item[0])
        _, words, _ = model.fit_window(7, 100, layers, model.Configuration())
        for rank, (word, (_, candidate, code)) in enumerate(zip(words, fits)):
            fields = model.decode_segment(word)
            self.assertEqual(fields["rank"], rank)
            self.assertEqual(fields["layer_mask"], sum(1 << e.layer for e in candidate))
        # Two four-hit fits, the better first
        self.assertEqual(model.decode_segment(words[0])["layer_mask"], 15)
        self.assertLessEqual(model.decode_segment(words[0])["chi2"],
                             model.decode_segment(words[1])["chi2"])

    def test_ranking_tie_takes_lower_index(self):
        # Three-hit fits only, all with chi-square 0: the two lowest indices win
        entries, _ = track_entries(1000, 300, 1010, layers=(0, 1, 2))
        layers = [[entries[0]], [entries[1]], [entries[2]], []]
        velocity = model.DEFAULT_DRIFT_VELOCITY
        accepted = []
        for index, (candidate, code) in enumerate(model.candidates(layers)):
            fit = model.fit_candidate(candidate, code, velocity, model.cell_time(velocity))
            if fit.fitted and fit.accepted_range:
                accepted.append(code)
        _, words, _ = model.fit_window(7, 100, layers, model.Configuration())
        self.assertEqual([model.decode_segment(w)["lateralities"] for w in words],
                         [sum(((c >> j) & 1) << j for j in range(3)) for c in accepted[:2]])

    def test_chi2_cut_applies_to_four_hit_fits(self):
        entries, _ = track_entries(1000, 300, 1010)
        moved = list(entries)
        moved[2] = model.Entry(2, moved[2].cell_in_window, moved[2].tile_time + 6, True)
        layers = [[e] for e in moved]
        _, words, _ = model.fit_window(7, 100, layers, model.Configuration(chi2_cut=0))
        self.assertTrue(all(model.decode_segment(w)["layer_mask"] != 15 for w in words))
        _, words, _ = model.fit_window(7, 100, layers, model.Configuration(chi2_cut=65535))
        self.assertEqual(model.decode_segment(words[0])["layer_mask"], 15)


# ---- Segment word --------------------------------------------------------------

class SegmentWordTest(unittest.TestCase):

    def test_layout(self):
        fit = model.Fit(True, True, position=-2, slope=-3, crossing=5, chi2=0x1234)
        word = model.segment_word(fit, 61, 70, (0, 2, 3), 0b101, 1, 0b110)
        self.assertEqual(word >> 64, 0xFFFE)
        self.assertEqual((word >> 50) & 0x3FFF, 0x3FFD)
        self.assertEqual((word >> 34) & 0xFFFF, 128 * 7 + 5)
        self.assertEqual((word >> 18) & 0xFFFF, 0x1234)
        self.assertEqual((word >> 12) & 0x3F, 61)
        self.assertEqual((word >> 8) & 0xF, 0b1101)
        self.assertEqual((word >> 4) & 0xF, 0b1001)
        self.assertEqual((word >> 3) & 1, 1)
        self.assertEqual(word & 7, 0b110)

    def test_crossing_wraps(self):
        fit = model.Fit(True, True, crossing=100)
        word = model.segment_word(fit, 0, 20, (0, 1, 2), 1, 0, 0)
        self.assertEqual((word >> 34) & 0xFFFF, (128 * (20 - 63) + 100) % 65536)


# ---- Configuration ring ---------------------------------------------------------

class RingTest(unittest.TestCase):

    def test_reset_values(self):
        ring = model.ConfigurationRing()
        self.assertEqual(ring.configuration(), model.Configuration())

    def test_burst_and_update(self):
        ring = model.ConfigurationRing()
        wanted = model.Configuration(drift_velocity=0x7123, offsets=(1, 15, 7, 3), chi2_cut=0x0456)
        for byte in model.ring_bytes(wanted):
            ring.step(True, byte, False)
        self.assertEqual(ring.configuration(), model.Configuration())
        ring.step(False, 0, True, model.status_bytes(300, 2, 0b0100))
        self.assertEqual(ring.configuration(), wanted)
        self.assertEqual(ring.positions[1], 255)
        self.assertEqual(ring.positions[0], 0x24)

    def test_shift_before_update(self):
        ring = model.ConfigurationRing()
        wanted = model.Configuration(drift_velocity=0x1234, offsets=(2, 3, 4, 5), chi2_cut=0x0010)
        burst = model.ring_bytes(wanted)
        for byte in burst[:-1]:
            ring.step(True, byte, False)
        ring.step(True, burst[-1], True)
        self.assertEqual(ring.configuration(), wanted)

    def test_bytes_leave_after_eight(self):
        ring = model.ConfigurationRing()
        out = []
        for byte in range(1, 17):
            ring.step(True, byte, False)
            out.append(ring.out_data)
        self.assertEqual(out[8:], list(range(1, 9)))


# ---- Block: slices, groups and retention ---------------------------------------

class BlockTest(unittest.TestCase):

    def test_clean_track_three_windows(self):
        rng = random.Random(3)
        hits = stimulus_track(rng, 20, 2000)
        result, _ = run_hits(hits)
        windows = sorted(d.window for d in result.dispatches)
        self.assertEqual(windows, [18, 19, 20])
        for dispatch in result.dispatches:
            self.assertEqual(dispatch.candidates, 48)
            self.assertEqual(len(dispatch.segments), 2)

    def test_segment_matches_track(self):
        start = 20000
        velocity = model.DEFAULT_DRIFT_VELOCITY
        crossing = stimulus.tdc(100, start) - 150
        position = 42.0 * 30 + 17.3
        slope = 0.12
        hits = stimulus.track_hits(position, slope, crossing, velocity)
        result, _ = run_hits(hits, start)
        # The hits span several slices, and the slice of the last hit gives the four-hit fit
        last = max(d.slice_number for d in result.dispatches)
        final = [d for d in result.dispatches if d.slice_number == last]
        self.assertEqual(sorted(d.window for d in final), [28, 29, 30])
        for dispatch in final:
            fields = model.decode_segment(dispatch.segments[0])
            truth = stimulus.truth(position, slope, crossing, dispatch.window)
            self.assertEqual(fields["layer_mask"], 15)
            self.assertLess(abs(fields["position"] - truth["position"]), 16)
            self.assertLess(abs(fields["slope"] - truth["slope"]), 16)
            self.assertLess(abs(fields["crossing"] - truth["crossing"] % 65536), 16)

    def test_close_waits_for_hits_behind_busy_group(self):
        # Twelve hits per layer for cell 3 (group 0) in one slice queue behind the
        # group 0 memory, while a track of group 3 in the same slice closes the links
        start = 20000
        slice_number = (stimulus.tdc(100, start)) // 16
        hits = []
        for layer in range(4):
            for index in range(12):
                hits.append((layer, 3, 16 * slice_number + index))
        track = [(layer, 27, 16 * slice_number + 8 + layer) for layer in range(4)]
        hits.extend(track)
        result, words = run_hits(hits, start)
        self.assertEqual(result.counters.hits_dropped(), 0)
        windows = {d.window for d in result.dispatches if d.slice_number == slice_number}
        self.assertTrue({25, 26, 27} <= windows, windows)
        self.assertTrue({1, 2, 3} <= windows, windows)
        busy = [d for d in result.dispatches if d.window == 3]
        self.assertEqual(busy[0].flags & 1, 1)
        self.assertEqual(busy[0].candidates, 256)
        # Every record of slice S was written before S closed
        closed = result.closes[slice_number]
        written = result.last_write[slice_number & model.SLICE_MASK]
        self.assertGreater(closed, written)

    def test_stale_record_does_not_reappear(self):
        # The three-layer track waits K slices, so its dispatch is for new_slice + K
        start = 20000
        old_time = stimulus.tdc(100, start) + 5
        hits = [(3, 44, old_time)]
        rng = random.Random(4)
        new_slice = (old_time + 2048) // 16
        dispatch_slice = (new_slice + DEFAULT_LIMIT) & model.SLICE_MASK
        hits.extend(track for track in stimulus_track(rng, 44, None, slice_number=new_slice,
                                                      layers=(0, 1, 2)))
        result, _ = run_hits(hits, start)
        late = [d for d in result.dispatches if d.slice_number == dispatch_slice]
        self.assertEqual(len(late), 3)
        for dispatch in late:
            self.assertEqual(dispatch.candidates, 8)
            for word in dispatch.segments:
                self.assertEqual(model.decode_segment(word)["layer_mask"], 0b0111)
        # The same record 600 ns before the track is inside the span and is used
        hits[0] = (3, 44, old_time + 2048 - 600)
        result, _ = run_hits(hits, start)
        late = [d for d in result.dispatches if d.slice_number == dispatch_slice]
        self.assertEqual(len(late), 3)
        self.assertTrue(all(d.candidates == 8 + 16 + 24 for d in late))

    def test_slots_take_group_g_first(self):
        # A track in cell 16 (group 2), then one in cell 15 (group 1): window 14
        # puts the later record of group 1 into slot 0 of each layer
        rng = random.Random(6)
        start = 20000
        first = stimulus_track(rng, 16, 100, start)
        second = stimulus_track(rng, 15, 140, start)
        result, _ = run_hits(first + second, start)
        window = [d for d in result.dispatches if d.window == 14][-1]
        for layer in range(4):
            self.assertEqual([e.cell_in_window for e in window.layers[layer]], [1, 2])
        words, _ = stimulus.build_stimulus(first + second, start, [model.Configuration()], (), 400)
        arrival = model.run(words, [model.Configuration()], slot_order="arrival", drain=600)
        window = [d for d in arrival.dispatches if d.window == 14][-1]
        self.assertEqual([e.cell_in_window for e in window.layers[0]], [2, 1])

    def test_group_emptied_after_retention(self):
        start = 20000
        hits = [(0, 44, stimulus.tdc(100, start))]
        result, words = run_hits(hits, start, tail=600)
        self.assertGreater(len(words), 400)
        model_run = model.SegmentFitterModel()
        for line in words:
            model_run.step(line)
        group = 44 // 8
        self.assertEqual(model_run.write_pointer[group], model_run.oldest_pointer[group])

    def test_silent_link_sets_flag(self):
        rng = random.Random(5)
        hits = stimulus_track(rng, 30, 300, layers=(0, 1, 3))
        result, _ = run_hits(hits, silences=[(2, 100, 600)])
        self.assertTrue(result.dispatches)
        for dispatch in result.dispatches:
            self.assertEqual(dispatch.flags & 4, 4)
            for word in dispatch.segments:
                self.assertEqual(word & 4, 4)

    def test_silent_while_pending_sets_flag(self):
        # Link 2 is silent for the closes of the slices of a three-layer track
        # and delivers words again long before the track is due at F + K
        start = 20000
        first_slice = stimulus.tdc(140, start) // 16
        hits = [(0, 30, 16 * first_slice + 5),
                (1, 30, 16 * (first_slice + 1) + 5),
                (3, 30, 16 * (first_slice + 2) + 5)]
        # A second track of the same cell starts a new pending state after the dispatch
        second_slice = first_slice + DEFAULT_LIMIT + 10
        hits += [(layer, 30, 16 * second_slice + 5 + layer) for layer in (0, 1, 3)]
        silence_end = 170
        result, _ = run_hits(hits, start, silences=[(2, 100, silence_end)])
        due = first_slice + DEFAULT_LIMIT
        later = second_slice + DEFAULT_LIMIT
        self.assertGreater(result.closes[first_slice + 2], 100 + model.SILENT_CYCLES)
        self.assertLess(result.closes[first_slice + 2], silence_end)
        self.assertGreater(result.closes[due], silence_end + model.SILENT_CYCLES)
        dispatches = window_dispatches(result, {28, 29, 30})
        self.assertEqual(sorted((d.slice_number, d.window) for d in dispatches),
                         [(s, w) for s in (due, later) for w in (28, 29, 30)])
        for dispatch in dispatches:
            flag = 4 if dispatch.slice_number == due else 0
            self.assertEqual(dispatch.flags & 4, flag, dispatch.slice_number)
            for word in dispatch.segments:
                self.assertEqual(word & 4, flag)

    def test_late_hit_is_dropped(self):
        start = 20000
        hits = [(2, 30, stimulus.tdc(200, start))]
        silences = [(2, 100, 400)]
        result, _ = run_hits(hits, start, silences=silences)
        self.assertEqual(result.counters.late_hits, 1)

    def test_first_slice(self):
        start = 20000
        result, _ = run_hits([(0, 5, stimulus.tdc(50, start))], start)
        first = next(iter(result.closes))
        self.assertEqual(first, stimulus.tdc(0, start) // 16 - 1)


# ---- Block: close timing ---------------------------------------------------------

class CloseTimingTest(unittest.TestCase):

    def test_close_follows_the_last_write(self):
        # 48 hits of one slice queue for the group 0 memory, so the last of
        # them holds the close. It leaves its buffer in cycle c - 1 and is
        # written in cycle c, and the slice closes in c + 1, one cycle before
        # its map is read.
        start = 20000
        slice_number = stimulus.tdc(100, start) // 16
        hits = [(layer, 3, 16 * slice_number + index) for layer in range(4) for index in range(12)]
        result, _ = run_hits(hits, start)
        self.assertEqual(result.counters.hits_dropped(), 0)
        written = result.last_write[slice_number & model.SLICE_MASK]
        self.assertEqual(result.closes[slice_number], written + 1)

    def test_every_close_follows_its_last_write(self):
        start = 20000
        rng = random.Random(11)
        first = stimulus.tdc(100, start) // 16
        hits = []
        for slice_number in range(first, first + 40):
            for layer in range(4):
                for _ in range(rng.randint(0, 3)):
                    hits.append((layer, rng.randrange(64), 16 * slice_number + rng.randrange(16)))
        hits.sort(key=lambda hit: hit[2])
        result, _ = run_hits(hits, start)
        self.assertEqual(result.counters.hits_dropped(), 0)
        gaps = {s: result.closes[s] - cycle for s, cycle in result.last_write.items()}
        self.assertEqual(min(gaps.values()), 1, gaps)

        # Closes in consecutive cycles, the second held by its last write
        chained = [s for s, gap in gaps.items()
                   if gap == 1 and result.closes.get(s - 1) == result.closes[s] - 1]
        self.assertTrue(chained, gaps)

    def test_first_close_waits_a_cycle(self):
        start = 20000
        configurations = [model.Configuration()]
        words, _ = stimulus.build_stimulus([(0, 5, stimulus.tdc(50, start))], start,
                                           configurations, (), 100)
        fitter = model.SegmentFitterModel(configurations)
        opened = None
        for cycle, line in enumerate(words):
            fitter.step(line)
            if opened is None and fitter.open_valid:
                opened = cycle + 1
        first = next(iter(fitter.result.closes))
        self.assertEqual(fitter.result.closes[first], opened + 1)


# ---- Block: pending windows ------------------------------------------------------

def window_dispatches(result, windows):
    return [d for d in result.dispatches if d.window in windows]


class DeferralTest(unittest.TestCase):

    def test_limit_follows_cell_time(self):
        self.assertEqual(DEFAULT_LIMIT, 25)
        self.assertEqual(model.deferral_limit(255), 1)
        self.assertEqual(model.deferral_limit(256), 2)
        self.assertEqual(model.deferral_limit(15871), 62)
        self.assertEqual(model.deferral_limit(65535), 62)

    def test_spread_track_ranked_once(self):
        # A steep track with hits 100, 179, 259 and 339 ns after a slice start,
        # one on each layer and in four slices
        start = 20000
        base = 16 * (stimulus.tdc(100, start) // 16)
        track = stimulus.track_hits(420.04, 1.95, 0, model.DEFAULT_DRIFT_VELOCITY)
        hits = [(layer, cell, base + 100 + time - track[0][2]) for layer, cell, time in track]
        self.assertEqual([time - base for _, _, time in hits], [100, 179, 259, 339])
        result, _ = run_hits(hits, start)
        last = (base + 339) // 16
        for window in (8, 9):
            dispatches = window_dispatches(result, {window})
            self.assertEqual(len(dispatches), 1, window)
            dispatch = dispatches[0]
            self.assertEqual(dispatch.slice_number, last)
            self.assertEqual(dispatch.new_from, 63 - 15)
            self.assertEqual(dispatch.candidates, 48)
            span_start = 16 * (last - 63)
            layers = [[model.Entry(layer, cell - window, time - span_start, True)]
                      for layer, cell, time in hits]
            _, words, _ = model.fit_window(window, last, layers, model.Configuration())
            self.assertEqual(dispatch.segments, words)
            self.assertEqual([model.decode_segment(w)["layer_mask"] for w in words], [15, 15])

    def test_three_layer_track_waits_for_limit(self):
        rng = random.Random(7)
        start = 20000
        first_slice = stimulus.tdc(100, start) // 16
        hits = stimulus_track(rng, 30, None, start, slice_number=first_slice, layers=(0, 1, 2))
        result, _ = run_hits(hits, start)
        _, sent = stimulus.build_stimulus(hits, start, [model.Configuration()], (), 400)
        due = first_slice + DEFAULT_LIMIT
        dispatches = window_dispatches(result, {28, 29, 30})
        self.assertEqual(sorted(d.window for d in dispatches), [28, 29, 30])
        for dispatch in dispatches:
            self.assertEqual(dispatch.slice_number, due)
            self.assertEqual(dispatch.new_from, 63 - DEFAULT_LIMIT)
            self.assertEqual(dispatch.candidates, 8)
            self.assertGreater(dispatch.header_cycle, result.closes[due])
            self.assertTrue(dispatch.segments)
            for word in dispatch.segments:
                self.assertEqual(model.decode_segment(word)["layer_mask"], 0b0111)
        # Within the bound of the specification from the first hit, 98 cycles at K = 25
        latency = max(c for d in dispatches for c in d.out_cycles) - min(sent)
        self.assertLessEqual(latency, 38 + -(-(16 * DEFAULT_LIMIT + 31) * 100 // 727))

    def check_fourth_hit(self, fourth_slice):
        rng = random.Random(8)
        start = 20000
        first_slice = stimulus.tdc(100, start) // 16
        hits = stimulus_track(rng, 30, None, start, slice_number=first_slice, layers=(0, 1, 2))
        hits.append((3, 30, 16 * fourth_slice + 3))
        result, _ = run_hits(hits, start)
        return first_slice, sorted(((d.window, d.slice_number, d.new_from, d.candidates)
                                    for d in window_dispatches(result, {28, 29, 30})))

    def test_fourth_hit_in_last_slice_joins(self):
        first_slice = stimulus.tdc(100, 20000) // 16
        _, dispatches = self.check_fourth_hit(first_slice + DEFAULT_LIMIT)
        due = first_slice + DEFAULT_LIMIT
        self.assertEqual(dispatches, [(w, due, 63 - DEFAULT_LIMIT, 48) for w in (28, 29, 30)])

    def test_fourth_hit_one_slice_later_starts_new_state(self):
        first_slice = stimulus.tdc(100, 20000) // 16
        _, dispatches = self.check_fourth_hit(first_slice + DEFAULT_LIMIT + 1)
        due = first_slice + DEFAULT_LIMIT
        later = due + 1 + DEFAULT_LIMIT
        expected = []
        for window in (28, 29, 30):
            expected.append((window, due, 63 - DEFAULT_LIMIT, 8))
            expected.append((window, later, 63 - DEFAULT_LIMIT, 16 + 3 * 8))
        self.assertEqual(dispatches, sorted(expected))

    def test_two_tracks_in_one_window(self):
        # A four-layer track, then a three-layer track 10 slices later in the same cell
        rng = random.Random(9)
        start = 20000
        first_slice = stimulus.tdc(100, start) // 16
        hits = stimulus_track(rng, 30, None, start, slice_number=first_slice)
        hits += stimulus_track(rng, 30, None, start, slice_number=first_slice + 10,
                               layers=(0, 1, 2))
        # The second dispatch counts the first track as old: 7 of 8 tuples
        # of layers 0 to 2 and 3 of 4 of each pattern with layer 3. Layer 3
        # of the first track is still recent, so the second track is due in
        # its own slice, and without the record K slices later.
        candidates = 7 * 16 + 7 * 8 + 3 * 3 * 8
        for newest_record, second in ((True, (first_slice + 10, 63, candidates)),
                                      (False, (first_slice + 10 + DEFAULT_LIMIT,
                                               63 - DEFAULT_LIMIT, candidates))):
            result, _ = run_hits(hits, start, newest_record=newest_record)
            for window in (28, 29, 30):
                dispatches = [(d.slice_number, d.new_from, d.candidates)
                              for d in window_dispatches(result, {window})]
                self.assertEqual(dispatches, [(first_slice, 63, 48), second])

    def shower_hits(self, shower, extra_layers):
        """One hit per layer, and more on extra_layers, in cells 20 to 32 spaced by 3."""
        hits = []
        for cell in range(20, 33, 3):
            for layer in (0, 1, 2, 3) + extra_layers:
                hits.append((layer, cell, 16 * shower + 2 + (cell % 4) * 3 + (layer == 1)))
        return hits

    def test_full_queue_while_deferrals_are_due(self):
        # Fifteen windows of 88 candidates due at slice A keep the tiles busy.
        # Lone hits of slices A+1 to A+5 fall due at A+K+1 to A+K+5, and the
        # last two find the queue full. The third lone hit is in cell 0, whose
        # single window lets entry A+K+3 be served before it is 64 slices old.
        # A hit in cell 32 at A+2 comes while its windows still wait in entry A.
        start = 20000
        shower = stimulus.tdc(100, start) // 16
        hits = self.shower_hits(shower, (0,))
        lone = (50, 53, 0, 56, 59)
        for index, cell in enumerate(lone):
            hits.append((0, cell, 16 * (shower + 1 + index) + 5))
        hits.append((0, 32, 16 * (shower + 2) + 5))
        later = shower + 200
        hits += stimulus_track(random.Random(10), 59, None, start, slice_number=later,
                               layers=(0, 1, 2))
        result, _ = run_hits(hits, start)

        dropped = [(s - shower, kind) for s, kind, _ in result.dropped_slices]
        self.assertEqual(dropped, [(DEFAULT_LIMIT + 4, "full"), (DEFAULT_LIMIT + 5, "full")])
        self.assertEqual(result.counters.queue_full, 2)

        # Queued deferrals are served, and dropped ones leave no pending state
        for index, cell in enumerate(lone):
            windows = {w for w in (cell - 2, cell - 1, cell) if w < model.WINDOWS}
            found = {(d.slice_number, d.new_from) for d in window_dispatches(result, windows)}
            if index < 3:
                wanted = {(shower + 1 + index + DEFAULT_LIMIT, 63 - DEFAULT_LIMIT)}
            elif cell == 59:
                wanted = {(later + DEFAULT_LIMIT, 63 - DEFAULT_LIMIT)}
            else:
                wanted = set()
            self.assertEqual(found, wanted, cell)

        # The hit in cell 32 is due at the first close decided after the pass
        # that takes its windows, which starts one cycle before their header
        taken = max(d.header_cycle for d in result.dispatches if d.slice_number == shower) - 1
        dispatches = [d for d in window_dispatches(result, {30, 31, 32})
                      if d.slice_number != shower]
        self.assertEqual(len(dispatches), 3)
        first_close = min(s for s, cycle in result.closes.items() if cycle + 1 > taken)
        for dispatch in dispatches:
            self.assertGreater(dispatch.slice_number, shower + 2 + DEFAULT_LIMIT)
            self.assertEqual(dispatch.slice_number, first_close)
            self.assertEqual(dispatch.new_from, 63 - (dispatch.slice_number - shower - 2))
            self.assertEqual(dispatch.candidates, 16 + 3 * 8)

    def test_age_drop_keeps_pending_state(self):
        # Windows of 160 candidates hold entry A until it is dropped at A+64.
        # The hit in cell 32 at A+2, which came while windows 30 to 32 waited
        # in entry A, is then due at once, with every hit of the span new.
        start = 20000
        shower = stimulus.tdc(100, start) // 16
        hits = self.shower_hits(shower, (0, 1))
        hits.append((0, 32, 16 * (shower + 2) + 5))
        result, _ = run_hits(hits, start)
        self.assertIn((shower, "age"), [(s, kind) for s, kind, _ in result.dropped_slices])
        dispatches = [d for d in window_dispatches(result, {30, 31, 32})
                      if d.slice_number != shower]
        self.assertEqual({(d.window, d.slice_number, d.new_from) for d in dispatches},
                         {(w, shower + 65, 0) for w in (30, 31, 32)})


# ---- Block: decision cycle -------------------------------------------------------

def queue_pushes(words, configurations=None):
    """Run a stimulus and give the model, with the cycle that wrote each queue entry."""
    fitter = model.SegmentFitterModel(configurations)
    pushes = []
    for words_of_cycle in words:
        before = {id(entry) for entry in fitter.queue}
        fitter.step(words_of_cycle)
        for entry in fitter.queue:
            if id(entry) not in before:
                pushes.append((entry.slice_number, fitter.cycle - 1))
    return fitter, pushes


class DecisionCycleTest(unittest.TestCase):

    def test_consecutive_closes_decided_in_consecutive_cycles(self):
        start = 20000
        rng = random.Random(12)
        first = stimulus.tdc(100, start) // 16
        hits = []
        for slice_number in range(first, first + 500, 100):
            # Five more hits on layer 0 hold the close of the first track
            cells = (2 + rng.randrange(30), 32 + rng.randrange(30))
            hits += [(0, cells[0], 16 * slice_number + index) for index in range(5)]
            for step, cell in enumerate(cells):
                for layer in range(4):
                    hits.append((layer, cell, 16 * (slice_number + step) + 12 + rng.randrange(4)))
        words, _ = stimulus.build_stimulus(hits, start, [model.Configuration()], (), 400)
        fitter, pushes = queue_pushes(words)
        closes = fitter.result.closes
        self.assertEqual(fitter.result.counters.slices_dropped(), 0)
        self.assertEqual(len(pushes), 10)
        for slice_number, cycle in pushes:
            self.assertEqual(cycle, closes[slice_number] + 1, slice_number)
        self.assertEqual([s for s, _ in pushes], sorted(s for s, _ in pushes))

        # Both closes of a pair in consecutive cycles write an entry
        pushed = dict(pushes)
        chained = [s for s in pushed if s + 1 in pushed and closes[s + 1] == closes[s] + 1]
        self.assertTrue(chained)

    def test_pass_in_decision_cycle_counts_as_waiting(self):
        # Windows 28 to 30 of a track in slice A are taken by the second pass,
        # at P, behind a pass for window 0 that reads n extra records. A second
        # track in cell 30 completes its layers in slice A + 4. It is due at
        # the first close from cycle P on, that is the first whose decision
        # cycle is after P.
        start = 20000
        a = stimulus.tdc(100, start) // 16
        corners = set()
        for extra in range(4):
            for later in (4, 5):
                hits = [(0, 6, 16 * (a - 30) + 1 + k) for k in range(extra)]
                hits += [(layer, cell, 16 * a + 2 + layer) for cell in (0, 30) for layer in range(4)]
                hits += [(layer, 30, 16 * (a + later) + 2 + layer) for layer in range(4)]
                result, _ = run_hits(hits, start)
                taken = {d.header_cycle - 1 for d in window_dispatches(result, {28, 29, 30})
                         if d.slice_number == a}
                self.assertEqual(len(taken), 1)
                pass_start = taken.pop()
                complete = a + later
                due = next(s for s in range(complete, complete + 10)
                           if result.closes[s] >= pass_start)
                dispatches = [d.slice_number for d in window_dispatches(result, {28, 29, 30})
                              if d.slice_number != a]
                self.assertEqual(dispatches, [due] * 3, (extra, later))
                corners.add(result.closes[complete] - pass_start)
        # The close of A + 4 falls in the cycle before the pass and in its cycle
        self.assertLessEqual({-1, 0}, corners)

    def test_slice_map_read_in_decision_cycle(self):
        # Bits set in the map of S after its close cycle still make windows
        # due, and the map is clear after the decision cycle.
        start = 20000
        lone = stimulus.tdc(100, start) // 16
        words, _ = stimulus.build_stimulus([(0, 10, 16 * lone + 3)], start,
                                           [model.Configuration()], (), 100)
        fitter = model.SegmentFitterModel()
        for words_of_cycle in words:
            closed = len(fitter.result.closes)
            fitter.step(words_of_cycle)
            if len(fitter.result.closes) != closed and fitter.close_slice == lone + 2:
                break
        slot = (lone + 2) % model.AHEAD_SLICES
        self.assertEqual(fitter.queue, [])
        fitter.hit_map[slot] = [1 << 40] * model.LAYERS
        fitter.step(words[fitter.cycle])
        self.assertEqual([(e.slice_number, e.windows) for e in fitter.queue],
                         [(lone + 2, 0b111 << 38)])
        self.assertEqual(fitter.hit_map[slot], [0] * model.LAYERS)
        self.assertEqual(fitter.pending_layers[10], 1)

    def test_silent_links_taken_in_close_cycle(self):
        # A link that falls silent in the decision cycle does not set the
        # silent bit of a window that the decision adds hits to.
        start = 20000
        lone = stimulus.tdc(100, start) // 16
        words, _ = stimulus.build_stimulus([(0, 10, 16 * lone + 3)], start,
                                           [model.Configuration()], (), 100)
        fitter = model.SegmentFitterModel()
        for words_of_cycle in words:
            fitter.step(words_of_cycle)
            if fitter.slice_close and fitter.close_slice == lone:
                break
        self.assertFalse(any(fitter.silent()))
        fitter.links[3].idle = model.SILENT_CYCLES
        fitter.step(words[fitter.cycle])
        self.assertEqual(fitter.pending_layers[10], 1)
        self.assertFalse(fitter.pending_silent[10])


# ---- Block: paired group reads ---------------------------------------------------

class PairReadTest(unittest.TestCase):

    def test_pair_order_and_overflow(self):
        # Eleven layer-0 hits 20 ns apart, six in cell 15 (group 1) and then five
        # in cell 16 (group 2). Windows 14 and 15 read them as pairs (15, 16).
        start = 20000
        base = 16 * (stimulus.tdc(100, start) // 16)
        cells = [15] * 6 + [16] * 5
        hits = [(0, cell, base + 20 * index) for index, cell in enumerate(cells)]
        result, _ = run_hits(hits, start)
        group_low = [index for index, cell in enumerate(cells) if cell == 15]
        group_high = [index for index, cell in enumerate(cells) if cell == 16]
        order = []
        for pair in range(max(len(group_low), len(group_high))):
            order += group_low[pair:pair + 1] + group_high[pair:pair + 1]
        slots = [None] * model.HITS_PER_LAYER
        for count, index in enumerate(order):
            slots[count % model.HITS_PER_LAYER] = index
        self.assertEqual(slots, [4, 10, 5, 7, 2, 8, 3, 9])
        for window in (14, 15):
            dispatches = window_dispatches(result, {window})
            self.assertEqual(len(dispatches), 1)
            dispatch = dispatches[0]
            self.assertEqual(dispatch.flags & 1, 1)
            span_start = 16 * (dispatch.slice_number - 63)
            self.assertEqual([e.tile_time for e in dispatch.layers[0]],
                             [base + 20 * index - span_start for index in slots])
            self.assertEqual([e.cell_in_window for e in dispatch.layers[0]],
                             [cells[index] - window for index in slots])

    def test_overflow_counts_both_ports(self):
        # Records alternate between cells 15 and 16, so both ports write in
        # most cycles. Eight records fit, the ninth sets flag 0.
        start = 20000
        base = 16 * (stimulus.tdc(100, start) // 16)
        for count, flag in ((8, 0), (9, 1)):
            hits = [(2, 15 + index % 2, base + 20 * index) for index in range(count)]
            result, _ = run_hits(hits, start)
            dispatch = window_dispatches(result, {14})[0]
            self.assertEqual(len(dispatch.layers[2]), 8)
            self.assertEqual(dispatch.flags & 1, flag, count)

    def test_single_group_window_keeps_write_order(self):
        start = 20000
        base = 16 * (stimulus.tdc(100, start) // 16)
        hits = [(1, 20 + index % 3, base + 20 * index) for index in range(10)]
        result, _ = run_hits(hits, start)
        dispatch = window_dispatches(result, {20})[0]
        span_start = 16 * (dispatch.slice_number - 63)
        self.assertEqual([e.tile_time + span_start - base for e in dispatch.layers[1]],
                         [20 * index for index in (8, 9, 2, 3, 4, 5, 6, 7)])
        self.assertEqual(dispatch.flags & 1, 1)

    def test_removed_word_keeps_its_pair(self):
        # Window 7 at slice S + K. Group 0 holds a record of cell 3 from before
        # the span (word 0) and a layer-2 record of cell 7 (word 1). Group 1
        # holds a layer-2 record of cell 8 (word 0), which shares pair 0 with
        # the removed word and so takes slot 0 ahead of cell 7. The idle head
        # removal is off, because it would take the word out long before the
        # pass.
        start = 20000
        track_slice = stimulus.tdc(300, start) // 16
        hits = [(0, 3, 16 * (track_slice - 70) + 5),
                (2, 8, 16 * track_slice + 1),
                (2, 7, 16 * track_slice + 4),
                (0, 8, 16 * track_slice + 6),
                (3, 8, 16 * track_slice + 9)]
        result, _ = run_hits(hits, start, head_removal=False)
        dispatches = window_dispatches(result, {7})
        self.assertEqual([d.slice_number for d in dispatches], [track_slice + DEFAULT_LIMIT])
        dispatch = dispatches[0]
        self.assertEqual([e.cell_in_window for e in dispatch.layers[2]], [1, 0])
        self.assertEqual([e.cell_in_window for e in dispatch.layers[0]], [1])
        self.assertEqual([e.cell_in_window for e in dispatch.layers[3]], [1])


    def load_cycles(self, hits, start=20000):
        """Load cycles of every tile, (cycle, kind), from the load registers."""
        words, _ = stimulus.build_stimulus(hits, start, [model.Configuration()], (), 400)
        machine = model.SegmentFitterModel()
        loads = {k: [] for k in range(model.TILES)}
        for words_of_cycle in words:
            machine.step(words_of_cycle)
            for k, load in enumerate(machine.load):
                if load is not None:
                    loads[k].append((machine.cycle, load[0]))
        return loads

    def test_pass_sequence(self):
        # Window 14 holds six records of group 1 and three of group 2. Its pass
        # reads six pairs, so the load runs from header to last in 6 + 5
        # cycles, the first entry four cycles after the header.
        start = 20000
        base = 16 * (stimulus.tdc(100, start) // 16)
        cells = [15, 16] * 3 + [15] * 3
        hits = [(index % 4, cell, base + 2 + index) for index, cell in enumerate(cells)]
        loads = self.load_cycles(hits, start)
        sequence = loads[0]
        self.assertEqual(sequence[0][1], "header")
        sequence = sequence[:[kind for _, kind in sequence].index("last") + 1]
        header = sequence[0][0]
        entries = [cycle for cycle, kind in sequence if kind == "entry"]
        self.assertEqual(entries, list(range(header + 4, header + 10)))
        self.assertEqual(sequence[-1][0] - header + 1, 6 + 5)

    def test_clean_track_pass_sequence(self):
        # The four records of a clean track in one group load three windows in
        # one pass, in 4 + 5 cycles from header to last.
        start = 20000
        base = 16 * (stimulus.tdc(100, start) // 16)
        hits = [(layer, 30, base + 2 + layer) for layer in range(4)]
        loads = self.load_cycles(hits, start)
        for k in range(3):
            kinds = [kind for _, kind in loads[k]]
            loads[k] = loads[k][:kinds.index("last") + 1]
            kinds = kinds[:kinds.index("last") + 1]
            self.assertEqual(kinds, ["header"] + ["entry"] * 4 + ["last"])
            self.assertEqual(loads[k][-1][0] - loads[k][0][0] + 1, 4 + 5)

    def test_ready_sample_lags_load_ready(self):
        # The dispatcher registers load_ready as the tile drives it, so a tile
        # that swaps banks counts as free two cycles after the swap.
        start = 20000
        base = 16 * (stimulus.tdc(100, start) // 16)
        hits = [(layer, 30, base + 2 + layer) for layer in range(4)]
        words, _ = stimulus.build_stimulus(hits, start, [model.Configuration()], (), 400)
        machine = model.SegmentFitterModel()
        changes = 0
        for words_of_cycle in words:
            driven = [tile.load_ready for tile in machine.tiles]
            machine.step(words_of_cycle)
            self.assertEqual(machine.ready_sample, driven)
            changes += driven != [tile.load_ready for tile in machine.tiles]
        self.assertGreater(changes, 1)

    def test_pass_delay_moves_every_pass_start(self):
        start = 20000
        base = 16 * (stimulus.tdc(100, start) // 16)
        hits = [(layer, 30, base + 2 + layer) for layer in range(4)]
        hits += [(layer, 50, base + 400 + layer) for layer in range(4)]
        words, _ = stimulus.build_stimulus(hits, start, [model.Configuration()], (), 400)
        headers = []
        for timing in (model.Timing(), model.Timing(pass_delay=1)):
            result = model.run(words, timing=timing)
            headers.append(sorted(d.header_cycle for d in result.dispatches))
        self.assertEqual(len(headers[0]), 6)
        self.assertEqual(headers[1], [cycle + 1 for cycle in headers[0]])


# ---- Block: dispatch after an early dispatch -----------------------------------

EARLY_START   = 1000
EARLY_CELL    = 10
EARLY_WINDOWS = (8, 9, 10)


def hit_keys(dispatch):
    """Every candidate of a dispatch as its hits (layer, cell, time) and laterality code."""
    base = model.SLICE_NS * (dispatch.slice_number - (model.SPAN_SLICES - 1))
    return [(tuple((e.layer, dispatch.window + e.cell_in_window, base + e.tile_time)
                   for e in entries), code)
            for entries, code in model.candidates(dispatch.layers)]


class EarlyDispatchTest(unittest.TestCase):
    """Windows 8 to 10 of cell 10 with noise hits near a track, K = 25 unless changed.

    A track's slices must keep t0 + t1 close to t2 + t3 (the mean time of
    staggered layers), so the layer order of some sequences is chosen to
    meet that.
    """

    NEWEST_RECORD = True

    def run_early(self, hits, newest_record=None):
        if newest_record is None:
            newest_record = self.NEWEST_RECORD
        result, _ = run_hits(hits, EARLY_START, newest_record=newest_record)
        return result

    def summary(self, result):
        return [(d.slice_number, d.window, d.new_from)
                for d in window_dispatches(result, set(EARLY_WINDOWS))]

    def track(self, seed, slices):
        import generate_cases
        return generate_cases.track_in_slices(random.Random(seed), EARLY_CELL, slices)

    def clean_track(self, seed, slice_number):
        import generate_cases
        return generate_cases.clean_track(random.Random(seed), EARLY_CELL, slice_number)

    def assert_each_combination_once(self, result, hits):
        """Every candidate of the hits is issued in exactly one dispatch of each window."""
        for window in EARLY_WINDOWS:
            issued = [key for d in window_dispatches(result, {window}) for key in hit_keys(d)]
            self.assertEqual(len(issued), len(set(issued)), window)
            layers = [[] for _ in range(model.LAYERS)]
            for layer, cell, time in sorted(hits, key=lambda hit: hit[2]):
                if window <= cell < window + 3:
                    layers[layer].append(model.Entry(layer, cell - window, time, True))
            every = {(tuple((e.layer, window + e.cell_in_window, e.tile_time) for e in entries),
                      code) for entries, code in model.candidates(layers)}
            self.assertEqual(set(issued), every, window)

    def test_noise_completes_window_before_last_hit(self):
        noise = (0, EARLY_CELL, 16 * 200 + 5)
        track = self.track(31, (203, 200, 201, 201))
        last = max(track, key=lambda hit: hit[2])
        result = self.run_early([noise] + track)
        self.assertEqual(self.summary(result), [(201, w, 62) for w in EARLY_WINDOWS]
                         + [(203, w, 63) for w in EARLY_WINDOWS])
        clean = self.run_early(track)
        for window in EARLY_WINDOWS:
            early, repaired = window_dispatches(result, {window})
            keys = hit_keys(early)
            self.assertEqual(early.candidates, 48)
            self.assertIn(tuple(sorted(track[1:])), {tuple(sorted(hits)) for hits, _ in keys})
            self.assertTrue(all(last not in hits for hits, _ in keys))
            self.assertEqual(repaired.candidates, 40)
            self.assertTrue(all(last in hits for hits, _ in hit_keys(repaired)))
            alone = window_dispatches(clean, {window})[0]
            self.assertEqual(model.decode_segment(repaired.segments[0])["layer_mask"], 15)
            self.assertEqual(repaired.segments[0], alone.segments[0])
        self.assert_each_combination_once(result, [noise] + track)

        old = self.run_early([noise] + track, newest_record=False)
        self.assertEqual(self.summary(old), [(201, w, 62) for w in EARLY_WINDOWS]
                         + [(228, w, 38) for w in EARLY_WINDOWS])

    def test_noise_hit_older_than_limit(self):
        # The noise hit of slice 170 is dispatched by age at 195, and at 201
        # its layer is no longer recent, so the track is due when complete
        noise = (3, EARLY_CELL, 16 * 170 + 6)
        track = self.track(32, (201, 201, 200, 203))
        for newest_record in (self.NEWEST_RECORD, False):
            result = self.run_early([noise] + track, newest_record)
            self.assertEqual(self.summary(result), [(195, w, 38) for w in EARLY_WINDOWS]
                             + [(203, w, 60) for w in EARLY_WINDOWS])
            for window in EARLY_WINDOWS:
                lone, full = window_dispatches(result, {window})
                self.assertEqual((lone.candidates, lone.segments), (0, []))
                self.assertEqual(full.candidates, 88)
                self.assertEqual(model.decode_segment(full.segments[0])["layer_mask"], 15)

    def test_layer0_noise_hit_older_than_limit(self):
        # The same with the noise hit and the track's last hit on layer 0.
        # A layer 0 count of window 9 that never ran down would make that
        # window due at 201, when layers 1 to 3 are pending.
        noise = (0, EARLY_CELL, 16 * 170 + 9)
        track = self.track(38, (203, 200, 201, 201))
        hits = [noise] + track
        result = self.run_early(hits)
        self.assertEqual(self.summary(result), [(195, w, 38) for w in EARLY_WINDOWS]
                         + [(203, w, 60) for w in EARLY_WINDOWS])
        for window in EARLY_WINDOWS:
            full = window_dispatches(result, {window})[1]
            self.assertEqual(full.candidates, 88)
            self.assertEqual(model.decode_segment(full.segments[0])["layer_mask"], 15)
        self.assert_each_combination_once(result, hits)

        words, _ = stimulus.build_stimulus(hits, EARLY_START, [model.Configuration()], (), 400)
        fitter = generate_cases.HeldCountModel([model.Configuration()], 9, 0)
        for cycle_words in list(words) + generate_cases.continuation(words, EARLY_START, 600):
            fitter.step(cycle_words)
        held = self.summary(fitter.result)
        self.assertEqual([d for d in held if d[0] == 201], [(201, 9, 62)])

    def test_two_noise_hits_beside_track(self):
        # The window is still waiting in the queue at the close of 202, so
        # the dispatch after 203 takes both late hits of the track
        noises = [(0, EARLY_CELL, 16 * 200 + 4), (3, EARLY_CELL, 16 * 200 + 11)]
        track = self.track(33, (202, 200, 200, 203))
        result = self.run_early(noises + track)
        self.assertEqual(self.summary(result), [(200, w, 63) for w in EARLY_WINDOWS]
                         + [(203, w, 62) for w in EARLY_WINDOWS])
        for window in EARLY_WINDOWS:
            repaired = window_dispatches(result, {window})[1]
            self.assertIn(tuple(sorted(track)), {tuple(sorted(h)) for h, _ in hit_keys(repaired)})
            self.assertEqual(model.decode_segment(repaired.segments[0])["layer_mask"], 15)
        self.assert_each_combination_once(result, noises + track)
        old = self.run_early(noises + track, newest_record=False)
        self.assertEqual(self.summary(old), [(200, w, 63) for w in EARLY_WINDOWS]
                         + [(227, w, 38) for w in EARLY_WINDOWS])

    def test_noise_after_clean_track(self):
        track = self.clean_track(34, 200)
        noises = [(0, EARLY_CELL, 16 * 205 + 7), (2, EARLY_CELL, 16 * 210 + 3)]
        result = self.run_early(track + noises)
        self.assertEqual(self.summary(result), [(s, w, 63) for s in (200, 205, 210)
                                                for w in EARLY_WINDOWS])
        self.assertEqual([d.candidates for d in window_dispatches(result, {9})], [48, 40, 72])
        self.assert_each_combination_once(result, track + noises)
        old = self.run_early(track + noises, newest_record=False)
        self.assertEqual(self.summary(old), [(200, w, 63) for w in EARLY_WINDOWS]
                         + [(230, w, 38) for w in EARLY_WINDOWS])
        self.assertEqual([d.candidates for d in window_dispatches(old, {9})], [48, 112])
        self.assert_each_combination_once(old, track + noises)

    def test_noise_hit_after_dispatched_track(self):
        track = self.clean_track(35, 200)
        noise = (1, EARLY_CELL, 16 * 205 + 7)
        result = self.run_early(track + [noise])
        self.assertEqual(self.summary(result), [(s, w, 63) for s in (200, 205)
                                                for w in EARLY_WINDOWS])
        for window in EARLY_WINDOWS:
            late = window_dispatches(result, {window})[1]
            self.assertEqual(late.candidates, 40)
            self.assertTrue(all(noise in hits for hits, _ in hit_keys(late)))
            self.assertEqual(model.decode_segment(late.segments[0])["layer_mask"], 0b0111)

    def test_isolated_tracks_alike_under_both_rules(self):
        import generate_cases
        one_slice = self.clean_track(36, 200)
        times = generate_cases.spread_track(random.Random(37), EARLY_CELL, 5)
        four_slices = [(layer, EARLY_CELL, 16 * 300 - 1024 + time) for layer, time in times]
        self.assertEqual(len({time // 16 for _, _, time in four_slices}), 4)
        for hits in (one_slice, four_slices):
            runs = [self.run_early(hits, rule) for rule in (self.NEWEST_RECORD, False)]
            dispatches = [[(d.slice_number, d.window, d.new_from, d.candidates, d.segments,
                            d.header_cycle, d.out_cycles) for d in result.dispatches]
                          for result in runs]
            self.assertEqual(len(dispatches[0]), 3)
            self.assertEqual(dispatches[0], dispatches[1])
            self.assertEqual({d[0] for d in dispatches[0]}, {max(t for _, _, t in hits) // 16})

    def run_with_updates(self, hits, velocities):
        """Hits under drift velocities given as (configuration cycle, velocity)."""
        configurations = [model.Configuration(cycle=cycle, drift_velocity=velocity)
                          for cycle, velocity in velocities]
        result, _ = run_hits(hits, EARLY_START, configurations)
        return result

    def assert_applied_between(self, result, first_slice, last_slice):
        applied = [cycle for cycle, _ in result.applied[1:]]
        self.assertTrue(all(result.closes[first_slice] < cycle < result.closes[last_slice]
                            for cycle in applied), (applied, first_slice, last_slice))

    def test_recent_layer_keeps_limit_of_its_close(self):
        # A noise hit on layer 0 completes the windows with the track's other
        # hits at the close of 200 (K = 25). The drift velocity then changes,
        # and the track's layer 0 hit comes later.
        early = [(0, EARLY_CELL, 16 * 200 + 4), (1, EARLY_CELL, 16 * 200 + 6),
                 (2, EARLY_CELL, 16 * 200 + 9), (3, EARLY_CELL, 16 * 200 + 11)]
        velocities = {15: 0xC000, 40: 0x4400}
        for limit, late_slice, planned in ((15, 220, (220, 63)), (40, 230, (270, 23))):
            with self.subTest(limit=limit):
                self.assertEqual(model.deferral_limit(model.cell_time(velocities[limit])), limit)
                hits = early + [(0, EARLY_CELL, 16 * late_slice + 3)]
                result = self.run_with_updates(hits, [(0, model.DEFAULT_DRIFT_VELOCITY),
                                                      (280, velocities[limit])])
                self.assert_applied_between(result, 201, 215)
                self.assertEqual(self.summary(result), [(200, w, 63) for w in EARLY_WINDOWS]
                                 + [planned[:1] + (w,) + planned[1:] for w in EARLY_WINDOWS])

    def test_pending_layer_needs_no_recent_hit(self):
        # Layers 1 and 2 are recent from the dispatch of 190 (K = 40), layer 3
        # from that of 160 only up to 200. The layer 0 hit of 205 (K = 15) is
        # still pending but no longer recent at 225, when layer 3 completes
        # the set. K is 40 again by then, so the window is not due by age.
        hits = [(0, EARLY_CELL, 16 * 160 + 4), (1, EARLY_CELL, 16 * 160 + 6),
                (2, EARLY_CELL, 16 * 160 + 9), (3, EARLY_CELL, 16 * 160 + 11),
                (1, EARLY_CELL, 16 * 190 + 5), (2, EARLY_CELL, 16 * 190 + 8),
                (0, EARLY_CELL, 16 * 205 + 3), (3, EARLY_CELL, 16 * 225 + 7)]
        result = self.run_with_updates(hits, [(0, 0x4400), (250, 0xC000), (288, 0x4400)])
        self.assert_applied_between(result, 191, 219)
        self.assertLess(result.applied[1][0], result.closes[205])
        self.assertGreater(result.applied[2][0], result.closes[205])
        self.assertEqual(self.summary(result), [(s, w, n) for s, n in ((160, 63), (190, 63),
                                                                        (225, 43))
                                                for w in EARLY_WINDOWS])


# ---- Block: idle head removal and emptying ---------------------------------------

REMOVAL_START = 30000
LATENCY_BOUND = generate_cases.LATENCY_BOUND


def removal_model(head_removal=True, idle_removal=None, timing=generate_cases.RTL_TIMING,
                  configurations=None, model_class=model.SegmentFitterModel):
    fitter = model_class(configurations, timing, head_removal=head_removal)
    if idle_removal is not None:
        fitter.idle_removal = idle_removal
    return fitter


def removal_run(hits, configurations=None, tail=150, watch=None, start=REMOVAL_START,
                **options):
    """Hits from start at the RTL's fit depth; watch(fitter) is called after each cycle."""
    configurations = configurations or [model.Configuration()]
    words, sent = stimulus.build_stimulus(hits, start, configurations, (), tail)
    words = list(words) + generate_cases.continuation(words, start, 300)
    fitter = removal_model(configurations=configurations, **options)
    for cycle_words in words:
        fitter.step(cycle_words)
        if watch is not None:
            watch(fitter)
    return fitter, sent


def track_latency(old, track, track_slice, **options):
    """Cycles from the track's last hit word to its last segment, after the old hits."""
    fitter, sent = removal_run(old + track, **options)
    dispatches = [d for d in fitter.result.dispatches
                  if d.slice_number == track_slice & model.SLICE_MASK]
    last = max(sent[len(old):])
    return max(cycle for d in dispatches for cycle in d.out_cycles) - last


def dispatcher_busy(fitter):
    return bool(fitter.queue) or fitter.select is not None or fitter.reader is not None


class HeadRemovalTest(unittest.TestCase):
    """Clean tracks behind old records of their groups and at the emptying of a group.

    The latencies are those of the RTL's fit depth, each compared with the
    same track alone or with the rings of release 1.3 (head_removal off).
    """

    def test_clean_track_alone_alike_under_both_rings(self):
        rng = random.Random(1601)
        _, track, _ = generate_cases.track_after_old(rng, 3, 0, 80, REMOVAL_START)
        runs = [removal_run(track, head_removal=rule)[0].result for rule in (True, False)]
        dispatches = [[(d.slice_number, d.window, d.candidates, d.segments, d.header_cycle,
                        d.out_cycles) for d in result.dispatches] for result in runs]
        self.assertEqual(len(dispatches[0]), 3)
        self.assertEqual(dispatches[0], dispatches[1])

    def test_clean_track_behind_old_records(self):
        # Old records of slices up to L, the track in slice L + gap
        rng = random.Random(1602)
        for index, (count, gap) in enumerate(itertools.product((1, 2, 4, 8), (66, 100, 125, 128))):
            group = 1 + index % 6
            old, track, track_slice = generate_cases.track_after_old(
                rng, group, count, gap, REMOVAL_START)
            with self.subTest(count=count, gap=gap, group=group):
                alone = track_latency([], track, track_slice)
                self.assertEqual(track_latency(old, track, track_slice), alone)
                self.assertGreater(track_latency(old, track, track_slice, head_removal=False),
                                   alone)

    def test_old_records_on_side_b(self):
        # Old records of group 6 and a track in cell 47, whose pass reads
        # groups 5 and 6
        rng = random.Random(1603)
        old, track, track_slice = generate_cases.track_after_old(
            rng, 6, 16, 100, REMOVAL_START, cell=47)
        alone = track_latency([], track, track_slice)
        self.assertEqual(track_latency(old, track, track_slice), alone)
        self.assertGreater(track_latency(old, track, track_slice, head_removal=False), alone)

    def test_old_records_just_before_the_span(self):
        # Sixteen old records in the eight or nine slices up to L come to lie
        # before the span only in the last slices before the track in slice
        # L + 67. The pass starts behind their runs and the track takes as
        # long as it does alone. The rings of release 1.3 read all sixteen.
        rng = random.Random(1608)
        for group in range(model.GROUPS):
            cell = 8 * group + (2 if group % 2 == 0 else 1)
            old, track, track_slice = generate_cases.track_after_old(
                rng, group, generate_cases.NEAR_RECORDS, generate_cases.NEAR_GAP,
                REMOVAL_START, cell)
            with self.subTest(group=group):
                alone = track_latency([], track, track_slice)
                self.assertLessEqual(alone, LATENCY_BOUND)
                self.assertEqual(track_latency(old, track, track_slice), alone)
                self.assertEqual(track_latency(old, track, track_slice, head_removal=False),
                                 alone + generate_cases.NEAR_RECORDS)

    def test_many_old_records_keep_the_dispatcher_busy(self):
        # 120 old records are read by every pass of their own windows, one
        # cycle each, so the dispatcher is busy from their first dispatch to
        # the track and no run leaves while idle. The track then waits for
        # those passes, which is contention, and the rings of release 1.3
        # give the same latency.
        rng = random.Random(1604)
        for gap in (100, 125, 128):
            old, track, track_slice = generate_cases.track_after_old(
                rng, 2, generate_cases.OLD_MANY, gap, REMOVAL_START)
            with self.subTest(gap=gap):
                busy = []
                fitter, _ = removal_run(old + track, watch=lambda f: busy.append(dispatcher_busy(f)))
                first = busy.index(True)
                close = fitter.result.closes[track_slice & model.SLICE_MASK]
                self.assertTrue(all(busy[first:close]))
                self.assertEqual(track_latency(old, track, track_slice),
                                 track_latency(old, track, track_slice, head_removal=False))

    def emptying_run(self, delay, configurations=None, **options):
        """120 old records of group 4, the track's first hit granted delay cycles after the
        close of L + 129, and the oldest pointer of group 4 in the decision cycle."""
        rng = random.Random(1605 + delay)
        old, track, track_slice = generate_cases.track_at_emptying(
            rng, 4, REMOVAL_START, REMOVAL_START, delay, configurations)
        emptying = (track_slice - 1) & model.SLICE_MASK
        oldest = {}
        busy = []

        def watch(fitter):
            busy.append(dispatcher_busy(fitter))
            oldest[fitter.cycle] = fitter.oldest_pointer[4]

        fitter, sent = removal_run(old + track, configurations, watch=watch, **options)
        close = fitter.result.closes[emptying]
        return old, track, track_slice, fitter.result, oldest, busy, close

    def test_emptying_with_a_write_in_its_close_or_decision_cycle(self):
        # The track's first record is granted in the close cycle of L + 129
        # or in its decision cycle. Group 4 is emptied in the decision cycle
        # (cycle close + 1) down to that record, which stays and is fitted.
        # The old records' own passes keep the dispatcher busy from L + 60
        # on, so no run left while idle.
        for delay in (0, 1):
            with self.subTest(delay=delay):
                old, track, track_slice, result, oldest, busy, close = self.emptying_run(delay)
                last_old = slice_of_hit(old[-1])
                self.assertTrue(all(busy[result.closes[last_old + 60]:close + 1]))
                self.assertLess(oldest[close + 1], len(old) // 2)
                self.assertEqual(oldest[close + 2], len(old))
                dispatches = [d for d in result.dispatches
                              if d.slice_number == track_slice & model.SLICE_MASK]
                self.assertEqual([d.candidates for d in dispatches], [48] * 3)
                self.assertLessEqual(track_latency(old, track, track_slice), LATENCY_BOUND)
                self.assertGreater(track_latency(old, track, track_slice, head_removal=False),
                                   LATENCY_BOUND)

    def test_write_before_the_close_cycle_keeps_the_group(self):
        # A layer 3 offset of 5 ns holds the close of L + 129 until the
        # track's first record is granted in the cycle before it. That is
        # the group's last write before the close cycle, so the group is not
        # emptied and the track's pass reads the old records under every
        # rule.
        configurations = [model.Configuration(offsets=(0, 0, 0, 5))]
        old, track, track_slice, _, oldest, _, close = self.emptying_run(-1, configurations)
        self.assertLess(oldest[close + 2], len(old) // 2)
        latencies = [track_latency(old, track, track_slice, configurations=configurations,
                                   **options)
                     for options in ({}, {"idle_removal": False}, {"head_removal": False})]
        self.assertEqual(latencies[1], latencies[2])
        self.assertEqual(latencies[0], latencies[1])
        self.assertGreater(latencies[0], LATENCY_BOUND)

    def test_pass_started_at_an_emptying(self):
        # Group 4 holds 30 old records and is emptied at the close of L + 129.
        # A track in cell 31 is dispatched in one pass of groups 3 and 4,
        # started in the decision cycle E of that close, in E + 1, or in E - 1
        # and so still reading in E + 1. No run leaves while idle, so that the
        # old records are still in the ring. Side b then reads at most the
        # words of cycle E, and the load holds the track's four pairs only.
        rng = random.Random(1606)
        old = generate_cases.old_hits(4, 30, REMOVAL_START)
        emptying = slice_of_hit(old[-1]) + generate_cases.EMPTYING_GAP
        found = {}
        for track_slice, pass_delay in itertools.product(range(emptying - 3, emptying), range(3)):
            track = generate_cases.clean_track(rng, 31, track_slice)
            timing = model.Timing(fit_depth=10, pass_delay=pass_delay)
            fitter, _ = removal_run(old + track, idle_removal=False, timing=timing)
            dispatches = [d for d in fitter.result.dispatches
                          if d.slice_number == track_slice & model.SLICE_MASK]
            if len(dispatches) != 3 or len({d.header_cycle for d in dispatches}) != 1:
                continue
            start = dispatches[0].header_cycle - 1 - (fitter.result.closes[emptying] + 1)
            found.setdefault(start, (track, track_slice, timing, dispatches))
        self.assertTrue({-1, 0, 1} <= set(found), sorted(found))
        for start in (-1, 0, 1):
            track, track_slice, timing, dispatches = found[start]
            with self.subTest(start=start):
                self.assertEqual([d.candidates for d in dispatches], [48] * 3)
                loads = load_lengths(old + track, timing, idle_removal=False)
                header = dispatches[0].header_cycle
                self.assertEqual(loads[header], 4 + 5)
                old_loads = load_lengths(old + track, timing, head_removal=False)
                self.assertEqual(old_loads[header], 30 + 5)

    def test_record_before_the_span_behind_a_record_of_the_span(self):
        # Record B (cell 22, slice s + 1) is written before record A (cell 23,
        # slice s), which waits on link 1 behind three hits of cell 60. The
        # track in cell 18, slice s + 64, reads group 2 on side a: B lies in
        # its span and A before it. Both are in the open run of slice s + 1,
        # which lies in the span, so the pass reads both without loading
        # them. Both leave the ring later, while idle.
        s = REMOVAL_START // 16 + 20
        record_b = (0, 22, 16 * (s + 1) + 1)
        record_a = (1, 23, 16 * s + 15)
        burst = [(1, 60, 16 * s + 13 + index) for index in range(3)]
        track = generate_cases.clean_track(random.Random(1607), 18, s + 64)
        hits = burst + [record_a, record_b] + track
        fills = {}

        def watch(fitter):
            fills[fitter.cycle] = (fitter.oldest_pointer[2], fitter.write_pointer[2])

        fitter, _ = removal_run(hits, watch=watch, timing=model.Timing())
        written = [(layer, 16 + cell_low, time) for layer, cell_low, time, _ in fitter.memory[2][:2]]
        self.assertEqual(written, [record_b, record_a])
        dispatches = [d for d in fitter.result.dispatches
                      if d.slice_number == (s + 64) & model.SLICE_MASK]
        self.assertEqual(sorted(d.window for d in dispatches), [16, 17, 18])
        self.assertEqual([d.candidates for d in dispatches], [48] * 3)
        header = dispatches[0].header_cycle
        length = load_lengths(hits, model.Timing())[header]
        self.assertEqual(length, 6 + 5)
        self.assertTrue(all(fills[cycle][0] == 0 for cycle in range(header, header + length)))
        self.assertGreaterEqual(fills[header + 60][0], 2)

    def test_record_at_the_span_boundary_costs_no_pair(self):
        # Two records of cell 15 in slice s - 64 and a track in cell 12
        # whose four hits reach the link ports together, in the worst-case
        # arrival of the budget. The records form a run before the span of
        # s, and the pass starts behind it. The rings of release 1.3 read
        # both records, one pair each.
        s = 1949
        track = generate_cases.budget_track(1, s)
        old = [(0, 15, 16 * (s - 64) + 2), (1, 15, 16 * (s - 64) + 10)]
        self.assertEqual(track_latency([], track, s), 62)
        self.assertEqual(track_latency(old, track, s), 62)
        self.assertEqual(track_latency(old, track, s, head_removal=False), 64)

        fitter, _ = removal_run(old + track)
        header = next(d.header_cycle for d in fitter.result.dispatches if d.slice_number == s)
        self.assertEqual(load_lengths(old + track, generate_cases.RTL_TIMING)[header], 4 + 5)
        self.assertEqual(load_lengths(old + track, generate_cases.RTL_TIMING,
                                      head_removal=False)[header], 6 + 5)

    def test_ordinary_track_behind_records_before_its_span(self):
        # Eight two-layer hits of group 2 in slice 4431 and a clean track in
        # cell 17 whose last hit is in slice 4495. The records leave the
        # span of the threshold only in the decision cycle of that close.
        # The track's pass starts behind their run and the track takes as
        # long as it does alone. The rings of release 1.3 read all eight
        # records first.
        options = {"start": generate_cases.BOUNDARY_START}
        old = generate_cases.BOUNDARY_OLD
        track = generate_cases.BOUNDARY_TRACK
        track_slice = generate_cases.BOUNDARY_SLICE
        alone = track_latency([], track, track_slice, **options)
        self.assertEqual(alone, 59)
        self.assertEqual(track_latency(old, track, track_slice, **options), alone)
        self.assertEqual(track_latency(old, track, track_slice, head_removal=False, **options),
                         generate_cases.BOUNDARY_OLD_RINGS)
        self.assertEqual(generate_cases.BOUNDARY_OLD_RINGS, 67)

    def test_worst_case_arrival_alone(self):
        s = 1949
        track = generate_cases.budget_track(1, s)
        self.assertEqual(track_latency([], track, s), 62)
        self.assertEqual(track_latency([], track, s, head_removal=False), 62)

    def test_worst_case_arrival_behind_records_of_one_slice(self):
        # The worst-case arrival in cell 12 behind 1 to 8 records of cell 15
        # in one slice s - 64 to s - 67 takes 62 cycles, as alone. The rings
        # of release 1.3 cost one cycle a record.
        s = 1949
        track = generate_cases.budget_track(1, s)
        for lead in (64, 65, 66, 67):
            for count in (1, 2, 4, 8):
                with self.subTest(lead=lead, count=count):
                    old = [(number % 2, 15, 16 * (s - lead) + 2 * number)
                           for number in range(count)]
                    self.assertEqual(track_latency(old, track, s), 62)
                    self.assertEqual(track_latency(old, track, s, head_removal=False),
                                     62 + count)

    def test_worst_case_arrival_behind_records_of_two_slices(self):
        s = 1949
        track = generate_cases.budget_track(1, s)
        old = [(number % 2, 15, 16 * (s - lead) + 2 * number)
               for lead in (64, 65) for number in range(8)]
        self.assertEqual(track_latency(old, track, s), 62)
        self.assertEqual(track_latency(old, track, s, head_removal=False), 78)

    def test_worst_case_arrival_behind_records_of_three_slices(self):
        # Eight records in each of slices s - 64 to s - 66 fill the three
        # held runs of the group
        s = 1949
        track = generate_cases.budget_track(1, s)
        old = [(number % 2, 15, 16 * (s - lead) + 2 * number)
               for lead in (64, 65, 66) for number in range(8)]
        self.assertEqual(pass_reads(old + track, s, REMOVAL_START)[1], 4)
        self.assertEqual(track_latency(old, track, s), 62)
        self.assertEqual(track_latency(old, track, s, head_removal=False), 86)

    def test_worst_case_arrival_behind_records_of_eight_slices(self):
        # Eight records in each of the slices s - 77 to s - 70, with the
        # stimulus started two slices earlier. The group takes a record every
        # cycle, so two hits find the link 1 buffer full. The spill of the
        # run of s - 74 waits for the port, and the records of s - 72 to
        # s - 70 merge into the open run of s - 73.
        s = 1949
        track = generate_cases.budget_track(1, s)
        old = [(number % 2, 15, 16 * (s - lead) + 2 * number)
               for lead in range(77, 69, -1) for number in range(8)]
        start = REMOVAL_START - 2 * 727
        fitter, _ = removal_run(old + track, start=start)
        self.assertEqual(fitter.result.counters.buffer_full, 2)
        events = self.scene_events(old + track, start)
        self.assertEqual((events["spill"], events["merge under a spill"]), (1, 3))
        self.assertEqual(pass_reads(old + track, s, start)[1], 4)
        self.assertEqual(track_latency(old, track, s, start=start), 62)
        self.assertEqual(track_latency(old, track, s, start=start, head_removal=False), 124)

    def test_worst_case_arrival_behind_an_old_record_written_late(self):
        # Hits of cell 15 reach the link ports in one cycle, layer 0 in
        # slice s - 63 and layer 1 at the end of slice s - 64. The feeder
        # writes the older slice first, so the record before the span is a
        # run of its own and only the record of the span is read.
        s = 1949
        track = generate_cases.budget_track(1, s)
        old = [(0, 15, 16 * (s - 63)), (1, 15, 16 * (s - 63) - 1)]
        fitter, _ = removal_run(old + track)
        self.assertEqual([record[2] for record in fitter.memory[1][:2]],
                         [old[1][2], old[0][2]])
        self.assertEqual(track_latency(old, track, s), 63)
        self.assertEqual(track_latency(old[:1], track, s), 63)
        self.assertEqual(track_latency(old, track, s, head_removal=False), 64)

    def arrival_scene(self, group, leads, count, reference, offset):
        """Old hits, track, slice, start and send cycles of a scene of
        generate_cases.ARRIVAL_SCENES, sends counted from the track's."""
        start, track_slice = reference
        old = generate_cases.arrival_hits(group, track_slice, leads, count)
        track = generate_cases.budget_track(group, track_slice, offset)
        _, sent = stimulus.build_stimulus(old + track, start, [model.Configuration()], (), 1)
        return old, track, track_slice, start, [cycle - sent[-1] for cycle in sent]

    def scene_events(self, hits, start, group=None):
        """Head run events of a scene, of every group or of one."""
        words, _ = stimulus.build_stimulus(hits, start, [model.Configuration()], (), 150)
        fitter = CountingModel([model.Configuration()], generate_cases.RTL_TIMING)
        for cycle_words in words:
            fitter.step(cycle_words)
        return fitter.events if group is None else fitter.group_events[group]

    def checked_latency(self, old, track, track_slice, **options):
        errors = []
        latency = track_latency(old, track, track_slice,
                                watch=lambda fitter: errors.extend(ring_errors(fitter)),
                                **options)
        self.assertEqual(errors[:3], [])
        return latency

    def test_worst_case_arrival_behind_four_slices_of_eight_records(self):
        # Cell 47 takes 32 hits, one on each of links 0 and 1 in cycles
        # -147 to -132, eight in each of slices s - 67 to s - 64. The
        # worst-case arrival in cell 44 follows in cycle 0.
        old, track, s, start, sends = self.arrival_scene(
            5, range(64, 68), 8, generate_cases.ARRIVAL_REFERENCE, 4)
        self.assertEqual(s, 4791)
        self.assertEqual(sends, [cycle for cycle in range(-147, -131) for _ in range(2)] + [0] * 4)
        self.assertEqual(sorted(time for _, _, time in old)[::8], [75585, 75601, 75617, 75633])
        self.assertEqual(track, [(0, 44, 76652), (1, 44, 76656), (2, 44, 76655), (3, 44, 76653)])
        self.assertEqual(pass_reads(old + track, s, start)[5], 4)
        self.assertEqual(self.checked_latency(old, track, s, start=start), 62)
        self.assertEqual(track_latency(old, track, s, start=start, head_removal=False), 94)

    def test_worst_case_arrival_behind_twenty_slices_of_one_record(self):
        # Sixteen of the twenty runs are spilled into the link fields and
        # fetched back as the oldest leave
        old, track, s, start, _ = self.arrival_scene(
            5, range(64, 84), 1, generate_cases.ARRIVAL_REFERENCE, 4)
        events = self.scene_events(old + track, start)
        self.assertEqual((events["spill"], events["fetch"]), (16, 16))
        self.assertEqual(pass_reads(old + track, s, start)[5], 4)
        self.assertEqual(self.checked_latency(old, track, s, start=start), 62)
        self.assertEqual(track_latency(old, track, s, start=start, head_removal=False), 82)

    def test_worst_case_arrival_on_side_b(self):
        # The scene of four slices in group 6, with the track in cell 49,
        # whose pass reads group 5 on side a and group 6 on side b
        old, track, s, start, _ = self.arrival_scene(
            6, range(64, 68), 8, generate_cases.ARRIVAL_REFERENCE, 1)
        self.assertEqual(track[0][1], 8 * 6 + 1)
        self.assertEqual(pass_reads(old + track, s, start), {5: 0, 6: 4})
        self.assertEqual(self.checked_latency(old, track, s, start=start), 62)
        self.assertEqual(track_latency(old, track, s, start=start, head_removal=False), 94)

    def test_worst_case_arrival_behind_a_pair_across_the_span(self):
        # Cell 15 takes 98,688 ns on link 0 (slice s - 63) and 98,687 ns on
        # link 1 (slice s - 64) in cycle -138. The pass reads the record of
        # the span, one word more than the track alone, and the record
        # before the span costs nothing.
        old, track, s, start, sends = self.arrival_scene(
            1, None, 2, generate_cases.LATE_REFERENCE, 4)
        self.assertEqual(s, 6231)
        self.assertEqual(old, [(0, 15, 98688), (1, 15, 98687)])
        self.assertEqual(track, [(0, 12, 99692), (1, 12, 99696), (2, 12, 99695), (3, 12, 99693)])
        self.assertEqual(sends, [-138, -138, 0, 0, 0, 0])
        self.assertEqual(pass_reads(old + track, s, start)[1], 5)
        self.assertEqual(track_latency([], track, s, start=start), 62)
        self.assertEqual(self.checked_latency(old, track, s, start=start), 63)
        self.assertEqual(self.checked_latency(old[:1], track, s, start=start), 63)
        self.assertEqual(track_latency(old, track, s, start=start, head_removal=False), 64)

    def busy_scene(self, group, leads, count, stream, cell):
        """Old hits in time order, track, slice and start of a scene at BUSY_REFERENCE."""
        start, s = generate_cases.BUSY_REFERENCE
        old = sorted(generate_cases.busy_hits(group, s, leads, count, stream, cell),
                     key=lambda hit: hit[2])
        return old, generate_cases.budget_track(group, s), s, start

    def test_worst_case_arrival_behind_records_joined_while_busy(self):
        # The stream of cell 63 or cell 0 keeps the dispatcher busy while the
        # records of cell 15 come to lie before the span, so their runs
        # cannot pop. Group 1 joins them instead, which frees a register for
        # the fetch, and the track takes as long as behind the stream alone.
        # With the rings of release 1.3 the track waits one cycle for every
        # old record its pass reads. There the passes of window 0 take the
        # three oldest records of cell 15 out of group 1 before the track.
        for group, leads, count, stream, cell, old_rings in generate_cases.BUSY_SCENES:
            old, track, s, start = self.busy_scene(group, leads, count, stream, cell)
            stream_only, _, _, _ = self.busy_scene(group, (), count, stream, cell)
            with self.subTest(leads=leads, stream=stream, cell=cell):
                self.assertEqual(track_latency(stream_only, track, s, start=start), 62)
                self.assertEqual(self.checked_latency(old, track, s, start=start), 62)
                self.assertEqual(pass_reads(old + track, s, start)[group], 4)
                self.assertGreater(self.scene_events(old + track, start, group)["join"], 0)
                self.assertEqual(track_latency(old, track, s, start=start, head_removal=False),
                                 old_rings)
                old_reads = pass_reads(old + track, s, start, head_removal=False)[group]
                self.assertEqual(old_reads, 4 + len(leads) * count - 3 * (cell == 0))
                self.assertEqual(old_rings, 62 + old_reads - 4)

    def test_worst_case_arrival_behind_a_chain_held_up_by_another_window(self):
        # One record of cell 15 in each of slices s - 83 to s - 64, and the
        # stream of cell 0 from s - 68 to s - 40. The passes of window 0
        # read group 1 too and hold its link reads back, so spilled runs
        # still wait when the track's pass is selected, with the dispatcher
        # idle since the track's last hit. The newest of them lies before
        # the span, and the pass starts at the open run. A pass that stops
        # at the chain reads six old records and ends six cycles later.
        group, leads, count, stream, cell, old_rings = generate_cases.BUSY_SCENES[2]
        old, track, s, start = self.busy_scene(group, leads, count, stream, cell)
        self.assertEqual((group, cell, s, start), (1, 0, 1949, 27092))
        self.assertEqual(sorted(time // model.SLICE_NS for _, hit_cell, time in old
                                if hit_cell == 15), list(range(s - 83, s - 63)))

        selections = []
        idle = {}

        def watch(fitter):
            idle[fitter.cycle] = not dispatcher_busy(fitter)
            select = fitter.select
            if select is not None and select["slice"] == s & model.SLICE_MASK:
                selections.append((select["group"], select["start_a"], fitter.run_start[1],
                                   fitter.chain_behind[1], fitter.spill_slice[1]))

        fitter, sent = removal_run(old + track, start=start, watch=watch)
        last = max(sent[len(old):])
        close = fitter.result.closes[s & model.SLICE_MASK]
        self.assertTrue(all(idle[cycle] for cycle in range(last, close)))
        select_group, pass_start, run_start, chain, spill_slice = selections[0]
        self.assertEqual((select_group, chain), (1, True))
        self.assertEqual(pass_start, run_start)
        self.assertTrue(model.before_span(spill_slice, s))

        self.assertEqual(pass_reads(old + track, s, start), {1: 4, 2: 0})
        self.assertEqual(self.checked_latency(old, track, s, start=start), 62)
        self.assertEqual(pass_reads(old + track, s, start, model_class=ChainBlindModel)[1], 10)
        self.assertEqual(track_latency(old, track, s, start=start, model_class=ChainBlindModel),
                         68)
        self.assertEqual(track_latency(old, track, s, start=start, head_removal=False),
                         old_rings)
        self.assertEqual(old_rings, 79)

    def test_worst_case_arrival_behind_dense_records_joined_while_busy(self):
        # Three records of cell 15 in each of slices s - 79 to s - 64 behind
        # the stream of cell 63 from s - 68 to s - 40
        old, track, s, start = self.busy_scene(1, range(64, 80), 3, range(40, 69), 63)
        self.assertEqual(self.checked_latency(old, track, s, start=start), 62)
        self.assertEqual(pass_reads(old + track, s, start)[1], 4)
        self.assertEqual(track_latency(old, track, s, start=start, head_removal=False), 110)

    def test_worst_case_arrival_behind_a_pass_in_flight(self):
        # The stream of cell 63 from s - 58 to s - 30, without old records.
        # The pass of window 61 for slice s - 7 is still reading in the close
        # cycle of s, and the track takes 12 cycles more than behind the
        # stream of s - 68 to s - 40. That is contention. The track's pass
        # reads only its own words, and the rings of release 1.3 give the
        # same latency.
        stream, track, s, start = self.busy_scene(1, (), 1, range(30, 59), 63)
        reading = {}

        def watch(fitter):
            reading[fitter.cycle] = fitter.reader is not None

        fitter, _ = removal_run(stream + track, start=start, watch=watch)
        close = fitter.result.closes[s & model.SLICE_MASK]
        self.assertTrue(reading[close])
        self.assertEqual(pass_reads(stream + track, s, start)[1], 4)
        self.assertEqual(self.checked_latency(stream, track, s, start=start), 74)
        self.assertEqual(track_latency(stream, track, s, start=start, head_removal=False), 74)
        earlier, _, _, _ = self.busy_scene(1, (), 1, range(40, 69), 63)
        self.assertEqual(track_latency(earlier, track, s, start=start), 62)


def slice_of_hit(hit):
    return hit[2] // model.SLICE_NS


def load_lengths(hits, timing, **options):
    """Cycles from header to last of the load of tile 0, by header cycle."""
    configurations = [model.Configuration()]
    words, _ = stimulus.build_stimulus(hits, REMOVAL_START, configurations, (), 150)
    words = list(words) + generate_cases.continuation(words, REMOVAL_START, 300)
    fitter = removal_model(timing=timing, **options)
    lengths = {}
    header = None
    for cycle_words in words:
        fitter.step(cycle_words)
        load = fitter.load[0]
        if load is not None and load[0] == "header":
            header = fitter.cycle
        elif load is not None and load[0] == "last" and header is not None:
            lengths[header] = fitter.cycle - header + 1
            header = None
    return lengths


# ---- Block: head runs ------------------------------------------------------------

RUN_GROUP     = 3
RUN_BASE      = 1000
RUN_SEQUENCES = 300
RUN_EVENTS    = ("spill", "merge under a spill", "fetch", "chain caught", "pop", "join",
                 "merge push", "emptying")


def ring_distance(pointer, base):
    return (pointer - base) % 512


def record_slice(fitter, group, pointer):
    """Slice of a ring record, from the write stage while the record waits there."""
    stage = fitter.stage[group]
    if stage is not None and (pointer + 1) % 512 == fitter.write_pointer[group]:
        return stage[2] >> 4
    record = fitter.memory[group][pointer % model.RING_RECORDS]
    return None if record is None else record[2] >> 4


def newer_record(fitter, group, first, end, slice_number):
    """The first pointer from first up to end whose record is newer than slice_number."""
    pointer = first
    while pointer != end:
        found = record_slice(fitter, group, pointer)
        if found is None or model.slice_difference(found, slice_number) > 0:
            return pointer
        pointer = (pointer + 1) % 512
    return None


def group_errors(fitter, group):
    write = fitter.write_pointer[group]
    oldest = fitter.oldest_pointer[group]
    # The runs take the record in the write stage only in the cycle that
    # writes it, so they end before it
    run_end = (write - int(fitter.stage[group] is not None)) % 512
    run_start = fitter.run_start[group]
    chain = fitter.chain_behind[group]
    spill = fitter.spill[group]
    links = fitter.link[group]
    fill = ring_distance(write, oldest)
    if fill > model.RING_RECORDS:
        return [f"{fill} records, more than the ring holds"]
    if ring_distance(run_end, oldest) > fill:
        return [f"oldest pointer {oldest} past the record in the write stage"]
    errors = []

    # Held runs
    # A pass update that removes the whole open run leaves the run empty, and
    # its next boundary pushes it as it is, so a held run may be empty.
    begin = oldest
    previous = None
    for end, run_slice in fitter.runs[group]:
        if ring_distance(end, begin) > ring_distance(run_end, begin):
            return errors + [f"run end {end} out of order or outside the ring"]
        newer = newer_record(fitter, group, begin, end, run_slice)
        if newer is not None:
            errors.append(f"record {newer} newer than its run slice {run_slice}")
        if previous is not None and model.slice_difference(run_slice, previous) < 0:
            errors.append(f"run slice {run_slice} older than the run before")
        previous = run_slice
        begin = end
    frontier = begin

    if not fitter.run_any[group]:
        if ring_distance(run_end, oldest) or fitter.runs[group] or chain:
            errors.append("records or runs without an open run")
        return errors

    # Spilled runs
    if chain:
        if not 0 < ring_distance(run_start, frontier) <= ring_distance(run_end, frontier):
            return errors + [f"open run at {run_start} not behind the frontier {frontier}"]
        pointer = frontier
        last_word = None
        while pointer != run_start:
            word = pointer % model.RING_RECORDS
            following = run_start if spill == word else links[word]
            if not 0 < ring_distance(following, pointer) <= ring_distance(run_start, pointer):
                return errors + [f"link {following} of word {word} leaves the chain"]
            head = record_slice(fitter, group, pointer)
            newer = newer_record(fitter, group, pointer, following, head)
            if newer is not None:
                errors.append(f"record {newer} newer than its spilled run")
            if previous is not None and model.slice_difference(head, previous) < 0:
                errors.append(f"spilled run slice {head} older than the run before")
            previous = head
            last_word = word
            pointer = following
        if spill is not None and spill != last_word:
            errors.append(f"pending spill of word {spill} not at the end of the chain")
        if fitter.spill_slice[group] != previous:
            errors.append(f"spill slice {fitter.spill_slice[group]} not that of the last "
                          f"spilled run {previous}")
        for fetched in fitter.fetch_stages[group]:
            if fetched is None:
                continue
            value, head, word = fetched
            if word != frontier % model.RING_RECORDS or value != links[word] \
                    or head != record_slice(fitter, group, frontier):
                errors.append(f"fetch of word {word} away from the chain")
    else:
        if ring_distance(frontier, run_start) > ring_distance(run_end, run_start):
            errors.append(f"frontier {frontier} outside the open run from {run_start}")
        if any(fitter.fetch_stages[group]):
            errors.append("fetch without spilled runs")

    # Open run
    # Only a merged open run may have a first record older than its slice,
    # because the fetch takes the slice of a spilled run from its first record.
    if previous is not None and model.slice_difference(fitter.run_slice[group], previous) < 0:
        errors.append("open run slice older than the runs before")
    if not fitter.open_merged[group] and ring_distance(write, run_start) <= model.RING_RECORDS \
            and record_slice(fitter, group, run_start) != fitter.run_slice[group]:
        errors.append("first record of an open run, not merged, older than its slice")
    newer = newer_record(fitter, group, run_start if chain else frontier, run_end,
                         fitter.run_slice[group])
    if newer is not None:
        errors.append(f"record {newer} newer than the open run slice")

    # Start of a pass of the threshold slice
    threshold = fitter.threshold_register
    if threshold is not None:
        start = fitter.start_pointer(group, threshold)
        if ring_distance(start, oldest) > fill:
            return errors + [f"pass start {start} outside the ring"]
        pointer = oldest
        while pointer != start:
            if not model.before_span(record_slice(fitter, group, pointer), threshold):
                errors.append(f"pass start {start} skips record {pointer} in the span")
                break
            pointer = (pointer + 1) % 512
    return errors


def ring_errors(fitter):
    """Every broken rule of the head runs, the chain and the pass start, by group."""
    return [f"group {group}: {error}" for group in range(model.GROUPS)
            for error in group_errors(fitter, group)]


class CountingModel(model.SegmentFitterModel):
    """The model with a count of the head run events of every group."""

    def __init__(self, *arguments, **options):
        super().__init__(*arguments, **options)
        self.events = collections.Counter()
        self.group_events = [collections.Counter() for _ in range(model.GROUPS)]

    def step_runs(self, group, staged, idle, threshold, update, emptying, pass_read):
        chain = self.chain_behind[group]
        runs = list(self.runs[group])
        spill = self.spill[group]
        oldest = self.oldest_pointer[group]
        run_start = self.run_start[group]
        boundary = staged is not None and self.run_any[group] \
            and model.slice_difference(staged, self.run_slice[group]) > 0
        removed = super().step_runs(group, staged, idle, threshold, update, emptying, pass_read)
        quiet = update is None and emptying is None
        events = {
            "spill": self.spill[group] not in (None, spill),
            "merge under a spill": boundary and quiet and spill is not None
            and self.run_start[group] == run_start,
            "fetch": self.fetch_stages[group][0] is not None,
            "chain caught": chain and not self.chain_behind[group] and quiet,
            "pop": quiet and self.oldest_pointer[group] != oldest,
            "join": quiet and self.oldest_pointer[group] == oldest and len(runs) >= 2
            and runs[0] not in self.runs[group],
            "merge push": update is not None and emptying is None and (chain or bool(runs))
            and ring_distance(update, oldest) < ring_distance(run_start, oldest),
            "emptying": removed,
        }
        seen = [event for event, happened in events.items() if happened]
        self.events.update(seen)
        self.group_events[group].update(seen)
        return removed


class ChainBlindModel(model.SegmentFitterModel):
    """The model with passes that never start behind a chain of spilled runs."""

    def start_pointer(self, group, slice_number):
        # A spill slice equal to the pass slice lies in the span, so the
        # pass stops at the first spilled run
        spill_slice = self.spill_slice[group]
        self.spill_slice[group] = slice_number
        start = super().start_pointer(group, slice_number)
        self.spill_slice[group] = spill_slice
        return start


def random_ring_hits(rng, first_slice):
    """Dense bursts of 2 to 8 slices in one to three groups, and scattered hits."""
    hits = []
    for _ in range(rng.randint(1, 3)):
        group = rng.randrange(model.GROUPS)
        base = first_slice + rng.randint(0, 24)
        density = rng.choice((1, 2, 3, 8))
        for slice_number in range(base, base + rng.randint(2, 8)):
            hits += [(rng.randrange(model.LAYERS), 8 * group + rng.randrange(8),
                      16 * slice_number + rng.randrange(16))
                     for _ in range(rng.randint(1, density))]
    hits += [(rng.randrange(model.LAYERS), rng.randrange(model.CELLS),
              16 * (first_slice + rng.randint(0, 80)) + rng.randrange(16))
             for _ in range(rng.choice((0, 0, 5, 20)))]
    return hits


def ring_of(slices, group=RUN_GROUP):
    """A model whose group holds one record of each slice from pointer 0, in one open run."""
    fitter = model.SegmentFitterModel()
    for pointer, slice_number in enumerate(slices):
        fitter.memory[group][pointer] = (0, 0, 16 * slice_number, pointer)
    fitter.write_pointer[group] = len(slices)
    fitter.run_any[group] = True
    fitter.run_slice[group] = max(slices)
    return fitter


def hold_runs(fitter, runs, run_start, links=(), group=RUN_GROUP):
    """Held runs (end, slice), spilled runs (word, end) and the open run from run_start."""
    fitter.runs[group] = list(runs)
    fitter.run_start[group] = run_start
    for word, end in links:
        fitter.link[group][word] = end
    fitter.chain_behind[group] = bool(links)
    if links:
        fitter.spill_slice[group] = fitter.memory[group][links[-1][0]][2] >> 4


def stage_record(fitter, slice_number, group=RUN_GROUP):
    """A record of slice_number granted into the write stage, at the write pointer."""
    pointer = fitter.write_pointer[group]
    fitter.stage[group] = (0, 0, 16 * slice_number, pointer, pointer % model.RING_RECORDS)
    fitter.write_pointer[group] = (pointer + 1) % 512


def run_cycle(fitter, staged=None, update=None, emptying=None, idle=False, threshold=None,
              pass_read=False, group=RUN_GROUP):
    """One cycle of a group's runs and record write. A record of slice staged is
    granted into the write stage first."""
    if staged is not None:
        stage_record(fitter, staged, group)
    stage = fitter.stage[group]
    fitter.step_runs(group, None if stage is None else stage[2] >> 4, idle, threshold,
                     update, emptying, pass_read)
    if stage is not None:
        fitter.memory[group][stage[4]] = stage[:4]
        fitter.link[group][stage[4]] = 0
    fitter.stage[group] = None


def group_state(fitter, group=RUN_GROUP):
    return {
        "oldest": fitter.oldest_pointer[group],
        "runs": fitter.runs[group],
        "chain": fitter.chain_behind[group],
        "spill": fitter.spill[group],
        "run_start": fitter.run_start[group],
        "run_slice": fitter.run_slice[group],
        "merged": fitter.open_merged[group],
        "any": fitter.run_any[group],
    }


def pass_reads(hits, track_slice, start, **options):
    """Words of each group read by the first pass of track_slice."""
    words, _ = stimulus.build_stimulus(hits, start, [model.Configuration()], (), 150)
    words = list(words) + generate_cases.continuation(words, start, 300)
    slice_number = track_slice & model.SLICE_MASK
    return generate_cases.pass_words(removal_model(**options), words,
                                     {slice_number})[slice_number]


class HeadRunTest(unittest.TestCase):
    """The head runs of one group, step by step, and their rules under random hits."""

    B = RUN_BASE

    def assert_clean(self, fitter):
        self.assertEqual(ring_errors(fitter), [])

    def test_ring_errors_find_broken_state(self):
        # A state of group 5 from the scene of twenty slices, with three held
        # runs, two spilled ones and a pending spill, and each rule broken
        # on a copy of it
        start, s = generate_cases.ARRIVAL_REFERENCE
        hits = generate_cases.arrival_hits(5, s, range(64, 84), 1)
        words, _ = stimulus.build_stimulus(hits, start, [model.Configuration()], (), 1)
        fitter = removal_model()
        for cycle_words in words:
            fitter.step(cycle_words)
            runs = fitter.runs[5]
            spill = fitter.spill[5]
            if len(runs) == model.RUNS and spill not in (None, runs[-1][0] % model.RING_RECORDS):
                break
        else:
            self.fail("no state with a chain of two spilled runs")
        self.assert_clean(fitter)
        (first_end, first_slice), _, (last_end, last_slice) = fitter.runs[5]
        frontier_word = last_end % model.RING_RECORDS

        def older_run(state):
            state.runs[5][0] = (first_end, first_slice - 1)

        def run_past_write(state):
            state.runs[5][-1] = (state.write_pointer[5] + 1, last_slice)

        def looped_link(state):
            state.link[5][frontier_word] = last_end

        def stray_spill(state):
            state.link[5][state.spill[5]] = state.run_start[5]
            state.spill[5] = (state.run_start[5] + 1) % model.RING_RECORDS

        def older_open_run(state):
            state.run_slice[5] -= 1

        def newer_open_run(state):
            state.run_slice[5] += 1

        def start_in_span(state):
            state.threshold_register = first_slice + model.SPAN_SLICES - 1
            state.runs[5][0] = (first_end, first_slice - 1)

        def stray_fetch(state):
            state.fetch_stages[5] = [None, (last_end + 2, last_slice + 1, frontier_word)]

        def older_spill_slice(state):
            state.spill_slice[5] -= 1

        def chain_skipped(state):
            # Every held run lies before the span and the last spilled run in
            # it, and the spill slice claims that run lies before the span
            chain_slice = state.memory[5][state.spill[5]][2] >> 4
            state.threshold_register = chain_slice + model.SPAN_SLICES - 1
            state.spill_slice[5] = chain_slice - 1

        def stage_in_span(state):
            # A record of the span in the write stage, behind runs that all
            # lie before the span
            stage_record(state, state.run_slice[5] + 1, group=5)
            state.threshold_register = state.run_slice[5] + model.SPAN_SLICES

        def run_over_stage(state):
            stage_record(state, state.run_slice[5], group=5)
            state.runs[5][-1] = (state.write_pointer[5], last_slice)

        def oldest_past_stage(state):
            stage_record(state, state.run_slice[5], group=5)
            state.oldest_pointer[5] = state.write_pointer[5]

        def staged_skipped(state):
            # The pass start of runs that took a record at its grant, at the
            # write pointer
            stage_in_span(state)

            def start_at_write(group, slice_number):
                stage = state.stage[group]
                state.stage[group] = None
                start = model.SegmentFitterModel.start_pointer(state, group, slice_number)
                state.stage[group] = stage
                return start

            state.start_pointer = start_at_write

        broken_rules = {
            older_run: "newer than its run slice",
            run_past_write: "outside the ring",
            looped_link: "leaves the chain",
            stray_spill: "pending spill",
            older_open_run: "newer than the open run slice",
            newer_open_run: "not merged",
            start_in_span: "skips record",
            stray_fetch: "fetch of word",
            older_spill_slice: "spill slice",
            chain_skipped: "skips record",
            run_over_stage: "outside the ring",
            oldest_past_stage: "past the record in the write stage",
            staged_skipped: "skips record",
        }
        for breaking, message in broken_rules.items():
            with self.subTest(state=breaking.__name__):
                state = copy.deepcopy(fitter)
                breaking(state)
                errors = ring_errors(state)
                self.assertTrue(any(message in error for error in errors), errors)

        # The staged record alone breaks no rule
        state = copy.deepcopy(fitter)
        stage_in_span(state)
        self.assertEqual(state.start_pointer(5, state.threshold_register),
                         (state.write_pointer[5] - 1) % 512)
        self.assert_clean(state)

    def test_run_closing_with_a_pass_update_is_pushed(self):
        # A record of a newer slice in the write stage closes the open run in
        # the cycle of a pass update inside that run, while the held runs are
        # full or a chain waits behind them. The run is pushed from the update
        # on. A spill would start a chain in the middle of the run, from a
        # word whose link was never written.
        B = self.B
        scenes = {
            "full registers": ([B, B, B + 1, B + 1, B + 2, B + 2, B + 3, B + 3, B + 3],
                               [(2, B), (4, B + 1), (6, B + 2)], 6, (), 7),
            "chain behind": ([B, B, B + 1, B + 1, B + 2, B + 2, B + 3, B + 3, B + 4, B + 4, B + 4],
                             [(2, B), (4, B + 1), (6, B + 2)], 8, ((6, 8),), 9),
        }
        for name, (slices, runs, run_start, links, update) in scenes.items():
            with self.subTest(scene=name):
                fitter = ring_of(slices)
                hold_runs(fitter, runs, run_start, links)
                self.assert_clean(fitter)
                write = fitter.write_pointer[RUN_GROUP]
                newest = max(slices)
                run_cycle(fitter, staged=newest + 1, update=update)
                self.assertEqual(group_state(fitter), {
                    "oldest": update, "runs": [(write, newest)], "chain": False,
                    "spill": None, "run_start": write, "run_slice": newest + 1,
                    "merged": False, "any": True})
                self.assert_clean(fitter)

                # The spill of the rule before
                fitter.runs[RUN_GROUP] = []
                fitter.chain_behind[RUN_GROUP] = True
                fitter.spill[RUN_GROUP] = run_start
                self.assertNotEqual(ring_errors(fitter), [])

    def test_merge_under_a_pending_spill(self):
        # Three held runs, so the run of B + 3 is spilled at the record of
        # B + 4. A pass read holds the link write back, and the next boundary
        # merges into the open run. The merged run is never spilled, even
        # with no spill pending. The link is written in the first cycle that
        # neither a record nor a pass takes the port, and the fetch brings
        # the spilled run into the register that a pop frees.
        B = self.B
        fitter = ring_of([B, B, B + 1, B + 1, B + 2, B + 2, B + 3, B + 3])
        hold_runs(fitter, [(2, B), (4, B + 1), (6, B + 2)], 6)
        held = list(fitter.runs[RUN_GROUP])

        # Spill
        run_cycle(fitter, staged=B + 4)
        self.assertEqual(group_state(fitter), {
            "oldest": 0, "runs": held, "chain": True, "spill": 6, "run_start": 8,
            "run_slice": B + 4, "merged": False, "any": True})
        self.assert_clean(fitter)

        # Merge after the pass read held the port
        run_cycle(fitter, pass_read=True)
        self.assertEqual(fitter.spill[RUN_GROUP], 6)
        stage_record(fitter, B + 5)
        self.assert_clean(fitter)
        run_cycle(fitter)
        self.assertEqual(group_state(fitter), {
            "oldest": 0, "runs": held, "chain": True, "spill": 6, "run_start": 8,
            "run_slice": B + 5, "merged": True, "any": True})
        self.assert_clean(fitter)

        # Link write
        run_cycle(fitter)
        self.assertIsNone(fitter.spill[RUN_GROUP])
        self.assertEqual(fitter.link[RUN_GROUP][6], 8)
        self.assert_clean(fitter)

        # Merge with no spill pending
        run_cycle(fitter, staged=B + 6)
        self.assertEqual(group_state(fitter), {
            "oldest": 0, "runs": held, "chain": True, "spill": None, "run_start": 8,
            "run_slice": B + 6, "merged": True, "any": True})
        self.assert_clean(fitter)

        # Pop with the link read, then catch
        threshold = B + model.SPAN_SLICES
        run_cycle(fitter, idle=True, threshold=threshold)
        self.assertEqual(fitter.runs[RUN_GROUP], held[1:])
        self.assertEqual(fitter.fetch_stages[RUN_GROUP], [(8, B + 3, 6), None])
        self.assert_clean(fitter)
        run_cycle(fitter, idle=True, threshold=threshold)
        self.assertEqual(fitter.fetch_stages[RUN_GROUP], [None, (8, B + 3, 6)])
        run_cycle(fitter, idle=True, threshold=threshold)
        self.assertEqual(group_state(fitter), {
            "oldest": 2, "runs": held[1:] + [(8, B + 3)], "chain": False, "spill": None,
            "run_start": 8, "run_slice": B + 6, "merged": True, "any": True})
        self.assert_clean(fitter)

    def test_runs_before_the_span_join_while_busy(self):
        # Three held runs, the first two before the span of the threshold
        # slice B + 65. With the dispatcher busy the first two are joined and
        # the oldest pointer stays. With the dispatcher idle the first run
        # pops instead. The pass of the threshold slice starts behind the run
        # of B + 1 either way.
        B = self.B
        slices = [B, B, B + 1, B + 1, B + 2, B + 2, B + 3]
        held = [(2, B), (4, B + 1), (6, B + 2)]
        threshold = B + model.SPAN_SLICES + 1
        for idle, oldest in ((False, 0), (True, 2)):
            with self.subTest(idle=idle):
                fitter = ring_of(slices)
                hold_runs(fitter, held, 6)
                fitter.threshold_register = threshold
                self.assertEqual(fitter.start_pointer(RUN_GROUP, threshold), 4)
                run_cycle(fitter, idle=idle, threshold=threshold)
                self.assertEqual(group_state(fitter), {
                    "oldest": oldest, "runs": held[1:], "chain": False, "spill": None,
                    "run_start": 6, "run_slice": B + 3, "merged": False, "any": True})
                self.assertEqual(fitter.start_pointer(RUN_GROUP, threshold), 4)
                self.assert_clean(fitter)

        # Second run still in the span
        fitter = ring_of(slices)
        hold_runs(fitter, held, 6)
        fitter.threshold_register = threshold - 1
        run_cycle(fitter, threshold=threshold - 1)
        self.assertEqual(group_state(fitter), {
            "oldest": 0, "runs": held, "chain": False, "spill": None,
            "run_start": 6, "run_slice": B + 3, "merged": False, "any": True})
        self.assert_clean(fitter)

    def test_pass_starts_behind_a_chain_before_the_span(self):
        # Three held runs, the spilled runs of B + 3 and B + 4 and the open
        # run of B + 5 from word 10. The pass of the threshold slice skips the
        # chain once its last spilled run lies before the span, and the open
        # run too once that run does.
        B = self.B
        slices = [B, B, B + 1, B + 1, B + 2, B + 2, B + 3, B + 3, B + 4, B + 4, B + 5]
        cases = {
            # threshold: start of its pass
            "held run in the span": (B + model.SPAN_SLICES + 1, 4),
            "last spilled run in the span": (B + model.SPAN_SLICES + 3, 6),
            "chain before the span": (B + model.SPAN_SLICES + 4, 10),
            "open run before the span": (B + model.SPAN_SLICES + 5, 11),
        }
        for name, (threshold, start) in cases.items():
            with self.subTest(case=name):
                fitter = ring_of(slices)
                hold_runs(fitter, [(2, B), (4, B + 1), (6, B + 2)], 10, ((6, 8), (8, 10)))
                fitter.threshold_register = threshold
                self.assertEqual(fitter.spill_slice[RUN_GROUP], B + 4)
                self.assertEqual(fitter.start_pointer(RUN_GROUP, threshold), start)
                self.assertEqual(fitter.start_pointer(RUN_GROUP, threshold - 1), 0)
                self.assert_clean(fitter)

        # A record in the write stage is not in the runs yet, so the pass
        # starts at it. At its write it joins the open run of B + 5, or it
        # lies in the span and spills that run.
        threshold = B + model.SPAN_SLICES + 5
        for staged, written in ((B + 5, 12), (B + 6, 11)):
            with self.subTest(staged=staged):
                fitter = ring_of(slices)
                hold_runs(fitter, [(2, B), (4, B + 1), (6, B + 2)], 10, ((6, 8), (8, 10)))
                fitter.threshold_register = threshold
                stage_record(fitter, staged)
                self.assertEqual(fitter.write_pointer[RUN_GROUP], 12)
                self.assertEqual(fitter.start_pointer(RUN_GROUP, threshold), 11)
                self.assert_clean(fitter)
                run_cycle(fitter)
                self.assertEqual(fitter.start_pointer(RUN_GROUP, threshold), written)
                self.assert_clean(fitter)

    def test_join_frees_a_register_for_the_fetch(self):
        # Three held runs and the spilled run of B + 3, with the dispatcher
        # busy. The link read is issued in the cycle of the join, and the
        # fetched run takes the freed register two cycles later.
        B = self.B
        fitter = ring_of([B, B, B + 1, B + 1, B + 2, B + 2, B + 3, B + 3, B + 4])
        hold_runs(fitter, [(2, B), (4, B + 1), (6, B + 2)], 8, ((6, 8),))
        threshold = B + model.SPAN_SLICES + 1
        fitter.threshold_register = threshold
        self.assert_clean(fitter)

        # Join and link read
        run_cycle(fitter, threshold=threshold)
        self.assertEqual(fitter.runs[RUN_GROUP], [(4, B + 1), (6, B + 2)])
        self.assertEqual(fitter.fetch_stages[RUN_GROUP], [(8, B + 3, 6), None])
        self.assert_clean(fitter)

        # Catch
        run_cycle(fitter, threshold=threshold)
        self.assertEqual(fitter.fetch_stages[RUN_GROUP], [None, (8, B + 3, 6)])
        run_cycle(fitter, threshold=threshold)
        self.assertEqual(group_state(fitter), {
            "oldest": 0, "runs": [(4, B + 1), (6, B + 2), (8, B + 3)], "chain": False,
            "spill": None, "run_start": 8, "run_slice": B + 4, "merged": False, "any": True})
        self.assert_clean(fitter)

    def test_pass_update_merges_the_held_runs(self):
        # Two held runs, two spilled runs with a fetch in flight, and the
        # open run from word 8. An update before the open run leaves one run
        # up to it, with the slice of the open run. An update at or beyond
        # the open run leaves none.
        B = self.B
        slices = [B, B, B + 1, B + 1, B + 2, B + 2, B + 3, B + 3, B + 4]
        for update, runs in ((3, [(8, B + 4)]), (8, []), (9, [])):
            with self.subTest(update=update):
                fitter = ring_of(slices)
                hold_runs(fitter, [(2, B), (4, B + 1)], 8, ((4, 6), (6, 8)))
                fitter.fetch_stages[RUN_GROUP] = [None, (6, B + 2, 4)]
                self.assert_clean(fitter)
                run_cycle(fitter, update=update)
                self.assertEqual(group_state(fitter), {
                    "oldest": update, "runs": runs, "chain": False, "spill": None,
                    "run_start": 8, "run_slice": B + 4, "merged": False, "any": True})
                self.assertEqual(fitter.fetch_stages[RUN_GROUP], [None, None])
                self.assert_clean(fitter)

    def test_emptying_rebuilds_the_open_run(self):
        # Three held runs, a chain and a merged open run. The emptying takes
        # the ring down to the record in the write stage, which stays as the
        # open run alone, of its own slice and not merged, or else down to
        # the write pointer with no open run. A newer staged record neither
        # pushes nor spills. The record granted in the emptying cycle joins
        # the runs in the next one.
        B = self.B
        slices = [B, B, B + 1, B + 1, B + 2, B + 2, B + 3, B + 3, B + 4]
        cases = {
            # staged, next: runs, run start, run slice, any
            "alone": (None, None, [], 9, B + 4, False),
            "write": (None, B + 5, [], 9, B + 5, True),
            "staged record": (B + 4, None, [], 9, B + 4, True),
            "newer staged record": (B + 5, None, [], 9, B + 5, True),
            "staged record and write": (B + 4, B + 5, [(10, B + 4)], 10, B + 5, True),
        }
        for name, (staged, following, runs, run_start, run_slice, any_run) in cases.items():
            with self.subTest(case=name):
                fitter = ring_of(slices)
                hold_runs(fitter, [(2, B), (4, B + 1), (6, B + 2)], 8, ((6, 8),))
                fitter.open_merged[RUN_GROUP] = True
                if staged is not None:
                    stage_record(fitter, staged)
                self.assert_clean(fitter)
                run_cycle(fitter, emptying=9)
                self.assert_clean(fitter)
                if following is not None:
                    run_cycle(fitter, staged=following)
                self.assertEqual(group_state(fitter), {
                    "oldest": 9, "runs": runs, "chain": False, "spill": None,
                    "run_start": run_start, "run_slice": run_slice, "merged": False,
                    "any": any_run})
                self.assert_clean(fitter)

    def test_runs_follow_the_ring(self):
        # Short random sequences, with per-layer offsets that change the
        # order in which a ring takes the records of a few slices. One in
        # three runs long enough for every group to be emptied.
        rng = random.Random(1609)
        events = collections.Counter()
        for sequence in range(RUN_SEQUENCES):
            offsets = tuple(rng.randrange(16) if rng.random() < 0.5 else 0
                            for _ in range(model.LAYERS))
            configurations = [model.Configuration(offsets=offsets)]
            start = REMOVAL_START + rng.randrange(727)
            hits = random_ring_hits(rng, start // model.SLICE_NS + 8)
            words, _ = stimulus.build_stimulus(hits, start, configurations, (), 60)
            tail = 260 if sequence % 3 == 0 else 130
            words = list(words) + generate_cases.continuation(words, start, tail)
            fitter = CountingModel(configurations, generate_cases.RTL_TIMING)
            for cycle_words in words:
                fitter.step(cycle_words)
                errors = ring_errors(fitter)
                if errors:
                    self.fail(f"sequence {sequence}, cycle {fitter.cycle}: {errors[:3]}")
            events += fitter.events
        for event in RUN_EVENTS:
            self.assertGreater(events[event], 0, event)


# ---- Generated cases ------------------------------------------------------------

class CaseFileTest(unittest.TestCase):
    """The files in tests/cases must be those that the model gives today."""

    CASES = ("workload", "latency", "busy", "sparse", "edges", "silent", "update", "reset",
             "noise", "noisy", "behind")

    def test_case_files_match_the_model(self):
        import generate_cases
        directory = generate_cases.CASE_DIRECTORY
        for name in self.CASES:
            with self.subTest(case=name):
                words, configurations, expected = stimulus.read_case(directory, name)
                start = stimulus.start_of(words)
                extended = list(words) + generate_cases.continuation(
                    words, start, generate_cases.DRAIN_CYCLES)
                result = model.run(extended, configurations)
                self.assertEqual(generate_cases.expected_of(result), expected)


def stimulus_track(rng, cell, cycle, start=20000, slice_number=None, layers=range(4)):
    if slice_number is None:
        slice_number = stimulus.tdc(cycle, start) // 16
    times = []
    for layer in layers:
        times.append((layer, cell, 16 * slice_number + 200 + rng.randint(0, 3)))
    crossing = -200 + rng.randint(0, 8)
    return [(layer, cell, time + crossing) for layer, cell, time in times]


if __name__ == "__main__":
    unittest.main()
