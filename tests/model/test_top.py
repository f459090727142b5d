import cmath
import dataclasses
import math
import random

import pytest

from model.branch import Branch, Control
from model.config import R_NOM, Conf
from model.correlator import product, quantize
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


def test_top_moves_the_running_window_and_skips_the_next_frame():
    # Correlator peaks every symbol at kept sample 700 modulo N + G. Frame 0 is not full,
    # frame 1 places the window (d = 700 - 2051 wrapped, 761), and frame 2, measured from a
    # start before the move took effect, sees 761 again and decides nothing.
    top = Top()
    period = top.conf.useful + top.conf.guard_length
    kept = 0
    starts = []
    results = []
    while len(starts) < 6:
        control = top.slot()
        if not control.keep:
            continue
        if control.start:
            starts.append((kept, control.move, top.read("STATUS") >> 1 & 1, control.ref))
        m = 5000 if kept % period == 700 else 20
        turn = 0.05 * (kept // period)
        value = m * cmath.exp(2j * math.pi * turn)
        sample = (round(value.real), round(value.imag), kept >= period, control.start)
        result = top.cp_sample([sample] * 4)
        if result is not None:
            results.append(result)
        kept += 1
    assert [s[0] for s in starts] == [0, period, 2 * period, 3 * period + 761,
                                      4 * period + 761, 5 * period + 761]
    assert [s[1] for s in starts] == [False, False, False, True, False, False]
    assert [s[2] for s in starts] == [0, 0, 0, 1, 1, 1]
    # A start carries the reference of the frame that ended at the start before it.
    assert [s[3] for s in starts] == [0, 0, 0] + [r.ref for r in results[:3]]
    assert len(set(r.ref for r in results)) == 4
    assert [(r.offset, r.move, r.deciding) for r in results] == [(761, 761, True),
                                                                 (761, 0, False),
                                                                 (0, 0, True), (0, 0, True)]
    assert top.read("WINDOW_STAT") == 1 << 16


def test_window_counter_keeps_a_moved_window_at_least_n_long():
    conf = Conf(fft_mode=0, guard=3)
    for offset in (-conf.guard_length, conf.useful - 1):
        counter = WindowCounter(conf)
        counter.output(conf)
        counter.move(offset)
        flags = [counter.output(conf) for _ in range(4 * (conf.useful + conf.guard_length))]
        starts = [n + 1 for n, (_, start, _) in enumerate(flags) if start]
        assert starts[0] == 2 * (conf.useful + conf.guard_length + offset)
        assert starts[0] >= 2 * conf.useful


@pytest.mark.parametrize("field, value", [("fft_mode", 1), ("guard", 2), ("cp_shift", 3),
                                          ("k0", 1000), ("last_index", 1700), (None, None)])
def test_any_shadow_field_change_restarts_the_mode(field, value):
    conf = Conf(fft_mode=0, guard=0)
    changed = dataclasses.replace(conf, **{field: value}) if field else conf
    branch = Branch(4, conf, drain_cycles=0)
    rng = random.Random(3)
    kept = Control(strobe=True, keep=True)
    for _ in range(conf.useful + conf.guard_length + 50):
        output = branch.slot(True, rng.randint(-900, 900), rng.randint(-900, 900), kept, conf)
    assert output.cp[2]
    for index in (0, 852, conf.last_index):
        branch.pilot(index, 700, 100)
    assert branch.pilots.bank_valid == [True, False]

    # The sample that carries the start is n = 0 of the new mode.
    start = Control(strobe=True, keep=True, start=True)
    first = branch.slot(True, 800, -600, start, changed)
    if field is None:
        assert first.cp[2] and branch.pilots.bank_valid == [True, False]
        return
    assert first.cp == (0, 0, False, True)
    assert branch.pilots.bank_valid == [False, False]
    assert branch.conf == changed and branch.pilots.conf == changed
    for n in range(1, changed.useful):
        output = branch.slot(True, rng.randint(-900, 900), rng.randint(-900, 900), kept, conf)
        assert output.cp[:3] == (0, 0, False)
    output = branch.slot(True, rng.randint(-900, 900), rng.randint(-900, 900), kept, conf)

    def r(out):
        return quantize(out.value_i, changed.cp_shift), quantize(out.value_q, changed.cp_shift)

    expected = product(r(output), r(first))
    assert expected != (0, 0)
    assert output.cp[:3] == (*expected, False)
