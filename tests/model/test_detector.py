import math

import numpy as np

from model.channel import Channel, calibrated_points, smp_data
from model.detector import (Detector, Traceback, Word, add_compare_select, best_state, branch_metrics,
                            decode_sector, interpolate, interpolation_weights, metric_less, pack_set,
                            predecessor, table_address, table_points, traceback_schedule)

# Weights as tabulated in the specification, section Response table and interpolation
SPECIFIED_WEIGHTS = {
    8: [(0, 0), (0, 146), (1, 37), (1, 183), (2, 73), (2, 219), (3, 110)],
    7: [(0, 0), (0, 171), (1, 85), (2, 0), (2, 171), (3, 85)],
    6: [(0, 0), (0, 205), (1, 154), (2, 102), (3, 51)],
}

LENGTHS = [1, 100, 127, 128, 129, 255, 256, 257, 384, 34048]


def channel_sector(seed, steps, set_index=2, num_offsets=8, sigma=8.0):
    channel = Channel(seed, set_index, num_offsets, sigma)
    bits, offsets, samples = channel.run(steps)
    return bits, offsets, samples, interpolate(calibrated_points(set_index), num_offsets)


def loaded_detector(set_index=2, penalty=16, num_offsets=8):
    detector = Detector(num_offsets)
    for n, word in enumerate(pack_set(calibrated_points(set_index))):
        detector.write_table(table_address(set_index, 0, 0) + n, word)
    detector.write_config(set_index << 8 | penalty)
    return detector


def offer_sector(detector, samples, first=True, last=True):
    words = []
    for n, (y0, y1) in enumerate(samples):
        words += detector.offer(smp_data(y0, y1), first and n == 0, last and n == len(samples) - 1)
    return words


def alternating_points(phase):
    return [[[127 if (i + r + t + phase) % 2 else -128 for t in range(16)] for r in range(2)]
            for i in range(5)]


# INTERPOLATION

def test_weights_match_specification():
    for num_offsets, weights in SPECIFIED_WEIGHTS.items():
        assert interpolation_weights(num_offsets) == weights


def test_interpolation_at_extremes():
    for num_offsets in (6, 7, 8):
        for phase in (0, 1):
            points = alternating_points(phase)
            table = [None] * 256
            for n, word in enumerate(pack_set(points)):
                table[table_address(5, 0, 0) + n] = word
            assert table_points(table, 5) == points
            expected = interpolate(table_points(table, 5), num_offsets)
            for k, (i, w1) in enumerate(SPECIFIED_WEIGHTS[num_offsets]):
                for r in range(2):
                    for t in range(16):
                        low, high = points[i][r][t], points[i + 1][r][t]
                        value = int(expected[k][r][t])
                        assert value == ((256 - w1) * low + w1 * high + 128) >> 8
                        assert min(low, high) <= value <= max(low, high)
            assert expected[num_offsets - 1].tolist() == points[4]


def test_interpolation_values():
    points = alternating_points(0)
    expected = interpolate(points, 8)
    # reader 0 of transition 1 runs 127, -128, 127, -128, 127 over the points
    assert [int(expected[k][0][1]) for k in range(8)] == [127, -18, -91, 54, 54, -91, -18, 127]


def test_table_layout():
    table = [None] * 256
    for i in range(5):
        for w in range(4):
            word = 0
            for byte in range(8):
                word |= ((32 * i + 8 * w + byte - 128) & 0xFF) << (8 * byte)
            table[table_address(7, i, w)] = word
    assert table_address(7, 3, 2) == 154
    points = table_points(table, 7)
    for i in range(5):
        for t in range(16):
            w, j = divmod(t, 4)
            assert points[i][0][t] == 32 * i + 8 * w + 2 * j - 128
            assert points[i][1][t] == 32 * i + 8 * w + 2 * j + 1 - 128


# BRANCH METRICS

