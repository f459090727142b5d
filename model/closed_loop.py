"""Closed-loop behavioural check: a COFDM channel through the model's branches and top.

The channel adds a carrier frequency offset and a sampling-clock offset, and an ideal DFT
returns the continual pilots of every FFT window. The pilot set is synthetic (45 carriers
spread evenly over 0..1704), so that no standard's table is used.
"""

import argparse
import heapq
import math
import sys

import numpy as np

from .branch import DRAIN_CYCLES, Branch
from .config import R_NOM, Conf
from .farrow_coefficients import delay
from .top import Top

INPUT_RATE = 32e6
OFDM_RATE = 64e6 / 7
CARRIERS = 1705
CENTRE = 852
OVERSAMPLING = 32


def synthetic_pilots(count=45, last=1704):
    return [round(j * last / (count - 1)) for j in range(count)]


class Channel:
    """COFDM 2K source, sampled by a front end whose clock is off by sco (fast if positive)."""

    def __init__(self, conf, pilots, frequency_offset, sco, gains, snr_db, seed, amplitude,
                 start=0):
        self.conf = conf
        self.useful = conf.useful
        self.guard = conf.guard_length
        self.pilots = pilots
        self.frequency = frequency_offset * OFDM_RATE / self.useful
        self.sco = sco
        self.gains = gains
        self.snr_db = snr_db
        self.rng = np.random.default_rng(seed)
        pattern = self.rng.integers(0, 2, len(pilots)) * 2 - 1
        self.pilot_values = dict(zip(pilots, 4.0 / 3.0 * pattern))
        self.symbols = {}
        self.amplitude = amplitude
        self.start = start
        self.sample_index = start

    def symbol(self, number):
        if number not in self.symbols:
            qpsk = (self.rng.integers(0, 2, CARRIERS) * 2 - 1
                    + 1j * (self.rng.integers(0, 2, CARRIERS) * 2 - 1)) / math.sqrt(2)
            for k, value in self.pilot_values.items():
                qpsk[k] = value
            size = self.useful * OVERSAMPLING
            spectrum = np.zeros(size, complex)
            bins = (np.arange(CARRIERS) - CENTRE) % size
            spectrum[bins] = qpsk
            self.symbols[number] = np.fft.ifft(spectrum) * size / math.sqrt(CARRIERS)
            self.symbols.pop(number - 3, None)
        return self.symbols[number]

    def block(self, count):
        """count front-end slots for every branch: a list of (i, q) integer arrays."""
        n = self.sample_index + np.arange(count)
        self.sample_index += count
        time = n / (INPUT_RATE * (1 + self.sco))
        position = time * OFDM_RATE
        period = self.useful + self.guard
        numbers = np.floor(position / period).astype(int)
        offset = position - numbers * period - self.guard
        signal = np.empty(count, complex)
        for number in np.unique(numbers):
            select = numbers == number
            grid = (offset[select] % self.useful) * OVERSAMPLING
            base = np.floor(grid).astype(int)
            fraction = grid - base
            table = self.symbol(int(number))
            size = len(table)
            signal[select] = (table[base % size] * (1 - fraction)
                              + table[(base + 1) % size] * fraction)
        signal *= np.exp(2j * np.pi * self.frequency * time)
        outputs = []
        noise_rms = 10 ** (-self.snr_db / 20) / math.sqrt(2)
        for gain in self.gains:
            noisy = gain * signal + noise_rms * (self.rng.standard_normal(count)
                                                 + 1j * self.rng.standard_normal(count))
            scaled = noisy * self.amplitude
            value_i = np.clip(np.rint(scaled.real), -2048, 2047).astype(int)
            value_q = np.clip(np.rint(scaled.imag), -2048, 2047).astype(int)
            outputs.append((value_i, value_q))
        return outputs

    def timing_error(self, slot, mu, taps):
        """Window start against the useful part's start, in OFDM samples (negative: early)."""
        instant = self.start + slot - delay(taps) - mu / 4096.0
        position = instant / (INPUT_RATE * (1 + self.sco)) * OFDM_RATE
        period = self.useful + self.guard
        offset = (position - self.guard) % period
        return offset - period if offset >= period / 2 else offset


