"""The model alone, from a cold start, under the top testbench's workload, alias and window runs."""

from dataclasses import dataclass, field

from .bench_channel import BenchChannel, PilotFft
from .branch import Branch
from .config import R_NOM, Conf
from .farrow_coefficients import delay
from .top import Top

FFT_GAP = 8
# Slots from the last pilot at the FFT ports to the first slot that steps the accumulators with
# the updated words: the loop delay (29 core cycles), the transfer to clk_qtr and the capture.
UPDATE_SLOTS = 8
# Slots from the accumulators' step to the FFT port, where the testbench's FFT takes the sample
OUTPUT_SLOTS = 6


def gain_field(g):
    """Gain g as M 2^-S with M in 128..255, as the testbench rounds it."""
    s = 0
    while s < 31 and g * float(1 << s) < 127.5:
        s += 1
    m = int(g * float(1 << s) + 0.5)
    return (s << 8) | min(m, 255)


@dataclass
class Settings:
    fft_mode: int = 0
    guard: int = 0
    pilots: int = 45
    freq_hz: float = 0.0
    ppm: float = 0.0
    ki_f: float = 0.6
    kp_f: float = 0.02
    ki_r: float = 0.6
    kp_r: float = 0.02
    ctrl: int = 3
    backoff: int = 4
    cp_shift: int = 4
    preset: bool = False
    freq_error: float = 300.0
    fft_latency: int = 64
    paired: tuple = ()
    windows: int = 5
    count_window: int = -1
    stop_window: int = -1
    stop_branches: int = 0


@dataclass
class Update:
    window: int
    slot: int
    skipped: bool
    used: int
    frequency: int
    rate: int
    frequency_error: float
    rate_error: float


@dataclass
class Result:
    run: str
    seed: int
    taps: int
    expected_frequency: float
    expected_rate: float
    spacing: float
    updates: list = field(default_factory=list)
    frames: list = field(default_factory=list)
    starts: list = field(default_factory=list)
    notes: dict = field(default_factory=dict)