def test_branch_metric_saturation():
    expected = np.zeros((1, 2, 16), dtype=np.int64)
    expected[0, 0, 5] = 127
    expected[0, 1, 5] = 127
    cases = [((0, 0), 0), ((90, 3), 126), ((90, 6), 127), ((90, 11), 127), ((91, 0), 127),
             ((-128, -128), 127)]
    for (y0, y1), metric in cases:
        assert int(branch_metrics(expected, y0, y1)[0][0]) == metric
    assert int(branch_metrics(expected, -128, -128)[0][5]) == 127
    assert int(branch_metrics(expected, 120, 126)[0][5]) == (49 + 1) >> 6


# ADD, COMPARE AND SELECT

def single_state_metrics(num_offsets, offset, data, candidates):
    """Path metrics that give state (offset, data) the candidate values listed by p, with zero branch metrics."""
    path_metrics = np.full((num_offsets, 8), 500, dtype=np.int64)
    for p, value in candidates.items():
        k, b = divmod(p, 2)
        path_metrics[offset + k - 1][((data & 3) << 1) | b] = value
    return path_metrics


def test_modulo_compare():
    assert metric_less(4090, 5)
    assert not metric_less(5, 4090)
    assert metric_less(0, 2047)
    assert not metric_less(2047, 0)
    assert not metric_less(7, 7)


def test_acs_wraps_modulo():
    zero = np.zeros((8, 16), dtype=np.int64)
    cases = [({0: 4090, 2: 10}, 0, 0, 4090),
             ({0: 4090, 2: 10}, 3, 0, 4093),
             ({1: 4095, 2: 10}, 5, 1, 4),
             ({2: 300, 3: 4000}, 0, 3, 4000),
             ({4: 31, 2: 40}, 9, 2, 40)]
    for candidates, penalty, decision, metric in cases:
        path_metrics = single_state_metrics(8, 3, 4, candidates)
        new, decisions = add_compare_select(path_metrics, zero, penalty, False)
        assert int(decisions[3][4]) == decision
        assert int(new[3][4]) == metric


def test_acs_tie_rule():
    zero = np.zeros((8, 16), dtype=np.int64)
    path_metrics = np.full((8, 8), 500, dtype=np.int64)
    _, decisions = add_compare_select(path_metrics, zero, 0, False)
    assert decisions[0].tolist() == [2] * 8
    assert decisions[3].tolist() == [0] * 8
    assert decisions[7].tolist() == [0] * 8
    _, decisions = add_compare_select(path_metrics, zero, 1, False)
    assert decisions.tolist() == [[2] * 8] * 8
    path_metrics = single_state_metrics(8, 3, 4, {3: 20, 5: 20, 4: 20})
    _, decisions = add_compare_select(path_metrics, zero, 0, False)
    assert int(decisions[3][4]) == 3


def test_acs_uses_branch_metric_of_destination_tile():
    metrics = np.zeros((8, 16), dtype=np.int64)
    metrics[4, (5 << 1) | 1] = 100
    path_metrics = single_state_metrics(8, 4, 5, {1: 0, 2: 60})
    new, decisions = add_compare_select(path_metrics, metrics, 0, False)
    assert int(decisions[4][5]) == 2
    assert int(new[4][5]) == 60


def test_edge_tiles():
    zero = np.zeros((8, 16), dtype=np.int64)
    for num_offsets in (6, 7, 8):
        # Zero metrics outside the trellis would win if the edge tiles took them
        path_metrics = np.full((num_offsets, 8), 2000, dtype=np.int64)
        _, decisions = add_compare_select(path_metrics, zero[:num_offsets], 5, False)
        assert decisions.tolist() == [[2] * 8] * num_offsets
        path_metrics[1] = 0
        path_metrics[num_offsets - 2] = 0
        _, decisions = add_compare_select(path_metrics, zero[:num_offsets], 5, False)
        assert decisions[0].tolist() == [4] * 8
        assert decisions[num_offsets - 1].tolist() == [0] * 8


def test_first_step():
    generator = np.random.default_rng(5)
    metrics = generator.integers(0, 128, (8, 16))
    garbage = generator.integers(0, 4096, (8, 8))
    zeros = np.zeros((8, 8), dtype=np.int64)
    first = add_compare_select(garbage, metrics, 7, True)
    reference = add_compare_select(zeros, metrics, 7, False)
    assert first[0].tolist() == reference[0].tolist()
    assert first[1].tolist() == reference[1].tolist()


