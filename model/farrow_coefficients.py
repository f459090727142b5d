"""Farrow coefficient generator and SystemVerilog package writer."""

import argparse
import functools
import math
import pathlib
import sys

import numpy as np

TAPS_RANGE = range(4, 11)
COEFF_BITS = 14
COEFF_SCALE = 1 << 12
MU_POINTS = 512

# Band edge of the test tones, cycles per input sample. The 8 MHz channel occupies
# about 7.61 MHz, so +/-3.81 MHz at 32 MS/s is 0.119.
BAND_EDGE = 0.12

# Sinc cutoff (cycles per input sample) and Kaiser beta per tap count, from
# search_design(). A full-band sinc (cutoff 0.5) needs mu^2 coefficients near -2.35,
# outside the 14-bit range at scale 2^-12, so the cutoff is lowered until every
# coefficient fits. The signal band ends well below either cutoff.
DESIGN = {
    4: (0.43, 5.0),
    5: (0.43, 7.5),
    6: (0.45, 6.5),
    7: (0.45, 8.5),
    8: (0.45, 8.0),
    9: (0.38, 7.0),
    10: (0.46, 10.0),
}

PACKAGE_PATH = "rtl/branch/farrow_coeffs_pkg.sv"
COMMAND = "python3 -m model.farrow_coefficients --write"


def delay(taps):
    return taps // 2 - 1


def mu_grid():
    return (np.arange(MU_POINTS) + 0.5) / MU_POINTS


def kaiser(t, half_width, beta):
    ratio = np.clip(t / half_width, -1.0, 1.0)
    return np.i0(beta * np.sqrt(1.0 - ratio * ratio)) / np.i0(beta)


def impulse_responses(taps, cutoff, beta):
    """Windowed-sinc taps for every mu of the grid, normalized to unity DC gain."""
    t = np.arange(taps)[None, :] - (delay(taps) + mu_grid()[:, None])
    h = np.sinc(2.0 * cutoff * t) * kaiser(t, taps / 2.0, beta)
    return h / h.sum(axis=1, keepdims=True)


def float_coefficients(taps, cutoff, beta):
    """Least-squares cubic in mu for every tap: C[m][k]."""
    mu = mu_grid()
    basis = np.stack([mu ** m for m in range(4)], axis=1)
    coeffs, *_ = np.linalg.lstsq(basis, impulse_responses(taps, cutoff, beta), rcond=None)
    return coeffs


def in_range(values):
    limit = 1 << (COEFF_BITS - 1)
    return values.min() >= -limit and values.max() < limit


def quantize(coeffs):
    values = np.rint(coeffs * COEFF_SCALE).astype(int)
    if not in_range(values):
        raise ValueError("coefficient outside 14-bit signed range")
    return values


@functools.lru_cache(maxsize=None)
def integer_coefficients(taps):
    if taps not in TAPS_RANGE:
        raise ValueError(f"FARROW_TAPS {taps} outside 4..10")
    values = quantize(float_coefficients(taps, *DESIGN[taps]))
    return tuple(tuple(int(v) for v in row) for row in values)


def response_error(coeffs, taps, frequencies):
    """Worst |interpolated - ideal| for unit complex tones, over mu and frequency."""
    mu = mu_grid()
    powers = np.stack([mu ** m for m in range(4)], axis=1)
    responses = powers @ np.asarray(coeffs, dtype=float)
    k = np.arange(taps)
    worst = 0.0
    for f in frequencies:
        interpolated = responses @ np.exp(-2j * np.pi * f * k)
        ideal = np.exp(-2j * np.pi * f * (delay(taps) + mu))
        worst = max(worst, float(np.abs(interpolated - ideal).max()))
    return worst


def search_design(taps):
    """Cutoff and beta with the least worst-case band error among designs that fit."""
    frequencies = np.linspace(0.0, BAND_EDGE, 25)
    best = None
    for cutoff in np.arange(0.20, 0.5001, 0.01):
        for beta in np.arange(0.0, 10.01, 0.5):
            values = np.rint(float_coefficients(taps, cutoff, beta) * COEFF_SCALE)
            if not in_range(values):
                continue
            error = response_error(values / COEFF_SCALE, taps, frequencies)
            if best is None or error < best[2]:
                best = (round(float(cutoff), 2), round(float(beta), 1), error)
    return best


