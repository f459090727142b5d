"""Pilot unit: phases, banks, unwrap, sums, closing rules and the move queue, bit-exact."""

from collections import deque
from dataclasses import dataclass

from .arith import sat, wrap
from .cordic import vector

QUEUE_DEPTH = 5
FLAG_NO_PREVIOUS = 1 << 0
FLAG_MISMATCH = 1 << 1
FLAG_MOVED = 1 << 2
FLAG_CLOSED_BY_NEXT = 1 << 3


@dataclass
class Report:
    phase: int
    slope: int
    power: int
    count: int
    checksum: int
    flags: int


def unwrap(step, ref):
    return sat(step + 65536 * ((ref - step + 32768) // 65536), 18)


class PilotUnit:
    def __init__(self, conf):
        self.conf = conf
        self.banks = ({}, {})
        self.bank_valid = [False, False]
        # Ordinals written by the symbol that last closed in each bank
        self.reached = [0, 0]
        self.bank = 0
        self.queue = deque()
        self.overflow = False
        self.holds_entry = False
        self.complete_count = 0
        self.complete_checksum = 0
        self.previous_checksum = 0
        self.open = False

    def window_start(self, move, ref, conf=None):
        """ctl_start: shadow load, then push of {move, ref}."""
        self.configure(conf)
        self.push(move, ref)

    def configure(self, conf):
        """Shadow load at a window start; a changed field invalidates both banks."""
        if conf is not None and conf != self.conf:
            self.conf = conf
            self.bank_valid = [False, False]
            self.reached = [0, 0]

    def push(self, move, ref):
        # A push into a full queue removes the oldest entry and flags the next report. An open
        # symbol that held that entry keeps its ref and pops nothing at its close.
        if len(self.queue) >= QUEUE_DEPTH:
            self.queue.popleft()
            self.overflow = True
            self.holds_entry = False
        self.queue.append((bool(move), ref))

    def _open(self):
        self.open = True
        self.ordinal = 0
        self.previous_index = None
        self.sum_phase = 0
        self.sum_slope = 0
        self.sum_power = 0
        self.checksum = 0
        self.prefix_matched = False
        # A symbol that opens on an empty queue takes ref 0 and pops nothing at its close.
        self.entry = self.queue[0] if self.queue else None
        self.holds_entry = self.entry is not None

    def _close(self, closed_by_next):
        flags = 0
        if not self.bank_valid[1 - self.bank]:
            flags |= FLAG_NO_PREVIOUS
        # The pilot set must match the last complete symbol's, and the pilots compared with the
        # previous symbol must be the same carriers. A symbol that closed early may lack any of
        # its pilots, not only its last.
        if self.ordinal != self.complete_count or self.checksum != self.complete_checksum:
            flags |= FLAG_MISMATCH
        if self.reached[1 - self.bank] and not self.prefix_matched:
            flags |= FLAG_MISMATCH
        if self.entry is None or self.entry[0] or self.overflow:
            flags |= FLAG_MOVED
        if closed_by_next:
            flags |= FLAG_CLOSED_BY_NEXT
        if self.holds_entry:
            self.queue.popleft()
        self.overflow = False
        report = Report(self.sum_phase, self.sum_slope, self.sum_power, self.ordinal & 0xFF,
                        self.checksum, flags)
        if not closed_by_next:
            self.complete_count = self.ordinal
            self.complete_checksum = self.checksum
        self.previous_checksum = self.checksum
        self.reached[self.bank] = self.ordinal
        self.bank_valid[self.bank] = True
        self.bank = 1 - self.bank
        self.open = False
        return report

    def pilot(self, index, value_i, value_q):
        """One pilot in; returns the list of reports it closes (none, one or two)."""
        reports = []
        if self.open and index <= self.previous_index:
            reports.append(self._close(closed_by_next=True))
        if not self.open:
            self._open()

        phase, magnitude = vector(value_i, value_q)
        other = 1 - self.bank
        step = 0
        if self.ordinal < self.reached[other]:
            ref = self.entry[1] if self.entry is not None else 0
            step = unwrap(wrap(phase - self.banks[other][self.ordinal], 16), ref)
        self.banks[self.bank][self.ordinal] = phase

        self.sum_phase += step
        self.sum_slope += (2 * index - self.conf.k0) * step
        self.sum_power += magnitude * magnitude
        self.checksum = (self.checksum + index) & 0xFFFF
        self.ordinal += 1
        self.previous_index = index
        if self.ordinal == self.reached[other] and self.checksum == self.previous_checksum:
            self.prefix_matched = True

        if index == self.conf.last_index:
            reports.append(self._close(closed_by_next=False))
        return reports
