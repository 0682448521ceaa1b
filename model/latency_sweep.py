#!/usr/bin/env python3
# ============================================================================
# latency_sweep.py
# Worst-case latency of isolated clean tracks
# ============================================================================

import argparse
import dataclasses
import itertools
import random
import sys
from multiprocessing import Pool
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import generate_cases  # noqa: E402
import segment_fitter_model as model  # noqa: E402
import stimulus  # noqa: E402

START         = 40000
TAIL_CYCLES   = 160
CELLS         = {"one group": 12, "group boundary": 8}
SHAPES        = ((0.5, 0.02), (3.0, 0.2), (9.0, 0.2))
CROSSING_NS   = 128
BUNCHED_TRIES = 3000


# ---- Sweep points -----------------------------------------------------------

def offset_sets():
    """The 16 corners of 0 and 15 ns, the offsets 0, 15, 7 and 3, and 8 random sets."""
    sets = [tuple(15 * bit for bit in bits) for bits in itertools.product((0, 1), repeat=4)]
    sets.append((0, 15, 7, 3))
    rng = random.Random(5)
    sets += [tuple(rng.randrange(16) for _ in range(model.LAYERS)) for _ in range(8)]
    return sets


def drift_patterns(cell, count):
    """Drift times of tracks in one cell, from nearly equal to some 360 ns apart."""
    rng = random.Random(cell)
    patterns = []
    while len(patterns) < count:
        shift, slope = SHAPES[len(patterns) % len(SHAPES)]
        times = generate_cases.relative_times(cell, rng.uniform(-shift, shift),
                                              rng.uniform(-slope, slope))
        if times is not None:
            patterns.append(tuple(times))
    return patterns