def pilot_dft(samples, pilots, useful, scale):
    n = np.arange(useful)
    values = []
    for k in pilots:
        value = np.dot(samples, np.exp(-2j * np.pi * (k - CENTRE) * n / useful)) * scale
        values.append((k, int(np.clip(np.rint(value.real), -2048, 2047)),
                       int(np.clip(np.rint(value.imag), -2048, 2047))))
    return values


def run(args, stream=sys.stdout):
    pilots = synthetic_pilots()
    k0 = round(2 * sum(pilots) / len(pilots))
    conf = Conf(fft_mode=0, guard=args.guard, cp_shift=4, k0=k0, last_index=pilots[-1])
    registers = {
        "MODE": conf.mode_register,
        "PILOT": conf.pilot_register,
    }
    for name in ("CTRL", "FREQ_GAIN", "RATE_GAIN", "POWER_MIN", "TOTAL_MIN"):
        value = getattr(args, name.lower())
        if value is not None:
            registers[name] = value
    top = Top(registers)
    branches = [Branch(args.taps, conf) for _ in range(4)]
    gains = [complex(g) for g in args.branch_gains.split(",")]
    channel = Channel(conf, pilots, args.frequency_offset, args.sco * 1e-6, gains,
                      args.snr, args.seed, args.amplitude, args.start)

    useful = conf.useful
    period = useful + conf.guard_length
    slots_per_symbol = period * 3.5
    total_slots = DRAIN_CYCLES // 2 + int(args.symbols * slots_per_symbol)
    pending = []
    windows = [None] * 4
    trace = []
    target_freq = args.frequency_offset * OFDM_RATE / useful / (INPUT_RATE * (1 + args.sco * 1e-6)) * 2 ** 32
    target_rate = R_NOM / (1 + args.sco * 1e-6) - R_NOM
    reports = []
    frame_log = []
    start_timing = None
    scale = args.fft_scale / math.sqrt(useful)

    slot = 0
    window_number = -1
    block_size = 4096
    while slot < total_slots:
        block = channel.block(block_size)
        for offset in range(block_size):
            control = top.slot()
            kept = []
            for b, branch in enumerate(branches):
                value_i, value_q = block[b][0][offset], block[b][1][offset]
                output = branch.slot(True, int(value_i), int(value_q), control, top.conf)
                if output is None:
                    continue
                if output.fft_start:
                    if windows[b] is not None:
                        raise RuntimeError(f"window {windows[b][0]} of branch {b} ended "
                                           f"before N samples")
                    windows[b] = (window_number + 1, [])
                if output.keep:
                    kept.append(output.cp)
                    if windows[b] is not None:
                        number, samples = windows[b]
                        samples.append(complex(output.value_i, output.value_q))
                        if len(samples) == useful:
                            heapq.heappush(pending, (slot + args.fft_latency, b,
                                                     np.array(samples), number))
                            windows[b] = None
            if control.start:
                start_timing = channel.timing_error(slot, control.mu, args.taps)
                window_number += 1
                if args.debug:
                    print(f"start {window_number} slot {slot} move {control.move} "
                          f"timing {start_timing:.1f}", file=stream)
            if kept:
                result = top.cp_sample(kept)
                if result is not None:
                    frame_log.append((result, start_timing))

            while pending and pending[0][0] <= slot:
                _, b, samples, number = heapq.heappop(pending)
                closed = []
                for index, value_i, value_q in pilot_dft(samples, pilots, useful, scale):
                    closed += branches[b].pilot(index, value_i, value_q)
                reports.append((b, closed[-1] if closed else None))
                if args.debug and b == 0:
                    print(f"pilots of window {number} at slot {slot}: "
                          f"{[(r.flags, r.slope) for r in closed]}", file=stream)
                if len(reports) == 4:
                    by_branch = [None] * 4
                    for branch_index, report in reports:
                        by_branch[branch_index] = report
                    combination = top.combine(by_branch)
                    trace.append((slot, by_branch, combination, top.frequency.output,
                                  top.rate.output, start_timing))
                    reports = []
            slot += 1
            if slot >= total_slots:
                break

    print(f"target F {target_freq:.0f}, target RATE_OFFSET {target_rate:.0f}", file=stream)
    print("symbol  skipped  used  ef        es          F        RATE_OFFSET  timing  flags",
          file=stream)
    for number, (slot, by_branch, combination, freq, rate, timing) in enumerate(trace):
        flags = "".join(f"{r.flags:x}" if r is not None else "-" for r in by_branch)
        print(f"{number:6d}  {int(combination.skipped):7d}  {combination.used:4x}  "
              f"{combination.frequency_error:8d}  {combination.slope_error:10d}  {freq:8d}  "
              f"{rate:11d}  {timing:6.1f}  {flags}", file=stream)
    if args.frames:
        print("frame  offset  angle  ref  move  timing", file=stream)
        for number, (result, timing) in enumerate(frame_log):
            print(f"{number:5d}  {result.offset:6d}  {result.angle:6d}  {result.ref:6d}  "
                  f"{result.move:4d}  {timing:6.1f}", file=stream)

    tail = trace[-args.settle:]
    freq_error = max(abs(t[3] - target_freq) for t in tail)
    rate_error = max(abs(t[4] - target_rate) for t in tail)
    timings = [t[5] for t in tail]
    moves = sum(1 for result, _ in frame_log[-args.settle:] if abs(result.move) > 2)
    locked = (freq_error < args.freq_tolerance * abs(target_freq or 1) + 200
              and rate_error < R_NOM * args.rate_tolerance * 1e-6
              and moves == 0 and all(-conf.guard_length < t < 0 for t in timings))
    print(f"last {args.settle} symbols: worst F error {freq_error:.0f} "
          f"({freq_error / 2 ** 32 * INPUT_RATE:.1f} Hz), worst rate error "
          f"{rate_error / R_NOM * 1e6:.2f} ppm, moves over 2 samples {moves}, timing "
          f"{min(timings):.1f} to {max(timings):.1f} OFDM samples", file=stream)
    print("LOCKED" if locked else "NOT LOCKED", file=stream)
    return locked, trace, frame_log


