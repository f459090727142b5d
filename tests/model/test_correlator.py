import numpy as np
import pytest

from model.config import Conf
from model.correlator import Correlator, quantize


def ofdm_stream(useful, guard, symbols, offset, seed):
    """Complex samples with a cyclic prefix, starting offset samples into a symbol."""
    rng = np.random.default_rng(seed)
    parts = []
    for _ in range(symbols):
        body = rng.normal(0, 350, (useful, 2))
        parts.append(np.concatenate([body[-guard:], body]))
    stream = np.concatenate(parts)[offset:]
    return np.clip(np.rint(stream), -2048, 2047).astype(int)


def direct_sums(samples, conf):
    """P(n) as the sum of exactly the terms p(max(N, n - G + 1)) to p(n)."""
    useful, guard = conf.useful, conf.guard_length
    r = np.array([[quantize(int(i), conf.cp_shift), quantize(int(q), conf.cp_shift)]
                  for i, q in samples])
    count = len(r)
    terms = np.zeros((count, 2), dtype=np.int64)
    a, b = r[useful:, 0], r[useful:, 1]
    c, d = r[:-useful, 0], r[:-useful, 1]
    terms[useful:, 0] = a * c + b * d
    terms[useful:, 1] = b * c - a * d
    prefix = np.vstack([np.zeros((1, 2), dtype=np.int64), np.cumsum(terms, axis=0)])
    sums = []
    for n in range(count):
        first = max(useful, n - guard + 1)
        sums.append(tuple(prefix[n + 1] - prefix[first]) if n >= useful else (0, 0))
    return sums


def test_quantizer():
    assert quantize(127, 4) == 0
    assert quantize(128, 4) == 1
    assert quantize(-128, 4) == 0
    assert quantize(-129, 4) == -1
    assert quantize(2047, 0) == 7
    assert quantize(-2048, 0) == -8
    assert quantize(-2048, 4) == -8
    assert quantize(2047, 4) == 7
    assert quantize(1100, 7) == 1


@pytest.mark.parametrize("guard_code", [0, 3])
@pytest.mark.parametrize("offset_fraction", [0.0, 0.01, 0.5, 0.99])
def test_sum_holds_only_added_terms(guard_code, offset_fraction):
    # The delay line still holds an earlier stream when the unit is cleared, so a sum that
    # adds or subtracts a term before its time picks up that stream.
    conf = Conf(fft_mode=0, guard=guard_code)
    useful, guard = conf.useful, conf.guard_length
    offset = int(offset_fraction * (useful + guard))
    correlator = Correlator(conf)
    for value_i, value_q in ofdm_stream(useful, guard, 2, 77, seed=1):
        correlator.sample(int(value_i), int(value_q))
    correlator.clear()

    samples = ofdm_stream(useful, guard, 3, offset, seed=guard_code * 100 + offset)
    expected = direct_sums(samples, conf)
    for n, (value_i, value_q) in enumerate(samples):
        sum_i, sum_q, full = correlator.sample(int(value_i), int(value_q))
        assert (sum_i, sum_q) == expected[n], f"n = {n}"
        assert full == (n >= useful + guard - 1)


def test_peak_at_last_sample_of_symbol():
    conf = Conf(fft_mode=0, guard=2)
    useful, guard = conf.useful, conf.guard_length
    samples = ofdm_stream(useful, guard, 4, 0, seed=4)
    correlator = Correlator(conf)
    metrics = []
    for value_i, value_q in samples:
        sum_i, sum_q, full = correlator.sample(int(value_i), int(value_q))
        metrics.append(abs(complex(sum_i, sum_q)) if full else -1)
    # Away from the exact match a few random terms replace matched ones, so the maximum may
    # sit a sample or two beside the symbol's last sample.
    period = useful + guard
    for symbol in (2, 3):
        low = symbol * period - period // 2
        peak = low + int(np.argmax(metrics[low:low + period]))
        assert abs(peak - (symbol * period - 1)) <= 3


def test_configure_restarts_the_fill():
    conf = Conf(fft_mode=0, guard=0)
    correlator = Correlator(conf)
    samples = ofdm_stream(conf.useful, conf.guard_length, 2, 0, seed=8)
    for value_i, value_q in samples:
        correlator.sample(int(value_i), int(value_q))
    assert correlator.sum_i != 0 or correlator.sum_q != 0
    correlator.configure(Conf(fft_mode=0, guard=1))
    for n in range(correlator.useful):
        assert correlator.sample(300, -300) == (0, 0, False)
    sum_i, sum_q, full = correlator.sample(300, -300)
    assert (sum_i, sum_q) == (2, 0) and not full


def test_flagged_sample_enters_as_zero():
    conf = Conf(fft_mode=0, guard=0)
    correlator = Correlator(conf)
    for _ in range(conf.useful):
        correlator.sample(1000, 0)
    assert correlator.sample(1000, 0, flagged=True)[:2] == (0, 0)
    assert correlator.sample(1000, 0)[:2] == (16, 0)
