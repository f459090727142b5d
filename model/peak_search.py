"""Peak search over the four correlator streams, bit-exact."""

from dataclasses import dataclass

from .arith import bitlength, wrap
from .cordic import vector


def metric(sum_i, sum_q):
    high = max(abs(sum_i), abs(sum_q))
    low = min(abs(sum_i), abs(sum_q))
    return high + (low >> 1)


def cp_angle(sum_i, sum_q):
    shift = max(0, bitlength(max(abs(sum_i), abs(sum_q))) - 11)
    phase, _ = vector(sum_i >> shift, sum_q >> shift)
    return wrap(phase, 16)


def reference_step(angle, guard):
    return angle + (angle >> (5 - guard))


def window_offset(position, conf, backoff):
    """Offset d of a peak at position j, wrapped into [-G, N)."""
    guard = conf.guard_length
    raw = position - (conf.useful - 1) - backoff
    return (raw + guard) % (conf.useful + guard) - guard


@dataclass
class FrameResult:
    offset: int
    angle: int
    ref: int
    move: int
    peak: int
    position: int
    deciding: bool


class PeakSearch:
    def __init__(self, conf, backoff=4):
        self.conf = conf
        self.backoff = backoff
        self.in_frame = False
        self.moves = 0
        self.last_offset = 0
        self.last_angle = 0
        self.restart()

    def restart(self):
        self.placed = False
        self.previous_offset = None
        self.after_move = False

    def mode_change(self, conf):
        # The open frame was measured in the old mode, so it is dropped with the history.
        self.conf = conf
        self.in_frame = False
        self.restart()

    def _start_frame(self):
        self.in_frame = True
        self.position = 0
        self.complete = True
        self.best = None

    def _decide(self, offset, hold):
        if hold:
            return 0
        if not self.placed:
            self.placed = True
            return offset
        previous = self.previous_offset
        if previous is None or abs(previous) < 2 or abs(offset) < 2:
            return 0
        return offset if (offset > 0) == (previous > 0) else 0

    def _end_frame(self, hold):
        after_move = self.after_move
        self.after_move = False
        if not self.complete or self.best is None:
            return None

        peak, position, sum_i, sum_q = self.best
        offset = window_offset(position, self.conf, self.backoff)
        angle = cp_angle(sum_i, sum_q)
        ref = reference_step(angle, self.conf.guard)
        self.last_offset = offset
        self.last_angle = angle

        # The frame after a move was placed before the move took effect and would see the
        # same offset again, so it neither decides nor serves as the previous frame.
        move = 0
        if not after_move:
            move = self._decide(offset, hold)
            self.previous_offset = offset
        if move:
            self.moves += 1
            self.after_move = True
            self.previous_offset = None
        return FrameResult(offset, angle, ref, move, peak, position, not after_move)

    def sample(self, branches, hold=False):
        """branches: one (P_i, P_q, full, mark) per branch for a kept sample.

        Returns the FrameResult of the complete frame that this sample's mark ends, else None.
        """
        result = None
        if branches[0][3]:
            if self.in_frame:
                result = self._end_frame(hold)
            self._start_frame()
        if not self.in_frame:
            return result

        if not all(full for _, _, full, _ in branches):
            self.complete = False
        if self.complete:
            m = sum(metric(sum_i, sum_q) for sum_i, sum_q, _, _ in branches)
            if self.best is None or m > self.best[0]:
                self.best = (m, self.position,
                             sum(b[0] for b in branches), sum(b[1] for b in branches))
        self.position += 1
        return result
