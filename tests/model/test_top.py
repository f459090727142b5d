import cmath
import math

from model.branch import Branch
from model.config import R_NOM, Conf
from model.top import Nco, ResamplingAccumulator, Top, WindowCounter


def test_resampler_rate_and_mu():
    accumulator = ResamplingAccumulator()
    strobes = []
    for _ in range(7000):
        strobe, mu = accumulator.slot(R_NOM)
        strobes.append(strobe)
        if strobe:
            distance = accumulator.position / R_NOM
            assert 0 <= mu <= 4095
            assert abs(mu / 4096 - distance) <= 2 / 4096
    assert abs(sum(strobes) - 4000) <= 1
    assert all(strobes[n] or strobes[n + 1] for n in range(len(strobes) - 1))


def test_resampler_follows_the_offset():
    accumulator = ResamplingAccumulator()
    offset = -R_NOM // 10000
    count = sum(accumulator.slot(R_NOM + offset)[0] for _ in range(700000))
    assert abs(count - 400000 * (1 + offset / R_NOM)) <= 1


def test_nco_words():
    nco = Nco()
    assert nco.slot(0x1234_5678) == (0x1234, 32767)
    nco = Nco()
    phase, freq = nco.slot(-(1 << 20))
    assert phase == 0xFFF0 and freq == -256
    phase, freq = nco.slot(-(1 << 27))
    assert freq == -32768


def test_window_counter_period_and_move():
    conf = Conf(fft_mode=0, guard=0)
    counter = WindowCounter(conf)
    period = 2 * (conf.useful + conf.guard_length)
    flags = [counter.output(conf) for _ in range(3 * period)]
    starts = [n for n, (_, start, _) in enumerate(flags) if start]
    assert starts == [0, period, 2 * period]
    assert all(keep == (n % period % 2 == 0) for n, (keep, _, _) in enumerate(flags))

    counter = WindowCounter(conf)
    counter.output(conf)
    counter.move(-5)
    flags = [counter.output(conf) for _ in range(2 * period)]
    starts = [n + 1 for n, (_, start, _) in enumerate(flags) if start]
    assert starts == [period - 10, 2 * period - 10]
    assert [move for _, start, move in flags if start] == [True, False]


def test_derotation_removes_a_matching_nco_frequency():
    # A tone at F turns per input sample and an NCO at F leave a constant output phase.
    frequency = 0.0131
    top = Top({"CTRL": 0})
    top.write("NCO_FREQ", round(frequency * 2 ** 32))
    branch = Branch(8, top.conf)
    phases = []
    for n in range(3000):
        value = 1200 * cmath.exp(2j * math.pi * frequency * n + 0.7j)
        output = branch.slot(True, round(value.real), round(value.imag), top.slot())
        if output is not None and n > 20:
            phases.append(cmath.phase(complex(output.value_i, output.value_q)))
    spread = max(abs(cmath.phase(cmath.exp(1j * (p - phases[0])))) for p in phases)
    assert spread < 0.01
    magnitude = abs(complex(output.value_i, output.value_q))
    assert abs(magnitude - 1200) < 6


def test_derotation_with_wrong_sign_would_double_the_frequency():
    frequency = 0.0131
    top = Top({"CTRL": 0})
    top.write("NCO_FREQ", round(-frequency * 2 ** 32))
    branch = Branch(8, top.conf)
    phases = []
    for n in range(300):
        value = 1200 * cmath.exp(2j * math.pi * frequency * n)
        output = branch.slot(True, round(value.real), round(value.imag), top.slot())
        if output is not None and n > 20:
            phases.append(cmath.phase(complex(output.value_i, output.value_q)))
    spread = max(abs(cmath.phase(cmath.exp(1j * (p - phases[0])))) for p in phases)
    assert spread > 1.0


def test_flagged_slot_zeroes_the_kept_outputs_that_hold_it():
    top = Top()
    taps = 6
    branch = Branch(taps, top.conf)
    flagged = []
    for n in range(200):
        output = branch.slot(n != 100, 500, 500, top.slot())
        if output is not None:
            flagged.append((n, output.flagged))
    hits = [n for n, f in flagged if f]
    assert hits and min(hits) >= 100 and max(hits) <= 100 + taps - 1
    assert all(f == (100 <= n < 100 + taps) for n, f in flagged)


def test_status_and_counters():
    top = Top()
    from model.pilot_unit import Report
    reports = [Report(100, 0, 5000, 45, 0, 0), None, Report(300, 0, 5000, 45, 0, 1), None]
    top.combine(reports)
    assert top.read("UPDATES") == 1 and top.read("SKIPS") == 0
    assert top.read("STATUS") == 0b0001 << 4
    top.combine([None] * 4)
    assert top.read("SKIPS") == 1 and top.read("STATUS") == 1 << 2
    assert [e[0] for e in top.estimates] == [top.read("NCO_FREQ")]
    top.write("NCO_FREQ", -5)
    assert top.read("NCO_FREQ") == 0xFFFFFFFB
