"""Farrow resampler, bit-exact."""

from operator import mul

from .arith import sat, wrap
from .farrow_coefficients import integer_coefficients


class Farrow:
    def __init__(self, taps):
        self.taps = taps
        self.coeffs = integer_coefficients(taps)
        self.window = [(0, 0)] * taps

    def shift(self, i, q):
        self.window = [(i, q)] + self.window[:-1]

    def subfilters(self, component):
        samples = [x[component] for x in self.window]
        return [sat((sum(map(mul, row, samples)) + 2048) >> 12, 14) for row in self.coeffs]

    def interpolate(self, mu):
        return tuple(horner(self.subfilters(c), mu) for c in (0, 1))


def horner(v, mu):
    h = v[3]
    h = wrap(v[2] + ((h * mu) >> 12), 16)
    h = wrap(v[1] + ((h * mu) >> 12), 16)
    h = wrap(v[0] + ((h * mu) >> 12), 16)
    return sat(h, 12)
