import io

import pytest

from model import closed_loop
from model.config import R_NOM

# Window placed by hand and held, so that only the two loops act.
PLACED = ["--start", "213", "--ctrl", "7", "--freq-gain", "0x0CCA0DCA",
          "--rate-gain", "0x13D114D1", "--settle", "3"]


@pytest.mark.parametrize("offset, sco", [(0.2, 50.0), (-0.3, -80.0)])
def test_loop_signs_pull_towards_the_channel(offset, sco):
    args = closed_loop.parse(PLACED + ["--symbols", "13", "--frequency-offset", str(offset),
                                       "--sco", str(sco)])
    _, trace, _ = closed_loop.run(args, io.StringIO())
    target_freq = offset * closed_loop.OFDM_RATE / 2048 / (closed_loop.INPUT_RATE
                                                          * (1 + sco * 1e-6)) * 2 ** 32
    target_rate = R_NOM / (1 + sco * 1e-6) - R_NOM
    freqs = [t[3] for t in trace]
    rates = [t[4] for t in trace]
    assert all(not t[2].skipped for t in trace[1:])
    assert abs(freqs[-1] - target_freq) < 0.06 * abs(target_freq)
    assert abs(rates[-1] - target_rate) < 10e-6 * R_NOM
    errors = [abs(f - target_freq) for f in freqs]
    assert errors[-1] < errors[2] < errors[1]
