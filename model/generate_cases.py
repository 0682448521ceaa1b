#!/usr/bin/env python3
# ============================================================================
# generate_cases.py
# Writes the testbench cases in tests/cases
# ============================================================================

import argparse
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import segment_fitter_model as model  # noqa: E402
import stimulus  # noqa: E402

CASE_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"
VELOCITY       = model.DEFAULT_DRIFT_VELOCITY
TRACK_SPACING  = 3
DRAIN_CYCLES   = 1500
RTL_TIMING     = model.Timing(fit_depth=10)
CLEAN_ISSUE    = 24

# Delays of the tile and the ring path, and a late pass start, that a case
# must not depend on
TIMING_CORNERS = (
    model.Timing(),
    model.Timing(fit_depth=5, ranker_delay=0, merger_delay=1, transfer_delay=20),
    model.Timing(fit_depth=12, ranker_delay=3, merger_delay=4, transfer_delay=120),
    model.Timing(fit_depth=10, ranker_delay=2, merger_delay=2, transfer_delay=80),
    model.Timing(pass_delay=1),
)


# ---- Case description -------------------------------------------------------

@dataclass
class Case:
    name: str
    start: int
    configurations: list
    hits: list = field(default_factory=list)
    clean_slices: set = field(default_factory=set)
    silences: list = field(default_factory=list)
    tail: int = 300
    tracks: list = None
    allow_late: bool = False
    status: tuple = (0, 0, 0)
    every_slot: bool = False
    near_tie: bool = False
    counts: bool = False
    checks: list = field(default_factory=list)


def slice_of(time):
    return time // model.SLICE_NS


def free_cell(rng, busy, low=2, high=61):
    """A cell for a track that shares no window with the cells in busy."""
    choices = [cell for cell in range(low, high + 1)
               if all(abs(cell - other) >= TRACK_SPACING for other in busy)]
    return rng.choice(choices) if choices else None


def relative_times(cell, shift_mm, slope, velocity=VELOCITY, layers=range(model.LAYERS)):
    """Drift times of a track near the middle of cell, or None if it leaves the cell."""
    hits = stimulus.track_hits(cell * stimulus.PITCH_MM + 10.5 + shift_mm, slope, 0, velocity,
                               layers)
    if hits is None or any(hit_cell != cell for _, hit_cell, _ in hits):
        return None
    return [(layer, time) for layer, _, time in hits]


def clean_track(rng, cell, slice_number, velocity=VELOCITY, spread=0.15, layers=range(4)):
    """Hits of one track in one cell, all in one slice, placed at random inside it."""
    while True:
        times = relative_times(cell, rng.uniform(-spread, spread),
                               rng.uniform(-spread / 40, spread / 40), velocity, layers)
        if times is None:
            continue
        low = min(time for _, time in times)
        high = max(time for _, time in times)
        if high - low > 12:
            continue
        crossing = rng.randint(16 * slice_number - low, 16 * slice_number + 15 - high)
        return [(layer, cell, crossing + time) for layer, time in times]


def split_track(rng, cell, slice_number):
    """Hits of a track in one cell, layer 3 in slice_number and the others one slice before."""
    while True:
        times = relative_times(cell, rng.uniform(-0.5, 0.0), rng.uniform(-0.06, -0.03))
        if times is None:
            continue
        last = dict(times)[3]
        early = max(time for layer, time in times if layer != 3)
        if last - early < 4:
            continue
        crossing = rng.randint(16 * slice_number - last, 16 * slice_number - 1 - early)
        return [(layer, cell, crossing + time) for layer, time in times]


# ---- Case output and checks -------------------------------------------------

def continuation(words, start, length):
    """Markers after the stimulus, as the testbench drives them; silent links stay silent."""
    last = words[-1]
    extra = []
    for k in range(len(words), len(words) + length):
        marker = model.marker_word(stimulus.tdc(k, start))
        extra.append(tuple((1, marker) if last[l][0] else (0, 0) for l in range(model.LAYERS)))
    return extra


def simulate(case, words, timing=model.Timing(), slot_order="read", newest_record=True,
             head_removal=True):
    extended = list(words) + continuation(words, case.start, DRAIN_CYCLES)
    return model.run(extended, case.configurations, timing, slot_order,
                     newest_record=newest_record, head_removal=head_removal)


def expected_of(result):
    """Segments by slice, window and rank, slices counted from the first close."""
    base = next(iter(result.closes), 0)
    ordered = sorted(result.dispatches,
                     key=lambda d: ((d.slice_number - base) & model.SLICE_MASK, d.window))
    return [(d.candidates, word) for d in ordered for word in d.segments]


def check_clean(case, result):
    """Every window of a clean slice holds one clean track."""
    by_slice = {}
    for dispatch in result.dispatches:
        by_slice.setdefault(dispatch.slice_number, []).append(dispatch)
    for slice_number in case.clean_slices:
        dispatches = by_slice.get(slice_number & model.SLICE_MASK, [])
        for dispatch in dispatches:
            if dispatch.candidates != 48 or len(dispatch.segments) != 2 or dispatch.flags:
                raise AssertionError(f"{case.name}: slice {slice_number} window "
                                     f"{dispatch.window} is not clean: {dispatch}")
        if not dispatches or len(dispatches) % 3:
            raise AssertionError(f"{case.name}: slice {slice_number} has "
                                 f"{len(dispatches)} windows")


def segment_slots(dispatch, applied):
    """(layer, slot) of every hit in the segments of a dispatch, as fit_window ranks them."""
    configuration = [c for cycle, c in applied if cycle <= dispatch.header_cycle][-1]
    velocity = configuration.drift_velocity
    cell_time_value = model.cell_time(velocity)
    best = []
    for index, (entries, code) in enumerate(model.candidates(dispatch.layers)):
        if index == model.CANDIDATE_LIMIT:
            break
        fit = model.fit_candidate(entries, code, velocity, cell_time_value)
        if not fit.fitted or not fit.accepted_range:
            continue
        if len(entries) == 4 and fit.chi2 > configuration.chi2_cut:
            continue
        best.append(((0 if len(entries) == 4 else 1, fit.chi2, index), entries))
        best.sort(key=lambda item: item[0])
        del best[2:]
    slots = set()
    for _, entries in best:
        for entry in entries:
            layer = dispatch.layers[entry.layer]
            slots.add((entry.layer, next(i for i, other in enumerate(layer) if other is entry)))
    return slots


def check_every_slot(case, result):
    """Each slot of each layer gives a segment in every tile and bank.

    A tile fits its first window after a reset from bank 1, and the banks
    then alternate.
    """
    fitted = [0] * model.TILES
    missing = {(tile, bank, layer, slot) for tile in range(model.TILES) for bank in (0, 1)
               for layer in range(model.LAYERS) for slot in range(model.HITS_PER_LAYER)}
    for dispatch in result.dispatches:
        bank = 1 - fitted[dispatch.tile] % 2
        fitted[dispatch.tile] += 1
        if dispatch.segments:
            slots = segment_slots(dispatch, result.applied)
            missing -= {(dispatch.tile, bank, *slot) for slot in slots}
    if missing:
        raise AssertionError(f"{case.name}: no segment from tile, bank, layer, slot "
                             f"{sorted(missing)}")


def near_tie_fits(dispatch, applied):
    """Indices of accepted four-hit fits whose crossing product lies just above a tie."""
    configuration = [c for cycle, c in applied if cycle <= dispatch.header_cycle][-1]
    velocity = configuration.drift_velocity
    cell_time_value = model.cell_time(velocity)
    found = []
    for index, (entries, code) in enumerate(model.candidates(dispatch.layers)):
        if index == model.CANDIDATE_LIMIT:
            break
        fit = model.fit_candidate(entries, code, velocity, cell_time_value)
        if len(entries) != 4 or not fit.fitted or not fit.accepted_range \
                or fit.chi2 > configuration.chi2_cut:
            continue
        signs = model.laterality_signs(code, 4)
        observations = [model.observation(entry, sign, velocity)
                        for entry, sign in zip(entries, signs)]
        offset_table = model.coefficients(tuple(range(4)), code)[2]
        offset = model.rha(sum(c * y for c, y in zip(offset_table, observations)), 1 << 12)
        residue = (offset * cell_time_value * model.CROSSING_FACTOR) % (1 << 28)
        if (1 << 27) < residue < (1 << 27) + (1 << 12):
            found.append(index)
    return found


def check_near_tie(case, result):
    """Every tile fits a window whose best segment comes from a near-tie fit in its first unit.

    The first fit unit takes the even candidate indices.
    """
    tiles = set()
    for dispatch in result.dispatches:
        if any(index % 2 == 0 for index in near_tie_fits(dispatch, result.applied)) \
                and dispatch.segments and model.decode_segment(dispatch.segments[0])["chi2"] == 0:
            tiles.add(dispatch.tile)
    if tiles != set(range(model.TILES)):
        raise AssertionError(f"{case.name}: near-tie fits only in tiles {sorted(tiles)}")


def produce(case, directory):
    words, sent = stimulus.build_stimulus(case.hits, case.start, case.configurations,
                                          case.silences, case.tail)
    result = simulate(case, words)
    if result.counters.late_hits and not case.allow_late:
        raise AssertionError(f"{case.name}: {result.counters.late_hits} late hits")
    check_clean(case, result)
    if case.every_slot:
        check_every_slot(case, result)
    if case.near_tie:
        check_near_tie(case, result)
    if case.checks:
        queue_lengths = queue_at_closes(case, words)
        for check in case.checks:
            check(case, result, queue_lengths)
    expected = expected_of(result)

    # The tile and ring delays are estimates, so the case must not depend on them
    for timing in TIMING_CORNERS[1:]:
        other = expected_of(simulate(case, words, timing))
        if sorted(other) != sorted(expected):
            raise AssertionError(f"{case.name}: segments depend on the timing {timing}")

    # Segments that change with another slot order
    order_sensitive = []
    for slot_order in ("arrival",):
        other = expected_of(simulate(case, words, slot_order=slot_order))
        order_sensitive.append(len(set(other) ^ set(expected)))

    # A track entry may give a latency bound, which the model must meet at
    # the RTL's fit depth. None is the clean bound of 64 cycles, written as 0.
    tracks = None
    if case.tracks is not None:
        tracks = []
        rtl = None
        for indices, slice_number, *bound in case.tracks:
            dispatches = [d for d in result.dispatches
                          if d.slice_number == slice_number & model.SLICE_MASK]
            count = sum(len(d.segments) for d in dispatches)
            last = max(sent[index] for index in indices)
            if bound:
                bound = bound[0]
                if rtl is None:
                    rtl = simulate(case, words, RTL_TIMING)
                timed = [d for d in rtl.dispatches
                         if d.slice_number == slice_number & model.SLICE_MASK]
                latency = max(c for d in timed for c in d.out_cycles) - last
                if bound == "issue":
                    bound = issue_bound(rtl, timed)
                if latency > (bound or LATENCY_BOUND):
                    raise AssertionError(f"{case.name}: latency {latency} cycles in slice "
                                         f"{slice_number}, bound {bound or LATENCY_BOUND}")
                if bound == LATENCY_BOUND:
                    bound = 0
            tracks.append((last, count, bound or 0))
        if sum(count for _, count, _ in tracks) != len(expected):
            raise AssertionError(f"{case.name}: segments outside the tracks")
        if [cycle for cycle, _, _ in tracks] != sorted(cycle for cycle, _, _ in tracks):
            raise AssertionError(f"{case.name}: tracks end out of their segment order")

    counts = None
    if case.counts:
        counts = dispatch_counts(result) + dispatch_counts(simulate(case, words,
                                                                    newest_record=False))
        rank_zero = [count for count, word in expected if not (word >> 3) & 1]
        if counts[:2] != [len(rank_zero), sum(rank_zero)]:
            raise AssertionError(f"{case.name}: counts {counts[:2]} differ from the expect file")

    status = None
    if case.status is not None:
        counters = result.counters
        status = (min(255, counters.hits_dropped()), min(15, counters.slices_dropped()),
                  result.final_silent)
        if status != case.status:
            raise AssertionError(f"{case.name}: status {status}, planned {case.status}")

    stimulus.write_case(directory, case.name, words, case.configurations, expected, tracks,
                        status, counts)
    replay_words, replay_configurations, replay_expected = stimulus.read_case(directory, case.name)
    replay = model.run(list(replay_words) + continuation(replay_words, case.start, DRAIN_CYCLES),
                       replay_configurations)
    if expected_of(replay) != expected or replay_expected != expected:
        raise AssertionError(f"{case.name}: round trip through the files differs")
    return words, expected, result, order_sensitive


