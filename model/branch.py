"""One branch partition at transaction level: per slot, per kept sample and per pilot."""

from collections import deque
from dataclasses import dataclass

from .config import Conf
from .correlator import Correlator
from .cordic import derotate
from .farrow import Farrow
from .input_stage import input_sample
from .pilot_unit import PilotUnit

# After reset the branch keeps fft_start low and its queue untouched, and ignores every pilot,
# on the first DRAIN_CYCLES clk_half edges after the release, and holds the correlator clear.
# Counting slots n from the accumulators' first step, the output of slot n leaves on edge
# 2 n + START_EDGES, the correlator takes it into its fill count in the cycle after edge
# 2 n + START_EDGES + 1, and a pilot that arrives in slot n is taken on edge 2 n + 3 or 2 n + 4.
DRAIN_CYCLES = 294912
START_EDGES = 14


@dataclass(frozen=True)
class Control:
    strobe: bool = False
    mu: int = 0
    phase: int = 0
    freq: int = 0
    keep: bool = False
    start: bool = False
    move: bool = False
    ref: int = 0


@dataclass
class Output:
    value_i: int
    value_q: int
    start: bool
    fft_start: bool
    keep: bool
    flagged: bool
    cp: tuple = None


class Branch:
    def __init__(self, taps=8, conf=Conf(), drain_cycles=DRAIN_CYCLES):
        self.farrow = Farrow(taps)
        self.flags = deque([False] * taps, maxlen=taps)
        self.conf = conf
        self.correlator = Correlator(conf)
        self.pilots = PilotUnit(conf)
        self.drain_cycles = drain_cycles
        self.slots = 0

    def shift(self, valid, value_i, value_q):
        sample_i, sample_q, flagged = input_sample(valid, value_i, value_q)
        self.farrow.shift(sample_i, sample_q)
        self.flags.appendleft(flagged)

    def slot(self, valid, value_i, value_q, control, conf=None):
        """One quarter slot from the accumulators' first step on; returns its Output, or None."""
        number = self.slots
        self.slots += 1
        self.shift(valid, value_i, value_q)
        if not control.strobe:
            return None

        result_i, result_q = self.farrow.interpolate(control.mu)
        out_i, out_q = derotate(result_i, result_q, control.phase, control.mu, control.freq)
        sent = control.start and 2 * number + START_EDGES > self.drain_cycles
        output = Output(out_i, out_q, control.start, sent, control.keep, any(self.flags))

        if control.start:
            if conf is not None and conf != self.conf:
                self.conf = conf
                self.correlator.configure(conf)
            self.pilots.configure(self.conf)
        if sent:
            self.pilots.push(control.move, control.ref)
        if control.keep:
            if 2 * number + START_EDGES + 1 < self.drain_cycles:
                # held clear: the sample becomes the first of a new fill
                self.correlator.clear()
            sum_i, sum_q, full = self.correlator.sample(out_i, out_q, output.flagged)
            output.cp = (sum_i, sum_q, full, control.start)
        return output

    def pilot(self, index, value_i, value_q):
        """A pilot in the latest slot; returns the reports that it closes."""
        if 2 * (self.slots - 1) + 3 <= self.drain_cycles:
            return []
        return self.pilots.pilot(index, value_i, value_q)
