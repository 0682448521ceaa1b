#!/usr/bin/env python3
# ============================================================================
# generate_hit_path.py
# Stimulus and expected tile loads for the hit path bench
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import segment_fitter_model as model  # noqa: E402

LINKS         = 4
T0            = 100000
OFFSETS       = (0, 15, 0, 15)
RING_RECORDS  = 256
CYCLES        = 6000
TILE_BLOCK    = (1985, 2330)
SILENT_LINK   = 2
SILENT_CYCLES = (1000, 1200)
RING_GROUP    = 5


def tdc(cycle):
    return T0 + (727 * cycle) // 100


# ---- Scenario ---------------------------------------------------------------

def scenario(straddle):
    """Hits as (cycle, link, cell, time before tdc)."""
    hits = []

    # Isolated clean track for the latency figures. Its raw time is 15 ns
    # into a slice, so that all four corrected times share that slice.
    for link, cell in enumerate((20, 20, 20, 21)):
        hits.append((202, link, cell, 13))

    # tracks on four links, some across group borders
    tracks = [(300, 3), (330, 6), (360, 7), (395, 14), (430, 30), (470, 46),
              (520, 55), (560, 61), (600, 8), (640, 22), (700, 38)]
    for cycle, cell in tracks:
        for link in range(LINKS):
            hits.append((cycle + link % 2, link, min(63, cell + link // 2), 2 + link))

    # Two tracks close in time on both sides of a group border. Windows 6
    # and 7 then hold two records of one layer from two groups, which the
    # dispatcher puts into slots in read order, not in arrival order.
    if straddle:
        for link in range(LINKS):
            hits.append((750, link, 7, 1))
            hits.append((753, link, 8, 2))

    # layer 2 silent: tracks on layers 0, 1 and 3 only
    for cycle, cell in ((1100, 12), (1130, 44)):
        for link in (0, 1, 3):
            hits.append((cycle, link, cell, 4))

    # sixteen and more hits for group 0 ahead of a group 3 track in the same slices
    for step in range(10):
        for link in range(LINKS):
            hits.append((1500 + step, link, (3 * step + link) % 8, 2))
    for link in range(LINKS):
        hits.append((1510, link, 26 + (link == 3), 1))

    # a track over six windows occupies every tile before the hold
    for link in range(LINKS):
        hits.append((1960, link, 30 + link, 2))

    # group 5 ring overfilled while the tiles are held
    for step in range(300):
        cycle = 2000 + step
        hits.append((cycle, step % 4, 40 + (step // 4) % 8, 1))

    # a few tracks after the tiles are free again
    for cycle, cell in ((2700, 17), (3000, 33), (4400, 50), (4500, 2)):
        for link in range(LINKS):
            hits.append((cycle, link, cell + (link == 3), 2))
    return hits


def link_words(hits):
    """Per cycle and link (valid, word), markers on every idle cycle."""
    per_link = [dict() for _ in range(LINKS)]
    for cycle, link, cell, early in hits:
        assert cycle not in per_link[link], (cycle, link)
        per_link[link][cycle] = (cell, tdc(cycle) - early)
    stimulus = []
    for cycle in range(CYCLES):
        words = []
        for link in range(LINKS):
            if link == SILENT_LINK and SILENT_CYCLES[0] <= cycle < SILENT_CYCLES[1]:
                words.append((0, 0))
            elif cycle in per_link[link]:
                cell, raw = per_link[link][cycle]
                words.append((1, model.hit_word(link, cell, raw)))
            else:
                pending = [raw for c, (_, raw) in per_link[link].items() if c > cycle]
                marker = min([tdc(cycle)] + pending[:1])
                words.append((1, model.marker_word(marker)))
        stimulus.append(words)
    return stimulus


# ---- Reference ----------------------------------------------------------------

def reference(hits, stimulus):
    """Register-file image of every window that the model closes with a new hit."""
    configuration = model.Configuration(offsets=OFFSETS)
    block = model.SegmentFitterModel([configuration])
    silent_cycles = set()
    for cycle, words in enumerate(stimulus):
        if any(block.silent()):
            silent_cycles.add(cycle)
        block.step(words)
    result = block.result
    slice_of_close = {cycle: slice_number for slice_number, cycle in result.closes.items()}

    # arrival order is word order on the ports: cycle, then link
    arrivals = []
    held = []
    for cycle, link, cell, early in sorted(hits, key=lambda hit: (hit[0], hit[1])):
        time = tdc(cycle) - early - OFFSETS[link]
        if cell // 8 == RING_GROUP and TILE_BLOCK[0] <= cycle < TILE_BLOCK[1]:
            held.append(len(arrivals))
        arrivals.append((link, cell, time))
    # the ring of the held group is empty when the tiles are held
    group_hits = held
    dropped = set(group_hits[RING_RECORDS:])

    loads = []
    for close_cycle in sorted(slice_of_close):
        # the model counts slices modulo 2^13, the hit times here are not wrapped
        slice_number = slice_of_close[close_cycle]
        estimate = tdc(close_cycle) // model.SLICE_NS
        slice_number += 8192 * round((estimate - slice_number) / 8192)
        new_hits = [hit for n, hit in enumerate(arrivals)
                    if hit[2] >> 4 == slice_number and n not in dropped]
        if not new_hits:
            continue
        span_start = (slice_number - (model.SPAN_SLICES - 1)) * model.SLICE_NS
        windows = sorted({window for _, cell, _ in new_hits
                          for window in range(cell - 2, cell + 1) if 0 <= window < model.WINDOWS})
        for window in windows:
            records = [(link, cell, time - span_start)
                       for n, (link, cell, time) in enumerate(arrivals)
                       if n not in dropped and window <= cell <= window + 2
                       and span_start <= time < span_start + 1024]
            layers, overflow = model.register_file(records, window)
            # a layer fed by both groups of a pass is loaded in read order
            straddle = any(len({cell // 8 for link, cell, _ in records if link == layer}) > 1
                           for layer in range(model.LAYERS))
            image = [0] * 32
            for layer, entries in enumerate(layers):
                for slot, entry in enumerate(entries):
                    image[8 * layer + slot] = ((1 << 15) | (layer << 13)
                                               | (entry.cell_in_window << 11) | entry.tile_time)
            silent = int(close_cycle in silent_cycles)
            loads.append((slice_number % 8192, window, silent, int(overflow), image, int(straddle)))
    return loads, len(dropped), result


# ---- Files ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected entry")
    parser.add_argument("--straddle", action="store_true", help="add the two-group slot-order case")
    arguments = parser.parse_args()

    hits = scenario(arguments.straddle)
    stimulus = link_words(hits)
    loads, dropped, result = reference(hits, stimulus)
    assert result.counters.late_hits == 0, "the scenario has late hits"
    assert result.counters.buffer_full == 0, "the scenario fills a link buffer"
    if arguments.corrupt:
        slice_number, window, silent, overflow, image, straddle = loads[0]
        image[0] ^= 1
        loads[0] = (slice_number, window, silent, overflow, image, straddle)

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "stim.hex"), "w") as handle:
        for cycle, words in enumerate(stimulus):
            block = int(TILE_BLOCK[0] <= cycle < TILE_BLOCK[1])
            line = block << 132
            for link, (valid, data) in enumerate(words):
                line |= ((valid << 32) | data) << (33 * link)
            handle.write(f"{line:034x}\n")
    with open(os.path.join(arguments.out, "expect.hex"), "w") as handle:
        for slice_number, window, silent, overflow, image, straddle in loads:
            line = (straddle << 533) | (slice_number << 8) | (window << 2) | (silent << 1) | overflow
            for address, entry in enumerate(image):
                line |= entry << (21 + 16 * address)
            handle.write(f"{line:134x}\n".replace(" ", "0"))
    with open(os.path.join(arguments.out, "setup.hex"), "w") as handle:
        offsets = sum(offset << (4 * link) for link, offset in enumerate(OFFSETS))
        handle.write(f"{CYCLES:08x}\n{len(loads):08x}\n{dropped:08x}\n{offsets:08x}\n")
    print(f"{CYCLES} cycles, {len(loads)} windows, {dropped} ring drops, "
          f"{len(result.closes)} slices closed, model counters {result.counters}")


if __name__ == "__main__":
    main()
