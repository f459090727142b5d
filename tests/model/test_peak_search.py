import cmath
import math

import pytest

from model.config import Conf
from model.peak_search import PeakSearch, cp_angle, metric, reference_step


def test_metric():
    assert metric(100, -40) == 120
    assert metric(-7, 7) == 10
    assert metric(0, -524288) == 524288


@pytest.mark.parametrize("scale", [1, 37, 5000, 2 ** 20])
def test_cp_angle_does_not_depend_on_scale(scale):
    for turn in (0.0, 0.1, 0.3, 0.45, -0.2, -0.49):
        value = scale * cmath.exp(2j * math.pi * turn)
        angle = cp_angle(round(value.real), round(value.imag))
        assert -32768 <= angle < 32768
        tolerance = 8 + 8000 / max(1.0, min(scale, 2047))
        assert abs((angle - turn * 65536 + 32768) % 65536 - 32768) <= tolerance


def test_reference_step():
    for guard in range(4):
        for angle in (-30000, -1, 0, 1, 12345, 32767):
            ref = reference_step(angle, guard)
            assert ref == angle + math.floor(angle / 2 ** (5 - guard))
    assert reference_step(29491, 3) == 36863


def frame(search, length, peak_at, peak=1000, full_from=0, angle_turn=0.1):
    """Feed one frame of four identical branches; the first sample carries the mark."""
    result = None
    for j in range(length):
        m = peak if j == peak_at else 10
        value = m * cmath.exp(2j * math.pi * angle_turn)
        sample = (round(value.real), round(value.imag), j >= full_from, j == 0)
        out = search.sample([sample] * 4)
        if out is not None:
            result = out
    return result


def closing_mark(search):
    return search.sample([(0, 0, True, True)] * 4)


def test_offset_wraps_into_half_a_symbol():
    conf = Conf(fft_mode=0, guard=0)
    period = conf.useful + conf.guard_length
    for peak_at, expected in ((conf.useful - 1 + 4, 0), (conf.useful + 10, 7),
                              (3, 3 - (conf.useful - 1) - 4 + period), (1000, 1000 - 2051)):
        search = PeakSearch(conf, backoff=4)
        frame(search, period, peak_at)
        result = closing_mark(search)
        assert result.offset == expected
        assert -period // 2 <= result.offset < period // 2


def test_first_largest_and_full_only():
    conf = Conf(fft_mode=0, guard=0)
    period = conf.useful + conf.guard_length
    search = PeakSearch(conf, backoff=0)
    for j in range(period):
        m = 500 if j in (2100, 2105) else 10
        search.sample([(m, 0, True, j == 0)] * 4)
    assert closing_mark(search).position == 2100

    search = PeakSearch(conf, backoff=0)
    frame(search, period, peak_at=100, full_from=200)
    result = closing_mark(search)
    assert result.position >= 200

    search = PeakSearch(conf, backoff=0)
    for j in range(period):
        search.sample([(9, 0, True, j == 0)] * 3 + [(9, 0, False, j == 0)])
    assert closing_mark(search) is None


def test_hysteresis():
    conf = Conf(fft_mode=0, guard=0)
    period = conf.useful + conf.guard_length
    base = conf.useful - 1 + 4
    search = PeakSearch(conf, backoff=4)
    moves = []
    for peak_at in (base + 9, base + 3, base - 2, base + 2, base + 2, base, base - 1, base - 1):
        frame(search, period, peak_at)
        moves.append(search.sample([(0, 0, True, True)] * 4).move)
        search.in_frame = False
    assert moves == [9, 3, 0, 0, 2, 0, 0, -1]

    search = PeakSearch(conf, backoff=4)
    for peak_at in (base + 9, base + 3, base + 3):
        frame(search, period, peak_at)
        assert search.sample([(0, 0, True, True)] * 4, hold=True).move == 0
        search.in_frame = False

    search.mode_change(conf)
    frame(search, period, base - 5)
    assert closing_mark(search).move == -5
