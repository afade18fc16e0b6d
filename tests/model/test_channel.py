from model.channel import Channel, calibrated_points, noiseless, offset_taps, reader_taps
from model.detector import decode_sector, interpolate


def decided_bits(words, length):
    return [(words[s // 32].data >> (s % 32)) & 1 for s in range(length)]


def test_calibrated_points_match_channel():
    for set_index in range(12):
        points = calibrated_points(set_index)
        for i in range(5):
            for r in range(2):
                for t in range(16):
                    value = noiseless(reader_taps(set_index, i, r), t)
                    assert abs(points[i][r][t] - value) <= 0.5
                    assert -128 <= points[i][r][t] <= 127


def test_interpolated_table_matches_channel():
    for num_offsets in (6, 7, 8):
        expected = interpolate(calibrated_points(4), num_offsets)
        for o in range(num_offsets):
            for r in range(2):
                for t in range(16):
                    value = noiseless(offset_taps(4, o, num_offsets, r), t)
                    assert abs(int(expected[o][r][t]) - value) <= 1.5


def test_channel_is_reproducible():
    assert Channel(7, 3).run(500) == Channel(7, 3).run(500)
    assert Channel(7, 3).run(500) != Channel(8, 3).run(500)


def test_offset_wanders_slowly():
    _, offsets, samples = Channel(9, 1, move_rate=1.0 / 100).run(5000)
    moves = [abs(b - a) for a, b in zip(offsets, offsets[1:])]
    assert max(moves) == 1
    assert 20 <= sum(moves) <= 80
    assert all(-128 <= y <= 127 for pair in samples for y in pair)


def test_decoding_accuracy():
    for num_offsets, set_index in ((8, 2), (6, 9)):
        channel = Channel(11, set_index, num_offsets, sigma=10.0, move_rate=1.0 / 500)
        bits, offsets, samples = channel.run(6000)
        words = decode_sector(samples, interpolate(calibrated_points(set_index), num_offsets), 16)
        errors = sum(a != b for a, b in zip(bits, decided_bits(words, 6000)))
        assert errors <= 12
        last_steps = [min(32 * w + 31, 5999) for w in range(len(words))]
        offset_errors = sum(word.offset != offsets[s] for word, s in zip(words, last_steps))
        assert offset_errors <= len(words) // 20