def parse(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frequency-offset", type=float, default=0.2,
                        help="carrier frequency offset in carrier spacings")
    parser.add_argument("--sco", type=float, default=50.0, help="front-end clock offset, ppm")
    parser.add_argument("--symbols", type=int, default=60, help="after the reset drain")
    parser.add_argument("--snr", type=float, default=25.0, help="dB per branch")
    parser.add_argument("--guard", type=int, default=0)
    parser.add_argument("--taps", type=int, default=8)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--start", type=int, default=3000,
                        help="front-end samples of the channel before the first slot")
    parser.add_argument("--amplitude", type=float, default=500.0, help="input rms, LSB")
    parser.add_argument("--fft-scale", type=float, default=1.0, help="DFT gain over 1/sqrt(N)")
    parser.add_argument("--fft-latency", type=int, default=2000, help="slots")
    parser.add_argument("--branch-gains", default="1,0.8j,-0.6,0.02")
    parser.add_argument("--ctrl", type=lambda v: int(v, 0), help="CTRL, 7 holds the window")
    parser.add_argument("--freq-gain", type=lambda v: int(v, 0))
    parser.add_argument("--rate-gain", type=lambda v: int(v, 0))
    parser.add_argument("--power-min", type=lambda v: int(v, 0))
    parser.add_argument("--total-min", type=lambda v: int(v, 0))
    parser.add_argument("--settle", type=int, default=10)
    parser.add_argument("--freq-tolerance", type=float, default=0.01)
    parser.add_argument("--rate-tolerance", type=float, default=2.0, help="ppm")
    parser.add_argument("--frames", action="store_true", help="print the peak search frames")
    parser.add_argument("--debug", action="store_true", help="print window starts and reports")
    return parser.parse_args(argv)


if __name__ == "__main__":
    locked, _, _ = run(parse())
    sys.exit(0 if locked else 1)