class BenchRun:
    name = "base"

    def __init__(self, seed, taps=8, eco=True, windows=None, update_slots=UPDATE_SLOTS):
        self.seed = seed
        self.taps = taps
        self.eco = eco
        self.update_slots = update_slots
        self.settings = self.configure()
        if windows is not None:
            self.settings.windows = windows

    def configure(self):
        return Settings()

    # run events, overridden per run
    def on_start(self, window, slot):
        pass

    def on_combination(self, window, combination):
        pass

    def on_slot(self, slot):
        pass

    def write(self, name, value):
        self.top.write(name, value)

    def frequency_gain(self, ki, kp):
        ch = self.channel
        kf = len(ch.pilot_index) * 3.5 * (ch.n + ch.g) / 65536.0
        return (gain_field(ki / kf) << 16) | gain_field(kp / kf)

    def rate_gain(self, ki, kp):
        ch = self.channel
        total = 0.0
        for k in ch.pilot_index:
            total = total + (float(k) - float(ch.pilot_k0) / 2.0) * float(k - ch.carrier_centre)
        kr = 131072.0 / ch.n * total * (ch.n + ch.g) / float(R_NOM)
        return (gain_field(ki / kr) << 16) | gain_field(kp / kr)

    def build(self):
        s = self.settings
        n = 2048 << min(s.fft_mode, 2)
        g = n >> (5 - s.guard)
        ch = BenchChannel(self.seed)
        ch.pilots(s.pilots, n)
        ch.setup(n, g, s.freq_hz, s.ppm)
        for b, (magnitude, angle) in enumerate([(1.0, 0.3), (0.8, 1.9), (1.25, -2.2), (0.9, 0.7)]):
            ch.set_branch_gain(b, magnitude, angle)
        self.channel = ch
        conf = Conf(fft_mode=s.fft_mode, guard=s.guard, cp_shift=s.cp_shift, k0=ch.pilot_k0,
                    last_index=ch.pilot_last)
        self.conf = conf
        registers = {
            "MODE": conf.mode_register,
            "PILOT": conf.pilot_register,
            "FREQ_GAIN": self.frequency_gain(s.ki_f, s.kp_f),
            "RATE_GAIN": self.rate_gain(s.ki_r, s.kp_r),
            "WINDOW": s.backoff,
            "CTRL": s.ctrl,
        }
        self.top = Top(registers)
        if s.preset:
            self.write("NCO_FREQ", int(ch.expected_freq_word() + s.freq_error))
            self.write("RATE_OFFSET", int(ch.expected_rate_offset(R_NOM)) - 400)
        self.branches = [Branch(self.taps, conf) for _ in range(4)]
        self.fft = PilotFft(ch)

    def window_latency(self, window):
        s = self.settings
        extra = 7 * (self.channel.n + self.channel.g) + 64 if window in s.paired else 0
        return s.fft_latency + extra

    def burst(self, window, values):
        """Pilots of one window as the testbench sends them: per position, per branch."""
        s = self.settings
        indices = [k for k, _, _ in values[0]]
        rows = [[(values[b][p][1], values[b][p][2]) for b in range(4)] for p in range(len(indices))]
        if window == s.count_window:
            indices, rows = add_count_pilots(self.channel, indices, rows)
        return indices, rows

    def run(self):
        self.build()
        s = self.settings
        ch = self.channel
        result = Result(self.name, self.seed, self.taps, ch.expected_freq_word(),
                        ch.expected_rate_offset(R_NOM), ch.spacing_word())
        self.result = result
        n = ch.n

        # the front ends start with the sample of slot 6, which the first accumulator step meets
        for _ in range(6):
            ch.next()
        for branch in self.branches:
            for _ in range(self.taps):
                branch.shift(False, 0, 0)

        # windows are numbered as the FFT sees them, without the starts in the reset drain
        window_number = -1
        windows = [None] * 4
        done = []
        bursts = []
        last_pilot_half = -100
        stopped = 0
        slot = 0
        while True:
            # pilots whose update is due: pilot units, combiner and loops
            while bursts and bursts[0][0] <= slot:
                _, window, indices, rows = bursts.pop(0)
                reports = [None] * 4
                for position, index in enumerate(indices):
                    if window == s.stop_window and position == len(indices) // 2:
                        stopped |= s.stop_branches
                    for b in range(4):
                        if stopped >> b & 1:
                            continue
                        closed = self.branches[b].pilot(index, *rows[position][b])
                        if closed:
                            reports[b] = closed[-1]
                combination = self.top.combine(reports)
                self.record_update(window, slot, combination)
                self.on_combination(window, combination)
            if window_number >= s.windows and not bursts and not done:
                break

            self.on_slot(slot)
            if slot == 0:
                control = self.first_step()
            else:
                control = self.top.slot()
            samples = ch.next()
            kept = []
            sent = False
            for b, branch in enumerate(self.branches):
                output = branch.slot(ch.valid[b], *samples[b], control, self.top.conf)
                if output is None:
                    continue
                if output.fft_start:
                    sent = True
                    windows[b] = (window_number + 1, [], [])
                if output.keep:
                    kept.append(output.cp)
                    if windows[b] is not None:
                        number, values_i, values_q = windows[b]
                        values_i.append(output.value_i)
                        values_q.append(output.value_q)
                        if len(values_i) == n:
                            done.append((number, b, values_i, values_q))
                            windows[b] = None
            if sent:
                window_number += 1
                instant = ch.slot - 1 - delay(self.taps) - control.mu / 4096.0
                error = ch.window_error(ch.slot_time(instant))
                result.starts.append((window_number, slot, control.move, error))
                self.on_start(window_number, slot)
            if kept:
                frame = self.top.cp_sample(kept)
                if frame is not None:
                    result.frames.append((window_number, slot, frame.offset, frame.deciding,
                                          frame.move, frame.angle))

            # a window is complete in every branch in the same slot
            if len(done) == 4:
                number = done[0][0]
                values = [None] * 4
                for _, b, values_i, values_q in done:
                    values[b] = self.fft.pilots(values_i, values_q)
                done = []
                indices, rows = self.burst(number, values)
                ready = 2 * (slot + OUTPUT_SLOTS) + self.window_latency(number)
                first = max(ready, last_pilot_half + FFT_GAP + 1)
                last_pilot_half = first + len(indices) - 1
                due = (last_pilot_half + 2) // 2 + self.update_slots
                bursts.append((due, number, indices, rows))
                bursts.sort(key=lambda item: item[0])
            slot += 1
        return result

    def first_step(self):
        # The accumulators' first step takes the reset value of the words that they capture from
        # clk_core, so a preset reaches them one slot later.
        loops = (self.top.frequency, self.top.rate)
        words = [loop.output for loop in loops]
        for loop in loops:
            loop.output = 0
        control = self.top.slot()
        for loop, word in zip(loops, words):
            loop.output = word
        return control

    def record_update(self, window, slot, combination):
        result = self.result
        frequency = self.top.frequency.output
        rate = self.top.rate.output
        result.updates.append(Update(
            window, slot, combination.skipped, combination.used, frequency, rate,
            (frequency - result.expected_frequency) / result.spacing,
            (rate - result.expected_rate) / abs(result.expected_rate)))


