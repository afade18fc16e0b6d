import math
from fractions import Fraction
from typing import NamedTuple

import numpy as np

DATA_STATES = 8
TRANSITIONS = 16
READERS = 2
POINTS = 5
WORDS_PER_POINT = 4
WORDS_PER_SET = POINTS * WORDS_PER_POINT
TABLE_WORDS = 256
LAST_SET = 11

METRIC_MODULUS = 4096
METRIC_SIGN = 2048
METRIC_MAX = 127
CANDIDATES = 6
BLOCK_STEPS = 128
WORD_STEPS = 32

RESET_PENALTY = 16
RESET_SET = 0

STATE_INDEX = np.arange(DATA_STATES)
PREDECESSOR_DATA = [((STATE_INDEX & 3) << 1) | b for b in (0, 1)]
TRANSITION_INDEX = [(STATE_INDEX << 1) | b for b in (0, 1)]


class Word(NamedTuple):
    data: int
    offset: int
    last: bool
    count: int

    def packed(self):
        return self.data | self.offset << 32 | int(self.last) << 35 | self.count << 36


def signed_byte(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


# RESPONSE TABLE

def table_address(set_index, point, word):
    return WORDS_PER_SET * set_index + WORDS_PER_POINT * point + word


def pack_point(values):
    """values[reader][transition] of one calibrated point, as four table words."""
    words = []
    for w in range(WORDS_PER_POINT):
        word = 0
        for j in range(4):
            t = 4 * w + j
            word |= (values[0][t] & 0xFF) << (16 * j)
            word |= (values[1][t] & 0xFF) << (16 * j + 8)
        words.append(word)
    return words


def unpack_point(words):
    values = [[0] * TRANSITIONS for _ in range(READERS)]
    for w, word in enumerate(words):
        for j in range(4):
            t = 4 * w + j
            values[0][t] = signed_byte(word >> (16 * j))
            values[1][t] = signed_byte(word >> (16 * j + 8))
    return values


def pack_set(points):
    """points[i][reader][transition] for i = 0..4, as the 20 words of one set."""
    words = []
    for values in points:
        words.extend(pack_point(values))
    return words


# INTERPOLATION

def interpolation_weights(num_offsets):
    """(i, w1) of offset states 0 to N-2. State N-1 copies E[4]."""
    weights = []
    for k in range(num_offsets - 1):
        position = Fraction(4 * k, num_offsets - 1)
        point = math.floor(position)
        w1 = math.floor(256 * (position - point) + Fraction(1, 2))
        weights.append((point, w1))
    return weights


def interpolate_value(low, high, w1):
    return low + ((w1 * (high - low) + 128) >> 8)


def interpolate(points, num_offsets):
    """Expected values [offset][reader][transition] from the five calibrated points."""
    expected = []
    for point, w1 in interpolation_weights(num_offsets):
        expected.append([[interpolate_value(points[point][r][t], points[point + 1][r][t], w1)
                          for t in range(TRANSITIONS)] for r in range(READERS)])
    expected.append([list(points[POINTS - 1][r]) for r in range(READERS)])
    return np.array(expected, dtype=np.int64)


def table_points(table, set_index):
    points = []
    for i in range(POINTS):
        words = [table[table_address(set_index, i, w)] for w in range(WORDS_PER_POINT)]
        if None in words:
            raise ValueError(f"response set {set_index} is read before all its words were written")
        points.append(unpack_point(words))
    return points


# BRANCH METRICS AND ACS

def branch_metrics(expected, y0, y1):
    """BM[offset][transition] for one sample pair."""
    error0 = y0 - expected[:, 0, :]
    error1 = y1 - expected[:, 1, :]
    return np.minimum(METRIC_MAX, (error0 * error0 + error1 * error1) >> 6)


def metric_less(x, y):
    return ((x - y) % METRIC_MODULUS & METRIC_SIGN) != 0


def add_compare_select(path_metrics, metrics, penalty, first):
    """One trellis step. Returns the new path metrics and decisions, both [offset][data state]."""
    num_offsets = metrics.shape[0]
    previous = np.zeros((num_offsets + 2, DATA_STATES), dtype=np.int64)
    if not first:
        previous[1:-1] = path_metrics

    best = np.zeros((num_offsets, DATA_STATES), dtype=np.int64)
    decision = np.zeros((num_offsets, DATA_STATES), dtype=np.int64)
    found = np.zeros((num_offsets, DATA_STATES), dtype=bool)
    for p in range(CANDIDATES):
        k, b = divmod(p, 2)
        candidate = previous[k:k + num_offsets][:, PREDECESSOR_DATA[b]] + metrics[:, TRANSITION_INDEX[b]]
        if k != 1:
            candidate += penalty
        candidate %= METRIC_MODULUS

        # Edge tiles have no candidates from outside the trellis
        exists = np.ones((num_offsets, 1), dtype=bool)
        if k == 0:
            exists[0] = False
        if k == 2:
            exists[num_offsets - 1] = False

        take = exists & (~found | metric_less(candidate, best))
        best = np.where(take, candidate, best)
        decision = np.where(take, p, decision)
        found |= exists
    return best, decision


def best_state(path_metrics):
    """(offset, data state) of the lowest path metric, ties to the lower index 8o + d."""
    flat = [int(x) for x in path_metrics.reshape(-1)]
    index = 0
    for i in range(1, len(flat)):
        if metric_less(flat[i], flat[index]):
            index = i
    return divmod(index, DATA_STATES)


def predecessor(state, p):
    offset, data = state
    k, b = divmod(p, 2)
    return offset + k - 1, ((data & 3) << 1) | b


# TRACEBACK SCHEDULE

class Traceback(NamedTuple):
    start: int
    blocks: tuple


def traceback_schedule(length, boundary_traceback=False):
    """Tracebacks of a sector of `length` steps, regular ones first, then the flush.

    boundary_traceback tells that a regular traceback started on block m - 1
    (a sector ended by smp_first at a block boundary after a gap).
    """
    last = length - 1
    final_block = last // BLOCK_STEPS
    tracebacks = []
    for block in range(final_block):
        start = BLOCK_STEPS * block + 2 * BLOCK_STEPS - 1
        if start < last or (start == last and boundary_traceback):
            tracebacks.append(Traceback(start, (block,)))
    regular = {t.blocks[0] for t in tracebacks}
    if final_block >= 1 and final_block - 1 not in regular:
        tracebacks.append(Traceback(last, (final_block - 1, final_block)))
    else:
        tracebacks.append(Traceback(last, (final_block,)))
    return tracebacks


# SECTOR DECODING

def run_trellis(samples, expected, penalty, wanted_steps):
    """Decisions of every step, and the best state at each of wanted_steps."""
    num_offsets = expected.shape[0]
    decisions = np.zeros((len(samples), num_offsets, DATA_STATES), dtype=np.uint8)
    best = {}
    path_metrics = np.zeros((num_offsets, DATA_STATES), dtype=np.int64)
    for step, (y0, y1) in enumerate(samples):
        metrics = branch_metrics(expected, y0, y1)
        path_metrics, decisions[step] = add_compare_select(path_metrics, metrics, penalty, step == 0)
        if step in wanted_steps:
            best[step] = best_state(path_metrics)
    return decisions, best


def decode_sector(samples, expected, penalty, boundary_traceback=False):
    """Output words of one sector of sample pairs (y0, y1)."""
    length = len(samples)
    schedule = traceback_schedule(length, boundary_traceback)
    decisions, best = run_trellis(samples, expected, penalty, {t.start for t in schedule})

    states = [None] * length
    for traceback in schedule:
        low = BLOCK_STEPS * min(traceback.blocks)
        high = min(length, BLOCK_STEPS * (max(traceback.blocks) + 1))
        state = best[traceback.start]
        # Reads above the decoded blocks only merge
        for step in range(traceback.start, low - 1, -1):
            if step < high:
                if states[step] is not None:
                    raise AssertionError(f"step {step} is decoded twice")
                states[step] = state
            if step > low:
                state = predecessor(state, int(decisions[step][state[0]][state[1]]))
    if None in states:
        raise AssertionError(f"step {states.index(None)} is never decoded")
    return output_words(states)


def output_words(states):
    """Words of a sector from the traced state of every step."""
    length = len(states)
    words = []
    for low in range(0, length, WORD_STEPS):
        high = min(length, low + WORD_STEPS)
        data = 0
        for step in range(low, high):
            data |= (states[step][1] >> 2) << (step - low)
        words.append(Word(data, states[high - 1][0], high == length, high - low - 1))
    return words


# DEVICE

def split_pair(smp_data):
    return signed_byte(smp_data), signed_byte(smp_data >> 8)


class Detector:
    """The device as seen from the test case records."""

    def __init__(self, num_offsets=8):
        self.num_offsets = num_offsets
        self.table = [None] * TABLE_WORDS
        self.ring_config = (RESET_PENALTY, RESET_SET)
        self.core_config = self.ring_config
        self.sector = None
        self.link_idle = False
        self.boundary_traceback = False

    def write_table(self, address, data):
        self.table[address] = data
        self.link_idle = True

    def write_config(self, data):
        self.ring_config = (data & 0x3F, (data >> 8) & 0xF)
        self.core_config = self.ring_config
        self.link_idle = True

    def reset_core(self):
        self.sector = None
        self.core_config = self.ring_config

    def reset_ring(self):
        self.ring_config = (RESET_PENALTY, RESET_SET)

    def gap(self, cycles):
        if cycles > 0:
            self.link_idle = True

    def offer(self, smp_data, first, last):
        """Take one pair. Returns the words of any sector that ends here."""
        words = []
        if first:
            if self.sector is not None:
                words = self.end_sector(self.link_idle)
            penalty, set_index = self.core_config
            expected = interpolate(table_points(self.table, min(set_index, LAST_SET)), self.num_offsets)
            self.sector = {"expected": expected, "penalty": penalty, "samples": []}
        self.link_idle = False
        if self.sector is None:
            return words
        self.sector["samples"].append(split_pair(smp_data))
        if last:
            words += self.end_sector(False)
        return words

    def end_sector(self, after_gap):
        # The words do not depend on this choice: a regular traceback on block
        # m - 1 would start from the same best state at step L - 1 as the flush.
        sector = self.sector
        self.sector = None
        samples = sector["samples"]
        self.boundary_traceback = after_gap and len(samples) % BLOCK_STEPS == 0
        return decode_sector(samples, sector["expected"], sector["penalty"], self.boundary_traceback)
