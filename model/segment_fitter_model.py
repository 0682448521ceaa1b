# ============================================================================
# segment_fitter_model.py
# Bit-exact reference model of the segment fitter
# ============================================================================

import functools
import itertools
import math
from collections import deque
from dataclasses import dataclass, field, replace
from fractions import Fraction

# ---- Geometry and formats ---------------------------------------------------

CELL_PITCH          = 10752
STAGGER             = 5376
HEIGHT_UNIT         = 1664
LAYERS              = 4
CELLS               = 64
GROUPS              = 8
WINDOWS             = 62
TILES               = 4
SLICE_NS            = 16
SPAN_SLICES         = 64
TIME_BITS           = 17
SLICE_BITS          = 13
CROSSING_BITS       = 16
HITS_PER_LAYER      = 8
CANDIDATE_LIMIT     = 256
SILENT_CYCLES       = 16
LINK_BUFFER         = 16
RING_RECORDS        = 256
AHEAD_SLICES        = 4
RETENTION_SLICES    = 128
RUNS                = 3
QUEUE_DEPTH         = 4
QUEUE_AGE           = 64
DEFERRAL_LIMIT      = 62
NEW_FROM_MAX        = 63
PASS_WINDOWS        = 14
RESULT_BUFFER       = 4
CHI2_MAX            = 65535
CELL_TIME_MAX       = 65535
CROSSING_FACTOR     = 24966
CELL_TIME_NUMERATOR = 176160768

DEFAULT_DRIFT_VELOCITY = 0x6F9E
DEFAULT_CHI2_CUT       = 0x0400

PATTERNS = ((0, 1, 2, 3), (0, 1, 2), (0, 1, 3), (0, 2, 3), (1, 2, 3))

TIME_MASK  = (1 << TIME_BITS) - 1
SLICE_MASK = (1 << SLICE_BITS) - 1


# ---- Integer arithmetic -----------------------------------------------------

def rha(numerator, denominator):
    """Divide, rounding to nearest with ties away from zero."""
    assert denominator > 0
    quotient = (2 * abs(numerator) + denominator) // (2 * denominator)
    return quotient if numerator >= 0 else -quotient


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def slice_difference(later, earlier):
    """Signed difference of two 13-bit slice numbers."""
    return to_signed(later - earlier, SLICE_BITS)


def before_span(slice_number, reference):
    """True when a slice lies before the span of the reference slice."""
    return ((slice_number - (reference - (SPAN_SLICES - 1))) & SLICE_MASK) >> 12 == 1


def cell_time(drift_velocity):
    if drift_velocity == 0:
        return CELL_TIME_MAX
    return min(CELL_TIME_MAX, rha(CELL_TIME_NUMERATOR, drift_velocity))


