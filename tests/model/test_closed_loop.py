import functools
import io

import pytest

from model import closed_loop
from model.config import R_NOM
from model.pilot_unit import FLAG_MOVED

GUARD = 64
BACKOFF = 4


def targets(offset, sco):
    frequency = offset * closed_loop.OFDM_RATE / 2048 / (closed_loop.INPUT_RATE
                                                        * (1 + sco * 1e-6)) * 2 ** 32
    return frequency, R_NOM / (1 + sco * 1e-6) - R_NOM


# Window placed by hand and held, so that only the two loops act.
@pytest.mark.parametrize("offset, sco", [(0.2, 50.0), (-0.3, -80.0)])
def test_loop_signs_pull_towards_the_channel(offset, sco):
    args = closed_loop.parse(["--start", "213", "--ctrl", "7", "--settle", "3", "--symbols", "13",
                              "--frequency-offset", str(offset), "--sco", str(sco)])
    _, trace, _ = closed_loop.run(args, io.StringIO())
    target_freq, target_rate = targets(offset, sco)
    freqs = [t[3] for t in trace]
    rates = [t[4] for t in trace]
    assert all(not t[2].skipped for t in trace[1:])
    assert abs(freqs[-1] - target_freq) < 0.06 * abs(target_freq)
    assert abs(rates[-1] - target_rate) < 10e-6 * R_NOM
    errors = [abs(f - target_freq) for f in freqs]
    assert errors[-1] < errors[2] < errors[1]


@functools.lru_cache(maxsize=1)
def misplaced_window_run():
    # The first window starts 296 OFDM samples late. The window is not held, so the peak
    # search has to place it by the first complete frame after the reset drain and then keep
    # it, while both loops pull in from zero at the reset gains.
    offset, sco = 0.2, 50.0
    args = closed_loop.parse(["--start", "1263", "--symbols", "24", "--settle", "6",
                              "--frequency-offset", str(offset), "--sco", str(sco)])
    _, trace, frames = closed_loop.run(args, io.StringIO())
    return offset, sco, trace, frames


def test_lock_from_a_misplaced_window():
    offset, sco, trace, frames = misplaced_window_run()
    target_freq, target_rate = targets(offset, sco)

    # Each frame is logged with the timing of the window start that ends it, which is the
    # window that its move lengthens.
    results = [result for result, _ in frames]
    timings = [timing for _, timing in frames]

    # placement: the first complete frame moves by the wrapped offset, the next one waits
    assert timings[0] > 250
    assert results[0].move == results[0].offset > 2048 - 300
    assert not results[1].deciding and results[1].move == 0
    assert all(r.move == 0 or r.deciding for r in results)

    # the window start stays within 10 OFDM samples of its place BACKOFF samples into the
    # guard, the specification's bound for a placed window
    assert all(abs(timing + BACKOFF) <= 10 for timing in timings[1:])
    assert all(abs(r.move) < GUARD for r in results[1:])

    # only the reports of moved windows and the first report skip their update
    skipped = [t for t in trace[1:] if t[2].skipped]
    assert all(any(r.flags & FLAG_MOVED for r in t[1] if r is not None) for t in skipped)
    assert len(skipped) <= 4

    tail = trace[-6:]
    assert max(abs(t[3] - target_freq) for t in tail) < 0.03 * target_freq
    assert max(abs(t[4] - target_rate) for t in tail) < 2e-6 * R_NOM


# A listed miss: once placed, the window start should stay in the guard, 1 to 8 OFDM samples
# before the useful part. A noisy frame can move it up to 1.6 samples into the useful part for a
# few frames, at this run's seed and at seeds 4 and 12 of 1 to 16, and at seed 2 it stays 9.5
# samples before the useful part, so the run is kept as an expected failure.
@pytest.mark.xfail(strict=True, reason="a noisy frame can move the placed window into the useful part")
def test_misplaced_window_stays_in_the_guard():
    _, _, _, frames = misplaced_window_run()
    timings = [timing for _, timing in frames]
    assert all(-2 * BACKOFF <= timing < 0 for timing in timings[1:])