def issue_bound(result, dispatches):
    """Latency bound of dispatches that may wait for the window's previous one.

    The clean bound, plus the issue cycles of a previous dispatch of the
    window up to K slices before, which its tile may still be issuing, plus
    those of the dispatch beyond the 24 of a clean window.
    """
    bound = 0
    for dispatch in dispatches:
        earlier = [d for d in result.dispatches if d.window == dispatch.window
                   and 0 < model.slice_difference(dispatch.slice_number, d.slice_number)
                   <= DEFERRAL]
        previous = (earlier[-1].candidates + 1) // 2 if earlier else 0
        extra = max(0, (dispatch.candidates + 1) // 2 - CLEAN_ISSUE)
        bound = max(bound, LATENCY_BOUND + previous + extra)
    return bound


def dispatch_counts(result):
    """Dispatches with a segment, their candidates, and all dispatches."""
    fitted = [d for d in result.dispatches if d.segments]
    return [len(fitted), sum(d.candidates for d in fitted), len(result.dispatches)]


# ---- Deferred windows -------------------------------------------------------

CELL_TIME     = model.cell_time(VELOCITY)
DEFERRAL      = model.deferral_limit(CELL_TIME)
LAST_DRIFT_NS = CELL_TIME // 16


def queue_at_closes(case, words):
    """Window queue entries held at the start of each decision cycle, by slice."""
    fitter = model.SegmentFitterModel(case.configurations)
    lengths = {}
    for cycle_words in list(words) + continuation(words, case.start, DRAIN_CYCLES):
        if fitter.slice_close:
            lengths[fitter.close_slice] = len(fitter.queue)
        fitter.step(cycle_words)
    return lengths


def window_dispatches(result, window, first_slice, last_slice):
    return [d for d in result.dispatches if d.window == window
            and 0 <= model.slice_difference(d.slice_number, first_slice & model.SLICE_MASK)
            <= last_slice - first_slice]


def layer_masks(dispatch):
    return [model.decode_segment(word)["layer_mask"] for word in dispatch.segments]


def holds_time(dispatch, layer, time):
    tile_time = time - model.SLICE_NS * (dispatch.slice_number - (model.SPAN_SLICES - 1))
    tile_time %= 1 << model.TIME_BITS
    return any(entry.tile_time == tile_time for entry in dispatch.layers[layer])


def expect(condition, case, message):
    if not condition:
        raise AssertionError(f"{case.name}: {message}")


def one_dispatch(case, result, window, due_slice, span=DEFERRAL + 40):
    """The only dispatch of a window from span slices before due_slice to span after it."""
    found = window_dispatches(result, window, due_slice - span, due_slice + span)
    expect(len(found) == 1, case, f"window {window} dispatched {len(found)} times near slice "
           f"{due_slice}")
    expect(found[0].slice_number == due_slice & model.SLICE_MASK, case,
           f"window {window} due in slice {found[0].slice_number}, planned {due_slice}")
    return found[0]


# ---- workload ---------------------------------------------------------------

def workload_case():
    """Bursts of clean tracks, then tracks repeating in one cell that keep every tile busy."""
    rng = random.Random(1001)
    start = (1 << 17) - 9000
    case = Case("workload", start, [model.Configuration()])
    recent = []
    cycle = 100
    while cycle < 1500:
        now = stimulus.tdc(cycle, start)
        slice_number = slice_of(now) + 2
        recent = [(time, cell) for time, cell in recent if now - time < 1300]
        busy = [cell for _, cell in recent]
        count = rng.choice((3, 4, 4, 5, 5, 6))
        for _ in range(count):
            cell = free_cell(rng, busy)
            busy.append(cell)
            recent.append((now, cell))
            case.hits.extend(clean_track(rng, cell, slice_number))
        case.clean_slices.add(slice_number)
        cycle += 26 * count + rng.randint(0, 2)

    # One track every 95 cycles in cell 30. Each window also holds the previous
    # track, so it reaches the candidate limit and issues for 128 cycles, and
    # three windows every 95 cycles keep the four tiles busy. A shorter spacing
    # lets the queue wait grow towards the age limit.
    cycle = 1800
    while cycle < 4500:
        slice_number = slice_of(stimulus.tdc(cycle, start))
        case.hits.extend(clean_track(rng, 30, slice_number))
        cycle += 95
    return case


# ---- latency ----------------------------------------------------------------

def latency_case():
    """Isolated clean tracks, the last hit in every position of a slice."""
    rng = random.Random(2002)
    offsets = (0, 15, 7, 3)
    start = 70000
    case = Case("latency", start, [model.Configuration(offsets=offsets)], tracks=[])
    for index in range(32):
        position = index % 16
        phase = (3 * index + index // 16) % 7
        cell = 2 + (index * 11) % 60
        target = 120 + 100 * index
        while True:
            times = relative_times(cell, rng.uniform(-0.1, 0.1), rng.uniform(-0.002, 0.002))
            if times is None:
                continue
            raw = [time + offsets[layer] for layer, time in times]
            last = max(range(model.LAYERS), key=lambda layer: (raw[layer], layer))
            found = None
            for cycle in range(target, target + 60):
                crossing = stimulus.tdc(cycle, start) - phase - raw[last]
                corrected = [crossing + time for _, time in times]
                if corrected[last] % 16 == position and \
                        len({slice_of(time) for time in corrected}) == 1:
                    found = crossing
                    break
            if found is not None:
                break
        first = len(case.hits)
        case.hits.extend((layer, cell, found + time) for layer, time in times)
        slice_number = slice_of(found + times[0][1])
        case.clean_slices.add(slice_number)
        case.tracks.append((range(first, first + 4), slice_number))
    add_four_slice_tracks(case, rng, 3400)
    case.tail = 200
    return case


# Corrected times of a track whose hits lie in slices 6, 11, 16 and 21 of a span
SPREAD_TIMES = (100, 180, 260, 340)
SPREAD_CELL  = 30
SPREAD_CELLS = (9, 21, 41, 53)


def spread_track(rng, cell, last_position):
    """Drift times of a track in one cell whose four hits lie in four slices."""
    while True:
        times = relative_times(cell, rng.uniform(-9.0, 9.0), rng.uniform(-0.2, 0.2))
        if times is None:
            continue
        shift = last_position - max(time for _, time in times)
        if len({slice_of(1024 + shift + time) for _, time in times}) < 4:
            continue
        hits = [(layer, cell, 1024 + shift + time) for layer, time in times]
        layers, _ = model.register_file([(l, c, t) for l, c, t in hits], cell - 1, 0)
        _, words, _ = model.fit_window(cell - 1, 100, layers, model.Configuration())
        if [model.decode_segment(word)["layer_mask"] for word in words] == [15, 15]:
            return [(layer, time) for layer, _, time in hits]


def add_four_slice_tracks(case, rng, cycle):
    """Clean tracks whose four hits lie in four slices, one window dispatch each."""
    placed = []
    base = -(-stimulus.tdc(cycle, case.start) // 1024) * 1024
    placed.append((SPREAD_CELL, [(layer, base + time) for layer, time in enumerate(SPREAD_TIMES)],
                   False))
    cycle = stimulus.first_cycle_at(base + SPREAD_TIMES[-1], case.start)
    for index, cell in enumerate(SPREAD_CELLS):
        base = 16 * slice_of(stimulus.tdc(cycle + 120 * (index + 1), case.start))
        times = spread_track(rng, cell, 5 * index)
        placed.append((cell, [(layer, base + time - 1024) for layer, time in times], True))
    for cell, times, four_hit in placed:
        first = len(case.hits)
        case.hits.extend((layer, cell, time) for layer, time in times)
        due_slice = slice_of(max(time for _, time in times))
        case.tracks.append((range(first, first + 4), due_slice))
        case.checks.append(lambda case, result, queue, cell=cell, times=times,
                           four_hit=four_hit: check_four_slice(case, result, cell, times,
                                                               four_hit))


def check_four_slice(case, result, cell, times, four_hit):
    """One dispatch per window ranks all 48 candidates of the track."""
    expect(len({slice_of(time) for _, time in times}) == 4, case,
           f"track in cell {cell} is not in four slices")
    due_slice = slice_of(max(time for _, time in times))
    for window in range(cell - 2, cell + 1):
        dispatch = one_dispatch(case, result, window, due_slice)
        expect(dispatch.candidates == 48 and len(dispatch.segments) == 2, case,
               f"window {window}: {dispatch.candidates} candidates, "
               f"{len(dispatch.segments)} segments")
        expect(all(holds_time(dispatch, layer, time) for layer, time in times), case,
               f"window {window} misses a hit of its track")
        if four_hit:
            expect(layer_masks(dispatch) == [15, 15], case,
                   f"window {window}: segments of layers {layer_masks(dispatch)}")


# ---- maps ---------------------------------------------------------------------

MAP_SPACING   = 64
MAP_LAST_GAP  = 8
MAP_SPREAD    = 40
LATENCY_BOUND = 64


def last_layer_times(rng, cell, last):
    """Drift times of a track in one cell whose hit on layer last comes clearly after the others."""
    while True:
        times = relative_times(cell, rng.uniform(-1.5, 1.5), rng.uniform(-0.06, 0.06))
        if times is None:
            continue
        ordered = sorted(times, key=lambda item: item[1])
        if ordered[-1][0] != last or ordered[-1][1] - ordered[-2][1] < MAP_LAST_GAP:
            continue
        if ordered[-1][1] - ordered[0][1] <= MAP_SPREAD:
            return times


def maps_case():
    """Isolated clean tracks, the last hit on every layer of every group in all four map slices."""
    rng = random.Random(9009)
    start = 20000
    case = Case("maps", start, [model.Configuration()], tracks=[])
    cycle = 100
    for index in range(model.GROUPS * model.LAYERS * model.AHEAD_SLICES):
        group = index % model.GROUPS
        last = index // model.GROUPS % model.LAYERS
        map_slice = index // (model.GROUPS * model.LAYERS)
        cell = 8 * group + 2 + index % 4
        times = last_layer_times(rng, cell, last)
        due_slice = slice_of(stimulus.tdc(cycle, start)) + 1
        due_slice += (map_slice - due_slice) % model.AHEAD_SLICES
        crossing = 16 * due_slice + rng.randint(0, 15) - dict(times)[last]
        first = len(case.hits)
        case.hits.extend((layer, cell, crossing + time) for layer, time in times)
        case.clean_slices.add(due_slice)
        case.tracks.append((range(first, first + 4), due_slice))
        cycle = stimulus.first_cycle_at(16 * due_slice, start) + MAP_SPACING
    case.checks.append(check_maps)
    case.tail = 100
    return case


def check_maps(case, result, queue):
    """Each track is due at the close of its last hit's slice and is out within the bound."""
    _, sent = stimulus.build_stimulus(case.hits, case.start, case.configurations, case.silences,
                                      case.tail)
    covered = set()
    for indices, due_slice in case.tracks:
        hits = [case.hits[index] for index in indices]
        layer, cell, time = max(hits, key=lambda hit: hit[2])
        expect(slice_of(time) == due_slice, case, f"track in cell {cell} ends in slice "
               f"{slice_of(time)}, planned {due_slice}")
        dispatches = [one_dispatch(case, result, window, due_slice)
                      for window in range(cell - 2, cell + 1)]
        latency = max(c for d in dispatches for c in d.out_cycles) - max(sent[i] for i in indices)
        expect(latency <= LATENCY_BOUND, case, f"track in cell {cell}: latency {latency} cycles")
        covered.add((cell // 8, layer, due_slice % model.AHEAD_SLICES))
    expect(len(covered) == model.GROUPS * model.LAYERS * model.AHEAD_SLICES, case,
           f"last hits cover {len(covered)} map bytes")


# ---- busy -------------------------------------------------------------------

def busy_case():
    """A shower over the hit and candidate limits, then a noisy pair of layers, then clean tracks."""
    rng = random.Random(4004)
    start = 30000
    case = Case("busy", start, [model.Configuration()])

    # Shower: ten hits per layer in cells 20 to 22 within one slice
    shower_slice = slice_of(stimulus.tdc(100, start)) + 1
    for layer in range(model.LAYERS):
        for index in range(10):
            case.hits.append((layer, 20 + index % 3, 16 * shower_slice + rng.randint(0, 15)))

    # A smaller shower in cells 40 and 41: nine hits on layer 0, three on the others
    small_slice = slice_of(stimulus.tdc(450, start)) + 1
    for index in range(9):
        case.hits.append((0, 40 + index % 2, 16 * small_slice + rng.randint(0, 15)))
    for layer in (1, 2, 3):
        case.hits.extend(clean_track(rng, 40, small_slice)[layer:layer + 1])
        case.hits.append((layer, 41, 16 * small_slice + rng.randint(0, 15)))

    # Noise on layers 0 and 1 of cell 44: one hit per cycle fills the group ring
    # and the buffer of link 1, and fills the window queue; two layers give no fit
    noise_first = stimulus.tdc(700, start)
    noise_last = stimulus.tdc(1200, start)
    for layer in (0, 1):
        for time in range(noise_first, noise_last, 7 + layer):
            case.hits.append((layer, 44, time))

    # A track in group 7 while the ring of group 5 is full and the open slice
    # lags the links by more than eight slices. Its layer 3 hit lies one slice
    # after the other three, so only that hit marks its window in that slice.
    case.hits.extend(split_track(rng, 58, slice_of(stimulus.tdc(1180, start))))

    # Clean tracks in the noisy group and elsewhere once the group has expired
    for index, cycle in enumerate((2000, 2100, 2200)):
        slice_number = slice_of(stimulus.tdc(cycle, start))
        case.hits.extend(clean_track(rng, (44, 52, 12)[index], slice_number))
        case.clean_slices.add(slice_number)
    add_busy_deferrals(case, rng, 2400)
    case.allow_late = True
    case.status = None
    return case


def add_busy_deferrals(case, rng, cycle):
    """Three-layer windows that come due while an entry waits in the window queue.

    Noise in cells 28 and 29 keeps both banks of every tile busy for about 256
    cycles, and a clean track in cell 0 waits in the queue meanwhile.
    """
    for delay in (0, 8):
        noise_slice = slice_of(stimulus.tdc(cycle + delay, case.start))
        for cell in (28, 29):
            for layer in range(model.LAYERS):
                for _ in range(2):
                    case.hits.append((layer, cell, 16 * noise_slice + rng.randint(0, 15)))
    for cell, delay in ((0, 100),):
        case.hits.extend(clean_track(rng, cell, slice_of(stimulus.tdc(cycle + delay, case.start))))
    first_slice = slice_of(stimulus.tdc(cycle + 140, case.start)) - DEFERRAL
    tracks = [clean_track(rng, cell, first_slice, layers=(0, 1, 3)) for cell in (40,)]
    for track in tracks:
        case.hits.extend(track)
    case.checks.append(lambda case, result, queue: check_busy_deferrals(case, result, queue,
                                                                         first_slice, tracks))


def check_busy_deferrals(case, result, queue, first_slice, tracks):
    """Deferred windows join a waiting queue entry and are loaded as planned."""
    due_slice = first_slice + DEFERRAL
    waiting = queue.get(due_slice & model.SLICE_MASK, 0)
    expect(waiting >= 1, case, f"{waiting} queue entries at the decision of slice {due_slice}")
    expect(not [drop for drop in result.dropped_slices
                if 0 <= model.slice_difference(drop[0], first_slice & model.SLICE_MASK) < 200],
           case, "a slice dropped near the deferred windows")
    for track in tracks:
        cell = track[0][1]
        for window in range(cell - 2, cell + 1):
            dispatch = one_dispatch(case, result, window, due_slice)
            expect(dispatch.new_from == model.NEW_FROM_MAX - DEFERRAL
                   and dispatch.header_cycle > result.closes[due_slice & model.SLICE_MASK] + 20,
                   case, f"window {window}: new_from {dispatch.new_from}, header in cycle "
                   f"{dispatch.header_cycle}")
            expect(dispatch.segments and all(mask == 0b1011 for mask in layer_masks(dispatch)),
                   case, f"window {window}: segments of layers {layer_masks(dispatch)}")


# ---- sparse -----------------------------------------------------------------

def sparse_case():
    """Isolated hits, two-layer windows, three-layer patterns, a stale record, a full queue."""
    rng = random.Random(5005)
    start = 12000
    case = Case("sparse", start, [model.Configuration()])
    cycle = 80
    for index in range(16):
        slice_number = slice_of(stimulus.tdc(cycle, start))
        cell = 3 + (index * 5) % 58
        kind = index % 4
        if kind == 0:
            case.hits.append(((index // 4) % 4, cell, 16 * slice_number + rng.randint(0, 15)))
        elif kind == 1:
            case.hits.extend(clean_track(rng, cell, slice_number)[index // 4 % 3:][:2])
        elif kind == 2:
            layers = [layer for layer in range(4) if layer != index // 4]
            case.hits.extend(clean_track(rng, cell, slice_number, layers=layers))
        else:
            case.hits.extend(clean_track(rng, cell, slice_number)[1:3])
            case.hits.append((3, cell + 1, 16 * slice_number + rng.randint(0, 15)))
        cycle += 60

    # A record in a quiet group, then a three-layer track in its cell exactly
    # 2,048 ns later; the old record lies outside the span and stays out
    old_time = stimulus.tdc(cycle, start) + 3
    case.hits.append((3, 52, old_time))
    new_slice = slice_of(old_time + 2048)
    case.hits.extend(clean_track(rng, 52, new_slice, layers=(0, 1, 2)))
    add_lone_queue(case, rng, stimulus.first_cycle_at(16 * new_slice, start) + 150)
    add_deferrals(case, rng, stimulus.first_cycle_at(16 * new_slice, start) + 450)
    case.hits.sort(key=lambda hit: hit[2])
    case.tail = 150
    return case


def add_deferrals(case, rng, cycle):
    """Windows due at the deferral limit, a fourth hit on either side of it, and two tracks.

    The first hit of the fourth-hit tracks lies at the last nanosecond of its
    slice F. The joining layer 3 hit then lies the cell drift time later, in
    slice F + K, and the late one in the first nanosecond of slice F + K + 1.
    """
    first_slice = slice_of(stimulus.tdc(cycle, case.start))

    # Three layers and no fourth, the hits in two slices
    hits = split_track(rng, 10, first_slice + 1)
    hits = [hit for hit in hits if hit[0] != 2]
    case.hits.extend(hits)
    case.checks.append(lambda case, result, queue, hits=hits: check_three_layers(case, result,
                                                                                  hits))

    # A fourth hit in slice F + K and one in slice F + K + 1
    for cell, delay, joins in ((20, LAST_DRIFT_NS, True), (30, DEFERRAL * 16 + 1, False)):
        track = clean_track(rng, cell, first_slice + 1, layers=(0, 1, 2))
        shift = 16 * first_slice + 15 - min(time for _, _, time in track)
        track = [(layer, cell, time + shift) for layer, cell, time in track]
        fourth = (3, cell, 16 * first_slice + 15 + delay)
        case.hits.extend(track + [fourth])
        case.checks.append(lambda case, result, queue, track=track, fourth=fourth, joins=joins:
                           check_fourth_hit(case, result, track, fourth, joins))

    # Two tracks in window 40, eight slices apart
    early = clean_track(rng, 40, first_slice)
    late = clean_track(rng, 42, first_slice + 8)
    case.hits.extend(early + late)
    case.checks.append(lambda case, result, queue, early=early, late=late:
                       check_two_tracks(case, result, early, late))


def check_three_layers(case, result, hits):
    """The windows of a three-layer track are due K slices after its first hit."""
    first_slice = slice_of(min(time for _, _, time in hits))
    cell = hits[0][1]
    for window in range(cell - 2, cell + 1):
        dispatch = one_dispatch(case, result, window, first_slice + DEFERRAL)
        expect(dispatch.new_from == model.NEW_FROM_MAX - DEFERRAL, case,
               f"window {window}: new_from {dispatch.new_from}")
        expect(dispatch.segments and all(mask == 0b1011 for mask in layer_masks(dispatch)),
               case, f"window {window}: segments of layers {layer_masks(dispatch)}")


def check_fourth_hit(case, result, track, fourth, joins):
    """A layer 3 hit of slice F + K joins the dispatch, one of slice F + K + 1 does not."""
    first_slice = slice_of(min(time for _, _, time in track))
    expect(slice_of(fourth[2]) - first_slice == (DEFERRAL if joins else DEFERRAL + 1), case,
           f"layer 3 hit in slice F + {slice_of(fourth[2]) - first_slice}")
    cell = fourth[1]
    for window in range(cell - 2, cell + 1):
        dispatch = one_dispatch(case, result, window, first_slice + DEFERRAL, span=DEFERRAL)
        expect(all(holds_time(dispatch, layer, time) for layer, _, time in track), case,
               f"window {window} misses a hit of layers 0 to 2")
        expect(holds_time(dispatch, 3, fourth[2]) == joins, case,
               f"window {window}: layer 3 hit at {fourth[2]} "
               f"{'left out of' if joins else 'taken into'} slice {dispatch.slice_number}")
        expect(dispatch.candidates == (48 if joins else 8), case,
               f"window {window}: {dispatch.candidates} candidates")
        if not joins:
            later = one_dispatch(case, result, window, slice_of(fourth[2]) + DEFERRAL,
                                 span=DEFERRAL)
            expect(holds_time(later, 3, fourth[2]) and later.layers[3][0].new
                   and not any(entry.new for layer in later.layers[:3] for entry in layer),
                   case, f"window {window}: the late layer 3 hit is not alone new in slice "
                   f"{later.slice_number}")


def check_two_tracks(case, result, early, late):
    """Each track of window 40 has its own dispatch, the later one with only its hits new.

    The second dispatch counts more than 256 candidates with a new hit, so its
    segments carry flag 1. The later track takes the last four-hit tuple, which
    is still issued.
    """
    first = one_dispatch(case, result, 40, slice_of(max(time for _, _, time in early)), span=6)
    second = one_dispatch(case, result, 40, slice_of(max(time for _, _, time in late)), span=6)
    expect(all(holds_time(first, layer, time) for layer, _, time in early)
           and not any(holds_time(first, layer, time) for layer, _, time in late), case,
           f"window 40: slice {first.slice_number} does not hold the early track alone")
    new_times = [entry.tile_time for layer in second.layers for entry in layer if entry.new]
    expect(all(holds_time(second, layer, time) for layer, _, time in early + late)
           and len(new_times) == 4, case,
           f"window 40: slice {second.slice_number} has new tile times {new_times}")
    for dispatch, cell in ((first, 0), (second, 2)):
        positions = [model.decode_segment(word)["position"] for word in dispatch.segments]
        expect(layer_masks(dispatch)[:1] == [15]
               and abs(positions[0] - 16 * (42 * (cell - 1) + 10.5)) < 16 * 10,
               case, f"window 40: slice {dispatch.slice_number} gives layers "
               f"{layer_masks(dispatch)} at positions {positions}")



# Lone hits that fill the window queue, as (cell, delay in cycles)
LONE_HITS = ((0, 100), (63, 115), (0, 130))
LONE_GROUP_DELAY = 140


def add_lone_queue(case, rng, cycle):
    """Noise in one bank of every tile, then four slices of lone hits that fill the window queue.

    Hits in cells 2 and 63 one slice later take the other bank of every tile
    but issue nothing, so the queue drains at once when the noise ends. The
    last lone hit lies in group 6 in a slice that is a multiple of 8. The next
    slice, of map byte 1, holds no hit and closes while the queue is full, so
    a mark there in the group 6 byte would drop a slice.
    """
    noise_slice = slice_of(stimulus.tdc(cycle, case.start))
    for cell in (28, 29):
        for layer in range(model.LAYERS):
            for _ in range(2):
                case.hits.append((layer, cell, 16 * noise_slice + rng.randint(0, 15)))
    for cell in (2, 63):
        case.hits.append((0, cell, 16 * (noise_slice + 1) + rng.randint(0, 15)))
    for cell, delay in LONE_HITS:
        slice_number = slice_of(stimulus.tdc(cycle + delay, case.start))
        if slice_number % 8 == 1:
            raise AssertionError(f"{case.name}: lone hit in slice {slice_number} of map byte 1")
        case.hits.append((0, cell, 16 * slice_number + rng.randint(0, 15)))
    slice_number = slice_of(stimulus.tdc(cycle + LONE_GROUP_DELAY, case.start))
    slice_number += -slice_number % 8
    case.hits.append((0, 50, 16 * slice_number + rng.randint(0, 15)))


# ---- edges ------------------------------------------------------------------

def edges_case():
    """Unequal offsets, slice, span, group and chamber edges, and the time wrap."""
    rng = random.Random(6006)
    offsets = (15, 0, 9, 4)
    start = (1 << 17) - 5000
    case = Case("edges", start, [model.Configuration(offsets=offsets, chi2_cut=0x0800)])

    # Track positions (mm from the layer-0 wire of cell 0): chamber edges and
    # every group boundary, where layers 0 and 2 hit cell 8g and layers 1 and 3 cell 8g-1
    positions = [10.0, 47.0, 42.0 * 62 + 5.0, 42.0 * 63 + 10.0]
    positions += [42.0 * 8 * group - 9.0 for group in range(1, 8)]
    cycle = 100
    for index, position in enumerate(positions * 2):
        slope = rng.uniform(-0.01, 0.01)
        hits = stimulus.track_hits(position + rng.uniform(-0.5, 0.5), slope, 0, VELOCITY)
        times = [time for _, _, time in hits]
        base = 16 * slice_of(stimulus.tdc(cycle, start))
        kind = index % 4
        if kind == 0:
            crossing = base + 15 - max(times)
        elif kind == 1:
            crossing = base + 16 - min(times)
        elif kind == 2:
            crossing = base + 16 - times[1]
        else:
            crossing = base + 16 - times[2]
        case.hits.extend((layer, cell, crossing + time) for layer, cell, time in hits)
        cycle += 70

    # Two tracks across the boundary of groups 1 and 2 within 1 us, so that the
    # slots of windows 14 and 15 hold records of both groups
    for cell, delay in ((16, 0), (15, 30), (8, 200), (7, 240)):
        slice_number = slice_of(stimulus.tdc(cycle + delay, start))
        case.hits.extend(clean_track(rng, cell, slice_number))
    cycle += 300

    # Hits at the first nanosecond of a span and the last one before it
    span_slice = slice_of(stimulus.tdc(cycle + 200, start))
    case.hits.extend(clean_track(rng, 33, span_slice, layers=(0, 1, 2)))
    case.hits.append((3, 33, 16 * (span_slice - 63)))
    case.hits.append((3, 34, 16 * (span_slice - 63) - 1))
    cycle += 400

    cycle = add_high_slots(case, rng, cycle)
    case.every_slot = True
    add_full_queue(case, rng, cycle + 100)
    case.hits.sort(key=lambda hit: hit[2])
    case.tail = 150
    return case


# Older hits before a track put its hits in higher register-file slots. In
# each pair, the first layer gets the first count of older hits and the
# second layer the second count. The track is then still among the first 256
# candidates, so its fit is issued. Together the pairs reach slots 1 to 7 of
# every layer.
SLOT_PAIRS = (
    ((0, 1), (1, 7)), ((0, 7), (1, 1)), ((2, 1), (3, 7)), ((2, 7), (3, 1)),
    ((0, 2), (1, 4)), ((0, 4), (1, 2)), ((2, 2), (3, 4)), ((2, 4), (3, 2)),
    ((0, 3), (1, 3)), ((2, 3), (3, 3)), ((0, 1), (1, 6)), ((0, 6), (1, 1)),
    ((0, 1), (2, 6)), ((0, 1), (3, 6)), ((0, 1), (1, 5)), ((0, 5), (1, 1)),
    ((0, 1), (2, 5)), ((0, 1), (3, 5)),
)

# Two tracks in each slot slice: one in a chamber-end cell (one window) and
# one three cells in (three windows). The four windows go to the four tiles.
SLOT_REGIONS = ((0, 3), (63, 60))
SLOT_OLD_LEAD = 65
SLOT_PERIOD   = 230
FLIP_CELLS    = (46, 47)


def add_high_slots(case, rng, cycle):
    """Tracks whose hits sit in slots 1 to 7, in every tile and in both banks.

    The older hits of an event lie in one slice 65 cycles before the track
    slice, more than a cell drift time earlier, so no fit with them is
    accepted. They sit on two layers only, so their own windows issue no
    candidate. Every event gives each tile one window of older hits and one
    window with a track. Each pair of slots is used twice, with a slice of
    four empty windows in between, so that each tile fits it from both banks.
    """
    for index in range(2 * len(SLOT_PAIRS)):
        pair = SLOT_PAIRS[index // 2]
        cells = SLOT_REGIONS[index % 2]
        old_slice = slice_of(stimulus.tdc(cycle, case.start))
        track_slice = slice_of(stimulus.tdc(cycle + SLOT_OLD_LEAD, case.start))
        for cell in cells:
            for layer, count in pair:
                for _ in range(count):
                    case.hits.append((layer, cell, 16 * old_slice + rng.randint(0, 15)))
            case.hits.extend(clean_track(rng, cell, track_slice))
        if index % 2 == 0:
            flip_slice = slice_of(stimulus.tdc(cycle + SLOT_OLD_LEAD + 75, case.start))
            for cell in FLIP_CELLS:
                case.hits.append((0, cell, 16 * flip_slice + rng.randint(0, 15)))
        cycle += SLOT_PERIOD
    return cycle


def add_full_queue(case, rng, cycle):
    """Four slices with tracks waiting in the window queue at once.

    Noise in cells 28 and 29 gives two slices of four windows at the
    candidate limit, which fill both banks of every tile for about 256
    cycles. The four slices that close meanwhile hold one window each and
    are loaded when the first noise windows end, inside the age limit.
    """
    for delay in (0, 8):
        noise_slice = slice_of(stimulus.tdc(cycle + delay, case.start))
        for cell in (28, 29):
            for layer in range(model.LAYERS):
                for _ in range(2):
                    case.hits.append((layer, cell, 16 * noise_slice + rng.randint(0, 15)))
    for cell, delay in ((0, 85), (63, 95), (0, 152), (63, 162)):
        case.hits.extend(clean_track(rng, cell, slice_of(stimulus.tdc(cycle + delay, case.start))))


# ---- silent -----------------------------------------------------------------

SILENT_LINKS = (
    (2, 500, 800),
    (1, 900, 1150),
    (3, 1250, 1500),
)
ALL_SILENT   = (1600, 1700)
LATE_LINK    = (3, 1775)
LAST_SILENT  = 2200


def silent_case():
    """Links 2, 1 and 3 silent in turn, all links silent, then link 0 silent to the end."""
    rng = random.Random(7007)
    start = 90000
    case = Case("silent", start, [model.Configuration()])
    case.silences.extend(SILENT_LINKS)
    case.silences.extend((link, ALL_SILENT[0], LATE_LINK[1] if link == LATE_LINK[0]
                          else ALL_SILENT[1]) for link in range(model.LAYERS))
    case.silences.append((0, LAST_SILENT, 1 << 30))
    edges = [edge for _, first, end in SILENT_LINKS for edge in (first, end)]
    edges += [*ALL_SILENT, LATE_LINK[1], LAST_SILENT]
    cycles = list(range(100, 1600, 50)) + list(range(1800, 2150, 50))
    cycles += list(range(2250, 2500, 50))
    for index, cycle in enumerate(cycles):
        if any(abs(cycle - edge) < 60 for edge in edges):
            continue
        slice_number = slice_of(stimulus.tdc(cycle, start))
        cell = 4 + (index * 9) % 56
        layers = range(4)
        for link, first, end in SILENT_LINKS + ((0, LAST_SILENT, 1 << 30),):
            if first < cycle < end:
                layers = [layer for layer in range(4) if layer != link]
        case.hits.extend(clean_track(rng, cell, slice_number, layers=layers))

    # When the links speak again, the open slice is about 45 slices behind,
    # and the closes catch up at one slice per cycle. These tracks close
    # about 45 cycles later, while link 3 is still silent, so they carry flag 2.
    for cell, cycle in ((13, ALL_SILENT[1] + 5), (40, ALL_SILENT[1] + 12)):
        slice_number = slice_of(stimulus.tdc(cycle, start))
        case.hits.extend(clean_track(rng, cell, slice_number, layers=(0, 1, 2)))
    case.hits.sort(key=lambda hit: hit[2])
    case.tail = 100
    case.status = (0, 0, 0b0001)
    return case


# ---- update -----------------------------------------------------------------

UPDATES = (
    model.Configuration(0, VELOCITY, (0, 5, 10, 15), 0x0400),
    model.Configuration(900, 0x7400, (12, 3, 0, 7), 0x0010),
    model.Configuration(2000, 0x4000, (3, 14, 6, 9), 0xFFFF),
    model.Configuration(3100, 0x9000, (8, 1, 11, 2), 0x0200),
    model.Configuration(4200, 0xC000, (5, 10, 2, 13), 0x1000),
)
UPDATE_QUIET = 250

# One hit per layer (cell in window, tile time) at drift velocity 0x7E4C.
# Their four-hit fit puts the crossing product just above a rounding tie of
# the crossing time, with a bit pattern in the product's carry-save rows
# that no other track of the cases gives, so a carry lost there moves T.
NEAR_TIE_UPDATE  = model.Configuration(7250, 0x7E4C, (9, 2, 14, 6), 0x0800)
NEAR_TIE_HITS    = ((1, 1019), (0, 958), (1, 963), (0, 1014))
NEAR_TIE_WINDOWS = (10, 30, 50)


def steep_track(rng, crossing, velocity):
    """Hits of a track anywhere in the chamber with a slope of up to 0.8."""
    while True:
        hits = stimulus.track_hits(rng.uniform(42.0, 42.0 * 62), rng.uniform(-0.8, 0.8),
                                   crossing, velocity)
        if hits is not None:
            return hits


def update_case():
    """Tracks under six configurations in turn, each update sent in a quiet gap."""
    rng = random.Random(8008)
    start = 40000
    case = Case("update", start, list(UPDATES))
    ends = [configuration.cycle for configuration in UPDATES[1:]] + [5000]
    for configuration, end in zip(UPDATES, ends):
        velocity = configuration.drift_velocity
        first = configuration.cycle + (100 if configuration.cycle == 0 else UPDATE_QUIET)
        for index, cycle in enumerate(range(first, end - UPDATE_QUIET, 60)):
            slice_number = slice_of(stimulus.tdc(cycle, start))
            if index % 2 == 0:
                cell = rng.randint(2, 61)
                case.hits.extend(clean_track(rng, cell, slice_number, velocity=velocity,
                                             spread=1.5))
            else:
                case.hits.extend(steep_track(rng, 16 * slice_number + rng.randint(0, 15),
                                             velocity))

    # Tracks whose lateralities (2, 4, 11 or 13) select the largest drift
    # scale of the coefficient table
    velocity = UPDATES[-1].drift_velocity
    for cycle in range(5000, 7000, 80):
        slice_number = slice_of(stimulus.tdc(cycle, start))
        case.hits.extend(lateral_track(rng, 16 * slice_number + rng.randint(0, 15), velocity,
                                       (2, 4, 11, 13)))

    # A sixth update, then the near-tie track in three windows of one slice.
    # Nine windows close at once, so the near-tie fits reach every tile.
    case.configurations.append(NEAR_TIE_UPDATE)
    base = slice_of(stimulus.tdc(NEAR_TIE_UPDATE.cycle + UPDATE_QUIET, start)) \
        - (model.SPAN_SLICES - 1)
    for window in NEAR_TIE_WINDOWS:
        case.hits.extend((layer, window + cell, 16 * base + time)
                         for layer, (cell, time) in enumerate(NEAR_TIE_HITS))
    case.near_tie = True
    case.hits.sort(key=lambda hit: hit[2])
    return case


def lateral_track(rng, crossing, velocity, codes):
    """Hits of a steep track whose laterality code is one of codes."""
    while True:
        position = rng.uniform(42.0, 42.0 * 62)
        slope = rng.uniform(-0.9, 0.9)
        hits = stimulus.track_hits(position, slope, crossing, velocity)
        if hits is None:
            continue
        code = 0
        for layer, cell, _ in hits:
            if position + slope * stimulus.layer_height_mm(layer) > stimulus.wire_mm(layer, cell):
                code |= 1 << layer
        if code in codes:
            return hits


# ---- corners ----------------------------------------------------------------

def fit_banks(result):
    """Register-file bank of each dispatch, in the order of result.dispatches.

    A tile fits its first window after a reset from bank 1, and the banks
    then alternate.
    """
    fitted = [0] * model.TILES
    banks = []
    for dispatch in result.dispatches:
        banks.append(1 - fitted[dispatch.tile] % 2)
        fitted[dispatch.tile] += 1
    return banks


def corners_case():
    """Rare paths of the tile and the ring pointers, each in a short scene."""
    rng = random.Random(1212)
    start = 40000
    case = Case("corners", start, [model.Configuration()])
    add_upper_patterns(case, rng, 100)
    add_lone_new(case, rng, 450)
    add_bank_overlap(case, rng, 1000)
    add_ring_turn(case, 1400)
    case.hits.sort(key=lambda hit: hit[2])
    case.tail = 150
    return case


# ---- Three-layer fits on layers 1 to 3 --------------------------------------

def upper_track(rng, cell, slice_number):
    """Layers 1 to 3 of a track whose second segment has lateralities 1, 1 and 0."""
    window = cell - 1
    due_slice = slice_number + DEFERRAL
    base = 16 * (due_slice - (model.SPAN_SLICES - 1))
    while True:
        hits = clean_track(rng, cell, slice_number, layers=(1, 2, 3), spread=0.4)
        layers, _ = model.register_file([(layer, hit_cell, time - base)
                                         for layer, hit_cell, time in hits], window, 0)
        _, words, _ = model.fit_window(window, due_slice, layers, model.Configuration())
        decoded = [model.decode_segment(word) for word in words]
        if any(d["layer_mask"] == 0b1110 and d["lateralities"] == 0b0110 for d in decoded):
            return hits


def add_upper_patterns(case, rng, cycle):
    """Two three-layer tracks per slice give six windows, so every tile fits one.

    With one hit on each of layers 1 to 3, the candidate of lateralities 1, 1
    and 0 is candidate 3, which the second fit unit takes. Two such slices
    reach both banks of every tile.
    """
    for _ in range(2):
        slice_number = slice_of(stimulus.tdc(cycle, case.start))
        for cell in (10, 13):
            case.hits.extend(upper_track(rng, cell, slice_number))
        cycle += 150
    case.checks.append(check_upper_patterns)


def check_upper_patterns(case, result, queue):
    """Every tile and bank gives a segment of candidate 3 on layers 1 to 3."""
    missing = {(tile, bank) for tile in range(model.TILES) for bank in (0, 1)}
    for dispatch, bank in zip(result.dispatches, fit_banks(result)):
        if [len(entries) for entries in dispatch.layers] != [0, 1, 1, 1]:
            continue
        if any(d["layer_mask"] == 0b1110 and d["lateralities"] == 0b0110
               for d in map(model.decode_segment, dispatch.segments)):
            missing.discard((dispatch.tile, bank))
    expect(not missing, case, f"no segment of lateralities 1, 1, 0 in tile, bank {sorted(missing)}")


# ---- A lone new hit in a high slot ------------------------------------------

def late_layer3_track(rng, cell, slice_number, gap=64):
    """A track whose layer 3 hit comes at least gap ns after its other hits."""
    while True:
        times = relative_times(cell, rng.uniform(-21, 21), rng.uniform(-0.3, 0.3))
        if times is None:
            continue
        drift = dict(times)
        early = max(drift[layer] for layer in range(3))
        if drift[3] - early < gap:
            continue
        crossing = 16 * slice_number - min(drift[layer] for layer in range(3)) + rng.randint(0, 3)
        return [(layer, cell, crossing + time) for layer, time in times]


def add_lone_new(case, rng, cycle):
    """Windows whose only new hit is the layer 3 hit in slot 2.

    Layers 0 to 2 of a track and two more layer 3 hits in the slice after
    them are dispatched at once. The track's own layer 3 hit comes later.
    Every layer of its windows is then recent, so they are dispatched again
    at the close of its slice, with the older hits in slots below it. Tiles
    0 to 2 still issue the first dispatch then, so the three windows go to
    tiles 3, 0 and 1. A lone hit between the two scenes moves their banks,
    so each of them sees the scene in both banks.
    """
    for scene in range(2):
        slice_number = slice_of(stimulus.tdc(cycle, case.start))
        track = late_layer3_track(rng, 20, slice_number)
        extra_slice = slice_of(max(time for layer, _, time in track if layer != 3)) + 1
        case.hits.extend(track)
        case.hits.append((3, 20, 16 * extra_slice + 3))
        case.hits.append((3, 20, 16 * extra_slice + 9))
        if scene == 0:
            case.hits.append((2, 9, stimulus.tdc(cycle + 150, case.start)))
        cycle += 300
    case.checks.append(lone_new_check((0, 1, 3)))


def lone_new_check(tiles):
    def check(case, result, queue):
        """The tiles fit a window whose only new hit is in layer 3, slot 2, from both banks."""
        missing = {(tile, bank) for tile in tiles for bank in (0, 1)}
        for dispatch, bank in zip(result.dispatches, fit_banks(result)):
            new = [(layer, slot) for layer, entries in enumerate(dispatch.layers)
                   for slot, entry in enumerate(entries) if entry.new]
            if new == [(3, 2)] and dispatch.segments:
                missing.discard((dispatch.tile, bank))
        expect(not missing, case,
               f"no lone new hit in layer 3, slot 2 in tile, bank {sorted(missing)}")
    return check


# ---- A load on port b during a long fit -------------------------------------

def add_bank_overlap(case, rng, cycle):
    """A fit at the candidate limit while the next window is loaded on port b.

    One layer 0 hit and seven layer 1 hits come before a clean track in the
    same cell, so the track sits in slot 1 of layer 0 and slot 7 of layer 1,
    and its tuple is the last of the 256 candidates. The same scene in cell
    40 comes due ten slices later. Its pass reads groups 4 and 5, so its
    layer 1 hits go in on port b, the eighth into slot 7, while the three
    windows of cell 12 are still being issued from bank 0.
    """
    slice_number = slice_of(stimulus.tdc(cycle, case.start))
    for cell, lead in ((12, 0), (40, 10)):
        noise_slice = slice_number + lead - 6
        case.hits.append((0, cell, 16 * noise_slice + 2))
        for index in range(7):
            case.hits.append((1, cell, 16 * noise_slice + 2 * index + 1))
        case.hits.extend(clean_track(rng, cell, slice_number + lead))
    case.checks.append(check_bank_overlap)


def check_bank_overlap(case, result, queue):
    """Tiles 0 to 2 load a port b slot 7 on layer 1 before their slot 7 fit is issued."""
    banks = fit_banks(result)
    covered = set()
    for index, (dispatch, bank) in enumerate(zip(result.dispatches, banks)):
        if bank != 0 or dispatch.candidates != model.CANDIDATE_LIMIT \
                or (1, 7) not in segment_slots(dispatch, result.applied):
            continue
        # Pair k is written 5 + k cycles after the header, and the slot 7
        # tuple fills the last eight issue cycles
        issue_end = dispatch.done_cycle - model.Timing().fit_depth
        later = [other for other in result.dispatches[index + 1:] if other.tile == dispatch.tile]
        if not later or later[0].header_cycle + 5 + 2 * model.HITS_PER_LAYER > issue_end - 8:
            continue
        load = later[0]
        first_window = min(other.window for other in result.dispatches
                           if other.header_cycle == load.header_cycle)
        upper = first_window // 8 + 1
        layer_one = load.layers[1]
        if len(layer_one) == model.HITS_PER_LAYER \
                and all((load.window + entry.cell_in_window) // 8 == upper for entry in layer_one):
            covered.add(dispatch.tile)
    expect(covered >= {0, 1, 2}, case, f"port b load during a slot 7 fit only in tiles "
           f"{sorted(covered)}")


# ---- Ring pointers past one turn --------------------------------------------

RING_NOISE_PERIOD = 6
RING_NOISE_HITS   = 290


def add_ring_turn(case, cycle):
    """Noise in cell 52 that writes past record 256 of group 6 with the ring never full.

    One hit every six cycles keeps the ring short, so each pass reads it
    well within the 26 slices between dues, while the oldest pointer
    follows the removals at its head below record 256.
    """
    for index in range(RING_NOISE_HITS):
        case.hits.append((index % 2, 52, stimulus.tdc(cycle + RING_NOISE_PERIOD * index,
                                                       case.start)))
    case.checks.append(check_ring_turn)


def check_ring_turn(case, result, queue):
    """Group 6 passes record 256 by removals at its head, never emptied and never full."""
    words, _ = stimulus.build_stimulus(case.hits, case.start, case.configurations,
                                       case.silences, case.tail)
    fitter = model.SegmentFitterModel(case.configurations)
    largest = 0
    for cycle_words in list(words) + continuation(words, case.start, DRAIN_CYCLES):
        fitter.step(cycle_words)
        written = fitter.write_pointer[6]
        fill = (written - fitter.oldest_pointer[6]) % 512
        largest = max(largest, fill)
        if 0 < written < model.RING_RECORDS:
            expect(fill > 0, case, f"group 6 emptied at record {written}")
        if written == model.RING_RECORDS:
            expect(fitter.oldest_pointer[6] > 0, case, "group 6 oldest pointer still 0")
    expect(fitter.write_pointer[6] >= model.RING_RECORDS + 16, case,
           f"group 6 wrote {fitter.write_pointer[6]} records")
    expect(largest < model.RING_RECORDS // 2, case, f"group 6 held up to {largest} records")


# ---- reset ------------------------------------------------------------------

def reset_case():
    """Isolated clean tracks, replayed after each reset, and an update between them."""
    rng = random.Random(3003)
    start = 9000
    offsets = (4, 9, 1, 12)
    before = model.Configuration(drift_velocity=0x7000, offsets=offsets, chi2_cut=0x0300)
    after = model.Configuration(cycle=470, drift_velocity=0x7400, offsets=offsets, chi2_cut=0x0008)
    case = Case("reset", start, [before, after], tracks=[])
    for index, cycle in enumerate((100, 260, 420, 640, 800)):
        velocity = (before if cycle < after.cycle else after).drift_velocity
        slice_number = slice_of(stimulus.tdc(cycle, start))
        cell = 5 + 12 * index
        first = len(case.hits)
        case.hits.extend(clean_track(rng, cell, slice_number, velocity=velocity, spread=0.6))
        case.tracks.append((range(first, first + 4), slice_number))
    case.tail = 80
    return case


# ---- reload -----------------------------------------------------------------

def reload_case():
    """Clean tracks under the reset case's first line, then under the ring's reset values."""
    rng = random.Random(3004)
    start = 9000
    before = model.Configuration(drift_velocity=0x7000, offsets=(4, 9, 1, 12), chi2_cut=0x0300)
    defaults = model.Configuration(cycle=560)
    case = Case("reload", start, [before, defaults], tracks=[])
    for index, cycle in enumerate((100, 260, 420, 720, 880, 1040)):
        velocity = (before if cycle < defaults.cycle else defaults).drift_velocity
        slice_number = slice_of(stimulus.tdc(cycle, start))
        cell = 5 + 9 * index
        first = len(case.hits)
        case.hits.extend(clean_track(rng, cell, slice_number, velocity=velocity, spread=0.6))
        case.tracks.append((range(first, first + 4), slice_number))
    case.tail = 80
    return case


# ---- noise ------------------------------------------------------------------

def track_in_slices(rng, cell, slices):
    """Hits of a track in one cell with its layer l hit in slice slices[l].

    The track's own window must rank a four-hit fit first.
    """
    last = max(slices)
    base = model.SLICE_NS * (last - (model.SPAN_SLICES - 1))
    while True:
        times = relative_times(cell, rng.uniform(-18.0, 18.0), rng.uniform(-0.4, 0.4))
        if times is None:
            continue
        low = max(model.SLICE_NS * slices[layer] - time for layer, time in times)
        high = min(model.SLICE_NS * slices[layer] + 15 - time for layer, time in times)
        if low > high:
            continue
        crossing = rng.randint(low, high)
        hits = [(layer, cell, crossing + time) for layer, time in times]
        layers, _ = model.register_file([(layer, cell, time - base) for layer, cell, time in hits],
                                        cell - 1, 0)
        _, words, _ = model.fit_window(cell - 1, last, layers, model.Configuration())
        if words and model.decode_segment(words[0])["layer_mask"] == 15:
            return hits


NOISE_SPACING = 260


def add_sequence(case, hits, entries, plan, cell, check=None):
    """Hits of one sequence, its track entries and the dispatches planned for its windows.

    entries holds, for each dispatch slice with segments, the hits whose
    last one starts the latency count and the bound. plan holds the
    (slice, new_from) of every dispatch of each window of cell.
    """
    first = len(case.hits)
    case.hits.extend(hits)
    for members, slice_number, bound in entries:
        case.tracks.append(([first + hits.index(hit) for hit in members], slice_number, bound))
    case.checks.append(lambda case, result, queue: check_plan(case, result, hits, plan, cell,
                                                               check))


def check_plan(case, result, hits, plan, cell, check):
    """The windows of cell are dispatched as planned and every combination is fitted once."""
    low = min(slice_of(time) for _, _, time in hits) - 2
    high = max(slice_number for slice_number, _ in plan) + DEFERRAL + 10
    for window in range(cell - 2, cell + 1):
        found = window_dispatches(result, window, low, high)
        expect([(d.slice_number, d.new_from) for d in found]
               == [(s & model.SLICE_MASK, n) for s, n in plan], case,
               f"window {window}: dispatches {[(d.slice_number, d.new_from) for d in found]}, "
               f"planned {plan}")
        issued = []
        for dispatch in found:
            base = model.SLICE_NS * (dispatch.slice_number - (model.SPAN_SLICES - 1))
            issued += [(tuple((e.layer, e.cell_in_window, (base + e.tile_time) % (1 << 17))
                              for e in entries), code)
                       for entries, code in model.candidates(dispatch.layers)]
        layers = [[] for _ in range(model.LAYERS)]
        for layer, hit_cell, time in sorted(hits, key=lambda hit: hit[2]):
            if window <= hit_cell < window + 3:
                layers[layer].append(model.Entry(layer, hit_cell - window, time % (1 << 17), True))
        # A combination wider than the span of a slice is in no dispatch
        every = [(tuple((e.layer, e.cell_in_window, e.tile_time) for e in entries), code)
                 for entries, code in model.candidates(layers)
                 if max(e.tile_time >> 4 for e in entries) - min(e.tile_time >> 4 for e in entries)
                 < model.SPAN_SLICES]
        expect(sorted(issued) == sorted(every), case,
               f"window {window}: {len(issued)} candidates issued, {len(every)} combinations")
        if check is not None:
            check(case, window, found)


def four_hit_in(position):
    def check(case, window, found):
        expect(layer_masks(found[position])[:1] == [15], case,
               f"window {window}: slice {found[position].slice_number} gives layers "
               f"{layer_masks(found[position])}")
    return check


def noise_case():
    """Noise hits before, beside and after tracks, each sequence alone, and clean tracks."""
    rng = random.Random(1313)
    start = 50000
    case = Case("noise", start, [model.Configuration()], tracks=[])
    cycle = 100

    def slice_at(cycle):
        return slice_of(stimulus.tdc(cycle, start))

    for round_number, cells in enumerate(((10, 45), (29, 58))):
        # A noise hit completes the window before the track's last hit. The
        # last hit comes four slices after the early dispatch, because with
        # two slices the window may still wait in the queue, depending on
        # the cycle of the pass start.
        cell = cells[0]
        s = slice_at(cycle)
        noise = (0, cell, 16 * s + rng.randint(0, 15))
        track = track_in_slices(rng, cell, (s + 8, s, s + 4, s + 4))
        last = max(track, key=lambda hit: hit[2])
        early = [noise] + [hit for hit in track if hit is not last]
        add_sequence(case, [noise] + track, [(early, s + 4, None), ([last], s + 8, "issue")],
                     [(s + 4, 59), (s + 8, 63)], cell, four_hit_in(1))
        cycle += NOISE_SPACING

        # A noise hit older than K does not make the track's window recent
        cell = cells[1]
        s = slice_at(cycle + 80)
        noise = (3, cell, 16 * (s - 30) + rng.randint(0, 15))
        track = track_in_slices(rng, cell, (s + 1, s + 1, s, s + 3))
        add_sequence(case, [noise] + track, [(track, s + 3, "issue")],
                     [(s - 5, 38), (s + 3, 60)], cell, four_hit_in(1))
        cycle += NOISE_SPACING + 80

        # Two noise hits beside the first hits of a track. The track's last
        # two hits lie in one slice, because two slices in a row make the
        # second dispatch depend on the cycle of the pass start.
        cell = cells[0] + 3
        s = slice_at(cycle)
        noises = [(0, cell, 16 * s + rng.randint(0, 15)), (3, cell, 16 * s + rng.randint(0, 15))]
        track = track_in_slices(rng, cell, (s + 3, s, s, s + 3))
        first_hits = noises + [hit for hit in track if hit[0] in (1, 2)]
        late_hits = [hit for hit in track if hit[0] in (0, 3)]
        add_sequence(case, noises + track, [(first_hits, s, None), (late_hits, s + 3, "issue")],
                     [(s, 63), (s + 3, 63)], cell, four_hit_in(1))
        cycle += NOISE_SPACING

        # Two noise hits after a clean track, five and twelve slices later.
        # Seven slices between them keep the windows of the first out of
        # the queue when the second comes, whatever the cycle of the pass start.
        cell = cells[1] - 3
        s = slice_at(cycle)
        track = clean_track(rng, cell, s)
        noises = [(0, cell, 16 * (s + 5) + rng.randint(0, 15)),
                  (2, cell, 16 * (s + 12) + rng.randint(0, 15))]
        add_sequence(case, track + noises, [(track, s, None), (noises[:1], s + 5, "issue"),
                                            (noises[1:], s + 12, "issue")],
                     [(s, 63), (s + 5, 63), (s + 12, 63)], cell)
        cycle += NOISE_SPACING

        # One noise hit after a clean track
        cell = cells[0] + 6
        s = slice_at(cycle)
        track = clean_track(rng, cell, s)
        noise = (1, cell, 16 * (s + 5) + rng.randint(0, 15))
        add_sequence(case, track + [noise], [(track, s, None), ([noise], s + 5, "issue")],
                     [(s, 63), (s + 5, 63)], cell)
        cycle += NOISE_SPACING

        # An isolated clean track
        cell = cells[1] - 6
        s = slice_at(cycle)
        track = clean_track(rng, cell, s)
        add_sequence(case, track, [(track, s, None)], [(s, 63)], cell)
        case.clean_slices.add(s)
        cycle += NOISE_SPACING

    cycle = add_late_layer3(case, rng, cycle)
    cycle = add_recent_edge(case, rng, cycle)
    cycle = add_limit_change(case, rng, cycle)
    add_expired_layer0(case, rng, cycle)
    case.tail = 200
    return case


LATE_LAYER3_SPACING = 400


def add_late_layer3(case, rng, cycle):
    """Windows whose only new hit is a track's layer 3 hit in slot 2, fitted by tile 2.

    Two layer 3 noise hits in the slice of the track's last early hit
    complete the windows of cell 20, which go to tiles 0 to 2. The track's
    own layer 3 hit comes eight or more slices later, so its windows are
    dispatched again at its close with that hit alone new, after the first
    dispatch has left the tiles, and tile 2 takes window 20 again. A lone
    hit between the two scenes moves the bank of tile 2.
    """
    cell = 20
    for scene in range(2):
        s = slice_of(stimulus.tdc(cycle, case.start))
        track = late_layer3_track(rng, cell, s, gap=128)
        late = [hit for hit in track if hit[0] == 3]
        early = [hit for hit in track if hit[0] != 3]
        early_slice = slice_of(max(time for _, _, time in early))
        late_slice = slice_of(late[0][2])
        noises = [(3, cell, 16 * early_slice + 3), (3, cell, 16 * early_slice + 9)]
        first = min(slice_of(time) for _, _, time in early)
        plan = [(early_slice, model.NEW_FROM_MAX - (early_slice - first)),
                (late_slice, model.NEW_FROM_MAX)]
        add_sequence(case, early + noises + late,
                     [(early + noises, early_slice, "issue"), (late, late_slice, "issue")],
                     plan, cell)
        if scene == 0:
            case.hits.append((2, 9, stimulus.tdc(cycle + 150, case.start)))
        cycle += LATE_LAYER3_SPACING
    case.checks.append(lone_new_check((2,)))
    return cycle


def add_recent_edge(case, rng, cycle):
    """Hits K and K + 1 slices after the dispatch that took a layer's newest hit.

    A clean track is dispatched at the close of s. A second track in the
    same cell has layers 1 and 2 in slice s + gap and layers 0 and 3 four
    slices later. With a gap of K, layers 0 and 3 are still recent, so the
    second track is dispatched at both closes, the first time without a
    segment. With K + 1 they are not, and it is dispatched once, when its
    four layers are complete.
    """
    for cell, gap in ((34, DEFERRAL), (50, DEFERRAL + 1)):
        s = slice_of(stimulus.tdc(cycle, case.start))
        first = clean_track(rng, cell, s)
        late = s + gap
        track = track_in_slices(rng, cell, (late + 4, late, late, late + 4))
        if gap == DEFERRAL:
            plan = [(s, 63), (late, 63), (late + 4, 63)]
        else:
            plan = [(s, 63), (late + 4, 59)]
        add_sequence(case, first + track, [(first, s, None), (track, late + 4, "issue")], plan,
                     cell)
        cycle += NOISE_SPACING
    return cycle


# ---- A change of K between a dispatch and a later hit -----------------------

SLOW_VELOCITY = 0x2C00
LIMIT_GAP     = 62


class CurrentLimitModel(model.SegmentFitterModel):
    """The model with each recent layer held for the K of the current close.

    Used only to show that a case tells this rule from the specified one.
    """

    def __init__(self, configurations):
        super().__init__(configurations)
        self.newest_slice = [[None] * model.LAYERS for _ in range(model.WINDOWS)]

    def step(self, words):
        if self.slice_close:
            maps = self.hit_map[self.close_slice % model.AHEAD_SLICES]
            for window in range(model.WINDOWS):
                for layer in range(model.LAYERS):
                    newest = self.newest_slice[window][layer]
                    count = 0
                    if newest is not None:
                        age = model.slice_difference(self.close_slice, newest)
                        count = max(0, self.close_limit + 1 - age)
                    self.newest_count[window][layer] = count
                    if (maps[layer] >> window) & 7:
                        self.newest_slice[window][layer] = self.close_slice
        super().step(words)


def current_limit_result(case, words):
    fitter = CurrentLimitModel(case.configurations)
    for cycle_words in list(words) + continuation(words, case.start, DRAIN_CYCLES):
        fitter.step(cycle_words)
    return fitter.result


def add_limit_change(case, rng, cycle):
    """A layer that keeps K = 62 of its close after K falls to 25.

    The drift velocity is lowered to give K = 62, and a clean track in cell
    40 is dispatched at the close of s. The default velocity (K = 25) is
    applied before the close of s + 62, where layers 1 to 3 of a second
    track lie. Its layer 0 is recent only by the K of the first track's
    close, so it is dispatched at its own close, and a layer 0 noise hit
    eight slices later is dispatched on its own. With the K of the current
    close both would wait for the noise hit, and its fits would rank ahead
    of the track's.
    """
    cell = 40
    slow = model.Configuration(cycle=cycle, drift_velocity=SLOW_VELOCITY)
    s = slice_of(stimulus.tdc(cycle + LIMIT_LEAD, case.start))
    restore = model.Configuration(cycle=stimulus.first_cycle_at(16 * s, case.start)
                                  + LIMIT_RESTORE)
    case.configurations += [slow, restore]
    first = clean_track(rng, cell, s, velocity=SLOW_VELOCITY)
    late = s + LIMIT_GAP
    track = clean_track(rng, cell, late, layers=(1, 2, 3))
    noise = (0, cell, 16 * (late + LIMIT_NOISE) + rng.randint(0, 15))
    add_sequence(case, first + track + [noise],
                 [(first, s, None), (track, late, "issue"), ([noise], late + LIMIT_NOISE, "issue")],
                 [(s, 63), (late, 63), (late + LIMIT_NOISE, 63)], cell)
    case.checks.append(lambda case, result, queue: check_limit_change(case, result, s, late,
                                                                      cell))
    return stimulus.first_cycle_at(noise[2], case.start) + NOISE_SPACING


LIMIT_LEAD    = 200
LIMIT_NOISE   = 8
LIMIT_RESTORE = 10


def check_limit_change(case, result, s, late, cell):
    """K changes between the two closes at every transfer delay, and the rule matters."""
    expect(model.deferral_limit(model.cell_time(SLOW_VELOCITY)) == LIMIT_GAP, case,
           "slow velocity does not give K = 62")
    words, _ = stimulus.build_stimulus(case.hits, case.start, case.configurations,
                                       case.silences, case.tail)
    for delay in sorted({timing.transfer_delay for timing in TIMING_CORNERS}):
        timed = simulate(case, words, model.Timing(transfer_delay=delay))
        slow_cycle, restore_cycle = [cycle for cycle, _ in timed.applied[-2:]]
        headers = [d.header_cycle for window in range(cell - 2, cell + 1)
                   for d in window_dispatches(timed, window, s, s)]
        expect(slow_cycle < timed.closes[s & model.SLICE_MASK], case,
               f"transfer delay {delay}: K = 62 applied after the close of {s}")
        expect(len(headers) == 3 and max(headers) < restore_cycle, case,
               f"transfer delay {delay}: K = 25 applied before the dispatch of {s}")
        expect(restore_cycle < timed.closes[late & model.SLICE_MASK], case,
               f"transfer delay {delay}: K = 25 applied after the close of {late}")
    other = current_limit_result(case, words)
    found = [(d.slice_number, d.new_from) for d in window_dispatches(other, cell, s, late + 40)]
    expect(found == [(s & model.SLICE_MASK, 63),
                     ((late + LIMIT_NOISE) & model.SLICE_MASK, 63 - LIMIT_NOISE)], case,
           f"with the K of the current close, window {cell} gives {found}")
    expect({word for _, word in expected_of(other)} != {word for _, word in expected_of(result)},
           case, "the K of the current close gives the same segment words")


# ---- A layer 0 hit older than K ---------------------------------------------

EXPIRED_CELL   = 17
EXPIRED_WINDOW = 16


class HeldCountModel(model.SegmentFitterModel):
    """The model with the newest-hit count of one window and layer held once set.

    The count is still loaded at a hit of that layer but never runs down, so
    the layer stays recent. Used only to show that a case tells a count that
    runs out from one that does not.
    """

    def __init__(self, configurations, window, layer):
        super().__init__(configurations)
        self.held = (window, layer)

    def step(self, words):
        window, layer = self.held
        count = self.newest_count[window][layer]
        decide = self.slice_close
        maps = self.hit_map[self.close_slice % model.AHEAD_SLICES]
        loaded = decide and (maps[layer] >> window) & 7
        super().step(words)
        if decide and not loaded:
            self.newest_count[window][layer] = count


def add_expired_layer0(case, rng, cycle):
    """A layer 0 noise hit 30 slices before a track whose layer 0 hit comes last.

    The noise hit is dispatched by age, and its layer is no longer recent
    when the track's layers 1 to 3 are pending at the close of s + 1, so the
    windows of cell 17 are dispatched once, at the close of s + 3. A layer 0
    count of window 16 that did not run out would make that window due at
    s + 1 as well.
    """
    cell = EXPIRED_CELL
    s = slice_of(stimulus.tdc(cycle + 80, case.start))
    noise = (0, cell, 16 * (s - 30) + rng.randint(0, 15))
    track = track_in_slices(rng, cell, (s + 3, s, s + 1, s + 1))
    add_sequence(case, [noise] + track, [(track, s + 3, "issue")],
                 [(s - 5, 38), (s + 3, 60)], cell, four_hit_in(1))
    case.checks.append(lambda case, result, queue: check_expired_layer0(case, result, s))


def check_expired_layer0(case, result, s):
    """With the layer 0 count of window 16 held, that window is dispatched at s + 1."""
    words, _ = stimulus.build_stimulus(case.hits, case.start, case.configurations,
                                       case.silences, case.tail)
    fitter = HeldCountModel(case.configurations, EXPIRED_WINDOW, 0)
    for cycle_words in list(words) + continuation(words, case.start, DRAIN_CYCLES):
        fitter.step(cycle_words)
    found = [d.slice_number for d in window_dispatches(fitter.result, EXPIRED_WINDOW, s - 5,
                                                       s + 5)]
    expect((s + 1) & model.SLICE_MASK in found, case,
           f"with a held layer 0 count, window {EXPIRED_WINDOW} is dispatched in slices {found}")
    expect(expected_of(fitter.result) != expected_of(result), case,
           "a held layer 0 count gives the same segments")


def noisy_case():
    """Clean tracks among noise hits, counted with and without the record.

    Half of the tracks get a noise hit in one of their cells, from 20
    slices before the track's first hit to its last hit, and sparse noise
    covers the whole chamber.
    """
    rng = random.Random(NOISY_SEED)
    start = 60000
    case = Case("noisy", start, [model.Configuration()], counts=True)
    first = slice_of(stimulus.tdc(100, start))
    last = slice_of(stimulus.tdc(NOISY_CYCLES, start))
    for slice_number in range(first, last):
        if rng.random() < NOISY_CHAMBER_RATE:
            case.hits.append((rng.randrange(model.LAYERS), rng.randrange(model.CELLS),
                              16 * slice_number + rng.randrange(16)))
    for cycle in range(150, NOISY_CYCLES - 100, NOISY_TRACK_SPACING):
        crossing = stimulus.tdc(cycle, start) + rng.randrange(16)
        hits = None
        while hits is None:
            hits = stimulus.track_hits(rng.uniform(84.0, 42.0 * 61), rng.uniform(-0.3, 0.3),
                                       crossing, VELOCITY)
        case.hits.extend(hits)
        if rng.random() < NOISY_TRACK_SHARE:
            times = [time for _, _, time in hits]
            cell = rng.choice([cell for _, cell, _ in hits]) + rng.randint(-1, 1)
            case.hits.append((rng.randrange(model.LAYERS), cell,
                              rng.randint(min(times) - 16 * 20, max(times))))
    case.hits.sort(key=lambda hit: hit[2])
    case.tail = 200
    return case


NOISY_SEED          = 1424
NOISY_CYCLES        = 5000
NOISY_CHAMBER_RATE  = 0.02
NOISY_TRACK_SHARE   = 0.5
NOISY_TRACK_SPACING = 100


# ---- behind -----------------------------------------------------------------

OLD_SPACING    = 8
OLD_CELLS      = 4
OLD_MANY       = 120
EMPTYING_GAP   = model.RETENTION_SLICES + 1
BEHIND_SCENES  = (
    # group, old records, slices from the last old record, track cell
    (1, 8, 100, None),
    (3, 8, 66, None),
    (6, 16, 100, 47),
)
NEAR_RECORDS   = 16
NEAR_GAP       = 67


def old_hits(group, count, first_time):
    """Hits on layers 0 and 1 in turn, 8 ns apart, in cells 8g+4 to 8g+7.

    Their windows hold two layers, so they give no candidate.
    """
    return [(index % 2, 8 * group + 4 + index % OLD_CELLS, first_time + OLD_SPACING * index)
            for index in range(count)]


def write_cycles(words, configurations):
    """The model after a stimulus, and the grant cycle of every hit by (layer, cell, time)."""
    fitter = model.SegmentFitterModel(configurations)
    granted = {}
    for cycle_words in words:
        fitter.step(cycle_words)
        for group, stage in enumerate(fitter.stage):
            if stage is not None:
                layer, cell_low, time, _, _ = stage
                granted[(layer, 8 * group + cell_low, time)] = fitter.cycle - 1
    return fitter, granted


def track_after_old(rng, group, count, gap, first_time, cell=None):
    """Old records of group g and a clean track gap slices after the last of them.

    The track is in cell 8g+1 unless another cell is given. Returns the old
    hits, the track and its slice.
    """
    hits = old_hits(group, count, first_time)
    last_slice = slice_of(hits[-1][2]) if hits else slice_of(first_time)
    track_slice = last_slice + gap
    track = clean_track(rng, 8 * group + 1 if cell is None else cell, track_slice)
    return hits, track, track_slice


def track_at_emptying(rng, group, start, first_time, delay, configurations=None):
    """120 old records of group g and a clean track in cell 8g+1 at their emptying.

    The track's first hit is granted delay cycles after the cycle in which
    slice L + 129 closes, L being the slice of the last old record, so 0 is
    the close cycle and 1 the decision cycle. The crossing is searched
    within slice L + 130. Returns the old hits, the track and its slice.
    """
    configurations = configurations or [model.Configuration()]
    hits = old_hits(group, OLD_MANY, first_time)
    emptying = slice_of(hits[-1][2]) + EMPTYING_GAP
    track_slice = emptying + 1
    while True:
        times = relative_times(8 * group + 1, rng.uniform(-0.15, 0.15),
                               rng.uniform(-0.003, 0.003))
        if times is not None and max(t for _, t in times) - min(t for _, t in times) <= 12:
            break
    low = min(time for _, time in times)
    high = max(time for _, time in times)
    for crossing in range(16 * track_slice - low, 16 * track_slice + 16 - high):
        track = [(layer, 8 * group + 1, crossing + time) for layer, time in times]
        words, _ = stimulus.build_stimulus(hits + track, start, configurations, (), 20)
        fitter, granted = write_cycles(words, configurations)
        close = fitter.result.closes.get(emptying & model.SLICE_MASK)
        if close is not None and min(granted[hit] for hit in track) - close == delay:
            return hits, track, track_slice
    raise AssertionError(f"no track granted {delay} cycles after the close of slice {emptying}")


def behind_case():
    """Clean tracks behind old records of their groups, and at the emptying of a group."""
    rng = random.Random(1515)
    start = 30000
    case = Case("behind", start, [model.Configuration()], tracks=[], status=None)
    cycle = 100
    for group, count, gap, cell in BEHIND_SCENES:
        hits, track, track_slice = track_after_old(rng, group, count, gap,
                                                   stimulus.tdc(cycle, start), cell)
        add_behind_track(case, hits, track, track_slice)
        cycle = stimulus.first_cycle_at(track[-1][2], start) + BEHIND_SPACING
    for group, delay in ((4, 0), (2, 1)):
        hits, track, track_slice = track_at_emptying(rng, group, start,
                                                     stimulus.tdc(cycle, start), delay)
        add_behind_track(case, hits, track, track_slice)
        case.checks.append(lambda case, result, queue, group=group, emptying=track_slice - 1:
                           check_emptying(case, group, emptying))
        cycle = stimulus.first_cycle_at(track[-1][2], start) + BEHIND_SPACING

    # Old records that come to lie before the span in the last slices before
    # the track, in every group, on side a for even groups and on side b for
    # odd ones
    scenes = []
    for group in range(model.GROUPS):
        cell = 8 * group + (2 if group % 2 == 0 else 1)
        hits, track, track_slice = track_after_old(rng, group, NEAR_RECORDS, NEAR_GAP,
                                                   stimulus.tdc(cycle, start), cell)
        add_behind_track(case, hits, track, track_slice)
        scenes.append((len(case.tracks) - 1, group, 4))
        cycle = stimulus.first_cycle_at(track[-1][2], start) + BEHIND_SPACING
    case.checks.append(lambda case, result, queue: check_pass_words(case, scenes))
    case.checks.append(check_behind)
    case.tail = 150
    return case


BEHIND_SPACING = 150


def add_behind_track(case, hits, track, track_slice):
    case.hits.extend(hits)
    first = len(case.hits)
    case.hits.extend(track)
    case.tracks.append((range(first, first + len(track)), track_slice, LATENCY_BOUND))


def check_emptying(case, group, emptying):
    """The old records are still in the ring at the close of L + 129 and leave it then.

    The passes of their own windows keep the dispatcher busy up to that
    close, so the idle head removal takes none of them, and the group holds
    no record before them.
    """
    words, _ = stimulus.build_stimulus(case.hits, case.start, case.configurations,
                                       case.silences, case.tail)
    fitter = model.SegmentFitterModel(case.configurations)
    oldest = {}
    for cycle_words in words:
        fitter.step(cycle_words)
        oldest[fitter.cycle] = fitter.oldest_pointer[group]
    close = fitter.result.closes[emptying & model.SLICE_MASK]
    expect(oldest[close + 1] < OLD_MANY // 2 and oldest[close + 2] == OLD_MANY, case,
           f"group {group} holds records {oldest[close + 1]} to {OLD_MANY} at the close of "
           f"{emptying} and from {oldest[close + 2]} after it")


def check_behind(case, result, queue):
    """Every track is later than the clean bound in the model with head_removal off."""
    words, sent = stimulus.build_stimulus(case.hits, case.start, case.configurations,
                                          case.silences, case.tail)
    old = simulate(case, words, RTL_TIMING, head_removal=False)
    for indices, track_slice, _ in case.tracks:
        dispatches = [d for d in old.dispatches if d.slice_number == track_slice & model.SLICE_MASK]
        latency = max(c for d in dispatches for c in d.out_cycles) - max(sent[i] for i in indices)
        expect(latency > LATENCY_BOUND, case, f"slice {track_slice}: {latency} cycles with "
               f"head_removal off")


def pass_words(fitter, words, slices):
    """Run a model and give the words of each group read by the pass of each slice in slices."""
    found = {}
    for cycle_words in words:
        select = fitter.select
        fitter.step(cycle_words)
        if fitter.clear is not None and fitter.clear[0] in slices and select is not None:
            group = select["group"]
            found.setdefault(fitter.clear[0], {
                group: (select["write_a"] - select["start_a"]) % 512,
                (group + 1) % model.GROUPS: (select["write_b"] - select["start_b"]) % 512})
    return found


def check_pass_words(case, scenes):
    """The first pass of each track reads only the planned words of the old records' group.

    scenes holds the track entry, the group of the old records and the
    words planned: the track's records of that group and any old record
    that lies in the span.
    """
    words, _ = stimulus.build_stimulus(case.hits, case.start, case.configurations,
                                       case.silences, case.tail)
    words = list(words) + continuation(words, case.start, DRAIN_CYCLES)
    slices = {case.tracks[track][1] & model.SLICE_MASK for track, _, _ in scenes}
    read = pass_words(model.SegmentFitterModel(case.configurations, RTL_TIMING), words, slices)
    for track, group, planned in scenes:
        track_slice = case.tracks[track][1] & model.SLICE_MASK
        found = read.get(track_slice, {}).get(group)
        expect(found == planned, case, f"slice {track_slice}: the pass reads {found} words of "
               f"group {group}, planned {planned}")


# ---- boundary ---------------------------------------------------------------

# Eight records at the head of group 2 that lie one slice before the span of
# the track in cell 17, all on the link ports between cycles -141 and -138
BOUNDARY_START    = 70004
BOUNDARY_OLD      = [(index % 2, 22 + (index // 2) % 2, 70897 + index) for index in range(8)]
BOUNDARY_TRACK    = [(3, 17, 71660), (1, 17, 71678), (0, 17, 71904), (2, 17, 71922)]
BOUNDARY_SLICE    = 4495
BOUNDARY_OLD_RINGS = 67
BOUNDARY_SPACING  = 120
BOUNDARY_RANDOM   = 16
BOUNDARY_LATE     = 14
BUDGET_LEAD       = 160

# Old records ahead of the worst-case arrival of the budget: lead in slices,
# records, latency with the rings of release 1.3
BOUNDARY_VARIANTS = (
    (0, 0, 62),
    (64, 2, 64), (64, 4, 66), (64, 8, 70),
    (65, 2, 64), (65, 4, 66), (65, 8, 70),
    (66, 2, 64), (66, 4, 66), (66, 8, 70),
    (67, 2, 64), (67, 4, 66), (67, 8, 70),
)

# Old records of cell 8g+7 ahead of the worst-case arrival, in more slices
# than a group holds head runs, and two records of one cycle on either side
# of the span. Each scene keeps the arrival phase that it has with the link
# start and track slice of its reference: group, leads in slices (None for
# the pair across the span), records a slice, reference, cell of the track
# in its group (4 reads the old records on side a, 1 on side b), latency
# with the rings of release 1.3.
ARRIVAL_REFERENCE = (74477, 4791)
LATE_REFERENCE    = (97515, 6231)
ARRIVAL_SCENES    = (
    (5, range(64, 68), 8, ARRIVAL_REFERENCE, 4, 94),
    (5, range(64, 67), 8, ARRIVAL_REFERENCE, 4, 86),
    (5, range(64, 67), 4, ARRIVAL_REFERENCE, 4, 74),
    (5, range(70, 78), 8, ARRIVAL_REFERENCE, 4, 124),
    (5, range(64, 84), 1, ARRIVAL_REFERENCE, 4, 82),
    (6, range(64, 68), 8, ARRIVAL_REFERENCE, 1, 94),
    (1, None, 2, LATE_REFERENCE, 4, 64),
)

# Old records of cell 8g+7 while the dispatcher is busy with the window of
# another cell, whose hits come one a slice on links 0 and 1 in turn, so
# that it is idle only in the last cycles before the track: group, leads of
# the old records in slices, records a slice, leads of the other hits, their
# cell, latency with the rings of release 1.3. The passes of cell 0 read
# group 1 as well, which holds up the link reads there.
BUSY_REFERENCE    = (27092, 1949)
BUSY_SCENES       = (
    (1, range(64, 72), 2, range(40, 69), 63, 78),
    (1, range(64, 76), 2, range(36, 65), 63, 86),
    (1, range(64, 84), 1, range(40, 69), 0, 79),
)

# Hits of the scene of slices s-77 to s-70 that find their link buffer full,
# because it brings eight records of one group in each slice and the group
# writes one a cycle
BOUNDARY_DROPPED  = 2


def boundary_hits(group, count, old_slice, first=1, cells=None):
    """Hits on links 0 and 1 in turn, 1 ns apart, in old_slice, in cells 8g+6 and 8g+7 by pairs.

    Their windows hold two layers, so they give no candidate.
    """
    cells = cells or (8 * group + 6, 8 * group + 7)
    return [(index % 2, cells[(index // 2) % len(cells)], 16 * old_slice + first + index)
            for index in range(count)]


def random_boundary_track(rng, cell, last_slice):
    """A clean track in one cell, of random shape, whose last hit lies in last_slice."""
    while True:
        times = relative_times(cell, rng.uniform(-9.0, 9.0), rng.uniform(-0.2, 0.2))
        if times is not None:
            break
    last = max(time for _, time in times)
    crossing = 16 * last_slice + rng.randint(0, 15) - last
    return [(layer, cell, crossing + time) for layer, time in times]


def boundary_cell(index):
    """Group of the old records and cell of random track index.

    The first eight tracks lie in cell 8g+2, whose pass reads group g on
    side a, the others in cell 8g+1, read on side b.
    """
    if index < model.GROUPS:
        return index, 8 * index + 2
    group = 1 + (index - model.GROUPS) % (model.GROUPS - 1)
    return group, 8 * group + 1


def budget_track(group, track_slice, offset=4):
    """Four hits in cell 8g+offset that reach the link ports in one cycle, the worst case of
    the budget."""
    cell = 8 * group + offset
    time = 16 * track_slice
    return [(0, cell, time - 4), (1, cell, time), (2, cell, time - 1), (3, cell, time - 3)]


def budget_slice(start, cycle):
    """The first slice after cycle with one arrival phase for all of BOUNDARY_VARIANTS.

    The budget track then reaches the link ports 1 ns after the start of its
    slice s, and the first word of slice s - 63 comes 6 ns after the start of
    that slice.
    """
    def late(time):
        return stimulus.tdc(stimulus.first_cycle_at(time, start), start) - time

    track_slice = slice_of(stimulus.tdc(cycle, start)) + 1
    while late(16 * track_slice) != 1 or late(16 * (track_slice - 63)) != 6:
        track_slice += 1
    return track_slice


def arrival_hits(group, track_slice, leads, count):
    """Old hits of an arrival scene in cell 8g+7, oldest slice first.

    With leads, count hits in each slice track_slice - lead, on links 0 and
    1 in turn, from 1 ns after the slice start and 1 ns apart. Without, a
    hit at the start of slice track_slice - 63 on link 0 and one at the end
    of track_slice - 64 on link 1, which reach the link ports in one cycle.
    """
    cell = 8 * group + 7
    if leads is None:
        time = 16 * (track_slice - (model.SPAN_SLICES - 1))
        return [(0, cell, time), (1, cell, time - 1)]
    hits = []
    for lead in sorted(leads, reverse=True):
        hits += [(index % 2, cell, 16 * (track_slice - lead) + 1 + index)
                 for index in range(count)]
    return hits


def busy_hits(group, track_slice, leads, count, stream, cell):
    """Old hits of a busy scene and the hits of another cell that keep the dispatcher busy."""
    far = [(lead % 2, cell, 16 * (track_slice - lead) + 3) for lead in stream]
    return arrival_hits(group, track_slice, leads, count) + far


def busy_slice(start, cycle, group, leads, count, stream, cell):
    """The first slice whose busy scene starts after cycle with the arrival pattern of its
    reference."""
    reference_start, reference_slice = BUSY_REFERENCE
    planned = relative_sends(busy_hits(group, reference_slice, leads, count, stream, cell)
                             + budget_track(group, reference_slice), reference_start)
    track_slice = slice_of(stimulus.tdc(cycle, start)) + max(leads) + 6
    while relative_sends(busy_hits(group, track_slice, leads, count, stream, cell)
                         + budget_track(group, track_slice), start) != planned:
        track_slice += 1
    return track_slice


def relative_sends(hits, start):
    """Send cycles of hits on idle links, counted from the send of the last one.

    A start moved by 727 ns moves every send by 100 cycles, so the links
    start a few hundred cycles before the hits.
    """
    first = min(time for _, _, time in hits)
    start += max(0, (first - start) // 727 - 3) * 727
    _, sent = stimulus.build_stimulus(hits, start, [model.Configuration()], (), 1)
    return [cycle - sent[-1] for cycle in sent]


def arrival_slice(start, cycle, group, leads, count, reference, offset):
    """The first slice whose scene starts after cycle with the arrival pattern of reference."""
    reference_start, reference_slice = reference
    planned = relative_sends(arrival_hits(group, reference_slice, leads, count)
                             + budget_track(group, reference_slice, offset), reference_start)
    oldest = max(leads) if leads is not None else model.SPAN_SLICES
    track_slice = slice_of(stimulus.tdc(cycle, start)) + oldest + 6
    while relative_sends(arrival_hits(group, track_slice, leads, count)
                         + budget_track(group, track_slice, offset), start) != planned:
        track_slice += 1
    return track_slice


def boundary_case():
    """Clean tracks behind old records that lie just before their span."""
    rng = random.Random(4495)
    start = BOUNDARY_START
    case = Case("boundary", start, [model.Configuration()], tracks=[])
    plan = []
    scenes = []

    # Case of the eight records in group 2, on side b
    add_boundary_track(case, BOUNDARY_OLD, BOUNDARY_TRACK, BOUNDARY_SLICE)
    plan.append(BOUNDARY_OLD_RINGS)
    scenes.append((len(case.tracks) - 1, 2, 4))
    cycle = stimulus.first_cycle_at(BOUNDARY_TRACK[-1][2], start) + BOUNDARY_SPACING

    for index in range(BOUNDARY_RANDOM):
        group, cell = boundary_cell(index)
        old_slice = slice_of(stimulus.tdc(cycle, start)) + 1
        last_slice = old_slice + model.SPAN_SLICES + index % 2
        hits = boundary_hits(group, 8, old_slice, rng.randint(0, 8))
        track = random_boundary_track(rng, cell, last_slice)
        add_boundary_track(case, hits, track, last_slice)
        plan.append(None)
        cycle = stimulus.first_cycle_at(max(time for _, _, time in track), start) \
            + BOUNDARY_SPACING

    # Worst-case arrival behind records of one slice, group 7 alone with an empty side b
    for index, (lead, count, old_rings) in enumerate(BOUNDARY_VARIANTS):
        group = index % model.GROUPS
        track_slice = budget_slice(start, cycle + BUDGET_LEAD)
        hits = [(number % 2, 8 * group + 7, 16 * (track_slice - lead) + 2 * number)
                for number in range(count)]
        track = budget_track(group, track_slice)
        add_boundary_track(case, hits, track, track_slice)
        plan.append(old_rings)
        scenes.append((len(case.tracks) - 1, group, 4))
        cycle = stimulus.first_cycle_at(16 * track_slice, start) + BOUNDARY_SPACING

    # Worst-case arrival behind records of three to twenty slices, and behind
    # a record before the span written in the cycle of one of the span. The
    # pass reads the record of the span, one word more than the track alone.
    for group, leads, count, reference, offset, old_rings in ARRIVAL_SCENES:
        track_slice = arrival_slice(start, cycle, group, leads, count, reference, offset)
        hits = arrival_hits(group, track_slice, leads, count)
        add_boundary_track(case, hits, budget_track(group, track_slice, offset), track_slice)
        plan.append(old_rings)
        scenes.append((len(case.tracks) - 1, group, 4 + (leads is None)))
        cycle = stimulus.first_cycle_at(16 * track_slice, start) + BOUNDARY_SPACING

    # Worst-case arrival behind records of 8 to 20 slices that come to lie
    # before the span while the dispatcher is busy with another window
    for group, leads, count, stream, cell, old_rings in BUSY_SCENES:
        track_slice = busy_slice(start, cycle, group, leads, count, stream, cell)
        hits = sorted(busy_hits(group, track_slice, leads, count, stream, cell),
                      key=lambda hit: hit[2])
        add_boundary_track(case, hits, budget_track(group, track_slice), track_slice)
        plan.append(old_rings)
        scenes.append((len(case.tracks) - 1, group, 4))
        cycle = stimulus.first_cycle_at(16 * track_slice, start) + BOUNDARY_SPACING

    case.checks.append(lambda case, result, queue: check_pass_words(case, scenes))
    case.checks.append(lambda case, result, queue: check_boundary(case, plan))
    case.status = (BOUNDARY_DROPPED, 0, 0)
    case.tail = 150
    return case


def add_boundary_track(case, hits, track, track_slice):
    add_behind_track(case, hits, track, track_slice)
    case.clean_slices.add(track_slice)


def check_boundary(case, plan):
    """With the rings of release 1.3 the tracks are as late as planned, and most random ones
    above 64.

    A planned figure of None marks a random track.
    """
    words, sent = stimulus.build_stimulus(case.hits, case.start, case.configurations,
                                          case.silences, case.tail)
    old = simulate(case, words, RTL_TIMING, head_removal=False)
    late = 0
    for (indices, track_slice, _), planned in zip(case.tracks, plan):
        dispatches = [d for d in old.dispatches if d.slice_number == track_slice & model.SLICE_MASK]
        latency = max(c for d in dispatches for c in d.out_cycles) - max(sent[i] for i in indices)
        if planned is None:
            late += latency > LATENCY_BOUND
        else:
            expect(latency == planned, case, f"slice {track_slice}: {latency} cycles with the "
                   f"rings of release 1.3, planned {planned}")
    expect(late >= BOUNDARY_LATE, case, f"{late} random tracks above {LATENCY_BOUND} cycles "
           f"with the rings of release 1.3, planned {BOUNDARY_LATE} at least")


# ---- retention --------------------------------------------------------------

# Two bursts of two-layer hits in cell 12, one every 7 ns on links 0 and 1
# in turn, so that group 1 is written in nearly every cycle, with a cell
# drift time that makes K = 62. The first burst lies in 61 slices and is
# dispatched in one pass whose span holds all of it, so the pass removes
# none of it and only the runs that leave while the dispatcher is idle
# empty the ring before the second burst. That burst starts 79 slices after
# the first ends, before the emptying, and the two together would not fit
# in the ring.
RETENTION_START    = 40000
RETENTION_VELOCITY = SLOW_VELOCITY
RETENTION_CELL     = 12
RETENTION_SLICES   = 61
RETENTION_GAP      = 79
RETENTION_SPACING  = 7
RETENTION_TRACK    = 44


class NeverIdleModel(model.SegmentFitterModel):
    """The model with a dispatcher that is never idle, so no run leaves the ring."""

    def step_runs(self, group, granted, idle, *others):
        return super().step_runs(group, granted, False, *others)


def retention_burst(first_slice):
    end = 16 * (first_slice + RETENTION_SLICES)
    return [(index % 2, RETENTION_CELL, time) for index, time in
            enumerate(range(16 * first_slice + 1, end, RETENTION_SPACING))]


def retention_case():
    """Records that only the idle departure of runs removes before a second burst."""
    start = RETENTION_START
    configuration = model.Configuration(drift_velocity=RETENTION_VELOCITY)
    case = Case("retention", start, [configuration], tracks=[])
    first = slice_of(stimulus.tdc(100, start))
    second = first + RETENTION_SLICES + RETENTION_GAP
    case.hits.extend(retention_burst(first) + retention_burst(second))

    # A clean track after the second burst's pass
    track_slice = second + 2 * RETENTION_SLICES + 20
    cell = RETENTION_TRACK
    times = relative_times(cell, 0.0, 0.0, velocity=RETENTION_VELOCITY)
    crossing = 16 * track_slice + 8 - max(time for _, time in times)
    track = [(layer, cell, crossing + time) for layer, time in times]
    add_behind_track(case, [], track, track_slice)
    case.clean_slices.add(track_slice)
    case.checks.append(check_retention)
    return case


def check_retention(case, result, queue):
    """Without the idle departure of runs the second burst overflows the ring."""
    words, _ = stimulus.build_stimulus(case.hits, case.start, case.configurations,
                                       case.silences, case.tail)
    words = list(words) + continuation(words, case.start, DRAIN_CYCLES)
    never_idle = NeverIdleModel(case.configurations, RTL_TIMING)
    for word in words:
        never_idle.step(word)
    ring_full = never_idle.result.counters.ring_full
    expect(ring_full > 0, case, f"{ring_full} hits dropped at a full ring without idle cycles")


# ---- Main -------------------------------------------------------------------

CASES = {
    "workload": workload_case,
    "latency": latency_case,
    "busy": busy_case,
    "sparse": sparse_case,
    "edges": edges_case,
    "silent": silent_case,
    "update": update_case,
    "reset": reset_case,
    "reload": reload_case,
    "maps": maps_case,
    "corners": corners_case,
    "noise": noise_case,
    "noisy": noisy_case,
    "behind": behind_case,
    "boundary": boundary_case,
    "retention": retention_case,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--directory", type=Path, default=CASE_DIRECTORY)
    arguments = parser.parse_args()
    arguments.directory.mkdir(parents=True, exist_ok=True)
    total = 0
    print(f"{'case':10s} {'cycles':>7s} {'segments':>8s} {'windows':>7s} {'dropped':>7s} "
          f"{'slices':>6s} {'arriv':>5s}")
    for name in arguments.names or CASES:
        words, expected, result, order_sensitive = produce(CASES[name](), arguments.directory)
        counters = result.counters
        total += len(words)
        print(f"{name:10s} {len(words):7d} {len(expected):8d} {len(result.dispatches):7d} "
              f"{counters.hits_dropped():7d} {counters.slices_dropped():6d} "
              f"{order_sensitive[0]:5d}")
    print(f"{'total':10s} {total:7d}")


if __name__ == "__main__":
    main()
