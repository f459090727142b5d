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


@dataclass
class FrameResult:
    offset: int
    angle: int
    ref: int
    move: int
    peak: int
    position: int


class PeakSearch:
    def __init__(self, conf, backoff=4, skip_after_move=False):
        self.conf = conf
        self.backoff = backoff
        # skip_after_move is not in the specification: it ignores the frame whose own window a
        # move has lengthened, for comparison in the closed-loop check.
        self.skip_after_move = skip_after_move
        self.placed = False
        self.previous_offset = 0
        self.in_frame = False
        self.just_moved = False
        self.moves = 0
        self.last_offset = 0
        self.last_angle = 0

    def mode_change(self, conf):
        self.conf = conf
        self.placed = False
        self.previous_offset = 0

    def _start_frame(self):
        self.in_frame = True
        self.position = 0
        self.best = None

    def _end_frame(self, hold):
        if self.best is None:
            self.previous_offset = 0
            return None
        peak, position, sum_i, sum_q = self.best
        period = self.conf.useful + self.conf.guard_length
        half = period // 2
        offset = position - (self.conf.useful - 1) - self.backoff
        offset = (offset + half) % period - half
        angle = cp_angle(sum_i, sum_q)
        ref = reference_step(angle, self.conf.guard)
        move = 0
        if self.skip_after_move and self.just_moved:
            offset_for_decision = 0
        else:
            offset_for_decision = offset
        if not hold:
            if not self.placed:
                move = offset_for_decision
            elif offset_for_decision != 0 and (offset_for_decision > 0) == (self.previous_offset > 0) \
                    and self.previous_offset != 0:
                move = offset_for_decision
        self.placed = True
        self.previous_offset = offset_for_decision
        self.just_moved = move != 0
        if move:
            self.moves += 1
        self.last_offset = offset
        self.last_angle = angle
        return FrameResult(offset, angle, ref, move, peak, position)

    def sample(self, branches, hold=False):
        """branches: one (P_i, P_q, full, mark) per branch for a kept sample.

        Returns the FrameResult of the frame that this sample's mark ends, else None.
        """
        result = None
        if branches[0][3]:
            if self.in_frame:
                result = self._end_frame(hold)
            self._start_frame()
        if not self.in_frame:
            return result
        if all(full for _, _, full, _ in branches):
            m = sum(metric(sum_i, sum_q) for sum_i, sum_q, _, _ in branches)
            if self.best is None or m > self.best[0]:
                self.best = (m, self.position,
                             sum(b[0] for b in branches), sum(b[1] for b in branches))
        self.position += 1
        return result
