"""The top testbench's channel and pilot FFT, with its random streams, sample for sample."""

import math

import numpy as np

MASK64 = (1 << 64) - 1
OVERSAMPLE = 4
FFT_PILOT_LEVEL = 900.0


class Streams:
    """Four xorshift64* streams, seeded per run as the testbench seeds them."""

    def __init__(self, seed):
        self.state = [0] * 4
        for stream, offset in enumerate((0, 101, 202, 303)):
            self.seed(stream, seed + offset)

    def seed(self, stream, value):
        state = (value * 0x9E3779B97F4A7C15 + 0x2545F4914F6CDD1D + stream) & MASK64
        self.state[stream] = state or 0x1234567

    def next(self, stream):
        x = self.state[stream]
        x ^= x >> 12
        x ^= (x << 25) & MASK64
        x ^= x >> 27
        self.state[stream] = x
        return (x * 0x2545F4914F6CDD1D) & MASK64

    def uniform(self, stream):
        return (self.next(stream) >> 11) / 9007199254740992.0

    def gauss(self, stream):
        u1 = self.uniform(stream)
        if u1 < 1.0e-300:
            u1 = 1.0e-300
        u2 = self.uniform(stream)
        return math.sqrt(-2.0 * math.log(u1)) * math.cos(2.0 * math.pi * u2)


def hash_int(value):
    x = (value * 0xD6E8FEB86659FD93 + 0x9E3779B9) & MASK64
    x ^= x >> 32
    x = (x * 0xD6E8FEB86659FD93) & MASK64
    x ^= x >> 29
    return x & 0x7FFFFFFF


