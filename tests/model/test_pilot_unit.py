import math

import pytest

from model.arith import wrap
from model.config import Conf
from model.cordic import vector
from model.peak_search import cp_angle, reference_step
from model.pilot_unit import (FLAG_CLOSED_BY_NEXT, FLAG_MISMATCH, FLAG_MOVED, FLAG_NO_PREVIOUS,
                              PilotUnit)

MODES = {45: (0, 1704), 89: (1, 3408), 177: (2, 6816)}


def pilot_set(count):
    mode, last = MODES[count]
    indices = [round(j * last / (count - 1)) for j in range(count)]
    conf = Conf(fft_mode=mode, guard=3, k0=round(2 * sum(indices) / count), last_index=last)
    return conf, indices


def values(indices, turns, amplitude=1000):
    """Pilot samples with the given phase of every carrier, in turns."""
    return [(k, round(amplitude * math.cos(2 * math.pi * turns(k))),
             round(amplitude * math.sin(2 * math.pi * turns(k)))) for k in indices]


def send(unit, pilots):
    reports = []
    for index, value_i, value_q in pilots:
        reports += unit.pilot(index, value_i, value_q)
    return reports


def run_symbols(conf, indices, symbols, turns, ref=0, drop=None):
    unit = PilotUnit(conf)
    reports = []
    for symbol in range(symbols):
        unit.window_start(False, ref)
        pilots = values(indices, lambda k: turns(k, symbol))
        if drop and symbol in drop:
            pilots = [p for p in pilots if p[0] not in drop[symbol]]
        reports += send(unit, pilots)
    return unit, reports


def test_unwrap_uses_ref_from_the_cp_angle():
    # 0.45 carrier spacing in 8K with G = N/4: the CP angle is 0.45 turn and the pilot step
    # 0.5625 turn, which wraps to -0.4375 turn without the reference.
    conf, indices = pilot_set(177)
    offset = 0.45
    step = offset * (conf.useful + conf.guard_length) / conf.useful
    angle = cp_angle(round(3e5 * math.cos(2 * math.pi * offset)),
                     round(3e5 * math.sin(2 * math.pi * offset)))
    ref = reference_step(angle, conf.guard)
    assert abs(ref - round(step * 65536)) <= 16

    def turns(k, symbol):
        return 0.3 * (k % 7) + step * symbol

    _, reports = run_symbols(conf, indices, 3, turns, ref=ref)
    mean_step = reports[2].phase / reports[2].count
    assert abs(mean_step - step * 65536) <= 8
    assert abs(reports[2].slope) <= 64 * reports[2].count * 6816

    _, wrong = run_symbols(conf, indices, 3, turns, ref=0)
    assert abs(wrong[2].phase / wrong[2].count - (step - 1) * 65536) <= 8


@pytest.mark.parametrize("count", sorted(MODES))
def test_sums_against_true_steps(count):
    conf, indices = pilot_set(count)
    drift = 0.37

    def turns(k, symbol):
        return 0.011 * k * k % 1 + 0.05 * symbol - (2 * k - conf.k0) / 2 * drift / conf.useful * symbol

    _, reports = run_symbols(conf, indices, 4, turns)
    assert [r.count for r in reports] == [count] * 4
    assert reports[0].flags == FLAG_NO_PREVIOUS | FLAG_MISMATCH
    assert reports[0].phase == 0 and reports[0].slope == 0 and reports[0].power > 0
    assert all(r.flags == 0 for r in reports[1:])
    steps = [round((0.05 - (2 * k - conf.k0) / 2 * drift / conf.useful) * 65536) for k in indices]
    for report in reports[1:]:
        assert abs(report.phase - sum(steps)) <= 6 * count
        expected_slope = sum((2 * k - conf.k0) * s for k, s in zip(indices, steps))
        slope_scale = sum(abs(2 * k - conf.k0) for k in indices)
        assert abs(report.slope - expected_slope) <= 6 * slope_scale
        assert report.checksum == sum(indices) % 65536
    pilots = values(indices, lambda k: turns(k, 3))
    assert reports[3].power == sum(vector(i, q)[1] ** 2 for _, i, q in pilots)


