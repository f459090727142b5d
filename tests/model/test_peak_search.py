import cmath
import math

import pytest

from model.config import Conf
from model.peak_search import PeakSearch, cp_angle, metric, reference_step, window_offset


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


SMALL = Conf(fft_mode=0, guard=0)
FRAME = SMALL.useful + SMALL.guard_length
CENTRE = SMALL.useful - 1 + 4


def frame_samples(length, peak_at, peak=1000, full_from=0, empty_branch=None, angle_turn=0.1):
    """One frame of four identical branches; the first sample carries the mark."""
    for j in range(length):
        m = peak if j == peak_at else 10
        value = m * cmath.exp(2j * math.pi * angle_turn)
        full = j >= full_from
        sample = (round(value.real), round(value.imag), full, j == 0)
        branches = [sample] * 4
        if empty_branch is not None and j == empty_branch:
            branches = [sample] * 3 + [(sample[0], sample[1], False, j == 0)]
        yield branches


def run_frames(search, frames, hold=()):
    """frames: one dict of frame_samples arguments per frame; returns one result per frame.

    A frame's result comes with the next frame's mark, so a last mark closes the last frame.
    hold holds the indices of the frames whose end is seen with HOLD_WINDOW set.
    """
    results = []
    for number, arguments in enumerate(frames):
        for j, branches in enumerate(frame_samples(**arguments)):
            out = search.sample(branches, hold=(number - 1) in hold)
            if j == 0 and number > 0:
                results.append(out)
            else:
                assert out is None
    results.append(search.sample([(0, 0, True, True)] * 4, hold=len(frames) - 1 in hold))
    return results


def at(offset, **extra):
    return dict(length=FRAME, peak_at=CENTRE + offset, **extra)


def moves(results):
    return [None if r is None else r.move for r in results]


@pytest.mark.parametrize("guard", range(4))
def test_offset_wraps_into_guard_and_useful(guard):
    conf = Conf(fft_mode=0, guard=guard)
    useful, guard_length = conf.useful, conf.guard_length
    for backoff in (0, 4, 100):
        for position in range(0, 3 * (useful + guard_length), 7):
            raw = position - (useful - 1) - backoff
            offset = window_offset(position, conf, backoff)
            assert -guard_length <= offset < useful
            assert (offset - raw) % (useful + guard_length) == 0
    # raw -G and N - 1 stay, raw -G - 1 and N wrap to the other end
    base = useful - 1
    assert window_offset(base - guard_length, conf, 0) == -guard_length
    assert window_offset(base - guard_length - 1, conf, 0) == useful - 1
    assert window_offset(base + useful - 1, conf, 0) == useful - 1
    assert window_offset(base + useful, conf, 0) == -guard_length


def test_frame_offset_and_first_largest():
    search = PeakSearch(SMALL, backoff=4)
    frames = [at(0), at(9), at(-64), at(-65), dict(length=FRAME, peak_at=0)]
    results = run_frames(search, frames, hold=range(5))
    assert [r.offset for r in results] == [0, 9, -64, 2047, 61]
    assert [r.position for r in results] == [CENTRE, CENTRE + 9, CENTRE - 64, CENTRE - 65, 0]

    search = PeakSearch(SMALL, backoff=0)
    for j in range(FRAME):
        m = 500 if j in (2100, 2105) else 10
        search.sample([(m, 0, True, j == 0)] * 4)
    assert search.sample([(0, 0, True, True)] * 4).position == 2100


@pytest.mark.parametrize("frame", [dict(full_from=1), dict(full_from=FRAME - 1),
                                   dict(empty_branch=0), dict(empty_branch=1500)])
def test_incomplete_frame_is_not_used(frame):
    # A frame with any sample short of full in any branch gives no result, wherever its
    # peak is, and the next complete frame after reset is still the placing one.
    search = PeakSearch(SMALL, backoff=4)
    results = run_frames(search, [at(30, **frame), at(-7), at(-7)])
    assert results[0] is None
    assert moves(results) == [None, -7, 0]
    assert results[2].deciding is False


