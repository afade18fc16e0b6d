from unittest.mock import patch

import numpy as np

from model.detector import best_state, branch_metrics, decode_sector, interpolate
from model.make_cases import CASES, CASES_DIR, NUM_OFFSETS, tie_points, tie_sectors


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