def tone_check(taps, amplitude=1536, trials=4000, seed=1):
    """Worst error of the bit-exact Farrow on real tones up to the band edge, in LSB."""
    from .farrow import Farrow

    rng = np.random.default_rng(seed)
    farrow = Farrow(taps)
    worst = 0.0
    squares = 0.0
    for _ in range(trials):
        f = rng.uniform(0.0, BAND_EDGE)
        phase = rng.uniform(0.0, 2 * math.pi)
        mu = int(rng.integers(0, 4096))
        times = -np.arange(taps)
        samples = np.rint(amplitude * np.cos(2 * math.pi * f * times + phase)).astype(int)
        farrow.window = [(int(s), 0) for s in samples]
        result, _ = farrow.interpolate(mu)
        ideal = amplitude * math.cos(-2 * math.pi * f * (delay(taps) + mu / 4096.0) + phase)
        error = abs(result - ideal)
        worst = max(worst, error)
        squares += error * error
    return worst, math.sqrt(squares / trials)


def quality_table():
    rows = []
    frequencies = np.linspace(0.0, BAND_EDGE, 25)
    for taps in TAPS_RANGE:
        coeffs = np.array(integer_coefficients(taps)) / COEFF_SCALE
        response = response_error(coeffs, taps, frequencies)
        worst, rms = tone_check(taps)
        rows.append((taps, *DESIGN[taps], response, worst, rms))
    return rows


def print_quality(rows, stream=sys.stdout):
    print("taps  cutoff  beta  response error (dB)  tone worst (LSB)  tone rms (LSB)",
          file=stream)
    for taps, cutoff, beta, response, worst, rms in rows:
        print(f"{taps:4d}  {cutoff:6.2f}  {beta:4.1f}  {20 * math.log10(response):19.1f}  "
              f"{worst:16.2f}  {rms:14.2f}", file=stream)
    print(f"band edge {BAND_EDGE} cycles per input sample, tone amplitude 1536 LSB",
          file=stream)


def package_text():
    lines = [
        f"// Generated by {COMMAND}, do not edit.",
        "package farrow_coeffs_pkg;",
        "",
        "  // C[m][k] for FARROW_TAPS taps, m the power of mu, k the tap (0 newest), scale 2^-12",
        "  function automatic logic signed [13:0] farrow_coeff(input int taps, input int m, input int k);",
        "    logic signed [13:0] value;",
        "    value = 14'sd0;",
        "    case (taps * 100 + m * 10 + k)",
    ]
    for taps in TAPS_RANGE:
        coeffs = integer_coefficients(taps)
        for m in range(4):
            for k in range(taps):
                c = coeffs[m][k]
                literal = f"-14'sd{-c}" if c < 0 else f"14'sd{c}"
                lines.append(f"      {taps * 100 + m * 10 + k}: value = {literal};")
    lines += [
        "      default: value = 14'sd0;",
        "    endcase",
        "    return value;",
        "  endfunction",
        "",
        "endpackage",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--write", action="store_true", help="write the package")
    parser.add_argument("--search", action="store_true", help="search cutoff and beta per tap count")
    parser.add_argument("--root", default=str(pathlib.Path(__file__).resolve().parents[1]))
    args = parser.parse_args()

    if args.search:
        for taps in TAPS_RANGE:
            cutoff, beta, error = search_design(taps)
            print(f"taps {taps}: cutoff {cutoff}, beta {beta}, "
                  f"worst response error {20 * math.log10(error):.1f} dB")
        return

    if args.write:
        path = pathlib.Path(args.root) / PACKAGE_PATH
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(package_text())
        print(f"wrote {path}")
    print_quality(quality_table())


if __name__ == "__main__":
    main()
