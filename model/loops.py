"""Frequency and sampling-rate PI loops, bit-exact."""

from .arith import clamp


class PiLoop:
    def __init__(self, gain, limit):
        self.gain = gain
        self.limit = limit
        self.integrator = 0
        self.output = 0

    def update(self, error, enabled=True):
        if not enabled:
            return self.output
        g = self.gain
        self.integrator = clamp(self.integrator + ((error * g.ki_m) >> g.ki_s), self.limit)
        self.output = clamp(self.integrator + ((error * g.kp_m) >> g.kp_s), self.limit)
        return self.output

    def write(self, value):
        self.integrator = self.output = clamp(value, self.limit)
