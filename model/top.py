"""Top at transaction level: accumulators, window counter, peak search, combiner and loops."""

from .arith import sat, wrap
from .branch import Control
from .combiner import combine
from .config import FREQ_LIMIT, R_NOM, RESET, Conf, Gain
from .loops import PiLoop
from .peak_search import PeakSearch


class ResamplingAccumulator:
    def __init__(self):
        self.position = 0

    def slot(self, step):
        total = self.position + step
        carry = total >> 32
        self.position = total & 0xFFFFFFFF
        mu = min(4095, ((self.position >> 20) * 7) >> 2)
        return bool(carry), mu


class Nco:
    def __init__(self):
        self.phase = 0

    def slot(self, frequency):
        self.phase = (self.phase + frequency) & 0xFFFFFFFF
        return self.phase >> 16, sat(frequency >> 12, 16)


class WindowCounter:
    def __init__(self, conf):
        self.conf = conf
        self.count = 0
        self.period = 2 * (conf.useful + conf.guard_length)
        self.moved = False
        self.move_pending = False

    def output(self, conf):
        """One resampled output: (keep, start, move, conf in force)."""
        start = self.count == 0
        move = False
        if start:
            self.conf = conf
            self.period = 2 * (conf.useful + conf.guard_length)
            move = self.moved
            self.moved = False
        keep = self.count % 2 == 0
        self.count += 1
        if self.count >= self.period:
            self.count = 0
        return keep, start, move

    def move(self, offset):
        """Lengthen or shorten the running window by offset OFDM samples."""
        self.period = 2 * (self.conf.useful + self.conf.guard_length + offset)
        self.moved = True
        if self.count >= self.period:
            raise RuntimeError("window move requested too late in the running window")


class Top:
    def __init__(self, registers=None):
        self.registers = dict(RESET)
        self.registers.update(registers or {})
        self.conf = self.register_conf()
        self.resampler = ResamplingAccumulator()
        self.nco = Nco()
        self.window = WindowCounter(self.conf)
        self.peaks = PeakSearch(self.conf, self.registers["WINDOW"] & 0xFFF)
        self.frequency = PiLoop(Gain.from_register(self.registers["FREQ_GAIN"]), FREQ_LIMIT)
        self.rate = PiLoop(Gain.from_register(self.registers["RATE_GAIN"]),
                           self.registers["STEP_RANGE"] & 0xFFFFFF)
        self.ref = 0
        self.updates = 0
        self.skips = 0
        self.estimates = []
        self.last_combination = None

    def register_conf(self):
        return Conf.from_registers(self.registers["MODE"], self.registers["PILOT"])

    def write(self, name, value):
        self.registers[name] = value
        if name == "NCO_FREQ":
            self.frequency.write(wrap(value, 32))
        elif name == "RATE_OFFSET":
            self.rate.write(wrap(value, 32))
        elif name == "FREQ_GAIN":
            self.frequency.gain = Gain.from_register(value)
        elif name == "RATE_GAIN":
            self.rate.gain = Gain.from_register(value)
        elif name == "STEP_RANGE":
            self.rate.limit = value & 0xFFFFFF
        elif name == "WINDOW":
            self.peaks.backoff = value & 0xFFF

    def read(self, name):
        """Register read, for the fields that the model keeps."""
        if name == "NCO_FREQ":
            return self.frequency.output & 0xFFFFFFFF
        if name == "RATE_OFFSET":
            return self.rate.output & 0xFFFFFFFF
        if name == "UPDATES":
            return self.updates & 0xFFFFFFFF
        if name == "SKIPS":
            return self.skips & 0xFFFFFFFF
        if name == "WINDOW_STAT":
            return (self.peaks.last_offset & 0xFFFF) | ((self.peaks.moves & 0xFFFF) << 16)
        if name == "CP_ANGLE":
            return self.peaks.last_angle & 0xFFFF
        if name == "STATUS":
            last = self.last_combination
            skipped = int(last is not None and last.skipped)
            used = last.used if last is not None else 0
            return (int(self.peaks.placed) << 1) | (skipped << 2) | (used << 4)
        return self.registers.get(name, 0)

    def slot(self):
        """One quarter slot: the control word that the branches apply to this slot."""
        strobe, mu = self.resampler.slot(R_NOM + self.rate.output)
        phase, freq = self.nco.slot(self.frequency.output)
        if not strobe:
            return Control(False, 0, phase, freq)
        conf = self.register_conf()
        keep, start, move = self.window.output(conf)
        if start and conf != self.conf:
            self.conf = conf
            self.peaks.mode_change(conf)
        return Control(True, mu, phase, freq, keep, start, move, self.ref)

    def cp_sample(self, branches):
        """One kept sample's correlator results from every branch."""
        hold = bool(self.registers["CTRL"] & 4)
        result = self.peaks.sample(branches, hold)
        if result is not None:
            self.ref = result.ref
            if result.move:
                self.window.move(result.move)
        return result

    def combine(self, reports):
        """One report or None per branch; returns the Combination."""
        power_min = self.registers["POWER_MIN"] & 0xFFFFFF
        total_min = self.registers["TOTAL_MIN"] & 0x3FFFFFF
        combination = combine(reports, power_min, total_min)
        self.last_combination = combination
        if combination.skipped:
            self.skips += 1
            return combination
        ctrl = self.registers["CTRL"]
        self.frequency.update(combination.frequency_error, bool(ctrl & 1))
        self.rate.update(combination.slope_error, bool(ctrl & 2))
        self.updates += 1
        self.estimates.append((self.frequency.output, self.rate.output))
        return combination