def test_missing_last_pilot_costs_only_the_partial_report():
    # Symbol 2 lacks its last pilot and closes at symbol 3's first. Symbol 3 compares its first
    # 44 pilots with symbol 2's, takes nothing at ordinal 44, and its report is clean.
    conf, indices = pilot_set(45)

    def turns(k, symbol):
        return 0.013 * k * k % 1 + 0.01 * symbol

    _, reports = run_symbols(conf, indices, 5, turns, drop={2: {indices[-1]}})
    assert [r.count for r in reports] == [45, 45, 44, 45, 45]
    assert reports[2].flags == FLAG_MISMATCH | FLAG_CLOSED_BY_NEXT
    assert reports[3].flags == 0
    assert reports[4].flags == 0

    pilots = {s: values(indices, lambda k: turns(k, s)) for s in (2, 3)}
    phases = {s: [vector(i, q)[0] for _, i, q in pilots[s]] for s in (2, 3)}
    steps = [wrap(now - before, 16) for before, now in zip(phases[2][:44], phases[3][:44])]
    assert reports[3].phase == sum(steps)
    assert reports[3].slope == sum((2 * k - conf.k0) * t for k, t in zip(indices, steps))
    assert reports[3].power == sum(vector(i, q)[1] ** 2 for _, i, q in pilots[3])
    assert abs(reports[4].phase - 45 * 655) <= 45 * 4


@pytest.mark.parametrize("gap", [0, 10])
def test_partial_symbol_with_a_gap_flags_the_next_report(gap):
    # Symbol 2 also lacks pilot number gap, so from there on its ordinals hold other carriers
    # than symbol 3's, although symbol 3 matches the last complete symbol.
    conf, indices = pilot_set(45)
    _, reports = run_symbols(conf, indices, 5, lambda k, s: 0.013 * k * k % 1 + 0.01 * s,
                             drop={2: {indices[gap], indices[-1]}})
    assert [r.count for r in reports] == [45, 45, 43, 45, 45]
    assert reports[2].flags == FLAG_MISMATCH | FLAG_CLOSED_BY_NEXT
    assert reports[3].flags == FLAG_MISMATCH
    assert reports[4].flags == 0


def test_symbol_with_fewer_pilots_than_the_partial_one_is_flagged():
    # Symbol 2 lacks its last pilot but carries two indices above it, 46 pilots in all. Symbol 3
    # matches the last complete symbol, yet its ordinal 44 meets one of those indices.
    conf, indices = pilot_set(45)
    unit = PilotUnit(conf)
    reports = []
    for symbol in range(5):
        chosen = list(indices)
        if symbol == 2:
            chosen = indices[:-1] + [conf.last_index + 1, conf.last_index + 2]
        unit.window_start(False, 0)
        reports += send(unit, values(chosen, lambda k: 0.0))
    assert [r.count for r in reports] == [45, 45, 46, 45, 45]
    assert reports[2].flags == FLAG_MISMATCH | FLAG_CLOSED_BY_NEXT
    assert reports[3].flags == FLAG_MISMATCH
    assert reports[4].flags == 0


def test_missing_first_pilot_is_flagged():
    conf, indices = pilot_set(89)
    _, reports = run_symbols(conf, indices, 4, lambda k, s: 0.01 * s, drop={1: {indices[0]}})
    assert [r.count for r in reports] == [89, 88, 89, 89]
    assert reports[1].flags == FLAG_MISMATCH
    assert reports[2].flags == FLAG_MISMATCH
    assert reports[3].flags == 0


def test_same_count_other_pilot_is_flagged_by_checksum():
    conf, indices = pilot_set(45)
    unit = PilotUnit(conf)
    reports = []
    for symbol in range(3):
        unit.window_start(False, 0)
        chosen = list(indices)
        if symbol == 2:
            chosen[10] += 1
        reports += send(unit, values(chosen, lambda k: 0.0))
    assert reports[2].count == 45
    assert reports[2].flags == FLAG_MISMATCH


def test_move_flag_meets_its_own_window_after_fft_latency():
    conf, indices = pilot_set(45)
    unit = PilotUnit(conf)
    moves = [False, False, True, False, False, False]
    reports = []
    # Three windows start before the first pilots come back.
    for window in range(3):
        unit.window_start(moves[window], 0)
    for window in range(3, 6):
        reports += send(unit, values(indices, lambda k: 0.0))
        unit.window_start(moves[window], 0)
    reports += send(unit, values(indices, lambda k: 0.0))
    reports += send(unit, values(indices, lambda k: 0.0))
    reports += send(unit, values(indices, lambda k: 0.0))
    assert [bool(r.flags & FLAG_MOVED) for r in reports] == moves


def test_missing_last_pilot_with_a_late_fft_keeps_each_window_in_step():
    # Four windows start before the first symbol returns, and window 4 lacks its last pilot, so
    # its symbol is still open at the push of window 8 and closes at window 5's first pilot.
    conf, indices = pilot_set(45)
    unit = PilotUnit(conf)
    moves = [False, False, True, False, False, False, True, False, False, True, False, False]
    reports = []
    for window in range(4):
        unit.window_start(moves[window], 0)
    for window in range(len(moves)):
        pilots = values(indices, lambda k: 0.0)
        if window == 4:
            pilots = pilots[:-1]
        reports += send(unit, pilots)
        if window + 4 < len(moves):
            unit.window_start(moves[window + 4], 0)
    assert len(reports) == len(moves)
    assert reports[4].count == 44 and reports[4].flags & FLAG_CLOSED_BY_NEXT
    assert [bool(r.flags & FLAG_MOVED) for r in reports] == moves
    assert not unit.queue