def make_pilots(count, kmax, salt):
    """Continual pilots spread over 0..kmax, jittered by a hash, each with a fixed sign."""
    spacing = kmax // (count - 1)
    indices = []
    signs = []
    for p in range(count):
        k = (p * kmax + (count - 1) // 2) // (count - 1)
        if p != 0 and p != count - 1:
            k += hash_int(p * 7919 + salt) % (2 * (spacing // 4) + 1) - spacing // 4
        indices.append(k)
        signs.append(1 if hash_int(k * 104729 + salt) & 1 else -1)
    k0 = (2 * sum(indices) + count // 2) // count
    return indices, signs, k0


def sat12(value):
    v = int(value + 0.5 if value >= 0.0 else value - 0.5)
    return max(-2048, min(2047, v))


def inverse_fft(re, im):
    """Unscaled radix-2 inverse FFT with the testbench's order of operations."""
    m = len(re)
    bits = m.bit_length() - 1
    order = np.zeros(m, dtype=np.int64)
    for b in range(bits):
        order |= ((np.arange(m) >> b) & 1) << (bits - 1 - b)
    re = re[order].copy()
    im = im[order].copy()
    angles = [2.0 * math.pi * k / m for k in range(m // 2)]
    tw_re = np.array([math.cos(a) for a in angles])
    tw_im = np.array([math.sin(a) for a in angles])
    length = 2
    while length <= m:
        half = length // 2
        wr = tw_re[np.arange(half) * (m // length)]
        wi = tw_im[np.arange(half) * (m // length)]
        r = re.reshape(-1, length)
        i = im.reshape(-1, length)
        cr = r[:, half:].copy()
        ci = i[:, half:].copy()
        xr = cr * wr - ci * wi
        xi = cr * wi + ci * wr
        ar = r[:, :half].copy()
        ai = i[:, :half].copy()
        r[:, half:] = ar - xr
        i[:, half:] = ai - xi
        r[:, :half] = ar + xr
        i[:, :half] = ai + xi
        length *= 2
    return re, im


class BenchChannel:
    def __init__(self, seed):
        self.streams = Streams(seed)
        self.noise_table = None

    def pilots(self, count, n, salt=17):
        kmax = 1704 * n // 2048
        self.pilot_index, self.pilot_sign, self.pilot_k0 = make_pilots(count, kmax, salt)
        self.carrier_max = kmax
        self.carrier_centre = kmax // 2
        self.pilot_last = self.pilot_index[-1]

    def setup(self, n, g, freq_hz, ppm, rms=400.0, noise=20.0, toff=8.0):
        self.n = n
        self.g = g
        self.ppm = ppm
        self.ratio = (2.0 / 7.0) / (1.0 + ppm * 1.0e-6)
        self.freq_turns = freq_hz / (32.0e6 * (1.0 + ppm * 1.0e-6))
        self.rot_step = (math.cos(2.0 * math.pi * self.freq_turns),
                         math.sin(2.0 * math.pi * self.freq_turns))
        if self.noise_table is None:
            self.noise_table = [self.streams.gauss(1) for _ in range(4096)]
        count = len(self.pilot_index)
        power = float(self.carrier_max + 1 - count) + float(count) * 16.0 / 9.0
        self.amp = rms * math.sqrt(2.0) / math.sqrt(power)
        self.noise = noise
        self.toff = toff
        self.gain = [(1.0, 0.0)] * 4
        self.valid = [True] * 4
        self.slot = 0
        self.phase = 0.0
        self.rot = (1.0, 0.0)
        self.rot_count = 0
        self.buffer_re = np.zeros(0)
        self.buffer_im = np.zeros(0)
        self.symbol_starts = []

    def set_branch_gain(self, b, magnitude, angle):
        self.gain[b] = (magnitude * math.cos(angle), magnitude * math.sin(angle))

    def expected_freq_word(self):
        return self.freq_turns * 4294967296.0

    def expected_rate_offset(self, r_nom):
        return 4294967296.0 * (4.0 / 7.0) / (1.0 + self.ppm * 1.0e-6) - r_nom

    def spacing_word(self):
        return (64.0e6 / 7.0 / self.n) / (32.0e6 * (1.0 + self.ppm * 1.0e-6)) * 4294967296.0

    def generate_symbol(self):
        m = OVERSAMPLE * self.n
        re = np.zeros(m)
        im = np.zeros(m)
        pilots = dict(zip(self.pilot_index, self.pilot_sign))
        for k in range(self.carrier_max + 1):
            b = (k - self.carrier_centre + m) % m
            if k in pilots:
                re[b] = pilots[k] * 4.0 / 3.0
            else:
                r = self.streams.next(0)
                re[b] = 0.70710678 if (r >> 40) & 1 else -0.70710678
                im[b] = 0.70710678 if (r >> 41) & 1 else -0.70710678
        re, im = inverse_fft(re, im)
        length = OVERSAMPLE * (self.n + self.g)
        source = (np.arange(length) - OVERSAMPLE * self.g + m) & (m - 1)
        self.symbol_starts.append(len(self.buffer_re))
        self.buffer_re = np.concatenate([self.buffer_re, self.amp * re[source]])
        self.buffer_im = np.concatenate([self.buffer_im, self.amp * im[source]])

    def symbol_start_after(self, tau):
        """Start of the first symbol at or after tx time tau, in OFDM samples."""
        target = math.floor(tau * OVERSAMPLE)
        while len(self.buffer_re) < target + 4 * OVERSAMPLE * (self.n + self.g):
            self.generate_symbol()
        for start in self.symbol_starts[-12:]:
            if start >= target:
                return start / OVERSAMPLE
        return -1.0

    def slot_time(self, slot):
        return slot * self.ratio + self.toff

    def window_error(self, tau):
        """tx time tau against the nearest start of a useful part, in OFDM samples."""
        period = self.n + self.g
        start = self.symbol_start_after(tau - 2.0 * period)
        best = None
        while start >= 0 and start <= tau + period:
            useful = start + self.g
            if best is None or abs(tau - useful) < abs(best):
                best = tau - useful
            start = self.symbol_start_after(start + 1.0)
        return best

    def next(self):
        """One front-end sample of every branch: a list of four (i, q)."""
        tau = self.slot_time(self.slot)
        u = tau * OVERSAMPLE
        i0 = math.floor(u)
        x = u - i0
        while i0 + 3 > len(self.buffer_re):
            self.generate_symbol()
        w = (-x * (x - 1.0) * (x - 2.0) / 6.0,
             (x + 1.0) * (x - 1.0) * (x - 2.0) / 2.0,
             -(x + 1.0) * x * (x - 2.0) / 2.0,
             (x + 1.0) * x * (x - 1.0) / 6.0)
        sr = 0.0
        si = 0.0
        for k in range(4):
            sr = sr + w[k] * float(self.buffer_re[i0 - 1 + k])
            si = si + w[k] * float(self.buffer_im[i0 - 1 + k])
        if self.rot_count == 0:
            self.rot = (math.cos(2.0 * math.pi * self.phase), math.sin(2.0 * math.pi * self.phase))
            self.rot_count = 1024
        self.rot_count -= 1
        c, s = self.rot
        rr = sr * c - si * s
        ri = sr * s + si * c
        samples = []
        for b in range(4):
            r = self.streams.next(1)
            g_re, g_im = self.gain[b]
            yr = g_re * rr - g_im * ri + self.noise * self.noise_table[r & 0xFFF]
            yi = g_re * ri + g_im * rr + self.noise * self.noise_table[(r >> 12) & 0xFFF]
            samples.append((sat12(yr), sat12(yi)))
        self.rot = (c * self.rot_step[0] - s * self.rot_step[1],
                    c * self.rot_step[1] + s * self.rot_step[0])
        self.phase = self.phase + self.freq_turns
        self.phase = self.phase - math.floor(self.phase)
        self.slot += 1
        return samples


class PilotFft:
    """The testbench's DFT at the pilot carriers of one window of kept samples."""

    def __init__(self, channel):
        self.channel = channel
        n = channel.n
        angles = [2.0 * math.pi * i / n for i in range(n)]
        self.cos = np.array([math.cos(a) for a in angles])
        self.sin = np.array([-math.sin(a) for a in angles])
        self.bins = [((k - channel.carrier_centre) % n + n) % n for k in channel.pilot_index]

    def pilots(self, samples_i, samples_q):
        """Pilot values (index, i, q) of one branch's N kept samples, in ascending order."""
        channel = self.channel
        n = channel.n
        scale = FFT_PILOT_LEVEL / (n * channel.amp * 4.0 / 3.0)
        v_re = np.asarray(samples_i, dtype=float)
        v_im = np.asarray(samples_q, dtype=float)
        values = []
        for k, mm in zip(channel.pilot_index, self.bins):
            idx = (np.arange(n) * mm) & (n - 1)
            c = self.cos[idx]
            s = self.sin[idx]
            # the testbench adds the two products one at a time, in sample order
            terms = np.empty(2 * n)
            terms[0::2] = v_re * c
            terms[1::2] = -(v_im * s)
            sr = float(np.add.accumulate(terms)[-1])
            terms[0::2] = v_re * s
            terms[1::2] = v_im * c
            si = float(np.add.accumulate(terms)[-1])
            values.append((k, sat12(sr * scale), sat12(si * scale)))
        return values