def test_first_complete_frame_places_the_window():
    search = PeakSearch(SMALL, backoff=4)
    assert not search.placed
    results = run_frames(search, [at(1)])
    assert moves(results) == [1] and search.placed and search.moves == 1

    search = PeakSearch(SMALL, backoff=4)
    results = run_frames(search, [at(0), at(1), at(5), at(5)])
    assert moves(results) == [0, 0, 0, 5]
    assert search.placed and search.moves == 1


def test_dead_zone_sign_and_frame_after_move():
    search = PeakSearch(SMALL, backoff=4)
    offsets = [0, 1, 1, 2, 2, 2, 3, -3, -2, -5, -9, 5, 7, 4, -1, 1, 1]
    expected = [0, 0, 0, 0, 2, 0, 0, 0, -2, 0, 0, 0, 7, 0, 0, 0, 0]
    deciding = [True] * 5 + [False] + [True] * 3 + [False] + [True] * 3 + [False] + [True] * 3
    results = run_frames(search, [at(d) for d in offsets])
    assert moves(results) == expected
    assert [r.deciding for r in results] == deciding
    assert [r.offset for r in results] == offsets
    assert search.moves == 3


def test_move_is_by_the_later_offset():
    search = PeakSearch(SMALL, backoff=4)
    results = run_frames(search, [at(0), at(-2), at(-40), at(3), at(2), at(50)])
    assert moves(results) == [0, 0, -40, 0, 0, 50]


def test_frame_after_move_still_gives_the_reference():
    search = PeakSearch(SMALL, backoff=4)
    results = run_frames(search, [at(12, angle_turn=0.1), at(12, angle_turn=-0.2)])
    assert moves(results) == [12, 0] and not results[1].deciding
    peak = 1000 * cmath.exp(-0.4j * math.pi)
    assert results[1].angle == cp_angle(4 * round(peak.real), 4 * round(peak.imag))
    assert results[0].angle != results[1].angle
    assert results[1].ref == reference_step(results[1].angle, 0)


def test_incomplete_frame_after_move_ends_the_skip():
    search = PeakSearch(SMALL, backoff=4)
    results = run_frames(search, [at(-20), at(-20, full_from=5), at(-20), at(-20)])
    assert moves(results) == [-20, None, 0, -20]
    assert results[2].deciding


def test_hold_window():
    # Under HOLD_WINDOW nothing moves, the first frame included, and the window is placed
    # by the first complete frame after the hold ends.
    search = PeakSearch(SMALL, backoff=4)
    results = run_frames(search, [at(9), at(9), at(9)], hold=(0, 1, 2))
    assert moves(results) == [0, 0, 0] and not search.placed
    search = PeakSearch(SMALL, backoff=4)
    results = run_frames(search, [at(9), at(9), at(9), at(-1)], hold=(0, 1, 2))
    assert moves(results) == [0, 0, 0, -1]
    assert [r.offset for r in results] == [9, 9, 9, -1]

    search = PeakSearch(SMALL, backoff=4)
    results = run_frames(search, [at(0), at(6), at(6), at(6), at(6)], hold=(2, 3))
    assert moves(results) == [0, 0, 0, 0, 6]


def test_mode_change_drops_the_open_frame_and_places_again():
    search = PeakSearch(SMALL, backoff=4)
    run_frames(search, [at(0), at(3)])
    assert search.placed
    for branches in frame_samples(length=FRAME, peak_at=CENTRE + 10):
        search.sample(branches)
    other = Conf(fft_mode=0, guard=1)
    search.mode_change(other)
    assert not search.placed
    # The mark of the new mode's first window ends nothing; the new fill leaves that frame
    # incomplete, and the next complete one moves at once even by one sample.
    length = other.useful + other.guard_length
    centre = other.useful - 1 + 4
    results = [search.sample([(0, 0, False, True)] * 4)]
    results += run_frames(search, [dict(length=length - 1, peak_at=5, full_from=length),
                                   dict(length=length, peak_at=centre + 1)])
    assert moves(results) == [None, None, 1]
    assert search.placed
