"""One branch partition at transaction level: per slot, per kept sample and per pilot."""

from collections import deque
from dataclasses import dataclass

from .config import Conf
from .correlator import Correlator
from .cordic import derotate
from .farrow import Farrow
from .input_stage import input_sample
from .pilot_unit import PilotUnit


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
    keep: bool
    flagged: bool
    cp: tuple = None


class Branch:
    def __init__(self, taps=8, conf=Conf()):
        self.farrow = Farrow(taps)
        self.flags = deque([False] * taps, maxlen=taps)
        self.conf = conf
        self.correlator = Correlator(conf)
        self.pilots = PilotUnit(conf)

    def slot(self, valid, value_i, value_q, control, conf=None):
        """One quarter slot; returns the Output of the slot, or None."""
        sample_i, sample_q, flagged = input_sample(valid, value_i, value_q)
        self.farrow.shift(sample_i, sample_q)
        self.flags.appendleft(flagged)
        if not control.strobe:
            return None

        result_i, result_q = self.farrow.interpolate(control.mu)
        out_i, out_q = derotate(result_i, result_q, control.phase, control.mu, control.freq)
        output = Output(out_i, out_q, control.start, control.keep, any(self.flags))

        if control.start:
            if conf is not None and conf != self.conf:
                self.conf = conf
                self.correlator.configure(conf)
            self.pilots.window_start(control.move, control.ref, self.conf)
        if control.keep:
            sum_i, sum_q, full = self.correlator.sample(out_i, out_q, output.flagged)
            output.cp = (sum_i, sum_q, full, control.start)
        return output

    def pilot(self, index, value_i, value_q):
        return self.pilots.pilot(index, value_i, value_q)
