from model.branch import DRAIN_CYCLES, START_EDGES, Branch, Control
from model.config import R_NOM, Conf
from model.pilot_unit import FLAG_MISMATCH, FLAG_NO_PREVIOUS

INDICES = [round(j * 1704 / 44) for j in range(45)]


def test_drain_covers_four_windows_of_the_longest_mode_at_the_slowest_step():
    # 8K with G = N/4 at R_NOM less the largest STEP_RANGE
    slots_per_output = 2 ** 32 / (R_NOM - ((1 << 24) - 1))
    assert DRAIN_CYCLES > 2 * slots_per_output * 4 * 2 * (8192 + 2048)


def test_drain_sends_no_start_and_takes_no_pilot():
    # A short drain keeps the run small. A start of slot n leaves on clk_half edge
    # 2 n + START_EDGES, and a pilot after slot n is taken on edge 2 n + 3 or later.
    drain = 400
    branch = Branch(4, Conf(), drain_cycles=drain)
    last_drained = (drain - START_EDGES) // 2
    plain = Control(strobe=True)
    moved = Control(strobe=True, start=True, move=True)

    for n in range(last_drained + 1):
        control = moved if n in (10, last_drained) else plain
        output = branch.slot(True, 100, -100, control)
        assert output.start == control.start and not output.fft_start
        if n == last_drained - 40:
            assert branch.pilot(1704, 700, 100) == []
    assert not branch.pilots.queue and not branch.pilots.open

    output = branch.slot(True, 100, -100, Control(strobe=True, start=True))
    assert output.fft_start
    assert list(branch.pilots.queue) == [(False, 0)]

    while 2 * (branch.slots - 1) + 3 <= drain:
        branch.slot(True, 100, -100, plain)
    reports = []
    for index in INDICES:
        reports += branch.pilot(index, 700, 100)
    assert len(reports) == 1
    assert reports[0].count == 45
    assert reports[0].flags == FLAG_NO_PREVIOUS | FLAG_MISMATCH
    assert not branch.pilots.queue


def test_pilot_on_the_last_edge_of_the_drain_is_ignored():
    drain = 400
    branch = Branch(4, Conf(), drain_cycles=drain)
    while 2 * branch.slots + 3 <= drain:
        branch.slot(True, 100, -100, Control())
    assert branch.pilot(1704, 700, 100) == []
    branch.slot(True, 100, -100, Control())
    assert len(branch.pilot(1704, 700, 100)) == 1
