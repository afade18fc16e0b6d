from unittest.mock import patch

import numpy as np

from model.detector import best_state, branch_metrics, decode_sector, interpolate, run_trellis
from model.make_cases import (CASES, CASES_DIR, NUM_OFFSETS, ONSET_START, onset_points, onset_samples, tie_points,
                              tie_sectors)


def test_case_files_are_current():
    stale = []
    for name, build in CASES.items():
        path = CASES_DIR / f"{name}.hex"
        if not path.exists() or path.read_text().splitlines() != build().lines():
            stale.append(name)
    assert stale == [], f"case files differ from the generator: {stale}"


def test_sweep_traces_every_offset():
    offsets = set()
    for line in CASES["sweep"]().lines()[1:]:
        if line.startswith("04"):
            offsets.add(int(line[4:], 16) >> 32 & 7)
    assert offsets == set(range(8))


def test_ties_decide_the_words():
    # Each sector must change its words when its tie goes the other way
    expected = interpolate(tie_points(), NUM_OFFSETS)
    sectors = tie_sectors()

    def odd_state_on_tie(path_metrics):
        offset, data = best_state(path_metrics)
        partner = data | 1
        if path_metrics[offset][partner] == path_metrics[offset][data]:
            return offset, partner
        return offset, data

    # A square of transition 7 three units larger crosses the next multiple of 64
    def transition_7_higher(expected, y0, y1):
        error0 = y0 - expected[:, 0, :]
        error1 = y1 - expected[:, 1, :]
        squares = error0 * error0 + error1 * error1
        squares[:, 7] += 3
        return np.minimum(127, squares >> 6)

    for samples in sectors[1:]:
        words = decode_sector(samples, expected, 16)
        with patch("model.detector.best_state", odd_state_on_tie):
            assert decode_sector(samples, expected, 16) != words

    words = decode_sector(sectors[0], expected, 16)
    with patch("model.detector.branch_metrics", transition_7_higher):
        assert decode_sector(sectors[0], expected, 16) != words


# A stuck enable on one square register takes that reader's square from the next pair at a stall onset
def words_with_late_square(samples, expected, step, offset, transition, reader):
    steps = iter(range(len(samples)))

    def late_square(expected, y0, y1):
        metrics = branch_metrics(expected, y0, y1)
        if next(steps) == step:
            pair = list(samples[step])
            pair[reader] = samples[step + 1][reader]
            metrics = metrics.copy()
            metrics[offset, transition] = branch_metrics(expected, *pair)[offset, transition]
        return metrics

    with patch("model.detector.branch_metrics", late_square):
        return decode_sector(samples, expected, 16)


def test_onset_sector_shows_a_late_square():
    expected = interpolate(onset_points(), NUM_OFFSETS)
    samples = onset_samples()
    words = decode_sector(samples, expected, 16)

    # a far pair before a near one, before the switch: each tile, with two transitions each
    far = ONSET_START - 1
    assert samples[far] != samples[far + 1]
    for offset in range(NUM_OFFSETS):
        for transition in (2 * offset, 2 * offset + 1):
            for reader in (0, 1):
                assert words_with_late_square(samples, expected, far, offset, transition, reader) != words

    # a near pair before a far one, for the transition that the path keeps in tile 7
    near = ONSET_START + 2
    assert samples[near] != samples[near + 1]
    for reader in (0, 1):
        assert words_with_late_square(samples, expected, near, NUM_OFFSETS - 1, 0, reader) != words


def test_onset_sector_shows_a_late_best_state():
    # A traceback that starts from the next step's best state decodes another offset
    expected = interpolate(onset_points(), NUM_OFFSETS)
    samples = onset_samples()
    words = decode_sector(samples, expected, 16)

    def late_best(samples, expected, penalty, wanted_steps):
        decisions, best = run_trellis(samples, expected, penalty, set(wanted_steps) | {ONSET_START + 1})
        best[ONSET_START] = best[ONSET_START + 1]
        return decisions, best

    _, best = run_trellis(samples, expected, 16, {ONSET_START, ONSET_START + 1})
    assert (best[ONSET_START][0], best[ONSET_START + 1][0]) == (0, NUM_OFFSETS - 1)
    with patch("model.detector.run_trellis", late_best):
        assert decode_sector(samples, expected, 16) != words
