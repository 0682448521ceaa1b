# ============================================================================
# stimulus.py
# Synthetic tracks, link word streams and case files
# ============================================================================

from pathlib import Path

import segment_fitter_model as model

# ---- Time and geometry in physical units ------------------------------------

CYCLE_NUMERATOR   = 727
CYCLE_DENOMINATOR = 100
PITCH_MM          = 42.0
LAYER_PITCH_MM    = 13.0


def tdc(cycle, start):
    """Unwrapped TDC time (ns) at a stimulus cycle."""
    return start + (CYCLE_NUMERATOR * cycle) // CYCLE_DENOMINATOR


def first_cycle_at(time, start):
    """First cycle whose TDC time is at or after time."""
    cycle = max(0, ((time - start) * CYCLE_DENOMINATOR) // CYCLE_NUMERATOR - 1)
    while tdc(cycle, start) < time:
        cycle += 1
    return cycle


def velocity_mm_per_ns(drift_velocity):
    return drift_velocity / (1 << 19)


def layer_height_mm(layer):
    return (layer - 1.5) * LAYER_PITCH_MM


def wire_mm(layer, cell):
    return cell * PITCH_MM + (PITCH_MM / 2 if layer % 2 else 0.0)


def track_hits(position_mm, slope, crossing_ns, drift_velocity, layers=range(model.LAYERS)):
    """Hits (layer, cell, time) of a straight track, or None if it leaves the chamber.

    position_mm is the track position at the middle height, on the axis where
    the wire of cell c in layer 0 is at 42c mm.
    """
    speed = velocity_mm_per_ns(drift_velocity)
    hits = []
    for layer in layers:
        x = position_mm + slope * layer_height_mm(layer)
        cell = round((x - wire_mm(layer, 0)) / PITCH_MM)
        if not 0 <= cell < model.CELLS:
            return None
        drift = abs(x - wire_mm(layer, cell)) / speed
        hits.append((layer, cell, crossing_ns + round(drift)))
    return hits


def truth(position_mm, slope, crossing_ns, window):
    """Ideal segment fields of a track seen in a window."""
    return {
        "position": (position_mm - PITCH_MM * (window + 1)) * 16,
        "slope": slope * 1024,
        "crossing": crossing_ns * 8,
    }


# ---- Link word streams ------------------------------------------------------

def build_stimulus(hits, start, configurations, silences=(), tail=600, length=None):
    """Per-cycle link words for hits given as (layer, cell, corrected time).

    A hit is sent at the first cycle whose TDC time reaches its raw time, or
    later if its link is busy. silences holds (link, first cycle, end cycle)
    intervals without words. Returns the words and the send cycle of each hit.
    """
    queues = [[] for _ in range(model.LAYERS)]
    for index, (layer, cell, time) in enumerate(hits):
        approximate = first_cycle_at(time, start)
        offset = model.configuration_at(configurations, approximate).offsets[layer]
        queues[layer].append((time + offset, cell, index))
    for queue in queues:
        queue.sort()

    last_raw = max((queue[-1][0] for queue in queues if queue), default=start)
    if length is None:
        length = first_cycle_at(last_raw, start) + tail
    sent = [None] * len(hits)
    positions = [0] * model.LAYERS
    words = []
    for cycle in range(length):
        now = tdc(cycle, start)
        cycle_words = []
        for link in range(model.LAYERS):
            if any(link == silent and first <= cycle < end for silent, first, end in silences):
                cycle_words.append((0, 0))
                continue
            queue = queues[link]
            position = positions[link]
            if position < len(queue) and queue[position][0] <= now:
                raw, cell, index = queue[position]
                cycle_words.append((1, model.hit_word(link, cell, raw)))
                sent[index] = cycle
                positions[link] += 1
            else:
                pending = queue[position][0] if position < len(queue) else now
                cycle_words.append((1, model.marker_word(min(now, pending))))
        words.append(tuple(cycle_words))
    if any(cycle is None for cycle in sent):
        raise ValueError("stimulus too short for its hits")
    return words, sent


# ---- Case files -------------------------------------------------------------

STIMULUS_DIGITS = 33
CONFIG_DIGITS   = 20
EXPECT_DIGITS   = 24
TRACK_DIGITS    = 24
COUNT_DIGITS    = 8


def encode_cycle(words):
    value = 0
    for link, (valid, data) in enumerate(words):
        value |= ((valid << 32) | data) << (33 * link)
    return value


def decode_cycle(value):
    return tuple(((value >> (33 * link + 32)) & 1, (value >> (33 * link)) & 0xFFFFFFFF)
                 for link in range(model.LAYERS))


def encode_configuration(configuration):
    offsets = sum(offset << (4 * layer) for layer, offset in enumerate(configuration.offsets))
    return (configuration.cycle << 48) | (configuration.drift_velocity << 32) \
        | (offsets << 16) | configuration.chi2_cut


def decode_configuration(value):
    offsets = tuple((value >> (16 + 4 * layer)) & 0xF for layer in range(model.LAYERS))
    return model.Configuration(value >> 48, (value >> 32) & 0xFFFF, offsets, value & 0xFFFF)


def write_lines(path, values, digits):
    Path(path).write_text("".join(f"{value:0{digits}x}\n" for value in values))


def read_lines(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def write_case(directory, name, words, configurations, expected, tracks=None, status=None,
               counts=None):
    base = Path(directory) / name
    write_lines(f"{base}.stim.hex", [encode_cycle(cycle) for cycle in words], STIMULUS_DIGITS)
    write_lines(f"{base}.config.hex", [encode_configuration(c) for c in configurations],
                CONFIG_DIGITS)
    lines = [len(expected)] + [(count << 80) | word for count, word in expected]
    write_lines(f"{base}.expect.hex", lines, EXPECT_DIGITS)
    if tracks is not None:
        write_lines(f"{base}.track.hex", [(cycle << 64) | (count << 32) | bound
                                          for cycle, count, bound in tracks], TRACK_DIGITS)
    if status is not None:
        hits, slices, silent = status
        write_lines(f"{base}.status.hex", [(hits << 8) | (slices << 4) | silent], 4)
    if counts is not None:
        write_lines(f"{base}.count.hex", counts, COUNT_DIGITS)


def start_of(words):
    """T0 of a stimulus: every marker of the first cycle carries tdc(0) unless a hit is due."""
    return max(data & model.TIME_MASK for valid, data in words[0] if valid and not data >> 31)


def read_case(directory, name):
    base = Path(directory) / name
    words = [decode_cycle(value) for value in read_lines(f"{base}.stim.hex")]
    configurations = [decode_configuration(value) for value in read_lines(f"{base}.config.hex")]
    lines = read_lines(f"{base}.expect.hex")
    expected = [(line >> 80, line & ((1 << 80) - 1)) for line in lines[1:]]
    if lines[0] != len(expected):
        raise ValueError(f"{name}: expect count {lines[0]} but {len(expected)} lines")
    return words, configurations, expected
