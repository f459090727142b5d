"""CP correlator: quantizer, fill count and moving sum, bit-exact."""

from collections import deque

from .arith import sat, wrap

SUM_BITS = 20
LINE_SLOTS = 12288


def quantize(value, cp_shift):
    shift = 4 + cp_shift
    return sat((value + (1 << (shift - 1))) >> shift, 4)


def product(current, delayed):
    a, b = current
    c, d = delayed
    return a * c + b * d, b * c - a * d


class Correlator:
    def __init__(self, conf):
        # The delay line keeps its contents through a reset or a mode change, as the SRAMs
        # do. None marks a slot never written since power-up.
        self.history = deque([None] * LINE_SLOTS, maxlen=LINE_SLOTS)
        self.configure(conf)

    def configure(self, conf):
        self.conf = conf
        self.useful = conf.useful
        self.guard = conf.guard_length
        self.clear()

    def clear(self):
        self.count = 0
        self.sum_i = 0
        self.sum_q = 0

    def sample(self, value_i, value_q, flagged=False):
        """One kept sample in, (P_i, P_q, full) out."""
        if flagged:
            r = (0, 0)
        else:
            r = (quantize(value_i, self.conf.cp_shift), quantize(value_q, self.conf.cp_shift))
        self.history.append(r)
        n = self.count
        if n >= self.useful:
            add_i, add_q = product(r, self.history[-1 - self.useful])
            self.sum_i += add_i
            self.sum_q += add_q
        if n >= self.useful + self.guard:
            old = self.history[-1 - self.guard]
            old_delayed = self.history[-1 - self.guard - self.useful]
            sub_i, sub_q = product(old, old_delayed)
            self.sum_i -= sub_i
            self.sum_q -= sub_q
        self.sum_i = wrap(self.sum_i, SUM_BITS)
        self.sum_q = wrap(self.sum_q, SUM_BITS)
        full = n >= self.useful + self.guard - 1
        # The fill count saturates once the sum is full, as only n >= N + G matters.
        self.count = min(n + 1, self.useful + self.guard)
        return self.sum_i, self.sum_q, full