def add_count_pilots(channel, indices, rows):
    """128 more pilots on free carriers whose indices add up to 2^16, merged in order."""
    pilots = set(channel.pilot_index)
    free = [k for k in range(1, channel.pilot_last) if k not in pilots][:2048]
    pick = list(range(128))
    need = 65536 - sum(free[j] for j in range(128))
    for j in range(127, -1, -1):
        if need <= 0:
            break
        top = len(free) - 1 if j == 127 else pick[j + 1] - 1
        while pick[j] < top and free[pick[j] + 1] - free[pick[j]] <= need:
            need -= free[pick[j] + 1] - free[pick[j]]
            pick[j] += 1
    extra = [free[p] for p in pick]
    merged_indices = []
    merged_rows = []
    e = 0
    for p, k in enumerate(indices):
        while e < 128 and extra[e] < k:
            merged_indices.append(extra[e])
            merged_rows.append([(300, -200)] * 4)
            e += 1
        merged_indices.append(k)
        merged_rows.append(rows[p])
    return merged_indices, merged_rows


class Workload(BenchRun):
    """Cold start at 1000 Hz and 30 ppm, both loops from zero, the window free."""
    name = "workload"

    def configure(self):
        return Settings(freq_hz=1000.0, ppm=30.0, ki_r=0.45, paired=(0,), windows=4)


class Alias(BenchRun):
    """0.45 carrier spacing at G = N/4: the frequency loop from zero, the window held."""
    name = "alias"

    def configure(self):
        return Settings(guard=3, freq_hz=0.45 * 64.0e6 / 7.0 / 2048.0, ppm=-20.0, ctrl=4,
                        ki_f=0.61, kp_f=0.005, preset=True, paired=(0,), windows=5)

    def build(self):
        super().build()
        # the preset is the applied offset taken away: NCO_FREQ starts at zero
        self.write("NCO_FREQ", int(self.channel.expected_freq_word()
                                   - self.channel.expected_freq_word()))

    def on_combination(self, window, combination):
        # frame 1's reference reaches window 3, so the frequency loop runs from window 3's update
        if window == 2:
            self.write("CTRL", 5)


class Window(BenchRun):
    """A 24-sample jump of the channel's delay with the loops held; the window moves once."""
    name = "window"

    # The window is first placed by window 1's frame and may move again at window 5, so the run
    # begins JUMP_WINDOW windows later than one that finds the window placed.
    JUMP_WINDOW = 6

    def configure(self):
        later = self.JUMP_WINDOW - 2
        settings = Settings(freq_hz=-1500.0, ppm=-25.0, preset=True, backoff=8,
                            paired=(self.JUMP_WINDOW,), count_window=4 + later, windows=8 + later)
        settings.fft_latency = 7 * (2048 + 64) // 2
        if self.eco:
            settings.stop_window = 4 + later
            settings.stop_branches = 0b0100
        return settings

    def on_start(self, window, slot):
        if window == self.JUMP_WINDOW:
            self.write("FREQ_GAIN", 0)
            self.write("RATE_GAIN", 0)
            self.jump_slot = slot + int(0.5 * 7 * (2048 + 64) / 2)

    def on_slot(self, slot):
        if slot == self.jump_slot:
            self.channel.toff -= 24.0

    def run(self):
        self.jump_slot = None
        return super().run()


RUNS = {"workload": Workload, "alias": Alias, "window": Window}
