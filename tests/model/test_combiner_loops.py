import pytest

from model.combiner import combine
from model.config import FREQ_LIMIT, RESET, Gain
from model.loops import PiLoop
from model.pilot_unit import (FLAG_CLOSED_BY_NEXT, FLAG_MISMATCH, FLAG_MOVED, FLAG_NO_PREVIOUS,
                              Report)


def report(phase, slope, power, flags=0):
    return Report(phase, slope, power, 45, 0, flags)


def test_weighted_mean():
    reports = [report(1000, -50000, 40000), report(2000, -70000, 20000),
               report(4000, 10000, 10000), report(-900, 5, 5000)]
    result = combine(reports, power_min=256, total_min=1024)
    assert not result.skipped and result.used == 0b1111
    assert result.shift == 40000 .bit_length() - 8
    weights = [p >> result.shift for p in (40000, 20000, 10000, 5000)]
    assert result.weights == tuple(weights)
    total = sum(weights)
    phase = sum(w * r.phase for w, r in zip(weights, reports))
    slope = sum(w * r.slope for w, r in zip(weights, reports))
    assert result.frequency_error == int(phase / total)
    assert result.slope_error == -(-slope // total)


def test_division_truncates_towards_zero():
    result = combine([report(-7, 7, 300), None, None, report(0, 0, 300)], 256, 256)
    assert result.frequency_error == -3
    assert result.slope_error == 3


def test_all_powers_zero_gives_no_update():
    result = combine([report(100, 100, 0)] * 4, power_min=0, total_min=0)
    assert result.skipped
    assert combine([None] * 4, 0, 0).skipped


def test_faded_branch_gets_zero_weight():
    reports = [report(1000, 0, 50000), report(1000, 0, 60000), report(1000, 0, 55000),
               report(-30000, 9999999, 255)]
    result = combine(reports, power_min=256, total_min=1024)
    assert not result.skipped
    assert result.weights[3] == 0 and result.used == 0b0111
    assert result.frequency_error == 1000 and result.slope_error == 0


@pytest.mark.parametrize("flag", [FLAG_NO_PREVIOUS, FLAG_MISMATCH, FLAG_CLOSED_BY_NEXT])
def test_flagged_branch_gets_zero_weight(flag):
    reports = [report(500, 0, 5000), report(-9000, 0, 90000, flag), None, None]
    result = combine(reports, 256, 1024)
    assert result.weights[1] == 0 and result.frequency_error == 500


def test_window_move_or_low_total_skips():
    reports = [report(500, 0, 5000), report(500, 0, 5000, FLAG_MOVED | FLAG_NO_PREVIOUS),
               None, None]
    assert combine(reports, 256, 1024).skipped
    reports = [report(500, 0, 600), report(500, 0, 300), None, None]
    assert combine(reports, 256, 901).skipped
    assert not combine(reports, 256, 900).skipped


def test_frequency_loop_and_clamp():
    loop = PiLoop(Gain(kp_m=205, kp_s=11, ki_m=164, ki_s=13), FREQ_LIMIT)
    loop.update(10000)
    assert loop.integrator == (10000 * 164) >> 13
    assert loop.output == loop.integrator + ((10000 * 205) >> 11)
    loop.update(-3)
    assert loop.integrator == ((10000 * 164) >> 13) + ((-3 * 164) >> 13)
    for _ in range(10):
        loop.update(2 ** 30)
    assert loop.integrator == FREQ_LIMIT and loop.output == FREQ_LIMIT
    for _ in range(40):
        loop.update(-(2 ** 30))
    assert loop.integrator == -FREQ_LIMIT and loop.output == -FREQ_LIMIT


def test_rate_loop_clamps_to_step_range():
    loop = PiLoop(Gain.from_register(RESET["RATE_GAIN"]), RESET["STEP_RANGE"])
    loop.update(-(2 ** 40))
    assert loop.integrator == -0x10_0000 and loop.output == -0x10_0000
    loop.update(2 ** 40)
    assert loop.output == 0x10_0000


def test_disabled_loop_and_host_write():
    loop = PiLoop(Gain(1, 0, 1, 0), FREQ_LIMIT)
    loop.update(100)
    assert (loop.integrator, loop.output) == (100, 200)
    loop.update(100, enabled=False)
    assert (loop.integrator, loop.output) == (100, 200)
    loop.write(-2 ** 30)
    assert (loop.integrator, loop.output) == (-FREQ_LIMIT, -FREQ_LIMIT)


def test_gain_fields():
    gain = Gain.from_register(0x0DA4_0BCD)
    assert (gain.kp_m, gain.kp_s, gain.ki_m, gain.ki_s) == (0xCD, 0x0B, 0xA4, 0x0D)
    assert gain.register == 0x0DA4_0BCD


def test_reset_gains():
    frequency = Gain.from_register(RESET["FREQ_GAIN"])
    rate = Gain.from_register(RESET["RATE_GAIN"])
    assert (frequency.kp_m, frequency.kp_s, frequency.ki_m, frequency.ki_s) == (0xCA, 13, 0xCA, 12)
    assert (rate.kp_m, rate.kp_s, rate.ki_m, rate.ki_s) == (0xD1, 20, 0xD1, 19)
