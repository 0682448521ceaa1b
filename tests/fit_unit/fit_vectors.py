#!/usr/bin/env python3
# ============================================================================
# fit_vectors.py
# Writes fit unit test vectors from the reference model
# ============================================================================

"""Write fit unit vectors, one hex line per candidate.

Usage: python3 tests/fit_unit/fit_vectors.py OUTPUT [COUNT] [SEED]

Line layout (176 bits, most significant first): layer mask (4), lateralities
by layer (4), drift velocity (16), cell time (16), entries of layers 3 to 0
(4 x 16), fitted and in range (8), chi-square (16), position (16), slope (16),
crossing time T modulo 2^16 (16).
"""

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import segment_fitter_model as model

TILE_TIME_MAX = 1023


# ---- One candidate ----------------------------------------------------------
def random_offset(rng):
    """Random candidate with its crossing offset u, or None without a fit."""
    pattern = rng.choice(model.PATTERNS)
    code = rng.randrange(1 << len(pattern))
    table = model.coefficients(pattern, code)
    if table is None:
        return None
    cells = [rng.randrange(3) for _ in range(4)]
    times = [rng.randrange(TILE_TIME_MAX + 1) for _ in range(4)]
    velocity = rng.getrandbits(16)
    signs = model.laterality_signs(code, len(pattern))
    observations = [model.wire_position(layer, cells[layer]) + sign *
                    model.drift_distance(times[layer], velocity)
                    for layer, sign in zip(pattern, signs)]
    offset = model.rha(sum(c * y for c, y in zip(table[2], observations)), 1 << 12)
    return pattern, code, cells, times, velocity, offset


def candidate_line(pattern, code, cells, times, velocity, cell_time, stuffing):
    """Hex line of one candidate. cells and times are per layer (absent layers unused)."""
    entries = [model.Entry(layer, cells[layer], times[layer], True) for layer in pattern]
    fit = model.fit_candidate(entries, code, velocity, cell_time)
    lateralities = 0
    for index, layer in enumerate(pattern):
        lateralities |= ((code >> index) & 1) << layer
    mask = sum(1 << layer for layer in pattern)
    word = (mask << 4) | lateralities
    word = (word << 16) | velocity
    word = (word << 16) | cell_time
    for layer in (3, 2, 1, 0):
        if layer in pattern:
            entry = (1 << 15) | (layer << 13) | (cells[layer] << 11) | times[layer]
        else:
            entry = stuffing[layer]
        word = (word << 16) | entry
    status = (2 if fit.fitted else 0) | (1 if fit.fitted and fit.accepted_range else 0)
    word = (word << 8) | status
    word = (word << 16) | fit.chi2
    word = (word << 16) | model.to_unsigned(fit.position, 16)
    word = (word << 16) | model.to_unsigned(fit.slope, 14)
    word = (word << 16) | model.to_unsigned(fit.crossing, 16)
    return f"{word:044x}", fit, entries


def drift_times(fit, entries):
    return [16 * entry.tile_time - 2 * fit.crossing for entry in entries]


# ---- Tracks -----------------------------------------------------------------
def track_hits(rng, pattern, velocity):
    """Tile times, cells and laterality code of a straight track through the window."""
    position = rng.uniform(-0.5, 1.5) * model.CELL_PITCH
    slope = rng.uniform(-1.0, 1.0) * model.CELL_PITCH / 8
    start = rng.uniform(0, 600)
    cells = [0, 0, 0, 0]
    times = [0, 0, 0, 0]
    code = 0
    for index, layer in enumerate(pattern):
        x = position + slope * model.height(layer)
        stagger = model.STAGGER if layer % 2 else 0
        cell = min(2, max(0, round((x - stagger) / model.CELL_PITCH) + 1))
        wire = model.wire_position(layer, cell)
        distance = abs(x - wire)
        if x >= wire:
            code |= 1 << index
        drift = distance * 2048 / max(velocity, 1)
        cells[layer] = cell
        times[layer] = max(0, min(TILE_TIME_MAX, int(round(start + drift))))
    return cells, times, code