def deferral_limit(cell_time_value):
    """Slices that a window waits after its first pending hit: floor(T_cell / 16) + 1."""
    return min(DEFERRAL_LIMIT, cell_time_value // 256 + 1)


# ---- Geometry of a hit ------------------------------------------------------

def height(layer):
    return 2 * layer - 3


def wire_position(layer, cell_in_window):
    return (cell_in_window - 1) * CELL_PITCH + (STAGGER if layer % 2 else 0)


def drift_distance(tile_time, drift_velocity):
    return (tile_time * drift_velocity + 1024) // 2048


def laterality_signs(code, count):
    return [1 if (code >> j) & 1 else -1 for j in range(count)]


# ---- Coefficient tables -----------------------------------------------------

def normal_system(pattern, code):
    """Return N = adj(A^T A) A^T and D = det(A^T A) with D >= 0."""
    signs = laterality_signs(code, len(pattern))
    rows = [(1, height(layer), sign) for layer, sign in zip(pattern, signs)]
    matrix = [[sum(row[i] * row[j] for row in rows) for j in range(3)] for i in range(3)]

    def minor(i, j):
        keep_rows = [r for r in range(3) if r != i]
        keep_cols = [c for c in range(3) if c != j]
        (a, b), (c, d) = [[matrix[r][k] for k in keep_cols] for r in keep_rows]
        return a * d - b * c

    determinant = sum((-1) ** j * matrix[0][j] * minor(0, j) for j in range(3))
    adjugate = [[(-1) ** (i + j) * minor(j, i) for j in range(3)] for i in range(3)]
    product = [[sum(adjugate[i][j] * rows[h][j] for j in range(3)) for h in range(len(rows))]
               for i in range(3)]
    if determinant < 0:
        determinant = -determinant
        product = [[-value for value in line] for line in product]
    return product, determinant


@functools.cache
def coefficients(pattern, code):
    """Cp, Cm, Cu for one layer pattern and laterality code, or None for no fit."""
    product, determinant = normal_system(pattern, code)
    if determinant == 0:
        return None
    position = tuple(rha((1 << 12) * value, determinant) for value in product[0])
    slope = tuple(rha((1 << 22) * value, HEIGHT_UNIT * determinant) for value in product[1])
    offset = tuple(rha((1 << 12) * value, determinant) for value in product[2])
    return position, slope, offset


@functools.cache
def chi2_vector(code):
    """Residual direction n and scale Kq of a four-hit candidate."""
    signs = laterality_signs(code, 4)
    a = (1, -2, 1, 0)
    b = (0, 1, -2, 1)
    alpha = sum(x * s for x, s in zip(a, signs))
    beta = sum(x * s for x, s in zip(b, signs))
    normal = tuple(beta * x - alpha * y for x, y in zip(a, b))
    norm = sum(x * x for x in normal)
    scale = (math.isqrt((1 << 34) // norm) + 1) // 2
    return normal, scale


def exact_solution(pattern, code):
    """(A^T A)^-1 A^T as fractions."""
    product, determinant = normal_system(pattern, code)
    return [[Fraction(value, determinant) for value in line] for line in product]


# ---- Fit --------------------------------------------------------------------

@dataclass(frozen=True)
class Entry:
    layer: int
    cell_in_window: int
    tile_time: int
    new: bool


@dataclass(frozen=True)
class Fit:
    fitted: bool
    accepted_range: bool
    position: int = 0
    slope: int = 0
    crossing: int = 0
    chi2: int = 0


def chi_square(observations, code):
    normal, scale = chi2_vector(code)
    q = sum(n * y for n, y in zip(normal, observations))
    qs = rha(q * scale, 1 << 16)
    if abs(qs) >= 4096:
        return CHI2_MAX
    return (qs * qs + 128) // 256


def observation(entry, sign, drift_velocity):
    return wire_position(entry.layer, entry.cell_in_window) \
        + sign * drift_distance(entry.tile_time, drift_velocity)


def fit_candidate(entries, code, drift_velocity, cell_time_value):
    """Fit one candidate: entries in layer order, code bit j for entry j."""
    pattern = tuple(entry.layer for entry in entries)
    table = coefficients(pattern, code)
    if table is None:
        return Fit(fitted=False, accepted_range=False)
    signs = laterality_signs(code, len(entries))
    observations = [observation(entry, sign, drift_velocity)
                    for entry, sign in zip(entries, signs)]
    position_table, slope_table, offset_table = table
    position = saturate(rha(sum(c * y for c, y in zip(position_table, observations)), 1 << 16), 16)
    slope = saturate(rha(sum(c * y for c, y in zip(slope_table, observations)), 1 << 12), 14)
    offset = rha(sum(c * y for c, y in zip(offset_table, observations)), 1 << 12)
    crossing = rha(offset * cell_time_value * CROSSING_FACTOR, 1 << 28)
    in_range = all(0 <= 16 * entry.tile_time - 2 * crossing <= cell_time_value for entry in entries)
    chi2 = chi_square(observations, code) if len(entries) == 4 else 0
    return Fit(True, in_range, position, slope, crossing, chi2)


# ---- Candidates -------------------------------------------------------------

def candidates(layer_entries):
    """Every candidate of a window in issue order: (entries, code)."""
    if sum(1 for entries in layer_entries if entries) < 3:
        return
    for pattern in PATTERNS:
        lists = [layer_entries[layer] for layer in pattern]
        if not all(lists):
            continue
        for combination in itertools.product(*lists):
            if not any(entry.new for entry in combination):
                continue
            for code in range(1 << len(pattern)):
                yield combination, code


def register_file(records, window, new_from=NEW_FROM_MAX):
    """Slots of one window from its records, each (layer, cell, tile time), in load order.

    Returns the valid entries of each layer in slot order and whether a layer
    had more than eight records.
    """
    slots = [dict() for _ in range(LAYERS)]
    counts = [0] * LAYERS
    for layer, cell, tile_time in records:
        new = tile_time >= new_from * SLICE_NS
        slots[layer][counts[layer] % HITS_PER_LAYER] = Entry(layer, cell - window, tile_time, new)
        counts[layer] += 1
    layers = [[slots[layer][slot] for slot in sorted(slots[layer])] for layer in range(LAYERS)]
    return layers, any(count > HITS_PER_LAYER for count in counts)


# ---- Segment word -----------------------------------------------------------

@dataclass(frozen=True)
class Configuration:
    cycle: int = 0
    drift_velocity: int = DEFAULT_DRIFT_VELOCITY
    offsets: tuple = (0, 0, 0, 0)
    chi2_cut: int = DEFAULT_CHI2_CUT


def segment_word(fit, window, slice_number, pattern, code, rank, flags):
    crossing = to_unsigned(128 * (slice_number - (SPAN_SLICES - 1)) + fit.crossing, CROSSING_BITS)
    mask = 0
    lateralities = 0
    for j, layer in enumerate(pattern):
        mask |= 1 << layer
        lateralities |= ((code >> j) & 1) << layer
    word = to_unsigned(fit.position, 16) << 64
    word |= to_unsigned(fit.slope, 14) << 50
    word |= crossing << 34
    word |= fit.chi2 << 18
    word |= window << 12
    word |= mask << 8
    word |= lateralities << 4
    word |= rank << 3
    word |= flags
    return word


def decode_segment(word):
    return {
        "position": to_signed(word >> 64, 16),
        "slope": to_signed(word >> 50, 14),
        "crossing": (word >> 34) & 0xFFFF,
        "chi2": (word >> 18) & 0xFFFF,
        "window": (word >> 12) & 0x3F,
        "layer_mask": (word >> 8) & 0xF,
        "lateralities": (word >> 4) & 0xF,
        "rank": (word >> 3) & 1,
        "flags": word & 0x7,
    }


# ---- Window fit and ranking -------------------------------------------------

def fit_window(window, slice_number, layers, configuration, flags=0):
    """Fit every candidate of one window; returns (issued, words, flags)."""
    velocity = configuration.drift_velocity
    cell_time_value = cell_time(velocity)
    issued = 0
    best = []
    for entries, code in candidates(layers):
        if issued == CANDIDATE_LIMIT:
            flags |= 2
            break
        index = issued
        issued += 1
        fit = fit_candidate(entries, code, velocity, cell_time_value)
        if not fit.fitted or not fit.accepted_range:
            continue
        if len(entries) == 4 and fit.chi2 > configuration.chi2_cut:
            continue
        key = (0 if len(entries) == 4 else 1, fit.chi2, index)
        best.append((key, fit, tuple(entry.layer for entry in entries), code))
        best.sort(key=lambda item: item[0])
        del best[2:]

    words = [segment_word(fit, window, slice_number, pattern, code, rank, flags)
             for rank, (_, fit, pattern, code) in enumerate(best)]
    return issued, words, flags


# ---- Link words -------------------------------------------------------------

def hit_word(layer, cell, timestamp):
    return (1 << 31) | (layer << 29) | (cell << 23) | to_unsigned(timestamp, TIME_BITS)


def marker_word(timestamp):
    return to_unsigned(timestamp, TIME_BITS)


def configuration_at(configurations, cycle):
    """The configuration sent last at or before a stimulus cycle."""
    current = configurations[0]
    for configuration in configurations:
        if configuration.cycle <= cycle:
            current = configuration
    return current


# ---- Configuration ring ----------------------------------------------------

RING_RESET = (0x6F, 0x9E, 0x00, 0x00, 0x04, 0x00)


class ConfigurationRing:
    """The eight ring positions and the configuration registers, one ring_clk cycle per step."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.positions = [0] * 8
        self.registers = list(RING_RESET)
        self.out_valid = False
        self.out_data = 0
        self.out_update = False

    def step(self, valid, data, update, status=(0, 0)):
        self.out_valid = valid
        self.out_update = update
        if valid:
            self.out_data = self.positions[7]
            self.positions = [data & 0xFF] + self.positions[:7]
        if update:
            self.registers = [self.positions[position] for position in range(7, 1, -1)]
            self.positions[1], self.positions[0] = status

    def configuration(self):
        high, low, offsets01, offsets23, cut_high, cut_low = self.registers
        offsets = (offsets01 & 0xF, offsets01 >> 4, offsets23 & 0xF, offsets23 >> 4)
        return Configuration(drift_velocity=(high << 8) | low, offsets=offsets,
                             chi2_cut=(cut_high << 8) | cut_low)


def ring_bytes(configuration):
    """The eight bytes of a burst that leaves configuration in the registers, first byte first."""
    offsets = configuration.offsets
    velocity = configuration.drift_velocity
    return [velocity >> 8, velocity & 0xFF, offsets[0] | (offsets[1] << 4),
            offsets[2] | (offsets[3] << 4), configuration.chi2_cut >> 8,
            configuration.chi2_cut & 0xFF, 0, 0]


def status_bytes(hits_dropped, slices_dropped, silent_links):
    return (min(255, hits_dropped), (min(15, slices_dropped) << 4) | silent_links)


# ---- Timing of the parts outside the slice logic ----------------------------

@dataclass(frozen=True)
class Timing:
    """Delays of the tile and the configuration path, in clk cycles.

    The link receivers, the feeder, the slice close, the window queue and the
    dispatcher are modelled cycle by cycle. The delays below are estimates,
    and case generation checks that a case does not depend on them.
    pass_delay holds every pass start back by that many cycles, so that the
    same check covers a case that hangs on the cycle of a pass start.
    """
    fit_depth: int = 11
    ranker_delay: int = 1
    merger_delay: int = 2
    transfer_delay: int = 50
    pass_delay: int = 0


# ---- Results ----------------------------------------------------------------

@dataclass
class Dispatch:
    slice_number: int
    window: int
    header_cycle: int
    candidates: int
    segments: list
    flags: int
    tile: int = 0
    done_cycle: int = 0
    out_cycles: list = field(default_factory=list)
    layers: list = field(default_factory=list)
    new_from: int = NEW_FROM_MAX


@dataclass
class Counters:
    late_hits: int = 0
    buffer_full: int = 0
    ring_full: int = 0
    queue_full: int = 0
    queue_age: int = 0

    def hits_dropped(self):
        return self.late_hits + self.buffer_full + self.ring_full

    def slices_dropped(self):
        return self.queue_full + self.queue_age


@dataclass
class ModelResult:
    dispatches: list = field(default_factory=list)
    closes: dict = field(default_factory=dict)
    counters: Counters = field(default_factory=Counters)
    dropped_slices: list = field(default_factory=list)
    dropped_hits: list = field(default_factory=list)
    applied: list = field(default_factory=list)
    last_write: dict = field(default_factory=dict)
    final_silent: int = 0

    def expected(self):
        return [(dispatch.candidates, word) for dispatch in self.dispatches
                for word in dispatch.segments]


# ---- Block model ------------------------------------------------------------

@dataclass
class Link:
    word_valid: bool = False
    word_data: int = 0
    active: bool = False
    time: int = 0
    idle: int = 0
    buffer: deque = field(default_factory=deque)


@dataclass
class QueueEntry:
    slice_number: int
    windows: int


@dataclass
class TileLoad:
    window: int
    slice_number: int
    silent: bool
    new_from: int
    configuration: Configuration
    header_cycle: int
    records: list = field(default_factory=list)
    overflow: bool = False


class Tile:
    """Bank control, issue length, result credit and buffer of one fitter tile."""

    def __init__(self):
        self.state = "free"
        self.load_ready = False
        self.loading = None
        self.loaded = None
        self.issue_start = None
        self.issue_end = None
        self.committed = 0
        self.in_flight = []
        self.buffer = deque()


class SegmentFitterModel:
    """The core clock domain, one call of step() per clk cycle.

    The records of a layer fill the register-file slots in pair order, the
    k-th words of groups g and g+1 read together and group g first within a
    pair. For comparison slot_order can also be "arrival" (arrival order at
    the block). With newest_record False the due test is that of release
    1.2, without the record of newest hits. With head_removal False the
    rings keep their records as in release 1.3: no run leaves while the
    dispatcher is idle, every pass starts at the oldest pointer, a ring is
    emptied by its last write before the decision cycle, and an emptying
    does not end the pass sides that read the group.
    """

    def __init__(self, configurations=None, timing=Timing(), slot_order="read",
                 newest_record=True, head_removal=True):
        self.configurations = list(configurations or [Configuration()])
        self.timing = timing
        self.slot_order = slot_order
        self.newest_record = newest_record
        self.idle_removal = head_removal
        self.emptying_ends_reads = head_removal
        self.head_runs = head_removal
        self.applied = self.configurations[0]
        self.pending = deque(replace(c, cycle=c.cycle + timing.transfer_delay)
                             for c in self.configurations[1:])
        self.waiting = None
        self.cycle = 0
        self.sequence = 0
        self.result = ModelResult()
        self.result.applied.append((0, self.applied))

        self.links = [Link() for _ in range(LAYERS)]

        self.write_pointer = [0] * GROUPS
        self.oldest_pointer = [0] * GROUPS
        self.last_slice = [0] * GROUPS
        self.stage = [None] * GROUPS
        self.memory = [[None] * RING_RECORDS for _ in range(GROUPS)]
        self.hit_map = [[0] * LAYERS for _ in range(AHEAD_SLICES)]

        self.open_valid = False
        self.open_slice = 0
        self.slice_close = False
        self.close_slice = 0
        self.close_limit = 0
        self.close_silent = False
        self.first_stage_valid = False
        self.open_seen = False
        self.held_now = False
        self.held_next = False
        self.first_pair_valid = [False, False]
        self.first_pair_slice = [0, 0]

        self.pending_layers = [0] * WINDOWS
        self.first_pending = [0] * WINDOWS
        self.pending_silent = [False] * WINDOWS
        self.new_from = [NEW_FROM_MAX] * WINDOWS
        self.dispatch_silent = [False] * WINDOWS
        self.newest_count = [[0] * LAYERS for _ in range(WINDOWS)]

        self.queue = []
        self.clear = None
        self.select = None
        self.settle = 0
        self.pass_hold = 0
        self.pass_tag = 0
        self.ready_sample = [False] * TILES
        self.tile_busy = [False] * TILES
        self.tile_active = [False] * TILES
        self.tile_tag = [0] * TILES
        self.tile_window = [0] * TILES
        self.release_count = [0] * TILES
        self.layer_count = [[0] * LAYERS for _ in range(TILES)]
        self.tile_overflow = [False] * TILES

        self.reader = None
        self.read_stages = [None, None]
        self.end_stages = [None, None, None]
        self.record_register = None
        self.end_register = None
        self.retire_prefix = [False, False]
        self.oldest_update = []
        self.load = [None] * TILES

        self.grant_history = [False] * 3
        self.idle_register = True
        # The threshold register has no reset, so it holds None until loaded
        self.threshold_register = None
        self.run_any = [False] * GROUPS
        self.run_slice = [0] * GROUPS
        self.run_start = [0] * GROUPS
        self.open_merged = [False] * GROUPS
        self.runs = [[] for _ in range(GROUPS)]
        self.chain_behind = [False] * GROUPS
        self.spill = [None] * GROUPS
        self.spill_slice = [0] * GROUPS
        self.fetch_stages = [[None, None] for _ in range(GROUPS)]
        self.link = [[0] * RING_RECORDS for _ in range(GROUPS)]
        self.close_write_pointer = [0] * GROUPS
        self.close_last_slice = [0] * GROUPS
        self.emptied = [False] * GROUPS

        self.tiles = [Tile() for _ in range(TILES)]
        self.last_tile = TILES - 1

    def silent(self):
        return [link.idle == SILENT_CYCLES for link in self.links]

    def frontier(self, group):
        runs = self.runs[group]
        return runs[-1][0] if runs else self.oldest_pointer[group]

    def start_pointer(self, group, slice_number):
        """Where a pass of slice_number starts to read a group.

        A pass of the threshold slice starts behind every held run whose
        slice lies before the span of that slice, behind the runs kept as
        links too when the newest of them does, and behind the open run
        when that run and everything ahead of it do. Any other pass starts
        at the oldest pointer.
        """
        start = self.oldest_pointer[group]
        if slice_number != self.threshold_register or not self.idle_removal:
            return start
        before = [before_span(run_slice, slice_number) for _, run_slice in self.runs[group]]
        for (end, _), old in zip(self.runs[group], before):
            if old:
                start = end
        chain = self.chain_behind[group]
        chain_before = chain and before_span(self.spill_slice[group], slice_number)
        if all(before) and chain_before:
            start = self.run_start[group]
        if all(before) and (not chain or chain_before) and self.run_any[group] \
                and before_span(self.run_slice[group], slice_number):
            start = (self.write_pointer[group] - int(self.stage[group] is not None)) % 512
        return start

    def step_runs(self, group, staged, idle, threshold, update, emptying, pass_read):
        """The head runs and oldest pointer of one group at the end of a cycle.

        staged is the slice of the record in the group's write stage in this
        cycle, update a pass update in range and emptying the pointer of an
        emptying, each None when absent. Returns whether the emptying
        removed records.
        """
        if not self.head_runs:
            if emptying is not None:
                self.oldest_pointer[group] = emptying
            elif update is not None:
                self.oldest_pointer[group] = update
            return False

        runs = self.runs[group]
        write = self.write_pointer[group]
        oldest = self.oldest_pointer[group]
        run_start = self.run_start[group]
        open_slice = self.run_slice[group]
        stage_valid = self.stage[group] is not None
        chain = self.chain_behind[group]
        spill = self.spill[group]
        fetch = self.fetch_stages[group]
        frontier = runs[-1][0] if runs else oldest
        ends = emptying is not None or update is not None
        empty_pointer = (write - int(stage_valid)) % 512
        assert (staged is not None) == stage_valid, "staged slice without a write stage"

        # Memory port: record write, pass read, link write, link read
        spill_write = spill is not None and not stage_valid and not pass_read

        # A run before the span leaves while the dispatcher is idle
        pop = self.idle_removal and idle and bool(runs) and threshold is not None \
            and before_span(runs[0][1], threshold)
        popped = runs[1:] if pop else list(runs)

        # While the dispatcher is busy, two runs before the span are joined
        # and the oldest pointer stays
        if not pop and len(runs) >= 2 and threshold is not None \
                and before_span(runs[1][1], threshold):
            popped = runs[1:]

        # Fetched link, judged at the read data register
        result = fetch[1] if chain and not ends else None
        if result is not None:
            assert fetch[1][2] == frontier % RING_RECORDS, "link fetched away from the frontier"
        caught = result is not None and result[0] == run_start

        # Run boundary at the write stage. A record of a slice newer than
        # every record of the open run closes it. The closing run is pushed
        # while a register is free and nothing waits in the memory, else
        # spilled, unless a spill is still pending or the open run is merged,
        # when the open run takes the newer slice instead. A pass update
        # clears the runs, so a run closing with it is pushed. An emptying
        # leaves the staged record alone as the open run.
        boundary = stage_valid and self.run_any[group] \
            and slice_difference(staged, open_slice) > 0
        need_spill = (chain or len(popped) == RUNS) and update is None
        merge = boundary and need_spill and emptying is None \
            and (spill is not None or self.open_merged[group])
        run_spill = boundary and need_spill and not merge and emptying is None
        run_push = boundary and not need_spill and emptying is None
        merge_push = update is not None and emptying is None and (chain or bool(runs)) \
            and (update - oldest) % 512 < (run_start - oldest) % 512

        push = None
        if result is not None:
            push = (result[0], result[1])
        elif run_push:
            push = (empty_pointer, open_slice)
        elif merge_push:
            push = (run_start, open_slice)
        runs_next = [] if ends else popped
        chain_next = chain and not caught and not ends
        if push is not None:
            assert len(runs_next) < RUNS, "run pushed into full registers"
            runs_next = runs_next + [push]
        if run_spill:
            chain_next = True

        # Link fetch, one read in flight
        fetch_pointer = result[0] if result is not None else frontier
        issue = None
        if chain and not caught and not stage_valid and not pass_read and not spill_write \
                and fetch[0] is None and len(runs_next) < RUNS and not ends \
                and spill != fetch_pointer % RING_RECORDS:
            word = fetch_pointer % RING_RECORDS
            issue = (self.link[group][word], self.memory[group][word][2] >> 4, word)
        self.fetch_stages[group] = [issue, None if ends else fetch[0]]

        # Link write and spill register
        if spill_write:
            self.link[group][spill] = run_start
        if run_spill:
            self.spill[group] = run_start % RING_RECORDS
            self.spill_slice[group] = open_slice
        elif spill_write:
            self.spill[group] = None

        # Open run
        if emptying is not None:
            assert emptying == empty_pointer, "emptying away from the write pointer"
        if emptying is not None:
            self.open_merged[group] = False
        elif merge:
            self.open_merged[group] = True
        elif stage_valid and (not self.run_any[group] or boundary):
            self.open_merged[group] = False
        if emptying is not None or (stage_valid and (not self.run_any[group]
                                                     or (boundary and not merge))):
            self.run_start[group] = empty_pointer
        if stage_valid and (not self.run_any[group] or boundary or emptying is not None):
            self.run_slice[group] = staged
        if emptying is not None:
            self.run_any[group] = stage_valid
        elif stage_valid:
            self.run_any[group] = True
        self.runs[group] = runs_next
        self.chain_behind[group] = chain_next

        # Oldest pointer: an emptying, then a pass update, then a run leaving
        if emptying is not None:
            self.oldest_pointer[group] = empty_pointer
        elif update is not None:
            self.oldest_pointer[group] = update
        elif pop:
            self.oldest_pointer[group] = runs[0][0]
        return emptying is not None and self.emptying_ends_reads and oldest != empty_pointer

    # ---- One clk cycle ------------------------------------------------------
    def step(self, words):
        cycle = self.cycle
        links = self.links
        silent = self.silent()

        # Feeder head classification
        heads = [link.buffer[0] if link.buffer else None for link in links]
        buffer_full = [len(link.buffer) == LINK_BUFFER for link in links]
        late = [False] * LAYERS
        eligible = [False] * LAYERS
        head_delta = [None] * LAYERS
        for layer, head in enumerate(heads):
            if head is None:
                continue
            delta = slice_difference(head[1] >> 4, self.open_slice)
            late[layer] = self.open_valid and delta < 0
            eligible[layer] = self.open_valid and 0 <= delta < AHEAD_SLICES
            head_delta[layer] = delta

        # Close hold
        # The heads count one cycle late, because the feeder registers the
        # hold. It keeps a flag for the open slice and one for the slice after
        # it, which a close in between makes the open one. The write stage
        # needs no flag. A record is written in the cycle after it leaves its
        # buffer head, so before the close, and the map is read after the close.
        held_now = any(d is not None and d <= 0 for d in head_delta)
        held_next = any(d is not None and d <= 1 for d in head_delta)
        held = self.held_next if self.slice_close else self.held_now
        hits_pending = not self.open_seen or held

        # Slice close
        clear = []
        for layer, link in enumerate(links):
            delta = slice_difference(link.time >> 4, self.open_slice)
            clear.append(silent[layer] or (link.active and delta > 0))
        close_now = self.open_valid and all(clear) and not all(silent) and not hits_pending
        close_limit = deferral_limit(cell_time(self.applied.drift_velocity))

        # Decision cycle
        # The close of slice S is decided in the cycle after it, from the
        # registered close. K and the silent links are kept from the close
        # cycle, because a configuration applied at that close counts from the
        # next one and a link may fall silent in between.
        decide = self.slice_close
        decide_slice = self.close_slice
        slice_maps = self.hit_map[decide_slice % AHEAD_SLICES]

        # Window queue
        head_windows = self.queue[0].windows if self.queue else 0
        if self.clear is not None and self.queue and self.clear[0] == self.queue[0].slice_number:
            head_windows &= ~self.clear[1]
        waiting_windows = head_windows
        for entry in self.queue[1:]:
            waiting_windows |= entry.windows

        # Pending windows and due set
        # A hit keeps its layer recent for the K of its own close, so a later
        # change of K does not move the end of that hold.
        pending_next = None
        counts_next = None
        close_windows = 0
        if decide:
            limit = self.close_limit
            pending_next = []
            counts_next = []
            for window in range(WINDOWS):
                layers = 0
                for layer in range(LAYERS):
                    if (slice_maps[layer] >> window) & 7:
                        layers |= 1 << layer
                counts = self.newest_count[window]
                counts_next.append([limit if (layers >> layer) & 1 else max(0, counts[layer] - 1)
                                    for layer in range(LAYERS)])
                pending = self.pending_layers[window] | layers
                first = self.first_pending[window] if self.pending_layers[window] \
                    else decide_slice
                age = slice_difference(decide_slice, first)
                covered = all((pending >> layer) & 1 or counts[layer] != 0
                              for layer in range(LAYERS))
                pending_silent = bool(pending) and (self.pending_silent[window] or self.close_silent)
                due = pending and not (waiting_windows >> window) & 1 \
                    and (pending == 0xF or age >= limit or (self.newest_record and covered))
                if due:
                    close_windows |= 1 << window
                    pending_next.append((0, first, False,
                                         (NEW_FROM_MAX - min(NEW_FROM_MAX, age), pending_silent)))
                else:
                    pending_next.append((pending, first, pending_silent, None))
        # Pass selection
        head_group = None
        if self.queue:
            for group in range(GROUPS):
                if (self.queue[0].windows >> (8 * group)) & 0xFF:
                    head_group = group
                    break
        tile_free = [self.ready_sample[k] and not self.tile_busy[k] for k in range(TILES)]
        select = self.select
        pass_ready = select is not None and self.settle == 0 and any(tile_free) \
            and self.reader is None
        pass_start = pass_ready and self.pass_hold >= self.timing.pass_delay
        taken_windows = 0
        assignment = {}
        if pass_start:
            free_tiles = [k for k in range(TILES) if tile_free[k]]
            offsets = [j for j in range(PASS_WINDOWS) if (select["windows"] >> j) & 1]
            for tile, offset in zip(free_tiles, offsets):
                assignment[tile] = 8 * select["group"] + offset
                taken_windows |= 1 << (8 * select["group"] + offset)

        # Queue head and tail
        # An age drop that meets a pass start waits for the next decision, so
        # that no window of an entry counted as dropped is loaded.
        head_expired = False
        if self.queue:
            age = slice_difference(decide_slice, self.queue[0].slice_number)
            head_expired = age >= QUEUE_AGE
        head_empty = head_windows == 0
        age_drop = decide and bool(self.queue) and head_expired and not head_empty \
            and not pass_start
        queue_pop = bool(self.queue) and (head_empty or age_drop)
        queue_push = decide and close_windows != 0
        push_fits = len(self.queue) - int(queue_pop) != QUEUE_DEPTH

        # Memory reads, groups g and g+1 in lock step
        # The reader is loaded at the pass start and reads from the next cycle
        # on. It ends with its last pair, and the end marker takes one stage
        # more than the records to stay behind them.
        started = None
        if pass_start:
            started = {
                "pointer": [select["start_a"], select["start_b"]],
                "end": [select["write_a"], select["write_b"]],
                "first": [True, True],
                "group": select["group"],
                "base": (select["slice"] - (SPAN_SLICES - 1)) & SLICE_MASK,
                "tag": 1 - self.pass_tag,
            }
        current = self.reader

        # A group emptied in the cycle before ends the sides of the pass
        # that read it, because the pointers of the selection and the
        # reader are older than the emptying.
        if current is not None:
            current = dict(current, pointer=list(current["pointer"]))
        for reads in (started, current):
            for side in range(2):
                if reads is not None and self.emptied[(reads["group"] + side) % GROUPS]:
                    reads["pointer"][side] = reads["end"][side]
        read_sides = []
        read_grant = False
        read_last = False
        if current is not None:
            read_sides = [side for side in range(2)
                          if current["pointer"][side] != current["end"][side]]
            read_grant = all(self.stage[(current["group"] + side) % GROUPS] is None
                             for side in read_sides)
            read_last = read_grant and all(
                (current["pointer"][side] + 1) % 512 == current["end"][side]
                for side in read_sides)
        reader_done = read_last
        pass_read = read_grant and bool(read_sides)
        end_tag = current["tag"] if current is not None else None
        if started is not None and started["pointer"] == started["end"]:
            reader_done = True
            end_tag = started["tag"]

        # Head runs
        # Idle and the threshold are registered, so the run removal sees
        # those of the cycle before. An entry pushed in that cycle is then
        # never younger than the threshold, and no pass reads or starts in an
        # idle cycle.
        idle = self.idle_register
        threshold = self.threshold_register
        idle_next = not self.queue and self.select is None and self.reader is None \
            and not pass_start and not any(self.grant_history)
        threshold_next = self.close_slice if self.slice_close else self.open_slice
        in_range = [None] * GROUPS
        for group, pointer in self.oldest_update:
            span = (pointer - self.oldest_pointer[group]) % 512
            fill = (self.write_pointer[group] - self.oldest_pointer[group]) % 512
            if span <= fill:
                in_range[group] = pointer

        # Emptying in the decision cycle by the write pointer of the close
        # cycle, so that a record granted in the decision cycle stays
        emptying = [None] * GROUPS
        if self.slice_close and self.head_runs:
            for group in range(GROUPS):
                quiet = slice_difference(self.close_slice, self.close_last_slice[group])
                if quiet > RETENTION_SLICES:
                    emptying[group] = self.close_write_pointer[group]
        elif self.slice_close:
            # Release 1.3 emptied a ring by its last write before the
            # decision cycle, so a record granted in the close cycle left too
            for group in range(GROUPS):
                quiet = slice_difference(self.close_slice, self.last_slice[group])
                if quiet > RETENTION_SLICES:
                    emptying[group] = self.write_pointer[group]
        read_groups = set()
        if pass_read:
            read_groups = {(current["group"] + side) % GROUPS for side in read_sides}

        # Feeder grants
        # The head of the oldest slice wins a group, and the lower layer among
        # heads of one slice. A full ring drops every head that asks for it.
        ring_full = [(self.write_pointer[g] - self.oldest_pointer[g]) % 512 == RING_RECORDS
                     for g in range(GROUPS)]
        grant = [False] * LAYERS
        full_drop = [False] * LAYERS
        for layer in range(LAYERS):
            if not eligible[layer]:
                continue
            group = heads[layer][0] >> 3
            if ring_full[group]:
                full_drop[layer] = True
                continue
            grant[layer] = not any(
                eligible[other] and heads[other][0] >> 3 == group
                and (head_delta[other], other) < (head_delta[layer], layer)
                for other in range(LAYERS))
        pop = [grant[l] or full_drop[l] or late[l] for l in range(LAYERS)]

        # Record decode at the read register
        read_stage = self.read_stages[1]
        record_next = None
        retire = [None, None]
        if read_stage is not None:
            tag, base, reads = read_stage
            fields = [None, None]
            for side, read in enumerate(reads):
                if read is None:
                    continue
                group, pointer, first, record = read
                layer, cell_low, time, number = record
                delta = ((time >> 4) - base) & SLICE_MASK
                older = delta >> 12 == 1
                tile_time = ((delta & 0x7F) << 4) | (time & 0xF)
                if delta < SPAN_SLICES:
                    fields[side] = (layer, 8 * group + cell_low, tile_time, number, group)
                retire_open = first or self.retire_prefix[side]
                retire[side] = (retire_open and older, group, pointer)
            record_next = (tag, fields)

        # Record distribution from the record register, port a for group g
        # and port b for group g+1
        tile_match = [[False, False] for _ in range(TILES)]
        tile_end = [False] * TILES
        record_fields = [None, None]
        if self.record_register is not None:
            tag, record_fields = self.record_register
            for k in range(TILES):
                for side in range(2):
                    if record_fields[side] is None:
                        continue
                    offset = (record_fields[side][1] - self.tile_window[k]) % 64
                    tile_match[k][side] = self.tile_active[k] and self.tile_tag[k] == tag \
                        and offset < 3
        if self.end_register is not None:
            for k in range(TILES):
                if self.tile_active[k] and self.tile_tag[k] == self.end_register:
                    tile_end[k] = True

        # Tiles
        tile_start = [False] * TILES
        for k, tile in enumerate(self.tiles):
            issuing = tile.issue_end is not None and tile.issue_start < cycle < tile.issue_end
            tile_start[k] = not issuing and tile.state == "loaded" and tile.committed <= 2

        # Merger
        offered = [k for k in range(TILES) if self.tiles[k].buffer
                   and self.tiles[k].buffer[0][0] <= cycle]
        served = None
        for step in range(1, TILES + 1):
            k = (self.last_tile + step) % TILES
            if k in offered:
                served = k
                break

        # ==== Register updates ===============================================

        # Configuration applies at a slice close
        while self.pending and self.pending[0].cycle <= cycle:
            self.waiting = self.pending.popleft()
        apply_configuration = close_now and self.waiting is not None

        # The dispatcher samples load_ready as the tiles drive it in this
        # cycle, before their own update.
        ready_sample = [tile.load_ready for tile in self.tiles]

        # Tiles, from the load registers of this cycle
        for k, tile in enumerate(self.tiles):
            self.step_tile(k, tile, tile_start[k], served == k)
        if served is not None:
            self.last_tile = served

        # Load registers
        load = [None] * TILES
        for k in range(TILES):
            if pass_start and k in assignment:
                load[k] = ("header", assignment[k], select["slice"],
                           self.dispatch_silent[assignment[k]], self.new_from[assignment[k]])
            elif any(tile_match[k]):
                load[k] = ("entry", [record_fields[side] for side in range(2)
                                     if tile_match[k][side]])
            elif tile_end[k]:
                load[k] = ("last", self.tile_overflow[k])
        self.load = load

        # Tile state of the dispatcher
        for k in range(TILES):
            if pass_start and k in assignment:
                self.tile_active[k] = True
                self.tile_busy[k] = True
                self.tile_tag[k] = 1 - self.pass_tag
                self.tile_window[k] = assignment[k]
                self.layer_count[k] = [0] * LAYERS
                self.tile_overflow[k] = False
            elif tile_end[k]:
                self.tile_active[k] = False
                self.release_count[k] = 2
            elif self.release_count[k]:
                self.release_count[k] -= 1
                if self.release_count[k] == 0:
                    self.tile_busy[k] = False
            if not (pass_start and k in assignment):
                for side in range(2):
                    if not tile_match[k][side]:
                        continue
                    layer = record_fields[side][0]
                    if self.layer_count[k][layer] >= HITS_PER_LAYER:
                        self.tile_overflow[k] = True
                    self.layer_count[k][layer] += 1

        # Head-of-ring removal, each group on its own
        update = self.oldest_update
        self.oldest_update = []
        for side in range(2):
            if retire[side] is None:
                continue
            removed, group, pointer = retire[side]
            if removed:
                self.oldest_update.append((group, (pointer + 1) % 512))
            self.retire_prefix[side] = removed

        # Read pipeline, data taken at the access
        stage0 = None
        if read_grant:
            reads = [None, None]
            for side in read_sides:
                group = (current["group"] + side) % GROUPS
                pointer = current["pointer"][side]
                reads[side] = (group, pointer, current["first"][side],
                               self.memory[group][pointer % RING_RECORDS])
            stage0 = (current["tag"], current["base"], reads)
        self.read_stages = [stage0, self.read_stages[0]]
        self.record_register = record_next
        self.end_register = self.end_stages[2]
        self.end_stages = [end_tag if reader_done else None] + self.end_stages[:2]

        # Reader registers
        if started is not None:
            self.reader = None if reader_done else started
        elif current is not None and not reader_done:
            reader = dict(current)
            reader["pointer"] = list(current["pointer"])
            reader["first"] = list(current["first"])
            if read_grant:
                for side in read_sides:
                    reader["pointer"][side] = (reader["pointer"][side] + 1) % 512
                    reader["first"][side] = False
            self.reader = reader
        else:
            self.reader = None

        # Pass settle and clear
        self.pass_hold = self.pass_hold + 1 if pass_ready and not pass_start else 0
        self.clear = (select["slice"], taken_windows) if pass_start else None
        if pass_start:
            self.settle = 2
            self.pass_tag = 1 - self.pass_tag
        elif age_drop:
            self.settle = 1
        elif self.settle:
            self.settle -= 1

        # Selection registers
        if self.queue and head_group is not None:
            g = head_group
            slice_number = self.queue[0].slice_number
            self.select = {
                "group": g,
                "windows": ((self.queue[0].windows >> (8 * g)) & ((1 << PASS_WINDOWS) - 1)),
                "slice": slice_number,
                "start_a": self.start_pointer(g, slice_number),
                "write_a": self.write_pointer[g],
                "start_b": self.start_pointer(g + 1, slice_number) if g < 7 else 0,
                "write_b": self.write_pointer[g + 1] if g < 7 else 0,
            }
        else:
            self.select = None

        # Window queue
        if age_drop:
            self.result.counters.queue_age += 1
            self.result.dropped_slices.append((self.queue[0].slice_number, "age", cycle))
        if queue_push and not push_fits:
            self.result.counters.queue_full += 1
            self.result.dropped_slices.append((decide_slice, "full", cycle))
        if pending_next is not None:
            for window, (layers, first, pending_silent, dispatch) in enumerate(pending_next):
                self.pending_layers[window] = layers
                self.first_pending[window] = first
                self.pending_silent[window] = pending_silent
                if dispatch is not None:
                    self.new_from[window], self.dispatch_silent[window] = dispatch
            self.newest_count = counts_next
        if self.queue and not queue_pop:
            self.queue[0].windows = head_windows
        if queue_pop:
            self.queue.pop(0)
        if queue_push and push_fits:
            self.queue.append(QueueEntry(decide_slice, close_windows))

        # Ready sample
        self.ready_sample = ready_sample

        # Oldest pointers and head runs, from the write stage
        emptied = [False] * GROUPS
        for group in range(GROUPS):
            staged = self.stage[group][2] >> 4 if self.stage[group] is not None else None
            emptied[group] = self.step_runs(group, staged, idle, threshold,
                                            in_range[group], emptying[group],
                                            group in read_groups)
        self.emptied = emptied
        if close_now:
            self.close_write_pointer = list(self.write_pointer)
            self.close_last_slice = list(self.last_slice)

        self.idle_register = idle_next
        self.threshold_register = threshold_next
        self.grant_history = [pass_read] + self.grant_history[:2]

        # Hit maps and memory writes from the write stage
        if self.slice_close:
            self.hit_map[self.close_slice % AHEAD_SLICES] = [0] * LAYERS
        for group, stage in enumerate(self.stage):
            if stage is None:
                continue
            layer, cell_low, time, number, address = stage
            self.memory[group][address] = (layer, cell_low, time, number)
            self.link[group][address] = 0
            self.result.last_write[time >> 4] = cycle
            self.hit_map[(time >> 4) % AHEAD_SLICES][layer] |= 1 << (8 * group + cell_low)

        # Write stage
        stage = [None] * GROUPS
        for layer in range(LAYERS):
            if late[layer]:
                self.result.counters.late_hits += 1
                self.result.dropped_hits.append(("late", layer, heads[layer], cycle))
            if full_drop[layer]:
                self.result.counters.ring_full += 1
                self.result.dropped_hits.append(("ring", layer, heads[layer], cycle))
            if grant[layer]:
                cell, time, number = heads[layer]
                group = cell >> 3
                stage[group] = (layer, cell & 7, time, number,
                                self.write_pointer[group] % RING_RECORDS)
                self.write_pointer[group] = (self.write_pointer[group] + 1) % 512
                self.last_slice[group] = time >> 4
        self.stage = stage

        # Slice registers
        self.held_now = held_now
        self.held_next = held_next
        self.open_seen = self.open_valid
        self.slice_close = close_now
        self.close_silent = any(silent)
        if close_now:
            self.close_limit = close_limit
        if self.first_stage_valid:
            self.open_valid = True
            self.open_slice = (self.first_slice() - 1) & SLICE_MASK
        elif close_now:
            self.result.closes[self.open_slice] = cycle
            self.close_slice = self.open_slice
            self.open_slice = (self.open_slice + 1) & SLICE_MASK
        active = [link.active for link in links]
        self.first_stage_valid = not self.open_valid and not self.first_stage_valid and any(active)
        for pair in range(2):
            low, high = links[2 * pair], links[2 * pair + 1]
            self.first_pair_valid[pair] = low.active or high.active
            if not low.active or (high.active and slice_difference(high.time >> 4, low.time >> 4) < 0):
                self.first_pair_slice[pair] = high.time >> 4
            else:
                self.first_pair_slice[pair] = low.time >> 4

        # Link receivers
        for layer, link in enumerate(links):
            if pop[layer]:
                link.buffer.popleft()
            if link.word_valid:
                corrected = (link.word_data - self.applied.offsets[layer]) & TIME_MASK
                link.active = True
                link.time = corrected
                if link.word_data >> 31:
                    if buffer_full[layer]:
                        self.result.counters.buffer_full += 1
                        self.result.dropped_hits.append(("buffer", layer, link.word_data, cycle))
                    else:
                        link.buffer.append(((link.word_data >> 23) & 0x3F, corrected, self.sequence))
                        self.sequence += 1
            link.idle = 0 if link.word_valid else min(SILENT_CYCLES, link.idle + 1)
            valid, data = words[layer]
            link.word_valid = bool(valid)
            link.word_data = data

        if apply_configuration:
            self.applied = replace(self.waiting, cycle=cycle)
            self.result.applied.append((cycle, self.waiting))
            self.waiting = None
        self.cycle += 1

    def first_slice(self):
        low, high = self.first_pair_slice
        if not self.first_pair_valid[0] or (self.first_pair_valid[1]
                                            and slice_difference(high, low) < 0):
            return high
        return low

    # ---- Tile ---------------------------------------------------------------
    def step_tile(self, k, tile, start, taken):
        cycle = self.cycle
        timing = self.timing
        load = self.load[k]
        released = 0

        for dispatch in list(tile.in_flight):
            if dispatch.done_cycle == cycle:
                tile.in_flight.remove(dispatch)
                released += 2 - len(dispatch.segments)
                for word in dispatch.segments:
                    tile.buffer.append((cycle + timing.ranker_delay, word, dispatch))
        if taken:
            _, word, dispatch = tile.buffer.popleft()
            dispatch.out_cycles.append(cycle + timing.merger_delay)
            released += 1

        state = tile.state
        if start:
            dispatch = self.fit_load(k, tile.loaded)
            pairs = (dispatch.candidates + 1) // 2
            tile.issue_start = cycle
            tile.issue_end = cycle + max(1, pairs)
            dispatch.done_cycle = tile.issue_end + timing.fit_depth
            tile.in_flight.append(dispatch)
            self.result.dispatches.append(dispatch)
            tile.loaded = None
            state = "free"
        elif load is not None and load[0] == "header" and tile.state == "free":
            _, window, slice_number, silent, new_from = load
            tile.loading = TileLoad(window, slice_number, silent, new_from, self.applied, cycle)
            state = "loading"
        elif load is not None and load[0] == "last" and tile.state == "loading":
            tile.loading.overflow = load[1]
            tile.loaded = tile.loading
            tile.loading = None
            state = "loaded"
        if load is not None and load[0] == "entry" and tile.state == "loading":
            tile.loading.records.extend(load[1])
        tile.state = state
        tile.committed += (2 if start else 0) - released
        tile.load_ready = state == "free"

    def fit_load(self, k, loaded):
        records = list(loaded.records)
        if self.slot_order == "arrival":
            records.sort(key=lambda record: record[3])
        layers, _ = register_file([record[:3] for record in records], loaded.window,
                                  loaded.new_from)
        flags = (4 if loaded.silent else 0) | (1 if loaded.overflow else 0)
        issued, words, flags = fit_window(loaded.window, loaded.slice_number, layers,
                                          loaded.configuration, flags)
        return Dispatch(loaded.slice_number, loaded.window, loaded.header_cycle, issued, words,
                        flags, tile=k, layers=layers, new_from=loaded.new_from)


def run(stimulus, configurations=None, timing=Timing(), slot_order="read", drain=0,
        newest_record=True, head_removal=True):
    """Model a whole stimulus: one (valid, data) pair per link for each cycle.

    drain cycles of idle links follow the stimulus, so that every window
    already closed is fitted; the links then fall silent.
    """
    model = SegmentFitterModel(configurations, timing, slot_order, newest_record, head_removal)
    for words in stimulus:
        model.step(words)
    idle = ((0, 0),) * LAYERS
    for _ in range(drain):
        model.step(idle)
    model.result.final_silent = sum(1 << link for link, silent in enumerate(model.silent()) if silent)
    return model.result
