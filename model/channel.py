import math
import random

from .detector import POINTS, READERS, TRANSITIONS

TAPS = 4
FULL_SCALE = 80.0


def reader_taps(set_index, point, reader, variant=0):
    """Taps of one reader at one calibrated offset point.

    Sets differ in recording density (more trailing interference) and in the
    gain balance of the two readers. The offset moves the track away from
    reader 0 and onto reader 1, so reader 0 loses gain and gains interference
    as the point rises, and reader 1 the reverse. A variant is a later
    calibration of the same set, with less gain.
    """
    density = ((5 * set_index) % 12) / 11
    shape = [0.40 - 0.12 * density, 0.55, 0.20 + 0.15 * density, 0.05 + 0.10 * density]
    balance = 0.1 * (set_index // 4 - 1) * (1 if reader else -1)
    towards = point / (POINTS - 1) if reader == 1 else 1.0 - point / (POINTS - 1)
    gain = (0.5 + 0.5 * towards + balance) * (1.0 - 0.08 * variant)
    smear = 0.12 * (1.0 - towards)
    return [gain * (shape[j] + smear * (j - 1.5) / 1.5) for j in range(TAPS)]


def symbols(transition):
    """+1 or -1 for a[n], a[n-1], a[n-2], a[n-3] of a transition."""
    return [2 * ((transition >> (3 - j)) & 1) - 1 for j in range(TAPS)]


def noiseless(taps, transition):
    return FULL_SCALE * sum(h * x for h, x in zip(taps, symbols(transition)))


def quantize(value):
    return max(-128, min(127, math.floor(value + 0.5)))


def calibrated_points(set_index, variant=0):
    """The five calibrated points [i][reader][transition] of a response set."""
    return [[[quantize(noiseless(reader_taps(set_index, i, r, variant), t)) for t in range(TRANSITIONS)]
             for r in range(READERS)]
            for i in range(POINTS)]


def offset_taps(set_index, offset, num_offsets, reader, variant=0):
    """Taps at an offset state, linear between the calibrated points."""
    position = 4.0 * offset / (num_offsets - 1)
    point = min(int(position), POINTS - 2)
    fraction = position - point
    low = reader_taps(set_index, point, reader, variant)
    high = reader_taps(set_index, point + 1, reader, variant)
    return [(1.0 - fraction) * a + fraction * b for a, b in zip(low, high)]


class Channel:
    """Two readers over random data with a slowly wandering quantized offset."""

    def __init__(self, seed, set_index, num_offsets=8, sigma=6.0, move_rate=1.0 / 1500, variant=0):
        self.random = random.Random(seed)
        self.num_offsets = num_offsets
        self.sigma = sigma
        self.move_rate = move_rate
        self.expected = [[[noiseless(offset_taps(set_index, o, num_offsets, r, variant), t)
                           for t in range(TRANSITIONS)] for r in range(READERS)]
                         for o in range(num_offsets)]
        self.offset = int(self.random.random() * num_offsets)
        self.history = [self.bit() for _ in range(3)]

    def bit(self):
        return int(self.random.random() < 0.5)

    def noise(self):
        # Sum of twelve uniforms: close to Gaussian and free of libm rounding,
        # so the case files rebuild bit for bit on any host.
        return self.sigma * (sum(self.random.random() for _ in range(12)) - 6.0)

    def step(self):
        """One bit period: (data bit, offset state, reader 0 sample, reader 1 sample)."""
        if self.random.random() < self.move_rate:
            move = 1 if self.random.random() < 0.5 else -1
            if 0 <= self.offset + move < self.num_offsets:
                self.offset += move
        bit = self.bit()
        transition = bit << 3 | self.history[0] << 2 | self.history[1] << 1 | self.history[2]
        self.history = [bit] + self.history[:2]
        y0 = quantize(self.expected[self.offset][0][transition] + self.noise())
        y1 = quantize(self.expected[self.offset][1][transition] + self.noise())
        return bit, self.offset, y0, y1

    def run(self, steps):
        """Lists of bits, offsets and sample pairs (y0, y1)."""
        bits, offsets, samples = [], [], []
        for _ in range(steps):
            bit, offset, y0, y1 = self.step()
            bits.append(bit)
            offsets.append(offset)
            samples.append((y0, y1))
        return bits, offsets, samples


def smp_data(y0, y1):
    return (y1 & 0xFF) << 8 | (y0 & 0xFF)