def test_best_state():
    path_metrics = np.full((8, 8), 100, dtype=np.int64)
    path_metrics[5][2] = 4095
    assert best_state(path_metrics) == (5, 2)
    path_metrics[1][6] = 4095
    assert best_state(path_metrics) == (1, 6)
    path_metrics[1][3] = 4095
    assert best_state(path_metrics) == (1, 3)


# TRACEBACK

def test_traceback_schedule():
    assert traceback_schedule(1) == [Traceback(0, (0,))]
    assert traceback_schedule(100) == [Traceback(99, (0,))]
    assert traceback_schedule(128) == [Traceback(127, (0,))]
    assert traceback_schedule(129) == [Traceback(128, (0, 1))]
    assert traceback_schedule(256) == [Traceback(255, (0, 1))]
    assert traceback_schedule(257) == [Traceback(255, (0,)), Traceback(256, (1, 2))]
    assert traceback_schedule(384) == [Traceback(255, (0,)), Traceback(383, (1, 2))]
    assert traceback_schedule(256, True) == [Traceback(255, (0,)), Traceback(255, (1,))]
    schedule = traceback_schedule(34048)
    assert schedule[:-1] == [Traceback(128 * b + 255, (b,)) for b in range(264)]
    assert schedule[-1] == Traceback(34047, (264, 265))


def test_traceback_follows_winning_candidates():
    _, _, samples, expected = channel_sector(21, 200, sigma=16.0)
    penalty = 11
    path_metrics = np.zeros((8, 8), dtype=np.int64)
    history = []
    for step, (y0, y1) in enumerate(samples):
        metrics = branch_metrics(expected, y0, y1)
        path_metrics, decisions = add_compare_select(path_metrics, metrics, penalty, step == 0)
        history.append((metrics, path_metrics, decisions))

    # the flush of a 200-step sector traces every step from the best final state
    states = [best_state(history[-1][1])]
    for step in range(199, 0, -1):
        metrics, path_metrics, decisions = history[step]
        offset, data = states[0]
        previous = predecessor(states[0], int(decisions[offset][data]))
        transition = (data << 1) | (previous[1] & 1)
        cost = metrics[offset][transition] + (penalty if previous[0] != offset else 0)
        assert abs(previous[0] - offset) <= 1 and previous[1] >> 1 == data & 3
        assert path_metrics[offset][data] == (history[step - 1][1][previous] + cost) % 4096
        states.insert(0, previous)

    words = decode_sector(samples, expected, penalty)
    for w, word in enumerate(words):
        steps = range(32 * w, min(200, 32 * w + 32))
        assert word.data == sum((states[s][1] >> 2) << (s - 32 * w) for s in steps)
        assert word.offset == states[steps[-1]][0]


def test_word_counts_and_last():
    for n, length in enumerate(LENGTHS):
        _, _, samples, expected = channel_sector(10 + n, length)
        words = decode_sector(samples, expected, 16)
        assert len(words) == math.ceil(length / 32)
        assert [word.last for word in words] == [False] * (len(words) - 1) + [True]
        assert [word.count for word in words[:-1]] == [31] * (len(words) - 1)
        assert words[-1].count == (length - 1) % 32
        assert words[-1].data >> (words[-1].count + 1) == 0


