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
    defined: bool = True


def unwrap(step, ref):
    return sat(step + 65536 * ((ref - step + 32768) // 65536), 18)


class PilotUnit:
    def __init__(self, conf):
        self.conf = conf
        self.banks = ({}, {})
        self.bank_valid = [False, False]
        self.bank = 0
        self.queue = deque()
        self.overflow = False
        self.holds_entry = False
        self.previous_count = 0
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
        self.defined = True
        # A symbol that opens on an empty queue takes ref 0 and pops nothing at its close.
        self.entry = self.queue[0] if self.queue else None
        self.holds_entry = self.entry is not None

    def _close(self, closed_by_next):
        flags = 0
        if not self.bank_valid[1 - self.bank]:
            flags |= FLAG_NO_PREVIOUS
        if self.ordinal != self.previous_count or self.checksum != self.previous_checksum:
            flags |= FLAG_MISMATCH
        if self.entry is None or self.entry[0] or self.overflow:
            flags |= FLAG_MOVED
        if closed_by_next:
            flags |= FLAG_CLOSED_BY_NEXT
        if self.holds_entry:
            self.queue.popleft()
        self.overflow = False
        report = Report(self.sum_phase, self.sum_slope, self.sum_power, self.ordinal & 0xFF,
                        self.checksum, flags, self.defined and not flags & FLAG_NO_PREVIOUS)
        self.previous_count = self.ordinal
        self.previous_checksum = self.checksum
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
        previous = self.banks[1 - self.bank].get(self.ordinal)
        if previous is None:
            self.defined = False
            previous = 0
        self.banks[self.bank][self.ordinal] = phase

        ref = self.entry[1] if self.entry is not None else 0
        step = unwrap(wrap(phase - previous, 16), ref)
        self.sum_phase += step
        self.sum_slope += (2 * index - self.conf.k0) * step
        self.sum_power += magnitude * magnitude
        self.checksum = (self.checksum + index) & 0xFFFF
        self.ordinal += 1
        self.previous_index = index

        if index == self.conf.last_index:
            reports.append(self._close(closed_by_next=False))
        return reports