def points(patterns, timing):
    base = 16 * (stimulus.tdc(60, START) // 16)
    for kind, cell in CELLS.items():
        for times in drift_patterns(cell, patterns):
            for offsets in offset_sets():
                for shift in range(CROSSING_NS):
                    yield kind, cell, times, offsets, base + shift, timing
    yield from bunched_points(timing)


def bunched_points(timing):
    """Tracks in four slices whose last three hits reach the link ports together.

    Three records of one group then write one after another, and each holds
    the close of its own slice, which the patterns above rarely produce.
    """
    rng = random.Random(77)
    base = 16 * (stimulus.tdc(60, START) // 16)
    for kind, cell in CELLS.items():
        for _ in range(BUNCHED_TRIES):
            times = generate_cases.relative_times(cell, rng.uniform(-9.0, 9.0),
                                                  rng.uniform(-0.2, 0.2))
            if times is None:
                continue
            for offsets in offset_sets():
                raw = sorted(time + offsets[layer] for layer, time in times)
                if raw[3] - raw[1] > 8:
                    continue
                for shift in range(CROSSING_NS):
                    if len({(base + shift + time) // model.SLICE_NS for _, time in times}) == 4:
                        yield kind, cell, tuple(times), offsets, base + shift, timing


# ---- One track --------------------------------------------------------------

def measure(point):
    """Cycles from the last hit word at the link ports to the last segment."""
    kind, cell, times, offsets, crossing, timing = point
    hits = [(layer, cell, crossing + time) for layer, time in times]
    configurations = [model.Configuration(offsets=offsets)]
    words, sent = stimulus.build_stimulus(hits, START, configurations, (), TAIL_CYCLES)
    result = model.run(words, configurations, timing)
    dispatches = result.dispatches
    if len(dispatches) != 3 or any(len(d.segments) != 2 for d in dispatches):
        return None
    last = max(sent)
    latency = max(c for d in dispatches for c in d.out_cycles) - last
    slices = len({(crossing + time) // model.SLICE_NS for _, time in times})
    return latency, slices, kind, (offsets, times, cell, crossing)


# ---- Tracks after an early dispatch -----------------------------------------

EARLY_SHAPES  = 8
EARLY_OFFSETS = ((0, 0, 0, 0), (15, 0, 0, 0), (0, 15, 7, 3), (0, 15, 15, 15))
EARLY_LEADS   = (0, 1, 3)


def early_shapes(cell, count):
    """Drift times of tracks whose last hit comes two to six slices after the others."""
    rng = random.Random(100 + cell)
    shapes = []
    while len(shapes) < count:
        times = generate_cases.relative_times(cell, rng.uniform(-18.0, 18.0),
                                              rng.uniform(-0.4, 0.4))
        if times is None:
            continue
        ordered = sorted(time for _, time in times)
        if 32 <= ordered[3] - ordered[2] <= 96:
            shapes.append(tuple(times))
    return shapes


def early_points(timing):
    """A noise hit on the last layer of a track, in one of its cells, before its other hits."""
    base = 16 * (stimulus.tdc(60, START) // 16)
    for kind, cell in CELLS.items():
        for times in early_shapes(cell, EARLY_SHAPES):
            last_layer = max(times, key=lambda item: item[1])[0]
            for offsets in EARLY_OFFSETS:
                for shift in range(0, CROSSING_NS, 8):
                    for lead in EARLY_LEADS:
                        for noise_cell in (cell - 1, cell):
                            yield kind, cell, times, offsets, base + shift, timing, \
                                (last_layer, noise_cell, lead)


def measure_early(point):
    """Cycles from the track's last hit word to the last segment of the dispatch after it."""
    kind, cell, times, offsets, crossing, timing, noise = point
    last_layer, noise_cell, lead = noise
    hits = [(layer, cell, crossing + time) for layer, time in times]
    others = [crossing + time for layer, time in times if layer != last_layer]
    noise_time = 16 * ((min(others) // 16) - lead) + 5
    hits.append((last_layer, noise_cell, noise_time))
    configurations = [model.Configuration(offsets=offsets)]
    words, sent = stimulus.build_stimulus(hits, START, configurations, (), TAIL_CYCLES)
    result = model.run(words, configurations, timing)
    last_time = max(crossing + time for _, time in times)
    last_slice = last_time // model.SLICE_NS
    early = [d for d in result.dispatches if d.slice_number < last_slice]
    after = [d for d in result.dispatches if d.slice_number >= last_slice]
    if not early or not after or any(not d.segments for d in after):
        return None
    first_after = min(d.slice_number for d in after)
    repaired = [d for d in after if d.slice_number == first_after]
    if not any(model.decode_segment(d.segments[0])["layer_mask"] == 15 for d in repaired):
        return None
    latency = max(c for d in repaired for c in d.out_cycles) - sent[times.index(
        max(times, key=lambda item: item[1]))]
    return latency, first_after - last_slice, kind, (offsets, times, cell, crossing, noise)


def early_sweep(timing, jobs):
    worst = None
    runs = 0
    skipped = 0
    with Pool(jobs) as pool:
        for found in pool.imap_unordered(measure_early, early_points(timing), chunksize=16):
            if found is None:
                skipped += 1
                continue
            runs += 1
            if worst is None or found[0] > worst[0]:
                worst = found
    print(f"timing {timing}")
    print(f"{runs} runs with an early dispatch, {skipped} without one or without a four-hit "
          f"segment after the last hit")
    latency, delay, kind, track = worst
    print(f"worst case {latency} cycles, dispatch {delay} slices after the last hit's slice, "
          f"{kind}, {track}")
    return 0


# ---- Worst-case arrival behind old records ----------------------------------

# Start and track slice of each arrival phase. The track arrives 1 or 2 ns
# after the start of its slice, and the phases differ in the cycles in which
# the slices before it close.
BEHIND_PHASES = ((30000, 1948), (30000, 1949), (30001, 1954))
BEHIND_GROUP  = 1
BEHIND_LEADS  = range(64, 71)
BEHIND_WIDTHS = range(1, 5)
BEHIND_COUNTS = range(1, 9)


def behind_points(timing, counts, widths):
    """Old records in 1 to 4 distinct slices of s - 64 to s - 70, each slice with a count."""
    for start, track_slice in BEHIND_PHASES:
        for width in widths:
            for leads in itertools.combinations(BEHIND_LEADS, width):
                for numbers in itertools.product(counts, repeat=width):
                    yield timing, start, track_slice, leads, numbers


def behind_hits(track_slice, leads, numbers):
    """Old hits on layers 0 and 1 of cell 8g+7, oldest slice first, and the budget track."""
    old = []
    for lead, number in sorted(zip(leads, numbers), reverse=True):
        old += [(index % 2, 8 * BEHIND_GROUP + 7, 16 * (track_slice - lead) + 2 * index)
                for index in range(number)]
    return old, generate_cases.budget_track(BEHIND_GROUP, track_slice)


def measure_behind(point):
    timing, start, track_slice, leads, numbers = point
    old, track = behind_hits(track_slice, leads, numbers)
    configurations = [model.Configuration()]
    words, sent = stimulus.build_stimulus(old + track, start, configurations, (), 10)
    words = list(words) + generate_cases.continuation(words, start, 150)
    result = model.run(words, configurations, timing)
    dispatches = [d for d in result.dispatches if d.slice_number == track_slice]
    if len(dispatches) != 3 or any(len(d.segments) != 2 for d in dispatches):
        return None
    latency = max(c for d in dispatches for c in d.out_cycles) - max(sent[len(old):])
    return latency, (start, track_slice), leads, numbers


def behind_sweep(timing, jobs, counts, widths):
    worst = {}
    skipped = 0
    with Pool(jobs) as pool:
        for found in pool.imap_unordered(measure_behind, behind_points(timing, counts, widths),
                                         chunksize=64):
            if found is None:
                skipped += 1
                continue
            width = len(found[2])
            if width not in worst or found[0] > worst[width][0]:
                worst[width] = found
    print(f"timing {timing}, {len(counts)} counts a slice")
    for width, (latency, (start, track_slice), leads, numbers) in sorted(worst.items()):
        pattern = ", ".join(f"{number} of s-{lead}" for lead, number in zip(leads, numbers))
        print(f"{width} slices  {latency:3d}  T0 {start} ns, s = {track_slice}: {pattern}")
    print(f"worst case {max(found[0] for found in worst.values())} cycles, "
          f"{skipped} tracks without six segments")
    return 0


# ---- Old records while another window keeps the dispatcher busy -------------

# Cells of the other hits: windows of group 0 (cells 0, 5 and 7) read groups
# 0 and 1, cell 17 reads groups 1 and 2, and cell 63 reads group 7 alone.
BUSY_PHASE        = (27092, 1949)
BUSY_CELLS        = (0, 5, 7, 17, 63)
BUSY_OLD_SLICES   = (4, 8, 12, 20)
BUSY_PER_SLICE    = (1, 2)
BUSY_STREAM_ENDS  = range(22, 50, 2)
BUSY_STREAM_HITS  = 29


def busy_points(timing):
    """Old records of cell 15 before the span, with one hit a slice in another cell."""
    for cell in BUSY_CELLS:
        for slices in BUSY_OLD_SLICES:
            for per_slice in BUSY_PER_SLICE:
                for end in BUSY_STREAM_ENDS:
                    yield timing, cell, slices, per_slice, end


def busy_latency(timing, hits, track, track_slice):
    """Latency of the track and whether the dispatcher is busy as its last hit arrives."""
    start = BUSY_PHASE[0]
    configurations = [model.Configuration()]
    hits = sorted(hits, key=lambda hit: hit[2])
    words, sent = stimulus.build_stimulus(hits + track, start, configurations, (), 150)
    words = list(words) + generate_cases.continuation(words, start, 300)
    fitter = model.SegmentFitterModel(configurations, timing)
    last = max(sent[len(hits):])
    busy = False
    for cycle, word in enumerate(words):
        fitter.step(word)
        if cycle == last:
            busy = bool(fitter.queue) or fitter.select is not None or fitter.reader is not None
    dispatches = [d for d in fitter.result.dispatches if d.slice_number == track_slice]
    return max(c for d in dispatches for c in d.out_cycles) - last, busy


def measure_busy(point):
    timing, cell, slices, per_slice, end = point
    track_slice = BUSY_PHASE[1]
    track = generate_cases.budget_track(1, track_slice)
    old = [(index % 2, 15, 16 * (track_slice - 64 - lead) + 1 + 4 * index)
           for lead in range(slices) for index in range(per_slice)]
    stream = [(lead % 2, cell, 16 * (track_slice - lead) + 3)
              for lead in range(end, end + BUSY_STREAM_HITS)]
    together, busy = busy_latency(timing, old + stream, track, track_slice)
    old_alone, _ = busy_latency(timing, old, track, track_slice)
    stream_alone, _ = busy_latency(timing, stream, track, track_slice)
    return together, old_alone, stream_alone, busy, (cell, slices, per_slice, end)


def busy_sweep(timing, jobs):
    """Cost of the old records beyond the larger of their own and the other hits' latency."""
    runs = 0
    contended = 0
    worst = None
    with Pool(jobs) as pool:
        for found in pool.imap_unordered(measure_busy, busy_points(timing), chunksize=4):
            together, old_alone, stream_alone, busy, scene = found
            runs += 1
            if busy or stream_alone > generate_cases.LATENCY_BOUND:
                contended += 1
                continue
            cost = together - max(old_alone, stream_alone)
            if worst is None or cost > worst[0]:
                worst = (cost, together, scene)
    print(f"timing {timing}")
    print(f"{runs} runs, {contended} with the dispatcher busy as the track's last hit arrives "
          f"or the other hits alone above {generate_cases.LATENCY_BOUND} cycles")
    cost, together, (cell, slices, per_slice, end) = worst
    print(f"largest cost of the old records in the other {runs - contended} runs: {cost} cycles "
          f"({together} in all), cell {cell}, {per_slice} records in each of {slices} slices, "
          f"other hits up to s-{end}")
    return 0


# ---- Main -------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Worst-case latency of isolated clean tracks.")
    parser.add_argument("--patterns", type=int, default=12, help="drift patterns per cell")
    parser.add_argument("--corner", type=int, default=0,
                        help="index into the timing corners of generate_cases.py")
    parser.add_argument("--fit-depth", type=int,
                        help="cycles of the register-file read and the fit pipeline, "
                             "in place of the corner's own")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--early", action="store_true",
                        help="tracks whose window a noise hit dispatched before the last hit")
    parser.add_argument("--behind", action="store_true",
                        help="the worst-case arrival behind old records of up to four slices")
    parser.add_argument("--busy", action="store_true",
                        help="the worst-case arrival behind old records while another window "
                             "keeps the dispatcher busy")
    parser.add_argument("--counts", type=int, nargs="+", default=list(BEHIND_COUNTS),
                        help="records a slice, for --behind")
    parser.add_argument("--widths", type=int, nargs="+", default=list(BEHIND_WIDTHS),
                        help="distinct slices of old records, for --behind")
    args = parser.parse_args()

    timing = generate_cases.TIMING_CORNERS[args.corner]
    if args.fit_depth is not None:
        timing = dataclasses.replace(timing, fit_depth=args.fit_depth)
    if args.early:
        return early_sweep(timing, args.jobs)
    if args.behind:
        return behind_sweep(timing, args.jobs, args.counts, args.widths)
    if args.busy:
        return busy_sweep(timing, args.jobs)
    worst = {}
    skipped = 0
    with Pool(args.jobs) as pool:
        for found in pool.imap_unordered(measure, points(args.patterns, timing), chunksize=64):
            if found is None:
                skipped += 1
                continue
            latency, slices, kind, track = found
            key = (slices, kind)
            if key not in worst or latency > worst[key][0]:
                worst[key] = (latency, track)

    print(f"timing {timing}")
    for (slices, kind), (latency, track) in sorted(worst.items()):
        print(f"{slices} slices  {kind:15s}  {latency:3d}  {track}")
    print(f"worst case {max(latency for latency, _ in worst.values())} cycles, "
          f"{skipped} tracks without six segments")
    return 0


if __name__ == "__main__":
    sys.exit(main())