def test_words_follow_traced_states():
    bits, offsets, samples, expected = channel_sector(31, 300, sigma=2.0)
    words = decode_sector(samples, expected, 16)
    decided = [(words[s // 32].data >> (s % 32)) & 1 for s in range(300)]
    assert decided == bits
    assert [word.offset for word in words] == [offsets[min(32 * w + 31, 299)] for w in range(len(words))]
    assert Word(0x80000001, 5, True, 12).packed() == 0xCD80000001


def test_flush_after_gap_at_block_boundary():
    # Review case S3: steps 0..255 without smp_last, a gap, then smp_first
    _, _, samples, expected = channel_sector(41, 300)
    detector = loaded_detector()
    assert offer_sector(detector, samples[:256], last=False) == []
    detector.gap(1000)
    words = detector.offer(smp_data(*samples[256]), True, False)
    assert detector.boundary_traceback
    assert len(words) == 8
    assert words == decode_sector(samples[:256], expected, 16)
    assert words == decode_sector(samples[:256], expected, 16, boundary_traceback=True)

    # the same end without a gap leaves both blocks to the flush
    detector = loaded_detector()
    assert offer_sector(detector, samples[:256], last=False) == []
    assert detector.offer(smp_data(*samples[256]), True, False) == words
    assert not detector.boundary_traceback


# SECTORS AND FRAMING

def test_pairs_while_idle_are_dropped():
    _, _, samples, expected = channel_sector(51, 400)
    detector = loaded_detector()
    assert offer_sector(detector, samples[:50], first=False, last=False) == []
    assert offer_sector(detector, samples[50:]) == decode_sector(samples[50:], expected, 16)
    assert offer_sector(detector, samples[:30], first=False, last=False) == []


def test_smp_first_ends_running_sector():
    _, _, samples, expected = channel_sector(52, 800)
    detector = loaded_detector()
    assert offer_sector(detector, samples[:300], last=False) == []
    words = offer_sector(detector, samples[300:700], last=False)
    assert words == decode_sector(samples[:300], expected, 16)
    assert len(words) == 10 and words[-1].last and words[-1].count == 11
    words = detector.offer(smp_data(*samples[700]), True, True)
    assert words == decode_sector(samples[300:700], expected, 16) + decode_sector(samples[700:701], expected, 16)
    assert words[-1] == Word(words[-1].data, words[-1].offset, True, 0)


def test_sectors_are_independent():
    _, _, samples, expected = channel_sector(53, 900)
    detector = loaded_detector()
    first = offer_sector(detector, samples[:500])
    second = offer_sector(detector, samples[500:])
    assert first == decode_sector(samples[:500], expected, 16)
    assert second == decode_sector(samples[500:], expected, 16)


def test_core_reset_drops_running_sector():
    _, _, samples, expected = channel_sector(54, 900)
    detector = loaded_detector(penalty=9)
    assert offer_sector(detector, samples[:500], last=False) == []
    detector.reset_core()
    assert offer_sector(detector, samples[500:600], first=False) == []
    assert offer_sector(detector, samples[600:]) == decode_sector(samples[600:], expected, 9)


def test_configuration_in_force_per_sector():
    _, _, samples, expected = channel_sector(55, 1000, sigma=14.0)
    detector = loaded_detector(penalty=16)
    words = offer_sector(detector, samples[:300], last=False)
    detector.write_config(2 << 8 | 3)
    words += offer_sector(detector, samples[300:600], first=False)
    assert words == decode_sector(samples[:600], expected, 16)
    assert offer_sector(detector, samples[600:]) == decode_sector(samples[600:], expected, 3)


def test_resets_and_configuration():
    _, _, samples, expected = channel_sector(56, 300)
    detector = loaded_detector(set_index=2, penalty=30)
    for n, word in enumerate(pack_set(calibrated_points(0))):
        detector.write_table(n, word)
    reset_expected = interpolate(calibrated_points(0), 8)

    detector.reset_ring()
    assert offer_sector(detector, samples) == decode_sector(samples, expected, 30)
    detector.reset_core()
    assert offer_sector(detector, samples) == decode_sector(samples, reset_expected, 16)

    detector.write_config(2 << 8 | 30)
    detector.reset_core()
    assert offer_sector(detector, samples) == decode_sector(samples, expected, 30)


def test_response_set_above_eleven():
    _, _, samples, _ = channel_sector(57, 200)
    detector = Detector()
    for n, word in enumerate(pack_set(calibrated_points(11))):
        detector.write_table(table_address(11, 0, 0) + n, word)
    detector.write_config(15 << 8 | 20)
    expected = interpolate(calibrated_points(11), 8)
    assert offer_sector(detector, samples) == decode_sector(samples, expected, 20)
    detector.write_config(10 << 8 | 20)
    try:
        offer_sector(detector, samples)
    except ValueError:
        return
    raise AssertionError("a set that was never written was read")
