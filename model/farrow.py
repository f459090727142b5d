"""Farrow resampler, bit-exact."""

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
        values = []
        for m in range(4):
            acc = sum(c * x[component] for c, x in zip(self.coeffs[m], self.window))
            values.append(sat((acc + 2048) >> 12, 14))
        return values

    def interpolate(self, mu):
        return tuple(horner(self.subfilters(c), mu) for c in (0, 1))


def horner(v, mu):
    h = v[3]
    h = wrap(v[2] + ((h * mu) >> 12), 16)
    h = wrap(v[1] + ((h * mu) >> 12), 16)
    h = wrap(v[0] + ((h * mu) >> 12), 16)
    return sat(h, 12)