def main():
    output = pathlib.Path(sys.argv[1])
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 20000
    rng = random.Random(int(sys.argv[3]) if len(sys.argv) > 3 else 1)
    lines = []
    tally = {"fitted": 0, "in range": 0, "early edge": 0, "late edge": 0, "chi2 saturated": 0,
             "slope saturated": 0, "qs -4096": 0, "T half": 0, "T near half": 0}

    def add(pattern, code, cells, times, velocity, cell_time):
        stuffing = [rng.getrandbits(16) for _ in range(4)]
        line, fit, entries = candidate_line(pattern, code, cells, times, velocity, cell_time,
                                            stuffing)
        lines.append(line)
        if fit.fitted:
            tally["fitted"] += 1
            tally["in range"] += fit.accepted_range
            drifts = drift_times(fit, entries)
            tally["early edge"] += min(drifts) in (-1, 0)
            tally["late edge"] += max(drifts) in (cell_time, cell_time + 1)
            tally["chi2 saturated"] += fit.chi2 == model.CHI2_MAX
            tally["slope saturated"] += fit.slope in (-8192, 8191)
        return fit, entries

    velocities = [0x0001, 0xFFFF, model.DEFAULT_DRIFT_VELOCITY, 0x8000, 0x0100]

    # Every pattern and laterality code at extreme and nominal settings
    for pattern in model.PATTERNS:
        for code in range(1 << len(pattern)):
            for velocity in velocities:
                for cell_time in (model.cell_time(velocity), 65535, 0, 1):
                    for times in ([0] * 4, [TILE_TIME_MAX] * 4, None, None):
                        cells = [rng.randrange(3) for _ in range(4)]
                        if times is None:
                            times = [rng.randrange(TILE_TIME_MAX + 1) for _ in range(4)]
                        add(pattern, code, cells, times, velocity, cell_time)

    # Extreme observations for saturation of slope and chi-square
    for pattern in model.PATTERNS:
        for code in range(1 << len(pattern)):
            for _ in range(40):
                cells = [rng.choice((0, 2)) for _ in range(4)]
                times = [rng.choice((0, TILE_TIME_MAX, rng.randrange(1024))) for _ in range(4)]
                velocity = rng.choice((0xFFFF, 0xF000, rng.getrandbits(16) | 1))
                add(pattern, code, cells, times, velocity,
                    rng.choice((model.cell_time(velocity), 65535)))

    # Drift times at 0 and at the cell time, found by nudging one hit of a track
    edges = 0
    attempts = 0
    while edges < 3000 and attempts < 400000:
        attempts += 1
        pattern = rng.choice(model.PATTERNS)
        velocity = rng.choice((model.DEFAULT_DRIFT_VELOCITY, rng.randrange(0x2000, 0x10000)))
        cell_time = model.cell_time(velocity)
        cells, times, code = track_hits(rng, pattern, velocity)
        table = model.coefficients(pattern, code)
        if table is None:
            continue
        entries = [model.Entry(layer, cells[layer], times[layer], True) for layer in pattern]
        fit = model.fit_candidate(entries, code, velocity, cell_time)
        drifts = drift_times(fit, entries)
        index = rng.randrange(len(pattern))
        target = 0 if rng.random() < 0.5 else cell_time
        # Moving one hit by one ns moves its own drift time by about 16 units
        # minus what the fit moves T, so a few nudges reach the edge.
        layer = pattern[index]
        for _ in range(6):
            step = (target - drifts[index]) // 14
            if step == 0:
                break
            times[layer] = max(0, min(TILE_TIME_MAX, times[layer] + step))
            entries = [model.Entry(l, cells[l], times[l], True) for l in pattern]
            fit = model.fit_candidate(entries, code, velocity, cell_time)
            drifts = drift_times(fit, entries)
        for nudge in (-2, -1, 0, 1, 2):
            trial = list(times)
            trial[layer] = max(0, min(TILE_TIME_MAX, trial[layer] + nudge))
            entries = [model.Entry(l, cells[l], trial[l], True) for l in pattern]
            fit = model.fit_candidate(entries, code, velocity, cell_time)
            drifts = drift_times(fit, entries)
            if min(drifts) in (-1, 0) or max(drifts) in (cell_time, cell_time + 1):
                add(pattern, code, cells, trial, velocity, cell_time)
                edges += 1

    # Chi-square scaled residual of exactly -4096 and +4096
    for code in range(1, 15):
        normal, scale = model.chi2_vector(code)
        found = 0
        for _ in range(20000):
            if found >= 4:
                break
            cells = [rng.randrange(3) for _ in range(4)]
            times = [rng.randrange(1024) for _ in range(4)]
            velocity = rng.getrandbits(16) | 1
            signs = model.laterality_signs(code, 4)
            observations = [model.wire_position(l, cells[l]) + signs[l] *
                            model.drift_distance(times[l], velocity) for l in range(4)]
            q = sum(n * y for n, y in zip(normal, observations))
            qs = model.rha(q * scale, 1 << 16)
            if abs(qs) in (4095, 4096):
                add((0, 1, 2, 3), code, cells, times, velocity, model.cell_time(velocity))
                tally["qs -4096"] += qs == -4096
                found += 1

    # Crossing products u ct 24966 of exactly one half of 2^28, which round
    # away from zero for both signs. u needs exactly 11 trailing zero bits
    # for a cell time of 2^15.
    halves = 0
    for _ in range(400000):
        if halves >= 60:
            break
        drawn = random_offset(rng)
        if drawn is None:
            continue
        pattern, code, cells, times, velocity, offset = drawn
        if offset != 0 and offset % 2048 == 0 and offset % 4096 != 0:
            add(pattern, code, cells, times, velocity, 1 << 15)
            tally["T half"] += 1
            halves += 1

    # Crossing products u ct 24966 just past one half of 2^28, by less than
    # 2^12. T then rounds up by a margin that only the lowest bits of the
    # product carry, so a carry lost anywhere below bit 12 moves T by one.
    # The cell time is chosen for each u, which keeps |u ct| inside 2^29.
    near_ties = 0
    for _ in range(20000):
        if near_ties >= 64:
            break
        drawn = random_offset(rng)
        if drawn is None:
            continue
        pattern, code, cells, times, velocity, offset = drawn
        if offset == 0:
            continue
        step = (offset * model.CROSSING_FACTOR) % (1 << 28)
        limit = min(65535, ((1 << 29) - 1) // abs(offset))
        residue = 0
        for cell_time in range(1, limit + 1):
            residue = (residue + step) % (1 << 28)
            if (1 << 27) < residue < (1 << 27) + (1 << 12):
                add(pattern, code, cells, times, velocity, cell_time)
                tally["T near half"] += 1
                near_ties += 1
                break

    # Random candidates
    while len(lines) < count:
        pattern = rng.choice(model.PATTERNS)
        code = rng.randrange(1 << len(pattern))
        velocity = rng.choice((rng.getrandbits(16), model.DEFAULT_DRIFT_VELOCITY, 0x0001, 0xFFFF))
        cell_time = rng.choice((model.cell_time(velocity), rng.getrandbits(16), 65535))
        if rng.random() < 0.5:
            cells, times, code = track_hits(rng, pattern, max(velocity, 1))
        else:
            cells = [rng.randrange(3) for _ in range(4)]
            times = [rng.randrange(TILE_TIME_MAX + 1) for _ in range(4)]
        add(pattern, code, cells, times, velocity, cell_time)

    output.write_text("\n".join(lines) + "\n")
    print(f"{len(lines)} vectors", ", ".join(f"{key} {value}" for key, value in tally.items()))


if __name__ == "__main__":
    main()