def test_full_queue_keeps_the_five_latest_windows():
    # The sixth push removes the oldest entry and flags the next report; the symbols after it
    # meet windows 1 to 5, and one more symbol finds the queue empty.
    conf, indices = pilot_set(45)
    unit = PilotUnit(conf)
    moves = [True, False, False, True, False, False]
    for move in moves:
        unit.window_start(move, 0)
    reports = []
    for _ in range(6):
        reports += send(unit, values(indices, lambda k: 0.0))
    assert [bool(r.flags & FLAG_MOVED) for r in reports] == [True, False, True, False, False, True]
    assert not unit.queue


def test_full_queue_removes_the_entry_of_an_open_symbol():
    # A stopped pilot stream: six windows start while the first symbol is open. That symbol
    # keeps its ref, is flagged and pops nothing, so windows 1 to 5 meet their own symbols.
    conf, indices = pilot_set(45)
    unit = PilotUnit(conf)
    step = 0.7
    ref = round(step * 65536)
    moves = [False, False, True, False, False, False]

    def symbol(number):
        return values(indices, lambda k: 0.01 * (k % 5) + step * number)

    unit.window_start(moves[0], ref)
    reports = send(unit, symbol(0)[:20])
    for move in moves[1:]:
        unit.window_start(move, ref)
    reports += send(unit, symbol(0)[20:])
    for number in range(1, 6):
        reports += send(unit, symbol(number))
    assert [bool(r.flags & FLAG_MOVED) for r in reports] == [True, False, True, False, False,
                                                              False]
    for report in reports[1:]:
        assert abs(report.phase / report.count - step * 65536) <= 8
    assert not unit.queue


def test_mode_change_invalidates_the_banks():
    # The first symbol of the new mode takes no phase of the old mode's symbols.
    conf, indices = pilot_set(45)
    unit = PilotUnit(conf)
    reports = []
    changed = Conf(guard=1, k0=conf.k0, last_index=conf.last_index)
    for symbol in range(4):
        unit.window_start(False, 0, conf if symbol < 2 else changed)
        reports += send(unit, values(indices, lambda k: 0.01 * symbol))
    assert [r.flags & FLAG_NO_PREVIOUS for r in reports] == [FLAG_NO_PREVIOUS, 0,
                                                             FLAG_NO_PREVIOUS, 0]
    assert [(r.phase, r.slope) for r in reports[::2]] == [(0, 0), (0, 0)]
    assert all(abs(r.phase - 45 * 655) <= 45 * 8 for r in reports[1::2])


def test_index_not_above_previous_closes_the_symbol():
    conf, indices = pilot_set(45)
    unit = PilotUnit(conf)
    unit.window_start(False, 0)
    unit.window_start(False, 0)
    reports = send(unit, values(indices[:20], lambda k: 0.0))
    reports += send(unit, values(indices[5:], lambda k: 0.0))
    assert len(reports) == 2
    assert reports[0].count == 20 and reports[0].flags & FLAG_CLOSED_BY_NEXT
    assert reports[1].count == 40 and not reports[1].flags & FLAG_CLOSED_BY_NEXT


def test_symbol_opened_on_an_empty_queue_removes_nothing():
    # The window start of the next symbol arrives while a symbol that opened with the queue
    # empty is still open. That symbol unwraps with ref 0 and is marked as moved, and its
    # close leaves the new entry for the next symbol.
    conf, indices = pilot_set(45)
    unit = PilotUnit(conf)
    step = 0.7
    ref = round(step * 65536)

    def symbol(number):
        return values(indices, lambda k: 0.01 * (k % 5) + step * number)

    reports = send(unit, symbol(0)[:20])
    unit.window_start(False, ref)
    reports += send(unit, symbol(0)[20:])
    assert len(reports) == 1 and reports[0].flags & FLAG_MOVED
    assert list(unit.queue) == [(False, ref)]

    unit.window_start(False, ref)
    reports += send(unit, symbol(1))
    reports += send(unit, symbol(2))
    assert [r.flags & FLAG_MOVED for r in reports] == [FLAG_MOVED, 0, 0]
    assert reports[1].flags == 0
    for report in reports[1:]:
        assert abs(report.phase / report.count - step * 65536) <= 8
    assert not unit.queue
